# ============================================================================
# top_place.tcl : repair and legal placement of the top's own logic
# ============================================================================

source flow/lib/top_open.tcl
source flow/lib/top_report.tcl
source flow/lib/top_checks.tcl

open_stage 3_scan_stitch

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- ring stops held
# Where the settings ask for it, the ring stops' flops keep their legal
# places from inside their regions while this stage repairs and improves
# the placement around them
set held_flops {}
if {$hold_ring_stops} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      foreach pattern $ring_stop_units {
        if {[string match $pattern [$inst getName]]} {
          $inst setPlacementStatus FIRM
          lappend held_flops $inst
          break
        }
      }
    }
  }
  puts "$level 4_place: [llength $held_flops] ring stop flops held in place"
}

# Setup repair sizes cells and adds no buffers. Its buffering pass put about
# 1,800 buffers on the paths from the core reset synchronizer to the AXI4-Lite
# ready outputs, which start a core cycle before the AXI edge and cannot meet
# their output budget, and gained nothing on any other end.
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
improve_placement
global_connect

# ---------------------------------------------------------------- spare cells
if {$spare_plan ne ""} {
  source flow/lib/spare_cluster.tcl
  place_spare_clusters $spare_plan
}
foreach inst $held_flops {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- checks
check_placement -verbose -report_file_name $build/reports/4_place_placement.rpt
check_macros
check_supplies 4_place
check_top_constraints 4_place

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
report_stage 4_place

# ---------------------------------------------------------------- congestion
report_top_congestion 4_place
