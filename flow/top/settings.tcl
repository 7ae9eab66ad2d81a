# acq_top floorplan, grid and scan settings

set design acq_top

# banks: two rows of four around the spine, bank b at column b mod 4,
# the top row mirrored so that every port edge faces the spine
set bank_master acq_bank
set bank_pattern {^g_bank\[(\d)\][./]u_bank$}
set bank_columns 4
set spine_height 30.0
set channel_width 10.8
set core_margin 0.54

# rows west of the first bank column, which hold the reserve at the north
set west_column 10.8
set bank_halo 1.08

# The north-west corner keeps rows and room for the sample pins' later move
# to the north edge, with a few spare cells and flops to hold a clock leaf.
set reserve_height 40.0
set spare_flops 8
set spare_gates {NAND2x1_ASAP7_75t_L 8 NOR2x1_ASAP7_75t_L 8 INVx2_ASAP7_75t_L 8 BUFx2_ASAP7_75t_L 8}

# pins
set clock_ports {core_clk hclk}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# placement
set place_density 0.60
set tap_distance 25.0

# Power grid: bumps on M9, each rail at this pitch, pads this wide. A bank
# draws bank_watts, its own estimate at the tool's default activity.
set supply_volts 0.70
set ir_drop_limit_pct 2.5
set bump_pitch 40.0
set bump_size 16.0
set bank_watts 0.136

# scan: chains 0 to 7 pass their bank, chain 8 takes the rest of core_clk
# and chain 9 the hclk flops
set scan_enable_port scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_chains 10
set scan_exclude {*reset_sync[./]* *running_sync[./]*}
set fabric_clock hclk
set core_clock core_clk
