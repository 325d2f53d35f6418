Lambent-BRP release 1.0
=======================

Release 1.0 of ``brp`` is the block built by ``make signoff`` from a clean
clone of commit f71e127 into an empty build folder, which ended with
SIGNOFF PASS and every check of the project's own passing
(runs/release-run.rst). ``signoff run signoff/brp.toml --release`` passed on
the closure run's build, with nothing open (runs/closure-run.rst), and the
release run's build equals that build where compared: the committed views
byte for byte, and the sign-off command's recorded figures.

What the release contains
-------------------------

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL, frozen at NCH=3        rtl/, design.json
testbench and cases         tb/, tests/, model/
constraints                 flow/constraints/ (modes ``func`` and ``shift``)
flow                        flow/, Makefile (``make signoff`` rebuilds all)
sign-off configuration      signoff/brp.toml, signoff/brp.limits.toml
hand-off LEF and Liberty    views/brp.lef, views/brp_SS.lib, views/brp_FF.lib
GDS, netlists, SPEF, SDC    rebuilt by ``make views`` into build/brp/views
integration notes           doc/integration.rst
specification and review    doc/spec.rst, doc/interface.rst,
                            doc/crossings.rst, doc/design_review.rst
run records                 runs/ (runs.rst, closure-run.rst, signoff.csv)
==========================  ==================================================

Figures
-------

===================================  ==============  ==============================
Figure                               Limit           Release run
===================================  ==============  ==============================
valid cycles per channel estimate    at most 320     320
AWV latency, clk edges               at most 5       4
first feedback word, clk edges       at most 400     10
die                                  26,648.8 to     205.20 x 129.87 um,
                                     26,649.8 um^2   26,649.3 um^2
placed cells                         about 48,000    54,498
setup at SS (estimate)               met             +9.4 ps
hold at SS and FF (estimate)         met             +8.0 ps at FF, +9.8 ps at SS
clock insertion at SS                at most 350 ps  331.4 ps
clock skew at SS                     at most 80 ps   46.7 ps
static IR drop (estimate)            at most 3%      1.34% VDD, 1.36% VSS
power at TT (estimate)                               105.2 mW
Vt mix                               SLVT <= 35%,    SLVT 1.7%, RVT 60.0%
                                     RVT >= 30%
leakage at TT, standard cells                        0.105 to 0.065 mW (closure run)
DRC (judged rules), LVS                              0 markers, LVS pass
scan chains                          8               1,860 to 1,864 on clk,
                                                     511 on pclk
===================================  ==============  ==============================

Estimates rest on the SRAM macros' typical-only views and the requirements'
macro powers. The clock figures come from ``make clock_report``, the Vt mix
from ``make vt_mix``, leakage from ``make leakage`` and the scan chains from
the scan shift simulation; the rest from the sign-off command.

Listed misses and unchecked items
---------------------------------

* Six surviving mutants that no test at the ports can show
  (tb/README.rst).
* The DRC deck ran on 55 of the die's 273 windows.
* Setup, hold, power and IR drop rest on the SRAM macros' typical-only
  views and the requirements' macro powers, so they are estimates.
* The Liberty views carry early and late clock-to-output delays under
  complementary ``when`` conditions, which only OpenSTA has read. No top
  has placed, routed or timed the block.
* The shift mode has no Liberty model.
* 54,498 placed cells against the planned 48,000, with 10,207 hold buffers
  whose causes were traced only at the input paths; 96 flops that a
  generic logic optimisation would also drop were not examined.
