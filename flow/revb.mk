# Revision B layout from revision A's routed database

REVA_DB ?= build/flow/final/ocg.odb
REVA_GDS ?= $(dir $(REVA_DB))ocg.gds
REVA_SPEF ?= $(dir $(REVA_DB))ocg.spef
REVA_CHAINS ?= $(dir $(REVA_DB))../place/ocg.chains
REVB_FLOW := $(REVB)/flow
REVB_ENV := FLOW=$(REVB_FLOW) SDC=$(SDC)
REVB_DB := $(REVB_FLOW)/final/ocg.odb
REVB_GDS := $(REVB_FLOW)/final/ocg.gds
OPENROAD_REVB := openroad -no_init -no_splash -threads $(THREADS) -exit
REVB_ROUTE_THREADS ?= 4
OPENDB_REVB := openroad -no_init -no_splash -threads $(THREADS) -python -exit

.PHONY: revb revb-timing revb-checks revb-xor revb-landings revb-gates revb-scan revb-reserve

# Apply the changes in order, each on the output of the one before
REVB_INPUTS := $(REVA_DB) $(foreach change,$(REVB_CHANGES),eco/$(change).py) eco/edit.py eco/netlist.py \
	eco/signals.py flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
	flow/settings/cts.tcl flow/cts/wires.tcl $(SDC_FILES)

$(REVB_FLOW)/changes/inputs.sha: FORCE
	@mkdir -p $(@D)
	@echo $(REVB_CHANGES) | cmp -s - $(@D)/selection || echo $(REVB_CHANGES) > $(@D)/selection
	$(call stamp,$(REVB_INPUTS) $(@D)/selection)

