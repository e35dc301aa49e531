# ============================================================================
# handoff_sdc_bad_compact_axi_clk_en.sed : compact top divider enable 5 ps late
# ============================================================================
# file: compact/spondee_scu/spondee_scu.func.SS.sdc
# fails: axi_clk_en
s/^\(set_input_delay *\)\([0-9.]*\)\( -clock \[get_clocks core_clk\] -max \[get_ports {axi_clk_en}\]\)$/\1[expr {\2 + 5.0}]\3/
