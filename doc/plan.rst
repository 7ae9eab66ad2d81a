Choiseul-ACQ plan
=================

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one complex baseband stream
of 4-bit samples at 61.44 Msps. Eight identical correlator banks each
time-slice one datapath over 24 contexts, and each context correlates L = 64
code offsets at half-chip spacing, so the engine tests 8 x 24 x 64 = 12,288
hypotheses in real time. The bank is hardened once as acq_bank and placed eight
times under acq_top. The core clock runs at 1474.56 MHz (678 ps), exactly 24
times the sample rate.

The ports and registers are specified in doc/interface.rst. This page gives
the arithmetic, the schedule and the physical plan.

Frame and slots
---------------

A segment is 24 consecutive samples. The segment buffer of each bank has two
halves of 24 samples. While one half fills with the next segment, the other is
played out 24 times in one 576-cycle frame: slot s (frame cycles 24s to
24s+23) plays sample j of the segment in frame cycle 24s+j to context s of the
bank. A context that runs in a frame therefore sees all 24 samples of the
segment, in order, in its slot.

The frame that plays segment m is called the frame of segment m, and its
epoch is 24m, the number of the segment's first sample. A frame begins 20
cycles after its segment completes at the bank. At the nominal cadence the next
segment completes exactly as the frame ends.

Datapath arithmetic
-------------------

This section defines what a context computes in one frame. The reference model
follows it to the bit. All values are two's complement unless called unsigned.

Carrier wipe-off
~~~~~~~~~~~~~~~~

For sample j (j = 0 to 23) of its slot, a running context uses carrier phase
P_j, where P_0 is word A's carrier phase at the slot start and
P_{j+1} = P_j + R mod 2^32 with R the carrier rate of word B. After the slot,
P_24 is written back. The table index is k = P_j[31:28], and the table holds
round(7 cos(2 pi (k + 0.5) / 16)) and round(7 sin(...)):

===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====
k    cos   sin   k    cos   sin   k    cos   sin   k    cos   sin
===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====
0    7     1     4    -1    7     8    -7    -1    12   1     -7
1    6     4     5    -4    6     9    -6    -4    13   4     -6
2    4     6     6    -6    4     10   -4    -6    14   6     -4
3    1     7     7    -7    1     11   -1    -7    15   7     -1
===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====

With sample I + jQ, the wiped-off sample is (I + jQ)(cos - j sin):

    WI = I cos + Q sin
    WQ = Q cos - I sin

Both lie within -112 to 112 and are kept in 8 bits.

Code and window
~~~~~~~~~~~~~~~

The window is L bits; bit k is the replica half-chip of lane k, and a bit value
1 stands for -1. Position p is the index, within the code period, of the
half-chip in window bit 0, so lane k holds half-chip p - k. The periods are
2,046 half-chips for C/A, 4,092 for B1I and 8,184 for E1-C.

After sample j has been correlated, the code phase fraction F advances:
{carry, F} = F + code rate (33 bits). On a carry the window shifts by one
half-chip: p becomes p + 1, or 0 at the end of the period, every window bit k
moves to k + 1, and bit 0 takes the new half-chip h(p):

    h(p) = chip(p / 2) XOR (system is E1-C AND p is odd)

The XOR is the E1-C BOC(1,1) subcarrier: each chip goes out as +c, -c. The code
rate is below 2^32 / 12, so the window shifts at most twice in a slot and at
most one new chip enters.

For the Gold codes, generators 1 and 2 hold the state of the chip at p / 2.
When p moves to an even value the chip changes: at p = 0 the generators load
their start states (generator 1 the system's, generator 2 word B's), and
otherwise each steps once. The chip value is the XOR of both generators' last
stages. Stage 1 is bit 0 of each state field; a step moves stage i to stage
i+1 and puts the feedback into stage 1.

======  ======  ==========================================  ============
system  gen.    feedback (stages)                           start
======  ======  ==========================================  ============
C/A     1       3, 10                                       all ones
C/A     2       2, 3, 6, 8, 9, 10                           word B
B1I     1       1, 7, 8, 9, 10, 11                          01010101010
B1I     2       1, 2, 3, 4, 5, 8, 9, 11                     word B
======  ======  ==========================================  ============

