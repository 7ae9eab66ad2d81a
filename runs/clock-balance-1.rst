clock-balance-1: the top's clock balance and the report port's flat timing
==========================================================================

clock-balance-1 is the set of layout trials that mended the project's flat
timing at the report port, which run clean-5 failed in both revisions
(base output hold -14.2 ps at rpt_data[27]; revision rpt_ready setup
-19.0 ps and output hold -7.4 ps). The RTL, the constraints and the bank
are unchanged. Each trial rebuilt the top from the stage that changed,
then the later revision, and was judged by ``signoff run --only
slack,electrical`` at each level and by the project's flat check on those
runs' netlists and extraction.

Cause
-----

Two steps of the top's clock flow misjudged the balance between the top's
registers and the banks' registers.

- At the tree stage, the hub's balance found the top's registers 18.1 ps
  after the banks' flops at SS (placement estimate), put one BUFx12f ahead
  of the bank H, and stopped when the gap changed sign, at 33.6 ps the
  other way. It kept the buffer although the gap had grown. The buffer
  drove both halves of the H (81.7 fF).
- After fill, the clock trim counted its buffers from the delay of the
  hub's driver, which was the spine buffer driving the whole H (37.3 ps),
  where a trim buffer drives one pin (about 15 ps). It put two buffers in
  for a gap of 63.0 ps and left 32.1 ps.

The banks' registers thus arrived about 30 ps after the top's at FF, and
the flat check's reference, a bank register near the engine-wide mean,
stood that much after the sign-off's, a top register.

Changes
-------

- The hub's balance takes out a buffer that carries the gap past zero to
  more than it was (flow/top/clock.tcl).
- The clock trim puts its buffers in one at a time, each timed as placed,
  and takes out a last one that carries the gap past zero to more than it
  was (flow/top/eco_hold.tcl).
- The base's last hold stage pads the report outputs for hold against a
  reference later by the banks' lag behind the flow's reference at FF,
  taken from the banks' views, as the revision's hold stage did with a
  fixed 25 ps; both now share one procedure (pad_report_outputs). The
  fillers go out before the base's last repairs, since with them in place
  the repair found no room by the east pins.
- The revision's hold stage gives the gates and registers on rpt_ready's
  paths the SL cells before its repairs, which widens rpt_ready's window
  between setup at SS and hold at FF.

Trials
------

Slack in ps from the sign-off's slack check (``--only slack,electrical``)
and from the project's flat check on the same netlists and extraction. A:
balance and trim mended; B: A and the base's outputs padded against a fixed
25 ps; C: B with the lag taken from the views (26.5 ps) plus 5 ps, and the
SL cells on rpt_ready's paths; D: C with the fillers out before the base's
repairs; E: D with the lag alone.

=====  ==================  ==========================  ==================  ====================================
trial  top sign-off        top flat                    revision sign-off   revision flat
       setup / hold                                    setup / hold
=====  ==================  ==========================  ==================  ====================================
A      +18.5 / +7.7        hold -1.9 at rpt_data[27]   +10.6 / +2.3        pass: setup +5.3, hold +5.5
B      +18.4 / +7.7        hold -1.4 at rpt_data[27]   +6.4 / -2.9 at      not run
                                                       rpt_valid
C      +18.4 / +7.7        hold -1.8 at rpt_data[27]   +8.8 / +2.7         setup -4.8 at rpt_data[127]
D      +18.4 / +9.0        not run                     not run             not run
E      +18.4 / +9.0        pass: setup +18.7, hold     +6.3 / +3.1         pass: setup +7.5 at rpt_data[27],
                           +5.9 at a bank register                         hold +5.9 at a bank register
=====  ==================  ==========================  ==================  ====================================

Notes on the trials:

- A: the balance took its buffer out again (gap -18.1 ps kept). The trim
  found the banks' registers at 442.7 ps and the top's at 438.3 ps at SS,
  tried one buffer (gap -9.9 ps) and took it out. At FF the banks'
  registers still came about 21 ps after the top's (flat check: bank means
  297.0 to 309.3 ps, top 281.0 ps), and the report register of rpt_data[27]
  at 259.0 ps.
- B and C: the base's output repair inserted no buffer ("No room was found
  in the rows for more hold cells"), so the base's flat miss stayed. In B
  the revision's setup repair left rpt_ready's gate and rpt_valid's
  register on L cells, its window fell from 13.5 ps to 5.2 ps in the flow,
  and the sign-off found hold -2.9 ps at rpt_valid. In C the SL cells (two)
  gave rpt_ready +8.0 ps setup and +2.9 ps hold in the flow. The extra 5 ps
  of output padding cost the revision's rpt_data[127] its setup at SS in
  the flat check.
- D: with the fillers out, the base's output repair added 127 buffers.
- E: the base's first hold repair added 173 buffers, now that it found
  room, and the output repair 96. In the revision, the SL cells went to two
  cells, the output repair added 47 buffers, and rpt_ready ended at +6.6 ps
  setup and +5.3 ps hold in the flow. The ECO is 861 of 44,105 cells
  (1.95%). E is the design that run clean-6 builds from a fresh clone.
- The views put the banks' registers 26.5 ps after the flow's reference at
  FF. The flat check's own gap at rpt_data[27] was 23.2 ps (B and C).
