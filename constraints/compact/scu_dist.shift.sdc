# ============================================================================
# scu_dist.shift.sdc : compact distribution partition at 900 MHz, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1111.1

source [file join [file dirname [info script]] .. scu_dist.shift.sdc]
