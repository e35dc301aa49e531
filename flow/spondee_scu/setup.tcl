# ============================================================================
# setup.tcl : spondee_scu place-and-route settings
# ============================================================================

set top_module           spondee_scu

# ---------------------------------------------------------------- floorplan
# The partitions count whole, as blocks, in the target utilization, where the
# specification's 39% counts only the cells inside them
set die_width            238.0
set die_height           258.0
set core_margin          0.54
set target_utilization   79.0
set macro_cells          {}
set partition_cells      {scu_bank scu_dist}
set macro_halo           1.0
set edge_inset           4.0
set bank_channel         6.0
set dist_channel         10.0
set partition_grid       0.048
set bank_keep_out        0

# ---------------------------------------------------------------- regions
# Instance patterns of the top's own logic by place; each ring stop goes
# beside its bank, in the channel between the distribution partition and
# the banks.
set north_units          {u_axi_slave.* u_csr.* u_ring_entry.* u_ring_exit.*}
set south_units          {u_clock_divider.* u_core_reset_sync.* u_axi_reset_sync.*}
set ring_stop_units      {u_ring0.* u_ring1.* u_ring2.* u_ring3.*}
set hold_ring_stops      0
set hold_port_buffers    0

# ---------------------------------------------------------------- routing
set min_routing_layer    M2
set min_clock_layer      M4
set max_routing_layer    M7
set supply_pin_layer     M7

# ---------------------------------------------------------------- M7 reservation
# Stripes kept free for the refill buses that cross the block
set reserved_layer       M7
set reserved_width       4.8
set reserved_pitch       14.4

# ---------------------------------------------------------------- power grid
# M7 strap pairs centred in the gaps between stripes, or moved together so
# that one pair stands over the middle of the banks
set strap_pair_on_banks  0

# ---------------------------------------------------------------- scan
# The top stitches its own flops into chains 20 to 23; chains 0 to 19 pass
# through to the partitions as the RTL connects them.
set scan_chains          4
set scan_first_chain     20
set sync_first_stages    {*u_sync*stage1*}

# ---------------------------------------------------------------- placement
set place_density        0.60
set setup_margin         40
set spare_plan           {}

# ---------------------------------------------------------------- constraint checks
# Objects that check_setup reports by design, each with its reason
set expected_setup_findings {
  rst_n                             "asynchronous, bounded by a maximum delay"
  axi_rst_n                         "asynchronous, bounded by a maximum delay"
  {*_reset_sync.u_sync.stage1*/D}   "first stage behind an asynchronous reset"
  {u_bank?/elem_addr\[[67]\]}       "bank select, a constant in the distribution view"
  {axi_araddr\[[01]\]}              "unread input, listed once input delays follow the tree"
  {axi_awaddr\[[01]\]}              "unread input, listed once input delays follow the tree"
  {axi_wdata\[*\]}                  "unread input above CTRL's two bits, listed once input delays follow the tree"
  {axi_wstrb\[[123]\]}              "unread input above CTRL's byte, listed once input delays follow the tree"
}

# ---------------------------------------------------------------- checks
# Edge of each port group, first match winning
set pin_sides {
  elem_*       west
  probe_*      west
  ret_*        east
  wm_*         north
  axi_rst_n    south
  axi_*        north
  clk          south
  rst_n        south
  test_mode    south
  scan_*       south
}
set utilization_tolerance  5.0
set channel_limit          12.0
