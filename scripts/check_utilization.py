import argparse
import os
import sys
import traceback

from openroad import Design, Tech


def finish(passed, text):
    print(f"check_utilization: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# a crash or a bad argument still ends in one FAIL line
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_utilization: FAIL crashed, {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser(prog="check_utilization")
parser.add_argument("database")
parser.add_argument("--min", type=float, required=True, help="lowest utilization in percent")
parser.add_argument("--max", type=float, required=True, help="highest utilization in percent")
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

# physical-only cells are left out by their LEF class
physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        macros += 1
    elif master.getType() in physical or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        cell_area += area
        cells += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if cells == 0 or core_area <= 0:
    finish(False, f"{cells} standard cells in a core of {core_area:.1f} um2")

utilization = 100 * (cell_area + macro_area) / core_area
summary = (f"{utilization:.2f}% against [{arguments.min}, {arguments.max}], {cells} cells of {cell_area:.1f} um2, "
           f"{macros} macros of {macro_area:.1f} um2, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")
finish(arguments.min <= utilization <= arguments.max, summary)
