Lambent-BRP integration
=======================

The modem top receives ``brp`` as a hardened macro of 205.20 x 129.87 um. Its
signal pins lie on the west, north and south edges, its supplies are the M9
straps across the whole block, and its clock enters at the northeast corner.
This document tells you how to place, power, clock and time it, and how its
views are made.

Outline and pins
----------------

Place the block unrotated (R0). Its pin sides follow the data flow of the
modem: samples from the west, antenna control and feedback to the north, the
APB and scan to the south. The east edge has no pins.

=========  ==================================================  =====  ==========
Edge       Ports                                               Pins   Layer
=========  ==================================================  =====  ==========
west       ``rx_*``, ``trn_*``                                 114    M4
north      ``awv_*``, ``fb_*``, ``clk``, ``rst_n``             76     M5
           (``clk`` and ``rst_n`` at the east end)
south      APB, ``pclk``, ``presetn``, ``scan_en``,            100    M5
           ``scan_in``, ``scan_out``
=========  ==================================================  =====  ==========

Pins are 0.384 um apart at the least. The LEF blocks every layer from M1 to
M9 over the area that the block uses, so route the top's wires around the
block or above M9. Signals inside the block use M1 to M7.

Supplies
--------

VDD and VSS are M9 straps, 1.6 um wide, in pairs every 10.8 um across the
whole width, from 0.5 um inside the core edge. There are 19 straps of
each net. Land the top's grid on all of them, because the block's own drop
was computed with every strap held at the supply.

The block's static drop, at 106.0 mW at TT and 0.7 V with the requirements'
SRAM powers, read 1.34% on VDD (9.38 mV) and 1.36% on VSS (9.53 mV) in
sign-off's ``ir`` check of build G of the retire run
(runs/retire-run.rst), the mended RTL. The held-net run
(runs/held-nets-run.rst), at 105.4 mW, read the same, worst at the metric
table's SRAM on VDD and at chain 0's northwest regfile on VSS. Budget
this on top of your own drop down to the M9 straps, so
that the sum stays within the modem's supply budget. The SRAM powers are the
requirements' estimates, because the macros have typical views only.

Clock
-----

``clk`` (1.0 GHz) enters at the northeast corner and runs on a buffered trunk
to the west, where the deepest branches sit. ``pclk`` (100 MHz) enters on the
south edge. Balance the top's clock to the block's insertion delay from the
``clk`` pin to its registers:

======  =====================  ==========
Corner  ``clk`` insertion      Skew
======  =====================  ==========
SS      335.2 ps               42.6 ps
TT      262.9 ps               30.6 ps
FF      232.1 ps               31.1 ps
======  =====================  ==========

These come from the project's clock script on the routed, extracted block
of build G of the retire run (``make clock_report``), as the latest arrival at a
register or SRAM clock pin. The Liberty models give the same latency through their clock-to-output
and setup arcs. The LEF marks ``clk`` as a signal pin, so tell your tree
builder that it is a clock sink with this latency.

Resets
------

Both edges of ``rst_n`` and of ``presetn`` pass a two-flop synchronizer in
their own clock inside the block, and every unit then resets synchronously
from its own registered copy. The outputs keep their values until the clock
has run three or four edges, so each clock must run while its reset is low.
Hold each low for at least 5 ``pclk`` periods (50 ns). The block constrains
them by ``set_max_delay 1.0 ns -ignore_clock_latency`` from the pin to the
first synchronizer stage, and the top's SDC must do the same. Lambent-BRP interface, section Resets,
gives what each reset does.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted while
``scan_en`` is 1. The lengths below are those of build G's final
netlist, as the scan shift simulation flushed them. Chains 0 to 6 are on
``clk`` and chain 7 on ``pclk``, so no
chain mixes clocks. The scan flops have only an inverting output, so a chain
of odd length returns its data inverted.

=======  =====  ====================
Chain    Clock  Length
=======  =====  ====================
0 to 6   clk    1,858 to 1,861 each
7        pclk   511
=======  =====  ====================