C/A uses stages 1 to 10 and its last stage is 10; B1I uses 1 to 11. The
B1I start state 01010101010 lists stages 1 to 11 from the left. A satellite's
generator 2 start state is the state whose output sequence equals its
published phase-selected output, which software computes once per satellite.

E1-C chips come from the code memory: chip c of code slot q is bit c mod 128 of
word 32q + c / 128.

Lanes
~~~~~

Lane k adds the wiped-off sample, negated when window bit k is 1, over the 24
samples of the slot:

    SI_k = sum over j of (1 - 2 W_j[k]) WI_j
    SQ_k = sum over j of (1 - 2 W_j[k]) WQ_j

W_j is the window in use for sample j. The sums fit in 13 bits.

Coherent accumulate
~~~~~~~~~~~~~~~~~~~

In a frame with ld_acc, each lane's segment sums are shifted right by the
search's coherent shift s_c with rounding half to even, then added to the
coherent sums, saturating at -32768 and 32767. On the first segment of a
coherent interval the shifted sums are written without adding the old sums.

    T = round_half_even(S / 2^s_c)
    C = T                 (first segment)
    C = sat16(C + T)      (other segments)

Noncoherent sums
~~~~~~~~~~~~~~~~

On the last segment of a coherent interval, the new coherent sums are squared
and added (unsigned, at most 2^31), shifted right by the noncoherent shift s_n
with rounding half to even, and added to the noncoherent sum, saturating at
2^32 - 1. The first interval of a dwell writes without adding.

    U = round_half_even((CI^2 + CQ^2) / 2^s_n)
    N = U                 (first interval)
    N = satu32(N + U)     (other intervals)

Rounding half to even: q = floor(x / 2^s), r = x - q 2^s; q + 1 if r > 2^(s-1),
or if r = 2^(s-1) and q is odd; else q.

A saturation flag is kept for each context: the coherent flag is set when a
coherent add clips, the noncoherent flag when a noncoherent add clips. Both
are cleared at the dwell's first segment.

Peak and record
~~~~~~~~~~~~~~~

On the last segment of the dwell, the context's record holds the largest
noncoherent sum over its lanes (the lowest lane on equal sums), the code phase
of that lane at the dwell's first sample, (p0 - lane) mod period, where p0 is
the position at the start of the dwell's first slot, the sum of all its lanes'
noncoherent sums shifted right by ceil(log2 L), and its saturation flags.

Peak merge
~~~~~~~~~~

For each search the merge keeps the best record, the number of records still
due, the epoch, the start generation and an overrun flag. At each start it
clears the best record and loads the count with the number of members. A record
whose start generation is not the search's current one is discarded. When the
count reaches zero the report is queued (see doc/interface.rst for its format).
The overrun flag is set by any dropped segment between the dwell's first frame
and its last.

Scaling
~~~~~~~

The shifts keep noise and a strong signal inside the 16-bit coherent and
32-bit noncoherent sums. We size them for input noise of 3 LSB rms on I and Q.
The table entries have a magnitude of about 7.1, so each wiped-off component
carries about 21 LSB rms, and a segment sum of 24 samples about 104. Over n
segments the coherent noise grows to 104 sqrt(n) before the shift. We choose
the smallest coherent shift that brings it to 1,024 or less:

    s_c = max(0, ceil(log2(104 sqrt(n) / 1024)))

That leaves room for a signal 30 times the noise (a coherent SNR of about
29 dB) before the sums clip. For example, a 1 ms C/A or B1I interval is 2,560
segments and takes s_c = 3, and a 4 ms E1-C interval (10,240 segments) takes
s_c = 4.

A square is at most 2^31, so m noncoherent intervals fit in 32 bits with

    s_n = max(0, ceil(log2(m)) - 1)

A search with a shift below these values still works, and a clipped sum sets
the report's saturation flag.
