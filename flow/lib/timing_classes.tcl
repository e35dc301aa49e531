# ============================================================================
# timing_classes.tcl : failing endpoints of a layout by path class
# ============================================================================

set ::clock_tree_built 1
if {[info exists ::env(PARTITION_BUILD)]} {
  source flow/lib/top_open.tcl
} else {
  source flow/lib/open.tcl
}

# One mode a session, since constraints read later in a session keep the
# exceptions of those read before
set database $::env(DATABASE)
set spef     $::env(SPEF)
set report   $::env(REPORT)
set mode     $::env(MODE)
set mode_sdc [string map [list .func.sdc .$mode.sdc] $func_sdc]
read_db $database
read_constraints $mode_sdc
set_layers
source flow/$level/clock.tcl
read_spef $spef
read_constraints $mode_sdc

# ---------------------------------------------------------------- classes
# A path's class follows from its two ends, first match winning: a port, an
# SRAM pin, the bank's pick and allocation loop, the crossbar and its
# credits, a partition pin or ring stop of the top, and else the unit that
# holds the endpoint.
proc end_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z0-9_]+} $name {} name
  return $name
}

proc is_port {pin} {
  $pin is_top_level_port
}

proc path_class {start end} {
  set names [list [end_name $start] [end_name $end]]
  if {[is_port $start] || [is_port $end]} {
    return "ports"
  }
  foreach name $names {
    if {[string match *_sram.u_macro/* $name]} {
      return "SRAM address and data"
    }
  }
  foreach name $names {
    if {[string match u_pick.* $name] || [string match u_alloc.* $name] ||
        [string match u_entries.entry_in_retire* $name]} {
      return "allocator loop"
    }
  }
  foreach name $names {
    if {[string match u_xbar.* $name] || [string match u_credit.* $name]} {
      return "crossbar"
    }
  }
  foreach name $names {
    if {[regexp {^u_(bank[0-3]|dist)/} $name] || [string match u_ring* $name]} {
      return "top wires"
    }
  }
  set unit [lindex [split [end_name $end] ./] 0]
  return "other, $unit"
}

# ---------------------------------------------------------------- report
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc class_table {out mode kind} {
  set check [expr {$kind eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set total 0.0
  set classes {}
  foreach path $paths {
    set slack [$path slack]
    set class [path_class [[$path startpoint] pin] [$path pin]]
    set total [expr {$total + $slack}]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 $slack "[end_name [[$path startpoint] pin]] -> [end_name [$path pin]]"]
    }
    lassign [dict get $classes $class] count sum worst text
    dict set classes $class [list [incr count] [expr {$sum + $slack}] $worst $text]
  }
  if {$kind eq "setup"} {
    set figure [sta::worst_slack -max]
  } else {
    set figure [sta::worst_slack -min]
  }
  puts $out [format "%-6s %-5s worst %.1f ps, total %s ps, %d failing endpoints" \
    $mode $kind $figure [ps $total] [llength $paths]]
  dict for {class figures} $classes {
    lassign $figures count sum worst text
    puts $out [format "  %-26s %5d endpoints  WNS %8s ps  TNS %10s ps  worst %s" \
      $class $count [ps $worst] [ps $sum] $text]
  }
}

set corner [lindex $corners 0]
set out [open $report w]
puts $out "$level at $corner: [file tail $database] with [file tail $mode_sdc]"
foreach kind {setup hold} {
  class_table $out $mode $kind
}
close $out

set in [open $report]
puts [read $in]
close $in
