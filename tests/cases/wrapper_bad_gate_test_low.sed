# ============================================================================
# wrapper_bad_gate_test_low.sed : split wrapper clock gates without test enable
# ============================================================================
# level: scu_bank
# fails: macro-clock
s/^\( *\.test_enable (\)test_mode),$/\11'b0),/
