set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

# picture
# One row a pixel: at a coarser scale the cells are left undrawn.
save_image -resolution 0.27 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
