# Tool invocations of the project's own checks: layout (laypnr) and simulation (poppy)

POPPY ?= poppy
CHECK_THREADS ?= 2
CHECK_SEED ?= 1
CHECK_RUN_LIMIT ?= 900

# A script in the layout tool: $(call layout_script,SCRIPT)
layout_script = timeout $(CHECK_RUN_LIMIT) $(LAYPNR) --no-guess -threads $(CHECK_THREADS) -exit $(1)

# clk_dp tree of a database, one layout run a mode and corner, each writing DIR/MODE.CORNER.txt:
# $(call clock_tree_runs,DATABASE,SPEF,DIR). A run that fails leaves its file out, and the
# verdict then fails on the missing mode and corner.
clock_tree_runs = rm -rf $(3) && mkdir -p $(3) && \
  for mode in func_A func_B; do for corner in SS TT FF; do \
    CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(3)/$$mode.$$corner.txt \
    $(call layout_script,scripts/clock_tree.tcl) > $(3)/$$mode.$$corner.log 2>&1 || echo "clock tree run of $$mode at $$corner failed, see $(3)/$$mode.$$corner.log"; \
  done; done

# A bench in four states from X, with the cell models' timing off: $(call simulate,TOP,FILES,OPTIONS)
simulate = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  +incdir+tb/own $(3) $(2) --top $(1) --seed $(CHECK_SEED)

# The same from a random start state of the cells' flip-flops and latches, as at power-up, in place
# of X: $(call simulate_random_start,TOP,FILES,OPTIONS)
simulate_random_start = $(call simulate,$(1),$(2),-initreg random:$(CHECK_SEED) $(3))

# Top-level bench, built once for many runs: $(call bench_build,TOP,OBJ_DIR,FILES)
BENCH_BUILD_JOBS ?= 4
bench_build = $(POPPY) verilate --binary --timing -j $(BENCH_BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module $(1) -Mdir $(2) -o $(1) $(3)

# The simulator's own error lines in a run's output: $error, $fatal and its run-time errors
BENCH_TOOL_ERRORS := ^(\[[0-9]+\] )?%(Error|Fatal)
