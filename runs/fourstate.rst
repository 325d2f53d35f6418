Four-state reset simulation
===========================

The block resets through a two-register synchronizer and one distribution
register in each clock, and many of its registers carry no reset at all. This
simulation runs the RTL in Icarus, where every register starts at X, and shows
that no control output is unknown once the resets have been released. You run
it from the project root with::

    make fourstate

which calls ``tests/fourstate/run.sh``. The script compiles the RTL in the
order of ``design.json`` (package first), the SRAM models in ``tb/macros``
and the testbench ``tests/fourstate/brp_fourstate_tb.sv`` into
``build/fourstate/``, then runs it. It fails on a compile error, on any Icarus
"sorry" other than the sensitivity note described below, on a non-zero exit
status of ``vvp`` and on a missing ``fourstate: PASS`` line. A run takes about
3 seconds. To run it on a scratch copy of the RTL, set ``FOURSTATE_RTL`` to
the copy's directory and ``FOURSTATE_OUT`` to a folder under
``build/fourstate/``. A plusarg ``+pclk_phase_ns=T`` moves the first ``pclk``
edge (3.37 ns by default).

Stimulus
--------

``clk`` runs at 1 ns and ``pclk`` at 10 ns from time 0, with no common
edge. Both resets are low from time 0 for exactly the minimum length of the
Lambent-BRP interface (section Resets), 5 ``pclk`` periods (50 ns), and are
released together at 50 ns. The inputs are driven as follows.

=========================================  ===================================
Input                                      Value
=========================================  ===================================
``rst_n``, ``presetn``                     low from time 0, high from 50 ns
``scan_en``                                0
``scan_in``                                X
``rx_valid``, ``trn_valid``                X, then 0 from the fourth ``clk``
                                           edge in reset
``fb_ready``                               X, then 1 from the fourth ``clk``
                                           edge in reset
``psel``, ``penable``                      X, then 0 from the fourth ``pclk``
                                           edge in reset
``rx_data``, ``trn_data``                  X except in a sample or message
                                           cycle
``pwrite``, ``paddr``, ``pwdata``          X except during a transfer
=========================================  ===================================

The control inputs come out of X as a neighbour block reset from the same pin,
built like this one, would drive them. After the release the block is idle for
600 ``clk`` edges. In that time the testbench reads ``ID``, ``STATUS``,
``COUNTS`` and ``CENTRES``, the first setup phase being sampled at the third
``pclk`` edge after the release, which is the earliest that the interface
allows. It then sends one SLS sweep of one subfield (message type 0, count 0,
offset 0) with random samples. About one cycle in eight carries no samples,
and ``rx_data`` is X in those cycles. It takes the 201-word report with
``fb_ready`` high and reads ``RESULT``, ``PAIR_0``, ``METRIC_0`` and
``STATUS``. The sweep is there so that ``fb_data`` is seen while ``fb_valid``
is high.

Checks
------

An edge counts as after the release when it samples its reset pin high. The
interface says that the logic accepts inputs from the third such edge, so the
checks start at the fourth edge of each clock after its reset is released and
run at every rising edge to the end. Each check reads the outputs as a
register at that edge would, before the edge updates them.

==========  =================================================================
Clock       Must be free of X and Z
==========  =================================================================
``clk``     ``awv_valid``, ``awv_idx``, ``fb_valid``, ``fb_last``, and
            ``fb_data`` at every edge with ``fb_valid`` high
``pclk``    ``pready``, ``pslverr``, and ``prdata`` at every edge with
            ``pready`` high in the access phase of a read
==========  =================================================================

The run also fails if a read gets ``pslverr`` or takes more than 40 ``pclk``
cycles, if ``ID`` is not 0x4252_0103, or if the report does not have 201
words. For information it prints when each control output first became known.

Result on the RTL
-----------------

The run on the RTL of commit 9a3d9e2 passed:

