# ============================================================================
# top_picture.tcl : picture of a top stage with its cells visible
# ============================================================================

set level $::env(LEVEL)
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
foreach partition $partition_cells {
  read_lef $::env(PARTITION_BUILD)/$partition/views/$partition.lef
}
read_def $::env(DEF)

# The viewer leaves out cells under a pixel high, so a pixel is a little less
# than a row at the top's size; IMAGE_PIXELS sets the longer side instead, for
# a small picture. Supply nets and the M5 and M6 straps are hidden, and the
# reserved M7 stripes stay in view.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] \
  / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {0.9 * $row_height}]
if {[info exists ::env(IMAGE_PIXELS)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]) \
    / $::env(IMAGE_PIXELS)}]
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(IMAGE)
