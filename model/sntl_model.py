#!/usr/bin/env python3
"""Reference model of the sntl request translator.

The model follows the block's external behaviour as the interface
document states it: a request's beats go in, and either an immediate
response or the NVMe submission entries come out, each with the list
that the SSD reads back through the descriptor-store port.  Given the
completion statuses in arrival order it returns the response beats.
"""

import argparse
import sys
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# scsi opcodes
READ6, WRITE6 = 0x08, 0x0A
READ10, WRITE10 = 0x28, 0x2A
READ12, WRITE12 = 0xA8, 0xAA
READ16, WRITE16 = 0x88, 0x8A
UNMAP = 0x42
SYNC10, SYNC16 = 0x35, 0x91

READS = (READ6, READ10, READ12, READ16)
WRITES = (WRITE6, WRITE10, WRITE12, WRITE16)
SUPPORTED = READS + WRITES + (UNMAP, SYNC10, SYNC16)

# nvme opcodes
NVME_FLUSH, NVME_WRITE, NVME_READ, NVME_DSM = 0x00, 0x01, 0x02, 0x09

# virtio-scsi response codes and scsi status
VIRTIO_OK, VIRTIO_OVERRUN, VIRTIO_BAD_TARGET, VIRTIO_FAILURE = 0, 1, 3, 9
GOOD, CHECK_CONDITION = 0x00, 0x02

# sense keys
NOT_READY, MEDIUM_ERROR, HARDWARE_ERROR = 0x2, 0x3, 0x4
ILLEGAL_REQUEST, DATA_PROTECT, ABORTED_COMMAND = 0x5, 0x7, 0xB

MAX_DESCRIPTORS = 8
MAX_FRAGMENTS = 4095
SGL_DATA_BLOCK = 0x00
SGL_LAST_SEGMENT = 0x30

# nvme status (sct, sc) to sense key, asc, ascq
STATUS_MAP = {
    (0, 0x01): (ILLEGAL_REQUEST, 0x20, 0x00),
    (0, 0x02): (ILLEGAL_REQUEST, 0x24, 0x00),
    (0, 0x04): (MEDIUM_ERROR, 0x00, 0x00),
    (0, 0x06): (HARDWARE_ERROR, 0x44, 0x00),
    (0, 0x07): (ABORTED_COMMAND, 0x00, 0x00),
    (0, 0x08): (ABORTED_COMMAND, 0x00, 0x00),
    (0, 0x0B): (ILLEGAL_REQUEST, 0x20, 0x09),
    (0, 0x80): (ILLEGAL_REQUEST, 0x21, 0x00),
    (0, 0x81): (MEDIUM_ERROR, 0x00, 0x00),
    (0, 0x82): (NOT_READY, 0x04, 0x00),
    (2, 0x80): (MEDIUM_ERROR, 0x03, 0x00),
    (2, 0x81): (MEDIUM_ERROR, 0x11, 0x00),
    (2, 0x86): (DATA_PROTECT, 0x20, 0x02),
}
OTHER_STATUS = (HARDWARE_ERROR, 0x44, 0x00)


def status_field(sct, sc, dnr=0, more=0, crd=0):
    """Pack the 15-bit completion status field (bits 127:113 of cq_data)."""
    return (sc & 0xFF) | (sct & 7) << 8 | (crd & 3) << 11 | (more & 1) << 13 | (dnr & 1) << 14


def map_status(field):
    key = ((field >> 8) & 7, field & 0xFF)
    return STATUS_MAP.get(key, OTHER_STATUS)


@dataclass
class Namespace:
    capacity: int = 0
    nsid: int = 0
    lbads: int = 9
    cut_shift: int = 0

    def words(self):
        """The two 64-bit words of the namespace table."""
        info = self.nsid | self.lbads << 32 | self.cut_shift << 40
        return self.capacity & MASK64, info


@dataclass
class Config:
    namespaces: list = field(default_factory=lambda: [Namespace() for _ in range(64)])
    ns_enable: int = 0
    sgl_base: int = 0
    cid_tag: int = 0


@dataclass
class Fragment:
    entry: int
    mask: int
    entries: list
    store_pointer: bool


@dataclass
class Outcome:
    """What the block does with one request."""
    head: int
    kind: str = "immediate"
    immediate: list = None
    fragments: list = field(default_factory=list)
    transfer: int = 0
    buffer: int = 0
    is_read: bool = False


def field_bytes(data, first, count, big=True):
    chunk = data[first:first + count]
    return int.from_bytes(chunk, "big" if big else "little")


