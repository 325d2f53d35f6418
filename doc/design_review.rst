Lambent-BRP design review
=========================

The plan of ``brp`` was reviewed against the requirements before design work
began. Each finding was shown with a concrete failing case, and the plan was
fixed before the specification was written. The findings fall into three
classes: ordinary operation (O), limits, errors and mode changes (L), and
budgets (B).

A finding is of high severity when it breaks the function in normal use or a
sign-off limit, and of medium severity when it breaks only a rare case or
uses up a margin. The bench runs named below are described in the testbench
README, and the results of every run are kept in runs/ and in the bench log,
not here.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 7 27 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The Golay stage equations delayed the wrong branch.
     - Ga128 is the time-reversed response of the recursion, which delays
       the B branch. A correlator that delays the A branch gives a tap of 0
       where 256 is due on a clean unit subfield.
     - high
     - Each stage delays only B, as
       ``A_k = A_{k-1} + W_k*B_{k-1}(n-D_k)`` and
       ``B_k = A_{k-1} - W_k*B_{k-1}(n-D_k)`` from ``A_0 = B_0 = x``. The
       specification defines Ga128 and Gb128 by this recursion.
     - Self-check of the reference model (``model/brp_model.py``, the
       recursion against a direct correlation). ``test=extremes`` (impulse
       and clean unit subfield).
   * - O2
     - The 64-sample split delay had two lengths, and regfile reads were
       lost in valid gaps.
     - A word written in valid cycle ``v`` left the macro's pin register at
       ``v+33`` and the flop line at ``v+32``, so every rebuilt stage-7
       value mixed two samples. The kit's regfile drives X after an edge
       without a read, which loses 12% of the words at 88% valid.
     - high
     - Both regfiles read two words ahead of the write pointer and take the
       slice's valid-gated clock, so the macro path equals the 32-stage flop
       line in valid cycles.
     - ``test=gaps`` (random valid gaps, also at every subfield boundary).
   * - O3
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word.
     - An SLS sweep stores 0x0100 in a tap, the next sweep stores 0x0023 at
       the same address, and the feedback reads 0x0123. Under Icarus the
       first sweep already reads X.
     - high
     - The project has its own models of all four macros (plain write, old
       word on a write cycle, X when not enabled), named in its sign-off
       configuration.
     - ``test=workload`` (consecutive sweeps write the same slots).
   * - O4
     - A clamp at -128 made the taps inexact and was not needed.
     - A full-scale subfield with samples at -128 has an exact tap of 32648,
       and the clamp gives 32512.
     - medium
     - No clamp. Widths follow from the signs of the weights, with ``8+k``
       bits at stage ``k``, 15 bits for Ga and Gb, and taps of -32632 to
       32648 in 16 bits.
     - ``test=extremes`` (full-scale and -128 subfields).
   * - O5
     - A start offset counted in valid cycles cannot place a field that
       starts on lane 1.
     - Half of the packets start on the second lane. The window then holds
       delays ``W-1`` to ``W+14``, and the peak index is off by one.
     - high
     - The offset counts samples and its LSB selects the lane. The ingest
       and the tap writer handle a window across the lane boundary.
     - ``test=fields`` (start offsets of both parities).
   * - L1
     - Registering ``fb_ready`` at its pin breaks valid/ready.
     - A one-cycle stall loses one word and the end of a stall repeats one,
       so any backpressure corrupts the 137-word report.
     - high
     - ``fb_ready`` drives the load enable of the output register directly,
       and the two-entry skid buffer passes a registered ready upstream. The
       tap store read pipeline holds address and ce while stalled.
     - ``test=stalls`` (stalls of 1, 2 and 100 cycles at the header, at a
       pair word and at ``fb_last``).
   * - L2
     - The configuration commit had no acknowledge.
     - A commit during a sweep followed by a staging write applies a value
       that was never committed. A write near the copy edge tears bits, and
       two commits in one sweep cancel.
     - high
     - Staging registers, a commit buffer in ``pclk``, request and
       acknowledge toggles through ``brp_sync``, and ``commit_pending``. A
       commit while one is pending gets ``pslverr``, and the core copies only
       while idle.
     - ``test=commit`` (commit and staging writes during a 64-subfield
       sweep, two commits in one sweep, a commit in the cycle a sweep ends).
       ``test=apb`` (``pslverr`` on a commit while pending).
   * - L3
     - A truncated or over-counted TRN field blocked every later sweep.
     - With a count of 32 and the packet lost after subfield 9, the datapath
       waits forever and every later start is rejected until ``rst_n``.
     - high
     - An abort is accepted in every state and discards the sweep. A start
       during a running sweep discards it and begins the new one. Starts are
       rejected only while a completed sweep's report drains, and a report
       already streaming completes with ``fb_last``.
     - ``test=fields`` (truncated field then a start, count longer than the
       field, abort in each state, start during a report).
   * - L4
     - A reset of one domain alone left a configuration that depended on
       history.
     - An APB reset after one commit made the core adopt defaults, and after
       two commits the core kept the old values.
     - medium
     - On ``rst_n`` the shadows reset to defaults, the core's acknowledge
       reloads from the synchronized request and ``core_defaults`` is set.
       The ``presetn`` part of this fix was replaced after R1.
     - ``test=resets`` (each reset alone after one and after two commits,
       ``presetn`` during a pending commit).
   * - L5
     - A scan chain could end on a synchronizer's first stage, and the scan
       ports had no constraint in func.
     - Stitching by location ends a chain at the flop nearest ``scan_out``,
       which can be the first stage of a ``brp_sync``, and the crossings
       check then fails after layout. SDFH keeps its SI checks in func.
     - high
     - The stitch script takes each chain's end flops within 10 um of its
       scan port and never a ``brp_sync`` stage. The func constraints give
       the scan ports a delay with a written reason.
     - CI floorplan and scan check. Sign-off crossings and constrained
       checks.
   * - B1
     - The plan's own estimate picks NCH=3, and the floorplan did not fit
       NCH=3.
     - 23,000 synthesized cells at NCH=2 are about 30,000 placed, and NCH=3
       gives about 39,000, nearer 48,000, with ten macros and a core of about
       196 x 123 um.
     - high
     - NCH is set from a trial run through clock tree and hold repair,
       before the outline is drawn. The floorplan is drawn for the chosen
       NCH, with a stated variant for NCH=3.
     - Trial run record in runs/.
   * - B2
     - Clock gates under a hand-built tree broke the skew limit, and the
       insertion delay had little margin.
     - 5,600 of 8,100 flops sit behind gates, and gated leaves arrived 62 to
       87 ps after free ones. A trunk through a central root was 307 um long,
       which gave 284 to 373 ps of insertion with derate.
     - high
     - Gated and free registers hang on separate taps, each gate sits at its
       tap and free taps are padded by one gate delay. The trunk runs from
       the pin toward the southwest with 12 to 16 taps along it.
     - The project's own clock insertion and skew script
       (``flow/clock_report.tcl``), at every corner on the routed design.
       Skew met, insertion over the limit at SS in the first full pass
       (runs/clock-tree.rst, runs/first-pass.rst).
   * - B3
     - The west third could not hold the two correlator slices.
     - 12,700 cells (3,310 um^2) in 4,890 um^2 of free area start at 68% and
       reach 75 to 80% after growth, while the rest of the core sits at 32%.
     - medium
     - Regions are sized from their own cell area to about 50% starting
       density. At NCH=2 the slices take x = 0 to about 75 um.
     - Placement density and congestion maps in runs/.
   * - B4
     - Leakage recovery could swap clock cells and break insertion or skew
       without any check seeing it.
     - LVT to RVT at SS slows BUFx12f and ICGx4 by about 30%, which gives
       360 to 375 ps of insertion. One swapped branch moves 30 to 40 ps.
     - high
     - Cells on clock nets are never swapped. The insertion, skew, port-skew
       and clock-slew script runs after each batch, with setup and hold.
     - Leakage recovery record in runs/, with the figures before and after.

