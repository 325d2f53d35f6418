Lambent-BRP interface
=====================

The ``brp`` block has three interfaces in the core clock ``clk`` (samples and
TRN timing from the front end, the AWV index to the antenna controller, and
feedback to the MAC) and one APB3 slave in ``pclk``. This document gives what
you see at the ports and registers. ``NCH`` is the number of receive chains
(1 to 3) and is 3 in this build.

Ports
-----

=============  =====  ========  ======  ====================================
Port           Dir    Width     Clock   Function
=============  =====  ========  ======  ====================================
``clk``        in     1                 core clock, 1.0 GHz
``rst_n``      in     1         async   core reset, active low
``rx_data``    in     32*NCH    clk     two complex samples per chain
``rx_valid``   in     1         clk     ``rx_data`` holds samples
``trn_data``   in     16        clk     TRN message
``trn_valid``  in     1         clk     ``trn_data`` holds a message
``awv_idx``    out    6         clk     receive AWV for the next subfield
``awv_valid``  out    1         clk     ``awv_idx`` is new, one cycle
``fb_data``    out    64        clk     feedback word
``fb_valid``   out    1         clk     ``fb_data`` holds a word
``fb_last``    out    1         clk     last word of a report
``fb_ready``   in     1         clk     the MAC takes the word
``pclk``       in     1                 APB clock, 100 MHz, asynchronous
``presetn``    in     1         async   APB reset, active low
``psel``       in     1         pclk    APB select
``penable``    in     1         pclk    APB access phase
``pwrite``     in     1         pclk    APB write
``paddr``      in     12        pclk    APB byte address
``pwdata``     in     32        pclk    APB write data
``prdata``     out    32        pclk    APB read data
``pready``     out    1         pclk    APB transfer done
``pslverr``    out    1         pclk    APB error
``scan_en``    in     1                 scan shift enable, 0 in use
``scan_in``    in     8                 scan chain inputs
``scan_out``   out    8                 scan chain outputs
=============  =====  ========  ======  ====================================

Every input is sampled and every output is driven by a register at the pin,
except ``fb_ready``, which drives the load enable of the feedback output
register directly. ``scan_en`` must be 0 in functional use, and the scan ports
are stitched in the layout (``scan_out`` is 0 in the RTL).

Samples
-------

Each chain delivers two 8-bit two's-complement complex samples per cycle while
``rx_valid`` is high. Chain ``c`` holds sample ``s`` (``s = 0`` is the earlier
one, lane 0) at ``rx_data[32*c + 16*s +: 16]``, as ``{Q[7:0], I[7:0]}``. The
full range -128 to 127 is used, with no clamp. All chains share ``rx_valid``.
Cycles with ``rx_valid`` low carry no samples and can occur anywhere, including
at subfield boundaries.

Sample indices count the samples of one chain in arrival order, lane 0 before
lane 1. A field's sample 0 is lane 0 of the first cycle with ``rx_valid`` high
at or after the cycle that carries its TRN message.

TRN messages
------------

A message is one cycle with ``trn_valid`` high. Consecutive messages must be
at least 4 ``clk`` cycles apart.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
[1:0]      type         0 SLS, 1 RX-BRP, 2 TX-BRP, 3 abort
[7:2]      count        number of subfields minus 1 (1 to 64 subfields)
[15:8]     offset       field sample index of subfield 0's first sample
=========  ===========  =====================================================

The offset is counted in samples, so an odd offset starts the field on lane 1.
An abort ignores count and offset.

A TRN field holds ``count`` subfields back to back. Subfield ``j`` (the
measurement slot ``j``) holds field samples ``offset + 640*j`` to
``offset + 640*j + 639``, as Ga128, -Gb128, Ga128, Gb128, Ga128.

Sweeps
------

Each accepted start message begins a sweep of ``count`` slots. The engine
states are:

=====  =========  ===========================================================
Code   State      Description
=====  =========  ===========================================================
0      idle       no sweep
1      wait       start accepted, before the first sample of subfield 0
2      measure    subfields are being received
3      settle     last sample received, last measurements being ranked
4      report     feedback report streaming
=====  =========  ===========================================================

