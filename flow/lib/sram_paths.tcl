# ============================================================================
# sram_paths.tcl : SRAM paths and macro clock-gate checks
# ============================================================================

source flow/lib/open.tcl

set final $build/final
read_db $final/$level.odb
set ::clock_tree_built 1
read_constraints $sdc
source flow/$level/clock.tcl
read_spef $final/$level.spef

set report [open $build/reports/sram_paths.rpt w]
set corner [lindex $corners 0]

# ---------------------------------------------------------------- macros and their gates
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {get_full_name $cell}]]
if {[llength $macros] == 0} {
  error "no SRAM macro in $level"
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach macro $macros {
  foreach clock_pin {rclk wclk} {
    # Back through the tree's buffers to the gate or the clock port
    set pin [get_pins $macro/$clock_pin]
    set gate_cell none
    while 1 {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 0} {
        set gate_cell port
        break
      }
      set gate [get_cells -of_objects $driver]
      set gate_cell [get_property $gate ref_name]
      if {![string match BUF* $gate_cell]} {
        break
      }
      set pin [get_pins [get_full_name $gate]/A]
    }
    set slack "-"
    if {[string match ICG* $gate_cell]} {
      set paths [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max]
      set slack [worst_slack $paths]
      puts $report "# $macro/$clock_pin gate [get_full_name $gate]"
      puts $report [capture report_checks -to [get_pins [get_full_name $gate]/ENA] -path_delay max \
                      -fields {fanout cap slew} -digits 1]
    }
    puts [format "%s sram %s %s: gate %s, enable slack %s ps" $level $corner $macro/$clock_pin $gate_cell $slack]
  }

  set outputs [get_pins $macro/rdata_out*]
  set read_slack [worst_slack [find_timing_paths -through $outputs -path_delay max]]
  set inputs [concat [get_pins $macro/ren_in] [get_pins $macro/raddr_in*]]
  set address_slack [worst_slack [find_timing_paths -to $inputs -path_delay max]]
  set write_inputs [concat [get_pins $macro/wen_in] [get_pins $macro/waddr_in*] [get_pins $macro/wdata_in*]]
  set write_slack [worst_slack [find_timing_paths -to $write_inputs -path_delay max]]
  puts [format "%s sram %s %s: read data %s ps, read enable and address %s ps, write %s ps" \
    $level $corner $macro $read_slack $address_slack $write_slack]
  puts $report "# $macro read data"
  puts $report [capture report_checks -through $outputs -path_delay max -fields {fanout cap slew} -digits 1]
  puts $report "# $macro read enable and address"
  puts $report [capture report_checks -to $inputs -path_delay max -fields {fanout cap slew} -digits 1]
}
close $report
