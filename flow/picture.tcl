# ============================================================================
# picture.tcl : small layout picture of a routed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram7_128x64 fakeram_256x128 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(PICTURE_LEF)] && $::env(PICTURE_LEF) ne ""} {
  read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells, so they are shown only where asked for.
set options {}
if {![info exists ::env(PICTURE_SUPPLY)] || !$::env(PICTURE_SUPPLY)} {
  lappend options -display_option {Nets/Power false}
  lappend options -display_option {Nets/Ground false}
}
lappend options -display_option {Instances/Physical/* false}

# Single cells are too small to draw at this width; the signal wires show
# where the logic lies and how the buses run.
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
