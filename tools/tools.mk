# ============================================================================
# tools.mk : synthesis, simulation and equivalence commands
# ============================================================================

BUILD ?= build

# ---- tools ----------------------------------------------------------------
SYNTH_EXE    ?= gatesyn
SIM_EXE      ?= poppy
EQCHECK_EXE  ?= eqcheck
TOOL_THREADS ?= 4

SLOW_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_SLOW_LIBS = $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                   RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)

# ---- sources --------------------------------------------------------------
RTL_COMMON = $(sort $(wildcard rtl/common/*.v))
RTL_PORT   = $(sort $(wildcard rtl/port/*.v))
RTL_TOP    = $(sort $(wildcard rtl/top/*.v))

# The top reads rx_port.v only for its ports, as the partition is a black box.
RTL_rx_port    = $(RTL_COMMON) $(RTL_PORT)
RTL_arakan_rbb = $(RTL_COMMON) rtl/port/rx_port.v $(RTL_TOP)

# ---- synthesis ------------------------------------------------------------
# Parameters of the top, as NAME=VALUE words (HYPOTHESES=24, say).
SYNTH_PARAMETERS_rx_port    ?=
SYNTH_PARAMETERS_arakan_rbb ?=

# The top's synthesis reads the partition's slow functional model once the
# layout has written it, and otherwise guesses the partition's port timing.
PARTITION_SLOW_VIEW = $(wildcard $(BUILD)/rx_port/views/rx_port_func_slow.lib)

SYNTH_NETLIST = $(BUILD)/$(1)/synth/$(1).v

define synth_rules
$(call SYNTH_NETLIST,$(1)): tools/synth.tcl $(RTL_$(1)) $(wildcard constraints/$(1)*.sdc) $(if $(filter arakan_rbb,$(1)),$(PARTITION_SLOW_VIEW))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	PARTITION_VIEW=$(if $(filter arakan_rbb,$(1)),$(PARTITION_SLOW_VIEW)) \
	    $(SYNTH_EXE) tools/synth.tcl $(1) $$(@D) constraints/$(1)_func.sdc $(SYNTH_PARAMETERS_$(1)) -- $(RTL_$(1)) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(call SYNTH_NETLIST,$(1))
endef

$(foreach level,rx_port arakan_rbb,$(eval $(call synth_rules,$(level))))

# ---- equivalence ----------------------------------------------------------
# eqcheck refuses links and inputs in its working folder, so each job runs in
# the real build folder with its inputs one folder below. The scan outputs
# leave both designs, and scan_en is held at 0.
EQUIV_CLOCKS_rx_port    = core_clk, adc_clk
EQUIV_CLOCKS_arakan_rbb = core_clk, adc_clk0, adc_clk1, adc_clk2, adc_clk3, hclk
EQUIV_BOX_arakan_rbb    = --blackbox rx_port
EQUIV_BUDGET_S         ?= 900

EQUIV_X_rx_port    = free
EQUIV_X_arakan_rbb = free

# Layout stages as STAGE:NAME of their database and netlist; CI proves the
# flow's last one.
LAYOUT_STAGES ?= place:3_place cts:4_cts route:5_route final:6_final

# $(1) level, $(2) stage, $(3) netlist, and for another design of the level
# $(4) folder, $(5) RTL files, $(6) synthesis folder
EQUIV_DIR   = $(or $(4),$(BUILD)/$(1)/equiv_$(2))
EQUIV_RTL   = $(or $(5),$(RTL_$(1)))
EQUIV_SYNTH = $(or $(6),$(BUILD)/$(1)/synth)

# The synthesis stages guide every job. Each stage file gets the box ports of
# the reference, because the partition is defined nowhere in them.
define equiv_rules
$(call EQUIV_DIR,$(1),$(2),$(3),$(4))/report.json: $(3) $(call EQUIV_RTL,$(1),$(2),$(3),$(4),$(5)) tools/eqcheck/job.yml tools/eqcheck/strip_ports.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(SYNTH_EXE) ref --top $(1) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
	    $(EQUIV_BOX_$(1)) --remove-port scan_out --findings $$(@D)/in/ref.findings \
	    -o $$(@D)/in/ref.v $(call EQUIV_RTL,$(1),$(2),$(3),$(4),$(5)) > $$(@D)/ref.log 2>&1
	tclsh tools/eqcheck/strip_ports.tcl $(3) $$(@D)/in/net.v $(1) scan_out > $$(@D)/strip.log 2>&1
	cp -r $(call EQUIV_SYNTH,$(1),$(2),$(3),$(4),$(5),$(6))/stages $$(@D)/in/stages
	for stage in $$(@D)/in/stages/*.v; do cat $$(@D)/in/ref.v.boxes >> $$$$stage; done
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|' \
	    -e 's|@LIBS@|$(SLOW_LIB), $(subst $(space),$(comma)$(space),$(strip $(SRAM_SLOW_LIBS)))|' \
	    -e 's|@X@|$(EQUIV_X_$(1))|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e '/^#/d' tools/eqcheck/job.yml > $$(@D)/job.yml
	cd $$$$(realpath $$(@D)) && $(EQCHECK_EXE) --config job.yml > eqcheck.log 2>&1; \
	    status=$$$$?; tail -5 eqcheck.log; exit $$$$status

.PHONY: equiv-$(2)-$(1)
equiv-$(2)-$(1): $(call EQUIV_DIR,$(1),$(2),$(3),$(4))/report.json
endef

comma := ,
empty :=
space := $(empty) $(empty)
$(foreach level,rx_port arakan_rbb, \
    $(eval $(call equiv_rules,$(level),synth,$(call SYNTH_NETLIST,$(level)))) \
    $(foreach stage,$(LAYOUT_STAGES), \
        $(eval $(call equiv_rules,$(level),$(word 1,$(subst :, ,$(stage))),$(BUILD)/$(level)/$(subst :,/,$(stage)).v))))

.PHONY: $(foreach stage,synth $(LAYOUT_STAGES),equiv-$(word 1,$(subst :, ,$(stage))))
$(foreach stage,synth $(LAYOUT_STAGES),$(eval equiv-$(word 1,$(subst :, ,$(stage))): \
    $(foreach level,rx_port arakan_rbb,equiv-$(word 1,$(subst :, ,$(stage)))-$(level))))

# ---- simulation -----------------------------------------------------------
# One run of the top's testbench: make bench BENCH_ARGS='+test=workload'.
BENCH_ARGS ?= +test=workload
BENCH_SEED ?= 1
KIT_MODELS  = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
                sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach sram,1P_512x32 1P_512x64 2P_512x32,sg13g2_sram/verilog/RM_IHPSG13_$(sram)_c2_bm_bist.v))
BENCH_FILES = $(RTL_COMMON) $(RTL_PORT) $(RTL_TOP) $(KIT_MODELS) \
              $(sort $(wildcard tb/model/*.sv tb/agents/*.sv)) tb/arakan_rbb_tb.sv

.PHONY: bench
bench:
	$(SIM_EXE) sim $(BENCH_FILES) --top arakan_rbb_tb --seed $(BENCH_SEED) $(BENCH_ARGS)
