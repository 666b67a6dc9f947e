# Revision B sources, synthesis and bench

# Select the configuration
# The default builds both changes into build/revb. The flag configuration, change 2
# alone, is the same targets with REVB_CONFIG=flag, in a build folder of its own.
REVB_CONFIG ?= both
REVB_CHANGES_both := change1 change2
REVB_CHANGES_flag := change2
REVB_DESIGN_both := designs/ocg_revb.json
REVB_DESIGN_flag := designs/ocg_revb_flag.json
REVB_FOLDER_both := build/revb
REVB_FOLDER_flag := build/revb_flag
REVB_SIGNOFF_both := signoff/ocg_revb.toml
REVB_SIGNOFF_flag := signoff/ocg_revb_flag.toml
REVB_VIEWS_both := b
REVB_VIEWS_flag := b_flag
REVB_EXTRA_both := overlap
REVB_EXTRA_flag :=

REVB := $(REVB_FOLDER_$(REVB_CONFIG))
REVB_CHANGES := $(REVB_CHANGES_$(REVB_CONFIG))
REVB_SIGNOFF := $(REVB_SIGNOFF_$(REVB_CONFIG))
REVB_VIEWS := $(REVB_VIEWS_$(REVB_CONFIG))
ifeq ($(REVB),)
$(error REVB_CONFIG must be both or flag, not $(REVB_CONFIG))
endif

REVB_SRC := $(REVB)/src
REVB_PATCHES := eco/bench.patch $(foreach change,$(REVB_CHANGES),eco/$(change).patch)
REVB_SRC_INPUTS := design.json $(REVB_PATCHES) $(REVB)/changes \
	$(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)

.PHONY: revb-src revb-synth revb-bench revb-model-test revb-fourstate revb-fourstate-netlist

# Rebuild when the selection of changes moves, not only when a patch does
$(REVB)/changes: FORCE
	@mkdir -p $(@D)
	@echo $(REVB_CHANGES) | cmp -s - $@ || echo $(REVB_CHANGES) > $@

$(REVB)/src.sha: FORCE $(REVB)/changes
	$(call stamp,$(REVB_SRC_INPUTS))

# Patch a copy of the frozen sources and regenerate its cases
# The bench patch comes first and is always applied, because every revision B bench
# run reads its cases from the patched copy through +cases.
$(REVB_SRC)/patched: $(REVB)/src.sha
	@rm -rf $(REVB_SRC)
	@mkdir -p $(REVB_SRC)
	cp -r rtl model tb tests design.json $(REVB_SRC)/
	@for patch in $(REVB_PATCHES); do \
	    echo "revb-src: applying $$patch"; \
	    patch -d $(REVB_SRC) -p1 --forward --force --fuzz=0 --no-backup-if-mismatch -s < $$patch || \
	        { echo "revb-src: $$patch does not apply"; exit 1; }; \
	done
	@echo "revb-src: regenerating the cases in $(REVB_SRC)/tests/cases"
	cd $(REVB_SRC) && python3 model/gen_cases.py
	@echo "$(REVB_CHANGES)" > $@

revb-src: $(REVB_SRC)/patched

# Synthesize the patched RTL with the revision A script and leaf FIFO depth
REVB_SYNTH := $(REVB)/synth

$(REVB_SYNTH)/fifo_depth: FORCE
	@mkdir -p $(@D)
	@echo $(FIFO_DEPTH) | cmp -s - $@ || echo $(FIFO_DEPTH) > $@

$(REVB_SYNTH)/inputs.sha: FORCE $(REVB_SRC)/patched $(REVB_SYNTH)/fifo_depth
	$(call stamp,flow/synth/synth.tcl $(REVB_SYNTH)/fifo_depth $(REVB_SRC)/design.json $(REVB_SRC)/rtl/*.sv)

$(REVB_SYNTH)/ocg.v: $(REVB_SYNTH)/inputs.sha
	@echo "revb-synth: FIFO_DEPTH=$(FIFO_DEPTH), changes $(REVB_CHANGES), log in $(@D)/ocg.log"
	TMPDIR=/tmp TERM=dumb FIFO_DEPTH=$(FIFO_DEPTH) SYNTH_DIR=$(@D) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_FILES="$$(python3 eco/revb_files.py $(REVB_SRC))" \
	yosys -q -c flow/synth/synth.tcl -l $(@D)/ocg.log
	@cat $(@D)/ocg.count.txt

revb-synth: $(REVB_SYNTH)/ocg.v

# Run every bench entry of the revision B design with Verilator
REVB_BENCH := $(REVB)/bench
REVB_DESIGN := $(REVB_DESIGN_$(REVB_CONFIG))

# The sign-off design check allows 12 bench runs, so with both changes the overlap
# run is run here beside them and not by the sign-off bench. Without change 1 there
# is no clip run, and the overlap run is one of the sign-off bench's twelve.
REVB_BENCH_EXTRA := $(REVB_EXTRA_$(REVB_CONFIG))

revb-bench: $(REVB_SRC)/patched
	@mkdir -p $(REVB_BENCH)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(REVB_BENCH)/obj \
	    --top-module ocg_tb --timescale 1ns/1ps $$(python3 eco/revb_files.py --include $(REVB_DESIGN)) \
	    $$(python3 eco/revb_files.py --bench $(REVB_DESIGN)) $(REVB_SRC)/rtl/models/*.sv \
	    > $(REVB_BENCH)/build.log 2>&1 || { tail -20 $(REVB_BENCH)/build.log; exit 1; }
	@status=0; \
	while read -r name plusargs; do \
	    $(REVB_BENCH)/obj/Vocg_tb $$plusargs < /dev/null > $(REVB_BENCH)/$$name.log 2>&1 || true; \
	    grep -h '^FIGURE' $(REVB_BENCH)/$$name.log | sed "s|^|revb-bench: $$name: |" || true; \
	    if [ "$$(grep '^BENCH' $(REVB_BENCH)/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q 'BENCH FAIL' $(REVB_BENCH)/$$name.log; then \
	        echo "revb-bench: $$name: pass"; \
	    else \
	        echo "revb-bench: $$name: FAIL, see $(REVB_BENCH)/$$name.log"; grep -h 'BENCH FAIL' $(REVB_BENCH)/$$name.log || true; status=1; \
	    fi; \
	done < <(python3 eco/revb_files.py --runs $(REVB_DESIGN); \
	         for run in $(REVB_BENCH_EXTRA); do echo "$$run +test=$$run +cases=$(REVB_SRC)/tests/cases"; done); \
	exit $$status

# Unit tests of the patched model and the four-state run on the patched RTL
revb-model-test: $(REVB_SRC)/patched
	cd $(REVB_SRC) && python3 -m unittest discover -s tests/unit

revb-fourstate: $(REVB_SRC)/patched
	cd $(REVB_SRC) && bash tests/fourstate/run.sh rtl

# Four-state run on a netlist, with the flops that must be known when reset ends
# The ECO netlist names the wrap flag after its spare flop, so give that name in REVB_RESET_FLOPS.
REVB_NETLIST ?= $(REVB_SYNTH)/ocg.v
REVB_RESET_FLOPS ?= u_config.wrap_flag_reg

revb-fourstate-netlist: $(REVB_SRC)/patched
	REVB=$(REVB) bash eco/revb_fourstate_netlist.sh $(REVB_NETLIST) $(REVB_RESET_FLOPS)
