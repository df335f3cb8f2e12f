# ============================================================================
# constraints.sdc : exception on a register that rx_port lacks
# ============================================================================

set_false_path -to [get_pins u_missing_unit/state_reg/D]
