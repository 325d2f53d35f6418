Rebuild of release 1.0 on another machine
=========================================

``make signoff`` from a clean clone of commit bd817c2 (release 1.0 and its
records), beside the locked limits, on another machine (15 cores without
AVX-512) at the Makefile's thread counts, ended::

    FAIL  rebuilt      2 of 3 items passed, 0 s
            fail views/brp_SS.lib: 2 entries differ from build/brp/views/brp_SS.lib: brp/bus/rx_data[18]/timing/rise_constraint/values (-104.33901 against -105.53858), brp/bus/rx_data[18]/timing/fall_constraint/values (-102.19284 against -103.29177)
    SIGNOFF FAIL brp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
    signoff: own checks failed: none

Every other check passed, ``lock`` among them. This record finds where that
build and the release run (runs/release-run.rst) part, and why the Liberty
view followed the difference.

Where the builds part
---------------------

==============================================  =====================  =====================
Figure                                          release run            other machine
==============================================  =====================  =====================
1_synth.v                                       d56b2cc93c55ba7c       equal
5_cts.paths                                     2693669d23073393       equal
5_cts.skew                                      68b30fa1e80c0acf       equal
5_cts.hold                                      765a35a7f6023d5c       af1867354d9e9948
5_1_grt.hold                                    de50fcb96cab3165       equal
stage reports, synthesis to detailed route      as listed              equal
ECO round 1 before: hold SS, hold FF, setup SS  -1.01, -2.22, 23.65    -1.49, -2.73, 23.62
ECO round 1: paths, buffers                     96, 89                 95, 88
ECO rounds to 8 ps                              3                      2
sign-off setup slack                            +9.431 ps              +7.381 ps
wire length                                     282,189 um             282,183.67 um
==============================================  =====================  =====================

The hashes are the first digits of each file's SHA-256. Global route's hold
report is equal on both machines, and the first figure that differs is the
ECO's first measurement, which times the routed database (5_route.odb) on
its own extraction (5_route.spef). The first difference therefore lies in
detailed routing or in its extraction.

Every stage's report now carries a fingerprint of its database
(``flow/report.tcl``): a SHA-256 each of the cells with their masters,
places and orientations, the pins, the power wires, the signal nets with
their wires and vias, and the global route's guides. The following runs on
the build machine used it, with the release run's and the closure run's
builds.

=======================================================  ==========================================
Test on the build machine                                Result
=======================================================  ==========================================
two clean builds (closure run, release run), 5_1_grt     all five parts equal
the same, 5_route                                        all five parts equal; 5_route.spef equal
                                                         but for its date line
the same, 5_cts                                          cells differ: four cells in another
                                                         orientation (below); the rest equal
detailed route of the release run's 5_1_grt at 8         nets 7e6c88d7f9e1e81c, equal to the
threads, against 12 in the release run                   release run's
extraction of its 5_route at 8 threads, against 4        SPEF equal but for its date line
=======================================================  ==========================================

The tree stage's last legalization and mirroring left ``clk_pad_116``,
``hold6894``, ``hold7093`` and ``input1546`` flipped (N against FN, S against
FS) in one of the two builds. That is why the two 5_cts.hold files differ,
and the other machine's equals the closure run's. Global route's
legalization gives the four cells one orientation again, and from 5_1_grt
on the two builds are equal.

So on the build machine, detailed routing and extraction repeat exactly,
from run to run and at 4, 8 or 12 threads. What made them differ on the
other machine was not found, since it shows only there. The OpenROAD issue
tracker reports results that change with memory layout, through iteration
in pointer order (OpenROAD issue 10023, Global route non-determinism in
sky130hd/microwatt), so a difference of machine or library can reach the
router even where the thread count does not. The fingerprints in each
stage's report let the next rebuild there name the stage at once.

Why the view followed it
------------------------

Detailed routing moved the hold of the input port paths far more than the
rest, and the ECO mended those that fell within 8 ps. On the release run,
four of its 89 buffers went on port paths (``hold12162``, ``hold12163``,
``hold12165`` and ``hold12171``). The worst of those paths, from
``trn_data[6]`` at FF:

=========================================  ============  =======
Point, ps at FF                            global route  5_route
=========================================  ============  =======
reference register's clock arrival         205.63        180.44
input buffer ``input1600``                 19.76         16.42
wire to the register (20.05 fF against     23.71         14.41
12.84 fF on the buffer's output)
capture register's clock arrival           232.30        213.35
slack                                      18.52         -2.22
=========================================  ============  =======

On the other machine the ECO met another set of paths, with other wires
around them, and a port arc of ``rx_data[18]`` came out 1.2 ps apart, over
the ``rebuilt`` tolerance of 1% (1.04 ps there). On the release run the
clock arrival at that register moved by 0.05 ps through the ECO and
recovery, so the change is in its data path: four hold buffers and the
input buffer whose wires the ECO's reroute and their neighbours' flavour
can move. The other machine's database was not available to show which.

The fix, in doc/spec.rst (Port paths): the hold repair at global route keeps
35 ps on the input port paths, the ECO stops with an error when a port path
is within its 8 ps and marks the port paths' cells and nets don't-touch for
its repair, its reroute keeps clock wires, and recovery leaves the port
paths' cells in their flavour. Only the routing of their own wires can then
move a port arc.

The ECO's new stop was seen to work on the release run's routed database,
where a port path lies within the margin::

    eco: round 1, 1646 cells and 1309 nets on port paths, their hold WNS -1.01 ps at SS and -2.22 ps at FF
    Error: eco.tcl, 58 eco: round 1, a port path holds -2.22 ps, within the margin of 8.0 ps; raise grt_port_hold_margin

That run counted the nets by name, which missed the 259 nets of registers
whose names hold brackets. The flow now walks the database's objects and
counts 1,568 nets there.
