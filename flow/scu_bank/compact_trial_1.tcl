# ============================================================================
# compact_trial_1.tcl : scu_bank compact trial, release SRAM places
# ============================================================================

# The release floorplan in the compact outline: the SRAM pair two thirds of
# the way east, clock and scan pins along the south edge
source flow/scu_bank/compact.tcl
set sram_centre_share     [expr {2.0 / 3.0}]
set clock_pin_place       middle
