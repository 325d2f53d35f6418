Retire run
==========

This run lays out the RTL of commit 5e47573, which mends two faults of the
RTL and one of the shift constraints, at the frozen outline, and signs it
off. Build E reached detailed routing with no violation and setup met, and
stopped in the hold ECO, whose router left violations that it could not
mend. The ECO was then changed to mend hold by swapping cells for their slower
Vt twins, which keeps every wire. Build F passed the ECO and failed sign-off
on one constraint of the shift mode, and build G, with that constraint
mended, is the signed-off block.

Faults mended
-------------

A discarded sweep's measurement could enter a later sweep. The tap writer's
window advanced only on valid samples, so a window that a gap in
``rx_valid`` held open stayed open through any number of messages, and it
wrote a word whenever its two-bit tag equalled the sweep tag. Four starts or
aborts brought the tag round again, and the stale words were summed, ranked
and reported as the new sweep's slot. The ingest now raises
``message_retire`` in the cycle after every accepted start and every abort,
which closes the tap writers' windows and drops every word and metric in the
metric and ranking stages at once. The tags are gone (doc/spec.rst, Restarts
and aborts).

A commit with ``load_centres`` that the core applied in the cycle in which it
accepted a start gave a sweep of two configurations: the new ``sls_base``,
``W`` and ``s`` but the old centres for the start AWV and the pair indices,
and the new centres loaded while the sweep ran. The sequencer now takes the
committed centres at capture in that case (doc/spec.rst, Unit interfaces,
Sequencer).

The shift SDC held ``scan_en`` at 1, and OpenSTA passes no clock edge through
an ICG whose SE is held at 1, so about two thirds of the registers were
unclocked in shift, in the written shift views as well. The shift SDC now
holds SE of every scan flop at 1 and times ``scan_en`` into the gates
(doc/spec.rst, Scan).

==================================  ===========================  ===========================
Check                               Commit 5d2cc18               Commit 5e47573
==================================  ===========================  ===========================
bench run ``stale``                 BENCH FAIL at edge 1,439     BENCH PASS, 21,818 edges
bench run ``race``                  BENCH FAIL at edge 39,632    BENCH PASS, 284,507 edges
``make check_shift`` on the global  FAIL, 18,410 unconstrained   PASS, 28,059 endpoints,
placement (flow/check_shift.tcl)    endpoints                    13,525 SE pins held at 1
==================================  ===========================  ===========================

The nine earlier bench runs pass on the mended RTL with the same edge counts
as before, and ``make function`` (lock, design, bench, mutants, coverage)
passes with the same six surviving mutants.

Build E
-------

E is a clean clone of commit 5e47573 built into an empty build folder with
``make views`` at the Makefile's thread counts, on this machine (15 cores),
beside scratch work. It stopped after 98 minutes, in the first round of the
hold ECO:

=============  ======  ======  ========  ======  ============================
Stage          Cells   WNS ps  Hold ps   DRC     Note
=============  ======  ======  ========  ======  ============================
placement      43,457  0.0     n/a       n/a     13,546 sequential
clock tree     49,504  0.0     -3.6      n/a
global route   52,881  -2.2    +10.8     n/a     no overflow
detailed       52,881  0.0     -8.9 SS,  0       held pass 5,371 nets, 0
                               -4.7 FF           violations
hold ECO       52,943  n/a     n/a       118     stopped, below
=============  ======  ======  ========  ======  ============================

