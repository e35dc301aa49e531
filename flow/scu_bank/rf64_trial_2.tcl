# ============================================================================
# rf64_trial_2.tcl : scu_bank split-memory trial, back-to-back pairs
# ============================================================================

# Each array's halves back to back, the low one facing west and the high one
# east, tag pair west of the data pair with a 12 um channel between them
source flow/scu_bank/rf64.tcl
set sram_arrangement      pairs
set sram_centre_share     0.78
set sram_channel_width    12.0
