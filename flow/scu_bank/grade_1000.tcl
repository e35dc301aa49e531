# ============================================================================
# grade_1000.tcl : scu_bank settings of the 1.0 GHz grade
# ============================================================================

# ---------------------------------------------------------------- setup repair
# Moves are tried in this order, each set wider
set eco_setup_margin  20.0
set eco_setup_moves   {vt_swap vt_swap,sizeup vt_swap,sizeup,buffer}

# ---------------------------------------------------------------- limits
# The grade has no bound on changed instances; the count is still reported
set eco_changed_pct   100.0
set eco_slvt_pct      25.0
