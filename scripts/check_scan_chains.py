import argparse
import os
import re
import sys
import traceback

from openroad import Design, Tech


def finish(passed, text):
    print(f"check_scan_chains: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# a crash or a bad argument still ends in one FAIL line
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_scan_chains: FAIL crashed, {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser(prog="check_scan_chains")
parser.add_argument("database")
parser.add_argument("--scopes", required=True, help="scope list written by synthesis (synth_scopes.txt)")
parser.add_argument("--chains", type=int, default=24)
parser.add_argument("--balance", type=float, default=2.0, help="largest spread of chain lengths in percent")
parser.add_argument("--lockup", default="scan_lockup_ring", help="name of the lockup latch behind the ring_clk flops")
parser.add_argument("--ring-clock", default="ring_clk")
parser.add_argument("--report", help="chain listing to write")
parser.error = lambda message: finish(False, message)
arguments = parser.parse_args()

for path in (arguments.database, arguments.scopes):
    if not os.path.isfile(path):
        finish(False, f"no file {path}")
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    finish(False, f"no block in {arguments.database}")
failures = []


def plain(name):
    return name.replace("\\", "")


def kind(inst):
    name = inst.getMaster().getName()
    if name.startswith("SDF"):
        return "scan"
    if name.startswith("DFF"):
        return "flop"
    if name.startswith(("DLL", "DHL")):
        return "latch"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def driver(net):
    if net is None:
        return None
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def port_names(net):
    return [plain(bterm.getName()) for bterm in net.getBTerms()] if net is not None else []


ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
scan_ins = sorted(name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name))
scan_outs = sorted(name for name in ports if re.fullmatch(r"scan_out\[\d+\]", name))
if len(scan_ins) != arguments.chains or len(scan_outs) != arguments.chains:
    finish(False, f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports, expected {arguments.chains} each")

# clock port of every sequential cell, back through the tree, gates and muxes
clock_of_net = {}


def clock_port(net):
    path = []
    found = None
    for _ in range(256):
        if net is None:
            break
        if net.getId() in clock_of_net:
            found = clock_of_net[net.getId()]
            break
        path.append(net.getId())
        names = port_names(net)
        if names:
            found = names[0]
            break
        source = driver(net)
        if source is None:
            break
        cell = source.getInst()
        gated = cell.findITerm("CLK")
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        net = gated.getNet() if gated is not None else (inputs[0].getNet() if inputs else None)
    for net_id in path:
        clock_of_net[net_id] = found
    return found


# chains, traced from each scan_out back to its scan_in
chains = []
for index in range(arguments.chains):
    net = ports[f"scan_out[{index}]"].getNet()
    elements = []
    inversions = 0
    reached = None
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        inputs = [name for name in port_names(net) if name.startswith("scan_in[")]
        if inputs:
            reached = inputs[0]
            break
        source = driver(net)
        if source is None:
            failures.append(f"chain {index} is cut at net {plain(net.getName())}, which has no driver")
            break
        inst = source.getInst()
        pin = source.getMTerm().getName()
        category = kind(inst)
        if category == "scan":
            elements.append(inst)
            if pin == "QN":
                inversions += 1
            net = inst.findITerm("SI").getNet()
        elif category == "latch":
            elements.append(inst)
            net = inst.findITerm("D").getNet()
        elif category in ("buffer", "inverter"):
            if category == "inverter":
                inversions += 1
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            failures.append(f"chain {index} passes through {plain(inst.getName())} ({inst.getMaster().getName()})")
            break
    if reached is None:
        if net is None:
            failures.append(f"chain {index} is cut, an SI or D pin is unconnected")
        chains.append(None)
        continue
    if reached != f"scan_in[{index}]":
        failures.append(f"scan_out[{index}] is reached from {reached}")
    elements.reverse()
    chains.append({"elements": elements, "flops": [inst for inst in elements if kind(inst) == "scan"],
                   "inverted": inversions % 2 == 1})

traced = [chain for chain in chains if chain is not None]
if len(traced) != arguments.chains:
    finish(False, f"{len(traced)} of {arguments.chains} chains traced, " + "; ".join(failures[:4]))

# every sequential cell on exactly one chain, except the reset synchronizers' first stages
scopes = {}
module = None
with open(arguments.scopes) as listing:
    for line in listing:
        found = re.match(r'\s*attribute \\module "([^"$]+)', line)
        if found:
            module = found.group(1)
        found = re.match(r"\s*cell \$scopeinfo \\(\S+)", line)
        if found:
            scopes[found.group(1)] = module
synchronizers = {path: name for path, name in scopes.items() if name in ("sntl_sync", "sntl_reset_sync")}
if not any(name == "sntl_reset_sync" for name in synchronizers.values()):
    finish(False, f"no sntl_reset_sync instance in {arguments.scopes}")

sequential = [inst for inst in block.getInsts() if kind(inst) in ("scan", "flop")]
by_scope = {path: [inst for inst in sequential if plain(inst.getName()).startswith(path + ".")] for path in synchronizers}


def fed_from_scope(inst, path):
    # walk the data cone back to flops and ports
    stack = [inst.findITerm("D").getNet()]
    visited = set()
    while stack:
        source = driver(stack.pop())
        if source is None:
            continue
        cell = source.getInst()
        if cell.getId() in visited:
            continue
        visited.add(cell.getId())
        if kind(cell) in ("scan", "flop", "latch") or cell.getMaster().isBlock():
            if plain(cell.getName()).startswith(path + "."):
                return True
            continue
        stack += [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()]
    return False


first_stages = {}
for path, stages in by_scope.items():
    if not stages:
        failures.append(f"synchronizer {path} has no flops in the layout")
        continue
    firsts = [inst for inst in stages if not fed_from_scope(inst, path)]
    if not firsts:
        failures.append(f"synchronizer {path} has no first stage")
    for inst in firsts:
        first_stages[inst.getId()] = synchronizers[path]

positions = {}
for index, chain in enumerate(traced):
    for inst in chain["flops"]:
        positions.setdefault(inst.getId(), []).append(index)
twice = [inst for inst in sequential if len(positions.get(inst.getId(), [])) > 1]
if twice:
    failures.append(f"{len(twice)} flops on more than one chain, first {plain(twice[0].getName())}")
left_out = [inst for inst in sequential if inst.getId() not in positions and first_stages.get(inst.getId()) != "sntl_reset_sync"]
if left_out:
    failures.append(f"{len(left_out)} flops on no chain, first {plain(left_out[0].getName())} ({left_out[0].getMaster().getName()})")
non_scan = [inst for inst in sequential if inst.getId() in positions and kind(inst) != "scan"]
if non_scan:
    failures.append(f"{len(non_scan)} chain members are not scan flops")

# lengths
lengths = [len(chain["flops"]) for chain in traced]
spread = 100 * (max(lengths) - min(lengths)) / max(min(lengths), 1)
if min(lengths) == 0 or spread > arguments.balance:
    failures.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, limit {arguments.balance}%")

# ring_clk flops, then the lockup latch, at the head of one chain
domains = {}
for inst in sequential + [inst for chain in traced for inst in chain["elements"] if kind(inst) == "latch"]:
    domain = clock_port(inst.findITerm("CLK").getNet())
    if domain is None:
        failures.append(f"no clock port found for {plain(inst.getName())}")
    domains[inst.getId()] = domain
ring_total = sum(1 for inst in sequential if domains[inst.getId()] == arguments.ring_clock and inst.getId() in positions)
ring_chains = [index for index, chain in enumerate(traced)
               if any(domains[inst.getId()] == arguments.ring_clock for inst in chain["flops"])]
if ring_total == 0:
    failures.append(f"no {arguments.ring_clock} flop on any chain")
elif len(ring_chains) != 1:
    failures.append(f"{arguments.ring_clock} flops on chains {ring_chains}")
else:
    chain = traced[ring_chains[0]]
    head = [domains[inst.getId()] for inst in chain["flops"][:ring_total]]
    if head != [arguments.ring_clock] * ring_total:
        failures.append(f"chain {ring_chains[0]} does not start with its {ring_total} {arguments.ring_clock} flops")
    elements = chain["elements"]
    after = elements.index(chain["flops"][ring_total - 1]) + 1
    latch = elements[after] if after < len(elements) else None
    if latch is None or kind(latch) != "latch" or not latch.getMaster().getName().startswith("DLL"):
        failures.append(f"chain {ring_chains[0]} has no low-transparent latch after its last {arguments.ring_clock} flop")
    elif plain(latch.getName()) != arguments.lockup:
        failures.append(f"the latch after the {arguments.ring_clock} flops is {plain(latch.getName())}, not {arguments.lockup}")
    elif domains[latch.getId()] != arguments.ring_clock:
        failures.append(f"{arguments.lockup} is clocked from {domains[latch.getId()]}")
latches = [inst for chain in traced for inst in chain["elements"] if kind(inst) == "latch"]
if len(latches) != 1:
    failures.append(f"{len(latches)} latches on the chains, expected only {arguments.lockup}")

# a chain may not end on a synchronizer's first stage
for index, chain in enumerate(traced):
    last = chain["flops"][-1] if chain["flops"] else None
    if last is not None and last.getId() in first_stages:
        failures.append(f"chain {index} ends on the synchronizer first stage {plain(last.getName())}")

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("chain  position  cell  master\n")
        for index, chain in enumerate(traced):
            for position, inst in enumerate(chain["elements"]):
                report.write(f"{index}  {position}  {plain(inst.getName())}  {inst.getMaster().getName()}\n")

summary = (f"{len(traced)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}%), {sum(lengths)} scan flops, "
           f"{ring_total} {arguments.ring_clock} flops, {len(first_stages)} synchronizer first stages")
for failure in failures[:20]:
    print(f"  {failure}")
if len(failures) > 20:
    print(f"  {len(failures) - 20} more failures")
finish(not failures, summary)
