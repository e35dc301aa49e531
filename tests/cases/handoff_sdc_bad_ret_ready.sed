# ============================================================================
# handoff_sdc_bad_ret_ready.sed : bank retire ready budget 5 ps late
# ============================================================================
# file: base/scu_bank/scu_bank.func.SS.sdc
# fails: ret_ready
s/^\(set_input_delay *\)\([0-9.]*\)\( -clock \[get_clocks core_clk\] -max \[get_ports {ret_ready}\]\)$/\1[expr {\2 + 5.0}]\3/
