# ============================================================================
# report.tcl : figures and worst paths of a stage
# ============================================================================

# Utilization counts cells, taps and macros over the core, as sign-off does.
# Timing is read last, after the database is written, because the functional
# mode's case analysis must not reach later stages. Wires are estimated from
# the placement or the global routes, or taken as extracted.
proc report_stage {stage {wires placement}} {
  global build level target_utilization func_sdc corners
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set square [expr {double($micron) * $micron}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]

  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set fillers 0
  set macros 0
  set macro_area 0.0
  set plain_flops 0
  set scan_flops 0
  set buffers 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$inst isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match SDF* $name]} {
        incr scan_flops
      } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        incr plain_flops
      }
      if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
      }
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  # The functional mode, with scan and test held off. The flow's own
  # constraints leave scan free, which times shift paths at the core clock,
  # so their slack describes no mode and is not reported. Scan shift is timed
  # in a session of its own by sign-off, since constraints read later in one
  # session keep the exceptions of those read before.
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
  read_constraints $func_sdc
  set func_wns [sta::worst_slack -max]
  set func_tns [sta::total_negative_slack -max]
  set func_hold [sta::worst_slack -min]
  set limits [capture report_check_types -max_slew -max_capacitance -violators]
  set limit_misses [regexp -all -line {VIOLATED} $limits]
  set corner_figures {}
  if {[llength $corners] > 1} {
    foreach corner $corners {
      lappend corner_figures \
        func_wns_${corner}_ps  [format %.1f [sta::worst_slack -max -scene $corner]] \
        func_hold_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
    }
  }

  set figures [list \
    stage            $stage \
    core_um2         [format %.1f $core_area] \
    cells            $cells \
    cell_area_um2    [format %.1f $cell_area] \
    plain_flops      $plain_flops \
    scan_flops       $scan_flops \
    buffers          $buffers \
    slvt_cells       $slvt \
    taps             $taps \
    fillers          $fillers \
    macros           $macros \
    macro_area_um2   [format %.1f $macro_area] \
    utilization_pct  [format %.1f $utilization] \
    target_pct       [format %.1f $target_utilization] \
    func_wns_ps      [format %.1f $func_wns] \
    func_tns_ps      [format %.1f $func_tns] \
    func_hold_ps     [format %.1f $func_hold] \
    limit_misses     $limit_misses \
    {*}$corner_figures]
  set out [open $build/reports/$stage.rpt w]
  foreach {figure value} $figures {
    puts $out [format "%-18s %s" $figure $value]
  }
  close $out
  puts "$level $stage: [join [lmap {figure value} [lrange $figures 2 end] {string cat $figure " " $value}] {, }]"

  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $build/reports/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 1 > $build/reports/${stage}_endpoints.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $build/reports/${stage}_hold_paths.rpt
}

# Insertion delay and skew of the built tree at each corner, with the mean
# arrival at the registers that port budgets count from
proc report_clock_tree {stage clock} {
  global build level corners
  set out [open $build/reports/${stage}_clock.rpt w]
  set means {}
  foreach corner $corners {
    set several [expr {[llength $corners] > 1}]
    set scope [expr {$several ? [list -scene $corner] : {}}]
    set mean [mean_clock_arrival $clock [expr {$several ? $corner : ""}]]
    lappend means [format "%s %.1f ps" $corner $mean]
    puts $out "---- $corner"
    puts $out [format "mean latency %.1f" $mean]
    puts $out [capture report_clock_latency -clock $clock {*}$scope -digits 1]
    puts $out [capture report_clock_skew -clock $clock {*}$scope -digits 1]
  }
  close $out
  puts "$level $stage: mean $clock latency [join $means {, }]"
}

proc capture {args} {
  tee -quiet -variable text $args
  return $text
}

# Global routes for the congestion alone; the stage's database is written first
proc report_congestion {stage} {
  global build level
  set file $build/reports/${stage}_congestion.rpt
  global_route -allow_congestion -congestion_report_file $file
  set edges 0
  if {[file exists $file]} {
    set in [open $file]
    set edges [regexp -all -line {^violation type:} [read $in]]
    close $in
  }
  set out [open $build/reports/$stage.rpt a]
  puts $out [format "%-18s %s" overflow_edges $edges]
  close $out
  puts "$level $stage: $edges gcell edges over capacity in global routing"
}
