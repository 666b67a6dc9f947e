# ocg implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

THREADS ?= 4
FLOW := build/flow
NETLIST ?= $(FLOW)/synth/ocg.v
SDC ?= constraints/func/ocg.sdc
SDC_FILES := $(wildcard $(dir $(SDC))*.sdc)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENDB := openroad -no_init -no_splash -python -exit
STAGE_ENV := THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC)

.PHONY: floorplan global-place place cts route final ci-flow plan-check early clean-flow FORCE

# Synthesis
ifneq ($(wildcard flow/synth.mk),)
include flow/synth.mk
else
synth $(NETLIST):
	@echo "synth: flow/synth.mk is missing"; exit 1
endif

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash changes, so a stage reruns when a
# script, a setting or its upstream database changes, never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's| .*||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run one step of a stage into the stage log
define step
	@echo "$(1): $(notdir $(lastword $(filter %.tcl %.py,$(2))))"; set +e; \
	$(STAGE_ENV) $(2) 2>&1 | tee -a $(FLOW)/$(1)/ocg.log | \
	    { grep -E --line-buffered '^($(1)|ir|macros|pins|scan|spares|timing|check|picture):|ERROR' || true; }; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "$(1): failed with status $$status, see $(FLOW)/$(1)/ocg.log"; exit 1; fi; \
	if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(FLOW)/$(1)/ocg.log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Time a stage
define started
	@rm -f $@ $(@D)/ocg.log
	@date +%s > $(@D)/started
endef

define finished
	@test -f $@
	@echo "$(1): finished in $$(( $$(date +%s) - $$(cat $(@D)/started) )) s" | tee -a $(@D)/ocg.log
endef

