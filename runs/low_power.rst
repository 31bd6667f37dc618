Release 2.0: macro clock gating
===============================

Release 2.0 implements the release 1.2 function again, from synthesis to
GDS, with each SRAM macro clocked through a clock gate of its own. The
register map, ``ID`` (``0x5EA1_0120``) and every cycle count stay those of
1.2. The outline, macro places, power grid and pins are those of 1.0, so
the chip top can take 2.0 as a drop-in replacement. Figures that rest on the
macros' abstract views (typical timing only, and power from Liberty plus the
fixed allowance of the limits) are estimates.

Power before the change
-----------------------

``signoff run signoff/seam_aligner_gain.toml --only power`` on the rebuilt
1.2 layout (commit ``3b88730`` of the flow) gives 134.38 mW on the workload
at TT (estimate). Of it, 113.90 mW is in the macros: 57.5 mW of fixed
allowance from the limits, 2.58 mW of leakage and 53.81 mW of internal
power, which is the clock pin's 1.345 pJ on each clock edge, charged whether
the macro is enabled or not. ``scripts/macro_clock_power.py`` reads the
run's per-instance power and the workload's activity of each ``ce_in``:

.. code-block:: text

   macro                                    clock pin mW  enabled  gated mW
   g_seam[0].u_slice/u_even/u_macro                2.690     7.9%     0.211
   g_seam[0].u_slice/u_pyr/u_macro                 2.691     5.9%     0.158
   g_seam[0].u_slice/u_ref/u_macro                 2.691     4.6%     0.125
   g_seam[2].u_slice/u_even/u_macro                2.690     8.3%     0.224
   ...
   all 20                                          53.81     6.6%      3.55
   saving 50.26 mW

The warp banks are enabled on 7.3 to 8.3% of the workload's cycles, the
pyramid banks on 5.9% and the reference banks on 4.6%. A clock gate that
passes the edge only when ``ce_in`` is high leaves 3.55 mW of the 53.81, so
2.0 should draw about 134.4 - 50.3 = 84.1 mW plus the gates' own power, about
85 mW (estimate), against the 95 mW goal.

The RTL change
--------------

``low_power/rtl.patch`` adds ``macro_clock_gate`` (an ICGx8DC with its test
enable tied low) and puts one in each SRAM wrapper between ``clk`` and the
macro's clock pin, enabled by the macro's chip enable after the test
multiplexer. ``make low-power-synth`` gives 57,454 cells against 1.2's
57,350: the 20 gates, their tie cells and the rest of the difference in the
mapping around them.

``make low-power-rtl-equiv`` proves the 2.0 synthesis, with each of the 20
gates made a buffer from its clock, equal to the 1.2 RTL (``EQUIVALENT``,
21 s); its bad case, one macro's chip enable inverted, fails at that
macro's ``ce_in``. Without the bypass the proof fails at exactly the 20
macro clock pins. ``signoff run signoff/seam_aligner_low_power.toml --only
lock,design,bench,coverage,mutants`` on the 2.0 RTL passed all five groups:

============================  ==================================
item                          2.0 RTL
============================  ==================================
bench                         16 of 16 items, every run passes
coverage                      99.08% of lines, 98.01% of branches
mutants                       90% of all (27 of 30), 100% of control (20 of 20)
``bench_line_cycles``         7,606
``bench_bist_cycles``         2,618
============================  ==================================

The three survivors are those of 1.2 (``gain_blend.v`` line 449,
``engine_row_buffer.v`` line 45, and the enable of
``g_seam[2].u_slice.u_ref_data_gate`` stuck at 1, a register-bank gate).
``make reset-x-check`` on the 2.0 sources, with the gate's four-state model,
shows every control output known 400 cycles after reset.

The implementation
------------------

The 2.0 stages are those of release 1.0 with the block files of
``flow/low_power/``:

* The floorplan is 1.0's. It then fixes all 303 signal pins where the routed
  1.0 DEF has them, with their layers and shapes, and the placement stage
  places no pins.
* After global placement, each macro clock gate goes into its macro's
  channel beside the clock pin, 0.6 um off the macro's edge, and
  legalisation moves it by a few sites at most.
