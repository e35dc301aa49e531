# ============================================================================
# cts.tcl : clock tree, timing repair at SS and FF
# ============================================================================

source flow/lib/open.tcl

open_stage 4_place

set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers
# Each port that switches meets a buffer and no logic. Placement leaves the
# ports that drive or are driven by logic and flops at once, which get one
# here, ahead of the repairs. Setup repair would take a buffer off a late
# port path again, so these are kept from it.
set port_buffer BUFx2_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0 ||
      [$bterm getName] in $clock_ports || [$bterm getName] in $tree_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [regexp {^(BUF|INV|HB)} [lindex $cells 0]]} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets $name] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "$level 5_cts: $port_buffers ports buffered"

# ---------------------------------------------------------------- SRAM clock pins
# Taken off the clock here and joined to the register tree once it is built.
# A pin behind a clock gate of its own stays there, and the tree reaches it
# through the gate.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [llength $clock_macro_pins] == 0} {
    continue
  }
  set pins {}
  foreach name $clock_macro_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no clock pin $name on a net"
    }
    if {[[$iterm getNet] getBTermCount] == 0} {
      continue
    }
    set root [[$iterm getNet] getName]
    $iterm disconnect
    lappend pins $iterm
  }
  if {[llength $pins] > 0} {
    lappend macro_clocks [list $inst $root $pins]
  }
}

# ---------------------------------------------------------------- tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

# ---------------------------------------------------------------- SRAMs on the register tree
# Each SRAM's clock pins load a leaf as much as 50 flops would, so they get a
# buffer of their own beside the nearest leaf buffer, driven from the same
# net. A leaf is a buffer output, reached from the clock through buffers
# alone, that drives flops; a branch behind a clock gate is no place for them.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match SDF* $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

set micron [$block getDbUnitsPerMicron]
set index 0
foreach entry $macro_clocks {
  lassign $entry macro root pins
  set leaves [register_leaves [$block findNet $root]]
  if {[llength $leaves] == 0} {
    error "the tree on $root has no leaf that drives flops"
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [[net_driver $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Same cell and parent net as that leaf, placed just outside the halo
  set leaf_buffer [[net_driver $nearest] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_${index}_$root]
  set net [odb::dbNet_create $block clknet_macro_${index}_$root]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x - round(($macro_halo + 1.0) * $micron)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock pins of %s on %s, beside leaf %s, %.1f um from the pins" \
    [$macro getName] [$buffer getName] [$nearest getName] [expr {$best / double($micron)}]]
  incr index
}
detailed_placement
global_connect

# ---------------------------------------------------------------- constraints behind the tree
# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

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
check_constraints 5_cts

write_db $build/5_cts.odb
write_def $build/5_cts.def
write_verilog $build/5_cts.v
report_cts -out_file $build/reports/5_cts_tree.rpt
report_clock_tree 5_cts core_clk
report_stage 5_cts
