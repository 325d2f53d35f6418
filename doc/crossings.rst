Lambent-BRP clock crossings
===========================

The APB registers (``brp_regs``) run on ``pclk`` and the core side of every
crossing (``brp_cdc``) runs on ``clk``. The two clocks are asynchronous. Each
crossing is a toggle or a reset that passes one ``brp_sync`` (two flip-flops,
no reset) in the receiving clock. Multi-bit values never pass a synchronizer.
They stay in a register of the sending clock, and the receiver copies them only
after it has seen the toggle, while the sender leaves them unchanged until the
toggle comes back.

In this document ``Tp`` is the ``pclk`` period (10 ns) and ``Tc`` the ``clk``
period (1 ns). A register that changes in one clock is seen by logic in the
other clock at the third edge after the change. When the change falls just
before an edge, the first ``brp_sync`` stage can resolve late and the logic
sees it one edge later, at the fourth edge. The delay is therefore more than 2
and at most 3 periods of the receiving clock, plus the short resolution window.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 7 30 30

   * - Signal
     - From
     - Scheme
     - Width
     - Held stable by
     - Reset
   * - ``commit_request``
     - pclk
     - synchroniser
     - 1
     -
     - 0 on ``presetn``
   * - ``commit_buffer``
     - pclk
     - qualified
     - 28
     - a second commit is refused until ``commit_ack`` returns
     - ``CONFIG_DEFAULT`` on ``presetn``
   * - ``commit_ack``
     - clk
     - synchroniser
     - 1
     -
     - follows the request in core reset, 0 while ``apb_reset`` is seen
   * - ``status_request``
     - pclk
     - synchroniser
     - 1
     -
     - 0 on ``presetn``
   * - ``status_*``
     - clk
     - qualified
     - 40
     - captured only when the request moves
     - none
   * - ``status_ack``
     - clk
     - synchroniser
     - 1
     -
     - none, it follows the request
   * - ``result_request``
     - clk
     - synchroniser
     - 1
     -
     - 0 while ``apb_reset`` is seen, then sent again
   * - ``result_*``
     - clk
     - qualified
     - 319
     - loaded only while no copy is in flight
     - 0 after core reset
   * - ``result_ack``
     - pclk
     - synchroniser
     - 1
     -
     - 0 on ``presetn``
   * - ``table_read_request``
     - pclk
     - synchroniser
     - 1
     -
     - 0 on ``presetn``
   * - ``table_read_slot``
     - pclk
     - qualified
     - 6
     - changed only when a read starts
     - none
   * - ``table_read_ack``
     - clk
     - synchroniser
     - 1
     -
     - follows the request in core reset, 0 while ``apb_reset`` is seen
   * - ``table_read_data``
     - clk
     - qualified
     - 32
     - changed only with the acknowledge
     - 0 when answered in core reset
   * - ``apb_reset``
     - pclk
     - synchroniser
     - 1
     -
     - the APB side's reset register
   * - ``core_reset``
     - clk
     - synchroniser
     - 1
     -
     - the core's reset register

``apb_reset`` and ``core_reset`` are the distributed reset registers of their
own clocks (``presetn`` and ``rst_n`` after the synchronizer in ``brp``).
``brp_cdc`` synchronizes ``apb_reset`` as ``apb_hold`` and ``brp_regs``
synchronizes ``core_reset``, which ``STATUS.core_reset`` shows.

A toggle reaches the other clock through one ``brp_sync``. A qualified value is
copied by the receiver only in the edge in which it sees the toggle that goes
with it. Every data path that crosses runs from a register to a register, with
at most a select or an enable in between. The constraints bound each one with
``set_max_delay 1.0 -ignore_clock_latency`` and ``set_false_path -hold``.

Ports between the two units
---------------------------

All these signals leave a register in the sending unit.

