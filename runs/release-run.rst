Release run
===========

``make signoff`` on a clean clone of commit f71e127 into an empty build
folder, with ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``, at 4 threads, with 8
for global route and 12 for detailed route and the ECO, ran from synthesis
to the end of the checks without a stop and ended::


    signoff: own checks open: none
    signoff: own checks failed: none
    signoff: command SIGNOFF PASS brp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make signoff: rc=0, 9460 s

Every own check passed (fourstate, check_floorplan, scan_sim, clock_report,
vt_mix, const_regs, check_views), and ``rebuilt`` passed among the 28.
``lock`` was not applicable because the clone had no locked limits beside
it, and ``record`` because the run wrote the record with ``--record``.

Commit f71e127 holds the views of the closure run in views/ with their
``[[rebuilt]]`` entries, so this run's ``rebuilt`` check held the committed
LEF and Liberty views to the ones that it built. Its build and the closure
run's (runs/closure-run.rst) were compared file by file:


* views/brp.lef, views/brp_SS.lib and views/brp_FF.lib: the built files are
  byte for byte the committed ones (``cmp``).
* runs/signoff.csv written by this run: identical to the closure run's.
* ``5_eco.rounds``: the same three rounds, 89, 3 and 1 buffers, ending at
  8.05 ps at SS and 8.03 ps at FF; recovery: the same six batches, 112 cells
  put back, 60.0% RVT.
* ``make clock_report``: 331.4 ps of insertion and 46.7 ps of skew at SS,
  as before; the scan shift simulation: the same chain lengths; ``make
  const_regs``: none of 13,565 registers.

The run took 9,460 s from synthesis to the end of the checks.

The figures of the README's targets table are therefore this run's as well
as the closure run's. runs/signoff.csv is this run's record.
