# Faster speed grade
# ocg_fast is the full instance at 1.25 GHz on revision A's outline. It runs
# revision A's Makefile and stage scripts in a work tree of its own, where the
# files under fast/ stand in, and whose design.json is designs/ocg_fast.json, so
# the tree synthesizes the derivative's netlist against 800 ps into build/fast.
# Any target of this Makefile runs there as fast-TARGET, for example
# make fast-synth, make fast-place or make fast-cts.

FAST := build/fast
FAST_TREE := $(FAST)/tree
FAST_DEPTH := 4
FAST_SIGNOFF := signoff/ocg_fast.toml
FAST_BUMPS := signoff/ocg.bumps.toml
FAST_MAKE := $(MAKE) --no-print-directory -C $(FAST_TREE) RUN=fast-$(RUN) FIFO_DEPTH=$(FAST_DEPTH) BUMPS=$(FAST_BUMPS) \
	SIGNOFF_CONFIG=$(FAST_SIGNOFF) ECO_ROUNDS=2

.PHONY: fast-tree signoff-fast fast-function

# The tree is laid again on every call, so it follows the files as they stand.
fast-tree:
	@python3 flow/tree.py $(FAST) designs/ocg_fast.json fast

fast-%: fast-tree
	$(FAST_MAKE) $*

# West interface margin
# The west input paths keep 15 ps at placement with ideal clocks. After the tree
# the west port registers are clocked no earlier than the mean and within the
# port-register limit of 40 ps, 5% of the period.
FAST_WEST_ENV := WEST_MARGIN=$(WEST_MARGIN) WEST_LATENESS="0 40" SDC=$(SDC)

.PHONY: fast-west-check
fast-west-check: fast-tree
	@mkdir -p $(FAST)/checks
	cd $(FAST_TREE) && PLACED=1 DB=build/flow/place/ocg.odb $(FAST_WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_place.log | grep -E '^check:|ERROR'
	cd $(FAST_TREE) && DB=build/flow/final/ocg.odb FLOW=build/checks/west STAGE=final $(FAST_WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_final.log | grep -E '^check:|ERROR'

# Function checks of the derivative's RTL
# The bench, coverage and mutants are judged by the sign-off command on the
# derivative's design file. The four-state, throughput and configuration-hold
# runs are revision A's, run in the tree on the derivative's RTL. The early run
# holds the functional and shift constraints to the limits on the synthesized netlist.
fast-function: fast-tree
	$(FAST_MAKE) fourstate throughput config-hold synth
	signoff run $(FAST_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI)/fast_function -j $(FUNCTION_JOBS)
	signoff run $(FAST_SIGNOFF) --early $(FAST)/flow/synth/ocg.v

# Layout, own checks and sign-off of the derivative
signoff-fast: fast-tree
	status=0; \
	$(FAST_MAKE) final || exit 1; \
	$(FAST_MAKE) -k -j 1 fourstate throughput config-hold plan-check spare-check vt-check scan-shift \
	    DB=build/flow/final/ocg.odb || status=1; \
	$(MAKE) --no-print-directory fast-west-check || status=1; \
	$(call fresh_views,$(FAST)/views/fast,views-fast) || status=1; \
	$(call record_lock) signoff run $(FAST_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Hand-off views of the derivative
# The views are built in the tree, so they take the derivative's constraints and
# its check of the 800 ps budgets, into build/fast/views/fast.
.PHONY: views-fast
views-fast: fast-tree
	@test -f $(FAST)/flow/final/ocg.odb || { echo "views: ocg_fast has no final database, $(FAST)/flow/final/ocg.odb is missing"; exit 1; }
	@test -f $(FAST)/flow/final/ocg.gds || { echo "views: ocg_fast has no stream, $(FAST)/flow/final/ocg.gds is missing"; exit 1; }
	$(FAST_MAKE) view-files VIEW_REVISION=fast FINAL_fast=build/flow/final DIE_fast="$(DIE_a)"

# Layout pictures of the derivative
.PHONY: fast-pictures
fast-pictures: fast-tree
	@test -f $(FAST)/flow/final/ocg.png || { echo "pictures: $(FAST)/flow/final/ocg.png is missing"; exit 1; }
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/ocg_fast_density.png $(IMAGES)/ocg_fast_congestion.png
	cp $(FAST)/flow/final/ocg.png doc/images/ocg_fast_routed.png
	cd $(FAST_TREE) && SOURCE=build/flow/final/ocg.odb DENSITY=$(CURDIR)/$(IMAGES)/ocg_fast_density.png \
	    CONGESTION=$(CURDIR)/$(IMAGES)/ocg_fast_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/final/maps.tcl 2>&1 | tee build/flow/final/maps.log | { grep -E --line-buffered '^picture:|ERROR' || true; }
	@test -s $(IMAGES)/ocg_fast_density.png && test -s $(IMAGES)/ocg_fast_congestion.png

# Routing usage of the band
.PHONY: fast-band
fast-band: fast-tree
	@mkdir -p $(FAST)/checks
	cd $(FAST_TREE) && SOURCE=$(BAND_DB) REPORT=build/checks/band.rpt \
	    $(OPENROAD) flow/check/band_usage.tcl 2>&1 | tee build/checks/band.log | grep -E '^band:|ERROR'

# Worst path of each class of the speed grade's plan on a placed database
.PHONY: fast-classes
fast-classes: fast-tree
	@test -f $(FAST)/flow/place/ocg.odb || { echo "classes: $(FAST)/flow/place/ocg.odb is missing"; exit 1; }
	cd $(FAST_TREE) && DB=build/flow/place/ocg.odb SDC=$(SDC) REPORT=build/flow/place/classes.rpt \
	    $(OPENROAD) flow/check/path_classes.tcl 2>&1 | tee build/flow/place/classes.log | grep -E '^classes:|^[a-zA-Z].*->'
