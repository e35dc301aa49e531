# ============================================================================
# compact.tcl : spondee_scu settings of the compact derivative
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Four 160 x 50.75 um banks in a column beside the 45 x 132.8 um distribution
# partition, with the release's channels and edge margins
set die_width            223.0
set die_height           229.0
set bank_keep_out        1

# ---------------------------------------------------------------- placement
# A ring stop's region is one bank high, and the placement improvement after
# global placement pulled a stop's drained watermark flops towards the next
# stop, past the end of its bank, so the stops' flops are held meanwhile.
set hold_ring_stops      1

# ---------------------------------------------------------------- clock tree
# A port that already drives a single buffer keeps it as its port buffer.
# Setup repair took that buffer off axi_clk_en, which left the port straight
# on the AXI clock gate, so such buffers are held from repair as well.
set hold_port_buffers    1

# ---------------------------------------------------------------- spares
# A spare flop keeps its clock pin tied low until a metal change uses it
# The fewest points of a 5 um lattice on the rows that bring every cell
# within 26 um, which leaves 4 um for the spread of a cluster's cells. The
# die's pins count as cells, since the port buffers and their hold pads are
# placed beside them after the clusters.
set spare_plan           {--cover 5 --reach 26 --ports}
dict set expected_setup_findings {spare_*/CLK} "spare flop, clock tied low until a metal change uses it"

# ---------------------------------------------------------------- ECO round
# The round closes the last misses on the routed database
set eco_setup_margin  20.0
set eco_setup_moves   {vt_swap {vt_swap size} {vt_swap size buffer}}
# A new layout has no bound on changed instances; the count is still reported
set eco_changed_pct   100.0
set eco_slvt_pct      25.0
