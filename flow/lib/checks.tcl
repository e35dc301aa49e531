# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ---------------------------------------------------------------- constraints
# OpenSTA only warns about a name that matches nothing, so the warnings are
# caught here and turned into an error.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no \S+ match).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

proc check_constraints {stage} {
  global build
  tee -variable setup_log {check_setup -verbose}
  set out [open $build/reports/${stage}_check_setup.rpt w]
  puts $out $setup_log
  close $out
  if {[regexp -nocase {warning|error} [without_spare_flops $setup_log]]} {
    error "check_setup is not clean:\n$setup_log"
  }
}

# Spare flops keep their clock pin tied low until a metal change uses them,
# so check_setup lists them as unclocked. Their pins are taken out of its
# report, and a finding left with no pin goes with them.
proc without_spare_flops {setup_log} {
  set kept {}
  set finding {}
  set pins 0
  set spare_pins 0
  foreach line [concat [split $setup_log \n] [list ""]] {
    if {[regexp {^\s+spare_\d+_\w+/\w+$} $line]} {
      incr spare_pins
      continue
    }
    if {[regexp {^\s+\S} $line]} {
      lappend finding $line
      incr pins
      continue
    }
    if {$pins > 0 || $spare_pins == 0} {
      lappend kept {*}$finding
    }
    set finding [list $line]
    set pins 0
    set spare_pins 0
  }
  return [string trim [join $kept \n]]
}

# ---------------------------------------------------------------- macros
# Each macro is fixed, inside the core, on the manufacturing grid, clear of the
# other macros, and has no row within its halo.
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
  set halo [expr {round($macro_halo * $micron)}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
          [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
        lappend faults "row [$row getName] lies within the halo of $name"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $boxes] fixed, legal, halo $macro_halo um clear of rows"
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every cell and macro is on its net, and each net's grid is
# in one piece that reaches the block's supply pins. Cells join the rails only
# once they are legal, so earlier stages check the grid alone.
proc check_supplies {stage {legal 1}} {
  global build
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "unconnected supply pins ([llength $faults]):\n[join [lrange $faults 0 19] \n]"
  }
  set scope [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$scope -error_file $build/reports/${stage}_grid_$net.rpt
  }
  puts "supplies: every supply pin connected, VDD and VSS grids in one piece"
}

# ---------------------------------------------------------------- routing
# The router's own checker, run afresh on the wires as they stand, and the
# antenna rules. The checker's return value is not its count, so the markers
# are counted in its report.
proc check_routing {stage} {
  global build
  set report $build/reports/${stage}_drc.rpt
  file delete $report
  detailed_route -check_only -output_drc $report
  set markers 0
  if {[file exists $report]} {
    set in [open $report]
    set markers [regexp -all -line {^violation type:} [read $in]]
    close $in
  }
  if {$markers > 0} {
    error "$markers routing violations, see $report"
  }
  set antennas [check_antennas -report_file $build/reports/${stage}_antenna.rpt]
  if {$antennas > 0} {
    error "$antennas nets break antenna rules, see $build/reports/${stage}_antenna.rpt"
  }
  puts "routing: no router violation, no antenna violation"
}
