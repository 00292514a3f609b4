foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the routing blockages, about 700 pixels high. The
# supply grid shows only where asked.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 700.0}]
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
save_image -resolution $resolution \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/names} false} \
  -display_option [list Nets/Power [expr {$grid ? "true" : "false"}]] \
  -display_option [list Nets/Ground [expr {$grid ? "true" : "false"}]] \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
