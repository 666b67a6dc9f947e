#!/bin/bash
# Configuration writes at a stalled last beat

set -u

out=build/verif/config_hold
mkdir -p "$out" || { echo "CONFIG HOLD FAIL: cannot make $out"; exit 1; }

fail() {
    echo "CONFIG HOLD FAIL: $1"
    exit 1
}

# Check the tools
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# List the design files from design.json
echo "config-hold: RTL from $(pwd)/design.json"
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read design.json"
[ -n "$files" ] || fail "design.json lists no files"
for file in $files rtl/models/*.sv tb/ocg_harness.svh tests/config_hold/ocg_config_hold_tb.sv \
        tests/config_hold/make_case.py model/ocg_model.py; do
    [ -f "$file" ] || fail "missing $file"
done

# Make the case files with the reference model
python3 tests/config_hold/make_case.py "$out" || fail "the model could not make the case files"

# Compile with Icarus
echo "config-hold: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -I tb -o "$out/sim" -s ocg_config_hold_tb tests/config_hold/ocg_config_hold_tb.sv \
    $files rtl/models/*.sv > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$out/compile.log" | grep -v "cannot be synthesized" || true
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Simulate
echo "config-hold: simulating"
timeout 300 vvp -n "$out/sim" +stim="$out/config_hold.stim" +exp="$out/config_hold.exp" > "$out/sim.log" 2>&1
status=$?
grep -E "^\[config_hold\]|^CONFIG HOLD|^ERROR" "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q "^ERROR" "$out/sim.log" && fail "an assertion fired, see $out/sim.log"
grep -q "^CONFIG HOLD FAIL" "$out/sim.log" && exit 1
grep -q "^CONFIG HOLD PASS" "$out/sim.log" || fail "the simulation ended without a result, see $out/sim.log"
exit 0
