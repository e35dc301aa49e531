# ============================================================================
# compact_trial_2.tcl : scu_bank compact trial, SRAMs turned
# ============================================================================

# Tag SRAM along the north edge facing south, data SRAM along the south edge
# facing north, both two thirds of the way east; their M4 supply pins then
# run upright and are joined from the core's M6 straps
source flow/scu_bank/compact.tcl
set sram_arrangement      turned
set sram_centre_share     [expr {2.0 / 3.0}]
set sram_strap_layer      M6
