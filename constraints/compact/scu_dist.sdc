# ============================================================================
# scu_dist.sdc : compact distribution partition at 900 MHz, scan left free
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1111.1

source [file join [file dirname [info script]] .. scu_dist.sdc]

# ---------------------------------------------------------------- port budgets
source [file join [file dirname [info script]] scu_dist_ports.sdc]
