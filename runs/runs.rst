Runs
====

Every run that decided something, newest first. Slack is at the SS corner
with 5% OCV and 30 ps uncertainty, from the flow's own report at the stage
reached. Hold is the worst hold slack at SS after the stage. Overflow and DRC
are blank until a run reaches global and detailed routing.

==========  =====  ============  ======  =======  =======  =========  ====  ======  ========================
Run         NCH    Stage         WNS ps  TNS ps   Hold ps  Overflow   DRC   Cells   Record
==========  =====  ============  ======  =======  =======  =========  ====  ======  ========================
trial-3     3      CTS trial     -47.6   n/a      -0.9     n/a        n/a   52,831  `trial <trial-nch.rst>`_
trial-3     3      placement     0.0     0.0      n/a      n/a        n/a   43,576  `trial <trial-nch.rst>`_
trial-2     2      CTS trial     -14.3   n/a      n/a      n/a        n/a   38,340  `trial <trial-nch.rst>`_
trial-2     2      placement     0.0     0.0      n/a      n/a        n/a   32,427  `trial <trial-nch.rst>`_
==========  =====  ============  ======  =======  =======  =========  ====  ======  ========================

Cells are standard cells without taps. All four rows come from the flow of
commit 2d1f3c5 (RTL of 3d11c19, which differs only in ``NCH_BUILD``), run
with ``make place cts_trial NCH=2`` and ``NCH=3`` at 4 threads.
