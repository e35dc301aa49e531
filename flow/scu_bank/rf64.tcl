# ============================================================================
# rf64.tcl : scu_bank settings of the split-memory derivative
# ============================================================================

# ---------------------------------------------------------------- floorplan
# 193 x 57.5 um holds the cells, taps and four 64-word macros at 48%, and
# four such banks make a square top. The macros stand upright in a row, pins
# west, next to the retire region as in the compact bank; each pin face has a
# channel of its own, and 16.6 um of rows stay east of the row for a tapped
# row piece and the retire region.
set die_width             193.0
set die_height            57.5
set target_utilization    48.0
set macro_cells           {fakeregfile_64x64}
set sram_arrangement      row
set sram_centre_share     0.75
set sram_channel_width    8.0
set clock_pin_place       west

# ---------------------------------------------------------------- placement
set place_density         0.62

# ---------------------------------------------------------------- spares
# Ten columns by three rows, about 19 um apart
set spare_plan            {--grid 10x3}

# ---------------------------------------------------------------- ECO round
# The round closes the last misses on the routed database. Its margin covers
# the step to sign-off's extraction and to the top's flat timing; moves are
# tried in this order, each set wider.
set eco_setup_margin  20.0
set eco_setup_moves   {vt_swap vt_swap,sizeup vt_swap,sizeup,buffer}
# A new layout has no bound on changed instances; the count is still reported
set eco_changed_pct   100.0
set eco_slvt_pct      25.0
