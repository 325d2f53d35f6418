Own checks on bad inputs
========================

Each check that the project writes was run once on an input made wrong on
purpose, to see it fail.

Reference model self-check
--------------------------

``model/gen_cases.py`` runs the model's self-check before it writes any case.
In a scratch copy of the model, the stage correlator was changed to delay the
A branch instead of B (the failing case of review finding O1). The generator
then exited with status 1 and wrote nothing:

.. code-block:: text

    self-check FAIL: unit subfield, delay 0: tap 0 at the main path, 256 is due
    self-check FAIL: unit subfield, delay 7: tap 0 at the main path, 256 is due
    self-check FAIL: random: 3000 of 3000 outputs differ from the direct correlation
    self-check FAIL: subfield at +127/-128: 1075 of 1280 outputs differ from the direct correlation
    self-check FAIL: tap extremes -9172 and 9188, -32632 and 32648 are due
    gen_cases: self-check failed: 12 faults, no case written

Floorplan and scan check
------------------------

``flow/check_floorplan.tcl`` was run on a copy of the NCH=2 placed database
in which one tap store was mirrored (orientation MY). It exited with status 1:

.. code-block:: text

    check: build/flow/bad/4_place.odb, core 169.34 x 105.84 um
    FAIL orientation: chain\[0\].u_tap_store.u_macro is MY
    FAIL keepout: 5036 cells inside macro halos
    check: 2 failed

The mirrored macro no longer lines up with its halo, so the keep-out check
fails with it. On the unchanged NCH=3 database every item passes
(runs/trial-nch.rst).

Testbench
---------

The testbench was run on scratch copies of the case files with one expected
value corrupted at a time (a report word, a ``TABLE_j`` entry, an
``awv_idx`` value and ``PAIR_0``), and each run ended with BENCH FAIL. The
mutant check of sign-off exercises it further on every CI run.

Scan shift simulation
---------------------

``tests/scan/run.sh --fault KIND`` makes a broken copy of the netlist and runs
the check on it. Each kind ended in ``scan: FAIL`` with exit status 1, on the
netlist written from the placed database (``4_place.odb``, flow of commit
43c23ef), where the unchanged netlist passes on all eight chains:

==========  ==================================================  ==================================================
Kind        Change                                              Result
==========  ==================================================  ==================================================
none        no netlist at ``build/brp/final.v``                  ``no netlist``, before any tool runs
``swap``    SI nets of two flops of chain 0 swapped             trace: chain 0 is 1245 flops, 622 on no chain
``tie``     SI of the middle flop of chain 3 tied low           trace: chain 3 ends before ``scan_out[3]``
``enable``  SE of the middle flop of chain 5 tied low           simulation: 135 mismatches on chain 5
``float``   SE of the middle flop of chain 6 left unconnected   simulation: 262 of 262 compared bits unknown
==========  ==================================================  ==================================================

Clock insertion and skew script
-------------------------------

``flow/clock_report.tcl`` failed, with exit status 1, on the trial database
of the stock tree (``5_cts_trial.odb``, placement parasitics), whose
insertion at SS is over the limit::

    clock_report: summary: func slow clk insertion 420.8 ps skew 66.8 ps (flops 50.9, macros 31.1) slew 103.3 ps, limits 350 and 80 ps, estimate
    clock_report: FAIL: clk insertion 420.8 ps over 350 ps

It also failed on a missing database, a missing SPEF, an unknown corner or
mode, a truncated Liberty file, a disconnected ``pclk`` root, a SPEF without
the ``clk`` net, an SDC with a 60 ps clock-path slew limit (76.1 ps at FF),
``scan_en`` held at 1 in func (9,210 sinks without an arrival) and a flop's
D pin moved onto ``pclk``.

Vt mix
------

``flow/vt_mix.tcl`` failed on the trial database, in which almost every cell
is LVT, and on a missing database::

    vt_mix: 52831 cells, SLVT 0.7 %, LVT 99.3 %, RVT 0.0 %
    vt_mix: RVT 0.0 % is under 30 %
    vt_mix: FAIL
    vt_mix: FAIL, no database build/nonexistent.odb

Constant data inputs
--------------------

