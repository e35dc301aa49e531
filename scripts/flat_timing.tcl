# ============================================================================
# flat_timing.tcl : one mode and corner timed across every level
# ============================================================================

set top     $::env(FLAT_TOP)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set sdc     $::env(FLAT_SDC)
set runs    $::env(FLAT_RUNS)
set reports $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# Misses that the pending list holds are shown as open and do not fail
set pending {}
if {[file exists signoff/pending]} {
  set in [open signoff/pending]
  foreach line [split [read $in] \n] {
    lappend pending [lindex $line 0]
  }
  close $in
}

# ---------------------------------------------------------------- inputs
# Each level's netlist and parasitics as the sign-off run extracted them, so
# that their names agree. The top comes first.
set netlists {}
set parasitics {}
set missing {}
foreach {level folder} $runs {
  set netlist $folder/layout/final.v
  set spef    $folder/parasitics/$corner.spef
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  lappend netlists $netlist
  dict set parasitics $level $spef
}
if {![file exists $sdc]} {
  lappend missing $sdc
}
if {[llength $missing] > 0} {
  stop "$mode $corner, no [join $missing {, no }]"
}

# ---------------------------------------------------------------- libraries
# One corner a session, so that no generated clock mixes corners. The first
# release of each view is read, as in the flow. The SRAMs have a typical view
# only, which stands at every corner.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $views 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- netlists and parasitics
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# Every copy of a partition takes its level's parasitics under its own path
read_spef [dict get $parasitics $top]
set copies {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $parasitics $cell] && $cell ne $top} {
    read_spef -path [get_full_name $inst] [dict get $parasitics $cell]
    dict lappend copies $cell [get_full_name $inst]
  }
}
foreach {level folder} $runs {
  if {$level ne $top && ![dict exists $copies $level]} {
    stop "$mode $corner, $top holds no instance of $level"
  }
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partitions' constraints give the SRAMs twice the derate, since they have
# a typical view only; the top's constraints cannot name them.
set srams [get_lib_cells -quiet */fakeregfile_*]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late  -cell_delay 1.10 $srams
}

# ---------------------------------------------------------------- timing
file mkdir $reports
set base $reports/${mode}_$corner
report_parasitic_annotation -report_unannotated > $base.annotation.rpt
check_setup -verbose > $base.check_setup.rpt
report_checks -path_delay max -group_path_count 5 -digits 4 > $base.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 4 > $base.hold.rpt

# Drivers without parasitics count only where their net has a load: adders'
# unused carry outputs and unread ports have none.
set in [open $base.annotation.rpt]
set unannotated 0
foreach line [split [read $in] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
close $in

# The timer's figures are in the libraries' unit
set setup_wns  [expr {[sta::time_ui_sta [sta::worst_slack -max]] * 1e9}]
set setup_tns  [expr {[sta::time_ui_sta [sta::total_negative_slack -max]] * 1e9}]
set hold_wns   [expr {[sta::time_ui_sta [sta::worst_slack -min]] * 1e9}]
set hold_tns   [expr {[sta::time_ui_sta [sta::total_negative_slack -min]] * 1e9}]
set cells      [llength [get_cells -hierarchical *]]
set copy_count [llength [concat {*}[dict values $copies]]]

# ---------------------------------------------------------------- verdict
set failed 0
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set item flat-timing/$check/$mode/$corner
  if {$wns >= 0} {
    set verdict PASS
  } elseif {$item in $pending} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-5s %-6s %-5s %-2s  WNS %8.4f ns  TNS %9.4f ns" $verdict $check $mode $corner $wns $tns]
}
if {$unannotated > 0} {
  puts "FAIL  parasitics $mode $corner  $unannotated loaded drivers without parasitics, listed in $base.annotation.rpt"
  incr failed
}
puts "FLAT $mode $corner: $cells cells, $copy_count partition copies, reports in $base.*"
if {$failed > 0} {
  puts "FLAT TIMING FAIL: $mode $corner, $failed checks"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
