import argparse
import glob
import os
import re
import subprocess
import sys
import time
import traceback

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def finish(passed, text):
    print(f"check_scan_shift: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# a crash or a bad argument still ends in one FAIL line
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_scan_shift: FAIL crashed, {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser(prog="check_scan_shift")
parser.add_argument("netlist", help="netlist written from the layout")
parser.add_argument("--work", required=True, help="folder for the run")
parser.add_argument("--chains", type=int, default=24)
parser.add_argument("--margin", type=int, default=100, help="cycles shifted past the longest chain")
parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
parser.add_argument("--sram-models", nargs="+", default=sorted(glob.glob(os.path.join(repository, "tb/models/fakeram*.v"))))
parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for the simulation")
parser.error = lambda message: finish(False, message)
arguments = parser.parse_args()

if not os.path.isfile(arguments.netlist):
    finish(False, f"no netlist {arguments.netlist}")
if not arguments.sram_models:
    finish(False, "no SRAM models")
os.makedirs(arguments.work, exist_ok=True)
started = time.time()

# cell models for the simulation
cells = os.path.join(arguments.work, "cells.v")
result = subprocess.run([sys.executable, os.path.join(repository, "tests/scan/cell_models.py"), "--kit", arguments.kit_models,
                         "--output", cells], capture_output=True, text=True)
if result.returncode != 0:
    finish(False, f"cell models not built: {(result.stdout + result.stderr).strip()}")

outputs = {}
for path in [cells] + arguments.sram_models:
    text = open(path).read()
    for name, body in re.findall(r"module\s+(\w+)\s*(.*?)endmodule", text, re.S):
        outputs[name] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))

# netlist
text = open(arguments.netlist).read()
top = re.search(r"^module\s+(\w+)", text, re.M)
if top is None:
    finish(False, f"no module in {arguments.netlist}")
instances = re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", text, re.M | re.S)
if not instances:
    finish(False, f"no cell instances read from {arguments.netlist}")
missing = sorted({cell for cell, _, _ in instances if cell not in outputs})
if missing:
    finish(False, f"{len(missing)} cells have no model, first {missing[0]}")


def net_name(name):
    return name.strip().lstrip("\\").strip()


drivers = {}
members = {}
for cell, name, body in instances:
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
    members[net_name(name)] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs[cell] and net:
            drivers[net] = (net_name(name), pin)
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    drivers[net_name(left)] = (None, net_name(right))

# chains traced from each scan_out back to its scan_in, with their inversion
table = []
for index in range(arguments.chains):
    net = f"scan_out[{index}]"
    flops = 0
    inversions = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen or net not in drivers:
            finish(False, f"chain {index} is cut at net {net}")
        seen.add(net)
        name, pin = drivers[net]
        if name is None:
            net = pin
            continue
        cell, pins = members[name]
        if cell.startswith("SDF"):
            flops += 1
            inversions += pin == "QN"
            net = pins.get("SI", "")
        elif cell.startswith("DLL"):
            net = pins.get("D", "")
        elif cell.startswith(("BUF", "HB", "INV", "CKINV")):
            inversions += cell.startswith(("INV", "CKINV"))
            net = pins.get("A", "")
        else:
            finish(False, f"chain {index} passes through {name} ({cell})")
    table.append((flops, inversions % 2))
lengths = [flops for flops, _ in table]
if min(lengths) == 0:
    finish(False, f"an empty chain among {lengths}")

# Instances that share a name with a net are illegal in Verilog, so they are renamed in the copy that is simulated.
wires = {net_name(name) for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)}
collisions = 0


def rename(found):
    global collisions
    if net_name(found.group(2)) not in wires:
        return found.group(0)
    collisions += 1
    return f"{found.group(1)}\\{net_name(found.group(2))}_cell {found.group(3)}"


text = re.sub(r"^(\s*[A-Za-z]\w*\s+)(\\\S+|\w+)(\s*\(\s*\.)", rename, text, flags=re.M)
# taps, fill and decap have no pins and no function, so they are left out of the simulation
text, physical = re.subn(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(\s*\);\n", "", text, flags=re.M)
netlist = os.path.join(arguments.work, "netlist.v")
with open(netlist, "w") as copy:
    copy.write(text)
chain_file = os.path.join(arguments.work, "chains.hex")
with open(chain_file, "w") as listing:
    for flops, inverted in table:
        listing.write(f"{flops | inverted << 31:08x}\n")

# compile and shift
cycles = max(lengths) + arguments.margin
image = os.path.join(arguments.work, "shift.vvp")
command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-P", f"scan_shift_tb.CHAINS={arguments.chains}",
           "-P", f"scan_shift_tb.CYCLES={cycles}", "-o", image, os.path.join(repository, "tests/scan/scan_shift_tb.v"),
           netlist, cells] + arguments.sram_models
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(arguments.work, "compile.log"), "w") as log:
    log.write(result.stdout + result.stderr)
if result.returncode != 0:
    finish(False, f"iverilog failed, see {arguments.work}/compile.log")
try:
    result = subprocess.run(["vvp", "-n", image, f"+chains={chain_file}"], capture_output=True, text=True,
                            timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    finish(False, f"simulation ran past {arguments.timeout} s")
with open(os.path.join(arguments.work, "shift.log"), "w") as log:
    log.write(result.stdout + result.stderr)

# results
reported = re.findall(r"chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+) early (\d+)", result.stdout)
failed = [line for line in result.stdout.splitlines() if "reads" in line or "no usable" in line or "no +chains" in line]
verdict = re.search(r"scan_shift_tb: (PASS|FAIL), (\d+) of", result.stdout)
if result.returncode != 0 or verdict is None or len(reported) != arguments.chains:
    finish(False, f"simulation ended without a result for every chain, see {arguments.work}/shift.log")
checked = sum(int(entry[3]) for entry in reported)
bad = [entry[0] for entry in reported if int(entry[3]) == 0 or int(entry[4]) or int(entry[5])]
for line in failed[:10]:
    print(f"  {line}")
summary = (f"{arguments.chains} chains of {min(lengths)} to {max(lengths)} flops shifted {cycles} cycles, "
           f"{checked} bits checked, {len(bad)} chains failed {bad[:8]}, {collisions} instances renamed, "
           f"{physical} pinless cells left out, "
           f"{(time.time() - started) / 60:.1f} min")
finish(verdict.group(1) == "PASS" and not bad, summary)