``flow/const_regs.tcl`` (``make const_regs``, on ``final.v`` unless
``CONST_NETLIST`` names another netlist) lists every flop whose D pin, and
every clock gate whose ENA pin, carries a constant. For a scan flop it reads
D, because the scan mux is inside the cell. It finds a tie cell, a constant
net, a gate that a constant input holds, and a register loaded from a
constant register, which it finds in a further round with the first
register's outputs held. It does not find a constant that only a proof over
reconvergent logic shows (x AND NOT x), a register whose enable never rises,
or an unconnected data input, and it leaves the SRAM macros out.

It failed, with exit status 1, on a copy of the final netlist of commit
45d1490, in which synthesis had tied 48 flops of ``u_metric`` low
(runs/constant-registers.rst). Of the 48 register lines, the first and the last
are shown::

    const_regs: 13613 registers and clock gates, 10 macros left out
    const_regs: propagating constants, round 1
    const_regs: propagating constants, round 2
    const_regs: u_metric.square_high[0][1]$_DFF_P_ (SDFHx1_ASAP7_75t_R) data input 0, round 1
    const_regs: u_metric.square_low[2][71]$_DFF_P_ (SDFHx1_ASAP7_75t_L) data input 0, round 1
    const_regs: summary: 48 of 13613 registers have a constant data input in build/brp-45d1490/final.v
    const_regs: FAIL

The synthesized netlist of that commit failed with the same 48 flops. The
check also failed on copies of the new synthesized netlist with one change
each, and it passes on that netlist unchanged (0 of 13565):

============  ==========================================================  ======================================================
Fault         Change                                                      Result
============  ==========================================================  ======================================================
constant net  D of ``u_metric.word_sum[3]`` on ``1'b1``                   that register, data input 1, round 1
tie           that D on a new TIELOx1                                     that register, data input 0, round 1
logic         that D through an AND2x2 with a TIELOx1                     that register, data input 0, round 1
chain         that D on ``1'b0``, D of ``word_sum[4]`` on its QN          ``word_sum[3]`` in round 1, ``word_sum[4]`` in round 2
gate          ENA of ``chain[0].u_golay.u_front_gate.u_icg`` on ``1'b0``  that clock gate, data input 0, round 1
missing       no netlist at the path given                                ``no netlist``, before any tool runs
truncated     the netlist cut at 2 MB                                     STA-0171, syntax error
============  ==========================================================  ======================================================

Routing and GDS stages
----------------------

``flow/route.tcl`` stopped with an error on a violation report whose lines it
could not parse. It no longer stops on violations, which sign-off's routing
check judges, but prints a warning with their count. ``flow/gds.py`` exited
with status 1 and wrote no GDS when one standard cell was removed from a
scratch copy of the kit's GDS.

Recovery, ECO and leakage stages
--------------------------------

``flow/recover.tcl`` stopped without writing a database when its setup
margin was loosened to -200 ps and its target raised to 100%, so that it
swapped 50,208 cells::

    recover: FAIL, WNS SS -165.6 ps is under 10.0 ps

It also stopped on a folder without its input database. Both runs were made
while the stage still read the routed database and extracted it itself, before
it took the ECO's database and SPEF; its final checks are unchanged since.
``flow/leakage.tcl``
(``make leakage``) failed on a build folder that holds no ECO database::

    leakage: FAIL, no database build/recover/5_eco.odb

``flow/eco.tcl`` stops when incremental global route leaves congestion, and
its router stop (DRT-1231) is recorded in closure-stages.rst.

Hand-off view check
-------------------

``flow/check_views.tcl`` was run at SS on damaged copies of the views that
``make views`` wrote from the database of commit 45d1490 with the OCV folded
in, one change a copy, with the block's port slack from
``flow/port_slack.tcl``::

    env VIEW_LIB=build/brp/faults2/brp_SS.no_arc.lib OUT=build/brp THREADS=4 CORNER=slow \
      openroad -no_init -exit flow/check_views.tcl

Every run exited with status 1, and the item that covers the change failed.
On the unchanged views every item passes (runs/hand-off-views.rst), so the
table gives the lines that the change added:

