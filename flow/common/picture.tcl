# Layout picture of a DEF, for openroad with LEFS, DEF and IMAGE in the environment

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# about 2000 pixels across, supply nets hidden so that the cells show
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / 2000}]
save_image -resolution $microns_per_pixel -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
