# Synthesis

FIFO_DEPTH ?= 7
SYNTH_DIR ?= build/flow/synth
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["target_ns"]))')

.PHONY: synth synth-timing

synth: $(SYNTH_DIR)/ocg.v

# Rebuild when FIFO_DEPTH changes, not only when a source does
$(SYNTH_DIR)/fifo_depth: FORCE
	@mkdir -p $(@D)
	@echo $(FIFO_DEPTH) | cmp -s - $@ || echo $(FIFO_DEPTH) > $@

$(SYNTH_DIR)/ocg.v: flow/synth/synth.tcl design.json $(SYNTH_FILES) $(SYNTH_DIR)/fifo_depth
	@echo "synth: FIFO_DEPTH=$(FIFO_DEPTH), log in $(SYNTH_DIR)/ocg.log"
	TMPDIR=/tmp TERM=dumb FIFO_DEPTH=$(FIFO_DEPTH) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_FILES="$(SYNTH_FILES)" \
	yosys -q -c flow/synth/synth.tcl -l $(SYNTH_DIR)/ocg.log
	@cat $(SYNTH_DIR)/ocg.count.txt

# Timing of the netlist at the slow corner with ideal clocks and no wires
synth-timing: $(SYNTH_DIR)/ocg.v
	SYNTH_DIR=$(SYNTH_DIR) sta -threads 4 -no_init -no_splash -exit flow/synth/timing.tcl \
	  | tee $(SYNTH_DIR)/ocg.timing.txt

FORCE:
