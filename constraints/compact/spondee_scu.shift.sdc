# ============================================================================
# spondee_scu.shift.sdc : compact top level at 900 MHz, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1111.1

source [file join [file dirname [info script]] .. spondee_scu.shift.sdc]