.. code-block:: text

    fourstate: compiled, 32 sensitivity notes
    fourstate: brp at NCH=3, clk 1.0 ns, pclk 10.0 ns from 3.370 ns
    fourstate: checks from edge 4 of each clock after its reset is released
      awv_valid known at    4.500 ns, clk edge 5 in reset
      awv_idx   known at    4.500 ns, clk edge 5 in reset
      fb_valid  known at    4.500 ns, clk edge 5 in reset
      fb_last   known at    4.500 ns, clk edge 5 in reset
      pready    known at   13.370 ns, pclk edge 2 in reset
      pslverr   known at   13.370 ns, pclk edge 2 in reset
    fourstate: resets released at 50.000 ns after 50 clk and 5 pclk edges
      read ID       = 42520103 after 6 wait states
      read STATUS   = 00000002 after 2 wait states
      read COUNTS   = 00000000 after 2 wait states
      read CENTRES  = 00000000 after 2 wait states
    fourstate: idle for 600 clk edges, 597 clk and 57 pclk edges checked
      sent 320 sample cycles with 49 gaps
    fourstate: sweep done, 201 feedback words taken
      read RESULT   = 01010001 after 2 wait states
      read PAIR_0   = 8000000f after 2 wait states
      read METRIC_0 = 00007f63 after 2 wait states
      read STATUS   = 00000002 after 2 wait states
    fourstate: 1360 clk edges and 134 pclk edges checked, 8 APB reads
    fourstate: PASS

The ``clk`` outputs are known from the fifth ``clk`` edge in reset, so the
minimum reset length (50 ``clk`` edges) leaves a wide margin on that side.
The first read waits 6 states because the register copies are not yet
refreshed after ``presetn``. The run also passed with the first ``pclk`` edge
at 0.2, 5.55 and 9.93 ns.

Result on bad copies
--------------------

Each bad copy is the RTL under ``build/fourstate/bad/`` with one change, run
with ``FOURSTATE_RTL`` pointing at it.

=========  ======================================  ==========  ==================
Copy       Change                                  Result      First failure
=========  ======================================  ==========  ==================
valid      ``awv_valid`` loses its reset in        FAIL (1)    53.5 ns, fourth
           ``brp_seq``                                         ``clk`` edge
index      ``awv_idx`` loses its reset in          FAIL (603)  53.5 ns, fourth
           ``brp_seq``                                         ``clk`` edge
gap        the correlator advances in every        FAIL (27)   1031.5 ns,
           cycle (``brp_golay``, ``advance``                   report word 1
           tied to 1)
=========  ======================================  ==========  ==================

The count in parentheses is the number of failed checks. Every run ended with
exit status 1. ``awv_valid`` without a reset holds X through the reset and is
loaded at the first edge after the logic leaves it, so it is X at exactly the
fourth edge and known from the fifth:

.. code-block:: text

    fourstate: resets released at 50.000 ns after 50 clk and 5 pclk edges
    FAIL at 53.500 ns: awv_valid is x
      awv_valid known at   54.500 ns, clk edge 5 after release
    ...
    fourstate: FAIL, 1 unknown or missing values
    FATAL: tests/fourstate/brp_fourstate_tb.sv:353: fourstate: FAIL
    fourstate: FAIL, vvp exit status 1

A later check point would miss this fault. ``awv_idx`` without a reset stays
X until the sweep's first AWV event and is first seen known at 656.5 ns. In the third copy the X
samples of the gap cycles enter the correlator, and the pair word, every tap
word of rank 0 and the ``PAIR_0`` and ``METRIC_0`` reads come out unknown:

.. code-block:: text

    FAIL at 1031.500 ns: fb_data is 800000000Xxxxxxx with fb_valid high, word 1
    FAIL at 1039.500 ns: fb_data is xxxxxxxxxxxxxxxx with fb_valid high, word 9
    ...
      read PAIR_0   = 8000000X after 2 wait states
      read METRIC_0 = 00xxxxxx after 2 wait states
    fourstate: FAIL, 27 unknown or missing values

Limits
------

Icarus takes the ``else`` branch of an ``if`` on X, so RTL simulation is
more optimistic than a netlist. ``pready`` and ``pslverr`` are known from the
second ``pclk`` edge for this reason, before the APB reset reaches their
registers, which have no reset of their own. A gate-level four-state run
was not made. The simulation covers both resets from power-up, released
together. It does not cover either reset alone or a reset in mid-traffic,
which the top-level testbench runs with two-state values. The 32 sensitivity
notes are Icarus's "constant selects in always_* processes are not fully
supported", which makes such a process wake on every bit of the vector and
does not change the result.