Shift at 100 MHz on both clocks (the ``shift`` mode). Tie ``scan_en`` to 0 in
functional use. The shift views hold SE of every scan flop at 1, selected by
its cell (``SDF*``), and leave ``scan_en`` free, so that the clock passes the
gates. ``scan_en`` reaches the gates of both clocks, so it is bounded like the
resets, by ``set_max_delay 1.0 ns -ignore_clock_latency`` from its pin to the
SE pins of the clock gates (``ICG*``). Keep that
selection rather than a case value on ``scan_en``, which OpenSTA takes to stop
the clock at every gate.

Port budgets
------------

The block was closed to these budgets, counted from the clock edge at the
block's registers, with a driver of BUFx4_ASAP7_75t_R at every input and a
load of 5 fF at every output (10 fF on ``awv_*``):

=====================================  =========  ===============================
Ports                                  Mode       Budget outside the block
=====================================  =========  ===============================
``rx_*``, ``trn_*``                    func       input delay 0 to 400 ps
``fb_ready``                           func       input delay 0 to 500 ps
``fb_*`` outputs                       func       output delay 0 to 500 ps
``awv_*``                              func       output delay 0 to 550 ps
APB inputs                             func       input delay 0 to 4.0 ns
``prdata``, ``pready``, ``pslverr``    func       output delay 0 to 4.0 ns
every port                             shift      0 to 4.0 ns against 10 ns
=====================================  =========  ===============================

The written SDC files in the views turn each budget into numbers against the
``clk`` and ``pclk`` ports, with the block's clock arrival added.

Hold margin at the inputs
-------------------------

The worst hold slack of each input group on the routed, extracted block,
with the budgets above:

================================  ==========  ==========
Inputs                            SS          FF
================================  ==========  ==========
``rx_*``                          85.4 ps     35.7 ps
``trn_*``                         40.9 ps     20.3 ps
``fb_ready``                      49.5 ps     31.0 ps
APB inputs                        100.4 ps    45.8 ps
``scan_in`` (functional mode)     51.8 ps     29.8 ps
================================  ==========  ==========

These are the routed block of build G of the retire run, as ``make check_views``
times it (build/brp/check_views/block_SS.txt and block_FF.txt). ``rst_n`` and ``presetn`` are bounded by their ``set_max_delay``
and have no hold check.

A top whose clock reaches the block later than its own launching registers
eats into this margin. Keep the block's clock arrival within these figures of
the balanced point, or add delay on the top's side.

Views
-----

``make views`` writes the views from the final database,
build/brp/final.odb, into build/brp/views.

==================================  ==========================================================
File                                How it is written
==================================  ==========================================================
brp.gds                             the GDS stage's layout (``make gds``), copied
brp.lef                             ``write_abstract_lef -bloat_occupied_layers``: the signal
                                    pins, VDD and VSS as the M9 straps, and every layer from
                                    M1 to M9 blocked over the area that the block uses
brp.v                               ``write_verilog`` without taps and fill
brp.pg.v                            ``write_verilog -include_pwr_gnd``, every cell
brp_SS.lib, brp_FF.lib              ``write_timing_model`` in the functional mode, one corner
                                    in each OpenROAD session, with no drive at the inputs
brp_SS.spef, brp_FF.spef            the final stage's extraction, copied under each corner's
                                    name, because the kit has one set of extraction rules
brp_func_SS.sdc, brp_func_FF.sdc,   ``write_sdc`` after the mode's constraints are read on the
brp_shift_SS.sdc, brp_shift_FF.sdc  routed block at that corner, then expanded into numbers
==================================  ==========================================================

The flow's constraints count each port budget from the mean clock arrival at
the registers, through a reference pin inside the block. The top cannot name
that pin, so flow/views.tcl replaces each reference by the pin's arrival at the
corner: the late arrival for a ``-max`` delay and the early one for a ``-min``
delay, added to an input delay and taken from an output delay. The clock
arrives later at SS than at FF, so each mode has one file for each corner.
Where a ``set_max_delay`` ends on an output (``scan_out`` in the functional
mode), the output delay keeps its written value, as the block's own timing
does. The functional views name only ports and clocks, in ps and fF, and you
can read them in plain ``sta`` with the Liberty model and a netlist that
instantiates ``brp``. The shift views also select the SE pins of the scan flops
and the clock gates by cell (Scan), so they take effect only with the block's
netlist.

