# ============================================================================
# floorplan.tcl : spondee_scu partitions, pins, regions and M7 reservation
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

# Partition corners go on a 48 nm grid, which the partitions' M4 and M5 pin
# tracks share with the top's, so that a pin faces its partner on one track
proc on_partition_grid {value} {
  global partition_grid
  expr {round($value / $partition_grid) * $partition_grid}
}

proc microns {value} {
  global micron
  expr {$value / $micron}
}

# ---------------------------------------------------------------- partitions
set banks {}
set dists {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    scu_bank { lappend banks [list [$inst getName] $inst] }
    scu_dist { lappend dists $inst }
  }
}
if {[llength $banks] != 4 || [llength $dists] != 1} {
  error "expected four banks and one distribution partition, found [llength $banks] and [llength $dists]"
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
set dist [lindex $dists 0]

set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set dist_width  [microns [[$dist getMaster] getWidth]]
set dist_height [microns [[$dist getMaster] getHeight]]

# Banks in a column on the east edge, in slice order from the north
set bank_x [on_partition_grid [expr {$die_width - $edge_inset - $bank_width}]]
set bank_top [expr {$die_height - $edge_inset}]
foreach bank $banks {
  set y [on_partition_grid [expr {$bank_top - $bank_height}]]
  place_macro -macro_name [$bank getName] -location [list $bank_x $y] -orientation R0 -exact
  set bank_top [expr {$y - $bank_channel}]
}

# Distribution partition on the west edge, centred north to south
set dist_x [on_partition_grid $edge_inset]
set dist_y [on_partition_grid [expr {($die_height - $dist_height) / 2.0}]]
place_macro -macro_name [$dist getName] -location [list $dist_x $dist_y] -orientation R0 -exact

set channel [expr {$bank_x - $dist_x - $dist_width}]
if {abs($channel - $dist_channel) > $partition_grid} {
  error [format "the channel between the partitions is %.3f um, not %.1f um" $channel $dist_channel]
}

# ---------------------------------------------------------------- west pins
# Element lanes and probe ports face the distribution partition's west pins
set west_ports {}
foreach bterm [$block getBTerms] {
  if {[string match elem_* [$bterm getName]] || [string match probe_* [$bterm getName]]} {
    lappend west_ports [$bterm getName]
  }
}
place_facing_pins west M4 [$dist getName] $west_ports

# ---------------------------------------------------------------- east pins
# Each retire port faces its bank's east pins
set retire_ports {}
foreach bterm [$block getBTerms] {
  if {[string match ret_* [$bterm getName]]} {
    lappend retire_ports [$bterm getName]
  }
}
foreach bank $banks {
  set ports [lmap port $retire_ports {expr {[partition_pin $port [$bank getName]] ne "" ? $port : [continue]}}]
  place_facing_pins east M4 [$bank getName] $ports
}

# ---------------------------------------------------------------- north pins
# AXI4-Lite channels over the north logic, then the clock enable and the
# watermarks over the head of the ring column
set axi_pins {}
foreach port {
  axi_awvalid axi_awready axi_awaddr
  axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp
} {
  lappend axi_pins {*}[port_bits $port]
}
set column_west [expr {$dist_x + $dist_width + $macro_halo}]
set column_east [expr {$bank_x - $macro_halo}]
place_pin_row north M5 2.0 [expr {$column_west - 3.0}] $axi_pins
place_pin_row north M5 [expr {$column_west - 2.0}] [expr {$column_east - 0.5}] \
  [concat axi_clk_en [port_bits wm_commit] [port_bits wm_drained]]

# ---------------------------------------------------------------- south pins
# Partition chains face the partitions' scan pins, the four banks' side by
# side. The top's own chains take the edge between the distribution
# partition's chain pins, and clock, resets and test pins stand at the mouth
# of the channel.
set scan_ports [concat [port_bits scan_in] [port_bits scan_out]]
set index 0
foreach bank $banks {
  set ports [lmap port $scan_ports {expr {[partition_pin $port [$bank getName]] ne "" ? $port : [continue]}}]
  place_facing_pins south M5 [$bank getName] $ports [expr {($index - 1.5) * 0.4}]
  incr index
}
set ports [lmap port $scan_ports {expr {[partition_pin $port [$dist getName]] ne "" ? $port : [continue]}}]
place_facing_pins south M5 [$dist getName] $ports

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_chain + $chain}]
  set x [expr {$dist_x + ($chain + 1) * $dist_width / $scan_chains}]
  place_pin_row south M5 [expr {$x - 1.0}] [expr {$x + 1.0}] [list "scan_in\[$port\]" "scan_out\[$port\]"]
}
place_pin_row south M5 [expr {$column_west + 1.0}] [expr {$column_east - 1.0}] \
  [list rst_n axi_rst_n clk test_mode scan_en]

