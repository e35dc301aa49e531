# ============================================================================
# spares_compact_bad_cluster_moved.sed : compact bank west clusters moved east
# ============================================================================
# level: scu_bank
# fails: scu_bank_compact_reach
# The three clusters of the west column (0, 9 and 18 of the 9x3 grid) are
# taken to the north-east corner, which leaves the cells along the west edge
# more than 30 um from any cluster.
s/^\( *- spare_\(00\|09\|18\)_[a-z0-9]* [A-Za-z0-9_]* + FIXED ( \)[0-9]* [0-9]*\( ) \)/\1150000 45000\3/
