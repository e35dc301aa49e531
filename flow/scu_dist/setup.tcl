# ============================================================================
# setup.tcl : scu_dist place-and-route settings
# ============================================================================

set top_module            scu_dist

# ---------------------------------------------------------------- floorplan
set die_width             45.0
set die_height            166.0
set core_margin           0.54
set target_utilization    50.0
set macro_cells           {}
set macro_halo            2.0
set sram_strap_layer      M5
set partition_cells       {}
set clock_pin_place       middle

# ---------------------------------------------------------------- routing
set min_routing_layer     M2
set min_clock_layer       M4
set max_routing_layer     M6
set supply_pin_layer      M6

# ---------------------------------------------------------------- scan
set scan_chains           4
set scan_first_chain      0
set sync_first_stages     {*u_sync*stage1*}

# ---------------------------------------------------------------- placement
set place_density         0.70
set setup_margin          40
set spare_plan            {}

# ---------------------------------------------------------------- checks
# Edge of each port group, first match winning
set pin_sides {
  elem_bank_*  east
  probe_bank_* east
  elem_*       west
  probe_*      west
  clk          south
  rst_n        south
  test_mode    south
  scan_*       south
}
set utilization_tolerance 5.0
