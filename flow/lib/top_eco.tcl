# ============================================================================
# top_eco.tcl : timing ECO round on the routed top level
# ============================================================================

set ::clock_tree_built 1
source flow/lib/top_open.tcl
source flow/lib/top_checks.tcl
source flow/lib/top_clock_report.tcl
# A revision names its own settings file; the 900 MHz round reads the
# level's eco.tcl
set eco_settings flow/$level/eco.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  set eco_settings $::env(ECO_SETTINGS)
}
set eco_hold_clock_tree 1
set eco_setup_options   {-skip_last_gasp}
source $eco_settings

set base $::env(BASE_DIR)
read_db $base/$level.odb
read_constraints $sdc
set_layers
source flow/$level/clock.tcl
read_spef $base/$level.spef

set block [ord::get_db_block]

# ---------------------------------------------------------------- round figures
# Setup and hold at each corner with the test ports at their functional
# value, and hold with them at their shift value
proc round_figures {label} {
  global level tree_ports
  set figures {}
  set_case_analysis 0 [get_ports $tree_ports]
  foreach corner {SS FF} {
    lappend figures [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  unset_case_analysis [get_ports $tree_ports]
  set_case_analysis 1 [get_ports $tree_ports]
  lappend figures [format "shift hold FF %.1f ps" [sta::worst_slack -min -scene FF]]
  unset_case_analysis [get_ports $tree_ports]
  puts "$level eco $label: [join $figures {, }]"
}

proc functional_setup {} {
  global tree_ports
  set_case_analysis 0 [get_ports $tree_ports]
  set slack [sta::worst_slack -max -scene SS]
  unset_case_analysis [get_ports $tree_ports]
  return $slack
}

# Taps, fill and the partitions are no logic of the round
proc physical {inst} {
  expr {[$inst isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}}
}

# Cell name without its threshold flavour, which is all that a swap changes
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

round_figures start

# ---------------------------------------------------------------- start state
set start {}
set statuses {}
foreach inst [$block getInsts] {
  if {[physical $inst]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start]

# ---------------------------------------------------------------- frozen clock tree
# Clock buffers and gates keep their cells, and clock nets their wires. The
# buffers ahead of the partitions' clock pins are clock cells too.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend held $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isBlock]} {
      lappend held [$iterm getInst]
    }
  }
}
set held [lsort -unique $held]
if {!$eco_hold_clock_tree} {
  set held {}
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "$level eco: [llength $held] clock nets and tree cells held"

# ---------------------------------------------------------------- cells
# SLVT comes back for the ECO; the other bars of the kit file stay
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */DHLx* */DLLx*}]
set_dont_use [get_lib_cells */ICGx*DC_*]

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- setup
# The kinds of move widen step by step, threshold swaps first, and stop as
# soon as the margin is met
foreach moves $eco_setup_moves {
  if {[functional_setup] >= $eco_setup_margin} {
    break
  }
  set_case_analysis 0 [get_ports $tree_ports]
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $moves {*}$eco_setup_options
  unset_case_analysis [get_ports $tree_ports]
  round_figures "after [join $moves {, }]"
}

# ---------------------------------------------------------------- hold and limits
repair_hold_by_mode $routed_hold_margin
set misses [regexp -all -line {VIOLATED} \
  [capture report_check_types -max_slew -max_capacitance -violators]]
if {$misses > 0} {
  repair_design -slew_margin 10
  repair_hold_by_mode $routed_hold_margin
}
round_figures "after hold repair"

# ---------------------------------------------------------------- changes
# Added cells and cells of a new footprint are placed; unchanged ones are
# locked meanwhile, so that the legalizer moves only those
set swapped 0
foreach inst [$block getInsts] {
  if {[physical $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  set master [lindex [dict get $start $name] 0]
  set now [[$inst getMaster] getName]
  if {[footprint $master] eq [footprint $now]} {
    if {$master ne $now} {
      incr swapped
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

set added 0
set resized 0
set moved 0
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  if {[physical $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    incr changed
    lappend rerouted $inst
    continue
  }
  lassign [dict get $start $name] master location orient
  set is_resized [expr {$master ne [[$inst getMaster] getName]}]
  set is_moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  incr resized $is_resized
  incr moved $is_moved
  if {$is_resized || $is_moved} {
    incr changed
  }
  if {$is_moved || [footprint $master] ne [footprint [[$inst getMaster] getName]]} {
    lappend rerouted $inst
  }
}
set count 0
foreach inst [$block getInsts] {
  incr count [expr {![physical $inst]}]
}
set removed [expr {$start_count - ($count - $added)}]
incr changed $removed
set changed_pct [expr {100.0 * $changed / $start_count}]
puts [format "%s eco: %d of %d instances changed (%.2f%%): %d added, %d removed, %d resized (%d threshold swaps), %d moved" \
  $level $changed $start_count $changed_pct $added $removed $resized $swapped $moved]
if {$changed_pct > $eco_changed_pct} {
  error "the round changed $changed instances, over $eco_changed_pct% of $start_count"
}

# ---------------------------------------------------------------- routing
# Nets on new, moved or reshaped cells lose their wires and are routed
# again; the rest of the layout keeps its wires
set nets {}
foreach inst $rerouted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
puts "$level eco: [dict size $nets] nets routed again"
if {[dict size $nets] > 0} {
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}

# ---------------------------------------------------------------- fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose -report_file_name $build/reports/eco_placement.rpt
check_macros
check_supplies eco
check_top_constraints eco
check_routing eco

# ---------------------------------------------------------------- final database
foreach object $held {
  $object setDoNotTouch 0
}
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef
round_figures extracted

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[physical $inst]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "%s eco: %d SLVT cells of %d (%.2f%%)" $level $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {100.0 * $slvt / $cells > $eco_slvt_pct} {
  error "SLVT share over $eco_slvt_pct%"
}

report_clock_tree eco core_clk
report_partition_clocks eco core_clk
report_stage eco extracted
