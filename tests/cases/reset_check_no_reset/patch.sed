# The transmit valid register loses its reset value.
/^ *tx_cmd_valid <= 1'b0;/d
