# ============================================================================
# top_grid.tcl : top power grid, M1 to M7
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- M7 straps
# One VDD and VSS pair in each gap between the reserved stripes, which the
# floorplan has already laid down as obstructions. The offset is reckoned as
# the pair's west edge, but the grid generator centres the first strap on it,
# so each pair sits half a strap width (0.272 um) west of the gap's middle.
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend reserved [$box xMin]
  }
}
if {[llength $reserved] < 2} {
  error "the grid needs the reserved $reserved_layer stripes first"
}
set strap_width   0.544
set strap_spacing 0.544
set gap [expr {$reserved_pitch - $reserved_width}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {([tcl::mathfunc::min {*}$reserved] - [[$block getCoreArea] xMin]) / $micron \
  + $reserved_width + ($gap - $pair) / 2.0}]

# The sign-off's drop analysis draws a partition's current at the middle of
# its supply pins, so a pair centred there feeds both rails of the banks
# alike. The pairs move together, and each must stay inside its gap.
if {$strap_pair_on_banks} {
  set bank ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scu_bank"} {
      set bank $inst
      break
    }
  }
  if {$bank eq ""} {
    error "the grid centres a strap pair on the banks, but there is no bank"
  }
  set box [$bank getBBox]
  set bank_middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron - [[$block getCoreArea] xMin] / $micron}]
  set pair_middle [expr {$strap_offset + ($strap_width + $strap_spacing) / 2.0}]
  set shift [expr {$bank_middle - $pair_middle}]
  set shift [expr {$shift - round($shift / $reserved_pitch) * $reserved_pitch}]
  if {abs($shift) > ($gap - $pair) / 2.0 - $strap_width / 2.0} {
    error [format "a strap pair over the banks' middle would leave its gap (shift %.3f um)" $shift]
  }
  set strap_offset [expr {$strap_offset + $shift}]
  puts [format "M7 strap pairs moved %.3f um to centre one on the banks' middle at x = %.3f um" \
    $shift [expr {$bank_middle + [[$block getCoreArea] xMin] / $micron}]]
}

# pdngen's default V6 arrays stand their cuts closer than the deck allows
# between M6 and M7, so those vias get an explicit cut pitch
set v6_cut_pitch 0.078

# ---------------------------------------------------------------- core grid
# Rails on M1 with M2 followpins, M5 straps upright and M6 across where the
# top has rows, and the M7 straps over everything, which are the block's
# supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ---------------------------------------------------------------- partitions
# The partitions' M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells $partition_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
