# Low-power derivative
# ocg_lp is the compact outline with its own RTL revision. It runs revision A's
# Makefile and stage scripts in a work tree of its own, where the files under
# compact/ and then those under lp/ stand in, and whose design.json is
# designs/ocg_lp.json, so the tree synthesizes the derivative's own netlist into
# build/lp. Any target of this Makefile runs there as lp-TARGET, for example
# make lp-synth, make lp-cts or make lp-fourstate.

LP := build/lp
LP_TREE := $(LP)/tree
LP_DEPTH := 4
LP_SIGNOFF := signoff/ocg_lp.toml
LP_BUMPS := signoff/ocg_lp.bumps.toml
LP_MAKE := $(MAKE) --no-print-directory -C $(LP_TREE) RUN=lp-$(RUN) FIFO_DEPTH=$(LP_DEPTH) BUMPS=$(LP_BUMPS) \
	SIGNOFF_CONFIG=$(LP_SIGNOFF) ECO_ROUNDS=2

.PHONY: lp-tree signoff-lp lp-function

# The tree is laid again on every call, so it follows the files as they stand.
lp-tree:
	@python3 lp/tree.py $(LP)

lp-%: lp-tree
	$(LP_MAKE) $*

# West interface margin, as for the compact outline
.PHONY: lp-west-check
lp-west-check: lp-tree
	@mkdir -p $(LP)/checks
	cd $(LP_TREE) && PLACED=1 DB=build/flow/place/ocg.odb $(WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_place.log | grep -E '^check:|ERROR'
	cd $(LP_TREE) && DB=build/flow/final/ocg.odb FLOW=build/checks/west STAGE=final $(WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_final.log | grep -E '^check:|ERROR'

# Function checks of the derivative's RTL
# The bench, coverage and mutants are judged by the sign-off command on the
# derivative's design file. The four-state, throughput and configuration-hold
# runs are revision A's, run in the tree on the derivative's RTL.
lp-function: lp-tree
	$(LP_MAKE) fourstate throughput config-hold
	signoff run $(LP_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI)/lp_function -j $(FUNCTION_JOBS)

# Layout, own checks and sign-off of the derivative
signoff-lp: lp-tree
	status=0; \
	$(LP_MAKE) final || exit 1; \
	$(LP_MAKE) -k -j 1 fourstate throughput plan-check spare-check vt-check scan-shift \
	    DB=build/flow/final/ocg.odb || status=1; \
	$(MAKE) --no-print-directory lp-west-check || status=1; \
	$(call fresh_views,build/views/lp,views-lp) || status=1; \
	$(call record_lock) signoff run $(LP_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Layout pictures of the derivative
.PHONY: lp-pictures
lp-pictures: lp-tree
	@test -f $(LP)/flow/final/ocg.png || { echo "pictures: $(LP)/flow/final/ocg.png is missing"; exit 1; }
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/ocg_lp_density.png $(IMAGES)/ocg_lp_congestion.png
	cp $(LP)/flow/final/ocg.png doc/images/ocg_lp_routed.png
	cd $(LP_TREE) && SOURCE=build/flow/final/ocg.odb DENSITY=$(CURDIR)/$(IMAGES)/ocg_lp_density.png \
	    CONGESTION=$(CURDIR)/$(IMAGES)/ocg_lp_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/final/maps.tcl 2>&1 | tee build/flow/final/maps.log | { grep -E --line-buffered '^picture:|ERROR' || true; }
	@test -s $(IMAGES)/ocg_lp_density.png && test -s $(IMAGES)/ocg_lp_congestion.png

# Routing usage of the band
.PHONY: lp-band
lp-band: lp-tree
	@mkdir -p $(LP)/checks
	cd $(LP_TREE) && SOURCE=$(BAND_DB) REPORT=build/checks/band.rpt \
	    $(OPENROAD) flow/check/band_usage.tcl 2>&1 | tee build/checks/band.log | grep -E '^band:|ERROR'

# Power estimate before routing
# The sign-off power check needs a routed database, so a power-only run on an
# earlier stage stops at extraction. Its workload annotation of that stage's
# netlist is written by then, and the estimate reads it with placement
# parasitics. On the compact outline's tree database the estimate came within
# 0.2% of that level's sign-off figure.
ESTIMATE_STAGE ?= cts

.PHONY: lp-estimate
lp-estimate: lp-tree
	@test -f $(LP)/flow/$(ESTIMATE_STAGE)/ocg.odb || { echo "estimate: $(LP)/flow/$(ESTIMATE_STAGE)/ocg.odb is missing"; exit 1; }
	@mkdir -p $(LP)/estimate
	signoff run $(LP_SIGNOFF) -D stage=$(ESTIMATE_STAGE) --only power --out $(LP)/estimate/$(ESTIMATE_STAGE) \
	    -j $(FUNCTION_JOBS) > $(LP)/estimate/$(ESTIMATE_STAGE).signoff.log 2>&1 || true
	@test -s $(LP)/estimate/$(ESTIMATE_STAGE)/activity/activity.tcl || \
	    { echo "estimate: the power-only run wrote no activity, see $(LP)/estimate/$(ESTIMATE_STAGE).signoff.log"; exit 1; }
	cd $(LP_TREE) && DB=build/flow/$(ESTIMATE_STAGE)/ocg.odb ACTIVITY=build/estimate/$(ESTIMATE_STAGE)/activity/activity.tcl \
	    REPORT=build/estimate/$(ESTIMATE_STAGE).rpt $(OPENROAD) flow/check/power_estimate.tcl 2>&1 | \
	    tee build/estimate/$(ESTIMATE_STAGE).log | grep -E '^estimate:|ERROR'