$(REVB_FLOW)/changes/ocg.odb: $(REVB_FLOW)/changes/inputs.sha
	@test -f $(REVA_DB) || { echo "revb: $(REVA_DB) is missing"; exit 1; }
	@rm -f $@ $(@D)/*.odb $(@D)/*.gates $(@D)/*.nets $(@D)/*.registers $(@D)/ocg.log
	cp $(REVA_DB) $(@D)/0_reva.odb
	@previous=$(@D)/0_reva.odb; index=1; \
	for change in $(REVB_CHANGES); do \
	    output=$(@D)/$${index}_$$change.odb; \
	    echo "revb: applying $$change to $$previous"; \
	    $(REVB_ENV) $(OPENDB_REVB) eco/$$change.py $$previous $$output 2>&1 | tee -a $(@D)/ocg.log | \
	        grep -E --line-buffered '^eco:|ERROR|Error'; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || { echo "revb: $$change failed, see $(@D)/ocg.log"; exit 1; }; \
	    previous=$$output; index=$$((index + 1)); \
	done; \
	cp $$previous $@

# Route the touched nets, hold M1 to revision A's and extract
# The per-corner checks read eco/3_route.odb like those of the timing ECO.
# A failed route moves its database aside, so that make starts it again.
$(REVB_FLOW)/eco/3_route.odb: $(REVB_FLOW)/changes/ocg.odb $(REVA_DB) eco/route.py flow/settings/route.tcl \
		flow/settings/final.tcl flow/settings/eco.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/3_route.failed.odb
	cp $< $(@D)/2_shift.odb
	$(REVB_ENV) THREADS=$(REVB_ROUTE_THREADS) REVA_DB=$(REVA_DB) $(OPENDB_REVB) eco/route.py 2>&1 | tee $(@D)/route.log | \
	    grep -E --line-buffered '^eco:|ERROR|\[INFO DRT-0199\]' || \
	    { mv -f $@ $(@D)/3_route.failed.odb 2>/dev/null; echo "revb: routing failed, see $(@D)/route.log"; exit 1; }

# Time each mode at each corner alone, and the reserves at SS and FF
REVB_TIMING := $(REVB_FLOW)/timing

$(REVB_TIMING)/passed: $(REVB_FLOW)/eco/3_route.odb flow/eco/check.tcl flow/eco/load.tcl eco/timing.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@for mode in func shift; do for corner in slow fast; do \
	    $(REVB_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD_REVB) flow/eco/check.tcl > $(@D)/$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -h '^timing:' $(@D)/$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { echo "revb: $$mode misses timing at $$corner, see $(@D)/$${mode}_$$corner.log"; exit 1; }; \
	done; done
	@for run in "reva slow $(REVA_DB) $(REVA_SPEF)" "reva fast $(REVA_DB) $(REVA_SPEF)" \
	           "revb slow $(REVB_FLOW)/eco/3_route.odb $(REVB_FLOW)/eco/3_route.spef" \
	           "revb fast $(REVB_FLOW)/eco/3_route.odb $(REVB_FLOW)/eco/3_route.spef"; do \
	    set -- $$run; \
	    echo "revb: reserve timing of $$1 at $$2"; \
	    $(REVB_ENV) MODE=func CORNER=$$2 DB=$$3 SPEF=$$4 GATES="$$(ls $(REVB_FLOW)/changes/*.gates)" \
	        REPORT=$(@D)/reserve_$$1_$$2.txt $(OPENROAD_REVB) eco/timing.tcl > $(@D)/reserve_$$1_$$2.log 2>&1 || \
	        { tail -5 $(@D)/reserve_$$1_$$2.log; exit 1; }; \
	    grep -h '^timing:' $(@D)/reserve_$$1_$$2.log; \
	done
	@touch $@

revb-timing: $(REVB_TIMING)/passed

# Write the views and stream the GDS
# Revision A's fill stays in place, so no fill step runs.
$(REVB_DB): $(REVB_TIMING)/passed eco/views.tcl flow/final/stream.py
	@mkdir -p $(@D)
	$(REVB_ENV) $(OPENROAD_REVB) eco/views.tcl 2>&1 | tee $(@D)/ocg.log | grep -E --line-buffered '^revb:|ERROR'
	cp $(REVB_FLOW)/eco/3_route.spef $(@D)/ocg.spef

$(REVB_GDS): $(REVB_DB)
	klayout -zz -r flow/final/stream.py -rd source=$(@D)/ocg.def -rd target=$@ 2>&1 | tee -a $(@D)/ocg.log | \
	    grep -E --line-buffered '^final:|ERROR'

# Name the new registers after their spare flops for the equivalence check
# The synthesized netlist of the patched RTL comes from the revision B sources.
REVB_SYNTH_NETLIST := $(REVB)/synth/ocg.v
REVB_EQUIV_NETLIST := $(REVB)/synth/ocg_spares.v

$(REVB_EQUIV_NETLIST): $(REVB_SYNTH_NETLIST) $(REVB_FLOW)/changes/ocg.odb eco/spare_names.py
	python3 eco/spare_names.py $< $@ $(REVB_FLOW)/changes/*.registers

revb: $(REVB_GDS) $(REVB_EQUIV_NETLIST)

# Revision B checks
# Each reads the databases and views as they stand and starts no stage.
REVB_CHECKS := $(REVB)/checks
REVB_XOR_GDS ?= $(REVB_GDS)
REVB_GATES_DIR ?= $(REVB_FLOW)/changes
REVB_SCAN_DB ?= $(REVB_DB)
REVB_RESERVE_DIR ?= $(REVB_TIMING)

revb-xor:
	@mkdir -p $(REVB_CHECKS)
	klayout -zz -r flow/check/revb_xor.py -rd before=$(REVA_GDS) -rd after=$(REVB_XOR_GDS) \
	    -rd report=$(REVB_CHECKS)/xor.txt

# Sort the VIA12 landings that differ from revision A by kind
revb-landings:
	@mkdir -p $(REVB_CHECKS)
	$(OPENDB_REVB) flow/check/revb_landings.py $(REVA_DB) $(REVB_SCAN_DB) $(REVB_CHECKS)/landings.txt

revb-gates:
	$(OPENDB_REVB) flow/check/revb_gates.py $(REVB_GATES_DIR) $(REVB_SCAN_DB)

revb-scan:
	SCAN_DIR=$(REVB_CHECKS)/scan bash tests/scan/shift.sh $(REVB_SCAN_DB) $(REVA_CHAINS)

revb-reserve:
	$(OPENDB_REVB) flow/check/revb_reserve.py $(REVB_RESERVE_DIR) $(REVB_SCAN_DB)

revb-checks:
	$(MAKE) --no-print-directory -k revb-xor revb-landings revb-gates revb-scan revb-reserve