The Liberty models leave out the input drive, because ``write_timing_model``
would count the driving cell into every arc. That command also times without
the 5% OCV derates and keeps one delay, the late one, for each clock-to-output
arc, so its raw models were optimistic at every port by up to 30.7 ps at SS.
``make views`` therefore writes the raw model into build/brp/timing_model, and
flow/port_slack.tcl times every port of the routed block with OCV in a session
of its own. flow/fold_ocv.tcl then
times the raw model in a wrapper under the written constraints and shifts each
port's tables by the difference:

* each input's setup and hold constraint, by its setup and hold difference
* each output's clock-to-output table, by its setup difference divided by the
  late derate, for setup
* a second copy of that table, by its hold difference divided by the early
  derate, for hold

The two clock-to-output arcs of an output carry complementary ``when``
conditions on the clock pin (``clk`` and ``!clk``), because OpenSTA keeps only
one unconditional arc of a kind between two pins. No case analysis can set a clock, so
both arcs stay active, and the timer takes the late one for setup and the early
one for hold. Note that the shifts hold at the loads of the written constraints
(10 fF on ``awv_idx`` and ``awv_valid``, 5 fF elsewhere) and with the same 5%
derates on the model's arcs, as the written SDC files set them. Other derates
on ``brp`` move each clock-to-output delay of about 400 to 470 ps by the
difference, so an early derate of 1.0 makes output hold about 20 ps optimistic
at SS.

``make check_views`` times the views in a wrapper against the routed block at
each corner. It fails where a port's slack through the views is more than 5 ps
above the block's (optimistic), or more than 5 ps below it (pessimistic), or
where a path exists on one side only. With the views of commit 45d1490 it
gives these differences, in ps, as the largest optimism before the fold and
the largest difference either way after it:

=============  ===========  ==========  ===========  ==========
Port check     SS before    SS after    FF before    FF after
=============  ===========  ==========  ===========  ==========
input setup    +30.7        0.0         +20.0        0.0
input hold     +23.0        0.0         +15.0        0.0
output setup   +0.6         0.0         +0.6         0.0
output hold    +20.0        0.0         +11.6        0.0
=============  ===========  ==========  ===========  ==========

On the views of the retire run's builds F and G, the largest difference
after the fold was again 0.0 ps in every row at SS and FF, over 542 port
checks a corner (runs/retire-run.rst). Before the fold, the raw models
of that run gave up to 286.9 ps more input setup slack and 22.0 ps more
output hold slack than the block at SS, as ``flow/fold_ocv.tcl`` prints
them. Where the raw input setup went so far above the block's was not
traced.

The resets ``rst_n`` and ``presetn`` are bounded by ``set_max_delay 1000
-ignore_clock_latency``, which drops the clock latency inside the block. Their
setup arcs are folded like the others, but the bound itself lives in the
constraints. Keep that exception at the top, as the written SDC files do.
Without it the views time ``presetn`` against a full 10 ns ``pclk`` cycle,
which read 8970 ps more slack than the block's bound at SS. Time the paths
into and out of ``brp`` in flat timing with the block's netlist and SPEF where
your loads or derates differ from those above.

What was not checked
--------------------

* The DRC deck ran on 55 of the die's 273 windows, drawn by sign-off's
  sampling. The rest of the block was not run through the deck.
* Power, IR drop, setup and hold rest on the SRAM macros' typical-only views
  and the requirements' macro powers, so they are estimates.
* No top has placed, routed or timed the block. The views were read by
  OpenSTA only, in the project's own wrapper (``make check_views``).
* The shift mode has no Liberty model. Time scan at the top with the netlist
  and SPEF.

