# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set level $::env(LEVEL)
set def   $::env(DEF)
source flow/$level/setup.tcl

# A derivative's settings stand beside the level's and override them
if {[info exists ::env(VARIANT)]} {
  source flow/$level/$::env(VARIANT).tcl
}
source flow/lib/pins.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}
# A derivative's top reads its partitions' final abstracts
foreach partition $partition_cells {
  if {[info exists ::env(PARTITION_BUILD)]} {
    read_lef $::env(PARTITION_BUILD)/$partition/views/$partition.lef
  } else {
    read_lef build/$partition/abstract/$partition.lef
  }
}
read_def $def

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# Misses that the pending list holds are shown as open and do not fail
set pending {}
if {[file exists signoff/pending]} {
  set in [open signoff/pending]
  foreach line [split [read $in] \n] {
    lappend pending [lindex $line 0]
  }
  close $in
}
set failed 0
proc result {item ok detail} {
  global failed level pending
  if {$ok} {
    set verdict PASS
  } elseif {"floorplan/$level/$item" in $pending} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-5s %-14s %s" $verdict $item $detail]
}

proc microns {value} {
  global micron
  format %.2f [expr {$value / $micron}]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# Nearest die edge of a box
proc edge_of {box} {
  global die
  set gaps [list \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $edge $gap]
    }
  }
  lindex $best 0
}

# ---------------------------------------------------------------- utilization
set area 0.0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isBlock]} {
    if {[$master getName] in $partition_cells} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% against %.1f%% within %.1f points" $utilization $target_utilization $utilization_tolerance]

# ---------------------------------------------------------------- keep-outs
set halo [expr {round($macro_halo * $micron)}]
set intruders {}
foreach macro $macros {
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach inst [$block getInsts] {
    if {![$inst isBlock] && [overlaps [corners [$inst getBBox]] $keepout]} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keepout]} {
      lappend intruders "row [$row getName] in the halo of [$macro getName]"
    }
  }
}
if {[llength $macros] == 0} {
  puts [format "%-5s %-14s %s" N/A keep-outs "no macros"]
} else {
  result keep-outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? [lindex $intruders 0] : "[llength $macros] macros clear by $macro_halo um"}]
}

# Every row keeps a tap, so that no short row piece beside a macro is left bare
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [corners [$inst getBBox]]
  }
}
set bare {}
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  set tapped 0
  foreach tap $taps {
    if {[overlaps $tap $box]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    lappend bare "[$row getName] ([microns [[$row getBBox] dx]] um)"
  }
}
result row-taps [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? "[llength $bare] rows without a tap, first [lindex $bare 0]" : "[llength [$block getRows]] rows, each with a tap"}]

# ---------------------------------------------------------------- macro orientation
# Every signal pin of a macro lies within 1 um of the side named in the settings
set turned {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [dict create west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    if {[dict get $gaps $macro_pin_side] > $micron} {
      lappend turned "[$macro getName] ([$macro getOrient]) has [[$iterm getMTerm] getName] away from the $macro_pin_side side"
      break
    }
  }
}
if {[llength $macros] == 0} {
  puts [format "%-5s %-14s %s" N/A macro-pins "no macros"]
} else {
  result macro-pins [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? [lindex $turned 0] : "[llength $macros] macros with pins facing $macro_pin_side"}]
}

# ---------------------------------------------------------------- pin sides
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  set edge [edge_of [$bterm getBBox]]
  if {$edge ne $wanted} {
    lappend misplaced "$name on the $edge edge, not $wanted"
  }
}
if {[llength $misplaced] > 0} {
  result pin-sides 0 "[llength $misplaced] pins, first [lindex $misplaced 0]"
} elseif {[llength $unmatched] > 0} {
  result pin-sides 0 "no edge given for [lindex $unmatched 0]"
} else {
  result pin-sides 1 "[llength [$block getBTerms]] pins on their edges"
}

# The bank's west pins and each bank group of the distribution partition's
# east pins run from north to south in the order of the bank interface
set order_faults {}
set groups {}
if {$level eq "scu_bank"} {
  lappend groups [lmap pair $bank_interface {list [lindex $pair 0] 0 [lindex $pair 2]}]
} elseif {$level eq "scu_dist"} {
  for {set k 0} {$k < 4} {incr k} {
    lappend groups [lmap pair $bank_interface {list [lindex $pair 1] $k [lindex $pair 2]}]
  }
}
set last_group_y ""
foreach group $groups {
  set last_y ""
  foreach entry $group {
    lassign $entry port k width
    foreach name [port_bits $port [expr {$k * $width}] [expr {$k * $width + $width - 1}]] {
      set y [[[$block findBTerm $name] getBBox] yMin]
      if {$last_y ne "" && $y >= $last_y} {
        lappend order_faults "$name out of order"
      }
      set last_y $y
    }
  }
}
if {[llength $groups] == 0} {
  puts [format "%-5s %-14s %s" N/A pin-order "no bank interface at this level"]
} else {
  result pin-order [expr {[llength $order_faults] == 0}] \
    [expr {[llength $order_faults] ? [lindex $order_faults 0] : "[llength $groups] bank interface groups from north to south"}]
}

