#!/bin/bash
# Workload throughput at a chosen leaf FIFO depth

set -u

fail() {
    echo "THROUGHPUT FAIL: $1"
    exit 1
}

depth=${1:-4}
bound=${2:-850}
[[ "$depth" =~ ^[0-9]+$ && "$bound" =~ ^[0-9]+$ ]] || fail "depth '$depth' and bound '$bound' must be whole numbers"
out=build/verif/throughput/depth$depth
mkdir -p "$out"

# List the design files from design.json
echo "throughput: FIFO_DEPTH $depth, at least $bound records per 1000 cycles"
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read design.json"
for file in $files rtl/models/*.sv tests/cases/workload.stim tests/cases/workload.exp; do
    [ -f "$file" ] || fail "missing $file"
done

# Compile the bench with the depth set on the top
# Icarus is used because Verilator takes -G only for the top's own parameters,
# and the sign-off bench may not carry a parameter for the block.
echo "throughput: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -I tb -o "$out/sim" -s ocg_tb -s ocg_tb_depth -P "ocg_tb_depth.FIFO_DEPTH=$depth" \
    tb/ocg_tb.sv tests/throughput/ocg_tb_depth.sv $files rtl/models/*.sv > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$out/compile.log" | grep -v "cannot be synthesized" || true
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Run the workload
echo "throughput: simulating test=workload"
timeout 600 vvp -n "$out/sim" +test=workload +period_ns=0.943 > "$out/sim.log" 2>&1
status=$?
grep -E "^\[(ocg_tb|throughput)\]|^FIGURE|^BENCH" "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q "^BENCH FAIL" "$out/sim.log" && fail "the workload run failed, see $out/sim.log"
grep -q "^BENCH PASS" "$out/sim.log" || fail "the workload run ended without a result"

# Check that the depth reached the readers
built=$(sed -n 's/^\[throughput\] FIFO_DEPTH \([0-9]*\) at the top, \([0-9]*\) in reader 0, \([0-9]*\) in reader 8$/\1 \2 \3/p' "$out/sim.log")
[ "$built" = "$depth $depth $depth" ] || fail "the readers were built with depth '$built', not $depth"

# Judge the figure
figure=$(sed -n 's/^FIGURE records_per_kcycle \([0-9][0-9]*\)$/\1/p' "$out/sim.log")
[ -n "$figure" ] || fail "no FIGURE records_per_kcycle line in $out/sim.log"
if [ "$figure" -lt "$bound" ]; then
    fail "$figure records per 1000 cycles at FIFO_DEPTH $depth, below $bound"
fi
echo "THROUGHPUT PASS: $figure records per 1000 cycles at FIFO_DEPTH $depth (at least $bound)"
exit 0
