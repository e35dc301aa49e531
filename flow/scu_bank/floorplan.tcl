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
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend srams $inst
    }
  }
}
if {[llength $srams] != 2} {
  error "expected a tag and a data SRAM, found [llength $srams]"
}

set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($micron)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($micron)}]
switch $sram_arrangement {
  row {
    set sram_x [expr {$sram_centre - $sram_width - $sram_channel / 2.0}]
    set sram_x [expr {round($sram_x / $sram_grid_x) * $sram_grid_x}]
    set sram_y [expr {round(($die_height - $sram_height) / 2.0 / $sram_grid_y) * $sram_grid_y}]
    foreach inst $srams {
      place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0 -exact
      set sram_x [expr {$sram_x + $sram_width + $sram_channel}]
      set sram_x [expr {ceil($sram_x / $sram_grid_x - 1e-6) * $sram_grid_x}]
    }
  }
  turned {
    set sram_x [expr {round(($sram_centre - $sram_height / 2.0) / $sram_grid_x) * $sram_grid_x}]
    set north_y [expr {$die_height - $core_margin - $sram_width}]
    set north_y [expr {floor($north_y / $sram_grid_y + 1e-6) * $sram_grid_y}]
    set south_y [expr {ceil($core_margin / $sram_grid_y - 1e-6) * $sram_grid_y}]
    place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_x $north_y] -orientation R90 -exact
    place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_x $south_y] -orientation R270 -exact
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
set sram_east [expr {[[[lindex $srams end] getBBox] xMax] + round($macro_halo * $micron)}]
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
