# Derivative on 256x32 memories
# ocg_ram32 is the full instance for a memory set whose macro is 256 words by
# 32 bits: each SRAM copy is two fakeram7_256x32 on one address, eighteen macros
# on revision A's die and bump plan. It runs revision A's Makefile and stage
# scripts in a work tree of its own, where the files under ram32/ stand in, and
# whose design.json is designs/ocg_ram32.json, so the tree synthesizes the
# derivative's netlist into build/ram32. Any target of this Makefile runs there
# as ram32-TARGET, for example make ram32-synth, make ram32-place or
# make ram32-cts.

RAM32 := build/ram32
RAM32_TREE := $(RAM32)/tree
RAM32_DEPTH := 7
RAM32_SIGNOFF := signoff/ocg_ram32.toml
RAM32_BUMPS := signoff/ocg.bumps.toml
RAM32_MAKE := $(MAKE) --no-print-directory -C $(RAM32_TREE) RUN=ram32-$(RUN) FIFO_DEPTH=$(RAM32_DEPTH) \
	BUMPS=$(RAM32_BUMPS) SIGNOFF_CONFIG=$(RAM32_SIGNOFF) ECO_ROUNDS=2

.PHONY: ram32-tree signoff-ram32 ram32-function

# The tree is laid again on every call, so it follows the files as they stand.
ram32-tree:
	@python3 flow/tree.py $(RAM32) designs/ocg_ram32.json ram32

ram32-%: ram32-tree
	$(RAM32_MAKE) $*

# Function checks of the derivative's RTL
# The bench, coverage and mutants are judged by the sign-off command on the
# derivative's design file, with the project's model of the new macro. The
# four-state, throughput and configuration-hold runs are revision A's, run in the
# tree on the derivative's RTL. The early run holds the functional and shift
# constraints to the limits on the synthesized netlist.
ram32-function: ram32-tree
	$(RAM32_MAKE) fourstate throughput config-hold synth
	signoff run $(RAM32_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI)/ram32_function -j $(FUNCTION_JOBS)
	signoff run $(RAM32_SIGNOFF) --early $(RAM32)/flow/synth/ocg.v