# ---------------------------------------------------------------- regions
# The top's own logic is placed by instance name: the AXI4-Lite slave,
# registers, counters and ring ends north of the distribution partition, the
# clock divider and reset synchronizers south of it, and each ring stop in
# the channel beside its bank. The regions steer global placement only and
# are released after it.
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
lassign $core_box core_west core_south core_east core_north
fence_units north [list $core_west [expr {$dist_y + $dist_height + $macro_halo}] $column_west $core_north] $north_units
fence_units south [list $core_west $core_south $column_west [expr {$dist_y - $macro_halo}]] $south_units
foreach bank $banks pattern $ring_stop_units {
  set box [$bank getBBox]
  fence_units "ring_[$bank getName]" [list $column_west [microns [$box yMin]] $column_east [microns [$box yMax]]] \
    [list $pattern]
}
join_logic_to_groups 16

# The channels between banks and the strips between the partitions and the
# die edges keep their rows for repair and port buffers. Soft blockages keep
# global placement from spreading the top's logic into them, away from its
# flops.
foreach box [list \
  [list $column_east $core_south $core_east $core_north] \
  [list $core_west $dist_y [expr {$dist_x - $macro_halo}] [expr {$dist_y + $dist_height}]]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $micron)}}]]
  $blockage setSoft
}

# The banks' clock, reset and scan pins can stand at the west end of their
# south edges, next to the channel between the partitions. The channels
# between banks and the strips north and south of the bank column then carry
# no net that needs a top cell. Each bank's halo then reaches across half of
# each channel beside it, and to the core's edge at the ends of the column, so
# that the rows there are cut and every top cell, later buffers too, stays
# where its spare clusters can reach it.
if {$bank_keep_out} {
  set halo [expr {round($macro_halo * $micron)}]
  set last [expr {[llength $banks] - 1}]
  set index 0
  foreach bank $banks {
    set box [$bank getBBox]
    set north [expr {$index == 0 ? [$core yMax] - [$box yMax] : round($bank_channel / 2.0 * $micron)}]
    set south [expr {$index == $last ? [$box yMin] - [$core yMin] : round($bank_channel / 2.0 * $micron)}]
    odb::dbBox_create $bank $halo $south $halo $north
    incr index
  }
}

# ---------------------------------------------------------------- M7 reservation
# Routing obstructions over the full die height, centred on the die, each
# edge half a track from the nearest M7 track so that a stripe covers whole
# tracks
set layer [$tech findLayer $reserved_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set width [expr {round($reserved_width * $micron)}]
set pitch [expr {round($reserved_pitch * $micron)}]
set die [$block getDieArea]
set stripes [expr {([$die dx] - $width) / $pitch + 1}]
set first [expr {([$die dx] - ($stripes - 1) * $pitch - $width) / 2.0}]
set first [expr {$track_origin + round(($first - $track_origin) / $track_step) * $track_step - $track_step / 2}]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set x [expr {$first + $stripe * $pitch}]
  odb::dbObstruction_create $block $layer $x [$die yMin] [expr {$x + $width}] [$die yMax]
}
puts [format "M7 reservation: %d stripes of %.1f um on a %.1f um pitch from x = %.3f um, %.1f%% of the width" \
  $stripes $reserved_width $reserved_pitch [microns $first] [expr {100.0 * $stripes * $width / [$die dx]}]]
