# Clock domain crossings of acq_top, for every mode

# The command and reply queues cross between core_clk and hclk on Gray pointers,
# with the queue words held until the pointers have passed two-flop
# synchronizers. The clocks are unrelated, so each crossing is bounded to one
# core_clk period, without clock latency, to keep the pointer bits within one
# sampling cycle of each other and the words ahead of them. Hold is not timed
# across unrelated clocks.
set_max_delay -ignore_clock_latency 678 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 678 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
