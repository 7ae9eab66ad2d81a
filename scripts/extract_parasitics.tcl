# Parasitics of a routed level, extracted in OpenROAD from its DEF with the
# kit's rules, one model for every corner

source flow/common/platform.tcl
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract: $name is not set"
    exit 1
  }
}

read_platform_lefs
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(EXTRACT_DEF)

# The rules carry no cut resistance, so the cuts take the platform's
# figures, in ohms
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets to $::env(EXTRACT_SPEF)"
