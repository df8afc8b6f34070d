#!/usr/bin/env python3
"""Write the testbench's vector files from the reference model.

Each run reads tb/vectors/NAME.hex, a list of 512-bit words in the layouts
that tb/sntl_tb.sv decodes.
"""

import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sntl_model as model  # noqa: E402

# operations
OP_MAGIC = 0xA5
OP_CONFIG = 0x01
OP_RING = 0x02
OP_REQUEST = 0x03
OP_WAIT_IDLE = 0x04
OP_WAIT = 0x05
OP_CORE_RESET = 0x06
OP_RING_RESET = 0x07
OP_STALE = 0x08
OP_BOGUS = 0x09
OP_MEASURE = 0x0A
OP_RANDOM_WAIT = 0x0B
OP_WAIT_RESPONSES = 0x0C
OP_PASS = 0x0E
OP_IN_FLIGHT = 0x0F
OP_TWIN = 0x10
OP_SCAN = 0x11
OP_HOLD = 0x12
OP_STALE_ARM = 0x13
OP_STALE_WAIT = 0x14
OP_END = 0xFF

# ring flags
RING_WRITE, RING_CHECK, RING_ERROR, RING_ASYNC, RING_EITHER = 1, 2, 4, 8, 16
RING_SECOND = 64

# the bench's sequencer waits at these, so submissions queued before one may already be out
BLOCKING = {OP_RING, OP_WAIT_IDLE, OP_WAIT, OP_RANDOM_WAIT, OP_CORE_RESET, OP_RING_RESET, OP_SCAN,
            OP_WAIT_RESPONSES, OP_HOLD, OP_STALE_WAIT}

# reset triggers
NOW, AFTER_REQUEST_BEATS, AFTER_RESPONSE_BEATS, AFTER_SUBMISSIONS = 0, 1, 2, 3
AFTER_CORE_CYCLES, AFTER_RING_CYCLES, AFTER_CREDITS, AFTER_COMPLETIONS = 4, 5, 6, 7
AFTER_RING_FRAME_PS = 8

# registers
CONTROL, STATUS = 0x000, 0x004
SGL_BASE_LO, SGL_BASE_HI = 0x008, 0x00C
NS_ENABLE_LO, NS_ENABLE_HI = 0x010, 0x014
REQUESTS, RESPONSES, SUBMISSIONS, COMPLETIONS = 0x020, 0x024, 0x028, 0x02C
DROPPED, REJECTED, NVME_ERRORS = 0x030, 0x034, 0x038
NS_TABLE = 0x800

NODE = 21
MINIMUM_RESET_PS = 80_000

# stale completions after a core reset, one case for each cycle of offset from the new request's first beat
STALE_OFFSETS = 64

KNOBS = ["request_gap", "response_stall", "submission_stall", "latency", "jitter", "fetch_gap",
         "dummy_reads", "stall_burst", "completion_burst", "idle_timeout"]


def word(op, value=0):
    return op << 504 | value


