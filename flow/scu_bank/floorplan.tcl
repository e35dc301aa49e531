# ============================================================================
# floorplan.tcl : scu_bank SRAMs, pins and retire region
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# ---------------------------------------------------------------- SRAMs
# In a row, the tag SRAM stands west of the data SRAM, about two thirds of the
# way east. Both keep R0, so that their pins face west to the entry logic. The
# channel between them carries the data SRAM's wires and is too narrow for
# tapped rows.
#
# Turned, the tag SRAM lies along the north edge with its pins facing south
# (R90) and the data SRAM along the south edge facing north (R270), so that
# each pin face opens on to the full band of rows between them.
set sram_channel  $sram_channel_width
set sram_grid_x   0.432
set sram_grid_y   2.16
set sram_centre   [expr {$die_width * $sram_centre_share}]

set srams {}
foreach pattern {*tag* *data*} {
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort $names] {
    lappend srams [$block findInst $name]
  }
}
if {[llength $srams] != 2 && [llength $srams] != 4} {
  error "expected a tag and a data SRAM, or two halves of each, found [llength $srams]"
}
set tag_srams  [lrange $srams 0 [expr {[llength $srams] / 2 - 1}]]
set data_srams [lrange $srams [expr {[llength $srams] / 2}] end]

set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($micron)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($micron)}]
set sram_count [llength $srams]
switch $sram_arrangement {
  row {
    set row_width [expr {$sram_count * $sram_width + ($sram_count - 1) * $sram_channel}]
    set sram_x [expr {$sram_centre - $row_width / 2.0}]
    set sram_x [expr {round($sram_x / $sram_grid_x) * $sram_grid_x}]
    set sram_y [expr {round(($die_height - $sram_height) / 2.0 / $sram_grid_y) * $sram_grid_y}]
    foreach inst $srams {
      place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0 -exact
      set sram_x [expr {$sram_x + $sram_width + $sram_channel}]
      set sram_x [expr {ceil($sram_x / $sram_grid_x - 1e-6) * $sram_grid_x}]
    }
  }
  turned {
    set side_count [llength $tag_srams]
    set side_width [expr {$side_count * $sram_height + ($side_count - 1) * $sram_channel}]
    set west_x [expr {round(($sram_centre - $side_width / 2.0) / $sram_grid_x) * $sram_grid_x}]
    set north_y [expr {$die_height - $core_margin - $sram_width}]
    set north_y [expr {floor($north_y / $sram_grid_y + 1e-6) * $sram_grid_y}]
    set south_y [expr {ceil($core_margin / $sram_grid_y - 1e-6) * $sram_grid_y}]
    foreach tag $tag_srams data $data_srams {
      place_macro -macro_name [$tag getName] -location [list $west_x $north_y] -orientation R90 -exact
      place_macro -macro_name [$data getName] -location [list $west_x $south_y] -orientation R270 -exact
      set west_x [expr {$west_x + $sram_height + $sram_channel}]
      set west_x [expr {ceil($west_x / $sram_grid_x - 1e-6) * $sram_grid_x}]
    }
  }
  pairs {
    # Two halves back to back, the low one facing west and the high one
    # mirrored to face east, so that no pin face looks on to a macro
    set pair_width [expr {2 * $sram_width}]
    set sram_x [expr {$sram_centre - $pair_width - $sram_channel / 2.0}]
    set sram_x [expr {round($sram_x / $sram_grid_x) * $sram_grid_x}]
    set sram_y [expr {round(($die_height - $sram_height) / 2.0 / $sram_grid_y) * $sram_grid_y}]
    foreach pair [list $tag_srams $data_srams] {
      place_macro -macro_name [[lindex $pair 0] getName] -location [list $sram_x $sram_y] -orientation R0 -exact
      set high_x [expr {ceil(($sram_x + $sram_width) / $sram_grid_x - 1e-6) * $sram_grid_x}]
      place_macro -macro_name [[lindex $pair 1] getName] -location [list $high_x $sram_y] -orientation MY -exact
      set sram_x [expr {$high_x + $sram_width + $sram_channel}]
      set sram_x [expr {ceil($sram_x / $sram_grid_x - 1e-6) * $sram_grid_x}]
    }
  }
  default {
    error "unknown SRAM arrangement $sram_arrangement"
  }
}

# ---------------------------------------------------------------- pins
# West edge: the ring stop's watermarks at the north end, then the
# distribution partition's ports in the order of its east edge
set ring_pins [concat [port_bits wm_commit_valid] [port_bits wm_commit] [port_bits wm_drained]]
place_pin_row west M4 [expr {$die_height - 1.2}] [expr {$die_height - 4.0}] $ring_pins

set west_pins {}
foreach pair $bank_interface {
  lappend west_pins {*}[port_bits [lindex $pair 0]]
}
place_pin_row west M4 [expr {$die_height - 6.0}] 6.0 $west_pins

# East edge: the retire port, beside the retire FIFO
set retire_pins [concat [port_bits ret_valid] [port_bits ret_ready] \
                   [port_bits ret_addr] [port_bits ret_data] [port_bits ret_mask]]
place_pin_row east M4 [expr {$die_height - 8.0}] 8.0 $retire_pins

# South edge: clock, reset, test and scan
place_clock_and_scan_pins M5 $scan_chains $clock_pin_place

# ---------------------------------------------------------------- retire region
# The retire unit is fenced against the east edge, beside its port and east of
# the SRAMs, in a strip as wide as its cells need at the placement density.
set retire_cells {}
set retire_area 0.0
foreach inst [$block getInsts] {
  if {[string match $retire_unit [$inst getName]]} {
    lappend retire_cells $inst
    set master [$inst getMaster]
    set retire_area [expr {$retire_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
}
if {[llength $retire_cells] == 0} {
  error "no cell of the retire unit matches $retire_unit"
}
set retire_width [expr {$retire_area / ($place_density * [$core dy] / double($micron))}]
set retire_west [expr {[$core xMax] - round($retire_width * $micron)}]
set sram_east 0
foreach inst $srams {
  set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] + round($macro_halo * $micron))}]
}
if {$retire_west < $sram_east} {
  error "the retire unit needs [format %.1f $retire_width] um and does not fit east of the SRAMs"
}

set retire_region [odb::dbRegion_create $block retire]
odb::dbBox_create $retire_region $retire_west [$core yMin] [$core xMax] [$core yMax]
$retire_region setRegionType INCLUSIVE
set retire_group [odb::dbGroup_create $retire_region retire]
foreach inst $retire_cells {
  $retire_group addInst $inst
}
puts [format "retire region: %d cells, %.1f um2, strip %.1f um wide at the east edge" \
  [llength $retire_cells] $retire_area [expr {([$core xMax] - $retire_west) / double($micron)}]]
