Port-path run
=============

This run rebuilt the block with the port paths settled before detailed
routing (doc/spec.rst, Port paths), to release it again after the rebuild
of release 1.0 on another machine failed ``rebuilt`` (runs/rebuild-1.0.rst).
It signed off. A second detailed routing of the same global route then
gave views that differ from it beyond ``rebuilt``'s tolerance, so the views
still follow the routing, and no release was declared from it.

Clean-clone run
---------------

``make signoff`` on a clean clone of commit d296a9a, beside the locked
limits, into an empty build folder, with ``SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12``, at 4 threads, 8 for global route and 12 for detailed
route and the ECO, ran from synthesis to the end of the checks without a
stop. Two other runs shared the machine, so its 11,482 s say little of the
flow's time. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    SIGNOFF PASS brp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks open: none
    signoff: own checks failed: none
    make signoff: rc=0, 11482 s

Commit d296a9a held no views, since those of release 1.0 no longer match
the flow, so ``rebuilt`` had nothing to judge. The run's LEF and Liberty
views were then committed with their ``[[rebuilt]]`` entries (commit
b183de5), with the run's runs/signoff.csv, and ``signoff run
signoff/brp.toml --release`` on the run's build, from a checkout of that
commit, judged them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brp: 30 passed; not applicable: frozen, antenna, levels, faults

Each stage's report gave these fingerprints (the first 16 digits of each
SHA-256, flow/report.tcl):

===========  ================  ================  ================  ================  ================
Stage        cells             pins              power             nets              guides
===========  ================  ================  ================  ================  ================
2_floorplan  9f0fff8ce9ef028b  86b2bff97d7552e5  832a0fb405a8c529  9ab4c7cc96aa4d06  none
3_scan       5b941a8d034ffc4f  86b2bff97d7552e5  832a0fb405a8c529  aa6ac7da15949ae1  none
4_1_global   cca44acbf651eaea  86b2bff97d7552e5  139d504ac8af6b3d  dc2a530241f02b84  none
4_place      35bb9a2cadd37351  86b2bff97d7552e5  e5397d669a694db3  d75b119fc50bffa4  none
5_cts        bcb5d29fb7498599  86b2bff97d7552e5  e5397d669a694db3  cebeb51ef911a8c7  none
5_1_grt      907cb13c5a426794  86b2bff97d7552e5  e5397d669a694db3  57c0ee267eb915db  21bf0063e73ae351
5_route      907cb13c5a426794  86b2bff97d7552e5  e5397d669a694db3  1229dc6ac77a9105  21bf0063e73ae351
ECO round 1  8226983f2a2cda8f  86b2bff97d7552e5  832a0fb405a8c529  6aa3a54d7c8d506f  445c33ba9608541b
5_eco        1e7f930d6feed412  86b2bff97d7552e5  832a0fb405a8c529  85593d781ace1f48  25ff57cf9eabb7a1
5_recover    0c8866b5fa554687  86b2bff97d7552e5  832a0fb405a8c529  85593d781ace1f48  25ff57cf9eabb7a1
final        0c8866b5fa554687  86b2bff97d7552e5  832a0fb405a8c529  2becfe99edb71037  25ff57cf9eabb7a1
===========  ================  ================  ================  ================  ================

5_cts differs in its cells from the two builds of release 1.0 as well as
they differ from each other (a few cells in another orientation, see
runs/rebuild-1.0.rst). The tree stage's script is unchanged, and the global
route stage gives them one orientation again: a global route run on the
release 1.0 tree (5_cts of the release run) with this flow gave the same
5_1_grt fingerprints as this run.

The hold repair at global route kept 35 ps on the input port paths on its
own estimate. After the global route of its buffers they read::

    worst slack min 9.47
    port paths: hold WNS 70.37 ps at SS and 29.65 ps at FF

and the ECO found them well clear of its margin, and left them alone::

    eco: round 1, before, hold WNS 4.3 ps at SS and 0.7 ps at FF, setup WNS 29.2 ps at SS
    eco: round 1, 86 hold endpoint paths within 8.0 ps over both corners
    eco: round 1, 2017 cells and 1939 nets on port paths, their hold WNS 41.40 ps at SS and 17.93 ps at FF
    eco: result: margin of 8.0 ps held after 2 repair rounds, hold WNS 8.84 ps at SS and 8.03 ps at FF, setup WNS 29.10 ps at SS

The worst setup path at SS in sign-off (timing/func/SS/setup.rpt), from
``u_fb.data_tag[6]$_DFFE_PP_`` to ``u_fb.fb_data[36]$_SDFFE_PP0P_``::

                    0.0234    0.0030    1.2759 ^ u_fb.fb_data[36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2459   clock uncertainty
                              0.0045    1.2503   clock reconvergence pessimism
                             -0.0173    1.2330   library setup time
                                        1.2330   data required time
                                       -1.2040   data arrival time
                                        0.0291   slack (MET)

The worst hold path at FF (timing/func/FF/hold.rpt), from
``u_rank.list[239]$_SDFFE_PP0P_`` to ``u_cdc.result_best[239]$_SDFFCE_PN0P_``::

                    0.0180    0.0027    0.2162 ^ u_cdc.result_best[239]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2242   clock uncertainty
                             -0.0063    0.2180   clock reconvergence pessimism
                              0.0060    0.2239   library hold time
                                        0.2239   data required time
                                       -0.2320   data arrival time
                                        0.0080   slack (MET)

Figures before and after
------------------------

=====================================  ======================  ======================
Figure                                 release 1.0             this run
=====================================  ======================  ======================
hold buffers at global route           4,071                   3,432
ECO: rounds, paths, buffers            3, 96, 93               2, 86, 82
ECO buffers on port paths              4                       0
placed cells                           54,498                  54,858
setup slack at SS, sign-off            +9.4 ps                 +29.1 ps
hold slack at FF and SS, sign-off      +8.0 ps, +9.8 ps        +8.0 ps, +9.2 ps
clock insertion and skew at SS         331.4 ps, 46.7 ps       331.2 ps, 47.3 ps
static IR drop, VDD and VSS            1.34%, 1.36%            1.34%, 1.36%
power at TT                            105.2 mW                105.3 mW
Vt mix                                 SLVT 1.7%, RVT 60.0%    SLVT 1.7%, RVT 60.0%
TT leakage of the standard cells       0.105 to 0.065 mW       0.106 to 0.065 mW
wire length                            282,189 um              283,124 um
DRC (judged rules), LVS                0, pass                 0, pass
=====================================  ======================  ======================

Setup at SS read 29.2 ps before the ECO, against 23.7 ps in release 1.0,
and the ECO left it at 29.1 ps, where release 1.0's first round took it to
15.9 ps. The paths behind that difference were not traced. The 360 cells
more all came at global route (54,405 against 54,776 cells there), though
its repair reported fewer hold buffers, and were not counted by kind. In the Liberty view the
input arcs moved with their new buffers: ``rx_data[18]`` at SS went from
174.7 to 133.8 ps of hold and from -104.3 to -56.7 ps of setup constraint.

Repeat and second routing
-------------------------

Two more runs started from this run's global route (5_1_grt, fingerprints
equal) and carried it to the views with the same scripts:

* Routed again with ``-or_seed 1`` alone, the nets came out equal to this
  run's (nets 1229dc6ac77a9105), and so did every later stage. The views,
  the netlist, the written SDC and the final SPEF were byte for byte this
  run's. The route repeats exactly on this machine.
* Routed with ``-or_seed 1 -or_k 1`` (nets fbb641c61e49e79d), the ECO met
  71 paths and added 69 buffers in one round, with the port paths at 18.6 ps
  at FF, and recovery again reached 60.0% RVT. The LEF came out equal. The
  Liberty views did not: 287 pin and arc pairs at SS and more at FF differ
  by more than 0.5 ps and 1%, up to 6.3 ps on ``awv_idx[1]`` (1.2%) at SS
  and 5.7 ps on ``fb_ready`` (13.5%) at FF, counted value by value over the
  7,373 table values of each view.

The second routing moved the clock arrival at the port registers, since
the clock nets are routed with the rest. At SS, from this run to the second
routing:

=====================================  ========  ========
Register clock pin, SS late arrival    this run  second
=====================================  ========  ========
``u_ingest.rx_data_pin[26]``           304.35    307.63
``u_ingest.rx_data_pin[18]``           298.14    301.09
``u_ingest.rx_data_pin[48]``           296.98    299.59
``u_ingest.trn_data_pin[10]``          302.98    305.87
=====================================  ========  ========

Each input's setup and hold constraints moved together by 3 to 5 ps. Along
the capture clock of ``u_ingest.rx_data_pin[26]`` at SS the arrival moved by
2.5 ps, 1.7 ps of it in one trunk stage::

    this run:  10.67   34.25 1090.00 ^ clk_trunk_2/Y (BUFx24_ASAP7_75t_SL)
               15.46   32.59 1122.59 ^ clk_trunk_free_3/Y (BUFx24_ASAP7_75t_SL)
    second:    10.72   34.56 1090.30 ^ clk_trunk_2/Y (BUFx24_ASAP7_75t_SL)
               15.45   34.25 1124.55 ^ clk_trunk_free_3/Y (BUFx24_ASAP7_75t_SL)

The net between them kept its capacitance within 0.1 fF, so its wire
resistance moved: the trunk's long wires are routed like any other net. The
fix of doc/spec.rst (Port paths) takes the ECO and recovery off the port
paths, and the ECO's reroute off the clock wires, but not the detailed
routing of the clock tree itself. A machine whose routing differs as much
as this second routing would still fail ``rebuilt``. The rebuild of
release 1.0 on another machine differed far less (its wire length 5 um
apart, one arc over the tolerance), but that is not shown to hold for
another machine.

A trial routed the clock nets alone from the same global route, with the
signal nets' guides cleared, once in the default order and once with
``-or_seed 1 -or_k 1``. The first iteration left 1,699 against 1,678
violations, and the two clock routings came out different (nets
ced8650d1f6eb565 against af9272b05255847c), so routing the clock first does
not by itself make its wires independent of the order. Drawing the trunk's
wires in the flow, before the router runs, was not tried.

Not run
-------

No clean clone of commit b183de5, which holds the views, was built, so
``rebuilt`` was judged only by ``--release`` on this run's build. The
other machine was not available for a rebuild of this flow.
