# Hand-off views

# Point at the final database of each revision
FINAL_a ?= $(FLOW)/final
FINAL_b ?= build/revb/flow/final
FINAL_b_flag ?= build/revb_flag/flow/final
FINAL_compact ?= build/compact/flow/final
FINAL_lp ?= build/lp/flow/final

# Die of each level, width and height in um
DIE_a := 228.096 114.48
DIE_b := $(DIE_a)
DIE_b_flag := $(DIE_a)
DIE_compact := 193.536 114.48
DIE_lp := $(DIE_compact)

.PHONY: views view-files

# Write one level's views afresh
# The folder goes first, so that a sign-off run after it never reads an earlier
# build's files. The sessions run one at a time, because each loads the whole
# final database while other levels may still be routing.
fresh_views = rm -rf $(1) && $(MAKE) --no-print-directory -j 1 $(2)

# Build every level and revision whose final database exists
# A missing database fails the target by name, after the others are built.
views:
	@status=0; \
	for revision in a b b_flag compact lp; do $(MAKE) --no-print-directory views-$$revision || status=1; done; \
	exit $$status

views-%: FORCE
	@test -f $(FINAL_$*)/ocg.odb || { echo "views: revision $* has no final database, $(FINAL_$*)/ocg.odb is missing"; exit 1; }
	@test -f $(FINAL_$*)/ocg.gds || { echo "views: revision $* has no stream, $(FINAL_$*)/ocg.gds is missing"; exit 1; }
	@$(MAKE) --no-print-directory view-files VIEW_REVISION=$*

# Name the folders of one revision
VIEW_REVISION ?= a
VIEW_FINAL := $(FINAL_$(VIEW_REVISION))
VIEW_DIR := build/views/$(VIEW_REVISION)
VIEW_ENV := FINAL=$(VIEW_FINAL) FLOW=$(VIEW_DIR)/work
VIEW_CORNER_ss := slow
VIEW_CORNER_ff := fast
VIEW_LOADER := flow/eco/load.tcl flow/cts/wires.tcl flow/settings/eco.tcl $(wildcard flow/settings/*.tcl)

# Run one session into its own log
define view_session
	@mkdir -p $(VIEW_DIR)/logs
	@echo "views: $(VIEW_REVISION) $(1)"
	@set +e; $(VIEW_ENV) $(2) 2>&1 | tee $(VIEW_DIR)/logs/$(1).log | \
	    { grep -E --line-buffered '^views:|ERROR|Error' || true; }; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "views: $(1) failed with status $$status, see $(VIEW_DIR)/logs/$(1).log"; exit 1; fi; \
	if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(VIEW_DIR)/logs/$(1).log; then \
	    echo "views: $(1) has a constraint that matches nothing"; exit 1; fi
endef

VIEW_FILES := $(addprefix $(VIEW_DIR)/, ocg.gds ocg.lef ocg.v ocg_physical.v ocg_ss.spef ocg_ff.spef \
	ocg_ss.lib ocg_ff.lib ocg_func.sdc ocg_shift.sdc check/arrival_ss.txt check/arrival_ff.txt \
	check/figures_ss.txt check/figures_ff.txt check/flat_func_ss.txt check/flat_func_ff.txt \
	check/flat_shift_ss.txt check/flat_shift_ff.txt)

view-files: $(VIEW_FILES)
	@echo "views: revision $(VIEW_REVISION) written to $(VIEW_DIR)"

# Stamp the final database by content
# The views never name the flow's own targets, so they never start a stage.
$(VIEW_DIR)/final.sha: FORCE
	$(call stamp,$(VIEW_FINAL)/ocg.odb $(VIEW_FINAL)/ocg.gds)

$(VIEW_DIR)/ocg.gds: $(VIEW_DIR)/final.sha
	cp $(VIEW_FINAL)/ocg.gds $@

$(VIEW_DIR)/ocg.lef $(VIEW_DIR)/ocg.v $(VIEW_DIR)/ocg_physical.v &: $(VIEW_DIR)/final.sha flow/views/abstract.tcl \
	    flow/settings/common.tcl
	$(call view_session,abstract,VIEWS=$(VIEW_DIR) $(OPENROAD) flow/views/abstract.tcl)

$(VIEW_DIR)/ocg_%.spef: $(VIEW_DIR)/final.sha flow/views/extract.tcl flow/settings/common.tcl flow/settings/final.tcl
	$(call view_session,extract_$*,CORNER=$(VIEW_CORNER_$*) SPEF=$@ $(OPENROAD) flow/views/extract.tcl)

# The timing views are written one corner to a session.
$(VIEW_DIR)/ocg_%.lib $(VIEW_DIR)/check/arrival_%.txt &: $(VIEW_DIR)/ocg_%.spef flow/views/model.tcl flow/views/model.sdc \
	    $(VIEW_LOADER) $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)/check
	$(call view_session,model_$*,MODE=func SDC=flow/views/model.sdc CORNER=$(VIEW_CORNER_$*) SPEF=$< \
	    LIB=$(VIEW_DIR)/ocg_$*.lib ARRIVAL=$(VIEW_DIR)/check/arrival_$*.txt \
	    $(OPENROAD) flow/views/model.tcl)

# Both corners read the slow corner's parasitics, which equal the fast corner's.
$(VIEW_DIR)/ocg_%.sdc: $(VIEW_DIR)/ocg_ss.spef flow/views/constraints.tcl $(VIEW_LOADER) $(wildcard constraints/*/*.sdc)
	$(call view_session,constraints_$*,MODE=$* SDC=$(SDC) SPEF=$< OUTPUT=$@ $(OPENROAD) flow/views/constraints.tcl)

$(VIEW_DIR)/check/figures_%.txt: $(VIEW_DIR)/ocg.lef $(VIEW_DIR)/ocg.v $(VIEW_DIR)/ocg_%.lib $(VIEW_DIR)/check/arrival_%.txt \
	    flow/views/check.tcl
	$(call view_session,check_$*,VIEWS=$(VIEW_DIR) DIE="$(DIE_$(VIEW_REVISION))" CORNER=$(VIEW_CORNER_$*) LIB=$(VIEW_DIR)/ocg_$*.lib \
	    ARRIVAL=$(VIEW_DIR)/check/arrival_$*.txt OUTPUT=$@ \
	    $(OPENROAD) flow/views/check.tcl)

# Time the netlist flat in each mode at each corner
# The stem is mode_corner, for example func_ss. The session reads the sequential
# views that the timing view's session wrote.
$(VIEW_DIR)/check/flat_%.txt: $(VIEW_DIR)/ocg.v flow/views/flat.tcl \
	    $(addprefix $(VIEW_DIR)/,ocg_ss.spef ocg_ff.spef ocg_ss.lib ocg_ff.lib ocg_func.sdc ocg_shift.sdc)
	$(call view_session,flat_$*,VIEWS=$(VIEW_DIR) MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(VIEW_CORNER_$(word 2,$(subst _, ,$*))) SPEF=$(VIEW_DIR)/ocg_$(word 2,$(subst _, ,$*)).spef \
	    OUTPUT=$@ $(OPENROAD) flow/views/flat.tcl)
