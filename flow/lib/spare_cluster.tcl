# ============================================================================
# spare_cluster.tcl : spare cell clusters and their tie nets
# ============================================================================

# ---------------------------------------------------------------- cluster
# Kind, cell and count. The library's scan flop has no reset pin, and every
# register of the design takes its reset through the logic ahead of D, so
# a spare flop is reset the same way, through a spare NAND2 or NOR2.
set spare_cluster {
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2  NOR2xp33_ASAP7_75t_R 2
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  ao22  AO22x1_ASAP7_75t_R   1
  oa22  OA22x2_ASAP7_75t_R   1
  xor2  XOR2xp5_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R   2
}
set spare_tie TIELOx1_ASAP7_75t_R

# ---------------------------------------------------------------- clusters
# The cells of a cluster start side by side on the row of its site, and the
# legalizer takes them to the nearest free sites. Every input is tied low
# through the cluster's own tie cell, and the outputs stay open. The cells
# and tie nets are appended to the lists named.
proc insert_spare_clusters {sites spares_name nets_name} {
  global level spare_cluster spare_tie
  upvar #0 $spares_name spares $nets_name spare_nets
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set cluster 0
  foreach site $sites {
    lassign $site site_x site_y
    set name [format "spare_%02d" $cluster]
    set tie_net [odb::dbNet_create $block ${name}_low]
    $tie_net setSigType SIGNAL
    lappend spare_nets $tie_net

    set cells [list tie $spare_tie 1]
    lappend cells {*}$spare_cluster
    set x [expr {round(($site_x - 3.0) * $micron)}]
    set y [expr {round($site_y * $micron)}]
    foreach {kind master_name count} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        set instance_name ${name}_$kind$index
        set inst [odb::dbInst_create $block $master $instance_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$kind eq "tie"} {
            if {[$mterm getIoType] eq "OUTPUT"} {
              $iterm connect $tie_net
            }
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        lappend spares $inst
      }
    }
    incr cluster
  }
  puts "$level spares: $cluster clusters, [llength $spares] cells"
}

# Fixed, and held from every later repair
proc hold_spares {spares spare_nets} {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach net $spare_nets {
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------- designed in
# A derivative that designs its spares in places their clusters on the legal
# placement, before the clock tree, on sites planned from the placed logic.
# The legalizer then makes room for them, and they are held from every later
# repair.
proc place_spare_clusters {plan} {
  global build
  write_def $build/4_place_logic.def
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python flow/lib/spare_sites.py --def $build/4_place_logic.def {*}$plan \
    --out $build/spare_sites.tcl]
  source $build/spare_sites.tcl
  set ::spares {}
  set ::spare_nets {}
  insert_spare_clusters $spare_sites ::spares ::spare_nets
  detailed_placement
  hold_spares $::spares $::spare_nets
  global_connect
}