# Floorplan
FLOORPLAN_INPUTS := $(NETLIST) flow/settings/common.tcl flow/settings/floorplan.tcl \
	$(wildcard flow/floorplan/*.tcl flow/floorplan/*.py flow/floorplan/*.csv)

$(FLOW)/floorplan/inputs.sha: FORCE $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW)/floorplan/ocg.odb: $(FLOW)/floorplan/inputs.sha
	$(call started)
	$(call step,floorplan,$(OPENROAD) flow/floorplan/floorplan.tcl)
	$(call step,floorplan,$(OPENDB) flow/floorplan/macros.py $(@D)/1_outline.odb $(@D)/2_macros.odb)
	$(call step,floorplan,$(OPENDB) flow/floorplan/pins.py $(@D)/2_macros.odb $(@D)/3_pins.odb)
	$(call step,floorplan,$(OPENROAD) flow/floorplan/finish.tcl)
	@cp $(@D)/4_grid.odb $@
	$(call finished,floorplan)

# Static IR estimate on the grid
# It only reads the grid, so global placement can run beside it.
$(FLOW)/floorplan/ir.rpt: $(FLOW)/floorplan/ocg.odb
	@rm -f $@
	$(call step,floorplan,$(OPENROAD) flow/floorplan/ir.tcl)
	@test -f $@

floorplan: $(FLOW)/floorplan/ocg.odb $(FLOW)/floorplan/ir.rpt

# Placement
PLACE_INPUTS := $(FLOW)/floorplan/ocg.odb $(SDC_FILES) flow/settings/common.tcl flow/settings/place.tcl flow/settings/reserve.tcl \
	$(wildcard flow/place/*.tcl flow/place/*.py)

$(FLOW)/place/inputs.sha: FORCE $(FLOW)/floorplan/ocg.odb
	$(call stamp,$(PLACE_INPUTS))

# Global placement, spares and chains end at the gates that continuous integration needs.
$(FLOW)/place/5_chains.odb: $(FLOW)/place/inputs.sha
	$(call started)
	$(call step,place,$(OPENDB) flow/place/scan_swap.py $(FLOW)/floorplan/ocg.odb $(@D)/1_scan.odb)
	$(call step,place,$(OPENDB) flow/place/spares.py reserve $(@D)/1_scan.odb $(@D)/2_spares.odb)
	$(call step,place,$(OPENROAD) flow/place/global.tcl)
	$(call step,place,$(OPENDB) flow/place/spares.py majority $(@D)/3_global.odb $(@D)/4_majority.odb)
	$(call step,place,$(OPENDB) flow/place/scan_chains.py $(@D)/4_majority.odb $(@D)/5_chains.odb)
	$(call step,place,$(OPENROAD) flow/place/gates.tcl)
	$(call finished,place global)

$(FLOW)/place/ocg.odb: $(FLOW)/place/5_chains.odb $(FLOW)/floorplan/ir.rpt
	$(call step,place,$(OPENROAD) flow/place/detail.tcl)
	$(call step,place,klayout -zz -r flow/place/picture.py -rd source=$(@D)/ocg.boxes -rd target=$(@D)/ocg.png)
	@cp $(@D)/6_detail.odb $@
	$(call finished,place)

place: $(FLOW)/place/ocg.odb

global-place: $(FLOW)/place/5_chains.odb

# Clock tree
CTS_INPUTS := $(FLOW)/place/ocg.odb $(SDC_FILES) $(wildcard constraints/shift/*.sdc) flow/settings/common.tcl flow/settings/floorplan.tcl \
	flow/settings/place.tcl flow/settings/cts.tcl flow/place/checks.tcl flow/final/clock_report.tcl \
	$(wildcard flow/cts/*.tcl)

$(FLOW)/cts/inputs.sha: FORCE $(FLOW)/place/ocg.odb
	$(call stamp,$(CTS_INPUTS))

$(FLOW)/cts/ocg.odb: $(FLOW)/cts/inputs.sha
	$(call started)
	$(call step,cts,$(OPENROAD) flow/cts/cts.tcl)
	$(call step,cts,$(OPENROAD) flow/cts/shift_hold.tcl)
	@cp $(@D)/3_shift.odb $@
	$(call finished,cts)

cts: $(FLOW)/cts/ocg.odb

# Routing
# Detailed routing runs on its own thread count. A build of several layouts at
# once names a folder of slot files in ROUTE_SLOTS, and each detailed route then
# waits for a free slot, so that no more routes share the memory than there are
# slots.
ROUTE_THREADS ?= 8
ROUTE_SLOTS ?=
OPENROAD_ROUTE := $(if $(ROUTE_SLOTS),python3 flow/route_slot.py $(ROUTE_SLOTS) )openroad -no_init -no_splash \
	-threads $(ROUTE_THREADS) -exit
ROUTE_INPUTS := $(FLOW)/cts/ocg.odb $(SDC_FILES) flow/settings/common.tcl flow/settings/floorplan.tcl \
	flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/place/checks.tcl \
	$(wildcard flow/cts/*.tcl flow/route/*.tcl)

$(FLOW)/route/inputs.sha: FORCE $(FLOW)/cts/ocg.odb
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW)/route/ocg.odb: $(FLOW)/route/inputs.sha
	$(call started)
	$(call step,route,$(OPENROAD) flow/route/global.tcl)
	$(call step,route,$(OPENROAD_ROUTE) flow/route/detail.tcl)
	@cp $(@D)/2_detail.odb $@
	$(call finished,route)

route: $(FLOW)/route/ocg.odb

# Timing ECO on the routed database
# Each mode is repaired in a session of its own, the repaired nets are routed again,
# and each mode is then timed at each corner alone, as sign-off does.
ECO_INPUTS := $(FLOW)/route/ocg.odb $(SDC_FILES) $(wildcard constraints/shift/*.sdc) flow/settings/common.tcl \
	flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/reserve.tcl \
	flow/settings/route.tcl flow/settings/final.tcl flow/settings/eco.tcl flow/cts/wires.tcl $(wildcard flow/eco/*.tcl)
ECO_ENV := FLOW=$(FLOW) $(if $(ECO_ROUND_INPUT),ECO_ROUND_INPUT=$(ECO_ROUND_INPUT))

# A pin left without access (DRT-1231) costs one more route with its net unrouted.
ECO_ROUTE_PASSES := 3

$(FLOW)/eco/inputs.sha: FORCE $(FLOW)/route/ocg.odb
	$(call stamp,$(ECO_INPUTS))

# Repair both modes and route the repaired nets, from the database in ECO_ENV
define eco_round
	$(call step,eco,$(ECO_ENV) MODE=func $(OPENROAD) flow/eco/extract.tcl)
	$(call step,eco,$(ECO_ENV) MODE=func $(OPENROAD) flow/eco/repair.tcl)
	$(call step,eco,$(ECO_ENV) MODE=shift $(OPENROAD) flow/eco/extract.tcl)
	$(call step,eco,$(ECO_ENV) MODE=shift $(OPENROAD) flow/eco/repair.tcl)
	@rm -f $(FLOW)/eco/unroute.txt
	@for pass in $$(seq $(ECO_ROUTE_PASSES)); do \
	    echo "eco: route.tcl, pass $$pass"; set +e; \
	    $(STAGE_ENV) $(ECO_ENV) $(OPENROAD_ROUTE) flow/eco/route.tcl 2>&1 | tee -a $(FLOW)/eco/ocg.log | \
	        { grep -E --line-buffered '^eco:|ERROR' || true; }; \
	    status=$${PIPESTATUS[0]}; \
	    [ $$status -eq 0 ] && break; \
	    if [ $$pass -eq $(ECO_ROUTE_PASSES) ] || ! tail -n 5 $(FLOW)/eco/ocg.log | grep -q 'stopped on DRT-1231'; then \
	        echo "eco: failed with status $$status, see $(FLOW)/eco/ocg.log"; exit 1; fi; \
	done
endef

# Rounds of the ECO stage
# Repair times the nets that it changes on estimates, and routing them can lose more
# than the repair margin. A level that sets ECO_ROUNDS to 2 then repairs and routes once
# more, from the first round's routed database with every net extracted.
ECO_ROUNDS ?= 1

$(FLOW)/eco/ocg.odb: $(FLOW)/eco/inputs.sha
	$(call started)
	@rm -f $(@D)/round1.odb
	$(eco_round)
	@if [ $(ECO_ROUNDS) -gt 1 ] && ! $(STAGE_ENV) $(ECO_ENV) MODE=func CORNER=slow $(OPENROAD) flow/eco/check.tcl \
	        >> $(@D)/ocg.log 2>&1; then \
	    echo "eco: $$(grep '^timing: eco func slow' $(@D)/ocg.log | tail -n 1), so a second round follows"; \
	    cp $(@D)/3_route.odb $(@D)/round1.odb; \
	    $(MAKE) --no-print-directory eco-round ECO_ROUND_INPUT=$(@D)/round1.odb; \
	fi
	$(call step,eco,$(ECO_ENV) MODE=func CORNER=slow $(OPENROAD) flow/eco/check.tcl)
	$(call step,eco,$(ECO_ENV) MODE=func CORNER=fast $(OPENROAD) flow/eco/check.tcl)
	$(call step,eco,$(ECO_ENV) MODE=shift CORNER=slow $(OPENROAD) flow/eco/check.tcl)
	$(call step,eco,$(ECO_ENV) MODE=shift CORNER=fast $(OPENROAD) flow/eco/check.tcl)
	@cp $(@D)/3_route.odb $@
	$(call finished,eco)

.PHONY: eco eco-round
eco: $(FLOW)/eco/ocg.odb

# A further round, which only the ECO stage's own recipe starts
eco-round:
	@test -f "$(ECO_ROUND_INPUT)" || { echo "eco: no routed database $(ECO_ROUND_INPUT) for a further round"; exit 1; }
	$(eco_round)

# Fill, views and stream
# The filled database is extracted once, and each mode is timed at each corner
# alone on that extraction by the ECO stage's check, as sign-off does.
FINAL_INPUTS := $(FLOW)/eco/ocg.odb $(SDC_FILES) $(wildcard constraints/shift/*.sdc) flow/settings/common.tcl \
	flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/final.tcl \
	flow/settings/eco.tcl flow/place/checks.tcl flow/cts/wires.tcl flow/eco/load.tcl flow/eco/check.tcl \
	$(wildcard flow/final/*.tcl flow/final/*.py)
FINAL_ENV := FLOW=$(FLOW) STAGE=final
RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)

$(FLOW)/final/inputs.sha: FORCE $(FLOW)/eco/ocg.odb
	$(call stamp,$(FINAL_INPUTS))

$(FLOW)/final/ocg.gds: $(FLOW)/final/inputs.sha
	$(call started)
	$(call step,final,$(OPENROAD) flow/final/final.tcl)
	$(call step,final,$(FINAL_ENV) MODE=func CORNER=slow $(OPENROAD) flow/eco/check.tcl)
	$(call step,final,$(FINAL_ENV) MODE=func CORNER=fast $(OPENROAD) flow/eco/check.tcl)
	$(call step,final,$(FINAL_ENV) MODE=shift CORNER=slow $(OPENROAD) flow/eco/check.tcl)
	$(call step,final,$(FINAL_ENV) MODE=shift CORNER=fast $(OPENROAD) flow/eco/check.tcl)
	$(call step,final,$(FINAL_ENV) MODE=func $(OPENROAD) flow/final/clock.tcl)
	$(call step,final,python3 flow/final/summary.py $(@D) $(RUN))
	$(call step,final,klayout -zz -r flow/final/stream.py -rd source=$(@D)/ocg.def -rd target=$(@D)/ocg.gds)
	$(call step,final,klayout -zz -r flow/final/picture.py -rd source=$@ -rd target=$(@D)/ocg.png)
	$(call finished,final)

final: $(FLOW)/final/ocg.gds

# Layout pictures of the final run
# The pictures are committed, so they are redrawn and committed with the run they show.
IMAGES := runs/images

.PHONY: pictures
pictures: $(FLOW)/final/ocg.gds
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/ocg_density.png $(IMAGES)/ocg_congestion.png
	cp $(FLOW)/final/ocg.png doc/images/ocg_routed.png
	SOURCE=$(FLOW)/final/ocg.odb DENSITY=$(IMAGES)/ocg_density.png CONGESTION=$(IMAGES)/ocg_congestion.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final/maps.tcl 2>&1 | tee $(FLOW)/final/maps.log | \
	    { grep -E --line-buffered '^picture:|ERROR' || true; }
	@test -s $(IMAGES)/ocg_density.png && test -s $(IMAGES)/ocg_congestion.png

# Checks for continuous integration
# PLACE_DB selects the placed database that the plan check and the early sign-off read.
PLACE_DB ?= $(FLOW)/place/ocg.odb

# BUMPS and SIGNOFF_CONFIG name the sign-off configuration's files.
BUMPS ?= signoff/ocg.bumps.toml
SIGNOFF_CONFIG ?= signoff/ocg.toml

plan-check: $(PLACE_DB) $(FLOW)/floorplan/ir.rpt
	$(OPENDB) flow/check/plan_check.py $(PLACE_DB) $(PLACEMENT)
	@tail -n +2 $(FLOW)/floorplan/ocg.bumps.toml | cmp -s - <(tail -n +2 $(BUMPS)) || \
	    { echo "check: $(BUMPS) differs from the floorplan's bump sites"; exit 1; }
	@echo "check: sign-off bump sites match the floorplan"

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB)

# Continuous integration runs the flow through global placement and the chains,
# and holds that database to the plan, the early sign-off and the own checks.
CI_PLACE_DB := $(FLOW)/place/5_chains.odb

# Each sub-make has its own job count, so the IR estimate runs beside placement
# and the four checks run side by side.
ci-flow:
	$(MAKE) --no-print-directory -j 2 global-place $(FLOW)/floorplan/ir.rpt
	$(MAKE) --no-print-directory -j 4 plan-check early spare-check vt-check PLACE_DB=$(CI_PLACE_DB) DB=$(CI_PLACE_DB) \
	    PLACEMENT=global

clean-flow:
	rm -rf $(FLOW)/floorplan $(FLOW)/place $(FLOW)/cts $(FLOW)/route $(FLOW)/eco $(FLOW)/final

# Trial ECO of revision B change 1
# The trial works on a copy, because the placed database must stay as the flow
# wrote it. It does not depend on the place target, so it never starts a new placement.
ECO_DB ?= $(FLOW)/place/ocg.odb
ECO_DIR ?= build/eco/trial
ECO_ANCHOR ?= key

.PHONY: eco-trial
eco-trial:
	@test -f $(ECO_DB) || { echo "eco-trial: $(ECO_DB) is missing, run make place first"; exit 1; }
	@mkdir -p $(ECO_DIR)
	cp $(ECO_DB) $(ECO_DIR)/place.odb
	openroad -no_init -no_splash -threads $(THREADS) -python -exit eco/change1_trial.py \
	    $(ECO_DIR)/place.odb $(ECO_DIR)/change1_trial.odb $(ECO_ANCHOR) 2>&1 | tee $(ECO_DIR)/change1_trial.log | \
	    grep -E --line-buffered '^(eco|timing):|ERROR|Error'

# Function checks for continuous integration
# The sign-off command judges the bench and the mutants; the unit tests and the
# four-state run are the project's own.
CI := build/ci
FUNCTION_JOBS ?= 4

.PHONY: ci ci-function model-test fourstate signoff
ci-function:
	python3 -m unittest discover -s tests/unit
	bash tests/fourstate/run.sh
	bash tests/throughput/run.sh $(THROUGHPUT_DEPTH) $(THROUGHPUT_MIN)
	bash tests/config_hold/run.sh
	$(MAKE) --no-print-directory leaf-fill
	$(MAKE) --no-print-directory latency
	signoff run signoff/ocg.toml --only lock,design,bench,coverage,mutants --out $(CI)/function -j $(FUNCTION_JOBS)
	signoff validate signoff/ocg_compact.toml
	$(MAKE) --no-print-directory lp-function
	$(MAKE) --no-print-directory fast-function
	$(MAKE) --no-print-directory ram32-function

model-test:
	python3 -m unittest discover -s tests/unit

fourstate:
	bash tests/fourstate/run.sh

# Workload throughput at the specification's leaf FIFO depth
# The bench is built in Icarus with a defparam on its top, because the sign-off
# bench may not override parameters. rtl/ is read as it stands. The depth has a
# name of its own, because FIFO_DEPTH sets the synthesized depth.
THROUGHPUT_DEPTH ?= 4
THROUGHPUT_MIN ?= 850

.PHONY: throughput
throughput:
	bash tests/throughput/run.sh $(THROUGHPUT_DEPTH) $(THROUGHPUT_MIN)

# Configuration writes at a stalled last beat
.PHONY: config-hold
config-hold:
	bash tests/config_hold/run.sh

# Fill every leaf FIFO to its depth and no further
LEAF_FILL_DESIGNS ?= design.json designs/ocg_lp.json designs/ocg_fast.json designs/ocg_ram32.json

.PHONY: leaf-fill
leaf-fill:
	status=0; \
	for design in $(LEAF_FILL_DESIGNS); do \
	    bash tests/leaf_fill/run.sh $$design || status=1; \
	done; \
	exit $$status

# First record within the latency limit in each configuration
# Revision B is patched and its cases regenerated inside the run's own folder.
LATENCY_CONFIGS ?= a fast lp ram32 revb

.PHONY: latency
latency:
	status=0; \
	for config in $(LATENCY_CONFIGS); do \
	    bash tests/latency/run.sh $$config build/verif/latency/$$config || status=1; \
	done; \
	exit $$status

# The test command of the README
# The flow part runs on its own pinned thread count beside the function part.
CI_THREADS ?= 10

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow THREADS=$(CI_THREADS)

# Full sign-off from a clean checkout
# After synthesis, revision A and the compact-outline, low-power, speed-grade
# and 256x32-memory derivatives are built side by side, with at most
# SIGNOFF_ROUTE_SLOTS detailed routes at once. A route of one level takes
# about 10 GB, and four levels at once left 3.7 GB free in release 1.4, so a
# fifth level's other stages need a route slot fewer. Once revision A's GDS stands, its own checks and sign-off run go side
# by side with the two revision B configurations, each built from revision A's final
# database into a folder of its own and judged by its own configuration, with the
# base-layer XOR among its own checks. Own checks do not stop a sign-off run, and
# the target fails if any part fails. Each level writes its hand-off views afresh
# just before its sign-off run, whose rebuilt check compares them with views/.
# The sign-off runs take turns on one lock, so that each run that records its
# figures in runs/signoff.csv writes it alone.
.PHONY: signoff-a signoff-b signoff-flag signoff-revisions
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 12
RECORD_LOCK := build/signoff.lock
record_lock = mkdir -p $(dir $(RECORD_LOCK)) && flock $(abspath $(RECORD_LOCK))

SIGNOFF_ROUTE_SLOTS ?= 3

signoff:
	$(MAKE) --no-print-directory synth
	rm -rf build/route_slots && mkdir -p build/route_slots && \
	    for slot in $$(seq $(SIGNOFF_ROUTE_SLOTS)); do touch build/route_slots/slot$$slot; done
	status=0; \
	$(MAKE) --no-print-directory -k -j 5 signoff-revisions signoff-compact signoff-lp signoff-fast signoff-ram32 \
	    ROUTE_SLOTS=$(CURDIR)/build/route_slots || status=1; \
	exit $$status

signoff-revisions:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-a signoff-b signoff-flag

signoff-a: final
	status=0; \
	$(MAKE) --no-print-directory -k -j 1 fourstate throughput plan-check spare-check vt-check scan-shift DB=$(FLOW)/final/ocg.odb || status=1; \
	$(call fresh_views,build/views/a,views-a) || status=1; \
	$(call record_lock) signoff run signoff/ocg.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-b: revb revb-src
	status=0; \
	$(MAKE) --no-print-directory -k -j 1 revb-checks revb-fourstate revb-bench revb-model-test || status=1; \
	$(call fresh_views,build/views/$(REVB_VIEWS),views-$(REVB_VIEWS)) || status=1; \
	$(call record_lock) signoff run $(REVB_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-flag:
	$(MAKE) --no-print-directory signoff-b REVB_CONFIG=flag

# Spare cells, Vt mix and scan shift
# DB points the checks at a later stage, for example DB=$(FLOW)/route/ocg.odb.
# The checks read the database as it stands and never start a stage, so a
# missing database fails the check. The scan shift takes its chain lengths from
# the placement, because no later stage reorders the chains.
DB ?= $(FLOW)/place/ocg.odb
SCAN_CHAINS ?= $(FLOW)/place/ocg.chains

.PHONY: spare-check vt-check scan-shift
spare-check:
	@test -f $(DB) || { echo "check: FAIL, $(DB) is missing"; exit 1; }
	$(OPENDB) flow/check/spare_check.py $(DB) $(PLACEMENT)

vt-check:
	@test -f $(DB) || { echo "check: FAIL, $(DB) is missing"; exit 1; }
	$(OPENDB) flow/check/vt_share.py $(DB)

scan-shift:
	bash tests/scan/shift.sh $(DB) $(SCAN_CHAINS)

# Cell counts and standard-cell density by region of a database
.PHONY: layout-figures
layout-figures:
	$(OPENDB) flow/check/layout_figures.py $(DB)

# Comparison figures of a built level
# Reads revision A (figures-a), ocg_fast or ocg_ram32 with the project's checks
# into build/figures/LEVEL.log and starts no stage (flow/check/figures.sh).
.PHONY: figures-a figures-fast figures-ram32
figures-a figures-fast figures-ram32: figures-%:
	bash flow/check/figures.sh $* build/figures/$*.log
figures-fast: fast-tree
figures-ram32: ram32-tree

include eco/revb.mk
include flow/views.mk
include flow/compact.mk
# Revision B layout and checks
include flow/revb.mk
include flow/lp.mk
include flow/fast.mk
include flow/ram32.mk
