eco-2: shift hold and sign-off timing of the revision's layout ECO
==================================================================

The later revision (acq_top-eco) is built as a layout ECO on the routed base
top, as eco-1 describes. eco-1 left shift-mode hold open. This run rebuilt
the ECO with ``make timing-eco gds-eco eco-count check-pins-eco`` on three
cores, from the same base database (build/acq_top/final of 19:39), and ran
the sign-off's layout and timing groups on it. The edit took 5 minutes,
the second repair 3, each extraction under 2 and the GDS merge 3.

The shift misses
----------------

eco-1's timing report read these lines in the shift scenes::

    timing (ECO, extracted as at sign-off, shift_slow): setup 349.1 ps, hold -1.5 ps
    timing (ECO, extracted as at sign-off, shift_fast): setup 483.3 ps, hold -5.9 ps
    Startpoint: scan_in[8] ... Endpoint: u_report_out.storage[2][77]   -5.9 slack (VIOLATED)
    Startpoint: hresetn ... Endpoint: u_command_queue.u_write_reset_sync.release_pipe[0]
                                      (removal)                        -2.2 slack (VIOLATED)

The paths were not the cause. The second repair and the timing report read
the extraction with ``read_spef -corner slow`` and ``-corner fast``, which
annotates the functional mode's two scenes only, so the shift scenes were
timed on unextracted wires. The base's last repair already reads the file
for every scene (``read_scene_parasitics``). Timed that way, the eco-1
layout meets shift hold by 25.3 ps at SS and 4.4 ps at FF, and the
sign-off's slack group passes both shift corners on it.

The same run showed a second gap between the flow and the sign-off. The
port budgets count from the register that ``at_mean_arrival`` finds nearest
the mean clock arrival. The flow read the constraints when the session
opened, before any parasitics, and took
u_control.u_scheduler.context_member[17] as the reference. The sign-off
reads them after its own extraction and took u_control.u_merge.merge_slot[4]
at SS. On the eco-1 layout the flow read +3.9 ps of setup on rpt_ready into
rpt_valid, and the sign-off failed it::

    fail setup/func/SS: -0.001202 ns (at least 0), rpt_ready to u_report_pins.rpt_valid$_DFF_P_/D

