import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import curve

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/4_2_stitched.odb")
db = tech.getDB()
block = design.getBlock()
core = block.getCoreArea()
limit = int(os.environ["FANOUT_LIMIT"])
buffer_master = db.findMaster(os.environ["FANOUT_BUFFER"])
if buffer_master is None:
    sys.exit(f"fanout: no master {os.environ['FANOUT_BUFFER']}")


def is_clock(iterm):
    return iterm.getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "clk")


def centre(iterm):
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# nets to split: signal nets with more sinks than the limit, clocks aside
nets = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isSpecial():
        continue
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) > limit and not any(is_clock(iterm) for iterm in sinks):
        nets.append((net, sinks))

# The resizer rebuilds a Steiner tree of the whole net after each buffer that it adds, which stalled it on nets
# of several thousand sinks. Splitting them by location first leaves it small nets to repair.
added = 0
for net, sinks in nets:
    level = sorted(sinks, key=lambda iterm: curve.position(core, *centre(iterm)))
    depth = 0
    while len(level) > limit:
        groups = (len(level) + limit - 1) // limit
        size = (len(level) + groups - 1) // groups
        inputs = []
        for start in range(0, len(level), size):
            group = level[start:start + size]
            name = f"{net.getName()}_tree{depth}_{start // size}".replace("\\", "").replace("[", "_").replace("]", "_")
            buffer = odb.dbInst_create(block, buffer_master, name)
            points = [centre(iterm) for iterm in group]
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            # a net may not share its instance's name in the Verilog netlist
            branch = odb.dbNet_create(block, f"{name}_net")
            branch.setSigType("SIGNAL")
            buffer.findITerm("Y").connect(branch)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(branch)
            inputs.append(buffer.findITerm("A"))
            added += 1
        level = inputs
        depth += 1
    for iterm in level:
        if iterm.getNet() is None:
            iterm.connect(net)

print(f"fanout: {len(nets)} nets over {limit} sinks split by {added} buffers")
design.evalTclString("global_connect")
design.writeDb(f"{out}/4_3_trees.odb")
