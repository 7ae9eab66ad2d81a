bank-operand-register: noncoherent operands and local resets
============================================================

The first synthesis of the bank left 706 ps of negative slack in the
fan-out-only view, and its twenty worst endpoints were all in the noncoherent
stage. Each of those paths started at the coherent stage's write-data
registers and ran through
the dump selection and an 8 by 8 multiply into the cross products and
squares in one cycle. Those registers sit at the coherent macros, whose data
pins they also drive, while the multiplies belong beside the noncoherent
pair::

    Endpoint u_back.u_noncoherent.cross_q[126]$_DFF_P_/D, slack -24.2097
    Startpoint u_back.u_coherent.memory_write_q[123]$_DFF_P_/CLK

The bank's rst_n port also went straight into the enable of every clock gate
(each gate opens while its reset is asserted) and into every synchronous
reset. That net carries the 270 ps input budget of a bank port into over a
hundred clock-gate enables and every synchronous reset in the same cycle.

Fix
---

The coherent write data of a dump is now taken into operand registers of the
noncoherent stage, 8 lanes of I and Q at 16 bits, and the squares start from
them. The noncoherent read leaves one cycle later, with the operands, and
still comes four cycles ahead of its write, so each macro keeps one access a
cycle and the record of a dwell comes one cycle later. rst_n is registered
into four local copies, kept apart in synthesis: one for the segment buffer,
one for the rest of the front end, one for the lanes and drain, and one for
the accumulators onward. The copies feed the synchronous resets and the clock
gates. The top already sends no sample and no load in the first cycle of rst_n
high, which is the first cycle in which the copies are high.

Result
------

Both netlists were synthesized at the SS corner with the functional
constraints, as ``make synth-bank`` builds them.

=========================================  ======================  ======================
figure                                     before                  after
=========================================  ======================  ======================
cells                                      36,612                  37,247
registers                                  9,548                   9,812
area, macros included                      14,214.5 um2            14,312.5 um2
worst slack, fan-out-only view             -24.2 ps                -24.7 ps
total negative slack, fan-out-only view    -705.7 ps               -310.1 ps
slack by the layout estimate               +1 ps                   0 ps
latest path by the layout estimate         coherent write data to  lane accumulator
                                           cross products          (negate to sum)
=========================================  ======================  ======================

The 264 new registers are the 256 operand bits, the four reset copies and
four bits of stage tag. The total negative slack fell by 56%, while the worst
slack stayed where it was, because the new worst path starts at a weak
register::

    Endpoint u_back.u_noncoherent.cross_q[111]$_DFF_P_/D, slack -24.7249
    Startpoint u_back.u_noncoherent.operand_q[103]$_DFF_P_/CLK

That operand flop is an x1 with a fan-out of 14 and 148 ps of output slew,
since synthesis leaves the sizing to the layout. In placement-1 the layout
sized these flops to x2, and the same stage meets with 39.4 ps to spare
(operand_q[8] to cross_q[15]). The equivalence proofs of both netlists
against their RTL passed.

Not checked
-----------

Synthesis times ideal clocks and wires by fan-out, so these figures rank the
paths and do not predict the layout. The one-cycle shift of the
noncoherent pipeline was checked by the system testbench, whose systems,
saturation, repeat and workload runs on the new RTL pass. Each of its failing
runs first fails on a STATE read that the AHB slave answers with ERROR,
which lies outside the bank.
