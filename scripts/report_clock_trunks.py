import argparse
import os
import sys
import traceback

import odb
from openroad import Design, Tech


def finish(passed, text):
    print(f"report_clock_trunks: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# a crash or a bad argument still ends in one FAIL line
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"report_clock_trunks: FAIL crashed, {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser(prog="report_clock_trunks")
parser.add_argument("database")
parser.add_argument("--output", required=True, help="table to write")
parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], help="clock ports")
parser.add_argument("--layers", nargs="+", default=["M5", "M6", "M7"], help="trunk layers")
parser.add_argument("--min-share", type=float, default=90.0, help="lowest share of trunk wire on those layers in percent")
parser.error = lambda message: finish(False, message)
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    finish(False, f"no database {arguments.database}")
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    finish(False, f"no block in {arguments.database}")
dbu = block.getDbUnitsPerMicron()


def is_sequential(master):
    return master.isBlock() or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


# clock network from the ports, through buffers, inverters, muxes and clock gates
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
missing = [name for name in arguments.clocks if name not in ports or ports[name].getNet() is None]
if missing:
    finish(False, f"no clock port or net for {missing}")
frontier = [ports[name].getNet() for name in arguments.clocks]
network = {}
while frontier:
    net = frontier.pop()
    if net.getId() in network:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    sinks = 0
    for iterm in loads:
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK":
            frontier += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
        elif is_sequential(master):
            sinks += 1
        else:
            frontier += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
    network[net.getId()] = (net, sinks, len(loads))

# the trunk drives only buffers, inverters and clock gates
trunk = [net for net, sinks, loads in network.values() if sinks == 0 and loads > 0]
if not trunk:
    finish(False, f"no trunk net among {len(network)} clock nets")


# routed length by layer, along the centre line of each path
def layer_lengths(wire, lengths):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point


lengths = {}
unrouted = []
for net in trunk:
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    layer_lengths(wire, lengths)
total = sum(lengths.values())
on_layers = sum(length for layer, length in lengths.items() if layer in arguments.layers)
share = 100 * on_layers / total if total else 0.0

# table
order = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
with open(arguments.output, "w") as table:
    table.write(f"clock trunk wire length by layer, {os.path.basename(arguments.database)}\n")
    table.write(f"{len(trunk)} trunk nets of {len(network)} clock nets, {len(unrouted)} unrouted\n\n")
    table.write(f"{'layer':6s} {'length um':>12s} {'share':>8s}\n")
    for layer in order:
        if layer in lengths:
            table.write(f"{layer:6s} {lengths[layer] / dbu:12.2f} {100 * lengths[layer] / total:7.2f}%\n")
    table.write(f"{'total':6s} {total / dbu:12.2f}\n\n")
    table.write(f"{'-'.join((arguments.layers[0], arguments.layers[-1]))} share {share:.2f}%, at least {arguments.min_share}%\n")
    for name in unrouted:
        table.write(f"unrouted {name}\n")
with open(arguments.output) as table:
    sys.stdout.write(table.read())

if unrouted or total == 0:
    finish(False, f"{len(unrouted)} of {len(trunk)} trunk nets have no routed wire, table {arguments.output}")
finish(share >= arguments.min_share, f"{share:.2f}% of {total / dbu:.1f} um of trunk wire on "
                                      f"{' '.join(arguments.layers)}, {len(trunk)} trunk nets, table {arguments.output}")