=================  =========================================  ==============================================================
Copy               Change                                     Lines
=================  =========================================  ==============================================================
brp_SS.model.lib   the raw model of ``write_timing_model``,   ``fb_ready input setup: views 30.7 ps optimistic`` and
                   without the fold                           ``FAIL slack: 427 of 542 port checks more than 5.0 ps
                                                              optimistic ...``, with the largest optimism 291.5 ps
                                                              (``rst_n``), 23.0, 0.6 and 20.0 ps by group
brp_SS.lib         ``setup_rising`` constraint of             ``fb_ready input setup: views 20.0 ps pessimistic`` and
                   ``fb_ready`` raised by 20 ps               ``FAIL slack: 1 of 542 port checks ...``
brp_SS.lib         ``setup_rising`` group of ``rx_data[5]``   ``FAIL liberty_arcs: 431 arcs that the block's paths need,
                   removed                                    1 missing {rx_data[5] setup_rising}``, and
                                                              ``rx_data[5] input setup: block 331.5 ps, views none``
brp_SS.lib         pin ``fb_ready`` removed                   ``FAIL liberty_pins: 1 ports missing or turned fb_ready``,
                                                              ``FAIL liberty_arcs: ... 2 missing {fb_ready setup_rising}
                                                              {fb_ready hold_rising}``, and
                                                              ``fb_ready input setup: block 46.281647, views none``
brp.lef            ``awv_idx[0]`` moved to the south edge     ``FAIL lef_sides: 290 signal pins, 1 off their edge
                                                              {awv_idx[0] on south at (93.792, 0.000), north edge due}``
brp.lef            ``clk`` moved to x = 100 um on the north   ``FAIL lef_clock_corner: clk and rst_n within 10 um of the
                   edge                                       northeast corner clk at x = 100.0 um``
none               no functional SDC                          ``FAIL no file build/brp/faults/none.sdc``, before any view
                                                              is read
=================  =========================================  ==============================================================

The missing pin and the missing arc were run before the one-sided lines got
their numbers rounded. The missing arc was run again after, with the line
shown.

The guard in ``flow/views.tcl`` that keeps names from inside the block out
of the written constraints was run once in a scratch copy of the script
that kept the macro derates. It stopped with status 1 and wrote no SDC::

    Error: views.tcl, 121 views: the written constraints still use get_lib_cells

Shift-mode constraint check
---------------------------

``flow/check_shift.tcl`` was run on the globally placed database of commit
5e47573 (``4_1_global.odb``, scan chains stitched) with two shift SDC files.
With the shift SDC of commit 5d2cc18, which holds the port ``scan_en`` at 1,
it exited with status 1:

.. code-block:: text

    check_shift: 28038 timing endpoints
    check_shift:   Warning: There are 18410 unconstrained endpoints.
    check_shift:     scan_out[0]
    check_shift:     chain[0].u_golay.a1[0][0]$_DFF_P_/D
    check_shift:     chain[0].u_golay.a1[0][0]$_DFF_P_/SI
    ...
    check_shift: FAIL: check_setup lists unclocked registers or unconstrained endpoints

With the shift SDC of commit 5e47573, which holds SE of each scan flop at 1
and leaves ``scan_en`` free, it passed on the same database:

.. code-block:: text

    check_shift: 28059 timing endpoints
    check_shift: 13525 scan flops, 13525 with SE held at 1
    check_shift: PASS: no unclocked register and no unconstrained endpoint

A shift view written from the same database by a scratch copy of
``flow/views.tcl`` without the SPEF read gave the same pass.

Shift views' selection of the scan enable bound
-----------------------------------------------

``flow/views.tcl`` rejects a written constraint that names anything inside
the block, and checks that the shift view's bound on ``scan_en`` ends at
every clock gate. On build G of the retire run (runs/retire-run.rst), the
shift SDC of commit 0f8b286 named the 21 gates' SE pins, and ``make views``
stopped on the first check::

    Error: views.tcl, 128 views: the written constraints still use get_pins

With commit ff7eb0f the bound goes out as one line selecting the gates' SE
pins by cell. A scratch copy of the shift SDC that bounded ``scan_en`` into
two of the gates only, on build F's final database, stopped the second
check (exit status 1)::

    Error: views.tcl, 145 views: the bound on scan_en ends at 2 SE pins, for 21 clock gates

A bound into a single gate, which ``write_sdc`` may write without a list,
was not run. The line would then stay as written, and the first check would
stop instead.
