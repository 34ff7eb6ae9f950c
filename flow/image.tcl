# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [glob $platform_dir/lef/fakeram_256x*.lef] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef [regexp -all -inline {\S+} $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

# draw cells, macros, pins and the M6 supply straps
# The lower layers hide the cells under their rails, and the top grid hides
# everything, so only M6 of the metals is shown.
set options {}
foreach layer {M1 M2 M3 M4 M5 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
