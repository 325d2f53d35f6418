Lambent-BRP specification
=========================

``brp`` is the beam refinement protocol engine of the 60 GHz mesh node modem.
It correlates the TRN subfields of each receive chain against Ga128 and
Gb128, forms a 16-tap channel estimate per chain, ranks the measured TX/RX
antenna weight vector (AWV) pairs by tap energy, steps the antenna schedule
and streams the best pairs to the MAC. It is hardened as one flat block on
ASAP7 with a 1.0 GHz core clock ``clk`` and a 100 MHz APB clock ``pclk``.
``NCH`` is the number of receive chains, 3 in this build.

This document describes how the block is built. What you see at its ports and
registers is specified in Lambent-BRP interface, and this document refers to
that specification instead of repeating it. The targets that sign-off holds
the block to are the limits of the Lambent-BRP requirements, and the README
lists each of them beside its measured value.

Function
--------

Sweeps
~~~~~~

A session normally begins with a sector-level sweep (SLS), which steps the
receive AWV through a list that starts at ``sls_base``. Receive refinement
(RX-BRP) then measures the neighbours of the best receive AWV, and transmit
refinement (TX-BRP) measures the neighbours of the best transmit AWV while
the receive AWV stays at its best. Each sweep is one TRN field of 1 to 64
subfields, and each subfield is one measurement slot for one
(``tx_id``, ``rx_id``) pair. The message format, the sweep states and the
pair of each slot are given in Lambent-BRP interface, sections TRN messages,
Sweeps and AWV schedule.

In each slot, each chain forms a 16-tap estimate, the metric unit reduces the
taps of all chains to one energy and a peak tap, and the ranking inserts the
slot into the sweep's best eight. When the last slot has been ranked, the
sequencer moves the centre to the best pair and the feedback unit streams the
report. The centres are kept from one sweep to the next, so each refinement
round starts from the best AWV of the round before. The ranking is cleared at
each start because the tap store holds the taps of the current sweep only.

Measurement slot
~~~~~~~~~~~~~~~~

A subfield is 640 samples, which is 320 valid cycles at two samples a cycle.
Local sample ``q`` of slot ``j`` is field sample ``offset + 640*j + q``.

==============  ==========  ================================================
Local samples   Segment     Use
==============  ==========  ================================================
0 to 127        Ga128       guard interval, in which the antennas settle on
                            the new AWV
128 to 255      -Gb128      not used by the taps
256 to 383      Ga128       Ga correlation, delayed 128 samples in the pair
                            combiner
384 to 511      Gb128       Gb correlation, added to the delayed Ga
512 to 639      Ga128       end of the window (at most local sample 589)
                            and time for the pipeline to drain
==============  ==========  ================================================

Tap ``i`` is taken at local sample ``511 + W + i``. At ``W = 0``, tap 0 is the
zero-delay path, and on a clean subfield with unit samples it is
128 + 128 = 256, with the sidelobes of the complementary pair cancelling.

The window and the pipeline behind it must both finish inside the subfield,
so the last slot of a sweep completes without any later samples. The unit
contract requires a slot's four tap words before its ``boundary``, which is
set at the edge after the slot's last sample. From the pins to the tap store
the pipeline is 13 cycles (ingest 2, correlator 8, pair combiner 2, tap
writer 1), and the margin below is worked out for 15. Count all of them as valid cycles for the worst case, because a
gap in ``rx_valid`` stalls the gated part. The cycle that carries local sample
``526 + W`` lies ``56 - floor(W/2)`` valid cycles before the slot's last cycle
when the subfield starts on lane 0, and ``57 - ceil(W/2)`` when it starts on
lane 1. Both are at least 15 for ``W`` up to 83. ``WINDOW`` has six bits, so
``W`` is at most 63, which leaves 10 valid cycles of margin.

AWV schedule
~~~~~~~~~~~~

The sequencer computes ``rx_id(j+1)`` while slot ``j`` is being received,
with ``neighbour_offset`` and ``pair_rx_id`` of ``brp_pkg``, and holds it in a
register. At the boundary of slot ``j`` only the load of that register into
``awv_idx`` remains, so the 6-bit neighbour-offset add and the type select
are off the path from the strobe to the north edge. This works because the
next AWV never depends on the slot that has just ended. The centres change
only when a sweep completes, so the pairs of a sweep are fixed when the
sweep starts.

Restarts and aborts
~~~~~~~~~~~~~~~~~~~

A start or an abort can arrive while measurements of the running sweep are
still in the pipeline. The ingest stops counting the field at a start or an
abort and raises no further ``boundary`` for it. In the cycle after, it raises
``message_retire``, which drops every measurement on its way at once:

* each tap writer closes its window and writes no word in that cycle, so a
  window that a gap in ``rx_valid`` holds open does not outlast the message
* the metric drops the word on ``tap_write`` and every word in its stages
* the ranking drops the metric on ``metric_valid`` and its two stages, and
  inserts nothing in that cycle

Every measurement that reaches the tap writers, the metric or the ranking
after that cycle belongs to the new sweep, whatever the number of messages or
the length of the gaps in between. A measurement of the discarded sweep
therefore never enters a later ranking or the metric table. Words of a
discarded sweep can remain in the tap stores, but the report reads only slots
that the new sweep ranked, and their words were written after the message.

Pipeline
--------

