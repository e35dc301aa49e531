# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set work    $::env(SYNTH_WORK)
file mkdir $work/reports [file dirname $netlist]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# Slow corner, LVT ahead of RVT, the SRAM macro last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Platform exclusions, flops and latches with no scan twin, and every clock
# gate but the one behind scu_clock_gate
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  ICGx1_* ICGx2_ASAP7_75t_R ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_*
  ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}

# ---------------------------------------------------------------- design
# Registers keep their names and polarity, so that the scan swap and the
# sign-off RTL check can follow every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend options -define $name=1
  }
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, where the
# tree's delay cancels, so the estimate leaves the tree out.
set_layout_estimate -figures {latency 0}

# ---------------------------------------------------------------- build
synthesize -stages $work/stages

# ---------------------------------------------------------------- reports
report_results                > $work/reports/results.txt
report_cell_usage             > $work/reports/cells.txt
report_estimate -path_count 4 > $work/reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $work/reports/checks.txt

set summary [open $work/reports/summary.txt w]
foreach {kind pattern} {cells * flops DFF* clock_gates ICG* buffers BUF* inverters INV* memories fakeregfile*} {
  puts $summary [format "%-12s %8d" $kind [llength [get_cells -filter "ref_name =~ $pattern" *]]]
}
# Black boxes have no area of their own
set area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
puts $summary [format "%-12s %8.1f" area_um2 $area]
close $summary

write_netlist $netlist