# West interface margin
# The west input paths keep 15 ps at placement with ideal clocks. After the tree
# the west port registers are clocked no earlier than the mean and within the
# port-register limit of 47.2 ps.
.PHONY: ram32-west-check
ram32-west-check: ram32-tree
	@mkdir -p $(RAM32)/checks
	cd $(RAM32_TREE) && PLACED=1 DB=build/flow/place/ocg.odb $(WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_place.log | grep -E '^check:|ERROR'
	cd $(RAM32_TREE) && DB=build/flow/final/ocg.odb FLOW=build/checks/west STAGE=final $(WEST_ENV) \
	    $(OPENROAD) flow/check/west_margin.tcl 2>&1 | tee build/checks/west_final.log | grep -E '^check:|ERROR'

# Layout, own checks and sign-off of the derivative
signoff-ram32: ram32-tree
	status=0; \
	$(RAM32_MAKE) final || exit 1; \
	$(RAM32_MAKE) -k -j 1 fourstate throughput config-hold plan-check spare-check vt-check scan-shift \
	    DB=build/flow/final/ocg.odb || status=1; \
	$(MAKE) --no-print-directory ram32-west-check || status=1; \
	$(call fresh_views,$(RAM32)/views/ram32,views-ram32) || status=1; \
	$(call record_lock) signoff run $(RAM32_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Hand-off views of the derivative
# The views are built in the tree, so they take the derivative's constraints,
# into build/ram32/views/ram32.
.PHONY: views-ram32
views-ram32: ram32-tree
	@test -f $(RAM32)/flow/final/ocg.odb || { echo "views: ocg_ram32 has no final database, $(RAM32)/flow/final/ocg.odb is missing"; exit 1; }
	@test -f $(RAM32)/flow/final/ocg.gds || { echo "views: ocg_ram32 has no stream, $(RAM32)/flow/final/ocg.gds is missing"; exit 1; }
	$(RAM32_MAKE) view-files VIEW_REVISION=ram32 FINAL_ram32=build/flow/final DIE_ram32="$(DIE_a)"

# Layout pictures of the derivative
.PHONY: ram32-pictures
ram32-pictures: ram32-tree
	@test -f $(RAM32)/flow/final/ocg.png || { echo "pictures: $(RAM32)/flow/final/ocg.png is missing"; exit 1; }
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/ocg_ram32_density.png $(IMAGES)/ocg_ram32_congestion.png
	cp $(RAM32)/flow/final/ocg.png doc/images/ocg_ram32_routed.png
	cd $(RAM32_TREE) && SOURCE=build/flow/final/ocg.odb DENSITY=$(CURDIR)/$(IMAGES)/ocg_ram32_density.png \
	    CONGESTION=$(CURDIR)/$(IMAGES)/ocg_ram32_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/final/maps.tcl 2>&1 | tee build/flow/final/maps.log | { grep -E --line-buffered '^picture:|ERROR' || true; }
	@test -s $(IMAGES)/ocg_ram32_density.png && test -s $(IMAGES)/ocg_ram32_congestion.png

# Routing usage of the band
.PHONY: ram32-band
ram32-band: ram32-tree
	@mkdir -p $(RAM32)/checks
	cd $(RAM32_TREE) && SOURCE=$(BAND_DB) REPORT=build/checks/band.rpt \
	    $(OPENROAD) flow/check/band_usage.tcl 2>&1 | tee build/checks/band.log | grep -E '^band:|ERROR'

# Worst path of each class on a placed database, with ideal clocks
.PHONY: ram32-classes
ram32-classes: ram32-tree
	@test -f $(RAM32)/flow/place/ocg.odb || { echo "classes: $(RAM32)/flow/place/ocg.odb is missing"; exit 1; }
	cd $(RAM32_TREE) && DB=build/flow/place/ocg.odb SDC=$(SDC) REPORT=build/flow/place/classes.rpt \
	    $(OPENROAD) flow/check/path_classes.tcl 2>&1 | tee build/flow/place/classes.log | grep -E '^classes:|^[a-zA-Z].*->'

# Reader map of a placed database
# MAP_DB names another database of the tree, for example build/flow/final/ocg.odb.
MAP_DB ?= build/flow/place/ocg.odb
.PHONY: ram32-reader-map
ram32-reader-map: ram32-tree
	cd $(RAM32_TREE) && $(OPENDB) flow/check/reader_map.py $(MAP_DB) 2>&1 | grep -E '^map:'

# Floorplan 2 of the derivative
# Floorplan 2 is built in a tree of its own, build/ram32_floorplan2, where the
# files under ram32/floorplan2 stand in over the derivative's. Any target runs
# there as ram32-floorplan2-TARGET, for example make ram32-floorplan2-place.
# The delivered layout stays floorplan 1 until floorplan 2 passes sign-off.
RAM32_FP2 := build/ram32_floorplan2
RAM32_FP2_MAKE := $(MAKE) --no-print-directory -C $(RAM32_FP2)/tree RUN=ram32-floorplan2-$(RUN) \
	FIFO_DEPTH=$(RAM32_DEPTH) BUMPS=$(RAM32_BUMPS) SIGNOFF_CONFIG=$(RAM32_SIGNOFF)

.PHONY: ram32-floorplan2-tree ram32-floorplan2-reader-map
ram32-floorplan2-tree:
	@python3 flow/tree.py $(RAM32_FP2) designs/ocg_ram32.json ram32 ram32/floorplan2

ram32-floorplan2-%: ram32-floorplan2-tree
	$(RAM32_FP2_MAKE) $*

ram32-floorplan2-reader-map: ram32-floorplan2-tree
	cd $(RAM32_FP2)/tree && $(OPENDB) flow/check/reader_map.py $(MAP_DB) 2>&1 | grep -E '^map:'
