# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# gatesyn tools/synth.tcl TOP OUT_DIR SDC [PARAMETER=VALUE ..] -- RTL files
set split [lsearch -exact $argv --]
lassign [lrange $argv 0 2] top out_dir sdc_file
set parameters [lrange $argv 3 [expr {$split - 1}]]
set rtl_files  [lrange $argv [expr {$split + 1}] end]

set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $pdk/sg13g2_sram
set srams    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set partition_view [expr {[info exists ::env(PARTITION_VIEW)] ? $::env(PARTITION_VIEW) : ""}]

set_thread_count 4

# ---- libraries ------------------------------------------------------------
# The slow corner sets the units, so it comes first. Macros follow.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {$partition_view ne ""} {
    read_liberty $partition_view
}

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}

# ---- cells ----------------------------------------------------------------
# No latches, three-state drivers or delay lines. The clock gates come only
# from the RTL's wrapper, and dfrbp_2 is left out as in the platform.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
              sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*}

# ---- registers ------------------------------------------------------------
# Registers keep their names and polarity, so that sign-off's comparison
# with the RTL pairs every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---- design ---------------------------------------------------------------
if {$top eq "rx_port"} {
    set_reset_inputs core_rst_n
} else {
    set_reset_inputs {core_rst_n hresetn}
}

set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
# The top keeps each partition as an instance of its hardened block.
if {$top ne "rx_port"} {
    lappend read_options -blackbox rx_port
}
read_rtl {*}$read_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# ---- synthesis ------------------------------------------------------------
file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
