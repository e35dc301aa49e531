# ============================================================================
# scu_dist_ports.sdc : distribution port budgets re-split at 1.0 GHz
# ============================================================================

# ---------------------------------------------------------------- lane valids
# Each lane valid enables the lane's two clock gates, and a gate near the
# root of the tree takes its enable about 125 ps ahead of the registers. The
# top reaches these pins with over 200 ps to spare at 1.0 GHz, so the valids
# get 60% of the period outside in place of 70%.
set_input_delay {*}$outside -max [period_share 0.60 $core_period] [get_ports elem_valid]

# ---------------------------------------------------------------- outputs to the banks
# The element and probe buses leave the east edge into the top's buffers. A
# port reached by a long wire inside the partition gave the top's first cell
# 311 ps, 97% of the cells' 320 ps limit, so every output is held to 250 ps
# at its pin and the top's first cell stays under 90% of the limit.
set_max_transition 250 [all_outputs]
