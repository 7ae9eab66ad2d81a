# acq_bank scan shift mode (ps, fF)

# shift clock, 100 MHz from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan controls are high while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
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

# port budgets, as at the top's scan ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bank_inputs [get_ports {rst_n smp_* ld_* rec_ready scan_in*}]
set bank_outputs [all_outputs]
set_input_delay {*}$core -max 2000 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max 2000 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs
