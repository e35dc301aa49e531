# ============================================================================
# scu_bank.func.sdc : compact bank partition at 900 MHz, functional mode
# ============================================================================

# ---------------------------------------------------------------- core clock (ps)
set core_period 1111.1

source [file join [file dirname [info script]] .. scu_bank.func.sdc]
