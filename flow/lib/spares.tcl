# ============================================================================
# spares.tcl : spare cell clusters on a routed level
# ============================================================================

set ::clock_tree_built 1
if {[info exists ::env(PARTITION_BUILD)]} {
  source flow/lib/top_open.tcl
  source flow/lib/top_checks.tcl
  source flow/lib/top_clock_report.tcl
} else {
  source flow/lib/open.tcl
}
source $::env(SPARE_SITES)

set base $::env(BASE_DIR)
read_db $base/$level.odb
read_constraints $sdc
set_layers
source flow/$level/clock.tcl
read_spef $base/$level.spef

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

source flow/lib/spare_cluster.tcl

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}}
}

# Functional mode, with the test ports held at 0
proc timing_figures {label} {
  global level tree_ports
  set_case_analysis 0 [get_ports $tree_ports]
  set figures {}
  foreach corner {SS FF} {
    lappend figures [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  unset_case_analysis [get_ports $tree_ports]
  puts "$level spares $label: [join $figures {, }]"
}

timing_figures start

# ---------------------------------------------------------------- start state
# Every cell but the fill, by place and orientation
set start {}
set statuses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- clusters
set spares {}
set spare_nets {}
insert_spare_clusters $spare_sites spares spare_nets

# ---------------------------------------------------------------- legalization
# Every cell of the routed layout is locked, so that only the spares move
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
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

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells of the routed layout moved"
}

hold_spares $spares $spare_nets

# ---------------------------------------------------------------- routing
# Only the tie nets are new. The router keeps the other wires, but reroutes a
# few neighbours of a cluster where the tie wires need their tracks.
global_route -end_incremental -congestion_report_file $build/reports/spares_congestion.rpt
detailed_route -output_drc $build/reports/spares_drc.rpt -verbose 1

# ---------------------------------------------------------------- fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose -report_file_name $build/reports/spares_placement.rpt
check_macros
check_supplies spares
check_routing spares

# ---------------------------------------------------------------- final database
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef
timing_figures extracted
if {[info exists ::env(PARTITION_BUILD)]} {
  report_clock_tree spares core_clk
  report_partition_clocks spares core_clk
} else {
  read_constraints $sdc
  report_clock_tree spares core_clk
}
report_stage spares extracted
