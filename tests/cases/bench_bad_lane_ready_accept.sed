# ============================================================================
# bench_bad_lane_ready_accept.sed : lanes counted as accepted while ready is low
# ============================================================================
# file: rtl/dist/scu_dist.sv
# fails: test=backpressure, wm_drained 129, not 130, 32 edges after wm_commit stopped there
s/^\( *assign accept_valid\[l\] = elem_valid\[l\] & \)lane_ready;$/\11'b1;/