# ---------------------------------------------------------------- scan chains
# Each chain is traced from scan_in through scan inputs and QN, and through any
# buffers or inverters that repair put on its nets, to scan_out.
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# A spare flop designed in keeps its scan input on its cluster's tie net and
# stays off the chains until a metal change uses it, so it is not counted.
set flops 0
set spare_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set scan_input [expr {[string match SDF* $master] ? [[$inst findITerm SI] getNet] : "NULL"}]
  if {[string match spare_* [$inst getName]] && $scan_input ne "NULL" && [string match spare_*_low [$scan_input getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain [$inst getName]
  }
}
set chain_faults {}
set lengths {}
set on_chains 0
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last ""
  while {$end eq ""} {
    set found [next_on_chain $net]
    if {[llength $found] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $found] ways on)"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "end"} {
      set end $object
    } else {
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
      if {$length > $flops} {
        lappend chain_faults "chain $chain loops"
        break
      }
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  if {$last ne ""} {
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  lappend lengths $length
  incr on_chains $length
}
if {[llength $plain] > 0} {
  lappend chain_faults "[llength $plain] flops without scan, first [lindex $plain 0]"
}
if {$on_chains != $flops} {
  lappend chain_faults "$on_chains of $flops scan flops on chains"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  lappend chain_faults "lengths $lengths are not balanced"
}
result scan-chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "$scan_chains chains of $lengths flops, all $flops flops[expr {$spare_flops ? ", $spare_flops spare flops off them" : ""}]"}]

# scan_en reaches every scan flop's SE through a tree of buffers and inverters,
# clock inverters among them, which repair may also choose
set scan_enable [$block findBTerm scan_en]
set reached 0
set widest 0
set nets [expr {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" ? {} : [list [$scan_enable getNet]]}]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result scan-enable [expr {$reached == $flops && $widest <= 64}] \
  "scan_en reaches $reached of $flops scan flops, at most $widest loads on a net of its tree"

# ---------------------------------------------------------------- routing layers
# Pins, supply wires and any routed wires stay at or below the top layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
set in [open $def]
foreach layer [lsort -unique [regexp -all -inline {(?:ROUTED|NEW) +M\d+} [read $in]]] {
  if {[[$tech findLayer [lindex $layer end]] getRoutingLevel] > $top_level} {
    lappend above "a net routed on [lindex $layer end]"
  }
}
close $in
result layers [expr {[llength $above] == 0}] \
  [expr {[llength $above] ? [lindex $above 0] : "nothing above $max_routing_layer"}]

# ---------------------------------------------------------------- top level
if {[llength $partitions] == 0} {
  puts [format "%-5s %-14s %s" N/A channels "a partition has no channels"]
  puts [format "%-5s %-14s %s" N/A m7-reserved "a partition has no M7"]
} else {
  # Gap between each pair of partitions that face each other
  set widest 0
  set widest_pair ""
  foreach a $partitions {
    foreach b $partitions {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      set gap_x [expr {max([$boxb xMin] - [$boxa xMax], [$boxa xMin] - [$boxb xMax])}]
      set gap_y [expr {max([$boxb yMin] - [$boxa yMax], [$boxa yMin] - [$boxb yMax])}]
      if {($gap_x >= 0) == ($gap_y >= 0)} {
        continue
      }
      set gap [expr {max($gap_x, $gap_y)}]
      set blocked 0
      foreach c $partitions {
        if {$c ne $a && $c ne $b} {
          set boxc [$c getBBox]
          if {($gap_x >= 0 && [$boxc xMin] >= min([$boxa xMax], [$boxb xMax]) && [$boxc xMax] <= max([$boxa xMin], [$boxb xMin])) ||
              ($gap_y >= 0 && [$boxc yMin] >= min([$boxa yMax], [$boxb yMax]) && [$boxc yMax] <= max([$boxa yMin], [$boxb yMin]))} {
            set blocked 1
          }
        }
      }
      if {!$blocked && $gap > $widest} {
        set widest $gap
        set widest_pair "[$a getName] and [$b getName]"
      }
    }
  }
  result channels [expr {$widest <= round($channel_limit * $micron)}] \
    "widest channel [microns $widest] um, between $widest_pair, limit $channel_limit um"

  # Reserved stripes: routing obstructions of the settings' width and pitch,
  # die high, a third of the die's width together
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
      lappend stripes [list [$box xMin] [$box getDX] [$box yMin] [$box yMax]]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  set covered 0
  set pitches {}
  set full 1
  set previous ""
  foreach stripe $stripes {
    lassign $stripe x width y0 y1
    incr covered $width
    if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
      set full 0
    }
    if {$previous ne ""} {
      lappend pitches [expr {$x - $previous}]
    }
    set previous $x
  }
  set share [expr {[llength $stripes] ? 100.0 * $covered / [$die dx] : 0.0}]
  set pitch [expr {round($reserved_pitch * $micron)}]
  set width [expr {round($reserved_width * $micron)}]
  set even [expr {[llength $pitches] > 0 && [tcl::mathfunc::max {*}$pitches] <= $pitch + 1 && [tcl::mathfunc::min {*}$pitches] >= $pitch - 1}]
  set wide [expr {[llength $stripes] > 0 && [tcl::mathfunc::min {*}[lmap stripe $stripes {lindex $stripe 1}]] >= $width}]
  result m7-reserved [expr {$share >= 100.0 / 3.0 - 0.1 && $even && $wide && $full}] \
    [format "%d stripes over %.1f%% of the width, %s, %s, %s" [llength $stripes] $share \
      [expr {$even ? "$reserved_pitch um apart" : "not $reserved_pitch um apart"}] \
      [expr {$wide ? "$reserved_width um wide" : "narrower than $reserved_width um"}] \
      [expr {$full ? "die high" : "short of the die"}]]
}

# ---------------------------------------------------------------- verdict
if {$failed > 0} {
  puts "FLOORPLAN CHECK FAIL: $level, $failed items"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level"