WNS and hold are the flow's own reports at SS, the detailed row's hold from
the ECO's extraction. The ECO found 74 hold endpoints within its 8 ps margin
(one violated, ``u_metric.rounded[1][72]`` SI at -8.85 ps), added 62 hold
buffers and rerouted 346 nets. Its router then stopped twice on a pin that
had no access point, and the third pass ended at 118 markers that 64 repair
iterations did not change::

    [ERROR DRT-1231] Pin u_ingest.remaining\[0\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_metric.chain_term\[5\]\[39\]$_DFF_P_/SI does not have access point
    eco: round 1, 118 violations left by the router, 118 markers in build/brp/5_eco.round1.drc
    Error: eco.tcl, 296 eco: round 1, detailed route left violations, see build/brp/5_eco.round1.drc

Trials on E's routed database
-----------------------------

Each trial ran flow/eco.sh on E's ``5_route.odb`` in a scratch folder, at
12 routing threads, with one change to a scratch copy of ``flow/eco.tcl``.
None was committed.

===============================================================================  =======================================
Change                                                                           Result of round 1
===============================================================================  =======================================
none (E again)                                                                   same stops, 118 markers
route every signal net again at the first stop                                   110 markers after the full pass
keep the held nets of the stopped cells                                          same stops, 118 markers
two or three free sites beside each new cell                                     stopped on the same SE pin (not run on)
hold buffers BUFx4 only, as the repairs before routing                           stopped on the same SE pin
BUFx4, route every signal net again at the first stop                            160 markers after the full pass
BUFx4, reroute the nets of every cell within 1 um and one row of a stopped cell  stopped on both pins, 171 markers
BUFx4, reroute only the new cells' nets                                          stopped on another SE pin
BUFx4, ``-min_access_points 10``                                                 stopped on the same SE pin
===============================================================================  =======================================

The ECO moved no placed cell and resized none; it only added the 62 buffers.
The markers of the full passes lay within a few um of the new buffers (half
of them within 2.5 um), on nets such as the scan enable's buffer tree, and
the same markers came from the incremental pass. In ``5_route.odb`` every SE
and SI pin of the 13,525 scan flops has a preferred access point, the
stopped SE pin among them, so the router of the ECO session finds that
stored point unusable beside the wires that it keeps. A full pass over every
net in one go also fails, where the route stage, which routes the held nets
first and the others after, ends at 0. The cause inside the router was not
found.

Hold by slower twins
--------------------

Three more trials ran on the same database in scratch folders, at 8
routing threads:

* The route stage's layer range. The log of the route stage lists a default
  via from V1 up, the ECO's from V2: the incremental global route's
  ``set_routing_layers`` (M2 to M7) also set the detailed router's bottom
  layer. With M1 to M7 set again before ``detailed_route`` the router still
  stopped on the same SE pin, and its next pass began at 458 violations, so
  the trial was stopped. The ECO keeps this setting (commit 56512d7), since
  its router should use the layers of the route stage.
* Slower twins before buffers, first version. The worst path, the scan
  input of ``u_metric.rounded[1][72]``, has no cell between the launching
  register's QN and SI; swapping that SDFHx1 from LVT to RVT raised its
  clock-to-output at SS from 72.0 to 98.4 ps and its hold slack from -8.85
  to 18.02 ps, with setup at the design's 24.30 ps. In the ECO session the
  incremental update after the swaps read a worst setup slack of
  -4,271 ps (TNS -242,089 ps), while ``find_timing_paths`` found no
  negative path and ``report_checks`` none below 24.30 ps; after
  ``sta::delays_invalid`` the figures were 24.30 ps setup, 8.57 ps hold at
  SS and 4.63 ps at FF. The stage now times the design in full after each
  pass.
* The ECO of commit 56512d7 but for one variable's name (below), run by
  ``flow/eco.sh`` with ``ECO_ROUNDS=3``:

  ::

      eco: round 1, swap pass 1, 67 endpoints within the margin before it, 63 cells swapped, hold WNS 8.57 ps at SS and 5.71 ps at FF, setup WNS 24.30 ps at SS
      eco: round 1, swap pass 2, 3 endpoints within the margin before it, 2 cells swapped, hold WNS 8.57 ps at SS and 5.69 ps at FF, setup WNS 24.30 ps at SS
      eco: round 1, 65 swaps, hold WNS 5.69 ps is above the buffer margin of 4.0 ps, no cell added and no net rerouted
      eco: round 2, no swap left to make and hold WNS 5.69 ps is above the buffer margin of 4.0 ps, database unchanged
      eco: result: margin of 8.0 ps not reached after 1 repair rounds (limit 3), hold WNS 8.57 ps at SS and 5.69 ps at FF, 1 paths within the margin, setup WNS 24.30 ps at SS

  All 65 swaps were SDFHx1 from LVT to RVT, and the two rounds took 143 and
  145 s. The path left within the margin is the same scan input, whose
  launching and capturing registers were both swapped. The rounds table of
  this trial printed 266.07 ps as round 1's setup slack: the swap loop had
  reused the name of the variable that holds it, which the commit's copy
  no longer does.

Build F
-------

F is a clean clone of commit 81972f4 built with ``make views`` into an empty
build folder. While its global route ran, the clone was moved to commit
56512d7, which changes only the eco stage. The make of 81972f4 was stopped
as the eco stage began and ``make views`` restarted on 56512d7, which found
every stage before the ECO up to date. It took 64 minutes to the routed
database and 20 more to the views.

=============  ======  ======  ============  ======  ===========================
Stage          Cells   WNS ps  Hold ps       DRC     Note
=============  ======  ======  ============  ======  ===========================
placement      43,457  0.0     n/a           n/a
clock tree     49,504  0.0     -3.6          n/a
global route   52,882  -2.2    +10.8         n/a     no overflow
detailed       52,882  0.0     -8.1 SS,      0       held pass 5,371 nets, 0
                               -4.3 FF               violations
hold ECO       52,882  23.5    +10.2 SS,     0       64 swaps, no net rerouted
                               +6.2 FF
recovery       52,882  24.6    +17.0 SS,     0       RVT 60.0%
                               +6.2 FF
=============  ======  ======  ============  ======  ===========================

The ECO's rounds table::

    round   hold_SS  hold_FF  setup_SS  paths  added  changed   nets violations SS_after FF_after  minutes
    1         -8.14    -4.33     23.51     75      0       64      0          0    10.22     6.19        3
    result: margin of 8.0 ps not reached after 1 repair rounds (limit 3), hold WNS 10.22 ps at SS and 6.19 ps at FF, 1 paths within the margin, setup WNS 23.51 ps at SS

The path left within the margin is the same scan input as on E, from
``chain[1].u_golay.b6_low_line[0][173]`` to ``u_metric.rounded[1][72]``,
both swapped to RVT. Its registers' clocks arrive about 70 ps apart.

The Liberty views of F were committed (3b0e64b; the LEF was unchanged) and
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 make signoff`` ran in the clone at
that commit, in 23 minutes. Every own check passed, ``check_shift`` on the
final netlist and on both written shift views among them (28,321 endpoints,
13,525 SE pins held at 1). The sign-off command failed one check::

    FAIL  slack        33 of 36 items passed, 256 s
            fail setup/shift/SS: -1.3123 ns (at least 0), scan_en to load_slew1759/Y; 137 of 28081 endpoints miss, by 69.21 ns in all
            fail setup/shift/TT: -0.74631 ns (at least 0), scan_en to load_slew1759/Y; 100 of 28081 endpoints miss, by 23.21 ns in all
            fail setup/shift/FF: -0.43884 ns (at least 0), scan_en to load_slew1759/Y; 48 of 28081 endpoints miss, by 6.347 ns in all

The shift SDC's ``set_max_delay 1000 -ignore_clock_latency -from [get_ports
scan_en]`` had no ends named. The scan flops' SE pins are held at 1 in that
mode, so each path through the scan enable tree ended at the last buffer
ahead of them as an internal path end, and the tree, a string of about 30
BUFx24 and BUFx16f from repair, takes 2.3 ns at SS. Commit 0f8b286 names the
SE pins of the 21 clock gates as the bound's ends. On F's final database the
worst of those paths then reads +189.8 ps at SS (``report_checks``, scratch
session), and ``signoff run --only slack,constrained,exceptions,sdc,clocks``
on F with that SDC passed all five (``slack`` 36 of 36). The same commit lets the
stages from global placement to final hash only the functional and common
SDCs, which are the only ones they read, so that a change to the shift SDC
rebuilds only the views.

