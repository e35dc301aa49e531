# ============================================================================
# spondee_scu.func.sdc : compact top level at 900 MHz, functional mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1111.1

source [file join [file dirname [info script]] .. spondee_scu.func.sdc]
