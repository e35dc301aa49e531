# ============================================================================
# top_cts.tcl : top clock tree, port buffers, repair at SS and FF
# ============================================================================

source flow/lib/top_open.tcl
source flow/lib/top_checks.tcl
source flow/lib/top_clock_report.tcl

open_stage 4_place

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- strips
# The soft blockages over the bank column and the strip west of the
# distribution partition kept the top's logic together in global placement.
# The legalizer keeps new cells out of them too, which pushed half of the
# port buffers past the ends of the distribution partition, so they go here.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# ---------------------------------------------------------------- port buffers
# Most ports run straight to a partition pin, so each port that switches gets
# a buffer of its own beside it. Setup repair would take a buffer off a late
# port path again, so these are kept from it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0 ||
      $name in $clock_ports || $name in $tree_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [regexp {^(BUF|INV|HB)} [lindex $cells 0]]} {
    if {$hold_port_buffers} {
      set_dont_touch [get_cells [[[lindex [$net getITerms] 0] getInst] getName]]
    }
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -location $location \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -location $location \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
detailed_placement
puts "$level 5_cts: $port_buffers ports buffered"

# ---------------------------------------------------------------- tree
# The partitions' clock pins are sinks with the insertion delay of their
# views; the AXI clock gate's branch is balanced with the rest.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
detailed_placement
global_connect

# ---------------------------------------------------------------- constraints behind the tree
# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# ---------------------------------------------------------------- partition clock pins
# The tree builder balances a partition on the late end of its own tree, which
# left the banks' registers about 25 ps ahead of the top's own at SS. Flat
# timing counts port budgets from the mean over every register, so the
# partitions' registers are brought to within a few ps of the top's mean by a
# buffer or two ahead of their clock pins.
foreach round {1 2} {
  set delayed 0
  foreach row [lindex [partition_clock_rows core_clk SS] 1] {
    lassign $row name early late tree_min tree_max registers offset
    if {$offset > -$partition_clock_early} {
      continue
    }
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $name/clk] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron - 1.0}]] \
      -buffer_name clkbuf_${name}_$round -net_name clknet_${name}_$round]
    set_dont_touch $buffer
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
  puts "$level 5_cts: round $round, $delayed partition clock pins delayed"
}

# ---------------------------------------------------------------- repair
set_max_fanout $tree_fanout [current_design]
repair_design
repair_setup_functional $setup_margin
repair_hold_by_mode $hold_margin
repair_design -slew_margin 10
detailed_placement
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose -report_file_name $build/reports/5_cts_placement.rpt
check_macros
check_supplies 5_cts
check_top_constraints 5_cts

write_db $build/5_cts.odb
write_def $build/5_cts.def
write_verilog $build/5_cts.v
report_cts -out_file $build/reports/5_cts_tree.rpt
report_clock_tree 5_cts core_clk
report_partition_clocks 5_cts core_clk
report_stage 5_cts
