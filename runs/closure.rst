Closure
=======

The second full pass left static IR drop open (13.7% on VDD and 18.0% on VSS
against 3%), with 8 ps of margin on the clock insertion delay and a hold ECO
that ended short of its margin. This record covers the trials that decided
the fixes and the rebuilds that failed on the way; the run that passed
sign-off has a record of its own (`closure run <closure-run.rst>`_).

Power grid trials
-----------------

Each trial rebuilt the grid on a copy of the second pass's final database
(``pdngen -ripup``, then the trial grid), wrote its DEF and GDS, and ran
``signoff run --only power,ir`` on it, in a folder of its own. The power stayed
at 108.1 mW.

=====  ==================================================  =======  =======  ======================
Trial  Grid                                                VDD      VSS      Worst point
=====  ==================================================  =======  =======  ======================
pass   M5-to-M8 stacks, mesh 21.6 um, macro M5 2.16 um     13.7%    18.0%    northwest regfile
m7a    M7 straps at 10.8 um, mesh 21.6 um                  3.17%    4.32%    not kept
m7b    M7 straps at 5.4 um, mesh 21.6 um                   2.38%    3.35%    north regfiles
g1     M7 at 5.4 um, mesh 10.8 um from 0.5 um              1.63%    1.61%    metric table (VDD)
g2     g1 with the macro grid's M5 at 1.08 um              1.34%    1.36%    metric table (VDD),
                                                                             northwest regfile (VSS)
=====  ==================================================  =======  =======  ======================

The tool's lines for g2::

    PASS  ir           2 of 2 items passed, 797 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    Worstcase IR drop: 9.38e-03 V
    Percentage drop  : 1.34 %
    Worstcase IR drop: 9.53e-03 V
    Percentage drop  : 1.36 %

On the second pass's grid the largest currents ran on the last M8 pair at
y = 115.2 um and up M7 landings into the north band, where no M8 strap lay.
With a mesh pitch of 10.8 um and an offset of 0.5 um, M8 pairs run along both
the south and the north edges. The remaining drop sits at the macros, which
sign-off reports at their centres, so the macro grid's M5 straps were halved
in pitch. g2 is the grid of the flow (specification, Power grid).

``signoff run --only drc`` on g2's GDS judged two markers, both ``M7.AUX.3``
(M7 may not bend) at x = 94.69 um, where a signal wire of the old routing on
M7 (94.672, 35.92 to 38.736 um) lies under a new strap. The flow builds the
grid before routing, so the router keeps clear of the straps. ``V6.M7.AUX.2``
joined the rules that the deck does not judge, with 10,126 markers.

Clock trials
------------

Each trial ran ``flow/cts.tcl`` on the placed database of the second pass.
Figures are branch means at SS on placement parasitics, from the script's own
log, and the insertion and skew of ``flow/clock_report.tcl`` on the result.

=====================================  ============  ================  ================
Trial                                  Latest mean   After padding     Insertion, skew
=====================================  ============  ================  ================
second pass (free taps on the trunk)   338.1 ps      328.1 to 342.6    n/a
gates split at 300 registers           360.8 ps      356.6 to 379.6    n/a
side buffers for the free taps         328.5 ps      317.9 to 332.4    340.4, 36.9 ps
side buffers, 30 sinks within 60 um    322.6 ps      311.8 to 326.4    334.1, 34.4 ps
=====================================  ============  ================  ================

Splitting the gates gave the gated taps up to 23 gates to drive and made
every gated branch later. The side buffers take the free taps off the trunk,
and the larger clusters save a few picoseconds in the largest branches. The
last row is the flow's tree.

Placement density
-----------------

``flow/global_place.tcl`` and ``flow/place.tcl`` were run again on the scan
database of the second pass with a target density of 0.50 in place of 0.56.
The empty band between the slices of chain 0 and chain 2 filled, apart from
a gap of about 4 um, and the worst setup path at placement went from +2.9 to
-0.9 ps, which the later repair recovers.

Development build
-----------------

A ``make signoff`` of the flow of commit ae8a547 (the new grid, the side
buffers and the placement density, without the later synthesis, tree and ECO
changes) ran in a build folder of its own to judge the grid at global route
before the closure run. Global route left no overflow. The M7 straps took
the M7 resource from 488,124 to 384,772 (21%), and signal routing used 0.2%
of what remained:

=====  ===========  =======  =======
Layer  Resource     Demand   Usage
=====  ===========  =======  =======
M2     286,624      133,261  46.5%
M5     574,238      33,850   5.9%
M6     434,464      55,804   12.8%
M7     384,772      751      0.2%
=====  ===========  =======  =======

Setup was met after the tree and at global route, and detailed route ended
with no violation. The single-round hold ECO then stopped in its router::

    [ERROR DRT-1231] Pin chain\[2\].u_golay.b5_line\[1\]\[187\]$_DFF_P_/SE does not have access point
    eco: detailed route stopped (DRT-1231), routing every signal net again
    eco: 47004 nets to reroute
    eco: 361 violations left by the router

The full reroute held at 361 markers from its sixth pass to its 64th: 48
shorts, 45 metal spacing, 66 end-of-line keep-out and 187 rechecks, on M1 and
M2 beside new hold buffers (for example ``hold9272`` and ``hold8609``). The
hold buffers had been legalized against the locked cells with no space
between them. The ECO now keeps one free site on each side of a new cell,
and on a pin without access it reroutes the nets within 2 um and then 5 um
of the changed cells before it falls back to every net. The build was
stopped during recovery.

Closure rebuild
---------------

``make signoff`` ran on a clean clone of commit cb7c55b into an empty build
folder, at 4 threads, with 8 for global route and 12 for detailed route and
the ECO. It reached detailed routing in 63 minutes:

