# acq_bank floorplan, grid and scan settings

set design acq_bank

# Core: 525 rows give the bank the height at which eight of them, the
# spine and the channels make the top 2:1. The code and context macros
# stand one above the other on the east edge, with rows between them.
set target_utilization 0.62
set core_rows 525

# The outline is fixed at RTL freeze: the width that release 1.0's netlist
# gave at 62% of the rows. Release 1.1's netlist is 0.5% smaller and would
# give a bank 0.9 um narrower and a top under its fixed area.
set fixed_core_width 146.664
set core_margin 0.54
set macro_halo 2.0
set tap_distance 25.0

# macros: instance pattern, master, orientation
set bank_macros {
  coh_i   {u_coh_i_mem[./]u_macro$   fakeram_256x128 MY}
  coh_q   {u_coh_q_mem[./]u_macro$   fakeram_256x128 R0}
  nc_a    {u_nc_a_mem[./]u_macro$    fakeram_256x128 MY}
  nc_b    {u_nc_b_mem[./]u_macro$    fakeram_256x128 R0}
  code    {u_code_mem[./]u_macro$    fakeram_256x128 R0}
  context {u_context_mem[./]u_macro$ fakeram7_64x256 R0}
}

# Pin channels between facing accumulator macros. A channel serves two
# macros of 138 inputs and 128 outputs. Every pin gets its interface flop
# (SDFHx1, 0.365 um2) and every input up to five hold buffers (BUFx2,
# 0.073 um2 each), which makes 2 * (138 * 0.729 + 128 * 0.365) = 295 um2.
# At 62% on the macros' 84 um of height that is 5.66 um of rows, and with a
# 2 um halo on each side the channel is 9.67 um wide on the site grid. Rows
# this short still get taps, because every row end gets an end cap that is
# itself a tap, so each cell in a channel row is within 3 um of one.
set channel_density 0.62
set hold_buffers_per_input 5
set channel_flop SDFHx1_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

# narrowest band of logic kept between the noncoherent pair and the code macro
set min_logic_band 14.0

# pins
set pin_edge north
set pin_layer M5
set supply_pin_layer M6
set clock_port core_clk

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.70

# Clock tree. The trunk is estimated and routed on M5, which has 19 ohm/um
# against the 51 that the kit assumes for clock wires. Skew is held under
# half the bank's 60 ps, because the memories take up another 30 ps below. SLVT
# buffers take the insertion from about 230 to 195 ps at the slow corner,
# and with it the share of derate in the skew that scan hold pays for.
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 55
set trunk_levels 3

# The memory inputs need 50 ps of hold, and a scan flop gives about 33 ps
# from clock to output at the fast corner, so the memories' clock pins run
# ahead of their interface registers. Each gets a buffer of its own, of
# one of these sizes, which also serve to trim the lead.
set memory_clock_pin clk
set memory_clock_lead 40.0
set memory_clock_tolerance 2.0
set memory_clock_corner slow
set memory_clock_passes 3
set memory_clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set memory_clock_radius 60.0

# A memory's clock gate takes the place of its buffer: with a buffer ahead
# of the gate, the first placement reached its pin up to 16 ps after the
# interface registers, instead of 30 ps ahead. The gates hang from nets
# nearer the root than the buffers did, and their longer feeds routed about
# 9 ps later than the tree's estimate, so the lead is set 10 ps above
# release 1.0's 30 ps. Within 40 um of the context macro's pin no tree net
# was early enough for that lead (22.4 ps at best), so the nets are sought
# within 60 um.
set memory_gate_masters {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# Worst lead of each memory's pin over the registers that launch into it,
# at FF with the derates, in release 1.0's routed bank (power-1's rebuild).
# The clock report holds the pins to at least these.
set memory_lead_floors {
  u_back.u_coh_i_mem.u_macro 2.6
  u_back.u_coh_q_mem.u_macro 3.1
  u_back.u_nc_a_mem.u_macro 5.5
  u_back.u_nc_b_mem.u_macro 10.2
  u_front.u_code_mem.u_macro 1.2
  u_front.u_context_mem.u_macro 0.4
}

# The shift mode is timed beside the functional one from the tree on,
# because only it times the paths from scan_in, which need hold buffers
set timed_modes {shift constraints/acq_bank_shift.sdc}

# Repairs after the tree. Hold keeps 5 ps because the flat timing of the
# top reads a bank's hold a few ps worse than the bank alone. Routed wires
# that leave less than routed_hold_floor get a small repair of their own.
set setup_margin 5.0
set hold_margin 5.0
set routed_hold_floor 2.0

# fill of each flavor, fillers only, since decap added after routing can
# break spacing to wires
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# power grid
set supply_volts 0.70
set ir_drop_limit_pct 0.5
set macro_watts {fakeram_256x128 0.003 fakeram7_64x256 0.0015}

# scan
set scan_enable_port scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
set test_enable_pin SE
set test_enable_fanout 8
set scan_chains 2
set scan_exclude {}