* The spare groups of 1.1 are laid out after global placement and
  legalised with the design, so their flops are stitched into the chains
  and are sinks of the clock tree like any register. Global placement
  leaves the end strips of the macro band 44 um wide with logic, so
  ``spare_sites`` gives such a column a site for each channel width of its
  logic. 29 groups of 310 cells were kept, and the ten within reach of the
  core registers or the sequencer hold three AO22.
* The clock stage builds 1.0's register tree and then holds its insertion
  to 1.0's: the tree alone came to 314.4 ps of mean arrival at SS on
  placement estimates, against 346 ps for 1.0, and two delay buffers
  between the clock port and the root buffer took it to 349.9 ps. The macro
  branch ends at the gates' clock pins, and its delay chain is set by the
  arrivals at the macro pins, through the gates. The branch's feed and
  chain on the clock port's net then moved the registers' mean to 343.0 ps,
  and sign-off read 343.4 ps of insertion on that layout, under the goal's
  344.5. A last step therefore tries root chains of two and three buffers
  of six sizes after the branch is built and keeps the one nearest the aim
  of 349.0 ps (three BUFx6f, 350.8 ps); one BUFx2 is a step of about 17
  ps, too coarse for the 10 ps window.
* Global routing repairs setup only. Hold is repaired once after detailed
  routing on the flow's extraction, and then by a scripted ECO stage on
  sign-off's own extraction of the routed block (below).

The flow's figures, from the stage logs of ``make low-power-final``:

=================================  ================  ==============
stage                              worst setup       worst hold
=================================  ================  ==============
global placement                   +5.3 ps           -
scan stitching                     0.0 ps            -
detailed placement                 +42.6 ps          -
clock tree                         +35.9 ps          -45.9 ps
global route, setup repaired       +99.3 ps          -55.1 ps
routed, hold repaired (255 cells)  +91.9 ps          +1.1 ps
hold ECO on sign-off's parasitics  +89.6 ps          +1.1 ps
=================================  ================  ==============

Macro lead
----------

The macro branch's delay buffers give about 17 ps each at SS. With 1.0's aim
of 50 ps on placement estimates the chain stopped at four buffers, and the
routed block's clock tree report (``build/low_power/reports/clock_tree.txt``,
late arrivals on the flow's extraction) reads:

=======================  ===========  ===========  ===========  ===========
layout                   registers    macro pins   lead at SS   lead at FF
=======================  ===========  ===========  ===========  ===========
1.0                      371.2 ps     308.7 ps     +62.5 ps     +33.6 ps
2.0, four buffers        369.5 ps     297.2 ps     +72.3 ps     +47.2 ps
2.0, five buffers        368.1 ps     317.8 ps     +50.3 ps     +34.4 ps
2.0 release, trimmed     374.7 ps     302.4 ps     +72.3 ps     +47.3 ps
=======================  ===========  ===========  ===========  ===========

Five buffers (an aim of 38 ps) come closer to 60 ps at SS but took 27 ps off
the worst setup (+64.7 ps against +91.9 ps in the flow), which runs from
the macros' read data, and leave the FF lead barely above 1.0's. The
release keeps four. ``make closure-timing`` on the release layout, on
sign-off's extraction and with midway arrivals as in ``runs/closure.rst``,
gives each macro's lead:

================  ==============================  ==============================
lead              1.0                             2.0
================  ==============================  ==============================
SS                +47.4 to +69.4, mean +57.1      +59.7 to +72.7, mean +66.5
FF                +24.1 to +39.9, mean +31.0      +38.6 to +48.6, mean +44.2
spread, SS / FF   21.9 / 15.8 ps                  13.0 / 10.0 ps
================  ==============================  ==============================

Every macro is within 60 +/- 20 ps at SS, and every one leads at FF by
more than 1.0's mean. Hold into the macros is +1.1 ps at the narrowest
(``g_seam[0].u_slice/u_even``), setup into them +557.4 ps and out of them
+708.6 ps at SS (estimates). Each gate stands within 2 um of its macro's
edge (``g_seam[2].u_slice/u_even``'s at x 171.9 um, the macro's edge at
173.8 um). The report's cross-check reads sign-off's worst setup at SS
within 1.6 ps on sign-off's parasitics and 6.1 ps lower on the flow's.