==========================  =====  ============  ================================================
Signal                      Width  Direction     Meaning
==========================  =====  ============  ================================================
``apb_reset``               1      regs to cdc   APB side is in reset
``commit_buffer``           28     regs to cdc   ``config_t`` copied from the staging registers
``commit_request``          1      regs to cdc   flips with every accepted commit
``status_request``          1      regs to cdc   flips to ask for a status snapshot
``result_ack``              1      regs to cdc   follows ``result_request`` after each copy
``table_read_request``      1      regs to cdc   flips to ask for slot ``table_read_slot``
``table_read_slot``         6      regs to cdc   slot of a ``TABLE_j`` read
``core_reset``              1      cdc to regs   core is in reset
``commit_ack``              1      cdc to regs   follows ``commit_request`` once applied
``status_ack``              1      cdc to regs   follows ``status_request`` with a new snapshot
``status_state``            3      cdc to regs   sweep state
``status_defaults``         1      cdc to regs   the core runs its reset configuration
``status_rx_centre``        6      cdc to regs   receive centre
``status_tx_centre``        6      cdc to regs   transmit centre
``status_completed``        8      cdc to regs   completed sweeps
``status_discarded``        8      cdc to regs   discarded sweeps
``status_rejected``         8      cdc to regs   rejected starts
``result_request``          1      cdc to regs   flips when a new result is held
``result_sequence``         8      cdc to regs   sequence number of the report
``result_type``             2      cdc to regs   sweep type
``result_count``            7      cdc to regs   subfield count
``result_valid_pairs``      4      cdc to regs   valid pairs
``result_sls_base``         6      cdc to regs   ``sls_base`` of the sweep
``result_rx_start``         6      cdc to regs   ``rx_centre`` at the start of the sweep
``result_tx_start``         6      cdc to regs   ``tx_centre`` at the start of the sweep
``result_best``             8x35   cdc to regs   ``rank_entry_t``, rank 0 in element 0
``table_read_ack``          1      cdc to regs   follows ``table_read_request`` with the entry
``table_read_data``         32     cdc to regs   ``table_entry`` of the slot
==========================  =====  ============  ================================================

``brp_regs`` forms ``rx_id`` and ``tx_id`` of ``PAIR_k`` from the slot and the
sweep signals with the functions of ``brp_pkg``. A rank that is not valid reads
0 in both ``PAIR_k`` and ``METRIC_k``, like its words in the report.

Handshakes
----------

Commit
~~~~~~

A write to ``COMMIT`` copies ``WINDOW`` and ``SCHEDULE`` into
``commit_buffer`` and flips ``commit_request`` in the same edge. ``brp_cdc``
copies the buffer into ``core_config`` in a cycle in which the request differs
from ``commit_ack`` and ``sweep_idle`` is high. In that edge it pulses
``config_applied``, clears ``core_defaults`` and sets ``commit_ack`` to the
request. A second commit is refused with ``pslverr`` until the acknowledge is
back, so the buffer is stable during every copy.

``commit_pending`` reads 1 while the request and the synchronized acknowledge
differ, and for two further status snapshots after they agree. The second
snapshot was requested after the commit was applied, so when you see
``commit_pending`` clear, ``core_defaults`` in the same read is already the
core's value. A commit on an idle core clears ``commit_pending`` within about
9 ``pclk`` cycles.

Status
~~~~~~

``brp_regs`` flips ``status_request`` whenever it takes a snapshot, so a new
one is on its way at all times. ``brp_cdc`` captures the state, centres,
counters and ``core_defaults`` in the edge in which its acknowledge follows the
request. A snapshot arrives every 3 ``pclk`` cycles, so ``STATUS``, ``COUNTS``
and ``CENTRES`` are at most 7 ``pclk`` cycles old when you read them.

Results
~~~~~~~

At ``report_start`` ``brp_cdc`` captures ``best`` and the sweep signals and
flips ``result_request``. ``brp_regs`` copies all result registers in the one
edge in which it sees the toggle, and returns ``result_ack``. If a copy is still
in flight, the capture waits for it. The sweep signals hold until the next
``message_start``, which is far later. The result registers change within 4
``pclk`` cycles of ``report_start``, or within 8 when the previous result is
still in flight.

Table reads
~~~~~~~~~~~

A ``TABLE_j`` read holds the bus with wait states. ``brp_regs`` sets
``table_read_slot`` and flips ``table_read_request``. ``brp_cdc`` pulses
``table_request`` with ``table_slot``, takes ``table_entry`` at ``table_ack``
into ``table_read_data`` and flips ``table_read_ack``. ``brp_regs`` then
answers with that word. A read completes within about 9 ``pclk`` cycles. If
``STATUS.core_reset`` is set when the read starts or ends, it completes with
``pslverr`` and 0.

Transfers
~~~~~~~~~

``brp_regs`` samples every APB input in a register and drives ``prdata``,
``pready`` and ``pslverr`` from registers. It answers in the edge after it sees
the access phase, so a register access has two wait states. It then waits for
a sample without ``penable`` before it takes the next transfer, because the
last two samples of the finished access phase are still in its input
registers. After ``presetn`` every transfer waits until two status snapshots
and the last result have arrived, about 8 ``pclk`` cycles, so you never read a
copy that has not been refreshed. No transfer takes more than 12 ``pclk``
cycles from its setup phase.

APB reset alone
---------------

