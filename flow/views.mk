# Hand-off views

# Point at the final database of each revision
FINAL_a ?= $(FLOW)/final
FINAL_b ?= build/revb/flow/final

.PHONY: views view-files

# Build every revision whose final database exists
# A missing database fails the target by name, after the other revision is built.
views:
	@status=0; \
	for revision in a b; do $(MAKE) --no-print-directory views-$$revision || status=1; done; \
	exit $$status

views-%: FORCE
	@test -f $(FINAL_$*)/ocg.odb || { echo "views: revision $* has no final database, $(FINAL_$*)/ocg.odb is missing"; exit 1; }
	@test -f $(FINAL_$*)/ocg.gds || { echo "views: revision $* has no stream, $(FINAL_$*)/ocg.gds is missing"; exit 1; }
	@$(MAKE) --no-print-directory view-files REVISION=$*

# Name the folders of one revision
REVISION ?= a
FINAL := $(FINAL_$(REVISION))
VIEWS := build/views/$(REVISION)
VIEW_ENV := FINAL=$(FINAL) FLOW=$(VIEWS)/work
VIEW_CORNER_ss := slow
VIEW_CORNER_ff := fast
LOADER := flow/eco/load.tcl flow/cts/wires.tcl flow/settings/eco.tcl $(wildcard flow/settings/*.tcl)

# Run one session into its own log
define view_session
	@mkdir -p $(VIEWS)/logs
	@echo "views: $(REVISION) $(1)"
	@set +e; $(VIEW_ENV) $(2) 2>&1 | tee $(VIEWS)/logs/$(1).log | \
	    { grep -E --line-buffered '^views:|ERROR|Error' || true; }; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "views: $(1) failed with status $$status, see $(VIEWS)/logs/$(1).log"; exit 1; fi; \
	if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(VIEWS)/logs/$(1).log; then \
	    echo "views: $(1) has a constraint that matches nothing"; exit 1; fi
endef

VIEW_FILES := $(addprefix $(VIEWS)/, ocg.gds ocg.lef ocg.v ocg_physical.v ocg_ss.spef ocg_ff.spef \
	ocg_ss.lib ocg_ff.lib ocg_func.sdc ocg_shift.sdc check/arrival_ss.txt check/arrival_ff.txt \
	check/figures_ss.txt check/figures_ff.txt check/flat_ss.txt check/flat_ff.txt)

view-files: $(VIEW_FILES)
	@echo "views: revision $(REVISION) written to $(VIEWS)"

# Stamp the final database by content
# The views never name the flow's own targets, so they never start a stage.
$(VIEWS)/final.sha: FORCE
	$(call stamp,$(FINAL)/ocg.odb $(FINAL)/ocg.gds)

$(VIEWS)/ocg.gds: $(VIEWS)/final.sha
	cp $(FINAL)/ocg.gds $@

$(VIEWS)/ocg.lef $(VIEWS)/ocg.v $(VIEWS)/ocg_physical.v &: $(VIEWS)/final.sha flow/views/abstract.tcl flow/settings/common.tcl
	$(call view_session,abstract,VIEWS=$(VIEWS) $(OPENROAD) flow/views/abstract.tcl)

$(VIEWS)/ocg_%.spef: $(VIEWS)/final.sha flow/views/extract.tcl flow/settings/common.tcl flow/settings/final.tcl
	$(call view_session,extract_$*,CORNER=$(VIEW_CORNER_$*) SPEF=$@ $(OPENROAD) flow/views/extract.tcl)

# The timing views are written one corner to a session.
$(VIEWS)/ocg_%.lib $(VIEWS)/check/arrival_%.txt &: $(VIEWS)/ocg_%.spef flow/views/model.tcl flow/views/model.sdc \
	    $(LOADER) $(SDC_FILES)
	@mkdir -p $(VIEWS)/check
	$(call view_session,model_$*,MODE=func SDC=flow/views/model.sdc CORNER=$(VIEW_CORNER_$*) SPEF=$< \
	    LIB=$(VIEWS)/ocg_$*.lib ARRIVAL=$(VIEWS)/check/arrival_$*.txt \
	    $(OPENROAD) flow/views/model.tcl)

# Both corners read the slow corner's parasitics, which equal the fast corner's.
$(VIEWS)/ocg_%.sdc: $(VIEWS)/ocg_ss.spef flow/views/constraints.tcl $(LOADER) $(wildcard constraints/*/*.sdc)
	$(call view_session,constraints_$*,MODE=$* SDC=$(SDC) SPEF=$< OUTPUT=$@ $(OPENROAD) flow/views/constraints.tcl)

$(VIEWS)/check/figures_%.txt: $(VIEWS)/ocg.lef $(VIEWS)/ocg.v $(VIEWS)/ocg_%.lib $(VIEWS)/check/arrival_%.txt \
	    flow/views/check.tcl
	$(call view_session,check_$*,VIEWS=$(VIEWS) CORNER=$(VIEW_CORNER_$*) LIB=$(VIEWS)/ocg_$*.lib \
	    ARRIVAL=$(VIEWS)/check/arrival_$*.txt OUTPUT=$@ \
	    $(OPENROAD) flow/views/check.tcl)

$(VIEWS)/check/flat_%.txt: $(VIEWS)/ocg.v $(VIEWS)/ocg_%.spef $(VIEWS)/ocg_func.sdc flow/views/flat.tcl
	@mkdir -p $(VIEWS)/check
	$(call view_session,flat_$*,VIEWS=$(VIEWS) CORNER=$(VIEW_CORNER_$*) SPEF=$(VIEWS)/ocg_$*.spef OUTPUT=$@ \
	    $(OPENROAD) flow/views/flat.tcl)