The rest of F's sign-off figures (func mode): setup +24.6 ps at SS, hold
+17.0 ps at SS and +6.19 ps at FF, IR drop 1.34% on VDD and 1.36% on VSS,
106.0 mW at TT, 0 routing violations, DRC and LVS passing, ``rebuilt``
passing on the committed views.

Build G
-------

G is a clean clone of commit 0f8b286 built with ``make views`` into an empty
build folder. Since that commit changed the stages' stamps, every stage ran
again, and each stage's fingerprint from the scan netlist to the final
database equalled F's, as did the ECO's rounds table (64 swaps, hold
10.22 ps at SS and 6.19 ps at FF after them). It reached the final GDS in
79 minutes and then stopped writing the shift views::

    Error: views.tcl, 128 views: the written constraints still use get_pins

The new bound named the clock gates' SE pins one by one, which the views'
check against inner references rejects. Commit ff7eb0f writes the bound
with its ends selected by cell, as the SE case line already was, and checks
that it ends at every clock gate (runs/own-checks.rst). The clone was moved
to that commit, which changes only ``flow/views.tcl``, and
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 make signoff`` found every stage up
to the GDS current, wrote the views again and ran the checks. Its LEF and
both Liberty views equal F's byte for byte, which views/ holds.

The sign-off run took 30 minutes with the views, beside a CI run::

    SIGNOFF PASS brp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff: own checks open: none
    signoff: own checks failed: none

``lock`` is not applicable in a clone outside the project's folder, where
no lock lies beside it. Every own check passed: the scan shift simulation
(chains of 1,858 to 1,861 on ``clk`` and 511 on ``pclk``), the clock report
(335.2 ps insertion and 42.6 ps skew at SS), the Vt mix (SLVT 1.7%, RVT
60.0%), no register with a constant data input, the views against the
routed block (0 of 542 port checks off by more than 5 ps at either corner)
and ``check_shift`` on the final netlist and both written shift views
(28,321 endpoints, 13,525 SE pins held). The sign-off figures:

==========================  ===============================================
Figure                      Build G
==========================  ===============================================
setup, func                 +24.6 ps at SS, +139.2 ps at TT, +189.1 ps at FF
hold, func                  +17.0 ps at SS, +12.2 ps at TT, +6.2 ps at FF
setup, shift                +190.8 ps at SS (scan_en into the clock gates)
IR drop                     1.34% on VDD (9.38 mV), 1.36% on VSS (9.53 mV)
power at TT                 106.0 mW
cells, wire                 52,882 cells, 277,904 um, 0 router violations
``make leakage`` at TT      standard cells 0.112 to 0.065 mW (F)
==========================  ===============================================

The worst hold path is the scan input left by the ECO at 6.2 ps at FF.

What was not done
-----------------

The hold ECO's buffer step and its reroute did not run on F or G, since no
path stayed below 4 ps after the swaps. Its router's stop on pins without an
access point was not explained. ``fb_ready``'s arcs against a second routing
of the same global route were not measured on the mended RTL.
