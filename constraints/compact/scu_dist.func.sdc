# ============================================================================
# scu_dist.func.sdc : compact distribution partition at 900 MHz, functional mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1111.1

source [file join [file dirname [info script]] .. scu_dist.func.sdc]

# ---------------------------------------------------------------- port budgets
source [file join [file dirname [info script]] scu_dist_ports.sdc]
