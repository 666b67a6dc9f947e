#!/bin/bash
# Leaf FIFO fill under east back-pressure

set -u

fail() {
    echo "LEAF FILL FAIL: $1"
    exit 1
}

design=${1:-design.json}
run_name=backpressure
[ -f "$design" ] || fail "missing $design, run from the repository root"
out=${2:-build/verif/leaf_fill/$(basename "$design" .json)}
mkdir -p "$out" || fail "cannot make $out"

# Check the tools
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Read the design file
# Cell and memory models are taken from rtl/models and from a models folder beside any
# listed RTL file, and every memory macro of the design must have one.
echo "leaf-fill: configuration from $design, output in $out"
settings=$(python3 - "$design" "$run_name" << 'EOF'
import glob
import json
import os
import shlex
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]

# Pick the run and clock
runs = [run for run in bench["plusargs"] if run.split()[0] == "+test=" + sys.argv[2]]
periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]

# Gather each model once
folders = ["rtl/models"] + [os.path.join(os.path.dirname(path), "models") for path in design["files"]]
models = {}
for folder in folders:
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        models.setdefault(os.path.basename(path), path)
unmodelled = [macro for macro in design["macros"] if macro + ".sv" not in models]

values = {
    "files": " ".join(design["files"]),
    "bench_top": bench["top"],
    "bench_files": " ".join(bench["files"]),
    "includes": " ".join("-I" + folder for folder in bench["inc"]),
    "cases": bench["data"][0] if bench["data"] else "",
    "run": runs[0] if runs else "",
    "period": periods[0] if periods else "",
    "models": " ".join(models.values()),
    "unmodelled": " ".join(unmodelled),
}
for name, value in values.items():
    print("%s=%s" % (name, shlex.quote(str(value))))
EOF
) || fail "cannot read $design"
eval "$settings"
[ -n "$files" ] || fail "$design lists no RTL files"
[ "$bench_top" = ocg_tb ] || fail "$design names bench top '$bench_top', the probe reads ocg_tb"
[ -n "$run" ] || fail "$design has no +test=$run_name run"
[ -n "$period" ] || fail "$design has no core_clk period"
[ -z "$unmodelled" ] || fail "no model for macro $unmodelled"
for file in $files $bench_files $models tests/leaf_fill/ocg_tb_leaf_fill.sv \
        "$cases/$run_name.stim" "$cases/$run_name.exp"; do
    [ -f "$file" ] || fail "missing $file"
done

# Compile with the probe
echo "leaf-fill: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 $includes -o "$out/sim" -s ocg_tb -s ocg_tb_leaf_fill $bench_files \
    tests/leaf_fill/ocg_tb_leaf_fill.sv $files $models > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$out/compile.log" | grep -v "cannot be synthesized" || true
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $out/compile.log"

# Run the bench
echo "leaf-fill: simulating $run at $period ns"
timeout 300 vvp -n "$out/sim" $run +period_ns="$period" < /dev/null 2>&1 | tee "$out/sim.log" |
    grep --line-buffered -E '^\[(ocg_tb|leaf_fill)\]|^BENCH|^ERROR'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the run timed out, see $out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q '^ERROR' "$out/sim.log" && fail "an assertion fired, see $out/sim.log"
[ "$(grep '^BENCH' "$out/sim.log" | tail -n 1)" = "BENCH PASS" ] ||
    fail "the $run_name run did not end with BENCH PASS, see $out/sim.log"

# Judge every reader
# A reader built with a depth other than the block's fails too, because the probe holds
# each count only to its own reader's depth.
block=$(sed -n 's/^\[leaf_fill\] FIFO_DEPTH \([0-9][0-9]*\) in the block$/\1/p' "$out/sim.log")
[ -n "$block" ] || fail "the probe did not report the block's FIFO_DEPTH, see $out/sim.log"
problems=()
for reader in 0 1 2 3 4 5 6 7 8; do
    summary=$(sed -n "s/^\[leaf_fill\] reader $reader (.*): highest \([0-9]*\) of FIFO_DEPTH \([0-9]*\), .*$/\1 \2/p" \
        "$out/sim.log")
    read -r highest depth <<< "$summary"
    if [ -z "${depth:-}" ]; then
        problems+=("reader $reader gave no summary")
        continue
    fi
    [ "$depth" = "$block" ] || problems+=("reader $reader was built with FIFO_DEPTH $depth, the block with $block")
    [ "$highest" -lt "$depth" ] && problems+=("reader $reader held at most $highest of $depth entries")
    [ "$highest" -gt "$depth" ] && problems+=("reader $reader held $highest entries, over $depth")
done
over=$(grep -c '^\[leaf_fill\] cycle [0-9]*: reader [0-8] holds .* over FIFO_DEPTH' "$out/sim.log")
[ "$over" -eq 0 ] || problems+=("$over counts over FIFO_DEPTH")
unknown=$(grep -c '^\[leaf_fill\] cycle [0-9]*: reader [0-8] count unknown$' "$out/sim.log")
[ "$unknown" -eq 0 ] || problems+=("$unknown unknown counts after reset")
if [ ${#problems[@]} -gt 0 ]; then
    message=$(printf '%s; ' "${problems[@]}")
    fail "${message%; } in +test=$run_name of $design"
fi
echo "LEAF FILL PASS: all nine leaf FIFOs held exactly FIFO_DEPTH $block entries and never more in +test=$run_name of $design"
exit 0
