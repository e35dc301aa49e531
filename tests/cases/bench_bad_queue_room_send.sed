# ============================================================================
# bench_bad_queue_room_send.sed : bank 0's queue room ignores its same-edge send
# ============================================================================
# file: rtl/dist/scu_dist_queue.sv
# fails: test=full, elem_ready 0, expected 1 with 1 group(s) buffered
s/^\( *assign room_at_least\[n\] = free_at_least\[n\] | (\)send\( & free_at_least\[n-1\]);\)$/\1((BANK == 0) ? 1'b0 : send)\2/
