# ============================================================================
# sim.mk : simulator commands of the scan shift and reset checks
# ============================================================================

# ---- simulator -------------------------------------------------------------
# poppy simulates in four states, so a register that no reset reaches stays
# unknown. The kit's cell and SRAM models run without their specify blocks:
# both checks are functional, and the SRAM models' zero-width timing checks
# only warn in a run without delays.
SIM_CHECK_FLAGS ?= -nospecify --threads $(TOOL_THREADS) --seed 1

# $(1) testbench module, $(2) design and testbench files, $(3) plusargs,
# $(4) log file
SIM_CHECK = $(SIM_EXE) sim $(SIM_CHECK_FLAGS) --top $(1) $(KIT_MODELS) $(2) $(3) > $(4) 2>&1

# ---- top testbench with defines ---------------------------------------------
# One run of the top's testbench on given design files, in four states from
# the simulator's seed. Only exit code 0 with the bench's own pass line counts
# as a pass; the caller reads the log.
BENCH_TB_FILES = $(sort $(wildcard $(SOURCE_ROOT)tb/model/*.sv $(SOURCE_ROOT)tb/agents/*.sv)) $(SOURCE_ROOT)tb/arakan_rbb_tb.sv

# $(1) macro name
BENCH_DEFINE = +define+$(1)

# $(1) design files, $(2) defines and plusargs, $(3) log file
BENCH_CHECK = $(SIM_EXE) sim --seed $(BENCH_SEED) --top arakan_rbb_tb $(1) $(KIT_MODELS) $(BENCH_TB_FILES) $(2) > $(3) 2>&1

# ---- partition testbench ----------------------------------------------------
PORT_TB_FILES = $(sort $(wildcard $(SOURCE_ROOT)tb/model/*.sv)) $(SOURCE_ROOT)tb/rx_port_tb.sv

# $(1) design files, $(2) plusargs, $(3) log file
PORT_BENCH_CHECK = $(SIM_EXE) sim --seed $(BENCH_SEED) --top rx_port_tb $(1) $(KIT_MODELS) $(PORT_TB_FILES) $(2) > $(3) 2>&1

# ---- transmit window ----------------------------------------------------------
# The top's testbench on the netlists of both levels, with the window
# watcher as a second top. GATE_LEVEL gives the watcher the netlist's
# escaped flat names.
WINDOW_SIM_FLAGS ?= -nospecify --threads $(TOOL_THREADS) --seed $(BENCH_SEED)

# $(1) design files, $(2) plusargs, $(3) log file
WINDOW_SIM = $(SIM_EXE) sim $(WINDOW_SIM_FLAGS) --top arakan_rbb_tb --top transmit_window $(call BENCH_DEFINE,GATE_LEVEL) \
    $(1) $(KIT_MODELS) $(BENCH_TB_FILES) tb/power/transmit_window.sv $(2) > $(3) 2>&1
