import os
import re
import sys

import odb
from openroad import Design, Tech

database = sys.argv[1]
if not os.path.isfile(database):
    sys.exit(f"check-floorplan: FAIL, no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / dbu


def fail(text):
    failures.append(text)


core = block.getCoreArea()
core_width, core_height = um(core.dx()), um(core.dy())
halo = float(os.environ["MACRO_HALO"])
channel = float(os.environ["DS_CHANNEL"])
min_row = float(os.environ["MIN_ROW_WIDTH"])

# outline and utilization
aspect = core_height / core_width
if abs(aspect - float(os.environ["CORE_ASPECT"])) > 0.01:
    fail(f"core aspect {aspect:.3f}")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells + macros)
utilization = 100 * used / (core_width * core_height)
target = float(os.environ["CORE_UTILIZATION"])
# port and scan buffers come after the outline is sized, so a little growth is allowed
if not target - 1.0 <= utilization <= target + 3.0:
    fail(f"utilization {utilization:.1f}% against {target}%")

# macros: orientation, channels, halos
if len(macros) != 20:
    fail(f"{len(macros)} macros, expected 20")
for inst in macros:
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"{inst.getName()} is {inst.getOrient()}")
store = sorted((inst for inst in macros if re.search(r"u_ds_bank", inst.getName())), key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
if len(store) != 8:
    fail(f"{len(store)} descriptor store macros")
else:
    for row in (store[:4], store[4:]):
        if [inst.getOrient() for inst in row] != ["MY", "R0", "MY", "R0"]:
            fail(f"descriptor store row {[inst.getName() for inst in row]} is not two facing pairs")
        for left, right in ((row[0], row[1]), (row[2], row[3])):
            gap = um(right.getBBox().xMin() - left.getBBox().xMax())
            if gap < channel - 0.3:
                fail(f"channel {gap:.2f} um between {left.getName()} and {right.getName()}")
            # the channel holds the pair's read registers, so it needs rows of its own
            middle = (left.getBBox().xMax() + right.getBBox().xMin()) // 2
            height = (left.getBBox().yMin() + left.getBBox().yMax()) // 2
            if not any(row.getBBox().xMin() <= middle <= row.getBBox().xMax() and row.getBBox().yMin() <= height <= row.getBBox().yMax()
                       for row in block.getRows()):
                fail(f"no row in the channel between {left.getName()} and {right.getName()}")
for inst in macros:
    box = inst.getBBox()
    for other in macros:
        if other is inst:
            continue
        other_box = other.getBBox()
        if um(other_box.yMin()) >= um(box.yMax()) or um(box.yMin()) >= um(other_box.yMax()):
            continue
        gap = um(other_box.xMin() - box.xMax())
        if 0 <= gap and 2 * halo < gap < min_row + 2 * halo - 0.5:
            fail(f"{gap:.2f} um between {inst.getName()} and {other.getName()} leaves a short row")
        if gap < 0 and um(box.xMin() - other_box.xMax()) < 0:
            fail(f"{inst.getName()} overlaps {other.getName()}")
# keep-outs: no row and no unblocked area inside a halo
keep = int(halo * dbu) - 1
rows = list(block.getRows())
for macro in macros:
    area = macro.getBBox()
    for row in rows:
        box = row.getBBox()
        if box.xMin() < area.xMax() + keep and area.xMin() - keep < box.xMax() and box.yMin() < area.yMax() + keep and area.yMin() - keep < box.yMax():
            fail(f"row {row.getName()} runs inside the halo of {macro.getName()}")
            break
    covered = any(
        blockage.getBBox().xMin() <= max(area.xMin() - keep, core.xMin()) and blockage.getBBox().xMax() >= min(area.xMax() + keep, core.xMax())
        and blockage.getBBox().yMin() <= max(area.yMin() - keep, core.yMin()) and blockage.getBBox().yMax() >= min(area.yMax() + keep, core.yMax())
        for blockage in block.getBlockages())
    if not covered:
        fail(f"no placement blockage covers the halo of {macro.getName()}")

# once legalized, no cell may sit in a halo
legal = all((inst.getLocation()[1] - core.yMin()) % int(0.27 * dbu) == 0 for inst in cells)
intruders = 0
if legal:
    for inst in cells:
        box = inst.getBBox()
        for macro in macros:
            area = macro.getBBox()
            if box.xMin() < area.xMax() + keep and area.xMin() - keep < box.xMax() and box.yMin() < area.yMax() + keep and area.yMin() - keep < box.yMax():
                intruders += 1
                break
if intruders:
    fail(f"{intruders} cells inside a macro halo")

# rows
short = [row for row in block.getRows() if um(row.getBBox().dx()) < min_row]
if short:
    fail(f"{len(short)} rows shorter than {min_row} um, first {short[0].getName()}")

# pins by side and layer
sides = {"req_": ("west", "lower"), "rsp_": ("west", "upper"), "sq_": ("east", "upper"), "dsr_": ("east", "lower"),
         "cq_": ("north", None), "ring_": ("south", None), "scan_": ("south", None), "clk": ("south", None), "rst_n": ("south", None)}
layers = {"west": os.environ["PIN_LAYERS_WEST_EAST"].split(), "east": os.environ["PIN_LAYERS_WEST_EAST"].split(),
          "north": os.environ["PIN_LAYERS_NORTH_SOUTH"].split(), "south": os.environ["PIN_LAYERS_NORTH_SOUTH"].split()}
die = block.getDieArea()
middle = (core.yMin() + core.yMax()) / 2
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    prefix = next((key for key in sides if name.startswith(key)), None)
    if prefix is None:
        fail(f"pin {name} has no side")
        continue
    side, half = sides[prefix]
    pins = bterm.getBPins()
    if not pins:
        fail(f"pin {name} is not placed")
        continue
    for box in pins[0].getBoxes():
        found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
        if not found[side]:
            fail(f"pin {name} is not on the {side} edge")
        if box.getTechLayer().getName() not in layers[side]:
            fail(f"pin {name} is on {box.getTechLayer().getName()}")
        centre = (box.yMin() + box.yMax()) / 2
        if half == "lower" and centre > middle or half == "upper" and centre < middle:
            fail(f"pin {name} is not in the {half} half")

# scan chains, traced from each scan_out back to its scan_in
def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


def prop(inst, name):
    found = odb.dbStringProperty_find(inst, name)
    return found.getValue() if found else None


chains = int(os.environ["SCAN_CHAINS"])
lengths = []
ring_chains = []
for index in range(chains):
    bterm = next((term for term in block.getBTerms() if term.getName().replace("\\", "") == f"scan_out[{index}]"), None)
    net = bterm.getNet() if bterm else None
    sequence = []
    reached = False
    for _ in range(100000):
        if net is not None and any(term.getName().replace("\\", "") == f"scan_in[{index}]" for term in net.getBTerms()):
            reached = True
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            sequence.append(inst)
            net = inst.findITerm("SI").getNet()
        elif name.startswith(("BUF", "DLL")):
            sequence.append(inst)
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK").getNet()
        else:
            break
    sequence.reverse()
    flops = [inst for inst in sequence if inst.getMaster().getName().startswith("SDFH")]
    lengths.append(len(flops) if reached else -1)
    if not reached or not flops:
        continue
    if prop(flops[-1], "scan") == "sync_first_stage":
        fail(f"chain {index} ends on the synchronizer stage {flops[-1].getName()}")
    domains = [prop(inst, "domain") for inst in flops]
    ring = domains.count("ring_clk")
    if ring and (domains[:ring] != ["ring_clk"] * ring):
        fail(f"chain {index} does not start with all of its ring_clk flops")
    if ring:
        ring_chains.append(index)
        after = sequence[sequence.index(flops[ring - 1]) + 1:sequence.index(flops[ring])] if ring < len(flops) else []
        if not any(inst.getMaster().getName().startswith("DLL") for inst in after):
            fail(f"chain {index} has no lockup latch after its ring_clk flops")
if len(ring_chains) > 1:
    fail(f"ring_clk flops lead chains {ring_chains}")
if any(length <= 0 for length in lengths):
    fail(f"chains not stitched from scan_in to scan_out: {lengths}")
elif (max(lengths) - min(lengths)) / max(lengths) > float(os.environ["SCAN_BALANCE_PCT"]) / 100:
    fail(f"chain lengths {min(lengths)} to {max(lengths)}")
unchained = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("SI").getNet() is None]
if unchained:
    fail(f"{len(unchained)} scan flops on no chain")

# routing layers
allowed = [f"M{index}" for index in range(1, 8)]
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_LAYER"):
    if os.environ[name] not in allowed:
        fail(f"{name} is {os.environ[name]}")
wired_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            wired_layers.add(decoder.getLayer().getName())
        operation = decoder.next()
if wired_layers - set(allowed):
    fail(f"signal wires on {sorted(wired_layers - set(allowed))}")

print(f"check-floorplan: core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%, "
      f"chains {min(lengths)} to {max(lengths)}, {len(rows)} rows, cells {'legalized' if legal else 'not legalized yet'}")
for failure in failures:
    print(f"check-floorplan: FAIL, {failure}")
if failures:
    sys.exit(1)
print("check-floorplan: PASS")
