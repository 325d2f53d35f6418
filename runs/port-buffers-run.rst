Port-buffer run
===============

This run rebuilt the block with each port's buffer at its pin, the hold
repairs before routing on BUFx4 alone, and the held pass of detailed routing
widened to a band along the die's edges (doc/spec.rst, Port paths, Port
buffers and hold buffers). It was made to release 1.0.1 after a second
routing of the held-net run still moved its Liberty views beyond
``rebuilt``'s tolerance (runs/held-nets-run.rst). A second routing of this
run moves the LEF and the SS view within that tolerance, and the FF view
within it but for two setup arcs of ``fb_ready`` (0.56 and 0.66 ps), so no
release was declared from it.

Builds
------

Three builds were made on this machine (15 cores), at the Makefile's thread
counts unless named:

=====  ==========================================  ==============================================
Build  Made from                                   Purpose
=====  ==========================================  ==============================================
R      clean clone of commit 8c665c0, empty build  first build; its ECO stopped (below), and it
       folder, ``make signoff``; then ``make       went on from the routed database with the
       views`` at commit 5aa3970                   ECO of 5aa3970
K      clean clone of commit 8c665c0 with          the second routing: detailed routing in
       ``DROUTE_SEED=1 DROUTE_THREADS=6 make       another order and at another thread count,
       views``; then the same at commit 5aa3970    same netlist and constraints
C      clean clone of commit 5aa3970, empty build  the release candidate; its checkout was
       folder, ``SIGNOFF_ARGS=--record             brought to commit 497ca83, which adds only
       SIGNOFF_JOBS=8 make signoff``               R's views, before its sign-off step
=====  ==========================================  ==============================================

Commits 8c665c0 and 5aa3970 differ only in ``flow/eco.tcl``, which no stage
before the ECO reads, and R, K and C gave the same fingerprints from
synthesis to global route, and R and C the same after detailed routing.

The ECO of 8c665c0 stopped in R and K::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'chain\[1\].u_golay.b6_low_line\[0\]\[110\]$_DFF_P_/QN'.

That flop's output drives the scan input of ``u_reset_sync.stage[0][0]``,
the first register behind ``rst_n``, which the ECO had marked don't-touch
with the other cells of the port paths, and that scan path needed hold
buffers. Commit 5aa3970 leaves the port paths' registers and macros free for
the repair; their pins on the port paths meet the margin (the ECO checks it
first), so nothing goes ahead of them there. With it the ECO held its margin
in two rounds in R and K and put no buffer on a port path (1,691 cells and
1,615 nets on port paths before and after).

Clean-clone run
---------------

C ran from synthesis to the end of the checks without a stop, in 9,940 s,
beside R's and K's later stages for its first two hours. Its views are byte
for byte R's, which commit 497ca83 holds, and it ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    FAIL  grid         6 of 7 items passed, 294 s
    SIGNOFF FAIL brp (not signed off): 27 passed; failed: grid, ir; not applicable: frozen, antenna, levels, faults, record
    signoff: own checks open: none
    signoff: own checks failed: none
    make signoff: rc=2, 9940 s

``grid`` found ``2 supply pins are on no net of their kind (global_connect
ties cells that were added late): input1554/VDD, input1554/VSS``, and
``ir`` could not run: ``the current of input1554 cannot be counted, since
their supply pins are on no supply net``. ``input1554`` is ``scan_en``'s
port buffer. The placement stage marks each port buffer don't-touch, and
``global_connect`` leaves don't-touch cells alone; the ECO clears the mark
on the port paths' cells before its own ``global_connect``, but
``scan_en``, which keeps the common hold margin, is on no port path, so its
buffer stayed open from placement to the end. Commit 0ed232b ties the
buffers' supply pins as they are placed; on C's global placement the
placement stage then left ``input1554`` on VDD and VSS with the same cell
fingerprint. No build of that commit was made, so ``grid`` and ``ir`` stand
open for it.

Every other check of the sign-off command passed, ``rebuilt`` and ``lock``
among them, and every own check passed: the four-state reset simulation,
the floorplan check, the scan shift simulation (476 s, every chain flushed:
1,860 to 1,864 flops on each of the seven ``clk`` chains, 511 on ``pclk``),
the clock report, the Vt mix, the constant-register check and the views
against the routed block (0 of 542 port checks a corner off by more than
5 ps). ``--record`` wrote runs/signoff.csv, which is committed from this
run.

The worst setup path at SS (timing/func/SS/setup.rpt), from
``u_metric.energy[2][0]$_DFF_P_`` to ``u_metric.word_sum[21]$_DFF_P_``::

                    0.0239    0.0029    1.2871 ^ u_metric.word_sum[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2571   clock uncertainty
                              0.0099    1.2671   clock reconvergence pessimism
                             -0.0226    1.2445   library setup time
                                        1.2445   data required time
                                       -1.2141   data arrival time
                                        0.0304   slack (MET)

The worst hold path at FF (timing/func/FF/hold.rpt), from
``u_rank.list[170]$_SDFFE_PP0P_`` to ``u_cdc.result_best[170]$_SDFFCE_PN0P_``::

                              0.0080    0.2281   clock uncertainty
                             -0.0065    0.2216   clock reconvergence pessimism
                              0.0060    0.2276   library hold time
                                        0.2276   data required time
                                       -0.2356   data arrival time
                                        0.0080   slack (MET)

Fingerprints
------------

Each stage's report gave these fingerprints in R (the first 16 digits of
each SHA-256, flow/report.tcl). C's equal them at every stage.