Each module is in a file of its own. SRAMs, clock gates and synchronizers are
instantiated only through their wrappers (``brp_ram_*``, ``brp_clock_gate``,
``brp_sync``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 10 56

   * - Unit
     - Module
     - Per
     - Cycles
     - Function
   * - ingest
     - ``brp_ingest``
     - block
     - 2
     - Registers the inputs, splits the chains, decodes TRN messages, counts
       field samples with their lane and raises ``boundary``.
   * - correlator
     - ``brp_golay``
     - chain
     - 8 valid
     - Correlates I and Q against Ga128 and Gb128, two samples a cycle, with
       one register after every add.
   * - pair combiner
     - ``brp_pair``
     - chain
     - 2 valid
     - Delays Ga by 128 samples in the 64x64 regfile and adds Gb, giving
       exact 16-bit I/Q taps.
   * - tap writer
     - ``brp_tapwr``
     - chain
     - 1 valid
     - Selects the 16-tap window and writes it as four 128-bit words.
   * - metric
     - ``brp_metric``
     - block
     - up to 6
     - Rounds, squares and sums the taps of all chains, and finds the peak
       tap.
   * - ranking
     - ``brp_rank``
     - block
     - up to 10
     - Writes ``{metric, peak}`` to the 64x28 macro and keeps the best eight
       slots sorted.
   * - sequencer
     - ``brp_seq``
     - block
     - 1 at the strobe
     - Holds the sweep state and the centres, and drives ``awv_idx``.
   * - feedback
     - ``brp_fb``
     - block
     - 6 to the header
     - Formats the report, reads the tap stores and drives the ``fb_*`` pins
       through a two-entry skid buffer.
   * - control
     - ``brp_regs``, ``brp_cdc``
     - block
     -
     - APB3 slave in ``pclk`` and the crossings to and from the core.

The registers of the correlator and pair combiner and both regfiles are
clocked from the slice's clock gate, which is enabled by the registered
sample valid. A gap in ``rx_valid`` therefore never shifts a delay line, and
the cycle counts marked "valid" are counted in valid cycles. The other units
run on the free clock.

AWV latency
~~~~~~~~~~~

Edges are counted from E0, the edge that samples a slot's last sample at the
pins.

======  ============================================================
Edge    Event
======  ============================================================
E0      last sample of slot ``j`` sampled by the ingest input register
E1      ``boundary`` set in the ingest
E2, E3  two registers carry the strobe toward the north edge
E4      ``awv_idx`` loads ``rx_id(j+1)`` and ``awv_valid`` is set
======  ============================================================

That is 4 edges against the requirement of 5, with one cycle to spare. The
two registers split the path from the ingest at the west pins to the north
edge into three hops, so no single cycle carries the strobe across the die.

Feedback latency
~~~~~~~~~~~~~~~~

Counted from E0 of the field's last sample, the steps up to ``rank_update``
are bounded by the unit contract.

===============================================  ==================
Step                                             At most, from E0
===============================================  ==================
last tap word written (before ``boundary``)      E0
``metric_valid`` of the last slot                E0 + 6
``rank_update`` of the last slot                 E0 + 16
``report_start``                                 about E0 + 17
``fb_valid`` with the header word                about E0 + 23
===============================================  ==================

The last row adds the 6 edges from ``report_start`` to the header word at the
pins (see Unit interfaces, Feedback). The header therefore leaves about 23
edges after the last sample, against the limit of 400, which leaves the MAC's
turnaround budget almost untouched.

The design does better than the contract. Even at ``W`` = 63 a slot's window
ends at sample 589 of the slot's 640, so its last word reaches the tap store
about 14 valid cycles before the slot's last sample, and the metric and the
ranking take less than that. The last slot is therefore ranked before E0 for
every ``W`` and offset, and ``report_busy`` is high from E0 + 3 on. A start
sampled at E0 + 1 or E0 + 2 discards the sweep, and one sampled from E0 + 3 on
is rejected, where the contract alone would allow either up to E0 + 17.

Throughput
~~~~~~~~~~

The datapath takes two samples in each valid cycle and does not stall the
front end, so each chain produces one estimate every 320 valid cycles, which
is the rate that the bench measures. The work per slot behind the tap bus is
small by comparison: four tap-store writes, one metric of at most 6 cycles,
one ranking step of at most 10 cycles and one write of the 64x28 macro.

Correlator
----------

Each chain has a correlator for I and one for Q. Each is an efficient Golay
correlator of seven stages that takes two samples a cycle. Stage ``k`` (1 to
7) forms, from ``A_0 = B_0 = x``::

    A_k(n) = A_{k-1}(n) + W_k * B_{k-1}(n - D_k)
    B_k(n) = A_{k-1}(n) - W_k * B_{k-1}(n - D_k)

with delays ``D = 1, 8, 2, 4, 16, 32, 64`` samples and weights
``W = -1, -1, -1, -1, +1, -1, -1``. Only the B branch is delayed.

This recursion defines the sequences. Let ``a_7`` and ``b_7`` be the
responses of ``A_7`` and ``B_7`` to a unit impulse at ``n = 0``. Then, for
``m = 0`` to 127,

    ``Ga128(m) = a_7(127 - m)`` and ``Gb128(m) = b_7(127 - m)``.

These are the DMG PHY's Ga128 and Gb128. Because the recursion is linear,
``A_7(n)`` is the correlation ``Ga(n)`` of Lambent-BRP interface, section
Channel estimate, and ``B_7(n)`` is ``Gb(n)``. Each peaks on the last sample
of its sequence. Written as bits, with +1 as 1 and element 0 as the most
significant bit, the sequences are:

==========  ==========================================
Sequence    Value
==========  ==========================================
Ga128       ``0xC059CF563FA6CF56C059CF56C05930A9``
Gb128       ``0x3FA630A9C05930A9C059CF56C05930A9``
==========  ==========================================

The reference model checks its stage correlator against a direct correlation
with these sequences.

An even delay is ``D_k/2`` cycles on both lanes. The delay of 1 pairs lane 1
with lane 0 of the same cycle, and lane 0 with lane 1 of the previous valid
cycle.

=====  =====  =====  ==============  ================  ====================
Stage  D_k    W_k    Delay (cycles)  Output range      Delay flops per I or Q
=====  =====  =====  ==============  ================  ====================
1      1      -1     lane swap       -256 to 255       8
2      8      -1     4               -511 to 511       72
3      2      -1     1               -1020 to 1022     20
4      4      -1     2               -2038 to 2042     44
5      16     +1     8               -4080 to 4084     192
6      32     -1     16              -8156 to 8164     416
7      64     -1     32              -16320 to 16328   192, and the 32x46
=====  =====  =====  ==============  ================  ====================

The ranges are over both branches. Stage 7 holds the 64-sample delay of
``B_6`` in the 32x46 regfile, except for the low bits (see Memories).

Datapath widths
---------------

No stage needs a clamp. A stage-``k`` output is a sum of ``2^k`` input
samples, ``P`` of them with weight +1 and ``M`` with weight -1. With samples
from -128 to 127, its largest value is ``127*P + 128*M = 2^(7+k) - P`` and its
smallest is ``-(2^(7+k) - M)``. The current sample always enters through the
undelayed A path with weight +1, so ``P`` is at least 1 and the output fits
``8+k`` signed bits. Ga has ``P = 64`` (-16320 to 16320) and Gb has ``P = 56``
(-16312 to 16328), so both fit 15 bits.

A tap adds ``Ga(p - 128)`` and ``Gb(p)``, which use disjoint samples, so their
extremes add to -32632 and 32648, and a tap component fits 16 bits exactly.

===============================  ===========================  ===============
Value                            Range                        Bits
===============================  ===========================  ===============
stage ``k`` output               see Correlator               ``8+k`` signed
Ga, Gb                           -16320 to 16328              15 signed
tap component ``t``              -32632 to 32648              16 signed
``t + 2^(s-1)``                  at most 32680                16 signed
rounded ``r``                    -512 to 511                  10 signed
``r^2``                          at most 2^18                 19 unsigned
``r(I)^2 + r(Q)^2``              at most 2^19                 20 unsigned
``e(i)``, summed over chains     at most ``NCH * 2^19``       21 at NCH=2
sum over 16 taps                 at most ``16 * NCH * 2^19``  25 at NCH=2
metric                           0 to 2^24 - 1                24 unsigned
===============================  ===========================  ===============

The rounding add cannot overflow 16 bits, because ``32648 + 32`` is below
2^15. At the reset shift of 6 the rounded value lies between -510 and 510,
so saturation to 10 bits acts only at smaller shifts. Sixteen taps over two
chains reach exactly 2^24, one above the largest 24-bit value, so the sum is
kept in 25 bits and saturated at 2^24 - 1. At a shift of 6 the sum stays at
most 32 * 2 * 510^2 = 16,646,400, below the saturation value. At NCH=3 the
sum needs 26 bits and can saturate at any shift.

Memories
--------

=====================  ==============  =====  ===========  ================  ==========================================
Macro                  Size (um)       Per    Unit         Words x bits      Contents
=====================  ==============  =====  ===========  ================  ==========================================
``fakeregfile_32x46``  6.08 x 16.8     chain  correlator   32 x 44 of 46     bits [13:3] of four ``B_6`` values
``fakeregfile_64x64``  8.36 x 28       chain  pair         64 x 60 of 64     Ga of two samples, I and Q, 15 bits each
``fakeram_256x128``    16.72 x 84      chain  tap store    256 x 128         64 slots x 16 taps x 32 bits, 4 words a slot
``fakeram7_64x28``     14.63 x 6       block  ranking      64 x 28           ``{metric[23:0], peak[3:0]}`` per slot
=====================  ==============  =====  ===========  ================  ==========================================

At NCH=2 that is seven macros of 3,569 um^2 in all, and at NCH=3 ten macros
of 5,310 um^2.

Stage 7 carries four values of 14 bits a cycle (two lanes, I and Q), which is
56 bits and more than the 46 of the macro. The macro therefore holds bits
[13:3] of each value (44 bits, with 2 spare), and a 32-stage flop delay line,
enabled like the macro, holds bits [2:0] (12 bits). The macro registers its
address at one edge and its data is registered at the macro's pins at the
next, so a read in valid cycle ``t`` is available in cycle ``t + 2``. To match
the 32-stage flop line, the word written in valid cycle ``v`` is read in cycle
``v + 30``, which is two words ahead of the write pointer. The 64x64 regfile
reads two words ahead in the same way, so its path is 64 valid cycles (128
samples).

Each macro read is registered at the macro's pins before any logic, and the
macro inputs come from flops within 10 um. Both regfiles take their
slice's valid-gated clock, because the kit's model drives the read data to X
after an edge without a read. The tap store port is shared between the tap
writer and the feedback unit (see Unit interfaces).

The kit's macro models either lack pins that the LEF has or OR each write into
the old word. The project therefore has its own model of each of the four
macros, with a plain write, the old word at the read data in a write cycle,
and X while the macro is not enabled. The sign-off configuration names these
models.

The kit gives these macros a typical view only, with an access time of
218 ps and setup and hold of 50 ps. Sign-off derates them by 10%, to 240 ps
and 55 ps, at every corner. A read registered at the pins then uses about a
quarter of the period. The 55 ps of hold on each input needs about five hold
buffers a pin, and the channel beside each tap store has room for them.
Timing figures on macro paths, and figures that use the macro powers of the
requirements, are estimates.

Clocks
------

``clk`` enters at the northeast corner, where the modem's clock spine ends,
while the correlator flops sit at the west inputs. The project's own clock
script (``flow/cts.tcl``) builds a trunk from the pin toward the southwest
and hangs 14 taps on it. The trunk ends at the centre of the registers behind
the clock gates, weighted by their count, because those branches are the
deepest. At NCH=3 that end lies at about (51, 82) um, 197 um from the pin,
and the trunk has four BUFx24 buffers about 66 um apart. The trunk nets get
double spacing at the minimum width on M4 to M7. Double width broke the
deck's rule against widths that are even multiples of the minimum.

Gated and free registers hang on separate taps. The 21 clock gates form
three or four gated taps, each gate placed beside its tap, and the free
registers are split into the remaining free taps by their position. A gated
tap drives its gates directly from the trunk. The free taps hang on side
buffers, one beside each trunk buffer and on the same input, so the trunk
drives only its next buffer and the gated taps. With the free taps on the
trunk itself, a trunk stage took 46 to 53 ps at SS, and the latest branch
came 10 ps later. The tree builder works below the free taps and below every
gate, on the nets that the script lists, with up to 30 sinks within 60 um
under each leaf buffer. The regfiles take
their slice's gated clock, and the tap stores and the 64x28 macro take a
free tap's. Each macro clock pin gets a BUFx12f of its own beside it, fed
from the net one level above the nearest leaf, so that the macro arrives
with the registers of that leaf. Hung on the leaf itself, the pair's regfile
came last on a long wire, at 359 ps with 90 ps of slew.

Each free tap and each gate is then padded with BUFx4f cells up to the latest
branch, measured at SS with placement parasitics. That takes out the spread
of the trunk and the delay of the gates. The whole tree is SLVT, because in
LVT the deepest branch arrived 430 ps after the pin at SS (runs/clock-tree.rst).

=================================  ==================  ===================
Part, at SS with the late derate   Insertion           Skew
=================================  ==================  ===================
trunk to its end                   about 130 ps
tap buffer                         about 25 ps
clock gate                         about 25 ps
tree below the gate                130 to 150 ps
measured after the tree            379.9 ps            55.5 ps
routed and extracted, second pass  341.9 ps            34.6 ps
target                             300 ps              60 ps
limit                              350 ps              80 ps
=================================  ==================  ===================

The measured row comes from the project's insertion and skew script on the
database after the tree and timing repair of the first trunk, with
placement parasitics, and the last row from the same script on the routed
and extracted block of the second full pass (runs/second-pass.rst), with the
macro clock buffers and the 70 um trunk pitch. The
plan's estimate of 245 to 265 ps took 25 ps for each cell, which SS at
0.63 V does not give. A BUFx24 took 30 to 40 ps on the trunk, and the tree
below a gate of 944 registers adds 130 to 150 ps. The script measures both
figures again on the routed, extracted design at every corner.

The gates are not split. Copies of each gate of more than 300 registers,
with the same enable and one for each group of registers found by their
position, were tried on the placed database of the second pass: the gated
taps then drove up to 23 gates, and the latest branch rose from 338 to
361 ps after the tree (runs/closure.rst).

``pclk`` is local to the control region at the south edge and clocks only
the APB side.

Resets
------

Every flop has a synchronous reset or none, because ASAP7's scan flops have
no asynchronous reset. Datapath registers carry no reset, while the valid,
marker, counter and state bits have one. Each reset passes a two-flop
``brp_sync`` and one registered fan-out stage per unit, in its own clock.
``presetn`` also passes a ``brp_sync`` into ``clk``, where it holds the commit
acknowledge (see Crossings).

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 5 ``pclk`` periods (50 ns)
     - Resets the sweep state, the ingest counters, the ranking list
       and written bits, the sequencer and centres, the counters, the result
       holding registers and the feedback interface. The core shadows return
       to ``CONFIG_DEFAULT`` and ``core_defaults`` is set. The core's
       acknowledge toggle reloads from the synchronized request, so a pending
       commit is discarded. The APB side is not reset, and it sees the core
       in reset through ``core_reset``.
   * - ``presetn``
     - 5 ``pclk`` periods (50 ns)
     - Resets the staging registers, the commit buffer, the request toggle
       (to 0) and the register copies. While the synchronized ``presetn`` is
       low in ``clk``, the core holds its acknowledge toggle at 0 and makes no
       copy. The core keeps running with its configuration.

The minimum lengths and what you see at the ports are those of Lambent-BRP
interface, section Resets. Lambent-BRP crossings works through the timing of
each reset in both clocks.

Crossings
---------

=========================  ===========  =============================================
Crossing                   Direction    Method
=========================  ===========  =============================================
configuration commit       pclk to clk  commit buffer and request toggle, acknowledge
                                        toggle back, both through ``brp_sync``
status and results         clk to pclk  core-side holding registers, copied on a
                                        synchronized request and acknowledge
metric table read          both         ``table_request`` and ``table_slot`` to the
                                        core, ``table_ack`` and ``table_entry`` back
core reset state           clk to pclk  ``brp_sync``, read as ``core_reset``
APB reset                  pclk to clk  ``brp_sync``, holds the acknowledge at 0
=========================  ===========  =============================================

A commit copies the staging registers into the commit buffer and flips the
request toggle. The core copies the buffer into its shadows only in a cycle
in which no sweep runs, then flips its acknowledge toggle. While the two
toggles differ, ``commit_pending`` is set and a further commit gets
``pslverr``, so the buffer is stable during a copy. A commit that the
core has copied before the synchronized ``presetn`` reaches it stays applied,
and one that it has not copied is discarded.

Each path between the clocks is bounded by
``set_max_delay 1.0 -ignore_clock_latency`` together with
``set_false_path -hold``. No clock groups are used, so sign-off keeps the bound
on each crossing. Lambent-BRP crossings gives each handshake and its worked
timing.

Scan
----

Plain flops are mapped to DFFHQN cells. After floorplan the project's own
odb script swaps them to SDFH scan flops, and after global placement it
stitches them by location into 8 chains. Chains 0 to 6 are in ``clk`` and are
balanced within 10%. Chain 7 holds the ``pclk`` flops, so no chain mixes
clocks and no lockup latch is needed. At NCH=2 the ``clk`` chains hold about
1,100 flops each, and one load takes about 11 us at 100 MHz.

Each chain's first and last flops lie within 10 um of its scan ports, and no
chain ends on a ``brp_sync`` stage. SDFH has only a QN output, so the data
inverts at every flop. A bit shifted into a chain of ``L`` flops leaves
``scan_out`` after ``L`` shift cycles, inverted when ``L`` is odd, and the
scan shift simulation must expect that.

Clock gates are ICG cells, with the test enable tied to ``scan_en`` in
``brp_clock_gate``, so the gated clocks run during shift.

======  =================  ====================================================
Mode    Clocks             ``scan_en``
======  =================  ====================================================
func    clk 1 ns, pclk     held at 0 by case analysis
        10 ns
shift   both 10 ns         free, bounded to 1 ns from its pin into the ICGs
                           of both clocks, with SE of every scan flop held
                           at 1
======  =================  ====================================================

The shift mode holds the scan flops' SE pins rather than ``scan_en``,
because OpenSTA passes no clock edge through an ICG whose SE or ENA is held
at 1, and every register behind a gate would then go unclocked. The written
shift views select those pins by their cell (``SDF*``), so a top that times
scan with the netlist gets the same constraint. ``make check_shift`` fails
on any unclocked register or unconstrained endpoint of the final netlist
under the shift SDC and under both written shift views.

The bound on ``scan_en`` names the SE pins of the 21 clock gates as its
ends. A bound from the pin alone also ended at the buffers ahead of the
scan flops' SE pins, which the mode holds, and timed the whole scan enable
tree, 2.3 ns at SS, against 1 ns (build F, runs/retire-run.rst).

The flow SDC leaves ``scan_en`` free so that the shift paths get hold
repair. In func the scan ports get a constraint with a written reason,
because SDFH keeps its SI timing checks in that mode too.

Floorplan
---------

The outline is a rectangle of 1.6:1 (width to height), drawn for the chosen
NCH and fixed at RTL freeze. Its area is the cell area of the synthesized
netlist after scan swap, plus taps and macros, at 54% starting utilization.
With the estimate at NCH=2 of 6,000 um^2 of cells and 3,569 um^2 of macros,
the core is 9,569 / 0.54 = 17,720 um^2, which is about 170 x 106 um. At NCH=3,
about 7,700 um^2 of cells and 5,310 um^2 of macros give about 196 x 123 um.

========  ========================================  ========  ==========
Edge      Ports                                     NCH=2     NCH=3
========  ========================================  ========  ==========
west      ``rx_*``, ``trn_*``                       82        114
north     ``awv_*``, ``fb_*``, ``clk``, ``rst_n``   76        76
          (``clk`` and ``rst_n`` at the east end)
south     APB, ``pclk``, ``presetn``, scan          100       100
========  ========================================  ========  ==========

Each port is registered at its edge. An input's first flop and an output's
last flop sit within 10 um of the pin. ``fb_ready`` drives the load enable of
the ``fb_*`` output register directly, so its path is the tightest at the
north edge, with about 470 ps for a fan-out to 66 enables.

Each region is sized from its own cell area to about 50% starting density,
so that no region starts far above the block's average.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region (NCH=2)
     - Contents
   * - west, x = 0 to about 75 um
     - One horizontal slice per chain, chain 0 to the north. Each runs west to
       east: ingest flops at the pins, correlator stages 1 to 6, stage 7 with
       its 32x46 regfile, and the pair combiner with its 64x64 regfile. The
       regfiles sit against the nearer north or south core edge, with their
       pins facing the logic. The two slices hold about 3,310 um^2 of cells.
   * - middle, about 75 to 110 um
     - Tap writers, metric, ranking with the 64x28 macro on the south edge,
       the sequencer and ``awv_*`` registers at the north edge, and the APB
       registers and crossings at the south edge.
   * - east, about 110 to 170 um
     - The tap stores, upright against the south edge with their pins facing
       west. One store sits against the east core edge, with a channel of at
       least 20 um to its west for its interface flops and hold buffers. The
       other store sits west of that channel.
   * - northeast, above the tap stores
     - Clock entry, the start of the trunk, the feedback formatter and the
       ``fb_*`` registers.

At NCH=3 the floorplan is drawn afresh on the same rules. The middle chain's
regfiles go to an edge beside those of another chain, with a registered hop,
and the three tap stores with their channels take a band of about 92 um.

Global placement spreads the cells to a target density of 50% of the free
core. The first two passes used 56%, while the cells filled 46.6% of the
free core at that point. The surplus, about a sixth of the free area, then
gathered where no net pulls: a band about 10 um tall across the west third,
between the slices of chain 0 in the north and chain 2 in the south, which
share no nets, and strips east of the tap stores. At 50% the cells cover
nearly the whole core and a gap of about 4 um remains between those two
slices. On the placed netlist of the second pass, the worst setup path at
placement (in the metric unit) went from +2.9 to -0.9 ps with the lower
target, which repair after placement recovers.

Macros are not rotated, because their pins are M4 stubs on one edge and M4
runs horizontally. Each macro has a 2 um halo and sits flush with a core
edge, so no row beside a macro is shorter than 14 um and each cell lies
within 30 um of a tap. A macro on the north edge stands up to one M4 pitch
(48 nm) below the edge. Every macro pin lies 12 nm above a multiple of that
pitch from the macro's origin, so this puts the pins on the M4 tracks. The
router found no access to the pins of a macro off the track grid. The
placement and macro scripts find their objects by query.

The final figures come from the trial run, which sets NCH before the outline
is drawn (runs/trial-nch.rst, flow of commit 2d1f3c5).

======================================  ================  =====================
Figure                                  Estimate          Trial run
======================================  ================  =====================
NCH                                     2 or 3            3
synthesized cells                       29,200 (NCH=3)    44,396
cell area after scan swap and taps      7,700 um^2        8,317 um^2
macro area                              5,310 um^2        5,310 um^2
starting utilization                    54%               54.03%
core at 54%, 1.6:1                      196 x 123 um      200.88 x 125.55 um
die                                                       205.20 x 129.87 um
cells after tree and hold repair        39,000            52,831
======================================  ================  =====================

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 2d1f3c5, at NCH=3, and the outline below is
fixed with it. The first full pass through routing called for no RTL change:
the structure and crossing checks pass with the unread APB bits and the
crossings listed in the sign-off configuration. A later RTL change needs a
reason from a report, a review finding or a failing test.

=======  ==================  =============
Outline  Width x height      Area
=======  ==================  =============
die      205.20 x 129.87 um  26,649.3 um^2
core     200.88 x 125.55 um  25,220.5 um^2
=======  ==================  =============

The core is 1.600:1 and starts at 54.03% utilization: 8,196.7 um^2 of cells
after scan swap, 119.8 um^2 of taps and 5,309.9 um^2 of macros. The die adds
a margin of 2.16 um on each side, which is eight rows.
The flow holds this core size for NCH=3 (``frozen_core`` in
``flow/config.tcl``) instead of sizing it from the netlist again, so a
netlist change after freeze leaves the outline as it is.

Power grid
----------

Signals use M1 to M7 only. M8 and M9 carry the power mesh, and the block's
supply pins are its M9 straps, on which the modem top lands.

======  ==========  =====================  ==========  =====================
Layer   Direction   Width                  Pitch       Use
======  ==========  =====================  ==========  =====================
M1, M2  along rows  18 nm                  0.54 um     rails
M5      vertical    0.12 um                5.4 um      straps
M6      horizontal  0.288 um               5.4 um      straps
M7      vertical    0.544 um               5.4 um      straps
M8      horizontal  1.6 um                 10.8 um     mesh
M9      vertical    1.6 um                 10.8 um     mesh and supply pins
M5      vertical    0.12 um                1.08 um     macro grid
======  ==========  =====================  ==========  =====================

Pitches are those of a VDD and VSS pair. Vias join each layer to the next
one that crosses it: the rails to M5 through stacks, M5 to M6, M6 to M7, M7
to M8 and M8 to M9. Over each macro, M5 straps cross every horizontal M4
power stripe of the macro and join the core's M6 straps, which cross the
macro at three to sixteen places along its height. Each macro is therefore
fed from both of its ends and from its middle.

Budget
~~~~~~

Sign-off feeds each supply at its M9 pins and adds the macro powers of the
requirements to the workload's cell power at TT, 0.7 V. The limit of 3% of
0.7 V is 21 mV per rail. The grid is sized for the 108 mW that the second
full pass drew, not the 63 mW first estimated, which is 154 mA in each rail.
The macros draw 34 mW of it (49 mA), and the cells 74 mW over the 19,900
um^2 of core outside the macros, which is 5.3 uA/um^2 on average. Bins of
the placed design run up to twice that.

==========================  ======  =========  ================
Load                        Power   Current    Density
==========================  ======  =========  ================
cells, average              74 mW   106 mA     5.3 uA/um^2
tap store (1,404 um^2)      6 mW    8.6 mA     6.1 uA/um^2
64x64 regfile (234 um^2)    3 mW    4.3 mA     18 uA/um^2
32x46 regfile (102 um^2)    2 mW    2.9 mA     28 uA/um^2
==========================  ======  =========  ================

The resistances are those that sign-off applies: 1.268, 0.832, 0.463,
0.380 and 0.401 ohm/sq on M1, M2, M5, M6 and M7 to M9, and 17.2, 11.8, 8.2
and 6.3 ohm a cut on V1 to V3, V4 and V5, V6 and V7, and V8. A strap of
resistance r per um that collects current i per um over a span L between
two feeds drops i r L^2 / 8 at its middle, and i r L^2 / 2 at the end of a
span fed from one side only. The budget is spent as follows, with the
cells at twice their average density:

==================  ========================================  ===========
Part                Span and load                             Drop
==================  ========================================  ===========
M1 and M2 rails     5.7 uA/um, 27.9 ohm/um, 5.4 um            0.6 mV
rail to M5 stack    31 uA through V2, V3 and V4 (46 ohm)       1.4 mV
M5 and M6           5.4 um mesh, fed at every M7 crossing     0.3 mV
M7                  57 uA/um, 0.74 ohm/um, 10.8 um            0.6 mV
M8                  115 uA/um, 0.25 ohm/um, 10.8 um           0.4 mV
macro grid          see below                                 up to 10 mV
==================  ========================================  ===========

The old grid spent its budget in two places. With M8 pairs at 21.6 um and
the last one at y = 115.6 um, the band north of it hung on 12 um of M5 and
M6 fed from one side (3 mV on M7 alone, and M7 was only a landing), and the
M5 and M6 straps reached M8 through only 162 via stacks a net. An M7 strap
at every M5 pitch joins every M6 crossing to M8, and a mesh pitch of 10.8
um puts a pair of M8 straps along both the south and the north edges.

Sign-off reports each macro at its centre, where its current enters the M4
stripe nearest the centre. An M4 stripe of the regfiles is 96 nm tall, 5.1
ohm/um, so the drop along it to the next M5 strap of the macro grid counts
most: at 2.9 mA, each half micron costs about 7 mV before the cuts. The macro
grid's M5 straps therefore run at 1.08 um, a quarter of a micron or so from
any point of a stripe.

M7 is also the top signal layer. The straps take 1.69 um of every 5.4 um
(31% of the M7 tracks), and signal routing used 0.14% of M7 before the
straps, so the straps leave it ample room.

Trials on the routed database of the second pass, with its power and the
grid rebuilt (``signoff run --only power,ir``):

==================================================  =======  =======
Grid                                                VDD      VSS
==================================================  =======  =======
second pass: M5-to-M8 stacks, mesh 21.6 um          13.7%    18.0%
M7 straps at 10.8 um, mesh 21.6 um                  3.17%    4.32%
M7 straps at 5.4 um, mesh 21.6 um                   2.38%    3.35%
M7 at 5.4 um, mesh 10.8 um, macro M5 at 2.16 um     1.63%    1.61%
M7 at 5.4 um, mesh 10.8 um, macro M5 at 1.08 um     1.34%    1.36%
==================================================  =======  =======

The last row is the grid of the flow. Its worst points are the metric
table on VDD (9.4 mV) and the northwest regfile on VSS (9.5 mV). The drop
in the modem top's grid down to the M9 pins is not part of this budget.

Hold ECO
--------

Hold is repaired at 5 ps after the tree, on placement wires, and at 12 ps
after global route, on its estimated wires. On the first pass the worst hold
at FF read -2.0 ps on this flow's own extraction and -6.0 ps at sign-off, so
the ECO stage (``flow/eco.tcl``) works on the routed, extracted block. It
mends every hold path within 8 ps at SS and FF, first by swapping cells for
their slower twins (below). Where a path stays below 4 ps, it adds buffers,
places them with every other cell locked, reroutes the nets of the new and
resized cells and of the cells beside them in their row, and fills the rows
again.

The margin at global route follows from the shift that detailed routing
takes. On the closure rebuild at a margin of 5 ps, hold at FF moved by -1 ps
at the median and by -4 ps at the 5% tail from the global route estimate to
the extraction, and 1,473 paths came out within the ECO's 8 ps. The ECO then
added about 1,300 buffers, and its reroute on the new grid stalled at 361 to
1,125 violations in every attempt (runs/closure.rst). Of the endpoints below
8 ps after routing, all but 86 had less than 12 ps at global route, so the
repair there now keeps 12 ps and the ECO is left about a tenth of the work.

Rerouting only the changed nets left a neighbouring pin without an access
point (DRT-1231) once about 200 buffers went in, so new cells keep one free
site on each side and take no pin access from the locked cells beside them.
The router can still stop on a pin of an unchanged cell whose net a later
iteration rips up. The ECO then reroutes the nets of the cell that the
message names and runs the router again, up to six times, and after that
routes every signal net again on the kept guides. The incremental global
route gets the layers and capacities of the global route stage.

On the mended RTL (build E of runs/retire-run.rst) the buffer ECO stopped
in its router on the scan enable and scan input pins of unchanged registers
and left 118 markers beside its 62 new buffers, in nine variants. So the
ECO now mends hold first by swapping a cell on a failing path for its
slower twin, LVT to RVT or SLVT to LVT. The twins have the same footprint
and pins, so no wire changes. Each failing path, worst first, offers the
cells of its data path from the launching register on, and then its
capturing register, whose slower twin can need less hold time. A swap
stands if the worst setup slack at the cell's pins stays at 10 ps (or where
it was, if lower), the hold slack at its inputs stays at the margin (or
where it was), and the path's slack rises. Cells on port paths and on the
leaf nets of the reference pins keep their flavour, as in leakage recovery.
Up to four passes run, each timed in full again after it, since the
incremental update after ``replace_cell`` misread the worst setup slack as
-4,271 ps in a trial. Hold buffers and their reroute follow only for a path
still below 4 ps (``ECO_BUFFER_MARGIN``), the most by which sign-off has
read hold below this extraction. A path between 4 and 8 ps that no swap
can lift is left to sign-off, and the rounds table says that the margin
was not reached. In the trial on build E's routed database, 65 swaps of
SDFHx1 from LVT to RVT took hold from -8.85 to 8.57 ps at SS and from
-4.71 to 5.69 ps at FF, with setup at 24.30 ps as before, in two rounds of
about two and a half minutes each. The remaining path, a scan input at
5.69 ps at FF, already had both its registers swapped.

