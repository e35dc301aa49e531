# ============================================================================
# check_floorplan_top.tcl : placed top against its partition floorplan
# ============================================================================

set level $::env(LEVEL)
set def   $::env(DEF)
source flow/$level/setup.tcl

# A derivative's settings stand beside the level's and override them
if {[info exists ::env(VARIANT)]} {
  source flow/$level/$::env(VARIANT).tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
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
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set grid   [expr {round($partition_grid * $micron)}]
set track  [expr {round(0.05 * $micron)}]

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
  format %.3f [expr {$value / $micron}]
}

proc centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

# The pin of an instance on a net, looking through the buffers and inverters
# that repair put on it
proc instance_pin {net instance} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $instance} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && [$next getName] ni $seen} {
            lappend nets $next
          }
        }
      }
    }
  }
  return ""
}

# ---------------------------------------------------------------- partitions
set banks {}
set dist ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    scu_bank { lappend banks [list [$inst getName] $inst] }
    scu_dist { set dist $inst }
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 4 || $dist eq ""} {
  puts "FLOORPLAN CHECK FAIL: $level, expected four banks and one distribution partition"
  exit 1
}

# Banks in one column on the east edge, inset by the settings, bank 0 to the
# north and each next bank below the last, all in R0
set inset [expr {round($edge_inset * $micron)}]
set faults {}
set x [[[lindex $banks 0] getBBox] xMin]
set last_south ""
set widest 0
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box xMin] != $x} {
    lappend faults "[$bank getName] is out of the column"
  }
  if {abs([$die xMax] - [$box xMax] - $inset) > $grid} {
    lappend faults "[$bank getName] is [microns [expr {[$die xMax] - [$box xMax]}]] um from the east edge"
  }
  if {[$bank getOrient] ne "R0"} {
    lappend faults "[$bank getName] is turned [$bank getOrient]"
  }
  if {$last_south ne ""} {
    if {[$box yMax] > $last_south} {
      lappend faults "[$bank getName] is not below the bank before it"
    }
    set widest [expr {max($widest, $last_south - [$box yMax])}]
  }
  set last_south [$box yMin]
}
set north_gap [expr {[$die yMax] - [[[lindex $banks 0] getBBox] yMax]}]
set south_gap [expr {[[[lindex $banks end] getBBox] yMin] - [$die yMin]}]
foreach gap [list $north_gap $south_gap] {
  if {abs($gap - $inset) > $grid} {
    lappend faults "the column stands [microns $gap] um from the north or south edge"
  }
}
result bank-column [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "u_bank0 to u_bank3 north to south at x = [microns $x] um, channels up to [microns $widest] um"}]

# The distribution partition on the west edge, centred, its channel to the
# banks as planned
set box [$dist getBBox]
set faults {}
if {abs([$box xMin] - [$die xMin] - $inset) > $grid} {
  lappend faults "u_dist is [microns [expr {[$box xMin] - [$die xMin]}]] um from the west edge"
}
if {abs(([$box yMin] - [$die yMin]) - ([$die yMax] - [$box yMax])) > 2 * $grid} {
  lappend faults "u_dist is not centred north to south"
}
set channel [expr {$x - [$box xMax]}]
if {abs($channel - round($dist_channel * $micron)) > $grid} {
  lappend faults "the channel to the banks is [microns $channel] um, not $dist_channel um"
}
result dist-place [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "u_dist at the west edge, centred, [microns $channel] um from the banks"}]

# ---------------------------------------------------------------- facing pins
# Each element and probe port lies on the track of the distribution
# partition's pin that it feeds or is fed by, so that both edges hold one
# order, and each retire port on the track of its bank's pin, within that
# bank's span
proc facing_faults {ports instances edge} {
  global block die track
  set faults {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set side [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$side} {
      lappend faults "$name is not on the $edge edge"
      continue
    }
    set partner ""
    foreach instance $instances {
      set partner [instance_pin [$bterm getNet] $instance]
      if {$partner ne ""} {
        break
      }
    }
    if {$partner eq ""} {
      lappend faults "$name reaches no partition"
    } elseif {abs([centre_y $box] - [centre_y [$partner getBBox]]) > $track} {
      lappend faults "$name is off the track of [[$partner getInst] getName]/[[$partner getMTerm] getName]"
    } elseif {[centre_y $box] < [[[$partner getInst] getBBox] yMin] || [centre_y $box] > [[[$partner getInst] getBBox] yMax]} {
      lappend faults "$name lies beyond [[$partner getInst] getName]"
    }
  }
  return $faults
}

