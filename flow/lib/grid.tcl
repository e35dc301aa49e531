# ============================================================================
# grid.tcl : partition power grid, M1 to M6
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 with M2 followpins, M5 straps upright and M6 straps across; the
# M6 straps are the block's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- SRAMs
# Their supply pins run along their length on M4. Upright, M5 straps at a
# finer pitch cross them; turned, the core's M6 straps cross them and join
# them through stacked vias.
# The grid stops 1 um from a macro, inside its 2 um halo, so that the rails of
# the rows beside it still meet a strap.
if {[llength $macro_cells] > 0} {
  define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 1.0
  if {$sram_strap_layer eq "M5"} {
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
  } else {
    add_pdn_connect -grid sram -layers {M4 M6}
  }
}

pdngen
