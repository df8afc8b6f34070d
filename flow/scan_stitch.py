import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import curve

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/4_1_global.odb")
db = tech.getDB()
block = design.getBlock()
chains = int(os.environ["SCAN_CHAINS"])


def prop(inst, name):
    found = odb.dbStringProperty_find(inst, name)
    return found.getValue() if found else None


# scan cells by clock domain, ordered along a Hilbert curve over the core
core = block.getCoreArea()


def curve_position(inst):
    box = inst.getBBox()
    return curve.position(core, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
ring = sorted((inst for inst in cells if prop(inst, "domain") == "ring_clk"), key=curve_position)
main = sorted((inst for inst in cells if prop(inst, "domain") == "clk"), key=curve_position)
if len(ring) + len(main) != len(cells):
    sys.exit("stitch: a scan flop has no clock domain")

def port(name):
    for bterm in block.getBTerms():
        if bterm.getName().replace("\\", "") == name:
            return bterm
    sys.exit(f"stitch: no port {name}")


# lengths within one cell of each other; the ring flops lead chain 0
total = len(cells)
lengths = [total // chains + (1 if index < total % chains else 0) for index in range(chains)]
order = []
taken = 0
for index, length in enumerate(lengths):
    if index == 0:
        members = ring + main[: length - len(ring)]
        taken = length - len(ring)
    else:
        members = main[taken: taken + length]
        taken += length
    # a chain ends at whichever of its ends lies nearer its scan_out pin, so the func mode output path is short
    if index > 0:
        pin = port(f"scan_out[{index}]").getBBox()
        def distance(inst):
            box = inst.getBBox()
            return abs(box.xMin() - pin.xMin()) + abs(box.yMin() - pin.yMin())
        if distance(members[0]) < distance(members[-1]):
            members.reverse()
    # a synchronizer's first stage may not end a chain, since its capture would then be observed directly
    while prop(members[-1], "scan") == "sync_first_stage":
        members[-1], members[-2] = members[-2], members[-1]
    order.append(members)


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"stitch: no master {name}")
    return found


buffer_master = master("BUFx4_ASAP7_75t_L")
lockup_master = master(os.environ["LOCKUP_CELL"])


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = new_net(f"{inst.getName()}_{pin}_scan")
        iterm.connect(net)
    return net


def place_near(inst, anchor):
    origin = anchor.getLocation()
    inst.setLocation(origin[0], origin[1])
    inst.setPlacementStatus("PLACED")


def drop_if_unused(inst):
    if inst.getMaster().getName().startswith("TIE") and not any(
        iterm.getNet() is not None and len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) > 1
        for iterm in inst.getITerms() if iterm.isOutputSignal()
    ):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            iterm.disconnect()
            if net is not None and not net.getITerms() and not net.getBTerms() and not net.isSpecial():
                odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)


for index, members in enumerate(order):
    # scan_in through a port buffer
    scan_in = port(f"scan_in[{index}]")
    net = scan_in.getNet()
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    place_near(buffer, members[0])
    buffer.findITerm("A").connect(net)
    previous = new_net(f"scan_in_{index}_buffered")
    buffer.findITerm("Y").connect(previous)

    for position, inst in enumerate(members):
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst, "QN")
        odb.dbIntProperty_create(inst, "scan_chain", index)
        # a lockup latch after the last ring flop holds its bit through the core clock's high phase
        if index == 0 and position == len(ring) - 1:
            latch = odb.dbInst_create(block, lockup_master, "scan_lockup_ring")
            place_near(latch, inst)
            latch.findITerm("D").connect(previous)
            latch.findITerm("CLK").connect(inst.findITerm("CLK").getNet())
            previous = new_net("scan_lockup_ring_q")
            latch.findITerm("Q").connect(previous)

    # scan_out loses its tie and gets a port buffer driven by the chain
    scan_out = port(f"scan_out[{index}]")
    net = scan_out.getNet()
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        feed = driver.getInst().findITerm("A")
        old = feed.getNet()
        feed.disconnect()
        feed.connect(previous)
        place_near(driver.getInst(), members[-1])
        if old is not None:
            for iterm in list(old.getITerms()):
                drop_if_unused(iterm.getInst())
    else:
        if driver is not None:
            driver.disconnect()
            drop_if_unused(driver.getInst())
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
        place_near(buffer, members[-1])
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(net)

print(f"stitch: {total} scan flops in {chains} chains of {min(lengths)} to {max(lengths)}, "
      f"{len(ring)} ring_clk flops at the head of chain 0")
design.evalTclString("global_connect")
design.writeDb(f"{out}/4_2_stitched.odb")
