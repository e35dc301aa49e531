# ============================================================================
# handoff_sdc_compare.tcl : standalone constraints timed against their source
# ============================================================================

# ---------------------------------------------------------------- one timing
# With COMPARE_SET the script is one session: one corner, the level's final
# netlist and parasitics, and one set of constraints. It prints the worst
# slacks and the worst setup and hold slack through every port.
if {[info exists ::env(COMPARE_SET)]} {
  set constraints $::env(COMPARE_SDC)
  source flow/lib/corner_open.tcl

  # The source constraints take their budgets from the clock tree, as in the
  # flow after the tree; the standalone ones must read without the sign-off
  # installation.
  if {$::env(COMPARE_SET) eq "source"} {
    set ::clock_tree_built 1
  }
  read_sdc $constraints
  if {$::env(COMPARE_SET) eq "alone" && [info commands at_mean_arrival] ne ""} {
    puts "COMPARE ERROR $constraints reads the sign-off installation"
    exit 1
  }

  # A port load set after the parasitics counts only once they are read again
  read_spef $parasitics

  puts [format "FIGURE setup %.6f" [sta::worst_slack -max]]
  puts [format "FIGURE hold %.6f" [sta::worst_slack -min]]

  # Register clock pins that miss the rising or the falling clock edge. A
  # clock gate whose view disables its rising arc leaves only the fall, and
  # every check behind it is then left out of both sets alike. Spare flops,
  # whose clock is tied off on their cluster's tie net, are no such pins.
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [string match spare_*_low [get_full_name $net]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      set reached [$paths has_next]
      $paths finish
      if {!$reached} {
        incr unclocked
        break
      }
    }
  }
  puts "FIGURE unclocked $unclocked"
  foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  puts "COMPARE DONE"
  exit 0
}

# ---------------------------------------------------------------- settings
# Each row names: level, revision, mode, corner, source constraints,
# standalone constraints, final layout folder, the partitions' build and the
# parasitics
set rows   $::env(COMPARE_ROWS)
set folder $::env(COMPARE_DIR)
set table  $::env(COMPARE_TABLE)
set run    $::env(COMPARE_RUN)
set jobs   $::env(COMPARE_JOBS)
set limit  $::env(COMPARE_LIMIT)
file mkdir $folder

# ---------------------------------------------------------------- sessions
# Two sessions a row, one for each set, at most jobs at a time. A session that
# exits with an error leaves its log and no figures.
set waiting {}
foreach row $rows {
  foreach set {source alone} {
    lappend waiting [list $row $set]
  }
}
set running {}
set status {}

# Closing a session's channel waits for it to end
proc finish_oldest {} {
  global running status
  set running [lassign $running oldest]
  lassign $oldest key channel
  dict set status $key [expr {[catch {close $channel}] ? "exit" : "ok"}]
}

foreach job $waiting {
  lassign $job row set
  lassign $row level revision mode corner source_sdc alone_sdc layout partitions parasitics
  set key "$level.$revision.$mode.$corner.$set"
  set ::env(COMPARE_SET) $set
  set ::env(COMPARE_SDC) [expr {$set eq "source" ? $source_sdc : $alone_sdc}]
  set ::env(LEVEL) $level
  set ::env(CORNER) $corner
  set ::env(LAYOUT_DIR) $layout
  set ::env(PARTITION_BUILD) $partitions
  set ::env(PARASITICS) $parasitics
  if {[llength $running] >= $jobs} {
    finish_oldest
  }
  lappend running [list $key [open "|$run [info script] >& $folder/$key.log" w]]
}
unset ::env(COMPARE_SET)
while {[llength $running] > 0} {
  finish_oldest
}

