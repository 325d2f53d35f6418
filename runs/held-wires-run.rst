Held-wire run
=============

This run followed the port-buffer run (runs/port-buffers-run.rst), whose
second routing still moved two setup arcs of ``fb_ready`` in the FF view
beyond ``rebuilt``'s tolerance, through held nets that the router's repair
passes had rerouted. It tried two ways to keep the held nets' wires through
the pass over every net and the hold ECO (doc/spec.rst, Port paths, Special
held nets), and made a clean-clone build of the port-buffer flow with the
scan enable's buffer tied to its supplies.

Builds
------

=====  ============================================  ==========================================
Build  Made from                                     Purpose
=====  ============================================  ==========================================
D      clean clone of commit 019e0e0 (the wire type  the port-buffer flow with its supply tie
       FIXED on the held nets), empty build folder,  (commit 0ed232b) from synthesis to sign-off
       ``make views``, then ``SIGNOFF_ARGS=--record
       SIGNOFF_JOBS=8 make signoff`` in the same
       checkout, which rebuilt nothing
S1     commit 2d04185 (held nets special while the   the first routing of the special held nets
       router works), its build folder seeded with
       D's stages up to global route, then
       ``make views``
S2     as S1, with ``DROUTE_SEED=1                   the second routing: another order and
       DROUTE_THREADS=6 make views``                 another thread count
=====  ============================================  ==========================================

Commits 019e0e0 and 2d04185 change only ``flow/route.tcl``, ``flow/eco.tcl``,
``flow/wires.tcl`` and the Makefile's inputs of those two stages, which no
stage before detailed routing reads, and the
seeded stages of S1 and S2 are D's files with their stamps, which ``make``
found current.

Build D
-------

D ran ``make views`` in 8,231 s, beside scratch trials and, for its first
hundred minutes, a second clone of the same commit with ``DROUTE_SEED=1
DROUTE_THREADS=6``, which was stopped in its detailed routing once D's showed
that the marking changed nothing. ``make signoff`` then took 1,797 s, beside
a trial and builds S1 and S2. Its stages gave the
port-buffer run's fingerprints from synthesis to global route in cells,
pins and guides; the nets' digests differ from placement on, since the port
buffers' supply pins are now on VDD and VSS (``4_place`` nets
``96a11802db542282``, build C ``e19f149ee637fcd7``).

The wire type FIXED changed nothing. After the held pass the held nets'
wiring read ``cb27d9fff8cc119f`` (``be00abfe7844840d`` in the port-buffer
run, the same wires with the type ROUTED), and after the pass over every net
``60fb8cd468cb008a``, which is the port-buffer run's build R without the
marking: the router rerouted the same held nets in the same way and wrote
them back as ROUTED. The hold ECO gave R's held wiring (``9abc7d5f4fbb46b0``
after each round), and D's LEF and Liberty views came out byte for byte the
committed ones (commit 497ca83).

Sign-off of D, with the committed views::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  ir           2 of 2 items passed, 1128 s
    SIGNOFF PASS brp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: own checks open: none
    signoff: own checks failed: none
    make signoff: rc=0, 1797 s

The supply tie of commit 0ed232b closed ``grid`` and ``ir``: the static drop
read 1.34% on VDD (9.38 mV) and 1.36% on VSS (9.53 mV). Every own check
passed. ``--record`` wrote the same 17 figures as build C, so
runs/signoff.csv is unchanged: setup +30.4 ps at SS, hold +8.0 ps at FF,
53,109 placed cells, 280,861 um of wire, 106.0 mW. The worst setup path at
SS and the worst hold path at FF are build C's (runs/port-buffers-run.rst).

Trials on build C's routed database
-----------------------------------

Scratch scripts, not in the flow, on ``5_route.odb`` of build C:

* Marking all 53,805 wires FIXED and then ROUTED again, with the re-encoding
  of commit 019e0e0, gave every wire's data back opcode for opcode, in 34 s.
  The extraction of the database with every wire FIXED gave the same SPEF
  as the ECO's extraction of it.
* With the 2,417 clock and port-path nets marked FIXED and the wires of the
  11,517 other nets with a cell within 12 um of the die's edges destroyed,
  the router routed those nets again to no violation in 16 minutes at 8
  threads (2,855, 209, 72, 1, 1 and 0) and left the 2,417 wires as they
  were. Since the router ignores the type (build D, above), that reroute
  had no cause to move them; this trial led to commit 019e0e0 before D
  showed it.
* With the same nets held as special nets (39,628 segments, 55,372 vias and
  14,669 patches copied into special wires) the router routed the destroyed
  nets to no violation (2,891, 242, 85, 1, 1 and 0), then stopped with a
  segmentation fault in ``dbITerm::setAccessPoint`` as it wrote the access
  points back. The control, without holding and with ``-or_seed 1 -or_k 1``,
  ended with no violation and the 2,417 wires changed (``e39a33ac09da2b2e``
  before, ``c50f047f4f0b2f08`` after).
* With the 802 clock nets held and their pins' access points cleared, and
  the wires of the 4,584 nets on the cells that they reach destroyed, the
  router passed its first iterations (2,102 and 256 violations) and stopped
  with ``DRT-1231`` (``Pin chain\[2\].u_golay.b3_line\[0\]\[12\]$_DFF_P_/SI
  does not have access point``), a pin of a net that was not held, on a
  flop whose clock pin had been cleared. The ECO meets that message on its
  own and reroutes the stopped cell's nets; detailed routing does not.

Builds S1 and S2
----------------

Both started from D's global route with commit 2d04185, which clears the
held pins' access points. Their held passes gave the port-buffer run's held
wiring (``be00abfe7844840d``), and each held the 5,523 nets as special nets
(60,735 segments, 81,962 vias and 18,816 patches) for the pass over every
net. In S1, at 12 threads, that pass went through these violation counts::

    12921  1244  633  100  70  59  59

and was still at 59 halfway through its next iteration, with 28 GB in use,
when it was stopped; the same pass without holding, in D, went 11,206,
1,154, 645, 18 and 0. S2, at 6 threads with ``DROUTE_SEED=1``, was stopped
with it after its first iteration (12,899). Neither reached the ECO. Commit
75e88fc puts the flow back to the detailed routing and ECO of commit
0ed232b; D's flow differs from that only by the marking that the router
ignored.

What this run leaves
--------------------

* SIGNOFF PASS with every own check on a clean clone (build D), with the
  committed views.
* The views still follow the detailed routing at ``fb_ready``'s two FF setup
  arcs: D's routing is the port-buffer run's, whose second routing stands.
* Neither the wire type FIXED nor special nets keep the held nets' wires
  through the pass over every net: the first is ignored, the second leaves
  violations that only moving held wires would mend.