set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match elem_* $name] || [string match probe_* $name]} {
    lappend west $name
  } elseif {[string match ret_* $name]} {
    lappend east $name
  }
}
set faults [facing_faults $west [list $dist] west]
result west-pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] pins, first [lindex $faults 0]" : "[llength $west] element and probe pins facing u_dist"}]
set faults [facing_faults $east $banks east]
result east-pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] pins, first [lindex $faults 0]" : "[llength $east] retire pins facing their banks in slice order"}]

# ---------------------------------------------------------------- M7 straps
# Supply straps on the reserved layer stay between the stripes, every gap
# holds a strap of each net, and each partition's M6 pins reach them by vias
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set faults {}
set gaps {}
for {set index 0} {$index + 1 < [llength $stripes]} {incr index} {
  lappend gaps [list [lindex $stripes $index 1] [lindex $stripes [expr {$index + 1}] 0] {}]
}
set joins {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  if {$net eq "NULL"} {
    lappend faults "a supply net is missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq $reserved_layer} {
          set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          foreach partition [concat $banks [list $dist]] {
            set box [$partition getBBox]
            if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
              dict lappend joins [$partition getName] [$net getName]
            }
          }
        }
        continue
      }
      if {[[$sbox getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      foreach stripe $stripes {
        lassign $stripe x0 x1
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0} {
          lappend faults "[$net getName] strap at x = [microns [$sbox xMin]] um lies in a reserved stripe"
        }
      }
      set gaps [lmap gap $gaps {
        lassign $gap x0 x1 nets
        if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1} {
          lappend nets [$net getName]
        }
        list $x0 $x1 $nets
      }]
    }
  }
}
foreach gap $gaps {
  lassign $gap x0 x1 nets
  foreach name {VDD VSS} {
    if {$name ni $nets} {
      lappend faults "no $name strap between x = [microns $x0] and [microns $x1] um"
    }
  }
}
foreach partition [concat $banks [list $dist]] {
  foreach name {VDD VSS} {
    if {![dict exists $joins [$partition getName]] || $name ni [dict get $joins [$partition getName]]} {
      lappend faults "[$partition getName] has no $name via from $reserved_layer"
    }
  }
}
result m7-straps [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "VDD and VSS in each of [llength $gaps] gaps, joined to all five partitions"}]

# ---------------------------------------------------------------- unit places
# The flops of each unit lie where the floorplan puts them: north or south of
# the distribution partition, or each ring stop beside its bank, within a
# channel's width of its west edge
set dist_box [$dist getBBox]
set faults {}
set counted 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] fx fy
  foreach pattern $north_units {
    if {[string match $pattern $name]} {
      incr counted
      if {$fy < [$dist_box yMax] || $fx >= $x} {
        lappend faults "$name is not north of u_dist"
      }
    }
  }
  foreach pattern $south_units {
    if {[string match $pattern $name]} {
      incr counted
      if {$fy > [$dist_box yMin] || $fx >= $x} {
        lappend faults "$name is not south of u_dist"
      }
    }
  }
  foreach pattern $ring_stop_units bank $banks {
    if {[string match $pattern $name]} {
      incr counted
      set box [$bank getBBox]
      if {$fx < $x - round($channel_limit * $micron) || $fx >= $x || $fy < [$box yMin] - $inset || $fy > [$box yMax] + $inset} {
        lappend faults "$name is not beside [$bank getName]"
      }
    }
  }
}
result unit-places [expr {[llength $faults] == 0 && $counted > 0}] \
  [expr {[llength $faults] ? "[llength $faults] flops, first [lindex $faults 0]" : "$counted flops of the named units in their places"}]

# ---------------------------------------------------------------- own rows
# Cells of the top's own logic against the rows it has, for the record
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "%-5s %-14s %.1f um2 of cells and taps in %.1f um2 of rows, %.1f%%" INFO own-rows \
  [expr {$cell_area / $micron / $micron}] [expr {$row_area / $micron / $micron}] [expr {100.0 * $cell_area / $row_area}]]

# ---------------------------------------------------------------- outline
# Near square is read as a longer side at most 10% over the shorter one; the
# released 238 x 258 um die stands at 8.4%.
set die_width  [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]
set die_ratio  [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
result near-square [expr {$die_ratio <= 1.10}] \
  [format "%.1f x %.1f um, longer side %.1f%% over the shorter" $die_width $die_height [expr {100.0 * ($die_ratio - 1.0)}]]

# ---------------------------------------------------------------- verdict
if {$failed > 0} {
  puts "FLOORPLAN CHECK FAIL: $level top, $failed items"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level top"
