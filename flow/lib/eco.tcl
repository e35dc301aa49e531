# ============================================================================
# eco.tcl : timing ECO round on a routed partition
# ============================================================================

set ::clock_tree_built 1
source flow/lib/open.tcl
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
set shift_sdc $::env(SHIFT_SDC)
read_db $base/$level.odb
read_constraints $sdc
set_layers
source flow/$level/clock.tcl
read_spef $base/$level.spef

set block [ord::get_db_block]

# ---------------------------------------------------------------- modes
# Each mode is timed with its own constraints, as sign-off times it. The
# test ports' case values are cleared first, since the flow constraints
# leave them free.
proc load_mode {file} {
  global tree_ports
  catch {unset_case_analysis [get_ports $tree_ports]}
  read_constraints $file
}

proc mode_figures {mode} {
  set figures {}
  foreach corner {SS FF} {
    lappend figures [format "%s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  return $figures
}

# Both modes, ending with the functional one loaded
proc round_figures {label} {
  global level func_sdc shift_sdc
  load_mode $shift_sdc
  set figures [mode_figures shift]
  load_mode $func_sdc
  set figures [concat [mode_figures func] $figures]
  puts "$level eco $label: [join $figures {, }]"
}

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}}
}

# Cell name without its threshold flavour, which is all that a swap changes
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# Signal nets with two pins or more and no wires
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

round_figures start
set start_unwired [unwired_nets]

# ---------------------------------------------------------------- start state
# Every logic cell and macro by master, place and orientation, against which
# the round's changes are counted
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
# Clock buffers and gates keep their cells, and clock nets their wires
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend held $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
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
# SLVT comes back for the ECO, and the kit file's other bars stay
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */DHLx* */DLLx*}]
set_dont_use [get_lib_cells */ICGx*DC_*]

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- setup
# The kinds of move widen step by step, threshold swaps first, and stop as
# soon as the margin is met. Swaps keep every cell and wire where it is.
foreach moves $eco_setup_moves {
  if {[sta::worst_slack -max -scene SS] >= $eco_setup_margin} {
    break
  }
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $moves {*}$eco_setup_options
  puts [format "%s eco after %s: func SS setup %.1f ps" $level [string map {, {, }} $moves] [sta::worst_slack -max -scene SS]]
}

# ---------------------------------------------------------------- hold and limits
# Hold is repaired only in a mode where it misses the routed margin. The
# repair also pads ends that meet the margin, which a round that keeps its
# changes few can do without.
foreach file [list $func_sdc $shift_sdc] {
  load_mode $file
  set misses [regexp -all -line {VIOLATED} \
    [capture report_check_types -max_slew -max_capacitance -violators]]
  if {$misses > 0} {
    repair_design -slew_margin 10
  }
  if {[sta::worst_slack -min] < $routed_hold_margin} {
    repair_timing -hold -hold_margin $routed_hold_margin
  }
}
round_figures "after repair"

# ---------------------------------------------------------------- changes
# Unchanged cells are locked while the legalizer runs, so that only added
# and resized cells can move. Threshold swaps keep footprint and pins, and
# need no new wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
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
set swapped 0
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
  set is_reshaped [expr {[footprint $master] ne [footprint [[$inst getMaster] getName]]}]
  incr resized $is_resized
  incr swapped [expr {$is_resized && !$is_reshaped}]
  incr moved $is_moved
  if {$is_resized || $is_moved} {
    incr changed
  }
  if {$is_moved || $is_reshaped} {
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
# again, together with the nets whose wires the repair or the global router
# has cleared. All other wires stay.
foreach inst $rerouted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set unwired [expr {[unwired_nets] - $start_unwired}]
puts "$level eco: $unwired nets routed again"
if {$unwired > 0} {
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}

# ---------------------------------------------------------------- fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ---------------------------------------------------------------- threshold mix
# The block's SLVT limit holds for each level alone, which keeps it for the
# whole block.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[physical $inst] || [$inst isBlock]} {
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

# ---------------------------------------------------------------- checks
check_placement -verbose -report_file_name $build/reports/eco_placement.rpt
check_macros
check_supplies eco
check_constraints eco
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

load_mode $sdc
report_clock_tree eco core_clk
report_stage eco extracted