Hold
----

The first complete 2.0 layout, with hold repaired only after detailed
routing on the flow's extraction (255 cells), passed every sign-off check
that ran but slack: hold at FF missed by 6.3 ps on 54 ends (155 ps in all),
all of which the flow read as met (+1.1 ps worst). The flow's extraction
reads hold at FF up to about 7 ps better than sign-off's there. That run
was stopped once the miss was known, with these checks passed: lock,
rebuilt, placement, size, structure, design, frozen (pins, pin order and
outline against 1.0), equiv, lvs, electrical, parasitics, corners,
crossings, grid, bench and rtl.

The ECO stage ``flow/low_power/stages/11_hold_signoff.tcl`` reads sign-off's
SS and FF parasitics of the routed block (``signoff run ... --only
parasitics -D layout=low_power``), repairs hold to 2 ps in the layout and
shift modes, legalises and routes the new cells alone, fills again and
writes the release layout to ``build/low_power/final``. It added 116 cells.
``scripts/hold_cells.tcl`` counts 432 hold cells on the release layout (316
before the ECO), 52 of them on macro inputs, against 707 and 427 in release
1.0. None of the ECO's cells went to a macro input.

Sign-off
--------

The second 2.0 layout (commit ``667a83d``, with the hold ECO) gave
``SIGNOFF FAIL seam_aligner_low_power: 29 passed; failed: goals, record``:
every check passed but the insertion goal, 343.4 ps against at least 344.5,
and the record, which had no row yet. The root chain trim (``f7bc42e``)
brought the insertion to 349.5 ps. A run on that layout failed lvs, because
the release GDS had not been merged again after the ECO (the sub-make took
the database as built); the GDS is now merged in the main make
(``7f7b71f``). On that layout, ``make signoff-low-power
SIGNOFF_LP_ARGS=--record`` ran the project's checks and then sign-off:

.. code-block:: text

   PASS  frozen       3 of 3 items passed        pins, pin_order, outline: 0 changes
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed      clock slew at TT 30.6 ps (at most 35)
   PASS  goals        10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed        0 judged markers in 116 of 578 windows
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seam_aligner_low_power: 30 passed; not applicable: antenna, levels, faults, record

The project's checks before it: the routed floorplan (52.8% utilization,
aspect 2.00, chains of 1,792 and 1,793 flops), the LEF abstract, the
test-logic check with the macro clock rule (20 gates, 20 pass) and its bad
case, SLVT 12.3%, scan shift on the routed netlist (8 chains, 14,338 flops),
the reset check, and the proof against 1.2 with its bad case. The SDC
read-back after it agreed within 2 ps in all six modes and corners (the
largest difference +1.03 ps, setup in func at FF).

Power
-----

On the workload at TT (estimates; sign-off's power check, per-instance
figures from ``scripts/macro_clock_power.py``):

========================  ============  ============
component                 1.2           2.0
========================  ============  ============
total                     134.38 mW     83.51 mW
macros                    113.90 mW     63.65 mW
macro clock pins          53.81 mW      3.56 mW
internal                  66.96 mW      16.37 mW
switching                 7.19 mW       6.92 mW
leakage                   2.73 mW       2.72 mW
clock network             5.75 mW       5.20 mW
sequential                9.57 mW       9.59 mW
combinational             5.16 mW       5.08 mW
========================  ============  ============

The saving, 50.9 mW, is what the measurement above foresaw (50.3 mW); the
gates themselves draw about 2 uW each. IR drop fell from 2.71% to 1.46%
(10.2 mV).

Timing
------

Worst slack by mode and corner, in ps, from sign-off:

=========  ================================  ==========================
mode       setup SS / TT / FF                hold SS / TT / FF
=========  ================================  ==========================
func 1.2   +75.9 / +154.3 / +197.2           +13.3 / +6.5 / +1.0
func 2.0   +75.6 / +152.0 / +194.1           +12.6 / +6.7 / +2.1
shift 2.0  +4,607.7 / +4,698.8 / +4,748.5    +12.6 / +6.7 / +2.1
bist 2.0   +75.6 / +152.0 / +194.1           +12.6 / +6.7 / +2.1
=========  ================================  ==========================

