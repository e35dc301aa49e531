# ============================================================================
# compact.tcl : scu_bank settings of the compact derivative
# ============================================================================

# ---------------------------------------------------------------- floorplan
# A fifth less area than the release outline at the same width class. The
# SRAM pair moves east to the retire region, so that the bulk of the entry
# logic lies west of it and little traffic has to pass the SRAMs, which
# block M1 to M4 over their full height. East of the pair there are still
# 14 um of rows, the least that takes a tap.
set die_width             160.0
set die_height            50.75
set target_utilization    60.0
set sram_centre_share     0.80
set clock_pin_place       west

# ---------------------------------------------------------------- placement
set place_density         0.74

# ---------------------------------------------------------------- spares
# Nine columns by three rows, about 18 by 17 um apart
set spare_plan            {--grid 9x3}

# ---------------------------------------------------------------- ECO round
# The round closes the last misses on the routed database. Its margin covers
# the step to sign-off's extraction and to the top's flat timing; moves are
# tried in this order, each set wider.
set eco_setup_margin  20.0
set eco_setup_moves   {vt_swap vt_swap,sizeup vt_swap,sizeup,buffer}
# A new layout has no bound on changed instances; the count is still reported
set eco_changed_pct   100.0
set eco_slvt_pct      25.0
