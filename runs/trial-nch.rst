Trial run for the chain count
=============================

The requirements plan about 48,000 placed cells and let the chain count
``NCH`` move the size. The plan's own estimate (about 31,000 placed cells at
NCH=2 and 39,500 at NCH=3) was too uncertain to choose by, so the RTL was
synthesized at both counts and taken through placement, a clock tree from
the stock builder and hold repair at SS and FF. ``NCH`` is then the count
whose cell count after that trial lies nearest 48,000.

Results
-------

=====  ===========  ==========  ===========  ===========  ==================
NCH    Synthesized  Placed      After tree   Distance     Core (um)
                                and hold     from 48,000
=====  ===========  ==========  ===========  ===========  ==================
2      33,294       32,427      38,340       9,660        169.3 x 105.8
3      44,396       43,576      52,831       4,831        200.9 x 125.6
=====  ===========  ==========  ===========  ===========  ==================

Synthesized counts are Yosys's (``1_synth.stat``), placed counts exclude the
4,108 (NCH=3) and 2,881 (NCH=2) tap cells. The trial tree and hold repair add
21% at NCH=3, and repair and legalization during placement change little
because placed timing was met. NCH=3 is chosen, and the outline is drawn
for it: 54% starting utilization after scan swap and taps (54.03% measured
at ``3_scan``), 1.6:1, a core of 200.88 x 125.55 um inside a die of
205.20 x 129.87 um.

Placement at NCH=3
------------------

Setup after placement repair, at SS with scan flops, clock gates, 5% OCV and
30 ps uncertainty, is met (WNS 0.0 ps, TNS 0.0 ps) with ideal clocks. The
closest paths end in the metric unit, from ``u_metric.energy`` and
``u_metric.word_first`` to ``u_metric.word_sum`` and ``u_metric.metric_value``
(slack 0.45 to 6.6 ps before repair). The correlator slices, one register per
add, have no path within 50 ps of the period.

.. image:: trial-nch3-place.png
   :width: 600

The picture shows the three chain slices in the west, each with its 32x46
and 64x64 regfiles against the north or south edge, the 64x28 metric table
on the south edge, and the three tap stores standing upright against the
south edge in the east, with a 21 um channel between the two eastern ones.
The sparse area in the northeast holds the feedback and sequencer logic, and
the empty band in the west slices lies between chain 1 and chain 2. The
floorplan and scan check (``make check_floorplan``) passed every item:
utilization, halos with no cell inside, no row under 14 um, 290 pins on
their edges, supply pins on M9, 8 chains of 1,866 to 1,871 flops on clk and
511 on pclk, each end within 2.5 um of its port and none on a synchronizer.

What the trial did not settle
-----------------------------

The stock tree builder gave an insertion delay of up to 384 ps at SS, over
the 350 ps limit, and 215 ps of setup skew between the latest flop and the
earliest clock gate. This tree was only for counting cells; the planned trunk
from the northeast pin with gated and free taps replaces it. Hold after
repair was -0.94 ps, with four endpoints under 1 ps in the pair combiner of
chain 2 and chain 0 (three SI pins and one D pin). The
setup WNS of -47.6 ps after the trial tree comes from that skew. No global or
detailed routing was run, so overflow and DRC are not known yet.
