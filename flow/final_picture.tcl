source flow/settings.tcl
source flow/backend_settings.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and the routing up to M4, coarse enough for the README; the upper layers would cover the rest
set options {}
foreach layer $picture_hidden_layers {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $picture_resolution {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
