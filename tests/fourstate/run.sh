#!/bin/bash
# Four-state reset check

set -u

rtl=${1:-rtl}
out=build/verif/fourstate
mkdir -p "$out"

fail() {
    echo "FOURSTATE FAIL: $1"
    exit 1
}

# List the design files from design.json, taken from the chosen folder
echo "fourstate: RTL from $rtl"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' |
        sed "s|^rtl/|$rtl/|") || fail "cannot read design.json"
for file in $files "$rtl"/models/*.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# Compile with Icarus in four-state mode
# Icarus reports every constant select inside an always_comb as unsupported,
# which only widens the sensitivity list, so those lines are counted, not shown.
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -I tb -o "$out/sim" -s ocg_fourstate_tb tests/fourstate/ocg_fourstate_tb.sv \
    $files "$rtl"/models/*.sv > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$out/compile.log" | grep -v "cannot be synthesized" || true
echo "fourstate: $(grep -c "sorry: constant selects" "$out/compile.log") sensitivity notes in $out/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Simulate from the all-unknown start
echo "fourstate: simulating"
timeout 300 vvp -n "$out/sim" | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^FOURSTATE FAIL" "$out/sim.log" && exit 1
grep -q "^FOURSTATE PASS" "$out/sim.log" || fail "the simulation ended without a result"
exit 0
