# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL OUT SDC VT BANK_LIB FILES..
# BANK_LIB is "-" where acq_bank stays a black box without timing.
set argv [lassign $argv level out sdc vt bank_lib]

set_thread_count 4

# SS libraries at 0.63 V and 100 C, LVT first since the first sets the units
set kit $::env(FLOW_HOME)/platforms/asap7
foreach flavor $vt {
  set tag [string map {LVT L SLVT SL RVT R} $flavor]
  read_liberty {*}[list \
    $kit/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz]
  read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit/lef/asap7_tech_1x_201209.lef

# macros last, since the first library sets the time unit
if {$level eq "acq_bank"} {
  read_liberty {*}[list $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram7_64x256.lib]
  read_lef {*}[list $kit/lef/fakeram_256x128.lef $kit/lef/fakeram7_64x256.lef]
}
if {$bank_lib ne "-"} {
  read_liberty $bank_lib
}

# wires as the layout estimates them
flow_source $kit/setRC.tcl

# Weak cells are barred as in the layout. Every flop must have a scan twin
# with the same output, so DFFHQx4 is barred, and the design has no
# falling-edge flop. Scan flops are swapped in after the floorplan, and the
# only clock gates are those that the RTL places. The flop with an
# asynchronous reset stays for the reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*}

# registers as the RTL names them, for the sign-off's register match
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
if {$level eq "acq_top" && $bank_lib eq "-"} {
  read_rtl -top $level -blackbox acq_bank -ignore_assertions $argv
} else {
  read_rtl -top $level -ignore_assertions $argv
}
link_design

# Clock gates stay, also where an enable is tied.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, which is the
# sign-off's reading of the constraints. A given latency of 1 ps makes the
# estimate count ports from the registers too, while gated registers still
# get the depth of the tree behind their clock gate.
set_clock_latency 1 [all_clocks]

# Paths are built 5% slower than the layout will time them, to leave room for
# placement and repair. SLVT cells count half again their area, so they are
# taken only where LVT can't make the clock.
set_layout_estimate -figures {derate 0.05 leak_price 0.5}

file delete -force $out/stages
synthesize -stages $out/stages

# results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
