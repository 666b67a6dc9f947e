#!/bin/bash
# First-record latency of one configuration

set -u

fail() {
    echo "LATENCY FAIL: $1"
    exit 1
}

config=${1:-a}
out=${2:-${LATENCY_OUT:-}}
threads=${LATENCY_THREADS:-4}

# Pick the design file
case "$config" in
    a) design=design.json ;;
    fast | lp | ram32) design=designs/ocg_$config.json ;;
    revb) design=designs/ocg_revb.json ;;
    *) fail "unknown configuration '$config', give a, fast, lp, ram32 or revb" ;;
esac
[ -f "$design" ] || fail "missing $design, run from the repository root"
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "LATENCY_THREADS '$threads' must be a whole number"
for tool in verilator python3 patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
if [ -z "$out" ]; then
    out=$(mktemp -d -t ocg-latency.XXXXXX) || fail "cannot make an output folder"
fi
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd) || fail "cannot enter $out"
echo "latency: configuration $config from $design, output in $out"

# Gather the sources
if [ "$config" = revb ]; then
    # Patch a copy as the revision B build does, with both changes
    changes=$(sed -n 's/^REVB_CHANGES_both := //p' eco/revb.mk)
    [ -n "$changes" ] || fail "no REVB_CHANGES_both in eco/revb.mk"
    source=$out/src
    rm -rf "$source"
    mkdir -p "$source"
    cp -r rtl model tb tests design.json "$source"/ || fail "cannot copy the sources to $source"
    for patch in eco/bench.patch $(for change in $changes; do echo "eco/$change.patch"; done); do
        echo "latency: applying $patch"
        patch -d "$source" -p1 --forward --force --fuzz=0 --no-backup-if-mismatch -s < "$patch" ||
            fail "$patch does not apply"
    done
    generator=$source/model/gen_cases.py
    files=$(python3 eco/revb_files.py "$source") || fail "cannot read $source/design.json"
    bench=$source/tb/ocg_tb.sv
    include=$source/tb
    models=$(ls "$source"/rtl/models/*.sv)
else
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
        fail "cannot read $design"
    bench=tb/ocg_tb.sv
    include=tb
    models=$(ls rtl/models/*.sv "$config"/rtl/models/*.sv 2> /dev/null)
    generator=model/gen_cases.py
fi

# Write the latency run with the field-bound tiles
# The bench reads its cases from tests/cases below the folder that it runs in, and the
# committed case files are locked, so the run gets a folder of its own.
run=$out/run
rm -rf "$run"
echo "latency: writing the latency run with the field-bound tiles into $run/tests/cases"
python3 "$generator" --latency-bounds "$run/tests/cases" > "$out/cases.log" 2>&1 ||
    { cat "$out/cases.log"; fail "the case generator stopped"; }
for file in $files $models "$bench" "$run/tests/cases/latency.stim" "$run/tests/cases/latency.exp"; do
    [ -f "$file" ] || fail "missing $file"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") ||
    fail "cannot read the clock period from $design"

# Measure every tile
# The bench stops at the first tile over its limit, so the copy built here carries a limit
# that no tile reaches, and this script holds each tile to the bench's own limit instead.
limit=$(sed -n 's/^ *localparam int LATENCY_LIMIT = \([0-9][0-9]*\);$/\1/p' "$bench")
[ -n "$limit" ] || fail "no LATENCY_LIMIT in $bench"
mkdir -p "$out/bench"
sed 's/^\( *localparam int LATENCY_LIMIT = \)[0-9][0-9]*;$/\11000000;/' "$bench" > "$out/bench/ocg_tb.sv"
grep -q '^ *localparam int LATENCY_LIMIT = 1000000;$' "$out/bench/ocg_tb.sv" ||
    fail "cannot lift the limit in the copy of $bench"

# Build the bench
echo "latency: building with $(verilator --version) on $threads threads"
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module ocg_tb \
    --timescale 1ns/1ps --Mdir "$out/obj" -I"$include" "$out/bench/ocg_tb.sv" $files $models -o ocg_tb \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "verilator stopped, see $out/build.log"; }

# Run the latency test and show each tile as it is measured
echo "latency: running +test=latency at $period ns, limit $limit cycles"
(cd "$run" && timeout 300 "$out/obj/ocg_tb" +test=latency +period_ns="$period" < /dev/null) 2>&1 |
    tee "$out/latency.log" |
    awk -v limit="$limit" '
        /reset [0-9]+ done/ { section = $5 }
        /^\[ocg_tb\] tile [0-9]+ latency [0-9]+ cycles$/ {
            note = $5 > limit ? ", over the limit" : ""
            printf "latency: section %s tile %s: %s cycles%s\n", section, $3, $5, note
            fflush()
        }
        /^BENCH FAIL/ { print; fflush() }'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the run timed out, see $out/latency.log"
[ "$status" -eq 0 ] || fail "the bench stopped with status $status, see $out/latency.log"
grep -q '^BENCH FAIL' "$out/latency.log" && fail "the latency run failed, see $out/latency.log"
[ "$(grep '^BENCH' "$out/latency.log" | tail -n 1)" = "BENCH PASS" ] ||
    fail "the latency run ended without a result, see $out/latency.log"

# Judge the tiles
read -r measured worst over < <(awk -v limit="$limit" '
    /^\[ocg_tb\] tile [0-9]+ latency [0-9]+ cycles$/ {
        measured++
        if ($5 > worst) worst = $5
        if ($5 > limit) over++
    }
    END { print measured + 0, worst + 0, over + 0 }' "$out/latency.log")
figure=$(sed -n 's/^FIGURE tile_latency_cycles \([0-9][0-9]*\)$/\1/p' "$out/latency.log")
[ "$measured" -gt 0 ] || fail "no qualifying tile was measured"
[ "$figure" = "$worst" ] || fail "the bench's figure '$figure' differs from the worst tile, $worst cycles"
if [ "$over" -gt 0 ]; then
    fail "$over of $measured tiles over $limit cycles in configuration $config, worst $worst"
fi
echo "LATENCY PASS: $measured tiles in configuration $config, worst $worst cycles (limit $limit)"
exit 0
