# acq_bank functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 678 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan controls are low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Every bank input is driven by a repeater of the top's spine, and every output
# sees the first segment of that wire and its repeater.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# derates
source constraints/acq_derates.sdc

# The macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port budgets, from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bank_inputs [get_ports {rst_n smp_* ld_* rec_ready}]
set bank_outputs [get_ports {rec_valid rec_slot* rec_search* rec_tag* rec_peak* rec_phase* rec_noise* rec_flags*}]

# Inputs leave a top register (about 65 ps from clock to output at SS) and
# cross up to 300 um of repeated spine wire (about 180 ps at SS on M4 and M5),
# and the two clock arrivals may differ by 25 ps, which makes 270 ps.
set_input_delay {*}$core -max 270 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs

# Outputs cross the same 180 ps of wire to a top register, whose setup time
# (about 25 ps) and the same 25 ps of skew make 230 ps.
set_output_delay {*}$core -max 230 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# The chains carry no data in functional mode and are timed in shift mode.
# The scan ports get the budgets of the other ports, and their paths are false.
set_input_delay {*}$core -max 270 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 230 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