A message is handled in the cycle that carries it, as follows.

=========  ===============================  =================================
State      start (types 0 to 2)             abort (type 3)
=========  ===============================  =================================
idle       accepted, sweep begins           ignored
wait       old sweep discarded, new begins  sweep discarded, to idle
measure    old sweep discarded, new begins  sweep discarded, to idle
settle     old sweep discarded, new begins  sweep discarded, to idle
report     rejected and counted             ignored, the report completes
=========  ===============================  =================================

A start sampled at the first or second ``clk`` edge after the one that samples
the field's last sample discards the sweep, and one sampled from the third
edge on is rejected. A start sampled at the edge at which the MAC takes the
word with ``fb_last`` is rejected, and one sampled at the next edge is
accepted.

A discarded sweep gives no report, and none of its measurements, including
those still in the pipeline when it is discarded, enters a later ranking or the
metric table. Samples in the cycle that carries a message belong to the new
field, so a start in the cycle of a sweep's last sample discards that sweep.
A field that is shorter than its count never completes, and the next message
discards it. A field that is longer than its count completes after ``count``
subfields, and the extra samples are ignored.

AWV schedule
------------

The engine keeps a receive centre ``rx_centre`` and a transmit centre
``tx_centre`` (6-bit AWV indices, 0 after ``rst_n``). Each slot ``j`` measures
one pair ``(tx_id, rx_id)``, computed modulo 64 from the centres at the start
of the sweep and the neighbour offset ``nb(j)``, which is 0, +1, -1, +2, -2
and so on (``nb(2i-1) = +i``, ``nb(2i) = -i``).

========  ========================  ========================
Type      rx_id(j)                  tx_id(j)
========  ========================  ========================
SLS       ``sls_base + j``          ``tx_centre``
RX-BRP    ``rx_centre + nb(j)``     ``tx_centre``
TX-BRP    ``rx_centre``             ``tx_centre + nb(j)``
========  ========================  ========================

When a sweep completes, SLS and RX-BRP set ``rx_centre`` to the best pair's
``rx_id``, and TX-BRP sets ``tx_centre`` to the best pair's ``tx_id``.

``awv_idx`` is loaded with a new value and ``awv_valid`` is high for one cycle
at these events:

===========================  ====================  ==========================
Event                        awv_idx               latency (clk edges)
===========================  ====================  ==========================
start accepted               ``rx_id(0)``          at most 5 after the message
last sample of slot j,       ``rx_id(j+1)``        exactly 4 after the sample
j < count-1
report begins                new ``rx_centre``     with the header word
abort discards a sweep       ``rx_centre``         at most 5 after the message
===========================  ====================  ==========================

A start that discards a running sweep gives only the start's event. When
events come closer together than their latencies, their pulses can merge, and
``awv_idx`` ends at the value of the last one.
Latencies count ``clk`` edges, from the edge that samples the message or the
sample at the pins to the edge that sets ``awv_valid``. ``awv_idx`` holds its
value between events. ``rst_n`` sets ``awv_idx`` to 0 without ``awv_valid``.

Channel estimate
----------------

Each chain's I and Q are correlated separately. For chain ``c`` and field
sample index ``n``, with ``x`` its I or Q samples,

``Ga(n) = sum over m = 0..127 of Ga128(m) * x(n - 127 + m)``

and ``Gb(n)`` alike with ``Gb128``. Ga128 and Gb128 are defined by the
recursion of the Lambent-BRP specification (section Correlator) and are the DMG PHY's
sequences. For a window start ``W`` (register ``WINDOW``), tap ``i`` (0 to 15)
of slot ``j`` is

``tap(i) = Ga(p - 128) + Gb(p)``, with ``p = offset + 640*j + 511 + W + i``

