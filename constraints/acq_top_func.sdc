# acq_top functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan controls are low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# derates
source constraints/acq_derates.sdc

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# sample input, front end adjacent
set_input_delay {*}$core -max 305 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# report stream, tracking processor across the die
set_input_delay {*}$core -max 339 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 339 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data*}]

# AHB-Lite, hresetn included
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# crossings
source constraints/acq_top_crossings.sdc

# core_rst_n is asserted asynchronously and released through synchronizers in
# both domains, so only its delay to their reset pins is bounded (one core_clk
# period), and removal is not timed.
set_max_delay -ignore_clock_latency 678 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn also asserts the core half of both queues through a synchronizer.
# The bound holds the 1 ns of its input delay and one core_clk period inside.
set_max_delay -ignore_clock_latency 1678 -from [get_ports hresetn] -to [get_clocks core_clk]

# The chains carry no data in functional mode and are timed in shift mode.
# The scan ports get the report stream's budget on their chain's clock
# (chain 9 holds the hclk flops), and their paths are false.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 339 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 339 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 339 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 339 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
