# ============================================================================
# place.tcl : repair and legal placement
# ============================================================================

source flow/lib/open.tcl

open_stage 3_scan_stitch

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
global_connect

# ---------------------------------------------------------------- spare cells
if {$spare_plan ne ""} {
  source flow/lib/spare_cluster.tcl
  place_spare_clusters $spare_plan
}

# ---------------------------------------------------------------- checks
check_placement -verbose -report_file_name $build/reports/4_place_placement.rpt
check_macros
check_supplies 4_place
check_constraints 4_place

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
report_stage 4_place

# ---------------------------------------------------------------- congestion
report_congestion 4_place