=====================  ======  ======  =======  ========  ====  ======
Stage                  WNS ps  TNS ps  Hold ps  Overflow  DRC   Cells
=====================  ======  ======  =======  ========  ====  ======
placement              0.0     0.0     n/a      n/a       n/a   43,396
clock tree and repair  0.0     0.0     2.8      n/a       n/a   50,330
global route, repair   -0.5    -0.5    4.5      0         n/a   51,040
detailed route         0.0     0.0     n/a      0         0     51,040
=====================  ======  ======  =======  ========  ====  ======

Its first ECO round found hold at -20.7 ps at SS and -12.5 ps at FF on the
flow's extraction, added 1,301 cells and rerouted 6,733 nets. The router
then lost a pin access point::

    [ERROR DRT-1231] Pin chain\[2\].u_golay.b6_low_line\[1\]\[163\]$_DFF_P_/SI does not have access point
    eco: detailed route stopped (DRT-1231), routing every signal net again

That fallback had ended at 361 violations on the development build, so the
run was stopped, and the ECO was changed as described there (commit
427468f). The same clone, pulled to that commit, carried on with ``make
signoff``, which found only the eco stage's inputs changed and started there.

The carried-on run repaired the same 1,301 cells in its first ECO round and
padded them. The router stopped again on the same pin, and the two wider
reroutes followed::

    eco: round 1, detailed route stopped (DRT-1231), rerouting the nets of 13149 cells within 2 um, 18744 nets
    eco: round 1, detailed route stopped (DRT-1231), rerouting the nets of 21063 cells within 5 um, 26460 nets
    eco: round 1, 1125 violations left by the router, 1125 markers in build/brp/5_eco.round1.drc

The last reroute went from 8,744 violations to 1,125 in four passes and held
there to its 64th: 671 rechecks, 190 end-of-line keep-out, 128 metal
spacing, 87 shorts and the rest on cuts, spread over the whole block on M1
to M4 between ordinary signal nets. The stage failed on them, as it must, and
``make signoff`` stopped after 3,995 s in the eco stage (rc 2). None of the
cells next to the pin that lost its access had changed: the pin's own cell
and its neighbours within 3 um were all as routed, and the nearest new hold
buffers sat two rows away.

Detailed routing from scratch converged on the same placement (0 violations
in ``5_route``), while every reroute inside the ECO session, with the
incremental global route's guides and retried in the same session after the
router had stopped, stalled. The second pass's grid never showed this: its
single round rerouted 7,223 nets clean. The next step is to reroute the ECO
from a fresh global route of every net, as the route stage does, and to run
each retry in a session of its own. Until the ECO routes clean, the closure
rebuild cannot reach recovery, sign-off or the views, so the new grid's drop,
the clock insertion and the ECO rounds on the whole flow are not measured.

A trial on a copy of the closure rebuild's routed database (``ECO_ROUNDS=1``,
12 threads) then gave the ECO's incremental global route the layers and
capacities of the global route stage, since a new session keeps only the
layer range M1 to M7 from the database. The repair added 1,291 cells, and the
router stopped on the same pin at its third pass, twice, before the reroute
of the nets within 5 um stalled at 1,103 violations from its fourth pass to
its 64th. Violations on M1 fell from 97 to 19; those on M2 (633) and M3 (397)
did not change. The pin stops the router whatever the ECO changes around it,
and a reroute started again in the session where the router stopped has
stalled every time. Rerouting the stopped pin's own net first, and in a
session of its own, is the next trial.

The trial that followed (``ECO_ROUNDS=1``, 8 threads for the router) used
the ECO of commit 11045cc on another copy of the same routed database. It
added 1,291 cells, and the router stopped on the same pin in its third pass.
The ECO then rerouted the five nets of that cell alone and ran the router
again in the same session, which passed the pin and went on::

    eco: round 1, detailed route stopped (DRT-1231) on the pins of chain\[2\].u_golay.b6_low_line\[1\]\[163\]$_DFF_P_; rerouting the nets of 1 such cells, 5 nets
    eco: round 1, detailed route ended after 1 stops on pins without access
    eco: round 1, 472 violations left by the router, 472 markers in build/brp/5_eco.round1.drc

It stalled at 472 violations: 320 rechecks, 59 end-of-line keep-out, 45 metal
spacing, 30 shorts, the rest on cuts, mostly on M1 and M2 at repair buffers
of the global route stage (``net1801``, ``net2000``, ``net1755``) next to new
hold buffers. Rerouting the named cell's nets is enough to pass a pin stop,
but an ECO of some 1,300 buffers does not reroute clean on this grid.

Hold at global route
--------------------

The routed database of the closure rebuild and its global route database
were timed side by side (``report_checks -path_delay min`` per endpoint at
SS and FF, the extraction of ``5_route`` against the global route estimate).
Hold moved by -1.0 ps at the median at FF, with a 5% tail at -3.9 ps, and by
-1.5 ps at SS (tail -6.4 ps). The worst path at SS, from the input ``trn_data[6]``,
lost 27 ps: its wire read 12.1 fF extracted against 19.9 fF estimated, and
the mean clock arrival that the input delay follows fell 7 ps more than the
register's own. At FF 1,450 endpoints were below 8 ps after routing; at
global route 772 of them had been below 8 ps, 1,364 below 12 ps and 1,428
below 15 ps. With the repair at global route set to 12 ps, the ECO was
expected to face about 90 endpoints, in place of 1,473.

The run that followed, with 12 ps at global route, faced 96 paths in its
first ECO round, added 89 buffers, routed them with no violation and no pin
stop, and held the 8 ps margin after three rounds (`closure run
<closure-run.rst>`_).