The detailed router takes its layer range from the last
``set_routing_layers``: the ECO's incremental global route sets M2 as the
bottom signal layer, and the router then ran without M1 and V1, unlike the
route stage. The ECO sets the route stage's range (M1 to M7) again before
its detailed route. That alone did not end the stop at DRT-1231.

The repair ended 3 to 9 ps short of its margin once the new wires were
routed, so the stage works in rounds (``flow/eco.sh``). Each round extracts
the current database in a session of its own, because extraction drops the
router's patches, and times hold on it. The stage ends when the margin holds
on that extraction. Otherwise the round repairs, reroutes and fills, and the
next round judges the result. After three repair rounds a last extraction
only measures, and a margin that still fails is printed and left to sign-off
to judge. ``5_eco.rounds`` lists each round's hold before and after, the
paths within the margin, the cells added and changed and the nets rerouted.

Port paths
----------

The Liberty view's arcs are the delays of the port paths: from an input
port to its first registers or macros, and from the last registers to an
output port, with the clock tree's arrival at those registers. A committed
view must equal the one that a clean rebuild writes on any machine, within
sign-off's ``rebuilt`` tolerance of 1% or 0.5 ps. The flow therefore settles
the port paths before detailed routing and leaves them alone after it, so
that the noise of routing moves an arc only by its wires.

