# ============================================================================
# metal_eco.tcl : metal-only functional change with spare cells
# ============================================================================

set ::clock_tree_built 1
source flow/lib/top_open.tcl
source flow/lib/top_checks.tcl
source flow/lib/top_clock_report.tcl
source $::env(CHANGE_SETTINGS)

set base $::env(BASE_DIR)
read_db $base/$level.odb
read_constraints $sdc
set_layers
source flow/$level/clock.tcl
read_spef $base/$level.spef

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "$level change: $change_name"

# ---------------------------------------------------------------- figures
# Setup and hold at each corner with the test ports at their functional
# value, and hold with them at their shift value
proc change_figures {label} {
  global level tree_ports
  set figures {}
  set_case_analysis 0 [get_ports $tree_ports]
  foreach corner {SS FF} {
    lappend figures [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  unset_case_analysis [get_ports $tree_ports]
  set_case_analysis 1 [get_ports $tree_ports]
  lappend figures [format "shift hold FF %.1f ps" [sta::worst_slack -min -scene FF]]
  unset_case_analysis [get_ports $tree_ports]
  puts "$level change $label: [join $figures {, }]"
}

# Sinks and clock arrival range on one clock net, latest (SS) and earliest (FF)
proc leaf_figures {label net_name} {
  global level tree_ports
  set_case_analysis 0 [get_ports $tree_ports]
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  unset_case_analysis [get_ports $tree_ports]
  puts [format "%s change %s: clock net %s, %d sinks, latest arrival %.1f to %.1f ps, earliest %.1f to %.1f ps" \
    $level $label $net_name [llength $pins] [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

change_figures start
set anchor_clock [[[[ord::get_db_block] findInst $change_anchor] findITerm CLK] getNet]
leaf_figures start [$anchor_clock getName]

# ---------------------------------------------------------------- start state
# Every instance, fill and taps too, by master, place and orientation
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- spares
# A spare is free while every input is on its cluster's tie net
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set anchor [$block findInst $change_anchor]
if {$anchor eq "NULL"} {
  error "no anchor $change_anchor"
}
set chosen {}
foreach {role kind near} $change_spares {
  set place [expr {$near eq "anchor" ? $anchor : [$block findInst $near]}]
  if {$place eq "NULL"} {
    error "no instance $near to place $role by"
  }
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_$kind\\d+\$" $name] || $name in [dict values $chosen] || ![free_spare $inst]} {
      continue
    }
    if {$best eq "" || [distance $inst $place] < [distance [$block findInst $best] $place]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "no free spare $kind for $role"
  }
  dict set chosen $role $best
  puts [format "%s change: %-8s %-18s %5.1f um from %s" $level $role $best \
    [expr {double([distance [$block findInst $best] $place]) / $micron}] [$place getName]]
}

# A reference is ROLE/PIN for a spare, anchor/PIN, or INSTANCE/PIN for a
# cell of the layout
proc role_iterm {reference} {
  global chosen anchor block
  set pin [lindex [split $reference /] end]
  set role [string range $reference 0 end-[expr {[string length $pin] + 1}]]
  if {$role eq "anchor"} {
    set inst $anchor
  } elseif {[dict exists $chosen $role]} {
    set inst [$block findInst [dict get $chosen $role]]
  } else {
    set inst [$block findInst $role]
  }
  if {$inst eq "NULL"} {
    error "no instance for $reference"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $reference"
  }
  return $iterm
}

# ---------------------------------------------------------------- connections
# Spare outputs get new nets, named after their role. A net named in the
# settings must exist in the layout.
set_routing_layers -signal $change_layers -clock $change_layers
global_route -start_incremental

# Nets that lose a pin, and new nets, are routed anew. A net that only
# gains a pin keeps its wire, and the router adds the branch to it.
set changed {}
set rerouted {}
proc touch {net {loses 1}} {
  global changed rerouted
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
    if {$loses} {
      dict set rerouted [$net getName] $net
    }
  }
}

proc source_net {reference} {
  global block
  if {[string first / $reference] < 0} {
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
      error "no net $reference"
    }
    return $net
  }
  set iterm [role_iterm $reference]
  set net [$iterm getNet]
  if {[$iterm isOutputSignal] && ($net eq "NULL" || [string match spare_*_low [$net getName]])} {
    set pin [lindex [split $reference /] end]
    set role [string range $reference 0 end-[expr {[string length $pin] + 1}]]
    set net [odb::dbNet_create $block eco_b1_${role}_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

# The spares and their tie nets are held from repair since B0, and are
# released for this change alone
set held_nets {}
foreach name [dict values $chosen] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set held_nets [$net getName] $net
    }
  }
}
foreach {pin reference} $change_pins {
  set iterm [role_iterm $pin]
  set net [source_net $reference]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net [string match eco_* [$net getName]]
}
foreach {port reference} $change_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [source_net $reference]
  touch [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  touch $net [string match eco_* [$net getName]]
}

# ---------------------------------------------------------------- scan chain
# The new register joins the chain of the nearest stitched register, right
# after it: it takes that register's successor's scan input net, and the
# successor takes its output. Buffers on the old link stay ahead of it.
proc scan_successor {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Only registers on the new one's clock net are taken, so that the added
# link has no skew.
set flop [$block findInst [dict get $chosen fail]]
set flop_clock [[$flop findITerm CLK] getNet]
set nearest ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $flop || [free_spare $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]] || [[$inst findITerm CLK] getNet] ne $flop_clock} {
    continue
  }
  if {$nearest eq "" || [distance $inst $flop] < [distance $nearest $flop]} {
    if {[scan_successor $inst] ne ""} {
      set nearest $inst
    }
  }
}
set successor [scan_successor $nearest]
set link [$successor getNet]
set flop_out [[$flop findITerm QN] getNet]
touch [[$flop findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $link
$successor disconnect
$successor connect $flop_out
touch $link
touch $flop_out
puts [format "%s change: chain link %s -> %s -> %s, %.1f um apart" $level [$nearest getName] \
  [$flop getName] [[$successor getInst] getName] [expr {double([distance $nearest $flop]) / $micron}]]

dict for {name net} $held_nets {
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------- nothing placed
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name was removed"
  }
  if {$record ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "$name was resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  error "cells were added"
}

# ---------------------------------------------------------------- routing
# The changed nets alone lose their wires and are routed again. Their global
# routes keep to the settings' layers. The detailed router then runs with the
# layout's own layers, since it routes anew every net with wire above a
# lowered top layer, and it keeps to the global routes.
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$level change: [dict size $changed] nets changed: [lsort [dict keys $changed]]"
puts "$level change: [dict size $rerouted] routed anew: [lsort [dict keys $rerouted]]"
global_route -end_incremental -congestion_report_file $build/reports/change_congestion.rpt
set_layers
detailed_route -output_drc $build/reports/change_drc.rpt -verbose 1
set_layers

# ---------------------------------------------------------------- checks
# Spare flops keep their clocks tied off until a change takes them
dict set expected_setup_findings {spare_*/CLK} "spare flop, clock tied off"
check_placement -verbose -report_file_name $build/reports/change_placement.rpt
check_supplies change
check_top_constraints change
check_routing change

# ---------------------------------------------------------------- final database
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef
change_figures extracted
leaf_figures extracted [$anchor_clock getName]
report_clock_tree change core_clk
report_partition_clocks change core_clk
report_stage change extracted
