# acq_bank floorplan, grid and scan settings

set design acq_bank

# core: 489 rows hold the code and context macros one above the other
set target_utilization 0.62
set core_rows 489
set core_margin 0.54
set macro_halo 2.0
set tap_distance 25.0

# shortest row piece kept beside a macro, so that every piece gets a tap
set min_tap_row 14.0

# macros: instance pattern, master, orientation
set bank_macros {
  coh_i   {u_coh_i_mem[./]u_macro$   fakeram_256x128 MY}
  coh_q   {u_coh_q_mem[./]u_macro$   fakeram_256x128 R0}
  nc_a    {u_nc_a_mem[./]u_macro$    fakeram_256x128 MY}
  nc_b    {u_nc_b_mem[./]u_macro$    fakeram_256x128 R0}
  code    {u_code_mem[./]u_macro$    fakeram_256x128 R0}
  context {u_context_mem[./]u_macro$ fakeram7_64x256 R0}
}

# pin channels between facing accumulator macros
set channel_density 0.62
set hold_buffers_per_input 5
set channel_flop SDFHx1_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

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

# power grid
set supply_volts 0.70
set ir_drop_limit_pct 0.5
set macro_watts {fakeram_256x128 0.003 fakeram7_64x256 0.0015}

# scan
set scan_enable_port scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_chains 2
set scan_exclude {}
