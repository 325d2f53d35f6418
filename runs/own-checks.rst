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
