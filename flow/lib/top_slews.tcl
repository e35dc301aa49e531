# ============================================================================
# top_slews.tcl : worst transitions of the top with drivers and wires
# ============================================================================

set ::clock_tree_built 1
source flow/lib/top_open.tcl

set database $::env(DATABASE)
set report   $::env(REPORT)
read_db $database
read_constraints $func_sdc
set_layers
source flow/$level/clock.tcl
read_spef $::env(SPEF)
read_constraints $func_sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- worst pin of each net
# Every signal net of the top, by the slowest transition at any of its pins,
# against that pin's limit
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set worst {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
  }
  if {$worst eq ""} {
    continue
  }
  set driver "port"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $micron}]
  }
  lappend rows [list [$net getName] {*}$worst $driver $length]
}

# ---------------------------------------------------------------- report
# The kit's default limit on every pin is 320 ps
set limit 320.0
set out [open $report w]
puts $out [format "%-34s %-34s %8s %6s %9s  %s" net "slowest pin" "slew ps" "limit" "wire um" driver]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  lassign $row net pin slew driver length
  puts $out [format "%-34s %-34s %8.1f %5.0f%% %9.1f  %s" $net $pin $slew [expr {100.0 * $slew / $limit}] $length $driver]
}
close $out

set in [open $report]
puts [read $in]
close $in
