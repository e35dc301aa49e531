# ============================================================================
# top_drop_trace.tcl : static drop of a top level, rail by rail
# ============================================================================

set level $::env(LEVEL)
source flow/$level/setup.tcl

# A derivative's settings stand beside the level's and override them
if {[info exists ::env(VARIANT)]} {
  source flow/$level/$::env(VARIANT).tcl
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ---------------------------------------------------------------- layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach partition $partition_cells {
  read_lef $::env(PARTITION_BUILD)/$partition/views/$partition.lef
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- resistances
# No Liberty is read, as in the sign-off's own solver session: with the cells'
# Liberty loaded, the solver put 35 mV on top cells that draw 2.2 mW in all,
# where the sign-off finds 2.6 mV. So the kit's RC table (kilohms per micron
# at each layer's minimum width, kilohms per cut) is read as text, since
# set_layer_rc needs Liberty units.
set in [open $platform/setRC.tcl]
foreach line [split [read $in] \n] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1e3 * $kilohms * [$layer getWidth] / $micron}]
  } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {1e3 * $kilohms}]
  }
}
close $in

# ---------------------------------------------------------------- power
# The top's own cells draw what the sign-off's power run measured on the
# workload, and each partition the figure of its own run (PARTITION_POWER,
# master and mW).
set watts {}
set in [open $::env(POWER_TABLE)]
gets $in
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $in

set partition_watts {}
foreach {master milliwatts} $::env(PARTITION_POWER) {
  dict set partition_watts $master [expr {$milliwatts / 1e3}]
}

set drawn {}
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_watts $master]} {
    set power [expr {$power + [dict get $partition_watts $master]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  if {$power > 0} {
    dict set drawn $name $power
  }
  set total [expr {$total + $power}]
}

# ---------------------------------------------------------------- supply nets
set supply_volts $::env(SUPPLY_VOLTS)
set rails {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { dict set rails [$net getName] $supply_volts }
    GROUND { dict set rails [$net getName] 0.0 }
  }
}
dict for {rail volts} $rails {
  set_pdnsim_net_voltage -net $rail -voltage $volts
}

# ---------------------------------------------------------------- report
set partitions [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
set partition_names [lmap inst $partitions {$inst getName}]
set out [open $report_dir/drop_trace.rpt w]
puts $out [format "%-22s %s" design [$block getName]]
puts $out [format "%-22s %s" layout $::env(DEF)]
puts $out [format "%-22s %s" power_table $::env(POWER_TABLE)]
puts $out [format "%-22s %.3f mW" total_power [expr {1e3 * $total}]]
puts $out [format "%-22s %.3f V" supply $supply_volts]
foreach {master milliwatts} $::env(PARTITION_POWER) {
  puts $out [format "%-22s %.3f mW each" $master $milliwatts]
}

# Drop maps show the heat map and the labels alone
set die [$block getDieArea]
set die_area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$coordinate / $micron}}]
set hidden_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend hidden_layers -display_option [list Layers/[$layer getName] false]
}

