# ============================================================================
# open.tcl : block settings, kit and flow procedures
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
source flow/lib/kit.tcl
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
# the core clock, and hold in each mode, so that neither the scan enable
# nor the clock gates' test enable is padded for checks that no mode makes.
proc repair_setup_functional {margin} {
  global tree_ports
  set_case_analysis 0 [get_ports $tree_ports]
  repair_timing -setup -setup_margin $margin
  unset_case_analysis [get_ports $tree_ports]
}

proc repair_hold_by_mode {margin} {
  global tree_ports
  foreach value {0 1} {
    set_case_analysis $value [get_ports $tree_ports]
    repair_timing -hold -hold_margin $margin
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
