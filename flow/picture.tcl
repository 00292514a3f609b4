foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins, the M6 straps and the routing blockages, about 700
# pixels high.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 700.0}]
save_image -resolution $resolution \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/names} false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
