# ============================================================================
# scu_bank.func.sdc : bank partition at 1.0 GHz, functional mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1000.0

source [file join [file dirname [info script]] .. scu_bank.func.sdc]