In release 1.0 that did not hold. Detailed routing moved the hold of the
input port paths far more than that of the rest (release 1.0 build, 5_1_grt
with its estimate against 5_route with its extraction, the 174 input data
endpoints within 80 ps at FF): by +1.4 ps at the median, -15.4 ps at the 5%
tail and -20.7 ps at worst at FF, and by up to -30.7 ps at SS. The worst,
``trn_data[6]``, went from 18.5 ps to -2.2 ps at FF. Of its 20.7 ps, 12.6 ps
came from the wire between the input buffer at the port and the register
(estimated at 20.1 fF, extracted at 12.8 fF), 6.2 ps from the clock
arrivals, since the port budget counts from a reference register whose
arrival fell by 25.2 ps against 19.0 ps at the capture register, and the
rest from the cells and the hold time. The ECO then mended port paths,
and on another machine, whose routing gave other figures (-2.73 ps against
-2.22 ps at FF on that path), it mended others, so that the arcs of
``rx_data[18]`` in brp_SS.lib moved by 1.2 ps.

So the hold repair at global route keeps 35 ps on the input port paths
(``grt_port_hold_margin``), against 12 ps on the rest: the ECO's 8 ps, and
27 ps, 30% over the worst shift measured, for the routing of another
machine. The repair lowers each input's minimum delay by the difference for
its run and sets it back after. ``scan_en``, which reaches every scan flop,
keeps the common margin. Outputs need no margin of their own: their hold
moved by -10.6 ps at worst and stood at 32.8 ps or more after routing.

