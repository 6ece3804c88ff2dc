foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Misc/Instances/Pins" false
  "Misc/Instances/Blockages" false
  "Misc/Instances/names" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 900 {*}$options $::env(TOP_IMAGE)
