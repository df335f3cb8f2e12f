# ============================================================================
# rows.tcl : cut placement rows around macros
# ============================================================================

# Rows stop 10 um beside a macro and 2 um above and below it, so the band
# between a facing pair keeps its rows for the registers on the pins.
cut_rows -halo_width_x 10 -halo_width_y 2 -row_min_width 20
