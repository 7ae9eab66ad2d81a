# acq_bank static IR drop at the typical corner, fed at the M6 pins. The
# activity is the tool's default until a workload's is read, so the figure
# stands in for sign-off's only as an estimate.

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
load_stage $design_dir/2_place.odb typical
estimate_parasitics -placement
report_power

foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  report_ir_drop $net $level $supply_volts $ir_drop_limit_pct $macro_watts
}
