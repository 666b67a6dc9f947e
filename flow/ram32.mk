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
RAM32_DEPTH := 8
RAM32_SIGNOFF := signoff/ocg_ram32.toml
RAM32_BUMPS := signoff/ocg.bumps.toml
RAM32_MAKE := $(MAKE) --no-print-directory -C $(RAM32_TREE) RUN=ram32-$(RUN) FIFO_DEPTH=$(RAM32_DEPTH) \
	BUMPS=$(RAM32_BUMPS) SIGNOFF_CONFIG=$(RAM32_SIGNOFF)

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
