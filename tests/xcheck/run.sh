#!/bin/bash
# usage: tests/xcheck/run.sh [output folder], with RTL_FILES in place of the list in design.json
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/xcheck}
mkdir -p "$out"
rm -f "$out/sntl_elaborated.v" "$out/xcheck.vvp" "$out/xcheck.log"

fail() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

for tool in yosys iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
[ -n "$files" ] || fail "no RTL files"
models="tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_128x64.v tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_L.v"
for file in $files $models tests/xcheck/sntl_xcheck_tb.v; do
    [ -f "$file" ] || fail "missing $file"
done

# Icarus 13 rejects variable indexes into packed arrays of arrays, which the RTL uses throughout, so it
# simulates the design as Yosys elaborates it. Only proc runs, so every x and every missing reset is kept.
yosys -q -l "$out/elaborate.log" -p "
    read_verilog -lib $models
    read_slang -j 1 --top sntl --keep-hierarchy $files
    hierarchy -check -top sntl
    proc
    bwmuxmap
    write_verilog -noattr $out/sntl_elaborated.v
" || fail "elaboration failed, see $out/elaborate.log"

iverilog -g2012 -o "$out/xcheck.vvp" -s sntl_xcheck_tb tests/xcheck/sntl_xcheck_tb.v "$out/sntl_elaborated.v" $models \
    > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; fail "Icarus could not build the simulation"; }

timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"
[ "$(grep -v '\$finish called' "$out/xcheck.log" | tail -1)" = "XCHECK PASS" ] || fail "see $out/xcheck.log"