With the constraints read again on the extraction, the flow reads -1.7 ps on
that layout and takes u_control.u_scheduler.g_search[15].u_search.setup[21]
as the reference (480.5 ps at SS, against 480.6 ps for the sign-off's).

The slack run also reported 48 pins over the 320 ps slew limit at SS, which
eco-1 had not checked. Most are scan enable pins. Each new register was
joined to the scan enable net of the nearest flop, so that report registers
by the east pins stretched net6898 (load_slew7262, a BUFx2 with 24 loads)
over 235 um, and the repair after the edit leaves nets under case analysis
alone::

    u_report_pins.rpt_data[61]$_DFFE_PP_/SE    0.320000    0.642684   -0.322684 (VIOLATED)
    load_slew7262/Y                            0.320000    0.549778   -0.229778 (VIOLATED)
    eco_058553_/A                              0.320000    0.325633   -0.005633 (VIOLATED)

Fixes
-----

* flow/eco/hold.tcl and flow/eco/timing.tcl read the extraction for every
  scene, read the constraints again, and read the extraction once more,
  since the constraints set the port loads after it. flow/eco/edit.tcl reads
  the base's extraction for every scene too.
* The repair after the edit buffers the nets of ports under case analysis
  too (``repair_constant_nets``), and so does the second repair on the
  extraction, where it buffered ``eco_058553_/A``.
* Case analysis holds scan_en in both modes, and the layout tool's timer
  measures no slew on a net held constant, so neither repair saw the scan
  enable nets. After its hold passes, the second repair lifts that case and
  repairs slew to 90% of the cells' 320 ps limit, as the base's last repair
  does. It buffered 16 nets and resized 3 cells.
* Once the reference is right, rpt_ready into rpt_valid leaves about 16 ps
  between setup at SS and hold at FF. The 6 ps hold margin could not be
  reached there without breaking setup, so that end stayed at -0.9 ps. A
  second hold pass at 2 ps (``eco_hold_floor``) brings it to +3.4 ps with 6
  more buffers.

Results
-------

The flow's figures come from ``make timing-eco`` on OpenROAD's extraction of
the final DEF, with every scene annotated. The sign-off's come from its slack
group, on eco-1's layout and on this one.

==================================  ==================  ==================
figure                              eco-1               eco-2
==================================  ==================  ==================
func setup at SS, flow              +3.9 ps             +8.9 ps
func hold at FF, flow               +4.4 ps             +3.4 ps
shift hold at SS and FF, flow       -1.5, -5.9 ps       +24.7, +3.4 ps
rpt_ready in (setup, hold), flow    +3.9, +4.4 ps       +8.9, +3.4 ps
rpt_valid and rpt_data out, flow    +6.3, +24.6 ps      +9.8, +34.3 ps
smp_* to the sample registers       +48.1, +32.1 ps     +65.2, +26.3 ps
setup at sign-off, func SS          -1.2 ps             +9.4 ps
hold at sign-off, func FF           +8.3 ps             +5.1 ps
shift hold at sign-off, SS and FF   +25.3, +8.3 ps      +24.7, +5.1 ps
pins over the slew limit at SS      48                  0
==================================  ==================  ==================

The cell count (scripts/eco_count.py against the base's DEF):

========================  =======================  =======================
cells                     eco-1                    eco-2
========================  =======================  =======================
added                     1,342                    1,221
moved                     8                        8
added and moved           1,350 (2.42% of 3%)      1,229 (2.20% of 3%)
removed                   129                      129
spares renamed in place   8                        8
resized in place          65                       46
========================  =======================  =======================

The second repair adds 347 hold buffers, against 485 in eco-1, because it
no longer pads the shift scenes on unextracted wires, and 16 buffers on the
scan enable nets.

The router leaves 0 markers, 0 wiring faults and 0 antenna violations. The
pin check, the scan shift through all 10 chains (chain 3 10,145 flops, chain
8 10,009) and the proof of the routed netlist against the patched RTL pass
again (``Verdict: EQUIVALENT (exit 0)``, scan_en held at 0). The clock tree
is as in eco-1: 442.2 to 466.4 ps at the registers at SS, 76.3 ps of skew
across the engine.

Sign-off groups
---------------

Each group was run with ``signoff run signoff/acq_top-eco.toml --only
GROUPS -j 3`` on the GDS of ``make gds-eco``. Slack and electrical were run
again on the final build. The other groups ran on the build before the
scan enable repair, which differs from it by 16 buffers and 3 resized cells
on the scan enable nets.

===========  =============  ====================================================
group        items passed   note
===========  =============  ====================================================
macros       7 of 7         the memories sit inside the bank, not at this level
routing      6 of 6         wire length 667,360 um
grid         7 of 7
slack        48 of 48       setup +9.4 ps (func SS), hold +5.1 ps (FF)
clocks       16 of 16
electrical   13 of 13       7 of 13 before the scan enable repair
sdc          21 of 21
constrained  19 of 19       core_rst_n is bound by set_max_delay alone
exceptions   3 of 3
corners      11 of 11
parasitics   3 of 3
power        4 of 4         427.8 mW
ir           2 of 2         static, VDD fed at 1,332 points and VSS at 1,152
===========  =============  ====================================================

Before the scan enable repair the electrical group failed slew in both
modes at every corner, 46 pins at SS, 33 at TT and 11 at FF::

    fail slew/func/SS: 46 pins over; worst u_report_pins.rpt_data[61]$_DFFE_PP_/SE 0.6424 ns (at most 0.32)

32 of them were report registers and the others base flops on the same nets
(u_control.u_merge, u_control.u_scheduler.u_slot_control). After it, no pin
is over the limit at any corner.

What was not run
----------------

* The DRC and LVS decks were not run. A DRC run of the top takes over an
  hour and a whole sign-off of the base top was using the machine, so both
  wait for it.
* The revision stands on the base layout of 19:39, whose M8 pairs of
  0.85 um stand 0.5 um apart. The base grid has since been changed for the
  DRC deck's M8.S.8 rule, so the ECO must be rebuilt once the base is routed
  again, and its DRC judged on that.
* Macros, routing, grid, clocks, sdc, constrained, exceptions, corners,
  parasitics, power and ir were not run again on the final build.
* The sign-off's frozen, equivalence and placement groups were not rerun on
  this layout. The copied cones, the sweep and the new registers' places
  are unchanged from eco-1.
* The first make of this run started from ``final-top``, which rebuilt the
  base top's floorplan, placement, clock tree and global route in
  build/acq_top with the new grid before it was stopped during detailed
  routing. build/acq_top/final, from which the ECO starts, was not touched.
  The ECO's rules were then run with ``ECO_START_TARGET=`` so that they
  start from the routed base as it stands.