The repair reaches 35 ps on its own estimate. Once its buffers are routed
globally the port paths read 29.7 ps at FF, and after detailed routing
17.9 ps (port-path run, runs/port-paths-run.rst), 9.9 ps clear of
the ECO's margin. A second detailed routing of the same global route read
18.6 ps.

After routing, the ECO (``flow/eco.tcl``) stops with an error when a port
path is within its 8 ps, rather than mend it, and marks the cells and nets
of the port paths don't-touch for its repair. Its reroute of the cells
beside each new buffer keeps the wires of the held nets (below), since a
clock net routed again moves the arrival at its registers. Leakage recovery leaves
the cells of the port paths in their flavour. On the release 1.0 build the
port paths held 1,646 cells (1,056 buffers and 277 registers) and 1,568 nets
that no other logic uses, and in the port-path and held-net runs 2,017 cells and
1,939 nets.

Every stage's report from the floorplan on gives a fingerprint of its
database (``flow/report.tcl``): a SHA-256 each of the cells with their
masters and places, the pins, the power wires, the signal nets with their
wires and vias, and the global route's guides. ``5_eco.rounds`` gives one
for each repaired round. Two builds can be compared stage by stage with
them, whatever the bytes of their databases.

In the port-path run the views followed the routing. A second detailed
routing of its global route, in another order, moved the clock
arrival at the port registers by about 3 ps at SS, and with it each input's
setup and hold constraints and each output's clock-to-output delay, by up to
6.3 ps at SS (runs/port-paths-run.rst). The clock nets were routed with all
others. On the way to ``u_ingest.rx_data_pin[26]``, 1.7 ps of its 2.5 ps
came in one stage of the trunk, from ``clk_trunk_2`` to
``clk_trunk_free_3``, whose net kept its capacitance within 0.1 fF, so the
trunk's wire resistance moved. A trial that routed the clock nets alone in
two orders gave two clock routings, so the clock's wires follow the order in
which the router meets the nets around them.