# ---------------------------------------------------------------- figures
# {setup S hold H unclocked N ports {NAME {SETUP HOLD}}} from a session's
# log, or the reason that it has none
proc figures {key} {
  global folder status
  set log $folder/$key.log
  if {[dict get $status $key] ne "ok"} {
    return -code error "$key: the session failed, log in $log"
  }
  set in [open $log]
  set text [read $in]
  close $in
  if {![regexp -line {^COMPARE DONE$} $text]} {
    return -code error "$key: the session did not finish, log in $log"
  }
  set found {ports {}}
  foreach side {setup hold} {
    if {![regexp -line "^FIGURE $side (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
      return -code error "$key: no $side slack, log in $log"
    }
    dict set found $side $value
  }
  if {![regexp -line {^FIGURE unclocked (\d+)$} $text -> count]} {
    return -code error "$key: no count of unclocked registers, log in $log"
  }
  dict set found unclocked $count
  foreach {-> name setup hold} [regexp -all -line -inline {^PORT (\S+) (\S+) (\S+)$} $text] {
    dict set found ports $name [list $setup $hold]
  }
  if {[dict size [dict get $found ports]] == 0} {
    return -code error "$key: no port slacks, log in $log"
  }
  return $found
}

# Worst difference of two port slack lists, as {ps port side}; a slack that
# only one side has counts as infinite
proc port_difference {source alone} {
  set worst {0.0 - -}
  foreach port [lsort -unique [concat [dict keys $source] [dict keys $alone]]] {
    foreach side {setup hold} index {0 1} {
      set values {}
      foreach ports [list $source $alone] {
        lappend values [expr {[dict exists $ports $port] ? [lindex [dict get $ports $port] $index] : "none"}]
      }
      lassign $values from to
      if {$from eq $to} {
        set difference 0.0
      } elseif {[string is double -strict $from] && [string is double -strict $to]
                && abs($from) < 1e30 && abs($to) < 1e30} {
        set difference [expr {abs($to - $from)}]
      } else {
        set difference Inf
      }
      if {$difference > [lindex $worst 0]} {
        set worst [list $difference $port $side]
      }
    }
  }
  return $worst
}

# ---------------------------------------------------------------- table
set format "%-12s %-8s %-6s %-6s %10s %10s %7s %10s %10s %7s %7s  %s"
set lines {}
lappend lines [format $format Level Revision Mode Corner "Setup src" "Setup alone" Diff \
  "Hold src" "Hold alone" Diff Ports Result]
lappend lines [format $format {*}[lmap width {12 8 6 6 10 10 7 10 10 7 7 6} {string repeat - $width}]]
set notes {}
set failed 0
foreach row $rows {
  lassign $row level revision mode corner
  set key "$level.$revision.$mode.$corner"
  if {[catch {
    set source [figures $key.source]
    set alone  [figures $key.alone]
  } problem]} {
    lappend lines [format $format $level $revision $mode $corner - - - - - - - FAIL]
    lappend notes $problem
    incr failed
    continue
  }
  set cells {}
  set verdict PASS
  foreach side {setup hold} {
    set difference [expr {[dict get $alone $side] - [dict get $source $side]}]
    lappend cells [format %.3f [dict get $source $side]] [format %.3f [dict get $alone $side]] \
      [format %.3f [expr {abs($difference) < 0.0005 ? 0.0 : $difference}]]
    if {abs($difference) > $limit} {
      set verdict FAIL
      lappend notes [format "%s: worst %s slack differs by %.3f ps" $key $side $difference]
    }
  }
  foreach {name figures} [list source $source alone $alone] {
    set count [dict get $figures unclocked]
    if {$count > 0} {
      set verdict FAIL
      lappend notes "$key: $count register clock pins miss a clock edge with the $name constraints"
    }
  }
  lassign [port_difference [dict get $source ports] [dict get $alone ports]] worst port side
  lappend cells [format %.3f $worst]
  if {$worst > $limit} {
    set verdict FAIL
    lappend notes [format "%s: %s slack through port %s differs by %.3f ps" $key $side $port $worst]
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend lines [format $format $level $revision $mode $corner {*}$cells $verdict]
}

set out [open $table w]
puts $out "Worst slack (ps) with the source and with the standalone constraints, and the"
puts $out "largest difference of the worst setup or hold slack through any port (Ports),"
puts $out "with sign-off's parasitics. A row fails when any difference exceeds $limit ps,"
puts $out "a figure is missing or a register clock pin misses a clock edge.\n"
puts $out [join $lines \n]
if {[llength $notes] > 0} {
  puts $out "\n[join $notes \n]"
}
close $out

set in [open $table]
puts -nonewline [read $in]
close $in
if {$failed > 0} {
  puts "HANDOFF SDC FAIL: $failed of [llength $rows] rows"
  exit 1
}
puts "HANDOFF SDC PASS: [llength $rows] rows"
