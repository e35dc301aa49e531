# ============================================================================
# compact.tcl : scu_dist settings of the compact derivative
# ============================================================================

# ---------------------------------------------------------------- floorplan
set die_height            132.8
set target_utilization    62.0

# ---------------------------------------------------------------- placement
set place_density         0.76

# ---------------------------------------------------------------- spares
# Three columns by nine rows, about 15 by 15 um apart
set spare_plan            {--grid 3x9}

# ---------------------------------------------------------------- ECO round
# The round closes the last misses on the routed database. Its margin covers
# the step to sign-off's extraction and to the top's flat timing; moves are
# tried in this order, each set wider.
set eco_setup_margin  20.0
set eco_setup_moves   {vt_swap vt_swap,sizeup vt_swap,sizeup,buffer}
# A new layout has no bound on changed instances; the count is still reported
set eco_changed_pct   100.0
set eco_slvt_pct      25.0