The request toggles are reset to 0 with the rest of the APB side. If the core
compared a reset request with an acknowledge that it had already flipped, it
would take the difference as a new commit and copy the buffer while that is
being reset, again at every round trip until the reset ends. To avoid this,
``brp_cdc`` synchronizes ``apb_reset`` and, while it is seen, holds
``commit_ack`` and ``table_read_ack`` at 0, sets ``result_request`` to 0, and
copies nothing. It synchronizes the APB side's reset register and not the
``presetn`` pin, so the hold is placed in time against the registers that it
protects, whatever the length of the reset and the phase in which it ends.

Let ``apb_reset`` rise at time ``A`` (the third ``pclk`` edge after
``presetn`` falls) and fall at ``B``.

=============================================  ======================  ======================
Event                                          Time                    Needed before
=============================================  ======================  ======================
``apb_hold`` seen, no copy from here on        A + 2 ns to A + 3 ns    buffer reset
buffer, request toggles and copies reset       A + Tp
``commit_ack`` forced to 0                     at most A + 3 ns
request 0 seen by ``brp_cdc``                  at most A + Tp + 3 ns   ``apb_hold`` released
``commit_ack`` 0 seen by ``brp_regs``          A + 3Tp                 APB logic resumes
``apb_hold`` released                          B + 2 ns to B + 3 ns    APB logic resumes
APB logic resumes                              B + Tp
=============================================  ======================  ======================

The ``commit_ack`` change at ``A + 3 ns`` lies 7 ns before the next ``pclk``
edge, so it cannot resolve late there. No copy is made later than 7 ns before
the buffer changes, and the hold ends at least 7 ns before the APB logic acts
again, by which time every toggle of every handshake is 0 on both sides. Both
margins are referred to ``apb_reset`` and not to the pin, so they hold for
every phase of ``presetn`` relative to both clocks. The events above need
``B - A`` of at least ``2Tp``. A ``presetn`` that is low for ``n`` whole
``pclk`` periods gives ``B - A`` of at least ``n - 1`` periods, because one
edge can be lost to a late resolution. This design therefore works from 3
periods (30 ns) on, and the minimum of 5 periods (50 ns) leaves a margin of 2
``pclk`` periods.

A commit that was accepted before ``apb_reset`` rises is applied once or discarded,
depending on whether the core copies it before ``apb_hold`` is seen. An APB
reset never applies a commit, and no commit is applied twice. A transfer that
the master holds through the reset is answered after it, as a new transfer.

Core reset alone
----------------

While ``core_reset`` is high, ``core_config`` holds ``CONFIG_DEFAULT``,
``core_defaults`` is set, and ``commit_ack`` follows the synchronized request
in every cycle, so a pending commit is discarded. ``brp_regs`` refuses a commit
with ``pslverr`` while it sees ``core_reset``. It clears its result copies at
the same time, and ``brp_cdc`` clears its held result once no copy is in
flight, so the result registers read 0 until the next report, also after a
later ``presetn``.

Let ``core_reset`` rise at ``A`` (the third ``clk`` edge after ``rst_n``
falls) and fall at ``B``. With ``rst_n`` low for ``L``, ``B - A`` is at least
``L - Tc``.

=================================================  ======================  ==================
Event                                              Time                    Needed before
=================================================  ======================  ==================
``core_reset`` seen by ``brp_regs``                A + 2Tp to A + 3Tp
last commit accepted before that                   at most A + 2Tp
its request seen by ``brp_cdc`` and discarded      at most A + 2Tp + 3 ns  ``B``
``core_reset`` low seen by ``brp_regs``            after B + 2Tp
first commit after the reset seen by ``brp_cdc``   after B + 2Tp           not before ``B``
=================================================  ======================  ==================

No request is in flight when the core leaves reset, so a discarded commit is
never applied later. The design needs ``B - A`` above 23 ns, which ``rst_n``
gives from about 25 ns on. The minimum of 5 ``pclk`` periods (50 ns) leaves a
margin of about 25 ns. ``commit_pending`` clears within about 12 ``pclk``
cycles after the core reset begins.

A table read that is in flight when the core enters reset is answered with 0.
It completes with ``pslverr`` if ``brp_regs`` already sees ``core_reset``, and
otherwise with ``OKAY`` and 0, which is also what the table holds after the
reset.

Both resets
-----------

While both are seen, the APB hold takes precedence, so ``commit_ack`` ends at 0
with the request at 0 and the shadows at their defaults. A commit that the
master held through both resets is answered once the APB side is out of reset.
It gets ``pslverr`` while ``core_reset`` is still seen, and is otherwise
applied once after the core has left its reset.
