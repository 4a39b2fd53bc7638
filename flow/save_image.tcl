# Picture of a DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins, blockages and wires without the supply mesh and the controls in IMAGE_HIDE
set hidden {}
foreach control [concat {Nets/Power Nets/Ground Layers/M8 Layers/M9} $::env(IMAGE_HIDE)] {
  lappend hidden -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)
puts "save_image: $::env(IMAGE_FILE)"
