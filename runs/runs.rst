Runs
====

Every run that decided something, newest first. Slack is at the SS corner
with 5% OCV and 30 ps uncertainty, from the flow's own report at the stage
reached, or from the sign-off command where the stage says so. Hold is the
worst hold slack after the stage. Overflow and DRC
are blank until a run reaches global and detailed routing. The sign-off row
of retire-f gives the shift mode's setup, which failed (runs/retire-run.rst);
its functional setup was +24.6 ps. Build G (retire-g) repeated F's stages
exactly, so only its last rows are listed.

==========  =====  ============  ======  =======  =======  =========  ====  ======  ========================
Run         NCH    Stage         WNS ps  TNS ps   Hold ps  Overflow   DRC   Cells   Record
==========  =====  ============  ======  =======  =======  =========  ====  ======  ========================
retire-g    3      sign-off      +24.6   0.0      +6.2     0          0     52,882  `retire <retire-run.rst>`_
retire-g    3      recovery      +24.6   0.0      +6.2     0          0     52,882  `retire <retire-run.rst>`_
retire-f    3      sign-off      -1312   -69210   +6.2     0          0     52,882  `retire <retire-run.rst>`_
retire-f    3      recovery      +24.6   0.0      +6.2     0          0     52,882  `retire <retire-run.rst>`_
retire-f    3      hold ECO      +23.5   0.0      +6.2     0          0     52,882  `retire <retire-run.rst>`_
retire-f    3      detailed      0.0     0.0      -8.1     0          0     52,882  `retire <retire-run.rst>`_
retire-f    3      global route  -2.2    -3.7     10.8     0          n/a   52,882  `retire <retire-run.rst>`_
retire-f    3      clock tree    0.0     0.0      -3.6     n/a        n/a   49,504  `retire <retire-run.rst>`_
retire-f    3      placement     0.0     0.0      n/a      n/a        n/a   43,457  `retire <retire-run.rst>`_
retire      3      hold ECO      n/a     n/a      n/a      0          118   52,943  `retire <retire-run.rst>`_
retire      3      detailed      0.0     0.0      -8.9     0          0     52,881  `retire <retire-run.rst>`_
retire      3      global route  -2.2    -3.7     10.8     0          n/a   52,881  `retire <retire-run.rst>`_
retire      3      clock tree    0.0     0.0      -3.6     n/a        n/a   49,504  `retire <retire-run.rst>`_
retire      3      placement     0.0     0.0      n/a      n/a        n/a   43,457  `retire <retire-run.rst>`_
wires-s1    3      detailed      n/a     n/a      n/a      0          59    53,028  `held wires <held-wires-run.rst>`_
wires-d     3      sign-off      +30.4   0.0      +8.0     0          0     53,109  `held wires <held-wires-run.rst>`_
wires-d     3      recovery      +30.4   0.0      +8.0     0          0     53,109  `held wires <held-wires-run.rst>`_
wires-d     3      hold ECO      +30.4   0.0      +8.0     0          0     53,109  `held wires <held-wires-run.rst>`_
wires-d     3      detailed      0.0     0.0      n/a      0          0     53,028  `held wires <held-wires-run.rst>`_
buffers-s   3      recovery      +30.3   0.0      +8.0     0          0     53,113  `port buffers <port-buffers-run.rst>`_
buffers-s   3      hold ECO      +30.3   0.0      +8.0     0          0     53,113  `port buffers <port-buffers-run.rst>`_
buffers     3      sign-off      +30.4   0.0      +8.0     0          0     53,109  `port buffers <port-buffers-run.rst>`_
buffers     3      recovery      +30.4   0.0      +8.0     0          0     53,109  `port buffers <port-buffers-run.rst>`_
buffers     3      hold ECO      +30.4   0.0      +8.0     0          0     53,109  `port buffers <port-buffers-run.rst>`_
buffers     3      detailed      0.0     0.0      n/a      0          0     53,028  `port buffers <port-buffers-run.rst>`_
buffers     3      global route  0.0     0.0      10.6     0          n/a   53,028  `port buffers <port-buffers-run.rst>`_
buffers     3      clock tree    0.0     0.0      2.4      n/a        n/a   49,713  `port buffers <port-buffers-run.rst>`_
buffers     3      placement     0.0     0.0      n/a      n/a        n/a   43,627  `port buffers <port-buffers-run.rst>`_
held-seed   3      recovery      +21.3   0.0      +8.1     0          0     54,863  `held nets <held-nets-run.rst>`_
held-seed   3      hold ECO      +21.6   0.0      +8.1     0          0     54,863  `held nets <held-nets-run.rst>`_
held        3      sign-off      +20.0   0.0      +8.0     0          0     54,865  `held nets <held-nets-run.rst>`_
held        3      recovery      +20.0   0.0      +8.0     0          0     54,865  `held nets <held-nets-run.rst>`_
held        3      hold ECO      +20.3   0.0      +8.0     0          0     54,865  `held nets <held-nets-run.rst>`_
held        3      detailed      0.0     0.0      n/a      0          0     54,776  `held nets <held-nets-run.rst>`_
held        3      global route  -0.5    -0.5     9.5      0          n/a   54,776  `held nets <held-nets-run.rst>`_
held        3      clock tree    0.0     0.0      2.8      n/a        n/a   50,330  `held nets <held-nets-run.rst>`_
held        3      placement     0.0     0.0      n/a      n/a        n/a   43,396  `held nets <held-nets-run.rst>`_
reorder     3      recovery      +26.4   0.0      +8.1     0          0     54,845  `port paths <port-paths-run.rst>`_
reorder     3      hold ECO      +26.4   0.0      +8.0     0          0     54,845  `port paths <port-paths-run.rst>`_
repeat      3      recovery      +29.1   0.0      +8.0     0          0     54,858  `port paths <port-paths-run.rst>`_
ports       3      sign-off      +29.1   0.0      +8.0     0          0     54,858  `port paths <port-paths-run.rst>`_
ports       3      recovery      +29.1   0.0      +8.0     0          0     54,858  `port paths <port-paths-run.rst>`_
ports       3      hold ECO      +29.1   0.0      +8.0     0          0     54,858  `port paths <port-paths-run.rst>`_
ports       3      detailed      0.0     0.0      n/a      0          0     54,776  `port paths <port-paths-run.rst>`_
ports       3      global route  -0.5    -0.5     9.5      0          n/a   54,776  `port paths <port-paths-run.rst>`_
ports       3      clock tree    0.0     0.0      2.8      n/a        n/a   50,330  `port paths <port-paths-run.rst>`_
ports       3      placement     0.0     0.0      n/a      n/a        n/a   43,396  `port paths <port-paths-run.rst>`_
rebuild     3      sign-off      +7.4    0.0      +8.0     0          0     54,497  `rebuild <rebuild-1.0.rst>`_
release     3      sign-off      +9.4    0.0      +8.0     0          0     54,498  `release <release-run.rst>`_
run-c       3      sign-off      +9.4    0.0      +8.0     0          0     54,498  `run <closure-run.rst>`_
run-c       3      recovery      +15.6   0.0      +8.0     0          0     54,498  `run <closure-run.rst>`_
run-c       3      hold ECO      +15.9   0.0      +8.0     0          0     54,498  `run <closure-run.rst>`_
run-c       3      detailed      0.0     0.0      n/a      0          0     54,405  `run <closure-run.rst>`_
run-c       3      global route  -0.5    -0.5     9.0      0          n/a   54,405  `run <closure-run.rst>`_
run-c       3      clock tree    0.0     0.0      2.8      n/a        n/a   50,330  `run <closure-run.rst>`_
run-c       3      placement     0.0     0.0      n/a      n/a        n/a   43,396  `run <closure-run.rst>`_
recover-b   3      recovery      +15.9   0.0      +8.0     0          0     54,498  `run <closure-run.rst>`_
eco-pin     3      hold ECO      +23.5   0.0      -12.5    0          472   52,331  `closure <closure.rst>`_
const       3      synthesis     n/a     n/a      n/a      n/a        n/a   44,099  `constant <constant-registers.rst>`_
closure     3      hold ECO      +23.5   0.0      -12.5    0          1125  52,341  `closure <closure.rst>`_
eco-layers  3      hold ECO      +23.5   0.0      -12.5    0          1103  52,331  `closure <closure.rst>`_
closure     3      detailed      0.0     0.0      n/a      0          0     51,040  `closure <closure.rst>`_
closure     3      global route  -0.5    -0.5     4.5      0          n/a   51,040  `closure <closure.rst>`_
closure     3      clock tree    0.0     0.0      2.8      n/a        n/a   50,330  `closure <closure.rst>`_
closure     3      placement     0.0     0.0      n/a      n/a        n/a   43,396  `closure <closure.rst>`_
dev         3      hold ECO      +19.9   0.0      +3.8     0          361   53,278  `closure <closure.rst>`_
dev         3      detailed      0.0     0.0      n/a      0          0     52,055  `closure <closure.rst>`_
dev         3      global route  0.0     0.0      5.0      0          n/a   52,055  `closure <closure.rst>`_
eco-loop    3      hold ECO      +21.9   0.0      +3.4     0          0     n/a     `stages <closure-stages.rst>`_
density     3      placement     -0.9    -1.3     n/a      n/a        n/a   43,659  `closure <closure.rst>`_
cts-split   3      clock tree    -60.2   -456.8   n/a      n/a        n/a   n/a     `closure <closure.rst>`_
cts-side    3      clock tree    -30.5   -264.2   n/a      n/a        n/a   n/a     `closure <closure.rst>`_
cts-clust   3      clock tree    -22.8   -260.0   n/a      n/a        n/a   n/a     `closure <closure.rst>`_
grid-g1     3      IR trial      n/a     n/a      n/a      n/a        n/a   n/a     `closure <closure.rst>`_
grid-g2     3      IR, DRC       n/a     n/a      n/a      n/a        2     n/a     `closure <closure.rst>`_
pass-2      3      sign-off      +23.3   0.0      +5.1     0          0     53,183  `second <second-pass.rst>`_
pass-2      3      recovery      +23.3   0.0      +5.1     0          0     53,183  `second <second-pass.rst>`_
pass-2      3      hold ECO      +21.8   0.0      +3.4     0          0     53,183  `second <second-pass.rst>`_
pass-2      3      detailed      0.0     0.0      n/a      0          0     51,879  `second <second-pass.rst>`_
pass-2      3      global route  0.0     0.0      4.3      0          n/a   51,879  `second <second-pass.rst>`_
pass-2      3      clock tree    0.0     0.0      2.7      n/a        n/a   51,481  `second <second-pass.rst>`_
stages      3      hold ECO      +18.7   0.0      -0.56    0          0     52,934  `stages <closure-stages.rst>`_
stages      3      recovery      +18.7   0.0      -2.0     0          6     52,705  `stages <closure-stages.rst>`_
pass-1      3      sign-off      +18.7   0.0      -6.0     0          133   52,705  `first <first-pass.rst>`_
pass-1      3      final         0.0     0.0      -2.0     0          6     52,705  `first <first-pass.rst>`_
pass-1      3      detailed      0.0     0.0      n/a      0          6     52,705  `first <first-pass.rst>`_
pass-1      3      global route  0.0     0.0      2.1      0          n/a   52,705  `first <first-pass.rst>`_
pass-1      3      clock trunk   0.0     0.0      0.2      n/a        n/a   52,169  `trunk <clock-tree.rst>`_
trial-3     3      CTS trial     -47.6   n/a      -0.9     n/a        n/a   52,831  `trial <trial-nch.rst>`_
trial-3     3      placement     0.0     0.0      n/a      n/a        n/a   43,576  `trial <trial-nch.rst>`_
trial-2     2      CTS trial     -14.3   n/a      n/a      n/a        n/a   38,340  `trial <trial-nch.rst>`_
trial-2     2      placement     0.0     0.0      n/a      n/a        n/a   32,427  `trial <trial-nch.rst>`_
==========  =====  ============  ======  =======  =======  =========  ====  ======  ========================