Held nets
~~~~~~~~~

Detailed routing (``flow/route.tcl``) therefore routes the held nets first:
every clock net and every net that only port paths use, 2,734 nets in the
held-net run (795 clock nets and 1,939 port-path nets). It sets
the global-route guides of every other net aside, so that the router routes
the held nets alone, in one pass whose order no other net decides, then puts
those guides back and routes every net with the held nets' wires in place.
The router's first passes leave a net that has wires alone; its repair
passes rip up any net beside a violation, held nets among them.
``5_route.held`` gives the fingerprint of the held nets' wiring after each
pass, and each ECO round gives it again. The ECO's reroute of the cells
beside each new buffer keeps the held nets' wires as well.

``make route DROUTE_SEED=N`` routes the same global route a second time with
the pass over every net in another order (``-or_seed N -or_k 1``), for a
check that the views do not follow the routing. The seed without ``-or_k``
left every wire in place. The held pass takes no seed.

A second routing of the same global route with ``DROUTE_SEED=1``
(runs/held-nets-run.rst) gave the same held pass, but the pass over every
net rerouted held nets where its repair met violations: after it, 44 of the
2,734 held nets had other wires than in the first routing (26 clock nets,
two leaves of ``pclk`` among them, and 18 port-path nets), and each routing's
ECO rerouted 7 more. The clock arrival at the 277 port registers then moved
by 0.31 ps at most at SS (0.13 ps at the median), against about 3 ps before.
The LEF came out equal. The Liberty views still differ beyond ``rebuilt``'s
tolerance, at 9 pins at SS, by up to 1.17 ps, and at one at FF
(``paddr[3]``, 0.52 ps), against 287 pins and arcs and 6.3 ps before, and
the input pins' capacitances by up to 2% where ``rebuilt`` allows 1%. The
two worst paths read in timing reports kept every wire, on the data side
and on the clock side, and moved by coupling to other nets. On
``trn_data[11]`` the net from the input buffer to the next buffer lost
0.19 fF, since its coupling to one other net fell from 0.43 fF to 0.15 fF
when that net was routed elsewhere, and that moved the data path by 0.8 ps
of the arc's 1.17 ps. On ``paddr[3]`` two nets of the path lost 0.08 fF
each, and the data path moved by 0.76 ps. So the views follow the routing
of the held nets' neighbours as well, and the flow does not yet meet
``rebuilt``'s tolerance against a second routing.