Findings on the revised plan
----------------------------

A second reading of the revised plan found two more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 7 27 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An APB reset just after a commit makes the core commit again and
       again.
     - The request toggle reloads from the synchronized acknowledge. If
       ``presetn`` falls before the acknowledge of a commit has returned, the
       request goes back to its old value, the core sees the toggles differ,
       copies the buffer again and flips its acknowledge. The request follows
       that flip while ``presetn`` stays low, so the copies repeat.
     - medium
     - The request toggle resets to 0. ``presetn`` is synchronized into
       ``clk``, and while it is low there the core holds its acknowledge at 0
       and makes no copy.
     - ``test=resets``
   * - R2
     - A measurement in flight from a discarded sweep enters the new sweep's
       ranking.
     - A start arrives a few cycles after the last window tap of slot 20.
       The taps of slot 20 are still in the pipeline, the metric completes
       them and the ranking inserts slot 20 into the new sweep.
     - high
     - A two-bit sweep tag travels from the ingest to the ranking and changes
       at every start and abort. The metric drops words of another tag and
       restarts its sum, and the ranking ignores a metric of another tag.
     - ``test=restart``

Findings on the second full pass
--------------------------------

The routed block of the second full pass (runs/second-pass.rst) was read
against the requirements and the sign-off results. Each finding below names
the run that showed it and the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 7 27 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power grid was built from stock pitches, not from the block's
       current.
     - Sign-off read a static drop of 13.7% on VDD and 18.0% on VSS at
       108 mW, worst at the northwest regfile. M8 reached the M5 and M6
       straps only through 162 via stacks a net, and none north of
       y = 115.6 um.
     - high
     - The grid is derived from the 108 mW budget (specification, Power
       grid): M7 straps at 5.4 um join every M6 crossing to M8, the M8
       and M9 mesh runs at 10.8 um with a pair along each edge, and the
       macro grid's M5 straps run at 1.08 um.
     - Grid trials on the second pass's routed database (runs/closure.rst),
       and the ``ir`` check of the closure run: 1.34% on VDD and 1.36% on
       VSS (runs/closure-run.rst)
   * - P2
     - The clock insertion delay had 8 ps of margin.
     - 341.9 ps at SS against 350 ps, set by the chain 1 regfiles behind
       the correlator's clock gates. Any change to the grid or the
       placement could push it over.
     - medium
     - The free taps hang on side buffers beside the trunk buffers, so the
       trunk drives only the gated taps, and the tree clusters up to 30
       sinks under a leaf buffer. Splitting the largest gates was tried
       and made it worse.
     - ``make clock_report`` on the closure run: 331.4 ps at SS, skew
       46.7 ps (runs/closure-run.rst)
   * - P3
     - The hold ECO did not reach its own margin.
     - After its reroute the ECO ended 3 to 9 ps short of its 8 ps margin,
       and only one round ran, so sign-off hold rested on 5 ps.
     - medium
     - The eco stage repeats extraction, repair and reroute until the
       margin holds on a fresh extraction or three rounds have run, and
       writes each round to ``5_eco.rounds``. Hold is repaired to 12 ps at
       global route, the shift that detailed routing takes, so the ECO
       meets about 100 paths instead of 1,500, and a router stop on a pin
       without access reroutes the nets of the cell that it names.
     - The eco stage of the closure run: 8.05 ps at SS and 8.03 ps at FF
       after three rounds, sign-off +8.0 ps (runs/closure-run.rst). On the
       mended RTL the ECO swaps Vt before it buffers, and one scan input
       stays at 6.2 ps at FF with both its registers swapped, sign-off
       +6.2 ps (retire run, runs/retire-run.rst)
   * - P4
     - Timing-driven placement left an empty band across the west third.
     - Between the slices of chain 0 and chain 2, a band about 10 um tall
       held no cells, while 4 um bins elsewhere reached 60 to 70% of
       their area.
     - low
     - The target density follows the cells' own share of the free core
       (50% for 46.6%) instead of 56%, so the surplus spreads over the
       core (specification, Floorplan).
     - Placement trial on the second pass's netlist (runs/closure.rst),
       and the closure run's picture (runs/closure-run.png)
   * - P5
     - Registers with a constant data input were left in the netlist.
     - 48 flops, bit 1 of every ``square_high`` and ``square_low`` in the
       metric unit, had a TIELOx1 on D in the final netlist.
     - low
     - Synthesis finds the flops whose D is constant while they are still
       generic and removes them. ``make const_regs`` lists any register
       with a constant D in a netlist and fails on one.
     - ``make const_regs`` on the closure run's final netlist: none of
       13,565 registers (runs/constant-registers.rst,
       runs/closure-run.rst)
