# acq_top-eco settings: the base top's, and what the revision adds

source [file dirname [info script]]/../top/settings.tcl

# sample pins on the north edge over the reserve, west to east
set sample_ports {smp_valid smp_i[3] smp_i[2] smp_i[1] smp_i[0] smp_q[3] smp_q[2] smp_q[1] smp_q[0]}
set sample_pin_layer M5
set sample_pin_start 1.5
set sample_pin_pitch 1.0
set sample_registers {u_sample_pins.*}
set reserve_clock_net clock_reserve
set spare_flop_pattern spare_flop_*

# a buffer for each input port that a copied cone reads, and a copy of
# a copied gate for its loads beyond this reach, in um
set far_load_reach 150.0
set port_buffer_master BUFx4f_ASAP7_75t_L

# New registers join the nearest ungated leaves of the registers' tree,
# at most this many on one leaf, so that no leaf buffer's slew moves far.
# The base's report output registers stay on the free clock to be the
# revision's leaves by the east pins; with the rest of the top gated they
# are the only free leaves there, so each of theirs takes more.
set leaf_added_sinks 4
set report_leaf_pattern {u_report_out.rpt_*}
set report_leaf_added_sinks 16

# Cells of the base that the sweep never removes, however dead
set kept_patterns {spare_* clock_* clkbuf_* scan_enable_tree_*}

# repairs after the edit, in ps. Hold repair pads only the ends that miss
# hold, and aims them eco_hold_margin past it: the base's own ends that
# meet hold by less than the margin stay as the base left them, since
# padding them all took 556 buffers, over 3% of the top's cells. The
# routed repair keeps no hold margin of its own for the same reason.
set eco_setup_margin 5
set eco_hold_margin 6
set hold_margin 0

# Ends that the hold margin cannot reach without breaking setup get a
# second pass at this smaller one. On the sign-off's extraction, rpt_ready
# into rpt_valid leaves about 6 ps between setup at SS and hold at FF.
set eco_hold_floor 2

