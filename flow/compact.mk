# Compact-outline derivative
# ocg_compact is revision A's synthesized netlist on a smaller outline. It runs
# revision A's Makefile and stage scripts in a work tree of its own, where each
# file under compact/ stands in for the file at the same path, so no input of a
# revision A stage changes. Any target of this Makefile runs there as
# compact-TARGET, for example make compact-place or make compact-plan-check.

COMPACT := build/compact
COMPACT_TREE := $(COMPACT)/tree
COMPACT_SIGNOFF := signoff/ocg_compact.toml
COMPACT_BUMPS := signoff/ocg_compact.bumps.toml
COMPACT_MAKE := $(MAKE) --no-print-directory -C $(COMPACT_TREE) RUN=compact-$(RUN) BUMPS=$(COMPACT_BUMPS) \
	SIGNOFF_CONFIG=$(COMPACT_SIGNOFF)

.PHONY: compact-tree signoff-compact

# The tree is laid again on every call, so it follows the files as they stand.
compact-tree:
	@python3 compact/tree.py $(COMPACT)

compact-%: compact-tree $(NETLIST)
	$(COMPACT_MAKE) $*

# West interface margin
# The west input paths keep 15 ps at placement with ideal clocks, and after the
# tree the west port registers are clocked no earlier than the mean and within
# the port-register limit of it.
WEST_MARGIN := 15
WEST_LATENESS := 0 47.2
WEST_ENV := WEST_MARGIN=$(WEST_MARGIN) WEST_LATENESS="$(WEST_LATENESS)" SDC=$(SDC)

.PHONY: compact-west-check
compact-west-check: compact-tree
	@mkdir -p $(COMPACT)/checks
	cd $(COMPACT_TREE) && PLACED=1 DB=build/flow/place/ocg.odb $(WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_place.log | grep -E '^check:|ERROR'
	cd $(COMPACT_TREE) && DB=build/flow/final/ocg.odb FLOW=build/checks/west STAGE=final $(WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_final.log | grep -E '^check:|ERROR'

# Layout, own checks and sign-off of the derivative
# The four-state, throughput and scan-shift runs and the plan, spare and Vt
# checks are revision A's, run on the derivative's build. The sign-off run reads
# the derivative's layout from the repository's root.
signoff-compact: compact-tree $(NETLIST)
	status=0; \
	$(COMPACT_MAKE) final || exit 1; \
	$(COMPACT_MAKE) -k -j 1 fourstate throughput plan-check spare-check vt-check scan-shift \
	    DB=build/flow/final/ocg.odb || status=1; \
	$(MAKE) --no-print-directory compact-west-check || status=1; \
	$(call fresh_views,build/views/compact,views-compact) || status=1; \
	$(call record_lock) signoff run $(COMPACT_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Layout pictures of the derivative
# Revision A's pictures target would write over revision A's pictures, so the
# derivative draws its own under names of its own.
.PHONY: compact-pictures
compact-pictures: compact-tree
	@test -f $(COMPACT)/flow/final/ocg.png || { echo "pictures: $(COMPACT)/flow/final/ocg.png is missing"; exit 1; }
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/ocg_compact_density.png $(IMAGES)/ocg_compact_congestion.png
	cp $(COMPACT)/flow/final/ocg.png doc/images/ocg_compact_routed.png
	cd $(COMPACT_TREE) && SOURCE=build/flow/final/ocg.odb DENSITY=$(CURDIR)/$(IMAGES)/ocg_compact_density.png \
	    CONGESTION=$(CURDIR)/$(IMAGES)/ocg_compact_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/final/maps.tcl 2>&1 | tee build/flow/final/maps.log | { grep -E --line-buffered '^picture:|ERROR' || true; }
	@test -s $(IMAGES)/ocg_compact_density.png && test -s $(IMAGES)/ocg_compact_congestion.png

# Routing usage of the band
# BAND_DB is read in the tree, for example build/flow/route/1_global.odb after
# global routing, and the table goes to build/compact/checks/band.rpt.
BAND_DB ?= build/flow/route/1_global.odb

.PHONY: compact-band
compact-band: compact-tree
	@mkdir -p $(COMPACT)/checks
	cd $(COMPACT_TREE) && SOURCE=$(BAND_DB) REPORT=build/checks/band.rpt \
	    $(OPENROAD) flow/check/band_usage.tcl 2>&1 | tee build/checks/band.log | grep -E '^band:|ERROR'
