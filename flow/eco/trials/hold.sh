#!/bin/bash
# Planted hold leftovers on a copy of the routed database

set -uo pipefail
source_db=${1:-build/flow/route/ocg.odb}
export FLOW=${2:-build/trials/hold}
export HOLD_MAX_UTILIZATION=${HOLD_MAX_UTILIZATION:-50}
export SDC=${SDC:-constraints/func/ocg.sdc}
openroad="openroad -no_init -no_splash -threads ${THREADS:-3} -exit"

# Copy the routed database
mkdir -p "$FLOW/route" "$FLOW/eco"
cp "$source_db" "$FLOW/route/ocg.odb"
log=$FLOW/eco/ocg.log
: > "$log"
echo "trial: $source_db copied to $FLOW/route/ocg.odb"

# Run one session into the log and keep its status
run() {
    echo "trial: $*"
    "$@" 2>&1 | tee -a "$log" | { grep -E --line-buffered '^(eco|timing):|ERROR' || true; }
    status=${PIPESTATUS[0]}
    echo "trial: status $status"
    return "$status"
}

# Repair both modes, with the budget cut in func only
MODE=func run $openroad flow/eco/extract.tcl || exit 1
MODE=func run $openroad flow/eco/trials/hold_budget.tcl || exit 1
MODE=shift run $openroad flow/eco/extract.tcl || exit 1
MODE=shift run $openroad flow/eco/repair.tcl || exit 1

# Route and time each mode at each corner
run $openroad flow/eco/route.tcl || exit 1
failed=0
for mode in func shift; do
    for corner in slow fast; do
        MODE=$mode CORNER=$corner run $openroad flow/eco/check.tcl || failed=1
    done
done
echo "trial: finished, timing checks $([ $failed = 0 ] && echo pass || echo fail)"
exit $failed