The worst paths at SS are ``u_engine/g_lane[3].u_lane/gradient_x[1]`` to
``u_engine/u_accumulator/product_xy_7[66]`` (+75.6 ps) and ``rx_valid`` to
``u_receiver/in_valid_q`` (+75.8 ps), then a solver stage (+81.2 ps). At FF
the narrowest hold ends are lane and sequencer registers at +2.1 ps. The
register insertion at SS is 349.5 ps (1.0: 349.5 ps), the clock skew
33.1 ps and the worst clock slew at TT 30.6 ps (1.0: 28.2 ps). SLVT is
12.3% of the cells, and the block has 57,434 cells at synthesis and 63,973
placed.

The shift report
----------------

The flow's own report read -2,108.7 ps of setup in shift on 1.2, where
sign-off reads +4,622.8 ps. The timer's SDC reader adds to the constraints
already set: each mode sets clocks, delays, loads and derates again, but an
earlier mode's case analysis and exceptions stay. Read after the layout
mode, shift kept the 1,000 ps bounds on ``rst_n`` and ``presetn`` while
taking its own 2,500 ps input budget on them, which gave the -2,108.7 ps
path from ``rst_n`` to ``u_core_reset/stage1_q``. Sign-off reads each mode
alone, and there that path is an ordinary 10 ns path with +7,180 ps. The
flow now takes the case analysis and exceptions back before it reads a mode
(``take_back_constraints`` in ``flow/lib/checks.tcl``): in the 1.1 and 1.2
reports always, and in every 2.0 stage. On the rebuilt 1.2 layout the
report reads +4,630.4 ps at SS and +4,758.6 ps at FF (sign-off +4,622.8 and
+4,751.6; the rest is the flow's extraction), and the 1.1 and 1.2 layouts
are byte for byte those of their releases. The 1.0 stages still read the
stacked constraints in their hold repair, which can't be changed without a
new 1.0 layout.

DRC
---

Sign-off's deck runs on a draw of about 116 of the die's 578 windows. On the
release layout, the default draw of the recorded run and ``signoff run
signoff/seam_aligner_low_power.toml --only drc --seed N`` for seeds 1 to 5
each found 0 judged markers (the stock markers that every block shows, 60,000
to 63,000 a draw in 13 or 14 rules, are not judged). ``scripts/eco_windows.py
--def build/low_power/final/10_final.def --start build/seam_aligner/10_final.def``
with the six draws counts what they saw together:

.. code-block:: text

   windows holding cells that build/low_power/final/10_final.def adds to build/seam_aligner/10_final.def: 393 of 578
   draw windows_drawn target_windows_seen
   build/signoff/seam_aligner_low_power 115 115
   build/signoff/lp-drc-seed1 116 116
   ...
   build/signoff/lp-drc-seed5 116 116
   seen by the draws together: 291 of 393

So 291 windows were checked, 50% of the die and 74% of the 393 windows that
hold a cell not in 1.0's layout. The rest, most of the die's two eastern
columns of windows among them, is unchecked.

Failed or unchecked
-------------------

* Two 2.0 sign-off runs failed before the release layout: hold at FF on the
  first (the flow's extraction), the insertion goal and the missing record
  on the second. A third run was stopped when lvs found the GDS older than
  the database.
* The macro lead at SS averages +66.5 ps, above the plan's about 60 ps,
  because the branch's delay buffers come in steps of about 17 ps.
* The ``pclk`` tree's insertion is not held to 1.0's: 133.6 ps at SS in the
  plain SDC's header against 118.0 ps.
* DRC saw 291 of the die's 578 windows in six draws; the rest is unchecked.
* The macros' power and timing rest on the abstract fakeram views, so the
  power, the IR drop and the macro paths are estimates.
* The proof against 1.2 bypasses the gates; that the gate leaves the
  function unchanged rests on the macro model ignoring an edge with
  ``ce_in`` low, which the bench and gate-level runs exercise but no proof
  covers.