def response_beats(head, response=VIRTIO_OK, status=GOOD, sense=None, transfer=0, buffer=0,
                   is_read=False):
    """Build the one or two response beats as 256-bit integers."""
    sense_len = 18 if sense else 0
    residual = min(max(buffer - transfer, 0), MASK32)
    used = min(12 + sense_len + (transfer if is_read else 0), MASK32)
    beat = bytearray(32)
    beat[0:4] = sense_len.to_bytes(4, "little")
    beat[4:8] = residual.to_bytes(4, "little")
    beat[10] = status
    beat[11] = response
    beat[16:20] = head.to_bytes(4, "little")
    beat[20:24] = used.to_bytes(4, "little")
    beats = [int.from_bytes(beat, "little")]
    if sense:
        key, asc, ascq = sense
        data = bytearray(32)
        data[0] = 0x70
        data[2] = key
        data[7] = 0x0A
        data[12] = asc
        data[13] = ascq
        beats.append(int.from_bytes(data, "little"))
    return beats


def make_beats(lun, cdb, head, descriptors, count=None, beats=None, tag=0):
    """Pack a request into beats.  Returns a list of (data, last)."""
    if count is None:
        count = len(descriptors)
    cdb = bytes(cdb) + bytes(32 - len(cdb))
    header = bytearray(64)
    header[0:8] = bytes(lun)
    header[8:16] = tag.to_bytes(8, "little")
    header[19:51] = cdb
    header[52:54] = head.to_bytes(2, "little")
    header[54] = count & 0xFF
    words = [int.from_bytes(header[0:32], "little"), int.from_bytes(header[32:64], "little")]
    for index in range(0, len(descriptors), 2):
        pair = bytearray(32)
        pair[0:16] = descriptors[index]
        if index + 1 < len(descriptors):
            pair[16:32] = descriptors[index + 1]
        words.append(int.from_bytes(pair, "little"))
    if beats is not None:
        while len(words) < beats:
            words.append(0)
        words = words[:beats]
    return [(word, number == len(words) - 1) for number, word in enumerate(words)]


def data_descriptor(address, length):
    return address.to_bytes(8, "little") + length.to_bytes(4, "little") + bytes(4)


def unmap_descriptor(lba, blocks):
    return lba.to_bytes(8, "big") + blocks.to_bytes(4, "big") + bytes(4)


def lun_bytes(lun, target=0, first=1):
    return bytes([first, target, 0x40 | (lun >> 8) & 0x3F, lun & 0xFF, 0, 0, 0, 0])


def sgl_descriptor(address, length, identifier):
    return (address & MASK64) | (length & MASK32) << 64 | identifier << 120


def nvme_entry(opcode, nsid, psdt=1, sgl=0, dword10=0, dword11=0, dword12=0):
    entry = opcode | psdt << 14 | nsid << 32 | sgl << 192
    return entry | dword10 << 320 | dword11 << 352 | dword12 << 384


ENTRY_MASK = ((1 << 512) - 1) ^ (0xFFFF << 16)
STORE_ADDRESS_MASK = ENTRY_MASK ^ (0x7FFF << 192)


def cdb_fields(cdb):
    opcode = cdb[0]
    fua = 0
    if opcode in (READ6, WRITE6):
        lba = field_bytes(cdb, 1, 3) & 0x1FFFFF
        blocks = cdb[4] or 256
    elif opcode in (READ10, WRITE10, SYNC10):
        lba = field_bytes(cdb, 2, 4)
        blocks = field_bytes(cdb, 7, 2)
        fua = cdb[1] >> 3 & 1
    elif opcode in (READ12, WRITE12):
        lba = field_bytes(cdb, 2, 4)
        blocks = field_bytes(cdb, 6, 4)
        fua = cdb[1] >> 3 & 1
    elif opcode in (READ16, WRITE16, SYNC16):
        lba = field_bytes(cdb, 2, 8)
        blocks = field_bytes(cdb, 10, 4)
        fua = cdb[1] >> 3 & 1
    else:
        lba = blocks = 0
    if opcode in (SYNC10, SYNC16):
        fua = 0
    return lba, blocks, fua


def fragment_count(slba, blocks, shift):
    return ((slba + blocks - 1) >> shift) - (slba >> shift) + 1


