# ============================================================================
# wrapper_bad_select_held.sed : split wrapper read select never loaded
# ============================================================================
# level: scu_bank
# fails: read-data
s/^\( *read_select <= \)read_address\[6\];$/\1read_select;/
