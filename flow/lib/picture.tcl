# Layout picture of a placed level

read_db $::env(HRB_ODB)

# Show cells, macros and pins without the power grid
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Pins" true
  "Misc/Instances/Names" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(HRB_PICTURE_PIXELS) {*}$options $::env(HRB_PNG)
