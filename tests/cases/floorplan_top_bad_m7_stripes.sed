# ============================================================================
# floorplan_top_bad_m7_stripes.sed : top reserved stripes placed on M8
# ============================================================================
# level: spondee_scu
# fails: m7-reserved
s/^\( *- LAYER \)M7\( RECT \)/\1M8\2/
