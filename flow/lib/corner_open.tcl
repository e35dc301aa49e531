# ============================================================================
# corner_open.tcl : final netlist and parasitics at one corner
# ============================================================================

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set layout     $::env(LAYOUT_DIR)
set parasitics $::env(PARASITICS)
set platform   $::env(FLOW_HOME)/platforms/asap7

source flow/$level/setup.tcl

# ---------------------------------------------------------------- libraries
# One corner a session, since the timer mixes corners when several are
# loaded. The first release of each view is read, as in the flow, and the
# SRAM's typical view stands at every corner. At the top the partitions are
# macros, timed by the views written from their own final layouts.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    set view [lindex $views 0]

    # The kit's clock gates stop the rising edge in scan shift, so the
    # sequential views come from copies whose gates pass it, as in sign-off.
    if {$group eq "SEQ"} {
      set view $::env(TIMER_LIBERTY)/[file tail $view]
    }
    read_liberty $view
  }
}
# The register files are those that the final netlist holds, since a
# derivative's bank may hold another than the level's settings name.
set netlist_file [open $layout/$level.v]
set register_files [lsort -unique [regexp -all -inline {\mfakeregfile_\w+} [read $netlist_file]]]
close $netlist_file
foreach macro $register_files {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $partition_cells {
  read_liberty $::env(PARTITION_BUILD)/$partition/views/${partition}_$corner.lib
}

# ---------------------------------------------------------------- netlist and parasitics
# Sign-off's extraction of this corner, which adds the via resistance that
# the flow's own extraction leaves out
read_verilog $layout/$level.v
link_design $top_module
read_spef $parasitics
