# ============================================================================
# floorplan_top_bad_tall_die.sed : top die drawn 17.5% taller than wide
# ============================================================================
# level: spondee_scu
# fails: near-square
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;$/DIEAREA ( 0 0 ) ( \1 300800 ) ;/
