# Team tools

# Executables
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Versions, part of every stage's key
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1) $(shell $(PNR_EXE) -version 2>&1 | head -1)

# Threads of every tool run
TOOL_THREADS := 4

# Synthesis runs tools/synth.tcl on the variables that flow/flow.mk exports
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# The stock flow runs its steps in the place-and-route tool
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# Clock tree options of the place-and-route tool
# They replace the stock options, so the cluster size and cell list are
# given again, and -max_skew bounds the skew that its tree builder may
# spend on timing. Without a list the builder keeps to buffers alone.
# -max_slew sets the leaves' slew aim, which otherwise comes from the
# libraries' pace (LPN-0154).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) \
	-max_slew $(CTS_MAX_SLEW) -buf_list {$(CTS_BUF_LIST)} -tree_buf {$(CTS_TREE_CELLS)}

# Options of the routed repair
# laypnr's hold repair keeps slack in hand at ends that already meet the
# margin and aims the others past it: on the gated partition it added
# 1,754 hold buffers for 28 ends under 0.1 ns, took the worst hold to
# 0.137 ns and gave back 38 ps of the setup that the same round had won.
export ROUTED_REPAIR_ARGS := -hold_missed_only -hold_beyond 0

# Single scripts in the place-and-route tool
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)

# Equivalence runs tools/equiv.sh on the variables that flow/flow.mk exports
EQUIV_CMD = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv.sh
EQUIV_BUDGET := 1800

# Gate-level and four-state runs of scripts/gate, which fills in {top} and {files}
SIM_CMD = $(SIM_EXE) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify --top {top} -f {files}

# Testbench runs in the simulator, outside sign-off
SIM_BENCH_CMD = $(SIM_EXE) sim --threads 1 --build-threads 1 --timescale 1ns/1ps +define+FUNCTIONAL
