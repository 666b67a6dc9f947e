#!/bin/bash
# Comparison figures of one built level
#
# Reads a level's final, global-route and sign-off results with the project's
# committed checks and starts no stage: cell, buffer and density figures, Vt mix
# and spare groups of the final database, the band's routing usage at global
# route, the west margin (derivatives only, since revision A has no west check),
# the write bus by region (ocg_ram32 only), the worst routed path of each class
# at SS with the sign-off parasitics, the clock insertion of the final stage, the
# power breakdown and the endpoint setup histogram of the sign-off run. Every
# part runs; its output goes into LOG, and a part that fails or leaves no output
# fails the script after the rest.
#
# Usage, from the repository root:
#   bash flow/check/figures.sh LEVEL LOG
# LEVEL is a (revision A in this checkout), fast or ram32 (in their work trees).

set -u
if [ $# -ne 2 ]; then
    echo "usage: bash flow/check/figures.sh a|fast|ram32 LOG" >&2
    exit 2
fi
level=$1
log=$2
root=$(pwd)
threads=${THREADS:-4}
openroad="openroad -no_init -no_splash -threads $threads -exit"
opendb="openroad -no_init -no_splash -python -exit"
case $level in
    a) prefix=""; tree=$root; signoff=$root/build/signoff/ocg ;;
    fast) prefix="fast-"; tree=$root/build/fast/tree; signoff=$root/build/signoff/ocg_fast ;;
    ram32) prefix="ram32-"; tree=$root/build/ram32/tree; signoff=$root/build/signoff/ocg_ram32 ;;
    *) echo "figures: FAIL, unknown level $level" >&2; exit 2 ;;
esac
mkdir -p "$(dirname "$log")" "$tree/build/checks"
: > "$log"
status=0

# Run one part in a folder, appending its output to the log
part() {
    local name=$1 folder=$2
    shift 2
    local before
    before=$(wc -l < "$log")
    echo "== $name: $*" >> "$log"
    if ! (cd "$folder" && "$@") >> "$log" 2>&1; then
        echo "figures: FAIL, $name ended with an error" | tee -a "$log"
        status=1
    elif [ "$(wc -l < "$log")" -le $((before + 1)) ]; then
        echo "figures: FAIL, $name printed nothing" | tee -a "$log"
        status=1
    fi
}

final=build/flow/final/ocg.odb
for file in "$tree/$final" "$tree/build/flow/route/1_global.odb" "$tree/build/flow/final/clock.rpt" \
        "$signoff/report.json" "$signoff/parasitics/SS.spef" "$signoff/layout/final.odb"; do
    if [ ! -f "$file" ]; then
        echo "figures: FAIL, $file is missing" | tee -a "$log"
        exit 1
    fi
done

part layout "$root" make --no-print-directory "${prefix}layout-figures" DB=$final
part vt "$root" make --no-print-directory "${prefix}vt-check" DB=$final
part spare "$root" make --no-print-directory "${prefix}spare-check" DB=$final
part band "$tree" env SOURCE=build/flow/route/1_global.odb REPORT=build/checks/band.rpt \
    $openroad flow/check/band_usage.tcl
if [ "$level" != a ]; then
    part west "$root" make --no-print-directory "${prefix}west-check"
fi
if [ "$level" = ram32 ]; then
    part "write bus" "$tree" $opendb flow/check/write_bus.py build/flow/route/1_global.odb
fi
part classes "$tree" env DB=$final SPEF="$signoff/parasitics/SS.spef" SDC=constraints/func/ocg.sdc \
    REPORT=build/checks/classes_routed.rpt $openroad flow/check/path_classes.tcl
part insertion "$tree" grep -E '^clock: ' build/flow/final/ocg.log
part power "$root" $opendb flow/check/power_breakdown.py "$signoff" "$signoff/layout/final.odb" \
    --flow "$tree/build/flow"
part histogram "$root" python3 flow/check/slack_histogram.py func:SS "$signoff"

if [ $status -eq 0 ]; then
    echo "figures: $level read into $log"
else
    echo "figures: FAIL, $level has parts that did not read, see $log"
fi
exit $status
