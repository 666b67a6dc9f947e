#!/bin/bash
# Planted pin without access on a copy of the repaired database

set -uo pipefail
export FLOW=${1:-build/trials/access}
export SDC=${SDC:-constraints/func/ocg.sdc}
export ACCESS_INST=${ACCESS_INST:-hold8667} ACCESS_PIN=${ACCESS_PIN:-A}
openroad="openroad -no_init -no_splash -threads ${THREADS:-3} -exit"
mkdir -p "$FLOW/eco"
cp build/flow/eco/2_shift.odb "$FLOW/eco/2_shift.odb"
echo "trial: build/flow/eco/2_shift.odb copied to $FLOW/eco"

# Plant the obstruction and route
$openroad flow/eco/trials/access.tcl 2>&1 | tee "$FLOW/eco/plant.log" | grep -E '^eco:|ERROR'
$openroad flow/eco/route.tcl 2>&1 | tee "$FLOW/eco/ocg.log" | grep -E --line-buffered '^eco:|ERROR|DRT-(0073|1231)'
echo "trial: route.tcl ended with status ${PIPESTATUS[0]}"
