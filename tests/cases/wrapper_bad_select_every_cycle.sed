# ============================================================================
# wrapper_bad_select_every_cycle.sed : read select loaded without a read
# ============================================================================
# level: scu_bank
# fails: read-data
s/^\( *\)if (read_enable) begin$/\1if (1'b1) begin/