which is exact in 16 bits (-32632 to 32648). A tap depends only on the
samples of its own subfield. The metric rounds each tap component to 10 bits:
with shift ``s`` (0 to 6), ``r = (t + 2^(s-1)) >> s`` (arithmetic shift, and
``r = t`` for ``s = 0``), then saturates ``r`` to -512 to 511. The tap energy
is ``e(i)``, the sum over chains of ``r(I)^2 + r(Q)^2``. The slot's metric is
the sum of ``e(i)`` over the 16 taps, saturated at 2^24 - 1, and its peak is
the lowest ``i`` with the largest ``e(i)``.

The ranking keeps the eight best slots of the sweep, by metric, highest first,
with the lower slot first on equal metrics. A sweep of fewer than eight slots
reports as many pairs as it has slots.

Feedback report
---------------

A completed sweep sends one report of ``9 + 64*NCH`` words (201 at NCH=3):

#. a header word,
#. eight pair words, rank 0 (best) first,
#. for each rank 0 to 7, for each chain 0 to NCH-1, eight tap words.

``fb_last`` is high with the last word. Words follow valid/ready rules:
once ``fb_valid`` is high, ``fb_data`` and ``fb_last`` hold until the cycle in
which ``fb_ready`` is also high. ``fb_last`` is low while ``fb_valid`` is low.
Without backpressure ``fb_valid`` rises at most 400 ``clk`` edges after the
edge that samples the last sample of the field, and the words then follow in
consecutive cycles.

Header word:

=========  ==============================================================
Bits       Field
=========  ==============================================================
[1:0]      sweep type
[14:8]     count (1 to 64)
[19:16]    number of valid pairs (1 to 8)
[31:24]    sequence number, counted per completed sweep from 1 after rst_n,
           wraps from 255 to 0, like ``COUNTS.completed``
[37:32]    ``rx_centre`` after this sweep
[45:40]    ``tx_centre`` after this sweep
[53:48]    window start ``W`` used
[58:56]    shift ``s`` used
[63:62]    NCH
=========  ==============================================================

Pair word:

=========  ==============================================================
Bits       Field
=========  ==============================================================
[23:0]     metric
[27:24]    peak tap index
[37:32]    rx_id
[45:40]    tx_id
[53:48]    slot
[63]       valid (the rank holds a slot of this sweep)
=========  ==============================================================

Tap word ``w`` (0 to 7) of a chain holds tap ``2w`` in bits [31:0] and tap
``2w+1`` in bits [63:32], each as ``{Q[15:0], I[15:0]}``. Bits not listed are
0, and the pair and tap words of a rank that is not valid are all 0.

Registers
---------

Addresses are byte offsets, ``paddr[1:0]`` is ignored. The configuration
registers are staging registers: the engine uses them only after a commit.

=========  ==============  ====  ============================================
Address    Name            Type  Contents
=========  ==============  ====  ============================================
0x000      ``ID``          RO    0x4252_01NN, NN = NCH
0x004      ``WINDOW``      RW    [5:0] window start W (0), [10:8] shift s (6)
0x008      ``SCHEDULE``    RW    [5:0] sls_base (0), [13:8] rx_centre (0),
                                 [21:16] tx_centre (0), [24] load_centres (0)
0x00C      ``COMMIT``      WO    any write commits the staging registers,
                                 a read returns 0
0x010      ``STATUS``      RO    see below
0x014      ``COUNTS``      RO    [7:0] completed, [15:8] discarded,
                                 [23:16] rejected starts (each wraps at 256)
0x018      ``CENTRES``     RO    [5:0] rx_centre, [13:8] tx_centre
0x020      ``RESULT``      RO    [7:0] sequence number, [9:8] type,
                                 [22:16] count, [27:24] valid pairs
0x040+8k   ``PAIR_k``      RO    rank k: [31] valid, [29:24] slot,
                                 [21:16] tx_id, [13:8] rx_id, [3:0] peak
0x044+8k   ``METRIC_k``    RO    rank k: [23:0] metric
0x400+4j   ``TABLE_j``     RO    slot j: [31] written, [27:24] peak,
                                 [23:0] metric
=========  ==============  ====  ============================================