Port buffers and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two routings of the held-net run show where the views follow the
routing. An input pin's capacitance in the Liberty view is that of its net
up to the first cell; it kept its value where that cell stood close to the
pin, and lost it where it stood farther in (distance from the pin's centre
to the cell's origin in the first routing; a pin counts as moved where its
capacitance differs by more than ``rebuilt``'s 1%):

===================  =====  =====  =====  ==============
Distance             Pins   Equal  Moved  Largest change
===================  =====  =====  =====  ==============
inputs, 0 to 3 um    29     26     0      0.87%
inputs, 3 to 5 um    76     62     4      2.13%
inputs, 5 to 8 um    20     8      3      3.62%
inputs, 8 to 12 um   28     2      8      9.29%
inputs, over 12 um   5      0      1      1.09%
outputs, 0 to 3 um   109    98     1      8.09%
outputs, 3 to 5 um   6      6      0      0%
===================  =====  =====  =====  ==============

The first cell was often not the port buffer: the hold repair had put its
buffers on the port's own net, ahead of it. On ``trn_data[11]`` the port
reached five hold buffers before its input buffer, and two more followed.
Where the nets' own wires were equal, the changes came from coupling to
nets routed elsewhere the second time: ``pwdata[10]`` lost 0.05 fF on the
stub beside its buffer, and the one output that moved, ``prdata[23]``
(0.34 fF), lost a coupling of 0.039 fF to one net beside its buffer's output
pin.

The port arcs moved by the same coupling along the hold buffers' chains,
0.1 to 0.2 ps at each of the six stages of ``paddr[3]``. A buffer's delay
follows its load by the drive's resistance, so a stronger hold buffer
follows the same coupling by less. From the kit's tables at SS, LVT, an
input slew of 10 ps and a load of 1 fF:

=========  ===========  =============  ===========  ==============
Cell       Area         Delay, ps      ps per fF    Delay / per fF
=========  ===========  =============  ===========  ==============
BUFx2      0.0729 um^2  19.3, 21.3     2.92, 2.59   6.6, 8.2 fF
BUFx3      0.0875 um^2  17.4, 19.4     2.07, 1.87   8.4, 10.4 fF
BUFx4      0.1021 um^2  24.6, 28.6     1.63, 1.51   15.1, 19.0 fF
HB4xp67    0.1021 um^2  59.6, 76.9     12.4, 12.1   4.8, 6.3 fF
=========  ===========  =============  ===========  ==============

(rise, fall.) BUFx4 takes BUFx2's input capacitance (0.53
against 0.52 fF), gives more delay a stage and follows its load by about
half as much, so a chain of BUFx4 for the same hold delay follows the
coupling of its wires by less than half as much, for 7% more area per ps of
delay. The delay cells follow their loads by more. The repair picks its
buffer by delay per area, which gave BUFx2.

So the flow now:

- puts each port's buffer (``buffer_ports``, BUFx4) on the free site nearest
  its pin before the other cells are legalized, locks it there, and marks it
  and its net to the pin don't-touch, so that no repair puts a cell between
  them (``flow/ports.tcl``, ``place_port_buffers``). Where a macro fills the
  rows in front of the pins (the regfile on the west edge, the ranking
  table on the south edge) the buffers go beside it. The placement, tree
  and global route stages check that each port still reaches its own locked
  buffer within 12 um (``check_port_buffers``); the check stops a build.
  Each port buffer's VDD and VSS are tied as it is placed, since
  ``global_connect`` leaves a don't-touch cell alone: in the port-buffer
  run, ``scan_en``'s buffer, which no port path holds and so stays
  don't-touch, kept its supply pins open to the end, and sign-off's
  ``grid`` and ``ir`` failed on it.
- runs the hold repairs after the tree and at global route with BUFx4 as the
  only buffer (``repair_hold_with``). The ECO's repair keeps the common cell
  list.
- takes into the held pass of detailed routing, besides the clock and
  port-path nets, every net with a guide in a band of 5 um along the die's
  edges, where the port buffers stand, and in the box from a pin to its
  buffer, widened by 2 um, where that reaches past the band.

On the placed netlist of commit 8c665c0, 256 of the 273 port buffers stand
within 3 um of their pins and the farthest 10.17 um (``rx_data[24]``, in
front of the west regfile). Run on the held-net run's global route, whose
ports reach hold buffers, the check stopped with ``ports: 273 of 273 port
buffers out of place: awv_idx[0] reaches output1605, not its don't-touch
buffer; ...``.

In the port-buffer run (runs/port-buffers-run.rst) the held pass took 5,523
nets (802 clock, 1,615 port-path and 3,106 band nets). A second routing of
its global route (``DROUTE_SEED=1`` at 6 threads) gave the same LEF, an SS
view within ``rebuilt``'s tolerance, and an FF view within it but for the
two setup arcs of ``fb_ready``, 0.56 and 0.66 ps apart where 0.5 ps is
allowed. One pin capacitance of 301 differed, by 0.05%, against 72 by up to
8.5% in the held-net run. The arcs that remain apart run through two large
fan-out nets of ``fb_ready``'s port path, held nets that the router's repair
passes rerouted (44 of the 5,523 held nets were rerouted so). The flow
therefore still does not meet ``rebuilt``'s tolerance against a second
routing.

Held wires
~~~~~~~~~~

The router's repair passes rip up any net beside a violation, held nets
among them, so the held pass alone does not keep the held nets' wires
(runs/held-wires-run.rst). Two ways to keep them were tried, and neither is
in the flow.

The router reads the wire type FIXED from the opcodes of a wire's paths
(marking the net itself changes nothing there), and commit 019e0e0 encoded
each held net's wire again with that type once the held pass had routed it.
The router routed as before all the same: in build D, a clean clone of that
commit, the held nets' wiring after the pass over every net had the digest
of the port-buffer run's build R, which had no marking, and the router wrote
the wires back as ROUTED.

A special net the router does not route: it reads the net's special wires
as fixed shapes and writes nothing back into them. Commit 2d04185 copied
each held net's wire, segment for segment, via for via and patch for patch,
into special wires and marked the net special for the pass over every net
and for the ECO's routing. The router then stopped with a segmentation
fault as it wrote back the access points of the special nets' pins, unless
those were cleared first. With them cleared, the pass over every net of
build S1 mended its violations from 12,921 to 59 and then stayed there (100,
70, 59 and 59 in its repair iterations, with 28 GB in use), where the same
pass without holding reaches none in five iterations: the other nets need
room that the held wires take, and the router may not move those. The build
was stopped, and the flow went back to the routing of commit 0ed232b.

The ECO marks only the port paths' logic don't-touch, not their registers
and macros: with the registers marked, its repair stopped (RSZ-3009) at the
scan input of ``u_reset_sync.stage[0][0]``, the first register behind
``rst_n``, which a scan path needed buffered. A register's pins on a port
path meet the margin, which the ECO checks first, so the repair puts nothing
ahead of them there.

Vt plan
-------

Closure runs with LVT as the primary flavour, which the flops and the clock
tree use, and with SLVT allowed for repair. Leakage recovery
(``flow/recover.tcl``) is the last stage before the final views and works on
the routed database after the hold ECO, with extracted wires. It swaps LVT
cells to their RVT twins in batches of 6,000, from the largest setup slack
down, and only cells with at least 30 ps of slack. A swap changes no
footprint, so the routing stands. After each batch it times setup at SS and
hold at SS and FF and counts slew and capacitance violations, and puts back
the cells on any path that a batch breaks. Cells on the clock network
(buffers, pads and clock gates) are never swapped, so insertion and skew keep
their values, and neither are the cells on the leaves that hold the
constraints' reference pins, whose arrival sets every port budget, nor the
cells of the port paths (section Port paths). SLVT cells
stay as repair left them. Recovery stops at 60% RVT, well above the 30% that
the specification requires, with taps, fill and decap left out of the count.

The run record gives the Vt mix and the TT leakage before and after
recovery (``make leakage``).

Sizes
-----

The cell estimate below is the basis of the outline until the first
synthesis counts the cells.

==================================  ===========  =========  =========
Unit                                Cells each   NCH=2      NCH=3
==================================  ===========  =========  =========
correlator                          5,300        10,600     15,900
pair combiner and tap writer        1,300        2,600      3,900
metric                              3,400        3,400      3,400
control and crossings               2,500        2,500      2,500
ingest, ranking, sequencer, fb      3,500        3,500      3,500
synthesized, estimate                            22,600     29,200
placed, estimate (a third more)                  30,000     39,000
==================================  ===========  =========  =========