===========  ================  ================  ================  ================  ================
Stage        cells             pins              power             nets              guides
===========  ================  ================  ================  ================  ================
2_floorplan  13829e8847802012  86b2bff97d7552e5  832a0fb405a8c529  9ab4c7cc96aa4d06  none
3_scan       f10361e2e83d6127  86b2bff97d7552e5  832a0fb405a8c529  aa6ac7da15949ae1  none
4_1_global   61fbd9202f0c715d  86b2bff97d7552e5  139d504ac8af6b3d  18623abc3aaf2436  none
4_place      935c2f720f9a9c4c  86b2bff97d7552e5  e5397d669a694db3  e19f149ee637fcd7  none
5_cts        112ce727d4b1cd8c  86b2bff97d7552e5  e5397d669a694db3  1c05ccb045a3fabe  none
5_1_grt      ec562751ae9630b2  86b2bff97d7552e5  e5397d669a694db3  adbab82e38f17113  d188ec031264b723
5_route      ec562751ae9630b2  86b2bff97d7552e5  e5397d669a694db3  8415c88e25ae2c3b  b2eb35390ca28c9e
ECO round 1  91ff3bebd18869fc  86b2bff97d7552e5  a68678cc7e406c47  a012f8ae43cc1244  3b8942d5aaf27148
ECO round 2  7f16b549eaf09eb3  86b2bff97d7552e5  9ca4210f9e1d6807  f2d05eedf589c137  d7460eb1768ff0ac
5_eco        7f16b549eaf09eb3  86b2bff97d7552e5  9ca4210f9e1d6807  f2d05eedf589c137  d7460eb1768ff0ac
5_recover    2c0599a81d60c827  86b2bff97d7552e5  9ca4210f9e1d6807  f2d05eedf589c137  d7460eb1768ff0ac
final        2c0599a81d60c827  86b2bff97d7552e5  9ca4210f9e1d6807  7b22c1727a4a3540  d7460eb1768ff0ac
===========  ================  ================  ================  ================  ================

The floorplan and scan stages differ from the held-net run's, since
synthesis puts the port buffer cell (``insbuf``) where a port meets another
port's net, and that cell is now BUFx4: the synthesized cell area rose from
7,165.4 to 7,168.7 um^2 with the same 44,099 cells.

On the placed netlist 256 of the 273 port buffers stand within 3 um of their
pins, and the farthest 10.17 um (``rx_data[24]``, in front of the west
regfile); the tree and global route stages found each in place. The hold
repair after the tree inserted 5,190 BUFx4 (6,043 BUFx2 in the held-net
run), and the repair at global route 2,942 (3,432). The port paths then held
1,093 BUFx4, 7 BUFx2 and 3 BUFx3 (from the electrical and setup repairs),
and their hold at FF was 35.07 ps at global route and 21.73 ps before the
ECO (16.54 ps in the held-net run).

The held pass took 5,523 nets: 802 clock nets, 1,615 that only port paths
use, and 3,106 others with a guide in the 5 um band or in one of the 17
boxes from a pin to its buffer that reach past it. It left no violation, and
the pass over every net none.

==================================  ================  ================
Held nets' wiring after             R                 K
==================================  ================  ================
the held pass                       be00abfe7844840d  be00abfe7844840d
the pass over every net             60fb8cd468cb008a  0b096751ad11cbbb
==================================  ================  ================

ECO rounds (``5_eco.rounds``), hold and setup WNS in ps before each round:

=====  =====  ======  ======  =====  =====  =====  =====
Build  Round  SS      FF      Setup  Paths  Cells  Nets
=====  =====  ======  ======  =====  =====  =====  =====
R      1      -0.38   -0.02   30.39  88     77     437
R      2      8.35    7.38    30.40  4      4      19
K      1      -0.88   -0.19   30.28  95     82     463
K      2      8.73    7.50    30.27  3      3      17
=====  =====  ======  ======  =====  =====  =====  =====

Both ended at 8.35 and 8.00 ps (R) and 8.73 and 8.03 ps (K) at SS and FF,
with setup at 30.4 and 30.3 ps at SS.

Second routing
--------------

K routed the same global route (equal fingerprint) with ``DROUTE_SEED=1`` at
6 threads. Its held pass equals R's; after the pass over every net, 44 of
the 5,523 held nets had other wires than in R (21 clock nets, 16 band nets
and 7 port-path nets: ``net747``, ``net750``, ``net751`` and ``net830``,
the fan-out buffers of ``fb_ready``, ``net6641``, ``_28661_`` and
``u_fb.fb_data[3]``), against 14,712 of the other 48,315 nets (5_route, nets
compared entry by entry in the DEF). The clock arrival at the 277 port
registers differs by 0.30 ps at most at SS (0.16 ps at the median).

``signoff run signoff/brp.toml --only rebuilt``, from a checkout with R's
views as the committed ones and K's build as the built ones, ended::

    FAIL  rebuilt      2 of 3 items passed, 0 s
            fail views/brp_FF.lib: 2 entries differ from build/brp/views/brp_FF.lib: brp/fb_ready/timing/rise_constraint/values (25.33192 against 25.88793), brp/fb_ready/timing/fall_constraint/values (28.78372 against 29.43941)

So the LEF is equal, the SS view is within the tolerance, and the FF view is
within it but for the setup arcs of ``fb_ready`` at FF, 0.56 and 0.66 ps
apart, where the tolerance allows 0.5 ps (1% of 25 ps is less). Across the
views, by kind (largest difference, absolute and relative):

==================  ==================  ==================  ==================
Entries             held-net run, SS    this run, SS        this run, FF
==================  ==================  ==================  ==================
pin capacitance     72 of 301 differ,   1 of 301, 0.003 fF  1 of 301, 0.003 fF
                    0.169 fF, 8.5%      (0.05%)             (0.04%)
constraints         1.17 ps, 2.84%      0.63 ps (0.59%)     0.66 ps
delays              2.90 ps, 0.60%      1.69 ps, 0.40%      0.73 ps, 0.31%
beyond tolerance    33 (FF: 18)         0                   2
==================  ==================  ==================  ==================

The largest constraint differences at SS, ``trn_valid`` (0.63 ps on
107.1 ps) and ``trn_data[12]`` (0.51 ps on 63.0 ps), are within 1%. The
``fb_ready`` path at FF (timing reports on both final databases), from the
port to ``u_fb.fb_data[47]$_SDFFE_PP0P_``, runs through its input buffer,
three gates, and two fan-out buffers, ``place751`` (BUFx6f, 21.5 fF) and
``place750`` (BUFx5, 23.0 fF, 56 ps). Both fan-out nets are held nets that the
pass over every net rerouted; ``place750`` gave 56.35 against 57.06 ps, with
0.18 fF less load and a slower input edge, and the data path 0.54 ps of the
arc's 0.56 ps. The clock side moved by less than 0.05 ps.

What remains is the router's repair of held nets: large fan-out nets of the
port paths are beside more violations and are rerouted more often. Not
tried: stronger drivers on the port paths' fan-out trees, or a held pass
whose wires the later pass may not rip up.

Figures before and after
------------------------

=====================================  ======================  ======================  ======================
Figure                                 release 1.0             held-net run            this run (C)
=====================================  ======================  ======================  ======================
hold buffers after the tree            not counted             6,043 (BUFx2)           5,190 (BUFx4)
hold buffers at global route           4,071                   3,432                   2,942
port paths' hold at FF before the ECO  -2.22 ps                16.54 ps                21.73 ps
ECO: rounds, paths, buffers            3, 96, 93               1, 93, 89               2, 92, 81
ECO buffers on port paths              4                       0                       0
placed cells                           54,498                  54,865                  53,109
cell area                              not recorded            9,201.4 um^2            9,402.0 um^2
setup slack at SS before the ECO       +23.7 ps                +20.5 ps                +30.4 ps
setup slack at SS, sign-off            +9.4 ps                 +20.0 ps                +30.4 ps
hold slack at FF and SS, sign-off      +8.0 ps, +9.8 ps        +8.0 ps, +8.4 ps        +8.0 ps, +8.4 ps
clock insertion and skew at SS         331.4 ps, 46.7 ps       332.0 ps, 47.5 ps       335.6 ps, 36.0 ps
static IR drop, VDD and VSS            1.34%, 1.36%            1.34%, 1.36%            not run (grid failed)
power at TT                            105.2 mW                105.4 mW                106.0 mW
Vt mix                                 SLVT 1.7%, RVT 60.0%    SLVT 1.7%, RVT 60.0%    SLVT 1.7%, RVT 60.0%
TT leakage of the standard cells       0.105 to 0.065 mW       0.106 to 0.064 mW       0.112 to 0.065 mW
wire length                            282,189 um              282,787 um              280,861 um
DRC (judged rules), LVS                0, pass                 0, pass                 0, pass
entries off against a second routing   not run                 33 SS, 18 FF            0 SS, 2 FF
=====================================  ======================  ======================  ======================

Setup at SS is +30.4 ps, 21.0 ps above release 1.0's +9.4 ps; hold is
+8.0 ps at FF. The picture (port-buffers-run.png, ``make picture`` on R's
final database, which equals C's) shows the block.

Listed misses of this run: ``grid`` and ``ir`` failed on ``scan_en``'s open
buffer (fixed in the flow, not rebuilt); the FF view's two ``fb_ready`` setup
arcs follow the routing by more than ``rebuilt`` allows; the ECO's first
version stopped (fixed, and C ran with the fix).