def translate(config, beats):
    """Decide one request.  beats is a list of (data, last) up to req_last."""
    raw = b"".join(data.to_bytes(32, "little") for data, _ in beats)
    raw = raw + bytes(max(0, 64 - len(raw)))
    lun = raw[0:8]
    cdb = raw[19:51]
    head = field_bytes(raw, 52, 2, big=False)
    count = raw[54]
    descriptors = [raw[64 + 16 * n:80 + 16 * n] for n in range(count) if 80 + 16 * n <= len(raw)]
    opcode = cdb[0]
    outcome = Outcome(head=head)

    def immediate(**fields):
        outcome.immediate = response_beats(head, **fields)
        return outcome

    buffer = 0
    if opcode != UNMAP:
        buffer = sum(field_bytes(d, 8, 4, big=False) for d in descriptors)
    outcome.buffer = buffer

    # checks in the order of the interface
    if len(beats) != 2 + (count + 1) // 2:
        return immediate(response=VIRTIO_FAILURE, buffer=buffer)
    index = (lun[2] & 0x3F) << 8 | lun[3]
    if lun[0] != 1 or lun[1] != 0 or index >= 64 or not config.ns_enable >> index & 1:
        return immediate(response=VIRTIO_BAD_TARGET, buffer=buffer)
    if opcode not in SUPPORTED:
        return immediate(status=CHECK_CONDITION, sense=(ILLEGAL_REQUEST, 0x20, 0), buffer=buffer)
    if count > MAX_DESCRIPTORS:
        asc = 0x26 if opcode == UNMAP else 0x24
        return immediate(status=CHECK_CONDITION, sense=(ILLEGAL_REQUEST, asc, 0), buffer=buffer)

    namespace = config.namespaces[index]
    slba, blocks, fua = cdb_fields(cdb)
    if opcode in READS + WRITES and blocks == 0:
        return immediate(buffer=buffer)
    if opcode == UNMAP:
        ranges = [(field_bytes(d, 0, 8), field_bytes(d, 8, 4)) for d in descriptors]
        ranges = [(lba, length) for lba, length in ranges if length]
        if not ranges:
            return immediate()
        if any(lba + length > namespace.capacity for lba, length in ranges):
            return immediate(status=CHECK_CONDITION, sense=(ILLEGAL_REQUEST, 0x21, 0))
        entry = nvme_entry(NVME_DSM, namespace.nsid, sgl=sgl_descriptor(config.sgl_base, 16 * len(ranges), SGL_DATA_BLOCK),
                           dword10=len(ranges) - 1, dword11=4)
        entries = [length << 32 | lba << 64 for lba, length in ranges]
        outcome.kind = "nvme"
        outcome.fragments = [Fragment(entry, STORE_ADDRESS_MASK, entries, True)]
        return outcome
    if slba + blocks > namespace.capacity:
        return immediate(status=CHECK_CONDITION, sense=(ILLEGAL_REQUEST, 0x21, 0), buffer=buffer)
    if opcode in (SYNC10, SYNC16):
        outcome.kind = "nvme"
        outcome.fragments = [Fragment(nvme_entry(NVME_FLUSH, namespace.nsid, psdt=0), ENTRY_MASK, [], False)]
        return outcome

    shift = namespace.cut_shift
    if fragment_count(slba, blocks, shift) > MAX_FRAGMENTS:
        return immediate(status=CHECK_CONDITION, sense=(ILLEGAL_REQUEST, 0x24, 0), buffer=buffer)
    block_size = 1 << namespace.lbads
    transfer = blocks * block_size
    if buffer < transfer:
        return immediate(response=VIRTIO_OVERRUN, buffer=buffer)

    outcome.kind = "nvme"
    outcome.transfer = transfer
    outcome.is_read = opcode in READS
    nvme_opcode = NVME_READ if outcome.is_read else NVME_WRITE
    pieces = [(field_bytes(d, 0, 8, big=False), field_bytes(d, 8, 4, big=False)) for d in descriptors]
    first = slba
    while first < slba + blocks:
        last = min(((first >> shift) + 1) << shift, slba + blocks)
        start = (first - slba) * block_size
        end = (last - slba) * block_size
        parts = []
        offset = 0
        for address, length in pieces:
            low, high = max(start, offset), min(end, offset + length)
            if low < high:
                parts.append((address + low - offset, high - low))
            offset += length
        if len(parts) == 1:
            sgl = sgl_descriptor(parts[0][0], parts[0][1], SGL_DATA_BLOCK)
            mask, listed, pointer = ENTRY_MASK, [], False
        else:
            sgl = sgl_descriptor(config.sgl_base, 16 * len(parts), SGL_LAST_SEGMENT)
            mask, pointer = STORE_ADDRESS_MASK, True
            listed = [sgl_descriptor(address, length, SGL_DATA_BLOCK) for address, length in parts]
        dword12 = (last - first - 1) | fua << 30
        entry = nvme_entry(nvme_opcode, namespace.nsid, sgl=sgl, dword10=first & MASK32,
                           dword11=first >> 32 & MASK32, dword12=dword12)
        outcome.fragments.append(Fragment(entry, mask, listed, pointer))
        first = last
    return outcome


