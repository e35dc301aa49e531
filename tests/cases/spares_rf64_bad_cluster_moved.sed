# ============================================================================
# spares_rf64_bad_cluster_moved.sed : split-memory bank west clusters moved east
# ============================================================================
# level: scu_bank
# fails: scu_bank_rf64_reach
# The three clusters of the west column (0, 10 and 20 of the 10x3 grid) are
# taken to the north-east corner, which leaves the cells along the west edge
# more than 30 um from any cluster.
s/^\( *- spare_\(00\|10\|20\)_[a-z0-9]* [A-Za-z0-9_]* + FIXED ( \)[0-9]* [0-9]*\( ) \)/\1180000 50000\3/
