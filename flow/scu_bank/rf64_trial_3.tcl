# ============================================================================
# rf64_trial_3.tcl : scu_bank split-memory trial, macros turned
# ============================================================================

# Tag halves along the north edge facing south, data halves along the south
# edge facing north, side by side 4 um apart; their M4 supply pins then run
# upright and are joined from the core's M6 straps
source flow/scu_bank/rf64.tcl
set sram_arrangement      turned
set sram_centre_share     0.75
set sram_channel_width    4.0
set sram_strap_layer      M6
