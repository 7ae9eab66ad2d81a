# Picture of the routed top, for openroad with LEFS, DEF, IMAGE and PIXELS in the environment

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $::env(PIXELS)}]
save_image -resolution $microns_per_pixel -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
