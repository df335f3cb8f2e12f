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
