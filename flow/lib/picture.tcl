# ============================================================================
# picture.tcl : small picture of a stage's layout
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
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partition_cells {
  read_lef build/$partition/abstract/$partition.lef
}
read_def $::env(DEF)

# Cells and signal layers only, 800 pixels along the longer side unless
# IMAGE_PIXELS says otherwise; the supply straps would hide the cells
set pixels 800.0
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / double($pixels)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(IMAGE)