# ---------------------------------------------------------------- drop by rail
# The solver draws a partition's current at one node, tied to the middle of
# each of its supply pin shapes, so a partition's figure is the drop from the
# top's straps along its pin shapes to their middles.
puts $out "\n# drop by rail: worst point of all, of the top's own cells, of each partition"
puts $out [format "%-5s %-10s %8s %7s %-34s %9s %9s" rail kind drop_mv drop_pct instance x_um y_um]
dict for {rail volts} $rails {
  set voltages $report_dir/$rail.voltage.csv
  analyze_power_grid -net $rail -voltage_file $voltages

  set worst [dict create all {0 - 0 0} top {0 - 0 0}]
  set in [open $voltages]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set name [string map {\\ {}} $name]
    if {![dict exists $drawn $name]} {
      continue
    }
    set drop [expr {abs($voltage - $volts)}]
    foreach kind [list all [expr {$name in $partition_names ? $name : "top"}]] {
      if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $drop $name $x $y]
      }
    }
  }
  close $in
  dict for {kind entry} $worst {
    lassign $entry drop name x y
    puts $out [format "%-5s %-10s %8.3f %7.3f %-34s %9.3f %9.3f" $rail \
      [expr {$kind in {all top} ? $kind : "partition"}] [expr {1e3 * $drop}] \
      [expr {100.0 * $drop / $supply_volts}] $name $x $y]
  }

  # Drop map
  # The heat map shows the solver's node voltages on the layer of the cell
  # rails. A partition's current is drawn at a single node, so each partition
  # and the worst point are labelled with their figures instead. The heat map
  # is only filled once an image is drawn, so it is dumped after the image.
  gui::clear_labels
  set worst_name [lindex [dict get $worst all] 1]
  dict for {kind entry} $worst {
    lassign $entry drop name x y
    set text [format "%.2f mV" [expr {1e3 * $drop}]]
    if {$kind eq "all" && $name ni $partition_names} {
      add_label -position [list $x $y] -anchor "left center" -color white "+ worst $text"
    } elseif {$kind ni {all top}} {
      set box [[$block findInst $name] getBBox]
      set suffix [expr {$name eq $worst_name ? " (worst)" : ""}]
      add_label -position [list [expr {[$box xMin] / $micron + 2.0}] [expr {[$box yMin] / $micron + 4.0}]] \
        -anchor "bottom left" -color yellow "$name $text$suffix"
    }
  }

  gui::set_heatmap IRDrop Net $rail
  gui::set_heatmap IRDrop Layer $::env(MAP_LAYER)
  gui::set_heatmap IRDrop GridX 3.0
  gui::set_heatmap IRDrop GridY 3.0
  gui::set_heatmap IRDrop ShowLegend 1
  save_image -area $die_area -width $::env(IMAGE_PIXELS) {*}$hidden_layers \
    -display_option {{Heat Maps/IR Drop} true} \
    -display_option {{Misc/Instances/Blockages} false} \
    -display_option {{Instances/Macro} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Scale bar} true} \
    [file normalize $::env(IMAGE_[string toupper $rail])]
  gui::dump_heatmap IRDrop $report_dir/$rail.map.csv
}

# ---------------------------------------------------------------- entry points
# The solver holds each rail at its supply on the shapes of its block pins
puts $out "\n# entry points: supply pin shapes by layer"
puts $out [format "%-5s %-5s %6s %-14s %s" rail layer shapes widths_um "centres_um (x of upright shapes, y of others)"]
dict for {rail volts} $rails {
  set shapes {}
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] $box
      }
    }
  }
  dict for {layer boxes} $shapes {
    set widths [lsort -unique -real [lmap box $boxes {expr {min([$box getDX], [$box getDY]) / $micron}}]]
    set centres [lsort -real [lmap box $boxes {
      expr {[$box getDY] > [$box getDX] ? ([$box xMin] + [$box xMax]) / 2.0 / $micron : ([$box yMin] + [$box yMax]) / 2.0 / $micron}
    }]]
    puts $out [format "%-5s %-5s %6d %-14s %s" $rail $layer [llength $boxes] [join $widths /] \
      [join [lmap centre $centres {format %.3f $centre}] " "]]
  }
}

# ---------------------------------------------------------------- straps
# Stripes of each rail grouped by layer, direction and width; the pitch is the
# commonest step between neighbouring centres
puts $out "\n# straps by rail, layer, direction and width"
puts $out [format "%-5s %-5s %-4s %8s %6s %8s %9s %9s %9s" rail layer dir width_um count pitch_um first_um last_um length_um]
set top_straps {}
dict for {rail volts} $rails {
  set groups {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set upright [expr {[$box getDY] > [$box getDX]}]
      set width [expr {min([$box getDX], [$box getDY])}]
      set centre [expr {$upright ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set length [expr {max([$box getDX], [$box getDY])}]
      dict lappend groups [list [[$box getTechLayer] getName] [expr {$upright ? "V" : "H"}] $width] [list $centre $length $box]
    }
  }
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key layer direction width
    set entries [dict get $groups $key]
    set centres [lsort -unique -integer [lmap entry $entries {lindex $entry 0}]]
    set steps {}
    foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
      dict incr steps [expr {$next - $previous}]
    }
    set pitch 0
    set most 0
    dict for {step count} $steps {
      if {$count > $most} {
        set pitch $step
        set most $count
      }
    }
    set length 0
    foreach entry $entries {
      incr length [lindex $entry 1]
    }
    set pitch_text -
    if {$pitch > 0} {
      set pitch_text [format %.3f [expr {$pitch / $micron}]]
    }
    puts $out [format "%-5s %-5s %-4s %8.3f %6d %8s %9.3f %9.3f %9.1f" $rail $layer $direction \
      [expr {$width / $micron}] [llength $entries] $pitch_text \
      [expr {[lindex $centres 0] / $micron}] [expr {[lindex $centres end] / $micron}] [expr {$length / $micron}]]
    if {$layer eq $supply_pin_layer} {
      foreach entry $entries {
        dict lappend top_straps $rail [lindex $entry 2]
      }
      puts $out [format "%-5s %-5s %-4s centres %s" $rail $layer $direction \
        [join [lmap centre $centres {format %.3f [expr {$centre / $micron}]}] " "]]
    }
  }
}

