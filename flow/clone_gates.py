import math
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/4_placed.odb")
block = design.getBlock()
group_size = int(os.environ["GATE_GROUP"])
# database units across which one gate's registers may spread
group_span = float(os.environ["GATE_SPAN"]) * block.getDbUnitsPerMicron()
gate_master = tech.getDB().findMaster(os.environ["GATE_CELL"])
if gate_master is None:
    sys.exit(f"gates: no master {os.environ['GATE_CELL']}")


def centre(iterm):
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# halves along the wider spread until each part fits one gate, in count and in span
def split(sinks):
    points = [centre(iterm) for iterm in sinks]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    spread = max(max(xs) - min(xs), max(ys) - min(ys))
    if len(sinks) <= group_size and (spread <= group_span or len(sinks) == 1):
        return [sinks]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = [iterm for _, iterm in sorted(zip(points, sinks), key=lambda pair: pair[0][axis])]
    parts = max(2, math.ceil(len(ordered) / group_size))
    cut = len(ordered) * (parts // 2) // parts
    return split(ordered[:cut]) + split(ordered[cut:])


# One gate for a whole enable puts its clock pin near the root while its registers sit at the end of a deep
# tree, and the enable path loses that difference. Each gate is copied once for every group of nearby
# registers, so the tree builder sees small gated trees behind gates close to their sinks.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
total = 0
for gate in gates:
    # the synthesized x1 gate is too weak for a tree below it
    gate.swapMaster(gate_master)
    net = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    groups = split(sinks)
    for index, group in enumerate(groups):
        if index == 0:
            copy = gate
            group_net = net
        else:
            copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_copy{index}")
            for pin in ("CLK", "ENA", "SE"):
                copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
            group_net = odb.dbNet_create(block, f"{net.getName()}_copy{index}")
            group_net.setSigType("CLOCK")
            copy.findITerm("GCLK").connect(group_net)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(group_net)
        points = [centre(iterm) for iterm in group]
        x = sum(x for x, _ in points) // len(points)
        y = sum(y for _, y in points) // len(points)
        copy.setLocation(x, y)
        copy.setPlacementStatus("PLACED")
    total += len(groups)
    print(f"gates: {gate.getName()} {len(sinks)} registers in {len(groups)} groups")

if total == 0:
    sys.exit("gates: no clock gate found")
print(f"gates: {len(gates)} clock gates became {total}")
odb.write_db(block.getDataBase(), f"{out}/5_0_gates.odb")
