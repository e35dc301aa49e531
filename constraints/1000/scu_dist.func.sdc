# ============================================================================
# scu_dist.func.sdc : distribution partition at 1.0 GHz, functional mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1000.0

source [file join [file dirname [info script]] .. scu_dist.func.sdc]

# ---------------------------------------------------------------- port budgets
source [file join [file dirname [info script]] scu_dist_ports.sdc]
