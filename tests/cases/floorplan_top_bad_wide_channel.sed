# ============================================================================
# floorplan_top_bad_wide_channel.sed : distribution partition on the die edge
# ============================================================================
# level: spondee_scu
# fails: channels
# u_dist moves from its inset to the west edge itself, which widens its
# channel to the bank column past the 12 um limit.
s/^\( *- u_dist scu_dist + FIXED ( \)[0-9]* \([0-9]* ) N ;\)$/\10 \2/