Reset values are in parentheses. A shift above 6 is stored as 6. Bits not
listed read 0.

``STATUS``:

=====  ==================  =================================================
Bits   Field               Meaning
=====  ==================  =================================================
[0]    commit_pending      a commit has not yet been applied by the core
[1]    core_defaults       the core runs its reset configuration
[2]    core_reset          the core is in reset
[6:4]  state               sweep state (codes above)
=====  ==================  =================================================

``COUNTS``, ``CENTRES``, ``STATUS[6:4]``, ``RESULT``, ``PAIR_k`` and
``METRIC_k`` are copies of core state, refreshed through a handshake between
the clocks. The result registers change together, in one ``pclk`` cycle,
within 20 ``pclk`` cycles after a report begins. The others are at most 20
``pclk`` cycles old. ``TABLE_j`` holds slot ``j`` of the current or last sweep:
the written bit is cleared for every slot when a sweep starts and set when the
slot's metric is ranked, and a slot whose written bit is clear reads 0. A
discarded sweep leaves the slots that it ranked.

Transfers
---------

Every transfer follows APB3. The slave may insert wait states, and every
transfer completes within 40 ``pclk`` cycles. ``pslverr`` is high, with no
effect and ``prdata`` 0, for:

* a write to a read-only register or any access to an unused address,
* a write to ``COMMIT`` while ``commit_pending`` or ``core_reset`` is set.

A commit copies ``WINDOW`` and ``SCHEDULE`` into a commit buffer and sets
``commit_pending``. The core applies the buffer in the first ``clk`` cycle in
which it is idle, then ``commit_pending`` clears and ``core_defaults`` clears.
With ``load_centres`` set, the commit also loads ``rx_centre`` and
``tx_centre``. Staging writes while a commit is pending change only the next
commit. A sweep always runs with the configuration that was in force when its
start message was accepted. If the core applies a commit in the cycle in which
it accepts a start, that sweep runs with the new configuration.

Reading ``TABLE_j`` while the core ranks slot ``j`` returns either the old or
the new entry. Reading several result registers while they change can mix two
sweeps: read ``RESULT`` before and after, and compare the sequence numbers.

Resets
------

Both resets are asynchronous at the pins and are synchronized by two
registers and distributed by one register in their own clock. Each clock must
run while its reset is low.

``rst_n`` alone resets the core: sweep state, ranking, sequencer, centres,
counters, results and the feedback interface. The configuration returns to its
reset values and ``core_defaults`` is set. A report in progress is cut off:
``fb_valid`` falls within 4 cycles after ``rst_n`` falls, with no ``fb_last``.
Words that the MAC takes before ``fb_valid`` falls are correct words of the
cut-off report.
A commit that is pending, or that is written while the core is in reset, is
discarded (the write gets ``pslverr`` once ``core_reset`` is seen), and
``commit_pending`` clears. ``pclk`` state is unchanged, and the result
registers read 0 until the next report.

``presetn`` alone resets the APB side: staging registers, commit buffer and
the register copies. The core keeps running, with its configuration
unchanged. A pending commit is discarded, and an APB reset never applies a
commit. After ``presetn`` the register copies are refreshed from the core
within 20 ``pclk`` cycles, including the last result. A transfer can still
complete at the fourth ``pclk`` edge after ``presetn`` falls. After that, until
the APB logic resumes, ``pready`` is low and no transfer completes.

Minimum lengths, in functional mode:

============  ====================  =========================================
Reset         Minimum low time      What it must clear
============  ====================  =========================================
``rst_n``     5 ``pclk`` periods    core pipeline, and the commit handshake
              (50 ns)               as seen from both clocks
``presetn``   5 ``pclk`` periods    APB side, and the commit handshake as
              (50 ns)               seen from both clocks
============  ====================  =========================================

A TRN message or samples at the pins are accepted from the third ``clk`` edge
at which ``rst_n`` is sampled high, and an APB setup phase from the third
``pclk`` edge at which ``presetn`` is sampled high. Inputs before that are
ignored, and an APB transfer that starts earlier completes with wait states.
