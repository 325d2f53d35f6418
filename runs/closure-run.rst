Closure run
===========

``make signoff`` on a clean clone of commit bb165a4, into an empty build
folder, at 4 threads, with 8 for global route and 12 for detailed route and
the ECO, ended with SIGNOFF PASS. The clone was advanced twice while it ran,
each time before the stage whose script changed had started, and ``make``
found no other stage's inputs changed:

* to commit 11045cc during placement, before the eco stage: the ECO finds the
  cell that DRT-1231 names by its escaped name. The router never stopped on
  a pin in this run, so that code did not run.
* to commit 8484902 during leakage recovery, which was stopped and started
  again: recovery counts the side loads of a failing hold path among its
  culprits (see Leakage recovery below).

``make signoff`` then carried on from recovery (``make: inputs of recover
changed``) and ran final, GDS, views and the checks in 2,523 s. Synthesis to
the end of the ECO took 129 minutes, detailed routing 30 of them and the
ECO's four rounds 46. The build is the one that a clean clone of 8484902
makes at these thread counts; that clean rebuild has not been run.

.. image:: closure-run.png
   :width: 500

The picture (``make picture`` on this run's final database) shows the SRAM
macros in dark blue, cell density in grey, the M8 and M9 mesh in light blue
and the clock trunk in red from the pin at the northeast corner.

Stages
------

=====================  ======  ======  =========  ========  ====  ======
Stage                  WNS ps  TNS ps  Hold ps    Overflow  DRC   Cells
=====================  ======  ======  =========  ========  ====  ======
placement              0.0     0.0     n/a        n/a       n/a   43,396
clock tree and repair  0.0     0.0     2.8        n/a       n/a   50,330
global route, repair   -0.5    -0.5    9.0        0         n/a   54,405
detailed route         0.0     0.0     n/a        0         0     54,405
ECO, extracted         +15.9   0.0     8.0        0         0     54,498
recovery, extracted    +15.6   0.0     8.0        0         0     54,498
final, extracted       0.0     0.0     7.5        0         0     54,498
sign-off               +9.4    0.0     +8.0       0         0     54,498
=====================  ======  ======  =========  ========  ====  ======

WNS and TNS are setup at SS, and hold is the worst of SS and FF. Rows up to
detailed route come from the stage reports on estimated wires, the ECO and
recovery rows from the flow's own extraction at both corners, and the final
row from its last extraction (setup there is the stage report's estimate).
Cells are standard cells without taps and fill. The sign-off command counts
41,509 logic cells of the 96,000 that the requirements allow, without the
buffers and the clock tree.

Hold repair put in 6,043 buffers after the tree (5 ps), 4,071 at global
route (12 ps) and 93 in the ECO. The rebuild of commit cb7c55b, with 5 ps
at global route, had added 710 cells there and then 1,301 in its ECO. Global
route left no overflow:

=====  ===========  =======  =======
Layer  Resource     Demand   Usage
=====  ===========  =======  =======
M2     286,961      133,510  46.5%
M3     608,959      168,289  27.6%
M4     566,137      85,897   15.2%
M5     574,238      31,594   5.5%
M6     434,464      56,199   12.9%
M7     384,772      778      0.2%
=====  ===========  =======  =======

Detailed route ended with no violation after 30 minutes. After routing,
signal wires on M7 measured 546 um of 282,189 um.

Hold ECO
--------

``5_eco.rounds``, as the stage wrote it::

    round   hold_SS  hold_FF  setup_SS  paths  added  changed   nets violations SS_after FF_after  minutes
    1         -1.01    -2.22     23.65     96     89       89    573          0     8.05     7.07       16
    2          8.05     7.07     15.88      3      3        3     24          0     8.05     7.99       15
    3          8.05     7.99     15.88      1      1        1      5          0     8.05     8.03       12
    result: margin of 8.0 ps held after 3 repair rounds, hold WNS 8.05 ps at SS and 8.03 ps at FF, setup WNS 15.88 ps at SS

A fourth extraction found no path within 8 ps and left the database as it
was. The router stopped on no pin in any round. Setup at SS went from
23.65 ps to 15.88 ps in the first round and did not move in the later ones;
the paths that lost it were not examined.

Leakage recovery
----------------

The first recovery of this run, at commit bb165a4, put back its batches
whole from the 27th on: each batch broke hold at SS, whose floor is the
8.05 ps that the ECO left, by a few hundredths of a picosecond, while no
swapped cell lay on the failing path. It stood at 8.9% RVT after 30 batches
and was stopped. An RVT cell can load its input net less than its LVT twin,
so a swapped side load makes the path through that net faster. Recovery now
counts as culprits every load of the failing path's nets and the registers
on the leaf clock nets at its start and end. The run at commit 8484902 then
put back 112 cells in six batches and reached the goal of 60% RVT in 173 s:

========================  ==============  ==============
Figure                    Before          After
========================  ==============  ==============
SLVT cells                908 (1.7%)      908 (1.7%)
LVT cells                 53,590 (98.3%)  20,891 (38.3%)
RVT cells                 0               32,699 (60.0%)
setup WNS at SS           15.9 ps         15.6 ps
hold WNS at SS            8.1 ps          9.8 ps
hold WNS at FF            8.0 ps          8.0 ps
cell leakage at TT        0.105 mW        0.065 mW
cell leakage at SS        0.916 mW        0.532 mW
total leakage at TT       1.394 mW        1.354 mW
========================  ==============  ==============

The TT figures come from ``make leakage`` (``flow/leakage.tcl`` on the ECO
and final databases of this run), the counts before from ``flow/vt_mix.tcl``
on the ECO database, and the rest from the recovery stage on the flow's
extraction. The macros' views give 1.289 mW at TT whatever the mix.
``make vt_mix`` on the final database: SLVT 1.7%, LVT 38.3%, RVT 60.0%,
against at most 35% SLVT and at least 30% RVT.

Grid before and after
---------------------

=========================  ============================  ============================
Figure                     Second pass (45d1490)         This run
=========================  ============================  ============================
static drop, VDD           13.7%                         1.34%, 9.38 mV at
                                                         ``u_rank.u_table.u_macro``
static drop, VSS           18.0%                         1.36%, 9.52 mV at
                                                         ``chain[0].u_golay.u_line.u_macro``
power at TT                108.1 mW                      105.2 mW
M7 resource at global      488,124                       384,772, 0.2% used by
route                                                    signals
clock insertion at SS      341.9 ps                      331.4 ps
clock skew at SS           34.6 ps                       46.7 ps
setup at SS (sign-off)     +23.3 ps                      +9.4 ps
hold (sign-off)            +5.1 ps                       +8.0 ps at FF, +9.8 ps at SS
DRC, judged rules          0                             0
=========================  ============================  ============================

Insertion and skew come from ``make clock_report`` (func mode, flops and
macros, the latest and earliest arrival at the sinks):

======  ==========  ==========  =====  ================
Corner  Insertion   Skew        Slew   ``pclk``
======  ==========  ==========  =====  ================
SS      331.4 ps    46.7 ps     83.6   115.8 ps, 34.8
TT      266.1 ps    38.5 ps     76.9   88.6 ps, 27.4
FF      236.9 ps    41.6 ps     76.4   75.3 ps, 23.7
======  ==========  ==========  =====  ================

Setup at SS at sign-off went from +23.3 ps to +9.4 ps. On the flow's
extraction 7.8 ps of that went in the ECO's first round, and sign-off reads
6.2 ps less than the flow's +15.6 ps after recovery.

Sign-off
--------

The command's own lines::

    PASS  ir           2 of 2 items passed, 998 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  drc          3 of 3 items passed, 992 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
            note: 57648 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 238 s
            note: paths that touch fakeram7_64x28, fakeram_256x128, fakeregfile_32x46 and 1 more are estimates: the timing views are typical only
    SIGNOFF PASS brp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's checks, in ``flow/signoff.sh``::

    signoff: fourstate PASS
    signoff: check_floorplan PASS
    signoff: scan_sim PASS
    signoff: clock_report PASS
    signoff: vt_mix PASS
    signoff: const_regs PASS
    signoff: check_views PASS
    signoff: own checks open: none
    signoff: own checks failed: none

``lock`` was not applicable because the clone had no locked limits beside
it to compare, and ``rebuilt`` because no view was committed yet. The scan
shift simulation flushed all eight chains of the final netlist: 1,860 to
1,864 flops on each of the seven ``clk`` chains and 511 on the ``pclk``
chain. ``make const_regs`` found none of the 13,565 registers with a
constant data input. ``make check_views`` found every port's slack through
the views within 0.0 ps of the block's at SS and FF.

The run was recorded with ``--record`` into runs/signoff.csv. Its views
(views/brp.lef, views/brp_SS.lib, views/brp_FF.lib) were then committed with
``[[rebuilt]]`` entries (commit dc80a6e), and ``signoff run signoff/brp.toml
--release -j 12`` ran on the same build from the main checkout, where the
locked limits lie beside the project. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brp: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` and ``levels`` have nothing to judge (no frozen layout, no
hardened block inside), the kit has no antenna rules, and no ``[[fault]]``
is listed in the configuration.