About 8,100 of the cells at NCH=2 are flops, and about 5,600 of them sit
behind clock gates. Repair, buffering and the clock tree typically add a
third to the synthesized count.

NCH is chosen by this rule. The first synthesis counts the cells, and a
trial run through clock tree and hold repair gives the ratio of placed to
synthesized cells. NCH is then set to the value whose placed count is nearest
48,000, before the outline is drawn. By the estimate that is NCH=3, and the
trial run confirms it: 38,340 cells at NCH=2 and 52,831 at NCH=3 after the
trial tree and hold repair, against 48,000. If no
value comes near, the planned size is corrected in this specification, and
nothing is padded or cut to reach it.

Unit interfaces
---------------

Every unit runs on ``clk`` unless noted, and every signal in these tables
leaves a register. A pulse is high for exactly one ``clk`` cycle. Each unit
receives ``reset_n_sync``, the output of the ``rst_n`` synchronizer, and
registers it once as its own active-high synchronous ``reset``. The core is
therefore in reset from the third ``clk`` edge after ``rst_n`` falls to the
third after it rises. Types come from ``brp_pkg``.

Ingest to sequencer, ranking and metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
``message_start``      1      pulse, a start message was accepted
``message_type``       2      type of the last accepted start, held
``message_count``      7      subfield count (1 to 64) of that start, held
``message_abort``      1      pulse, an abort message arrived (in any state)
``message_reject``     1      pulse, a start arrived while ``report_busy``
``message_retire``     1      pulse, with every ``message_start`` and
                              ``message_abort``, to the tap writers, the
                              metric and the ranking
``measuring``          1      high from the edge after subfield 0's first
                              sample to the last slot's ``boundary``
``boundary``           1      pulse, set at the edge after the one that samples
                              the last sample of a slot at the pins
``boundary_slot``      6      that slot
``boundary_last``      1      that slot is ``message_count - 1``
=====================  =====  =================================================

The ``message_*`` pulses are set at the edge after the one that samples the
message at the pins. The ingest rejects a start in any cycle in which the
sequencer's ``report_busy`` is high. It stops counting the field at every
abort and every accepted start, and a field that was stopped raises no
further ``boundary``.

Tap bus, tap writers to tap stores and metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========  ==============================================
Signal                 Width     Meaning
=====================  ========  ==============================================
``tap_write``          1         pulse, one 128-bit word for every chain
``tap_address``        8         ``4*slot + word``, where word ``w`` holds taps
                                 ``4w`` to ``4w+3``
``tap_data``           128*NCH   chain ``c`` at ``[128*c +: 128]``, with tap
                                 ``4w+k`` at ``[32*k +: 32]`` as ``{Q, I}``
=====================  ========  ==============================================

A slot's four words are written in order 0 to 3, all before that slot's
``boundary``. Consecutive words are at least two cycles apart. A tap writer
closes its window at ``message_retire`` and writes no word in that cycle.

Metric to ranking
~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
``metric_valid``       1      pulse, at most 6 cycles after word 3's
                              ``tap_write``
``metric_value``       24     saturated metric
``metric_peak``        4      peak tap
``metric_slot``        6      slot
=====================  =====  =================================================

The metric uses ``shift`` from the configuration. At ``message_retire`` it
drops the word on ``tap_write`` and every word in its stages, so its next sum
starts at word 0.

Ranking to sequencer, feedback and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ============  ==========================================
Signal                 Width         Meaning
=====================  ============  ==========================================
``best``               8 entries     ``rank_entry_t``, rank 0 first, changes
                                     only in the cycle of a ``rank_update``
``rank_update``        1             pulse, at most 10 cycles after a
                                     ``metric_valid`` that no
                                     ``message_retire`` dropped, whether or
                                     not the slot enters the list
``rank_slot``          6             the slot ranked
``table_ack``          1             pulse, ``table_entry`` holds the slot
                                     requested
``table_entry``        32            ``{written, 3'b0, peak, metric}``
=====================  ============  ==========================================

``message_start`` clears the list and every slot's written bit. A
``metric_valid`` in the cycle of ``message_retire``, and a metric in either
stage of the ranking then, changes nothing. The
ranking writes ``{metric, peak}`` to the 64x28 macro at the slot's address. It
serves a ``table_request`` (pulse) with ``table_slot`` (6 bits) from the
crossings in a cycle free of writes, and answers with ``table_ack`` at most 8
cycles later.

Sequencer to ingest, feedback and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
``state``              3      ``sweep_state_e``
``report_busy``        1      ``state`` is report
``sweep_idle``         1      ``state`` is idle
``report_start``       1      pulse, the report begins, and the signals below
                              are valid and hold until the next
                              ``message_start``
``sweep_type``         2      type of the sweep
``sweep_count``        7      subfield count
``sweep_sls_base``     6      ``sls_base`` used
``sweep_rx_start``     6      ``rx_centre`` at the start, for ``pair_rx_id``
``sweep_tx_start``     6      ``tx_centre`` at the start, for ``pair_tx_id``
``valid_pairs``        4      ``min(count, 8)``
``sequence``           8      completed sweeps since ``rst_n``, held
``rx_centre``          6      current centre
``tx_centre``          6      current centre
``count_completed``    8      counter, wraps
``count_discarded``    8      counter, wraps
``count_rejected``     8      counter, wraps
=====================  =====  =================================================

The sequencer owns ``awv_idx`` and ``awv_valid``. A ``boundary`` passes two
registers on its way north, and the ``awv_idx`` register loads at the third
edge after ``boundary`` is set. The sequencer enters report once it has seen
both the last ``boundary`` and the ``rank_update`` for slot ``count - 1``,
which can come in either order, and leaves it at ``report_done``.

The sequencer takes the sweep's configuration in the cycle after
``message_start``. A commit can land in the start's own cycle, because
``sweep_idle`` still reads idle there, and the sweep then runs with it. Such
a commit with ``load_centres`` reaches ``rx_centre`` and ``tx_centre`` only at
the end of the capture cycle, so the sequencer takes ``sweep_rx_start``,
``sweep_tx_start`` and the first AWV index from the committed centres in that
case. Every part of a sweep's configuration, the centres included, therefore
comes from the same side of a commit.

Feedback
~~~~~~~~

``brp_fb`` takes ``report_start``, the sweep signals and ``best``. It reads the
tap stores through ``store_read`` and ``store_address`` (8 bits), and pulses
``report_done`` when the MAC takes the word with ``fb_last``. The header word's
``fb_valid`` is set at the sixth edge after ``report_start`` is set. The
sequencer sets ``awv_valid`` for the new ``rx_centre`` at the same edge, so
that the two appear together at the pins. The tap store port is shared in the
top, and ``tap_write`` takes it when both ask. That cannot happen, because
starts are rejected during a report.

Crossings
~~~~~~~~~

``brp_cdc`` (in ``clk``) and ``brp_regs`` (in ``pclk``) form the crossings.
Towards the core, ``brp_cdc`` gives ``config`` (``config_t``, the shadows,
reset to ``CONFIG_DEFAULT``), ``config_applied`` (pulse, in the edge in which
a commit was copied) and ``table_request`` with ``table_slot``. It copies a
commit only in a cycle with ``sweep_idle`` high. While the synchronized
``presetn`` is low, it holds its acknowledge toggle at 0 and copies nothing.
It captures ``best`` and the
sweep signals at ``report_start`` for the result registers, and samples
``state``, ``rx_centre``, ``tx_centre`` and the counters for the status
registers.
