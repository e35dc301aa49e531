# ============================================================================
# compact_trial_4.tcl : scu_bank compact trial, tapped rows between SRAMs
# ============================================================================

# The chosen floorplan with the channel between the SRAMs widened to 18.5 um,
# enough for tapped rows, so that the data SRAM's logic can stand in it
source flow/scu_bank/compact.tcl
set sram_centre_share     0.77
set sram_channel_width    18.5
