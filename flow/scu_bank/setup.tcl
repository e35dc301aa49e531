# ============================================================================
# setup.tcl : scu_bank place-and-route settings
# ============================================================================

set top_module            scu_bank

# ---------------------------------------------------------------- floorplan
set die_width             175.0
set die_height            58.0
set core_margin           0.54
set target_utilization    48.0
set macro_cells           {fakeregfile_128x64}
set macro_halo            2.0
set sram_strap_layer      M5
set partition_cells       {}
set retire_unit           {u_retire*}
set sram_arrangement      row
set sram_centre_share     [expr {2.0 / 3.0}]
set sram_channel_width    10.0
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
set place_density         0.62
set setup_margin          40
set spare_plan            {}

# ---------------------------------------------------------------- checks
# Edge of each port group, first match winning, and the side of the SRAMs that
# holds their pins
set pin_sides {
  elem_*       west
  probe_*      west
  wm_*         west
  ret_*        east
  clk          south
  rst_n        south
  test_mode    south
  scan_*       south
}
set macro_pin_side        west
set utilization_tolerance 5.0
