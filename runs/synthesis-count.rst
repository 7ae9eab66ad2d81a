First synthesis: cell count and lane count
==========================================

We synthesized the first complete RTL of both levels at every lane count L
from 40 to 80, to set L so that eight banks and the top come nearest the
planned 318,000 cells. Each level was built as ``make synth-bank`` and
``make synth-top`` build it: SS corner, LVT with SLVT only where LVT can't make
the clock, registers kept as the RTL names them, and the functional
constraints. The top read the bank's slow view from its first placement. Only
``LANES`` in a scratch copy of the package changed between runs.

Scan flops replace the plain flops one for one after the floorplan, so the
counts below hold with scan. Every flop of the bank and all but 12 of the top
(the first pairs of the six reset synchronizers, which stay off the chains)
are DFFHQN cells whose SDFH twins add about 700 um2 to a bank and 770 um2 to
the top. Macros and bank instances are not counted.

=====  ===========  ==========  ===========  ========  ============
L      bank cells   top cells   8 banks +    to 318k   hypotheses
                                top
=====  ===========  ==========  ===========  ========  ============
40     31,997       41,686      297,662      -6.4%     7,680
48     33,620       42,078      311,038      -2.2%     9,216
56     35,110       42,313      323,193      +1.6%     10,752
64     36,606       40,576      333,424      +4.9%     12,288
72     38,484       40,706      348,578      +9.6%     13,824
80     40,022       41,119      361,295      +13.6%    15,360
=====  ===========  ==========  ===========  ========  ============

A bank grows by about 1,600 cells for every 8 lanes. The top does not depend
on L, and its count moves by about 1,000 cells between runs because the
search for a netlist that meets the clock starts afresh each time. At L = 64
the bank holds 9,548 flops and 101 clock gates, and the top 10,630 flops,
which is most of the difference from the plan's 30,000 at the top.

By count alone, L = 56 comes nearest 318,000. It gives 10,752 hypotheses,
below the 12,288 of the specification's throughput goal, and L = 64 is the
smallest value that meets that goal. We therefore keep L = 64, which is 4.9%
over the planned total.

Timing
------

Setup at SS against 678 ps, with ideal clocks, in three views of the same
netlists at L = 64:

=======================================  ==========  ==========
view                                     bank WNS    top WNS
=======================================  ==========  ==========
synthesis estimate of the layout         +1 ps       -48 ps
synthesis timing, fan-out wires only     -24 ps      -141 ps
sign-off timer (sta), pin loads only     +67 ps      +7 ps
=======================================  ==========  ==========

The estimate builds paths 5% slower than the layout will time them and
counts the buffers that layout adds. The second view adds no buffers, so it
shows the nets of high fan-out; its total negative slack at the top is
-101 ns. In the bank every view points at the noncoherent stage: the cross
products and squares start from the coherent write data and pass the dump
selection and an 8 by 8 multiply in one cycle::

    Endpoint u_back.u_noncoherent.cross_q[126]$_DFF_P_/D, slack -24.2097
    Startpoint u_back.u_coherent.memory_write_q[123]$_DFF_P_/CLK

The top is slower than the bank, and two places in its RTL set that:

* In the merge, ``accept && better`` enables about 3,000 entry flops in the
  cycle that compares a record with the search's best
  (``u_control.u_merge.last_search`` to ``entry_noise``, -48 ps by the
  estimate).
* In the scheduler, ``present_search`` decodes into the 32 member counters
  (``u_control.u_scheduler.present_search`` to ``member_count``, -47 ps).

The estimate also shows hresetn into the queues' reset synchronizers at
-38 ps. That path is one gate long, and the sign-off timer meets it with
637 ps to spare. The estimate keeps one required time a pin, and the gate
that joins both reset pins also carries core_rst_n's tighter bound.

Not checked
-----------

The counts rest on RTL that was still changing: the bank's flops moved from
9,492 to 9,548 during these runs. The top's count comes from a placement of
the bank, not from a routed one. No layout has been timed yet.