class Script:
    """One run's vector list, with the model state that it implies."""

    def __init__(self, name, seed=1):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.words = []
        self.config = model.Config()
        self.head = 1
        self.enabled = False
        self.tag = 0
        self.responses = 0
        self.counters = dict.fromkeys(["requests", "responses", "submissions", "completions", "dropped",
                                       "rejected", "nvme_errors"], 0)
        self.window = set()
        self.queued_fragments = 0
        self.tag_count = 0
        self.next_lba = {}
        table = json.loads((ROOT / "tests/cases/namespaces.json").read_text())
        self.table = table
        for entry in table["namespaces"]:
            self.config.namespaces[entry["index"]] = model.Namespace(
                capacity=int(entry["capacity"], 0), nsid=entry["nsid"], lbads=entry["lbads"],
                cut_shift=entry["cut_shift"])

    # plain operations

    def emit(self, op, value=0):
        self.words.append(word(op, value))
        if op in BLOCKING and not (op == OP_RING and value >> 496 & RING_ASYNC):
            self.queued_fragments = 0

    def knobs(self, **values):
        packed = 0
        for index, name in enumerate(KNOBS):
            packed |= (values.get(name, 0) & 0xFFFF) << (16 * index)
        for name in values:
            if name not in KNOBS:
                raise ValueError(f"unknown knob {name}")
        self.emit(OP_CONFIG, packed)

    def ring(self, address, data=0, write=False, expect=None, mask=0xFFFFFFFF, error=False, flags=0):
        flags |= (RING_WRITE if write else 0) | (RING_ERROR if error else 0)
        if expect is not None:
            flags |= RING_CHECK
        value = flags << 496 | address << 480 | (data & model.MASK32) << 448
        value |= ((expect or 0) & model.MASK32) << 416 | mask << 384
        self.emit(OP_RING, value)
        if write and not error and not flags & (RING_ASYNC | RING_EITHER):
            self.register_written(address, data)

    def register_written(self, address, data):
        if address == CONTROL:
            self.enabled = bool(data & 1)
            self.tag = data >> 8 & 0x3F
            self.config.cid_tag = self.tag
        elif address == SGL_BASE_LO:
            self.config.sgl_base = self.config.sgl_base & ~model.MASK32 | data & 0xFFFF8000
        elif address == SGL_BASE_HI:
            self.config.sgl_base = self.config.sgl_base & model.MASK32 | data << 32
        elif address == NS_ENABLE_LO:
            self.config.ns_enable = self.config.ns_enable & ~model.MASK32 | data
        elif address == NS_ENABLE_HI:
            self.config.ns_enable = self.config.ns_enable & model.MASK32 | data << 32
        elif REQUESTS <= address <= NVME_ERRORS:
            names = ["requests", "responses", "submissions", "completions", "dropped", "rejected", "nvme_errors"]
            self.counters[names[(address - REQUESTS) // 4]] = 0

    def wait_idle(self, extra=0):
        self.emit(OP_WAIT_IDLE, extra)
        self.window.clear()

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)

    def core_reset(self, length_ps=MINIMUM_RESET_PS, trigger=NOW, count=0, both=False, access=None, settle=True):
        self.check_trigger(trigger, count, access)
        op = OP_CORE_RESET
        self.emit(op, length_ps | trigger << 32 | count << 40 | int(both) << 56 | int(access is not None) << 57)
        if access is not None:
            self.words.append(access)
        self.after_core_reset()

        # the ring node answers ERROR until it sees the core out of reset, two or three ring cycles on
        if settle:
            self.wait(60)

    def ring_reset(self, length_ps=MINIMUM_RESET_PS, trigger=NOW, count=0, access=None):
        self.check_trigger(trigger, count, access)
        self.emit(OP_RING_RESET, length_ps | trigger << 32 | count << 40 | int(access is not None) << 57)
        if access is not None:
            self.words.append(access)

    def check_trigger(self, trigger, count, access=None):
        if trigger == AFTER_RING_FRAME_PS and access is None:
            raise ValueError(f"{self.name}: a reset after a ring frame needs the access")
        if trigger == AFTER_SUBMISSIONS and count > self.queued_fragments:
            raise ValueError(f"{self.name} seed {self.seed}: a reset after {count} submissions, but only "
                             f"{self.queued_fragments} are queued since the bench last waited")

    def ring_word(self, address, data=0, write=False, flags=0, expect=None, mask=0xFFFFFFFF):
        flags |= RING_WRITE if write else 0
        value = address << 480 | (data & model.MASK32) << 448
        if expect is not None:
            flags |= RING_CHECK
            value |= (expect & model.MASK32) << 416 | mask << 384
        return word(OP_RING, flags << 496 | value)

    def after_core_reset(self):
        self.enabled = False
        self.tag = 0
        self.config.cid_tag = 0
        self.config.ns_enable = 0
        self.config.sgl_base = 0
        self.window.clear()
        self.counters = dict.fromkeys(self.counters, 0)

    # firmware

    def write_namespace(self, index):
        namespace = self.config.namespaces[index]
        for number, value in enumerate(namespace.words()):
            address = NS_TABLE + 8 * (2 * index + number)
            self.ring(address, value & model.MASK32, write=True)
            self.ring(address + 4, value >> 32, write=True)

    def setup(self, namespaces=True, tag=None, enable=True):
        if namespaces:
            for entry in self.table["namespaces"]:
                self.write_namespace(entry["index"])
        enabled = 0
        for entry in self.table["namespaces"]:
            if entry["enabled"]:
                enabled |= 1 << entry["index"]
        base = int(self.table["sgl_base"], 0)
        self.ring(SGL_BASE_LO, base & model.MASK32, write=True)
        self.ring(SGL_BASE_HI, base >> 32, write=True)
        self.ring(NS_ENABLE_LO, enabled & model.MASK32, write=True)
        self.ring(NS_ENABLE_HI, enabled >> 32, write=True)
        if tag is None:
            tag = self.next_tag()
        if enable:
            self.ring(CONTROL, 1 | tag << 8, write=True)

    def next_tag(self):
        """A CID tag unlike the one before, as firmware picks after every reset."""
        self.tag_count = self.tag_count % 63 + 1
        return self.tag_count

    # requests

    def new_head(self):
        head = self.head
        self.head += 1
        if self.head >= 1 << 16:
            raise ValueError("out of used-ring ids")
        return head

    def request(self, beats, statuses=None, ranks=None, gap=0, dw0=None, delays=None):
        """Queue one request, given its beats; returns the model's outcome.

        ranks holds each fragment's completion delay in cycles after the last list fetch of the
        request, and the completions then arrive in that order. delays holds each fragment's
        completion delay in cycles after its own submission entry, and the order is then the block's.
        """
        outcome = model.translate(self.config, beats)
        head = outcome.head
        fragments = outcome.fragments if outcome.kind == "nvme" else []
        count = len(fragments)
        statuses = list(statuses or [0] * count)
        if len(statuses) != count:
            raise ValueError(f"{self.name}: id {head} has {count} fragments, {len(statuses)} statuses")
        failing = sum(1 for status in statuses if status)
        if delays is not None:
            if ranks is not None or len(delays) != count:
                raise ValueError(f"{self.name}: id {head} has {count} fragments, {len(delays)} delays")

            # the arrival order is unknown here, so the first failure must be the only one
            if failing > 1:
                raise ValueError(f"{self.name}: id {head} has delays and {failing} failing statuses")
            if not all(0 <= delay < 1 << 16 for delay in delays):
                raise ValueError(f"{self.name}: id {head} has a delay outside 16 bits")
            ranks = delays
        hold = delays is None and (ranks is not None or failing > 1)
        if hold and ranks is None:
            ranks = list(range(count))
        if hold:
            order = sorted(range(count), key=lambda number: (ranks[number], number))
        else:
            order = list(range(count))
        for fragment in fragments:
            key = self.fragment_key(fragment)
            if key in self.window:
                self.wait_idle()
            self.window.add(key)
        if outcome.kind == "nvme":
            response = model.complete(outcome, [statuses[number] for number in order])
        else:
            response = outcome.immediate
        header = head << 480 | len(beats) << 464 | count << 448 | len(response) << 440
        header |= int(hold) << 439 | (gap & 0x7FFF) << 424 | int(delays is not None) << 423
        self.emit(OP_REQUEST, header)
        for data, last in beats:
            self.words.append(data | int(last) << 256)
        self.words.extend(response)
        for number, fragment in enumerate(fragments):
            self.words.append(fragment.entry)
            value = dw0[number] if dw0 else self.random.getrandbits(32)
            info = len(fragment.entries) << 504 | int(fragment.store_pointer) << 503
            info |= statuses[number] << 488 | value << 456 | (ranks[number] if ranks is not None else 0) << 440
            self.words.append(info)
            self.words.extend(fragment.entries)
        self.account(outcome, statuses, response)
        self.responses += 1
        return outcome

    def fragment_key(self, fragment):
        return fragment.entry & fragment.mask

    def account(self, outcome, statuses, response):
        self.counters["requests"] += 1
        self.counters["responses"] += 1
        if outcome.kind == "nvme":
            self.queued_fragments += len(outcome.fragments)
            self.counters["submissions"] += len(outcome.fragments)
            self.counters["completions"] += len(outcome.fragments)
            self.counters["nvme_errors"] += sum(1 for status in statuses if status)
        elif response[0] >> 80 & 0xFFFF:
            self.counters["rejected"] += 1

    def command(self, namespace, cdb, descriptors, count=None, beats=None, lun=None, **options):
        head = self.new_head()
        lun = lun if lun is not None else model.lun_bytes(namespace)
        packed = model.make_beats(lun, cdb, head, descriptors, count=count, beats=beats)
        return self.request(packed, **options)

    def take_lba(self, namespace, blocks, align=0, offset=0):
        """Next free LBA of a namespace, so that no two fragments look alike."""
        lba = self.next_lba.get(namespace, 0)
        if align:
            lba = (lba + align - 1) // align * align + offset
        self.next_lba[namespace] = lba + blocks + 1
        return lba

    def check_counters(self):
        for address, name in [(REQUESTS, "requests"), (RESPONSES, "responses"), (SUBMISSIONS, "submissions"),
                              (COMPLETIONS, "completions"), (DROPPED, "dropped"), (REJECTED, "rejected"),
                              (NVME_ERRORS, "nvme_errors")]:
            self.ring(address, expect=self.counters[name])

    def scan_store(self, forbidden):
        """Read every entry of the descriptor store through dsr_ and fail on any of these values."""
        if len(forbidden) > 3:
            raise ValueError("at most three values a scan")
        value = len(forbidden) << 408
        for index, entry in enumerate(forbidden):
            value |= entry << 128 * index
        self.emit(OP_SCAN, value)

    def twin(self, tag=None):
        """A second completion on the CID of the next request's first fetched fragment, sent just before it.

        Its tag is the given one, or the tag of issue with bit 0 inverted.
        """
        value = 0 if tag is None else tag | 1 << 8
        tag = self.tag ^ 1 if tag is None else tag
        if model.completion_taken(tag << 10, {0: self.tag}):
            raise ValueError(f"{self.name}: a twin with the tag of issue would be matched")
        self.emit(OP_TWIN, value)
        self.counters["dropped"] += 1
        self.counters["completions"] += 1

    def hold(self, count=0):
        """Hold back every completion, and wait until count of them are queued."""
        self.emit(OP_HOLD, 1 | count << 16)

    def release(self):
        self.emit(OP_HOLD)

    def stale_after_beat(self, offset, count, field):
        """Send the completions lost at the last core reset, with their tag of issue and this status, from
        offset cycles after the next request's first beat is taken in."""
        self.emit(OP_STALE_ARM, offset | count << 16 | field << 32)
        self.counters["dropped"] += count
        self.counters["completions"] += count

    def stale_sent(self):
        """Wait until those completions are sent, and fail on one whose index was not issued again."""
        self.emit(OP_STALE_WAIT)

    def bogus(self, cid, count=1):
        self.emit(OP_BOGUS, cid | count << 32)
        self.counters["dropped"] += count
        self.counters["completions"] += count

    def finish(self):
        self.wait_idle()
        self.emit(OP_END)
        return [word(OP_MAGIC, self.seed << 32 | len(self.words) + 1)] + self.words


# cdb builders

def cdb_rw(opcode, lba, blocks, fua=0):
    if opcode in (model.READ6, model.WRITE6):
        return bytes([opcode, lba >> 16 & 0x1F, lba >> 8 & 0xFF, lba & 0xFF, blocks & 0xFF, 0])
    if opcode in (model.READ10, model.WRITE10, model.SYNC10):
        return bytes([opcode, fua << 3]) + lba.to_bytes(4, "big") + bytes([0]) + blocks.to_bytes(2, "big") + bytes(1)
    if opcode in (model.READ12, model.WRITE12):
        return bytes([opcode, fua << 3]) + lba.to_bytes(4, "big") + blocks.to_bytes(4, "big") + bytes(2)
    return bytes([opcode, fua << 3]) + lba.to_bytes(8, "big") + blocks.to_bytes(4, "big") + bytes(2)


def cdb_unmap(count):
    return bytes([model.UNMAP, 0, 0, 0, 0, 0, 0]) + (8 + 16 * count).to_bytes(2, "big") + bytes(1)


def buffers(base, sizes):
    descriptors = []
    for size in sizes:
        descriptors.append(model.data_descriptor(base, size))
        base += (size + 0xFFF) & ~0xFFF
    return descriptors


def read_write(script, namespace, opcode, blocks, sizes, align=0, offset=0, fua=0, **options):
    lba = script.take_lba(namespace, blocks, align, offset)
    base = 0x10_0000_0000 + (script.head << 24)
    return script.command(namespace, cdb_rw(opcode, lba, blocks, fua), buffers(base, sizes), **options)


def status(sct, sc, dnr=0):
    return model.status_field(sct, sc, dnr=dnr)


ALL_STATUSES = [(sct, sc) for sct, sc in model.STATUS_MAP] + [(0, 0x05), (1, 0x02), (3, 0x00), (7, 0xFF)]


# runs

def run_workload(script):
    # four 4 KiB descriptors, 32 blocks of 512 bytes and cut shift 4 give two fragments cut at descriptor boundaries
    script.setup()
    total, start, stop = 8000, 1000, 7400

    # each completion comes 60 to 200 cycles after its own entry, so out of order across requests. The
    # delays have their own stream, so that the requests and the other random fields stay as they were.
    latency = random.Random(script.seed)
    for number in range(total):
        opcode = model.READ10 if number % 2 == 0 else model.WRITE10
        delays = [latency.randint(60, 200) for _ in range(2)]
        read_write(script, 0, opcode, 32, [4096] * 4, align=16, delays=delays)

    # a block slower than the stream takes several hundred responses to fill to its steady depth, and
    # the window must close while requests still wait to be sent. The bench fails a window that misses
    # either. The spread of the completion times moves each end of the window by about ten cycles, so
    # the window spans 6,400 responses to keep that well inside the rate allowance.
    script.emit(OP_WAIT_RESPONSES, start)
    script.emit(OP_MEASURE, 1 | 1 << 8)
    script.emit(OP_WAIT_RESPONSES, stop)
    script.emit(OP_MEASURE, 0 | 1 << 8)


def run_commands(script):
    script.knobs(latency=40, jitter=20, request_gap=10)
    script.setup()
    cases = json.loads((ROOT / "tests/cases/commands.json").read_text())
    for case in cases["commands"]:
        directed(script, case)
    script.wait_idle()

    # more than eight descriptors while other requests are in flight
    for number in range(6):
        read_write(script, 1, model.READ10, 4, [4096] * 4)
    script.command(1, cdb_rw(model.READ10, 900, 8), buffers(0x5000_0000, [4096] * 8 + [0]))
    for number in range(6):
        read_write(script, 1, model.WRITE16, 4, [8192, 8192])
    script.command(1, cdb_unmap(9), [model.unmap_descriptor(100 + n, 1) for n in range(9)])
    script.wait_idle()

    # the largest request: 4,095 fragments of one block, and one more for the limit
    lba = script.take_lba(2, 4095)
    script.command(2, cdb_rw(model.READ16, lba, 4095), buffers(0x6000_0000, [262144] * 8))
    script.wait_idle()
    script.command(2, cdb_rw(model.READ16, lba, 4096), buffers(0x6000_0000, [262144] * 8))
    script.wait_idle()

    # descriptors past the eighth are consumed without being written, so none may show up in the store
    late = [(0x5CA7_0000_1000, 0x1230), (0x5CA7_0000_2000, 0x4560)]
    descriptors = [model.data_descriptor(0x7A00_0000 + (n << 12), 4096) for n in range(8)]
    descriptors += [model.data_descriptor(address, length) for address, length in late]
    script.command(1, cdb_rw(model.READ10, 900, 8), descriptors)
    ranges = [model.unmap_descriptor(200 + n, 1) for n in range(8)] + [model.unmap_descriptor(0x5CA7, 7)]
    script.command(1, cdb_unmap(9), ranges)
    script.wait_idle()
    forbidden = [model.sgl_descriptor(address, length, model.SGL_DATA_BLOCK) for address, length in late]
    script.scan_store(forbidden + [7 << 32 | 0x5CA7 << 64])
    script.check_counters()


def directed(script, case):
    """One case of tests/cases/commands.json."""
    kind = case["kind"]
    namespace = case.get("namespace", 0)
    lun = None
    if "lun" in case:
        lun = bytes(case["lun"]) + bytes(8 - len(case["lun"]))
    if kind == "cdb":
        cdb = bytes(int(value, 16) for value in case["cdb"].split())
        descriptors = buffers(0x7000_0000, case.get("sizes", []))
        script.command(namespace, cdb, descriptors, count=case.get("count"), beats=case.get("beats"), lun=lun)
    elif kind == "rw":
        opcode = int(case["opcode"], 16)
        lba = int(str(case["lba"]), 0) if "lba" in case else script.take_lba(namespace, case["blocks"])
        cdb = cdb_rw(opcode, lba, case["blocks"], case.get("fua", 0))
        descriptors = buffers(0x7100_0000 + (script.head << 20), case.get("sizes", []))
        script.command(namespace, cdb, descriptors, count=case.get("count"), beats=case.get("beats"), lun=lun)
    elif kind == "unmap":
        ranges = [model.unmap_descriptor(int(str(lba), 0), blocks) for lba, blocks in case["ranges"]]
        script.command(namespace, cdb_unmap(len(ranges)), ranges, count=case.get("count"), beats=case.get("beats"),
                       lun=lun)
    else:
        raise ValueError(f"unknown case kind {kind}")


def run_cuts(script):
    script.knobs(latency=30, jitter=10, request_gap=5)
    script.setup()

    # 4 KiB blocks, cut shift 3: cuts inside the 20 KiB and 40 KiB descriptors
    read_write(script, 1, model.READ10, 20, [12288, 20480, 40960, 8192], align=8, offset=5)
    read_write(script, 1, model.WRITE10, 20, [12288, 20480, 40960, 8192], align=8, offset=5)

    # a buffer longer than the transfer
    read_write(script, 1, model.READ10, 9, [16384, 16384, 16384], align=8, offset=6)
    read_write(script, 0, model.WRITE12, 20, [4096, 4096, 4096, 65536], align=16, offset=3)

    # odd descriptors and small cuts need more than eight list entries, so a second chunk
    for offset in range(4):
        read_write(script, 5, model.READ10, 24, [3 * 2048 + 1024] * 7 + [8192], align=4, offset=offset)
        read_write(script, 5, model.WRITE10, 24, [1536 * 2, 2048 * 3, 1024 * 9, 2048 * 5, 2048 * 3, 2048 * 3,
                                                   1024 * 5, 1024 * 11], align=4, offset=offset)

    # rewritten lists of six and seven entries, whose middle entries take the difference of two prefix sums
    for number in range(4):
        read_write(script, 0, model.READ10 if number % 2 else model.WRITE10, 24, [1536] * 8, align=16)
        read_write(script, 0, model.WRITE10 if number % 2 else model.READ10, 14, [1024] * 8, align=16)

    # every fragment inside one descriptor
    read_write(script, 2, model.WRITE10, 12, [2048, 4096])
    script.wait_idle()

    # sustained cuts: two fragments whose lists share the 6 KiB descriptor, so the east port needs
    # five reads a request and bounds the rate at 4 + 1 cycles
    script.knobs(latency=24, jitter=6)
    total, start, stop = 400, 64, 288
    first = script.responses
    for number in range(total):
        opcode = model.READ10 if number % 2 == 0 else model.WRITE10
        read_write(script, 0, opcode, 32, [4096, 6144, 2048, 4096], align=16)
    script.emit(OP_WAIT_RESPONSES, first + start)
    script.emit(OP_MEASURE, 1)
    script.emit(OP_WAIT_RESPONSES, first + stop)
    script.emit(OP_MEASURE, 0 | 5000 << 32)
    script.wait_idle()

    # engine-bound stream: four inline fragments a request, issued by the scan. With each request's
    # completions back to back every other unit allows one fragment a cycle, so the two engines bind at
    # one entry in three cycles each. About 95 requests then wait in the block, and the stream runs on
    # well past the window.
    script.knobs(latency=40)
    total, start, stop = 1000, 150, 850
    first = script.responses
    for number in range(total):
        opcode = model.READ10 if number % 2 == 0 else model.WRITE10
        read_write(script, 0, opcode, 64, [8192, 24576], align=16, ranks=[0, 1, 2, 3])
    script.emit(OP_WAIT_RESPONSES, first + start)
    script.emit(OP_MEASURE, 1 | 1 << 9)
    script.emit(OP_WAIT_RESPONSES, first + stop)
    script.emit(OP_MEASURE, 1 << 9 | 1500 << 32)


def run_errors(script):
    script.knobs(latency=20, jitter=12)
    script.setup()

    # every row of the mapping table, one fragment each, some with DNR
    for number, (sct, sc) in enumerate(ALL_STATUSES):
        read_write(script, 0, model.READ10, 8, [4096], align=16, statuses=[status(sct, sc, dnr=number % 2)])
        read_write(script, 1, model.WRITE10, 1, [4096], statuses=[status(sct, sc)])
    lba = script.take_lba(0, 1)
    script.command(0, cdb_rw(model.SYNC10, lba, 1), [], statuses=[status(0, 0x06)])
    script.command(0, cdb_unmap(2), [model.unmap_descriptor(lba, 1), model.unmap_descriptor(lba + 10, 2)],
                   statuses=[status(2, 0x86)])
    script.wait_idle()

    # several failing fragments of one request, in different arrival orders
    failures = [status(0, 0x04), status(2, 0x81), 0, status(0, 0x80)]
    for ranks in ([0, 1, 2, 3], [3, 2, 1, 0], [1, 0, 3, 2], [2, 3, 0, 1], [3, 0, 2, 1]):
        read_write(script, 2, model.READ10, 4, [2048], statuses=failures, ranks=ranks)
        read_write(script, 0, model.WRITE10, 64, [8192] * 4, align=16, statuses=failures, ranks=ranks)
    script.wait_idle()

    # fragments of 256 MiB that start on the boundaries of 1.5 GiB descriptors, enough for every engine
    for number in range(8):
        opcode = model.READ16 if number % 2 else model.WRITE16
        script.command(10, cdb_rw(opcode, 0x5000000 * (number + 1), 1 << 19),
                       buffers(0x40_0000_0000 * (number + 1), [0x60000000, 0x60000000]))
    script.wait_idle()

    # fragments whose SLBA crosses 2^32, and residuals that are not whole blocks
    for number, lba in enumerate((0xFFFFFFF8, 0x1FFFFFFF0, 0xFFFFFFFFF0, 0x7FFFFFFFFFFFFFF8)):
        opcode = model.READ16 if number % 2 else model.WRITE16
        script.command(3, cdb_rw(opcode, lba, 16), buffers(0x9000_0000 + (number << 20), [4096, 4096 + 16 * number + 16]))
    for extra in (16, 48, 496, 1008):
        read_write(script, 0, model.READ10, 32, [4096, 4096, 4096, 4096 + extra], align=16)
        read_write(script, 0, model.WRITE10, 16, [8192 + extra], align=16)
    script.wait_idle()

    # residuals just past 2^32, which saturate although only bit 32 of the difference is set
    for number in range(4):
        opcode = model.READ10 if number % 2 else model.WRITE10
        read_write(script, 0, opcode, 1 + number, [0xFFFFFFFF, 0xFFFFFFFF - number], align=16)
    script.wait_idle()

    # forwarding two cycles back (protocol models), completions at 0, 1 and 3 with nothing else in the pipeline
    script.knobs(latency=20)
    for statuses in ([0, 0, 0], [0, status(0, 0x04), 0], [0, 0, status(2, 0x80)]):
        read_write(script, 2, model.READ10, 3, [1536], statuses=statuses, ranks=[0, 1, 3])
        script.wait_idle()

    # coalesce into a draining head (protocol models), an error, GOOD in the next cycle and the third later
    for late in (4, 5, 6, 9):
        read_write(script, 2, model.WRITE10, 3, [1536], statuses=[status(0, 0x81), 0, 0], ranks=[0, 1, 1 + late])
        script.wait_idle()
    script.knobs(latency=20, jitter=12)

    # an unknown CID, a stale tag, and a stale tag on a CID that is in use
    script.bogus(script.tag << 10 | 1000)
    script.bogus((script.tag ^ 5) << 10 | 3, count=3)
    script.wait_idle()
    for number in range(4):
        script.twin()
        read_write(script, 0, model.READ10, 16, [8192], align=16)
        script.wait_idle()
    script.check_counters()


def run_backpressure(script):
    # many fragments and a long latency, so that chunks or CIDs run out
    script.knobs(latency=3000, jitter=200, idle_timeout=3000)
    script.setup()
    for number in range(120):
        read_write(script, 2, model.READ10, 16, [8192])
    for number in range(300):
        read_write(script, 0, model.WRITE10, 32, [4096] * 4, align=16)
    script.wait_idle()

    # the pools allow about 250 requests (chunks) and 1,024 fragments (CIDs) in flight
    script.emit(OP_IN_FLIGHT, 240 | 1000 << 16)

    # back-to-back retirement (protocol models), three completions in consecutive cycles into a stalled sink
    script.knobs(latency=20, response_stall=100)
    read_write(script, 2, model.READ10, 3, [1536], ranks=[0, 1, 2])
    script.wait(1500)
    script.knobs(latency=20)
    script.wait_idle()

    # response queue full (protocol models), single-fragment requests completing back to back into a stalled sink
    for count in (3, 4, 6):
        script.knobs(latency=20, response_stall=100, completion_burst=count)
        for number in range(count):
            read_write(script, 0, model.READ10, 8, [4096], align=16,
                       statuses=[status(0, 0x04) if number % 2 else 0])
        script.wait(600)
        script.knobs(latency=20)
        script.wait_idle()

    # records held in the parser's queue behind a full request fifo. One request in three has a 512-byte
    # buffer and the others nine descriptors of 4 GiB, whose total saturates. Every queue entry then holds
    # both kinds, and a saturation flag that is lost or leaks to a neighbour shows in the residual.
    script.knobs(latency=20, response_stall=100)
    for number in range(96):
        if number % 3 == 0:
            script.command(0, bytes([0x12, 0, 0, 0, 36, 0]), buffers(0x7800_0000, [512]))
        else:
            script.command(0, cdb_rw(model.READ10, 0, 1), buffers(0x7900_0000, [0xFFFFFFFF] * 9))
    script.wait(3000)
    script.knobs(latency=20)
    script.wait_idle()

    # long stretches of back-pressure on every output
    script.knobs(latency=60, jitter=40, response_stall=30, submission_stall=30, stall_burst=48, request_gap=5,
                 fetch_gap=20)
    for number in range(160):
        choice = number % 4
        if choice == 0:
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
        elif choice == 1:
            script.command(0, bytes([0x12, 0, 0, 0, 36, 0]), [])
        elif choice == 2:
            read_write(script, 1, model.WRITE10, 20, [12288, 20480, 40960, 8192], align=8, offset=5,
                       statuses=[0, status(0, 0x04), 0, 0])
        else:
            read_write(script, 4, model.READ16, 3, [3072])
    script.wait_idle()


def run_ring(script):
    script.knobs(latency=20)

    # reset values
    script.ring(CONTROL, expect=0)
    script.ring(STATUS, expect=0b100, mask=0b111)
    script.ring(NS_ENABLE_LO, expect=0)
    script.ring(NS_ENABLE_HI, expect=0)
    for address in range(REQUESTS, NVME_ERRORS + 4, 4):
        script.ring(address, expect=0)

    # every register
    script.ring(SGL_BASE_LO, 0xFFFFFFFF, write=True)
    script.ring(SGL_BASE_LO, expect=0xFFFF8000)
    script.ring(SGL_BASE_HI, 0xA5A55A5A, write=True)
    script.ring(SGL_BASE_HI, expect=0xA5A55A5A)
    script.ring(NS_ENABLE_LO, 0x89ABCDEF, write=True)
    script.ring(NS_ENABLE_LO, expect=0x89ABCDEF)
    script.ring(NS_ENABLE_HI, 0x76543210, write=True)
    script.ring(NS_ENABLE_HI, expect=0x76543210)
    script.ring(CONTROL, 0x3F00, write=True)
    script.ring(CONTROL, expect=0x3F00, mask=0x3F01)
    script.ring(STATUS, expect=0b100, mask=0b111)
    script.ring(STATUS, 1, write=True, error=True)

    # namespace table window, with the staging register
    for number, value in enumerate([0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x5555AAAA3333CCCC]):
        address = NS_TABLE + 8 * (100 + number)
        script.ring(address, value & model.MASK32, write=True)
        script.ring(address + 4, value >> 32, write=True)
        script.ring(address, expect=value & model.MASK32)
        script.ring(address + 4, expect=value >> 32)
    address = NS_TABLE + 8 * 100
    script.ring(address, 0x11111111, write=True)
    script.ring(address, expect=0x89ABCDEF)
    script.ring(address + 4, expect=0x01234567)
    script.ring(address + 4, 0x22222222, write=True)
    script.ring(address, expect=0x11111111)
    script.ring(address + 4, expect=0x22222222)
    script.ring(NS_TABLE + 0x3F8, 0xCAFEF00D, write=True)
    script.ring(NS_TABLE + 0x3FC, 0x0BADBEEF, write=True)
    script.ring(NS_TABLE + 0x3F8, expect=0xCAFEF00D)
    script.ring(NS_TABLE + 0x3FC, expect=0x0BADBEEF)

    # unmapped addresses
    for address in (0x018, 0x01C, 0x03C, 0x040, 0x400, 0x7FC, 0xC00, 0xFFFC):
        script.ring(address, error=True)
    script.ring(0x040, 5, write=True, error=True)

    # frames for other nodes pass, and a response frame for this node passes too
    for frame in (0x0000_0123_0000_0001 | 3 << 56, 1 << 62 | 63 << 56 | 0x0042_0000_0000, 1 << 63 | NODE << 56 | 0x77):
        script.emit(OP_PASS, frame)
    for bit in range(6):
        script.emit(OP_PASS, (NODE ^ 1 << bit) << 56 | STATUS << 32 | bit)
    script.wait(100)

    # traffic, then the counters, which any write clears
    script.setup()
    for number in range(12):
        read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
        script.ring(STATUS, expect=0b001, mask=0b001)
    script.wait_idle()
    script.knobs(latency=2000)
    read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
    script.wait(300)
    script.ring(STATUS, expect=0b011, mask=0b111)
    script.wait_idle()
    script.ring(STATUS, expect=0b111, mask=0b111)
    script.knobs(latency=20)
    script.command(0, bytes([0x12, 0, 0, 0, 36, 0]), [])
    script.command(9, cdb_rw(model.READ10, 0, 1), buffers(0x1000, [512]))
    read_write(script, 1, model.WRITE10, 2, [8192], statuses=[status(0, 0x02)])
    script.wait_idle(300)
    script.bogus(script.tag << 10 | 777)
    script.wait_idle()
    script.ring(STATUS, expect=0b111, mask=0b111)
    script.check_counters()
    for address in range(REQUESTS, NVME_ERRORS + 4, 4):
        script.ring(address, 0, write=True)
        script.ring(address, expect=0)
    script.ring(REQUESTS, 1234, write=True)
    script.ring(REQUESTS, expect=0)

    # a second request while one is under way, with ENABLE clear around the SGL_BASE change
    base_high = int(script.table["sgl_base"], 0) >> 32
    script.ring(CONTROL, script.tag << 8, write=True)
    script.ring(STATUS, expect=0b100, mask=0b101)
    script.ring(SGL_BASE_HI, expect=base_high, flags=RING_SECOND)
    script.ring(SGL_BASE_HI, 0x12, write=True, flags=RING_SECOND)
    script.ring(SGL_BASE_HI, expect=0x12)
    script.ring(SGL_BASE_HI, base_high, write=True)

    # setting ENABLE again grants no more credits
    script.ring(CONTROL, 1 | script.tag << 8, write=True, flags=RING_SECOND)
    read_write(script, 0, model.WRITE10, 32, [4096] * 4, align=16)
    script.wait_idle()

    # the ring reset alone follows here, with ENABLE clear while firmware sets up again
    script.ring(CONTROL, script.tag << 8, write=True)
    ring_reset_alone(script)


def run_reset_core(script):
    script.knobs(latency=400, jitter=100, dummy_reads=1)
    script.setup()

    # mid-traffic, with requests in flight at the SSD whose completions come back stale
    for number in range(60):
        read_write(script, 0, model.READ10 if number % 2 else model.WRITE10, 32, [4096] * 4, align=16)
    script.core_reset(length_ps=200_000, trigger=AFTER_SUBMISSIONS, count=50)
    script.ring(STATUS, expect=0b100, mask=0b111)
    script.setup(namespaces=False)
    script.emit(OP_STALE, 200)
    for number in range(8):
        read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
    script.wait_idle()
    script.ring(STATUS, expect=0b111, mask=0b111)

    # after every beat of an eight-descriptor request
    script.knobs(latency=30, dummy_reads=1)
    for beat in range(1, 7):
        read_write(script, 0, model.WRITE10, 64, [4096] * 8, align=16)
        script.core_reset(trigger=AFTER_REQUEST_BEATS, count=beat)
        script.setup(namespaces=False)
        read_write(script, 0, model.READ10, 8, [4096])
        script.wait_idle()

    # after every beat of a two-beat response, held back by the sink
    script.knobs(latency=30, response_stall=60, stall_burst=8)
    for beat in range(1, 3):
        for number in range(3):
            script.command(0, bytes([0x12, 0, 0, 0, 36, 0]), [])
            read_write(script, 0, model.READ10, 8, [4096], align=16, statuses=[status(0, 0x81)])
        script.core_reset(trigger=AFTER_RESPONSE_BEATS, count=beat)
        script.setup(namespaces=False)
        read_write(script, 0, model.READ10, 8, [4096])
        script.wait_idle()

    # credits across reset (protocol models), with all 256 credits at the completion engine
    script.knobs(latency=30, dummy_reads=1)
    read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
    script.wait_idle()
    script.core_reset()
    script.setup(namespaces=False)
    read_write(script, 0, model.WRITE10, 32, [4096] * 4, align=16)
    script.wait_idle()

    # credit in flight at reset (protocol models), in the cycle after a cq_credit pulse of the grant and
    # after a cq_valid beat
    for pulses in (1, 100, 255):
        script.core_reset()
        script.setup(namespaces=False, enable=False)
        enable = script.ring_word(CONTROL, 1 | script.next_tag() << 8, write=True, flags=RING_EITHER)
        script.core_reset(trigger=AFTER_CREDITS, count=pulses, access=enable)
        script.setup(namespaces=False)
        read_write(script, 0, model.READ10, 8, [4096], align=16)
        script.wait_idle()
    for beats in (1, 3):
        for number in range(6):
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
        script.core_reset(trigger=AFTER_COMPLETIONS, count=beats)
        script.setup(namespaces=False)
        read_write(script, 0, model.READ10, 8, [4096], align=16)
        script.wait_idle()

    # stale completion on a reused index (protocol models), with the old completion first
    script.knobs(latency=3000, dummy_reads=1)
    old_tag = script.tag
    read_write(script, 0, model.READ10, 8, [4096], align=16)
    script.core_reset(trigger=AFTER_SUBMISSIONS, count=1)
    script.knobs(latency=30, dummy_reads=1)
    script.setup(namespaces=False)
    script.twin(old_tag)
    read_write(script, 0, model.READ10, 8, [4096], align=16, statuses=[status(0, 0x81)])
    script.wait_idle()
    script.check_counters()

    # discard window after reset (protocol models), two requests wait for the enable and their
    # completions for credits
    script.knobs(latency=0, dummy_reads=1)
    script.core_reset()
    mark = len(script.words)
    script.setup(namespaces=False)
    setup = script.words[mark:]
    del script.words[mark:]
    read_write(script, 0, model.READ10, 8, [4096], align=16)
    read_write(script, 0, model.WRITE10, 8, [4096], align=16)
    script.words.extend(setup)
    script.wait_idle()

    # an access on every port in the first cycle after the reset, with dsr_ reads throughout, a
    # completion and a request waiting for the enable, and a ring access at once
    script.knobs(latency=1, dummy_reads=1)
    script.core_reset(settle=False)
    script.ring(CONTROL, expect=0, flags=RING_EITHER)
    script.ring(CONTROL, expect=0)
    script.ring(STATUS, expect=0b100, mask=0b111)
    script.bogus(3 << 10 | 5)
    mark = len(script.words)
    script.setup(namespaces=False)
    setup = script.words[mark:]
    del script.words[mark:]

    # the request is decoded after the setup, but it waits on req_ for the enable
    read_write(script, 0, model.READ10, 8, [4096], align=16)
    script.words.extend(setup)
    script.wait_idle()
    script.check_counters()


def ring_reset_alone(script):
    script.knobs(latency=50, jitter=20)
    script.setup()
    base_high = int(script.table["sgl_base"], 0) >> 32

    # ring reset alone during an access, while traffic runs in the core
    for count in (0, 1, 2, 3, 4, 6, 9):
        for number in range(4):
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
        access = script.ring_word(SGL_BASE_HI, base_high, write=True)
        script.ring_reset(trigger=AFTER_RING_CYCLES, count=count, access=access)
        script.ring(SGL_BASE_HI, expect=base_high)
        script.ring(CONTROL, expect=1 | script.tag << 8, mask=0x3F01)
        script.wait_idle()

    # a longer ring reset, with pass-through traffic resuming at once
    script.ring_reset(length_ps=250_000)
    script.emit(OP_PASS, 7 << 56 | 0xABCD)
    script.ring(NS_ENABLE_LO, expect=script.config.ns_enable & model.MASK32)
    read_write(script, 0, model.WRITE10, 32, [4096] * 4, align=16)
    script.wait_idle()


def run_reset_both(script):
    script.knobs(latency=60, jitter=40, dummy_reads=1)
    script.setup()

    # minimum length, alone and together, from random traffic stopped at a random cycle
    for round_number in range(6):
        for number in range(30):
            random_request(script)
        script.emit(OP_RANDOM_WAIT, 600)
        choice = round_number % 3
        if choice == 0:
            script.core_reset()
        elif choice == 1:
            script.ring_reset()
            script.wait_idle()
        else:
            script.core_reset(both=True)
        if choice != 1:
            script.setup(namespaces=False)
        for number in range(4):
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
        script.wait_idle()

    # a core reset in each clk cycle of a ring access
    for delay in range(0, 120):
        access = script.ring_word(NS_ENABLE_LO, flags=RING_EITHER)
        script.core_reset(trigger=AFTER_CORE_CYCLES, count=delay, access=access)
        script.ring(CONTROL, expect=0)

    # table reads with their data checked, met by a core reset from 2 to 10 ns after the node takes them,
    # in 100 ps steps. The reset then acts around the core's acknowledge, and the answer must be ERROR or
    # the stored word. The table keeps its content through the resets.
    stored = {80: 0x5A3C96E1_0F87D2B4, 81: 0xC3A50F69_1E2D4B78}
    for number, value in stored.items():
        address = NS_TABLE + 8 * number
        script.ring(address, value & model.MASK32, write=True)
        script.ring(address + 4, value >> 32, write=True)
    for step, delay in enumerate(range(2000, 10001, 100)):
        number = 80 + step % 2
        half = step // 2 % 2
        value = stored[number] >> 32 * half & model.MASK32
        access = script.ring_word(NS_TABLE + 8 * number + 4 * half, flags=RING_EITHER, expect=value)
        script.core_reset(trigger=AFTER_RING_FRAME_PS, count=delay, access=access)
    for number, value in stored.items():
        script.ring(NS_TABLE + 8 * number, expect=value & model.MASK32)
        script.ring(NS_TABLE + 8 * number + 4, expect=value >> 32)

    # a ring reset in each ring_clk cycle of an access
    script.setup(namespaces=False)
    for delay in range(0, 14):
        access = script.ring_word(CONTROL, 1 | script.tag << 8, write=True)
        script.ring_reset(trigger=AFTER_RING_CYCLES, count=delay, access=access)
        script.ring(CONTROL, expect=1 | script.tag << 8, mask=0x3F01)

    # both together during an access
    access = script.ring_word(SGL_BASE_HI, flags=RING_EITHER)
    script.core_reset(trigger=AFTER_RING_CYCLES, count=2, both=True, access=access)
    script.setup(namespaces=False)
    for number in range(8):
        random_request(script)
    script.wait_idle()


def random_request(script, error_rate=0.1):
    """One request drawn from the whole command set."""
    rng = script.random
    choice = rng.random()
    namespace = rng.choice([0, 1, 2, 3, 4, 5, 10])
    capacity = script.config.namespaces[namespace].capacity
    if choice < 0.55 and namespace in (3, 10):
        # any LBA bit may be set
        opcode = rng.choice(model.READS[1:] + model.WRITES[1:])
        blocks = rng.randint(1, 3000)
        if namespace == 10 and rng.random() < 0.5:
            # descriptors of up to 4 GiB, so that every bit of the byte offsets is used
            blocks = rng.randint(1, (1 << 20) - 1)
            opcode = rng.choice([model.READ12, model.WRITE12, model.READ16, model.WRITE16])
        limit = min(capacity, 1 << 32 if opcode in (model.READ10, model.WRITE10, model.READ12, model.WRITE12) else capacity)
        lba = rng.randrange(0, limit - blocks) & ~0xFF | rng.randrange(0, 256)
        total = blocks << script.config.namespaces[namespace].lbads
        sizes = split_bytes(rng, total, rng.randint(1, 8))
        return script.command(namespace, cdb_rw(opcode, lba, blocks, fua=rng.randint(0, 1)), buffers(0x30_0000_0000, sizes))
    if choice < 0.55:
        opcode = rng.choice(model.READS + model.WRITES)
        blocks = rng.randint(1, 64)
        block_size = 1 << script.config.namespaces[namespace].lbads
        total = blocks * block_size
        count = rng.randint(1, 8)
        sizes = split_bytes(rng, total, count)
        sizes[-1] += rng.choice([0, 0, 0, 16, 48, 512, 4095])
        lba = script.take_lba(namespace, blocks)
        if lba + blocks > min(capacity, 1 << 21):
            script.next_lba[namespace] = 0
            lba = script.take_lba(namespace, blocks)
        fragments = model.fragment_count(lba, blocks, script.config.namespaces[namespace].cut_shift)
        statuses = [rng.choice(ALL_STATUSES) if rng.random() < error_rate else None for _ in range(fragments)]
        statuses = [status(*value) if value else 0 for value in statuses]
        ranks = None
        if rng.random() < 0.3:
            ranks = list(range(fragments))
            rng.shuffle(ranks)
        cdb = cdb_rw(opcode, lba, blocks, fua=rng.randint(0, 1) if opcode not in (model.READ6, model.WRITE6) else 0)
        base = 0x20_0000_0000 + (script.head << 24)
        outcome = model.translate(script.config, model.make_beats(model.lun_bytes(namespace), cdb, script.head,
                                                                  buffers(base, sizes)))
        if outcome.kind != "nvme":
            statuses, ranks = None, None
        return script.command(namespace, cdb, buffers(base, sizes), statuses=statuses, ranks=ranks)
    if choice < 0.65:
        ranges = [(rng.randrange(0, capacity - 64), rng.choice([0, 1, 8, 33])) for _ in range(rng.randint(1, 8))]
        descriptors = [model.unmap_descriptor(lba, blocks) for lba, blocks in ranges]
        has_range = any(blocks for _, blocks in ranges)
        statuses = [status(0, 0x02)] if has_range and rng.random() < error_rate else None
        return script.command(namespace, cdb_unmap(len(ranges)), descriptors, statuses=statuses)
    if choice < 0.72:
        lba = rng.randrange(0, capacity)
        opcode = rng.choice([model.SYNC10, model.SYNC16])
        cdb = cdb_rw(opcode, lba & 0xFFFFFFFF if opcode == model.SYNC10 else lba, rng.randint(1, 4))
        outcome_check = model.translate(script.config, model.make_beats(model.lun_bytes(namespace), cdb, 0, []))
        statuses = [status(0, 0x06)] if outcome_check.kind == "nvme" and rng.random() < error_rate else None
        return script.command(namespace, cdb, [], statuses=statuses)
    if choice < 0.80:
        return script.command(namespace, bytes([rng.choice([0x00, 0x12, 0x25, 0x9E, 0xA0]), 0, 0, 0, 0, 0]),
                              buffers(0x3000, [512] * rng.randint(0, 3)))
    if choice < 0.86:
        return script.command(rng.choice([7, 8, 63]), cdb_rw(model.READ10, 0, 1), buffers(0x4000, [512]),
                              lun=model.lun_bytes(rng.choice([7, 8, 64]), target=rng.choice([0, 1])))
    if choice < 0.92:
        lba = script.take_lba(namespace, 8)
        return script.command(namespace, cdb_rw(model.WRITE10, lba, 8), buffers(0x5000, [1024]))
    # malformed: descriptors of zero length, so that the buffer total is zero however it is read
    count = rng.randint(0, 6)
    beats = 2 + (count + 1) // 2 + (rng.choice([-1, 1]) if count else 1)
    return script.command(namespace, cdb_rw(model.READ10, 0, 1), buffers(0x6000, [0] * count),
                          count=count, beats=beats)


def split_bytes(rng, total, count):
    """Cut a byte count into descriptor lengths, each a multiple of 512 and nonzero."""
    units = total // 512
    count = max(1, min(count, units))
    cuts = sorted(rng.sample(range(1, units), count - 1)) if count > 1 else []
    edges = [0] + cuts + [units]
    return [512 * (high - low) for low, high in zip(edges, edges[1:])]


def run_cid_tag(script):
    script.knobs(latency=40, jitter=20, idle_timeout=500)
    script.setup(tag=5)

    # ten requests leave 25 entries under tag 5, and their completions are held until firmware has
    # cleared ENABLE and set tag 9. Each request must still end GOOD, and nothing may be held after.
    script.hold()
    for number in range(10):
        opcode = model.READ10 if number % 2 == 0 else model.WRITE10
        if number % 2 == 0:
            read_write(script, 0, opcode, 48, [4096] * 6, align=16)
        else:
            read_write(script, 0, opcode, 32, [4096] * 4, align=16)
    script.hold(count=25)
    script.ring(CONTROL, 5 << 8, write=True)
    script.ring(CONTROL, 9 << 8, write=True)
    script.ring(CONTROL, 1 | 9 << 8, write=True)
    script.release()
    script.wait_idle()
    script.ring(STATUS, expect=0b111, mask=0b111)
    script.check_counters()

    # the same with the new tag on a second completion of a held CID, ahead of the real one. That tag
    # is current when it arrives but is not the tag of issue, so the twin is dropped.
    script.hold()
    script.twin(13)
    for number in range(6):
        read_write(script, 1, model.READ10 if number % 2 else model.WRITE10, 20, [12288, 20480, 40960, 8192],
                   align=8, offset=5)
    script.hold(count=25)
    script.ring(CONTROL, 9 << 8, write=True)
    script.ring(CONTROL, 13 << 8, write=True)
    script.ring(CONTROL, 1 | 13 << 8, write=True)
    script.release()
    script.wait_idle()
    script.ring(STATUS, expect=0b111, mask=0b111)
    script.check_counters()

    # traffic under the new tag
    for number in range(40):
        read_write(script, 0, model.READ10 if number % 2 else model.WRITE10, 32, [4096] * 4, align=16)
    script.wait_idle()
    script.ring(STATUS, expect=0b111, mask=0b111)
    script.check_counters()


def run_reset_stale(script):
    first = True

    # a stale completion matched in error would give its failing status to the new request
    stale_status = status(2, 0x81)

    # each case starts from a core reset, so that the requests after the second reset are given the
    # CID indices of those before it, and the stale completions sweep the window in which the new
    # owners' entries are not yet written. The second pass keeps dsr_ reading throughout, which moves
    # the engines' timing against the first beat.
    for east_reads in (0, 1):
        script.knobs(latency=20, dummy_reads=east_reads, idle_timeout=500)
        for offset in range(STALE_OFFSETS):
            script.core_reset()
            script.setup(namespaces=first)
            first = False
            script.hold()
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
            read_write(script, 0, model.WRITE10, 16, [4096] * 2, align=16)
            script.hold(count=3)

            script.core_reset()
            script.setup(namespaces=False)
            script.stale_after_beat(offset, 3, stale_status)
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
            read_write(script, 0, model.WRITE10, 16, [4096] * 2, align=16, statuses=[status(0, 0x06)])
            script.hold(count=3)
            script.stale_sent()
            script.release()
            script.wait_idle()
            script.ring(STATUS, expect=0b111, mask=0b111)
            script.check_counters()


def run_dsr_full(script):
    script.knobs(latency=16, jitter=64, dummy_reads=1, completion_burst=24)
    script.setup()

    # creation beside a write-back (protocol models), a request created while the completions of two
    # others merge, and since the block chooses the contexts, the alignment is swept
    for latency in range(4, 40, 3):
        script.knobs(latency=latency, dummy_reads=1)
        read_write(script, 2, model.READ10, 2, [1024], ranks=[0, 2])
        read_write(script, 2, model.WRITE10, 3, [1536], ranks=[0, 1, 2])
        read_write(script, 0, model.READ10, 32, [4096] * 4, align=16)
        read_write(script, 0, model.WRITE10, 32, [4096] * 4, align=16)
        script.wait_idle()
    script.knobs(latency=16, jitter=64, dummy_reads=1, completion_burst=24)
    for number in range(240):
        kind = number % 3
        if kind == 0:
            read_write(script, 0, model.READ10, 32, [4096] * 4, align=16, ranks=[1, 0])
        elif kind == 1:
            read_write(script, 1, model.WRITE10, 20, [12288, 20480, 40960, 8192], align=8, offset=5,
                       ranks=[2, 0, 3, 1])
        else:
            read_write(script, 5, model.READ16, 24, [7168] * 7 + [8192], align=4, offset=number % 4)
    script.wait_idle()


def run_random(script):
    script.setup()
    for phase in range(8):
        rng = script.random
        script.knobs(latency=rng.choice([4, 30, 200, 800]), jitter=rng.choice([0, 20, 100]),
                     request_gap=rng.choice([0, 10, 50]), response_stall=rng.choice([0, 20, 50]),
                     submission_stall=rng.choice([0, 20, 50]), stall_burst=rng.choice([1, 8, 32]),
                     fetch_gap=rng.choice([0, 30]), dummy_reads=rng.choice([0, 1]),
                     completion_burst=rng.choice([0, 0, 16]), idle_timeout=4000)
        for number in range(70):
            random_request(script)
            if rng.random() < 0.03:
                script.ring(STATUS, expect=1, mask=1)
            if rng.random() < 0.02:
                script.bogus((script.tag ^ rng.randint(1, 63)) << 10 | rng.randrange(1024))
        if phase in (3, 6):
            # a synchronous STATUS read late in the phase can let the traffic drain, so the trigger counts
            # only submissions queued after it, and the reset falls at most half way through them
            while script.queued_fragments < 2:
                random_request(script)
            script.core_reset(trigger=AFTER_SUBMISSIONS, count=rng.randint(1, min(40, script.queued_fragments // 2)))
            script.setup(namespaces=False)
            script.emit(OP_STALE, 50)
        script.wait_idle()


RUNS = {
    "workload": run_workload,
    "commands": run_commands,
    "cuts": run_cuts,
    "errors": run_errors,
    "backpressure": run_backpressure,
    "ring": run_ring,
    "reset_core": run_reset_core,
    "reset_both": run_reset_both,
    "dsr_full": run_dsr_full,
    "cid_tag": run_cid_tag,
    "reset_stale": run_reset_stale,
    "random": run_random,
}
SEEDS = {"reset_both": 1, "random": 2}


def write_run(name, directory, seed=None):
    seed = seed if seed is not None else SEEDS.get(name, 1)
    script = Script(name, seed=seed)
    RUNS[name](script)
    words = script.finish()
    lines = [f"// generated by tb/gen_vectors.py from model/sntl_model.py, run {name} seed {seed}; do not edit"]
    lines += [f"{value:0128x}" for value in words]
    path = directory / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return len(words)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tb/vectors"), help="output directory")
    parser.add_argument("--seed", type=int, help="seed of every run written, to be run with +seed= of the same "
                        "value (default: 2 for random, 1 for the others)")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args(argv)
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs or RUNS:
        count = write_run(name, directory, arguments.seed)
        print(f"{name}: {count} words")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
