# ============================================================================
# scu_bank.shift.sdc : bank partition, scan shift mode
# ============================================================================

set_case_analysis 1 [get_ports scan_en]    ;# every chain shifts
set_case_analysis 1 [get_ports test_mode]  ;# every clock gate held open

source [file join [file dirname [info script]] scu_common.sdc]

# ---------------------------------------------------------------- scan clock
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $scan_period)}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0                                [get_clocks scan_clk]

# ---------------------------------------------------------------- memories
# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------- port budgets
set outside  [at_mean_arrival scan_clk]
set boundary [period_share 0.70 $scan_period]

set_input_delay  {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0       [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0.0       [all_outputs]
