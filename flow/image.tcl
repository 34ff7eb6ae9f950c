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

# draw cells, macros and pins
# The supply straps, the wires, the vias and the fill cells are hidden,
# because they cover the cells and macros. The pins stay.
set options {}
foreach control {Nets/Power Nets/Ground {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
