# ============================================================================
# top_open.tcl : top settings, kit, partition views and procedures
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set netlist  $::env(NETLIST)
set sdc      $::env(SDC)
set func_sdc $::env(FUNC_SDC)
file mkdir $build/reports

source flow/$level/setup.tcl

# A derivative's settings stand beside the level's and override them
if {[info exists ::env(VARIANT)]} {
  source flow/$level/$::env(VARIANT).tcl
}

# ---------------------------------------------------------------- kit
# The shared kit setup reads the partitions' placed abstracts. The top reads
# their final views instead, written from the routed partitions, so the kit is
# read with no partitions and the views follow.
set partitions $partition_cells
set partition_cells {}
source flow/lib/kit.tcl
set partition_cells $partitions

# ---------------------------------------------------------------- partition views
# One timing view per corner, each written in a session of its own
set partition_build $::env(PARTITION_BUILD)
foreach partition $partition_cells {
  read_lef $partition_build/$partition/views/$partition.lef
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach partition $partition_cells {
    read_liberty {*}$scope $partition_build/$partition/views/${partition}_$corner.lib
  }
}

source flow/lib/checks.tcl
source flow/lib/report.tcl

# A stage's database with its constraints and wire settings
proc open_stage {stage} {
  global build level sdc
  read_db $build/$stage.odb
  read_constraints $sdc
  set_layers
  uplevel #0 source flow/$level/clock.tcl
}

# ---------------------------------------------------------------- repair by mode
# The test ports are constant in every signed-off mode: 0 in the functional
# mode, 1 in shift. Setup is repaired in the functional mode, the one timed at
# the core clock, and hold in each mode. Left free, scan_en would be timed at
# the core clock into the partitions' scan enable trees, a path that only the
# shift mode has, at a tenth of the rate.
proc repair_setup_functional {margin} {
  global tree_ports
  set_case_analysis 0 [get_ports $tree_ports]
  repair_timing -setup -setup_margin $margin
  unset_case_analysis [get_ports $tree_ports]
}

# Flat timing counts the core clock's input budgets from the mean arrival over
# every register, the partitions' included, which lies ahead of the top's own
# mean, so each pass holds those inputs longer by that offset. The shift mode
# also times the resets and the AXI4-Lite inputs from that mean, where the
# flow's constraints cut the resets' hold and time the AXI4-Lite inputs from
# axi_clk alone. The flow's input delays are put back after each pass.
proc repair_hold_by_mode {margin} {
  global tree_ports reset_ports axi_ports port_hold_offset
  set inputs [all_inputs -no_clocks]
  set others [concat $reset_ports [lmap port [get_ports $axi_ports] {get_full_name $port}]]
  set core_inputs [lmap port $inputs {expr {[get_full_name $port] in $others ? [continue] : $port}}]
  set outside [at_mean_arrival core_clk]
  foreach value {0 1} {
    set_case_analysis $value [get_ports $tree_ports]
    set held [expr {$value == 1 ? $inputs : $core_inputs}]
    if {$value == 1} {
      unset_path_exceptions -hold -from [get_ports $reset_ports]
    }
    set_input_delay {*}$outside -min [expr {-$port_hold_offset}] -add_delay $held
    repair_timing -hold -hold_margin $margin
    unset_input_delay -clock core_clk -min $held
    set_input_delay {*}$outside -min 0.0 -add_delay $core_inputs
    if {$value == 1} {
      set_false_path -hold -from [get_ports $reset_ports]
    }
    unset_case_analysis [get_ports $tree_ports]
  }
}

# Worst setup and hold slack with the test ports at their value in a mode,
# 0 for the functional mode and 1 for shift
proc mode_slacks {value} {
  global tree_ports
  set_case_analysis $value [get_ports $tree_ports]
  set slacks [list [sta::worst_slack -max] [sta::worst_slack -min]]
  unset_case_analysis [get_ports $tree_ports]
  return $slacks
}
