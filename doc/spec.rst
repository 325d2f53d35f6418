Lambent-BRP specification
=========================

Unit interfaces
---------------

Every unit runs on ``clk`` unless noted, and every signal in these tables
leaves a register. A pulse is high for exactly one ``clk`` cycle. Each unit
receives ``reset_n_sync``, the output of the ``rst_n`` synchronizer, and
registers it once as its own active-high synchronous ``reset``, so the core
is in reset from the third ``clk`` edge after ``rst_n`` falls to the third
after it rises. Types come from ``brp_pkg``.

Ingest to sequencer, ranking and metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
``message_start``      1      pulse: a start message was accepted
``message_type``       2      type of the last accepted start, held
``message_count``      7      subfield count (1 to 64) of that start, held
``message_abort``      1      pulse: an abort message arrived (any state)
``message_reject``     1      pulse: a start arrived while ``report_busy``
``sweep_tag``          2      incremented with every ``message_start`` and
                              ``message_abort``, in the same edge
``measuring``          1      high from the edge after subfield 0's first
                              sample to the last slot's ``boundary``
``boundary``           1      pulse, set at the edge after the one that samples
                              the last sample of a slot at the pins
``boundary_slot``      6      that slot
``boundary_last``      1      that slot is ``message_count - 1``
=====================  =====  =================================================

``message_*`` pulses are set at the edge after the one that samples the
message at the pins. The ingest rejects a start in any cycle in which the
sequencer's ``report_busy`` is high. It stops counting the field on every
abort and on every accepted start, and a field that was stopped raises no
further ``boundary``.

Tap bus, tap writers to tap stores and metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========  ==============================================
Signal                 Width     Meaning
=====================  ========  ==============================================
``tap_write``          1         pulse: one 128-bit word for every chain
``tap_address``        8         ``4*slot + word``; word ``w`` holds taps
                                 ``4w`` to ``4w+3``
``tap_tag``            2         ``sweep_tag`` of the samples measured
``tap_data``           128*NCH   chain ``c`` at ``[128*c +: 128]``; tap
                                 ``4w+k`` at ``[32*k +: 32]``, ``{Q, I}``
=====================  ========  ==============================================

A slot's four words are written in order 0 to 3, all before that slot's
``boundary``. Consecutive words are at least two cycles apart.

Metric to ranking
~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
``metric_valid``       1      pulse, at most 6 cycles after word 3's
                              ``tap_write``
``metric_value``       24     saturated metric
``metric_peak``        4      peak tap
``metric_slot``        6      slot
``metric_tag``         2      ``tap_tag`` of the words summed
=====================  =====  =================================================

The metric uses ``shift`` from the configuration. It drops every word whose
``tap_tag`` differs from the current ``sweep_tag`` and restarts its sum at
word 0.

Ranking to sequencer, feedback and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ============  ==========================================
Signal                 Width         Meaning
=====================  ============  ==========================================
``best``               8 entries     ``rank_entry_t``, rank 0 first; changes
                                     only in the cycle of a ``rank_update``
``rank_update``        1             pulse, at most 10 cycles after a
                                     ``metric_valid`` of the current tag
``rank_slot``          6             the slot inserted
``table_ack``          1             pulse: ``table_entry`` holds the slot
                                     requested
``table_entry``        32            ``{written, 3'b0, peak, metric}``
=====================  ============  ==========================================

``message_start`` clears the list and every slot's written bit. A
``metric_valid`` whose tag differs from ``sweep_tag`` changes nothing. The
ranking writes ``{metric, peak}`` to the 64x28 macro at the slot's address and
serves ``table_request`` (pulse) with ``table_slot`` (6 bits) from the
crossings in a cycle free of writes, with ``table_ack`` at most 8 cycles
later.

Sequencer to ingest, feedback and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
``state``              3      ``sweep_state_e``
``report_busy``        1      ``state`` is report
``sweep_idle``         1      ``state`` is idle
``report_start``       1      pulse: the report begins; the signals below are
                              valid and hold until the next ``message_start``
``sweep_type``         2      type of the sweep
``sweep_count``        7      subfield count
``sweep_sls_base``     6      ``sls_base`` used
``sweep_rx_start``     6      ``rx_centre`` at the start, for ``pair_rx_id``
``sweep_tx_start``     6      ``tx_centre`` at the start, for ``pair_tx_id``
``valid_pairs``        4      ``min(count, 8)``
``sequence``           8      completed sweeps since ``rst_n``, held
``rx_centre``          6      current centre
``tx_centre``          6      current centre
``count_completed``    8      counter, wraps
``count_discarded``    8      counter, wraps
``count_rejected``     8      counter, wraps
=====================  =====  =================================================

The sequencer owns ``awv_idx`` and ``awv_valid``. A ``boundary`` passes two
registers on its way north, and the ``awv_idx`` register loads at the third
edge after ``boundary`` is set. The sequencer enters report when a
``rank_update`` for slot ``count - 1`` follows the last ``boundary``, and
leaves it at ``report_done``.

Feedback
~~~~~~~~

``brp_fb`` takes ``report_start``, the sweep signals and ``best``, reads the
tap stores through ``store_read`` and ``store_address`` (8 bits), and pulses
``report_done`` when the MAC takes the word with ``fb_last``. The tap store
port is shared in the top: ``tap_write`` takes it when both ask, which cannot
happen because starts are rejected during a report.

Crossings
~~~~~~~~~

``brp_cdc`` (``clk``) and ``brp_regs`` (``pclk``) form the crossings. Towards
the core, ``brp_cdc`` gives ``config`` (``config_t``, the shadows, reset to
``CONFIG_DEFAULT``), ``config_applied`` (pulse, the edge in which a commit was
copied) and ``table_request`` with ``table_slot``. It copies a commit only in
a cycle with ``sweep_idle`` high. It captures ``best`` and the sweep signals
at ``report_start`` for the result registers, and samples ``state``,
``rx_centre``, ``tx_centre`` and the counters for the status registers.
