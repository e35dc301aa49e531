# ============================================================================
# scu_dist_ports.sdc : compact distribution port budgets re-split
# ============================================================================

# ---------------------------------------------------------------- probe valids
# Each probe valid enables its lane's input clock gate, which sits near the
# root of the tree and takes its enable about 120 ps ahead of the registers.
# The top reaches these pins with time to spare, so the valids get 60% of the
# period outside in place of 70%.
set_input_delay {*}$outside -max [period_share 0.60 $core_period] [get_ports probe_valid]
