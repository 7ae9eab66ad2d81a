# Layout picture of a DEF, for openroad with LEFS, DEF and IMAGE in the environment

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# about 2000 pixels across unless PIXELS says, supply nets hidden so that the cells show
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 2000}]
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $pixels}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(SIGNALS)] && !$::env(SIGNALS)} {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $microns_per_pixel {*}$options $::env(IMAGE)