The buffers rows come from build C of the port-buffer run, a clean clone of
commit 5aa3970 (its sign-off row from the sign-off command, which failed
``grid`` and ``ir`` on one open buffer); build R gave the same figures. The
buffers-s rows are build K, the same flow with detailed routing reseeded
(``DROUTE_SEED=1``) at 6 threads (runs/port-buffers-run.rst).
Cells are standard cells without taps and fill. The held rows are ``make signoff`` on a clean clone of commit 2d595a8, the held-net run; the held-seed rows routed its global route again with the pass over every net in another order, with the same scripts (runs/held-nets-run.rst). The ports rows are ``make signoff`` on a clean clone of commit d296a9a, the port-path run; the repeat and reorder rows routed its global route again, alone and in another order, with the same scripts (runs/port-paths-run.rst). The rebuild row is release 1.0 rebuilt on another machine, from its sign-off lines (runs/rebuild-1.0.rst). The release row is ``make signoff`` on a clean clone of commit f71e127, the release run, whose figures equal run-c's (runs/release-run.rst). The run-c rows come from
``make signoff`` on a clean clone of commit bb165a4, advanced to 11045cc
before its ECO and to 8484902 for its recovery (runs/closure-run.rst); the
sign-off row is the command's own, with hold the worst of SS and FF. The
recover-b row is that run's first recovery at bb165a4, stopped at 8.9% RVT
after 30 batches that went back whole. The eco-pin row is a trial of the ECO
of commit 11045cc on a copy of the cb7c55b rebuild's routed database, which
passed the router's pin stop and stalled at 472 violations. The closure rows come from
``make signoff`` on a clean clone of commit cb7c55b, which is carried on from
the ECO at commit 427468f (runs/closure.rst). Its ECO row is the failed
first round: setup and hold before the repair, on the flow's extraction, and
the router's violations after it. The eco-layers row is a trial of that
round on a copy of its routed database with the global route stage's layers
and capacities. The dev rows are a
``make signoff`` of the flow of commit ae8a547 (the new grid, side buffers and
placement density) in a build folder of its own, stopped during recovery once
its ECO had left 361 router violations. The eco-loop, density, cts
and grid rows are trials on databases of the second pass: three rounds of the
hold ECO on the routed database (hold on the flow's own extraction), placement at a density of
0.50, the clock tree with split gates, with side buffers, and with side
buffers and larger clusters (WNS and TNS there are the tree's report before
repair), and the power grid rebuilt on the final database (g2's DRC counts
the two judged markers where an old M7 wire crosses a new strap). The const row is ``make
synth`` alone, after synthesis began to remove registers with a constant
data input. The pass-2 rows come from
one ``make signoff`` on a clean clone of commit 45d1490; the ECO and
recovery rows there read the flow's own extraction. The stages rows are
trials of the ECO (8 ps margin, neighbours rerouted) and of recovery on
copies of pass-1's routed block. The pass-1 rows come from
``make gds`` and ``make signoff`` on the flow of commit 4b90f5f. Hold there is the worst of SS and FF, and in the
sign-off row DRC counts the deck's markers in the rules that it judges. The
trial rows come from the flow of commit 2d1f3c5 (RTL of 3d11c19, which differs only in ``NCH_BUILD``), run
with ``make place cts_trial NCH=2`` and ``NCH=3`` at 4 threads.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run. It
is written by ``signoff run signoff/brp.toml --record`` (``SIGNOFF_ARGS=--record
make signoff``), and the command's record check holds later runs to it.
