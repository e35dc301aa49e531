# ============================================================================
# rf64.tcl : spondee_scu settings of the split-memory derivative
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Four 193 x 57.5 um banks in a column beside the released 45 x 166 um
# distribution partition, with the release's channels and edge margins: a
# 256 um square
set die_width            256.0
set die_height           256.0
set bank_keep_out        1

# ---------------------------------------------------------------- power grid
# The compact top's VSS straps stood 0.49 um from its banks' pin middle and
# its VDD straps 1.58 um, which made the VDD drop at the banks 2.6 times the
# VSS drop. One pair is centred over the banks' middle instead.
set strap_pair_on_banks  1

# ---------------------------------------------------------------- placement
# The ring stops' flops are held in their global placement while the stage
# repairs around them, as in the compact derivative.
set hold_ring_stops      1

# ---------------------------------------------------------------- clock tree
set hold_port_buffers    1

# ---------------------------------------------------------------- spares
# A spare flop keeps its clock pin tied low until a metal change uses it
set spare_plan           {--cover 5 --reach 26 --ports}
dict set expected_setup_findings {spare_*/CLK} "spare flop, clock tied low until a metal change uses it"

# ---------------------------------------------------------------- ECO round
# The round closes the last misses on the routed database
set eco_setup_margin  20.0
set eco_setup_moves   {vt_swap {vt_swap size} {vt_swap size buffer}}
# A new layout has no bound on changed instances; the count is still reported
set eco_changed_pct   100.0
set eco_slvt_pct      25.0
