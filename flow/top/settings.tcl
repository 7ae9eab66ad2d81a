# acq_top layout settings, by stage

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

# routing; the global router keeps a quarter of each layer's tracks for
# the detailed router's pin access and vias
set signal_layers M2-M7
set routing_adjustment 0.25
set clock_layers M4-M7
set supply_layers {M8 M9}

# scan: chains 0 to 7 pass their bank, chain 8 takes the rest of core_clk
# and chain 9 the hclk flops
set scan_enable_port scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_chains 10
set scan_exclude {*reset_sync[./]* *running_sync[./]*}
set fabric_clock hclk
set core_clock core_clk

# Power grid and drop: bumps on M9, each rail at this pitch, pads this wide.
# A bank draws bank_watts at the typical corner, with its registers at their
# activity in the bench's workload test, a clock tree, and its memories at
# their Liberty power. The top's own cells run at top_activity, the mean of
# the top's registers in the same test, rounded well up.
# M7 and M9 pairs on each bank's centre line and at a fraction of the bank
# columns' pitch, M8 pairs over the banks' M6 pins at their pitch
set m7_width 0.544
set m7_gap 0.7
set m7_per_column 15
set m8_width 1.6
set bank_pin_pitch 5.4
set m9_width 1.6
set m9_gap 2.8
set m9_per_column 20
set supply_volts 0.70
set ir_drop_limit_pct 2.5
set bump_pitch 40.0
set bump_size 16.0
set bank_watts 0.049
set top_activity 0.05

# Placement. The top's cells fill about a quarter of its rows, but the
# control unit gathers in the spine over bank column 1, whose horizontal
# tracks it fills. A target of 0.60 there left 2,113 violations in detailed
# routing on one netlist; 0.45 spreads it along the spine and routes clean.
set place_density 0.45
set tap_distance 25.0

# clock trunk: buffers at the port, at the split and on the bank H, a hub
# for the registers' tree and buffers that hold the hub back
set clock_estimate_layer M5
set trunk_port_gap 3.0
set trunk_root_master BUFx16f_ASAP7_75t_L
set trunk_master BUFx16f_ASAP7_75t_L
set column_tap_master BUFx8_ASAP7_75t_L
set hub_master BUFx16f_ASAP7_75t_L
set hub_offset 3.0
set pad_master BUFx12f_ASAP7_75t_L
set reserve_leaf_master BUFx4f_ASAP7_75t_L
set tree_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 40

# The report output registers stand in columns by their pins at the
# spine's east end, this far in from the pins and this far apart, and are
# held there through global placement. A root of their own there drives
# their free leaves, the ones by the east pins that the later revision's
# report stage joins: each leaf takes at most report_leaf_sinks of them on
# a report_leaf_master, which leaves room for the revision's registers
# within the clock slew limit.
set report_registers {u_report_out.rpt_*}
set report_columns 3
set report_inset 6.0
set report_column_pitch 3.0
set report_root_master BUFx16f_ASAP7_75t_L
set report_leaf_sinks 8
set report_leaf_master BUFx12f_ASAP7_75t_L

# The report root and the reserve's leaf are each fed from the hub by a
# chain of feed_master buffers, one every feed_pitch um, and each chain is
# padded or moved up the tree until its registers meet the mean arrival;
# feed_skew (ps) is the limit for late ones.
set feed_master BUFx12f_ASAP7_75t_L
set feed_pitch 60.0
set feed_skew 10.0

# The report chain's buffers stand closer. At 60 um, about 10 ps of each
# stage was wire delay, which hardly scales between the corners, so the
# report registers came ahead of the reference register at SS and after it
# at FF, and the later revision's rpt_ready had no window between setup
# and hold. Each wire's delay falls with the square of its length.
set report_feed_pitch 30.0

# registers on port paths kept within this of the mean arrival, in ps,
# against the sign-off's 5% of the period
set port_register_skew 20.0

# The shift mode is timed beside the functional one from the tree on, for
# the paths from scan_in. Skew across the engine may reach 120 ps.
set timed_modes {shift constraints/acq_top_shift.sdc}
set clock_limits {skew 120.0}

# timing repair after the tree, in ps
set setup_margin 5
set hold_margin 5

# The banks' registers arrive on average this much before their latest
# flop, which their views give (route-2: 9.9 ps at SS), in ps
set bank_register_tail 10.0

# The last setup and hold repairs time on the sign-off's extraction, and
# their margins cover the new nets, which they see only as estimates
set eco_hold_margin 6
set eco_setup_margin 5
# and legalizes its cells within this, in um
set eco_max_displacement 10

# The report outputs are padded for hold, in the last hold stage of each
# revision, against the flat timing's reference, which the banks' views
# place about their lag behind the flow's reference at FF, and against
# this much more, in ps. The views' lag came out above the flat check's own
# gap (26.5 ps against 23.2 ps at rpt_data[27]), and in the later revision
# 5 ps more cost rpt_data[127] its setup at SS (-4.8 ps flat).
set output_hold_margin 0

# The last slew repair aims at this share of the cells' limit: its new nets
# are estimates until routed, and at 90% one of them came out at 355 ps
# against the sign-off's 320 ps once routed
set final_slew_share 0.75

# routing and fill
set routed_repair_rounds 3
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