# Overlap of the straps with the reserved stripes
set reserved [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[[$box getTechLayer] getName] eq $reserved_layer ? $box : [continue]}
}]
dict for {rail boxes} $top_straps {
  set under 0
  foreach box $boxes {
    foreach stripe $reserved {
      if {[$box xMax] > [$stripe xMin] && [$box xMin] < [$stripe xMax]} {
        incr under
      }
    }
  }
  puts $out [format "%-5s %-5s %d of %d straps overlap the %d reserved stripes" $rail $supply_pin_layer \
    $under [llength $boxes] [llength $reserved]]
}

# ---------------------------------------------------------------- joins to the partitions
# Supply pin shapes of a partition on one rail, as layer and rectangle pairs
proc supply_pin_shapes {inst rail} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $rail} {
      lappend shapes {*}[$iterm getGeometries]
    }
  }
  return $shapes
}

# Via arrays of each rail between the partitions' supply pin layer and the
# layer above, inside each partition, counted per strap that crosses it
puts $out "\n# via arrays between each partition's supply pins and the top's straps"
puts $out [format "%-10s %-5s %6s %7s %7s %6s %s" instance rail pins arrays straps cuts "arrays per strap"]
foreach inst $partitions {
  set outline [$inst getBBox]
  dict for {rail volts} $rails {
    set pins [supply_pin_shapes $inst $rail]
    set pin_layer [[lindex $pins 0 0] getName]
    set arrays {}
    set cuts {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $pin_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
          continue
        }
        dict incr arrays $x
        set params [$via getViaParams]
        lappend cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      }
    }
    set count 0
    dict for {x arrays_here} $arrays {
      incr count $arrays_here
    }
    puts $out [format "%-10s %-5s %6d %7d %7d %6s %s" [$inst getName] $rail [llength $pins] $count \
      [dict size $arrays] [join [lsort -unique -integer $cuts] /] [join [lsort -unique -integer [dict values $arrays]] /]]
  }
}

# ---------------------------------------------------------------- pin middles
# Where the solver draws each partition's current, against the nearest strap
# of the same rail on either side. The partitions' pins run across and the
# top's straps upright; the thin pieces at the die's edges are left out.
puts $out "\n# middle of each partition's supply pin shapes against the nearest straps of its rail"
puts $out [format "%-10s %-5s %10s %10s %9s %10s %9s" instance rail middle_x west_strap distance east_strap distance]
foreach inst $partitions {
  dict for {rail volts} $rails {
    set middles [lmap shape [supply_pin_shapes $inst $rail] {
      set rect [lindex $shape 1]
      expr {([$rect xMin] + [$rect xMax]) / 2}
    }]
    set middle [lindex [lsort -unique -integer $middles] 0]
    set west {}
    set east {}
    foreach box [dict get $top_straps $rail] {
      if {[$box getDX] < 0.1 * $micron} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre <= $middle && ($west eq "" || $centre > $west)} {
        set west $centre
      }
      if {$centre > $middle && ($east eq "" || $centre < $east)} {
        set east $centre
      }
    }
    puts $out [format "%-10s %-5s %10.3f %10.3f %9.3f %10.3f %9.3f" [$inst getName] $rail \
      [expr {$middle / $micron}] [expr {$west / $micron}] [expr {($middle - $west) / $micron}] \
      [expr {$east / $micron}] [expr {($east - $middle) / $micron}]]
  }
}
close $out

puts "$level drop trace: [file join $report_dir drop_trace.rpt]"
