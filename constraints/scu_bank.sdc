# ============================================================================
# scu_bank.sdc : bank partition, core clock, scan left free
# ============================================================================

source [file join [file dirname [info script]] scu_common.sdc]

# ---------------------------------------------------------------- core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period)}] [get_clocks core_clk]
set_clock_uncertainty -hold  8.0                                [get_clocks core_clk]

# ---------------------------------------------------------------- memories
# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------- port budgets
# Every port but ret_ready is registered at the boundary, with 70% outside.
set outside  [at_mean_arrival core_clk]
set boundary [period_share 0.70 $core_period]

# Elements and oldest held sequence, entry credit
set elem_in [get_ports -filter "direction == input" elem_*]
set_input_delay  {*}$outside -max $boundary $elem_in
set_input_delay  {*}$outside -min 0.0       $elem_in
set_output_delay {*}$outside -max $boundary [get_ports elem_credit]
set_output_delay {*}$outside -min 0.0       [get_ports elem_credit]

# Probes and responses
set probe_in  [get_ports -filter "direction == input"  probe_*]
set probe_out [get_ports -filter "direction == output" probe_*]
set_input_delay  {*}$outside -max $boundary $probe_in
set_input_delay  {*}$outside -min 0.0       $probe_in
set_output_delay {*}$outside -max $boundary $probe_out
set_output_delay {*}$outside -min 0.0       $probe_out

# Retire port
set ret_out [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$outside -max $boundary $ret_out
set_output_delay {*}$outside -min 0.0       $ret_out

# ret_ready enables the retire output register with no flop of its own. The
# top leaves it 60% of the period inside, of which the wire from the east
# edge takes 5%, so 45% lies outside this partition.
set_input_delay  {*}$outside -max [period_share 0.45 $core_period] [get_ports ret_ready]
set_input_delay  {*}$outside -min 0.0                              [get_ports ret_ready]

# Watermark ring stop
set wm_in [get_ports -filter "direction == input" wm_*]
set_input_delay  {*}$outside -max $boundary $wm_in
set_input_delay  {*}$outside -min 0.0       $wm_in
set_output_delay {*}$outside -max $boundary [get_ports wm_drained]
set_output_delay {*}$outside -min 0.0       [get_ports wm_drained]

# Reset, re-timed by two flops at the boundary
set_input_delay  {*}$outside -max $boundary [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0       [get_ports rst_n]

# Scan and test
set test_in [get_ports {scan_en scan_in test_mode}]
set_input_delay  {*}$outside -max $boundary $test_in
set_input_delay  {*}$outside -min 0.0       $test_in
set_output_delay {*}$outside -max $boundary [get_ports scan_out]
set_output_delay {*}$outside -min 0.0       [get_ports scan_out]
