# Netlist and estimated parasitics of one level, for flat timing before sign-off

foreach name {EST_DB EST_NETLIST EST_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL flat estimate: $name is not set"
    exit 1
  }
}
if {![file exists $::env(EST_DB)]} {
  puts "FAIL flat estimate: no database $::env(EST_DB)"
  exit 1
}

# a hardened block's slow view comes in EST_EXTRA_LIBS
source flow/common/platform.tcl
read_platform_liberty slow
if {[info exists ::env(EST_EXTRA_LIBS)]} {
  foreach lib $::env(EST_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(EST_DB)
set_platform_rc

# Stitching can leave a net with a port's name on another net (the old
# scan_out[k] of the RTL), and the scan_en tree names each buffer and its
# net alike. The netlist writer renames the first kind and the SPEF does
# not, and OpenSTA reads a SPEF node of the second kind as a pin of the
# instance. Both get a name of their own here, in this session only.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {($port ne "NULL" && [$port getNet] ne $net) || [$block findInst $name] ne "NULL"} {
    $net rename "[string map {[ _ ] _} $name]_net"
    incr renamed
  }
}
puts "flat estimate: $renamed nets renamed apart from a port or an instance"

write_verilog $::env(EST_NETLIST)
estimate_parasitics -placement -spef_file $::env(EST_SPEF)
puts "flat estimate: wrote $::env(EST_NETLIST) and $::env(EST_SPEF) from placement estimates"
