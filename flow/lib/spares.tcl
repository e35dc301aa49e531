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

# ---------------------------------------------------------------- cluster
# Kind, cell and count. The library's scan flop has no reset pin, and every
# register of the design takes its reset through the logic ahead of D, so
# a spare flop is reset the same way, through a spare NAND2 or NOR2.
set spare_cluster {
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2  NOR2xp33_ASAP7_75t_R 2
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  ao22  AO22x1_ASAP7_75t_R   1
  oa22  OA22x2_ASAP7_75t_R   1
  xor2  XOR2xp5_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R   2
}
set spare_tie TIELOx1_ASAP7_75t_R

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
# The cells of a cluster start side by side on the row of its site, and the
# legalizer takes them to the nearest free sites. Every input is tied low
# through the cluster's own tie cell, and the outputs stay open.
set spares {}
set spare_nets {}
set cluster 0
foreach site $spare_sites {
  lassign $site site_x site_y
  set name [format "spare_%02d" $cluster]
  set tie_net [odb::dbNet_create $block ${name}_low]
  $tie_net setSigType SIGNAL
  lappend spare_nets $tie_net

  set cells [list tie $spare_tie 1]
  lappend cells {*}$spare_cluster
  set x [expr {round(($site_x - 3.0) * $micron)}]
  set y [expr {round($site_y * $micron)}]
  foreach {kind master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set instance_name ${name}_$kind$index
      set inst [odb::dbInst_create $block $master $instance_name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie"} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
    }
  }
  incr cluster
}
puts "$level spares: $cluster clusters, [llength $spares] cells"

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

# Fixed, and held from every later repair
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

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
