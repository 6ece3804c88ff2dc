foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Cells narrower than a pixel are not drawn, so the picture is made at 0.1 um
# a pixel and scaled down afterwards.
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/names" true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.1 {*}$options $::env(TOP_IMAGE)