def complete(outcome, statuses):
    """Response beats for an NVMe request, given the statuses in arrival order."""
    failed = [status for status in statuses if status & 0x7FF]
    if failed:
        return response_beats(outcome.head, status=CHECK_CONDITION, sense=map_status(failed[0]),
                              buffer=outcome.buffer)
    return response_beats(outcome.head, transfer=outcome.transfer, buffer=outcome.buffer,
                          is_read=outcome.is_read)


def completion_taken(cid, issued):
    """Whether a completion is matched to its command, given the tag of issue of each allocated CID index.

    The tag compared is the one that the command left with, whatever CID_TAG holds when the completion
    arrives.  Any other completion is dropped and counted in DROPPED.
    """
    index, tag = cid & 0x3FF, cid >> 10 & 0x3F
    return index in issued and issued[index] == tag


def used_element(beats):
    """The used-ring element (id, length) and the residual of a response."""
    first = beats[0]
    return first >> 128 & MASK32, first >> 160 & MASK32, first >> 32 & MASK32


# self-test

def self_test():
    config = Config()
    config.namespaces[3] = Namespace(capacity=1 << 20, nsid=7, lbads=9, cut_shift=4)
    config.ns_enable = 1 << 3
    config.sgl_base = 0x1234_0000_8000
    lun = lun_bytes(3)
    checks = 0

    def expect(condition, text):
        nonlocal checks
        checks += 1
        if not condition:
            raise AssertionError(text)

    # four 4 KiB descriptors, 32 blocks, two fragments at descriptor boundaries
    cdb = bytes([READ10, 0, 0, 0, 0, 0x20, 0, 0, 32, 0])
    descriptors = [data_descriptor(0x10000 * (n + 1), 4096) for n in range(4)]
    outcome = translate(config, make_beats(lun, cdb, 5, descriptors))
    expect(outcome.kind == "nvme" and len(outcome.fragments) == 2, "two fragments")
    first = outcome.fragments[0]
    expect(first.entry & 0xFF == NVME_READ and first.entry >> 32 & MASK32 == 7, "opcode and nsid")
    expect(len(first.entries) == 2 and first.store_pointer, "list of two")
    expect(first.entry >> 320 & MASK64 == 0x20, "first slba")
    expect(outcome.fragments[1].entry >> 320 & MASK64 == 0x30, "second slba")
    expect(first.entry >> 312 & 0xFF == SGL_LAST_SEGMENT, "last segment")
    beats = complete(outcome, [0, 0])
    head, used, residual = used_element(beats)
    expect((head, used, residual) == (5, 12 + 16384, 0), "good read")
    beats = complete(outcome, [status_field(2, 0x81), status_field(0, 0x04)])
    expect(len(beats) == 2 and beats[1] >> 16 & 0xF == MEDIUM_ERROR and beats[1] >> 96 & 0xFF == 0x11,
           "first failure decides")
    beats = complete(outcome, [status_field(0, 0x04), status_field(2, 0x81)])
    expect(beats[1] >> 96 & 0xFF == 0x00, "other order")
    expect(map_status(status_field(1, 0x02)) == OTHER_STATUS, "unlisted status")

    # one fragment inside a descriptor carries a data block
    cdb = bytes([WRITE10, 8, 0, 0, 0, 0x21, 0, 0, 2, 0])
    outcome = translate(config, make_beats(lun, cdb, 6, [data_descriptor(0x4000, 8192)]))
    fragment = outcome.fragments[0]
    expect(len(outcome.fragments) == 1 and not fragment.store_pointer, "data block")
    expect(fragment.entry >> 192 & MASK64 == 0x4000 and fragment.entry >> 256 & MASK32 == 1024, "sgl")
    expect(fragment.entry >> 414 & 1 == 1, "fua")
    expect(used_element(complete(outcome, [0]))[2] == 8192 - 1024, "residual")

    # checks and their order
    cdb6 = bytes([READ6, 0, 0, 0, 0, 0])
    outcome = translate(config, make_beats(lun, cdb6, 7, [data_descriptor(0, 1 << 17)]))
    expect(len(outcome.fragments) == 16 and outcome.transfer == 256 * 512, "read(6) length 0")
    outcome = translate(config, make_beats(lun, cdb6, 8, []))
    expect(outcome.immediate[0] >> 88 & 0xFF == VIRTIO_OVERRUN, "overrun")
    outcome = translate(config, make_beats(lun_bytes(4), cdb6, 9, []))
    expect(outcome.immediate[0] >> 88 & 0xFF == VIRTIO_BAD_TARGET, "bad target")
    outcome = translate(config, make_beats(lun, bytes([0x12]), 10, [], beats=3))
    expect(outcome.immediate[0] >> 88 & 0xFF == VIRTIO_FAILURE, "malformed")
    outcome = translate(config, make_beats(lun, bytes([0x12]), 11, []))
    expect(len(outcome.immediate) == 2 and outcome.immediate[1] >> 96 & 0xFF == 0x20, "bad opcode")
    cdb16 = bytes([READ16, 0]) + MASK64.to_bytes(8, "big") + (2).to_bytes(4, "big") + bytes(2)
    outcome = translate(config, make_beats(lun, cdb16, 12, [data_descriptor(0, 1024)]))
    expect(outcome.immediate[1] >> 96 & 0xFF == 0x21, "65-bit sum")
    cdb16 = bytes([READ16, 0]) + (0).to_bytes(8, "big") + (4096).to_bytes(4, "big") + bytes(2)
    config.namespaces[3].cut_shift = 0
    outcome = translate(config, make_beats(lun, cdb16, 13, []))
    expect(outcome.immediate[1] >> 96 & 0xFF == 0x24, "fragment limit")
    config.namespaces[3].cut_shift = 4
    unmap = bytes([UNMAP] + [0] * 9)
    outcome = translate(config, make_beats(lun, unmap, 14, [unmap_descriptor(5, 0)]))
    expect(outcome.immediate is not None and len(outcome.immediate) == 1, "empty unmap")
    outcome = translate(config, make_beats(lun, unmap, 15, [unmap_descriptor(5, 3), unmap_descriptor(9, 0),
                                                           unmap_descriptor(20, 1)]))
    fragment = outcome.fragments[0]
    expect(fragment.entry >> 320 & MASK32 == 1 and len(fragment.entries) == 2, "two ranges")
    expect(fragment.entries[1] == 1 << 32 | 20 << 64, "range layout")
    outcome = translate(config, make_beats(lun, unmap, 16, [unmap_descriptor(9, 1)] * 9))
    expect(outcome.immediate[1] >> 96 & 0xFF == 0x26, "unmap over limit")
    sync = bytes([SYNC10] + [0] * 9)
    outcome = translate(config, make_beats(lun, sync, 17, []))
    expect(outcome.fragments[0].entry == nvme_entry(NVME_FLUSH, 7, psdt=0), "flush")

    # req_last on beat 0, and the range check at the capacity itself
    cdb = bytes([READ10, 0, 0, 0, 0, 0, 0, 0, 1, 0])
    outcome = translate(config, make_beats(lun, cdb, 18, [data_descriptor(0, 512)], beats=1))
    expect(outcome.immediate[0] >> 88 & 0xFF == VIRTIO_FAILURE, "ends on beat 0")
    expect(used_element(outcome.immediate) == (0, 12, 0), "beat 0 used-ring element")
    sync = bytes([SYNC10, 0]) + (1 << 20).to_bytes(4, "big") + bytes(4)
    outcome = translate(config, make_beats(lun, sync, 19, []))
    expect(outcome.kind == "nvme" and len(outcome.fragments) == 1, "flush of 0 blocks at the capacity")
    sync = bytes([SYNC10, 0]) + ((1 << 20) + 1).to_bytes(4, "big") + bytes(4)
    outcome = translate(config, make_beats(lun, sync, 20, []))
    expect(outcome.immediate[1] >> 96 & 0xFF == 0x21, "flush of 0 blocks past the capacity")
    cdb = bytes([WRITE10, 0]) + ((1 << 20) + 9).to_bytes(4, "big") + bytes(4)
    outcome = translate(config, make_beats(lun, cdb, 21, [data_descriptor(0, 512)]))
    expect(len(outcome.immediate) == 1 and outcome.immediate[0] >> 80 & 0xFFFF == 0, "0 blocks past the capacity")

    # completions against the tag of issue
    expect(completion_taken(5 << 10 | 7, {7: 5}), "tag of issue")
    expect(not completion_taken(9 << 10 | 7, {7: 5}), "tag changed since issue")
    expect(not completion_taken(5 << 10 | 8, {7: 5}), "index not allocated")
    return checks


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        try:
            count = self_test()
        except Exception as error:
            print(f"model self-test FAIL: {error}")
            return 1
        print(f"model self-test PASS ({count} checks)")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
