Release 1.1: seam hold as an ECO
================================

Release 1.1 adds ``SEAM_HOLD`` (section "Seam hold" of the interface
specification) to release 1.0 as a functional ECO on its routed database.
Release 1.0's RTL, testbench and flow are untouched, and ``make final`` still
builds its layout byte for byte. The 1.1 RTL, model, testbench and vectors are
patches in ``eco/seam_hold/`` that ``make hold-sources`` applies to a copy
under ``build/seam_hold/src``, and ``make hold-final`` runs the ECO stages
from ``build/seam_aligner/10_final.odb`` to the 1.1 GDS and views. The
sign-off configuration ``signoff/seam_aligner_hold.toml`` includes the same
locked limits, names the patched sources, and adds a [frozen] table against
the 1.0 routed database and the ECO's own goals.

Figures named *flow* come from the ECO stages' own records on the flow's
extraction. All others come from the release run of the hold configuration
below, whose layout is the one that ``make hold-final`` builds at commit
``45d0213``. Paths into the macros rest on their abstract, typical-only
views and are estimates.

The release run
---------------

A fresh clone of ``45d0213`` with an empty ``build/`` ran::

    make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release \
      SIGNOFF_HOLD_ARGS="--release --record" \
      SIGNOFF_OUT=build/signoff/release SIGNOFF_HOLD_OUT=build/signoff/release_hold

It built release 1.0, whose routed netlist and DEF equal those of the 1.0
release byte for byte (SHA-256 ``664a59d9...`` for ``10_final.def`` and
``e99f8429...`` for ``final.v``), and signed it off with ``--release``::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seam_aligner: 30 passed; not applicable: frozen, antenna,
    levels, faults

The read-back of the plain 1.0 SDCs passed as well (``compare_readback: 6
of 6 within 2 ps of sign-off``). It then built 1.1 by ``make hold-final``
and ran the project's checks on it, all of which passed, but the sign-off
command refused ``--release`` and ``--record`` together. A run of its own,
``signoff run signoff/seam_aligner_hold.toml --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions``,
wrote the 16 figures of 1.1 into ``runs/signoff.csv`` (commit ``24ebac2``).
In the same clone, pulled to ``24ebac2`` (the commits since ``45d0213`` add
documents, a picture, two project checks and the record, and change no
design, layout script or sign-off configuration), ``make signoff-hold FLOW_THREADS=8
SIGNOFF_HOLD_ARGS=--release`` found every stage up to date and gave::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 360 s
      note: placement: frozen.except allows 207 changes
      note: clock_tree: frozen.except allows 65 changes
    PASS  equiv        6 of 6 items passed, 525 s
    PASS  slack        54 of 54 items passed, 605 s
    PASS  lvs          7 of 7 items passed, 661 s
    PASS  clocks       24 of 24 items passed, 1702 s
    PASS  ir           2 of 2 items passed, 2153 s
    PASS  gatesim      24 of 24 items passed, 2161 s
    PASS  drc          3 of 3 items passed, 2484 s
      note: the deck ran on 116 of the die's 578 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  goals        8 of 8 items passed, 0 s
      cells_moved 0 (at most 0), cells_added 767 (at most 1291),
      nets_rerouted 1410 (at most 1419), setup_slack_func_SS_ns 0.07579 (at least 0.05)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seam_aligner_hold: 31 passed; not applicable: antenna,
    levels, faults

The sign-off run took 44 minutes with ``-j 8``, and the whole ``make
signoff-hold`` 54 minutes. The read-back of the plain 1.1 SDCs, in OpenSTA on
sign-off's parasitics, found every constraint again and gave::

    mode   corner  setup (ps): readback  sign-off    diff  hold (ps): readback  sign-off    diff
    func   SS                     77.44     75.79   +1.65                13.36     13.33   +0.02
    func   FF                    198.19    197.17   +1.02                 0.99      0.99   +0.00
    shift  SS                   4622.59   4622.59   +0.00                13.36     13.33   +0.02
    shift  FF                   4751.46   4751.46   +0.00                 0.99      0.99   +0.00
    bist   SS                     77.44     75.79   +1.65                13.36     13.33   +0.02
    bist   FF                    198.19    197.17   +1.02                 0.99      0.99   +0.00
    compare_readback: 6 of 6 within 2 ps of sign-off, constraints equal in every mode and corner

Setup and hold of 1.1 against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ==========  ==========  =========  =========
mode   corner  setup 1.0   setup 1.1   hold 1.0   hold 1.1
=====  ======  ==========  ==========  =========  =========
func   SS      +76.08 ps   +75.79 ps   +12.91 ps  +13.33 ps
func   TT      +154.42 ps  +153.94 ps  +6.66 ps   +6.45 ps
func   FF      +197.62 ps  +197.17 ps  +1.05 ps   +0.99 ps
shift  SS      +4,622.6    +4,622.6    +12.91 ps  +13.33 ps
shift  TT      +4,704.5    +4,704.5    +6.66 ps   +6.45 ps
shift  FF      +4,751.5    +4,751.5    +1.05 ps   +0.99 ps
bist   SS      +76.08 ps   +75.79 ps   +12.91 ps  +13.33 ps
bist   TT      +154.42 ps  +153.94 ps  +6.66 ps   +6.45 ps
bist   FF      +197.62 ps  +197.17 ps  +1.05 ps   +0.99 ps
=====  ======  ==========  ==========  =========  =========

Shift setup is in ps as well. The worst setup of both releases is the same
receiver input (``rx_valid`` to ``u_receiver/in_valid_q``) and the worst hold
the same blend lane path; neither touches an ECO cell.

Frozen figures
~~~~~~~~~~~~~~

==================  =========  ======================================================
figure              1.1        goal
==================  =========  ======================================================
``cells_moved``     0          at most 0
``cells_added``     767        at most 1,291 (2% of 1.0's 64,561): patch 326, spares 290, repair 151
``cells_removed``   207        listed under [frozen] except
``cells_resized``   0          -
``nets_rerouted``   1,410      at most 1,419 (2% of 1.0's 70,971 nets)
==================  =========  ======================================================

The frozen check keeps placement, clock tree, pins, pin order and outline;
its except list allows the 207 removed cells and 65 changes of the clock
tree (the six new flops, the new clock gate and the 58 spare flops). The
block has 65,121 placed cells, 10,736 um2 of cells (1.0: 10,664) at 53.1%,
and 657,874 um of wire (1.0: 650,559). Power on the workload at TT is
134.4 mW (1.0: 134.3 mW), an estimate.

The patch
---------

The changed endpoints come from a comparison of the routed 1.0 netlist with
the synthesis of the patched RTL, with both cut at every register, clock gate
and macro, so that register D pins and clock-gate enable pins are compared
alike (``tools/README.rst``, "Endpoints of the seam hold ECO"). Of 16,629
points, 16,552 are equal, 77 changed and 8 are new:

====================================================  =====  ============  ======================================================
endpoints                                             count  cells copied  cause
====================================================  =====  ============  ======================================================
``u_apb/prdata_q[4]`` D                               1      1             ``ID`` 0x5EA1_0100 to 0x5EA1_0110, bit 4
``u_regs/ack_rdata_q[4:0]``, ``ack_error_q`` D        6      111           ``SEAM_HOLD`` read and decode at 0x018
``u_sequencer/g_seam[*].u_seam_gate`` ENA             5      9             displacement written only when the line is not held
``u_blend/g_seam[*].u_state_gate`` ENA                5      8             gain and offset neither stepped nor refilled when held
``estimate_dx``, ``estimate_dy`` D                    32     114           stored displacement at the last update of a held line
``iteration_*``, ``pass_word_base``, ``pass_offset``  28     67            the same select, after the level shift
``u_regs/seam_hold_q[4:0]``, ``line_held`` D (new)    6      6             new registers
``u_regs/u_seam_hold_gate`` ENA and SE (new)          2      3             new clock gate
====================================================  =====  ============  ======================================================

The ten enables are the case of review row E1: their registers' D cones do
not change, and only a comparison that counts enable pins as endpoints finds
them. For each endpoint, ``scripts/eco_cones.py`` copies the fan-in cone of
the patched netlist into the routed database, reusing a 1.0 net wherever it
computes the same function of the same inputs (349 nets), and the stage
sweeps the 1.0 gates that no longer drive anything. The netlist of the patched
database proves equal to the patched RTL (``make hold-patch-equiv``,
``EQUIVALENT (exit 0)`` in 32 s).

================================  =====================================================
item                              patch stage (``eco_1_patch``)
================================  =====================================================
cells added                       326: 319 copied gates, 6 ``SDFHx1`` flops, 1 ``ICGx2``
1.0 cells removed                 207, the old cones of the changed endpoints
1.0 nets reused                   349
nets whose pins changed           684
1.0 cells moved                   0 (checked in the stage)
================================  =====================================================

The new flops are the five ``SEAM_HOLD`` bits behind their clock gate, which
takes its clock from ``clknet_leaf_222_clk``, and ``line_held``, the sampled
bit of the line in flight (review row E4), on ``clknet_leaf_212_clk``.

Timing of the copied cones
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first complete ECO missed setup by 242 ps (flow) on the sequencer's
``pass_word_base[1]``, which had +166 ps in 1.0, and by 54 ps on the
``ack_rdata_q`` max-delay paths (1.0: +377 ps). Its repair added 1,167
buffers and it rerouted 2,687 nets. The cause was the placement of the copied
gates, not their logic. The placer set each new cell at the centre of its
connections, but a new cell placed earlier in the same pass still read as
(0, 0) until the pass ended, so the cones were pulled towards the die's
corner: 86 new cells sat within 10 um of the origin, 250 um from the
sequencer, and the legaliser moved 141 of them by more than 12 rows. The
fix places every new cell over 40 passes at the weighted centre of the pins
it connects to, seeded at the sites that the swept gates freed, and sizes the
copied gates before the repair may buffer them (review row E5).

=============================  ==============  ===================  =============
attempt                        setup SS, flow  repair cells          nets rerouted
=============================  ==============  ===================  =============
first placement                -241.5 ps       1,167                2,687
weighted centres               +71.2 ps        207                  1,217
weighted centres, sized first  +71.9 ps        164                  1,181
=============================  ==============  ===================  =============

``pass_word_base[1]`` then reads +134.6 ps and ``ack_rdata_q[4]`` +378.7 ps
(flow), and the worst setup path of the block is a 1.0 path again.

Spare cells
-----------

``eco_2_spares`` places 29 spare groups in the free space of the logic area,
in two rows of the 15 um channels between the north macros and two rows
below them at a pitch of 48.55 um. Each group has one NAND2, NOR2, INV, BUF,
AO22 and XOR2, two ``SDFHx1`` flops, a TIELO and a TIEHI, with every input
tied and every output open, under dont_touch except the flops.

=====================================  ================================================
figure                                 value
=====================================  ================================================
groups                                 29
spare cells                            290 (10 a group), 41.01 um2
farthest logic cell from its group     28.63 um (``hold11207``, from group 12), limit 30
=====================================  ================================================

``make check-spares`` measures the distance on the final DEF and fails a DEF
with a cell 50.2 um away, one without spares and one with an unplaced cell.
The spare flops are spliced into the scan chains beside two flops of one
free-running ``clk`` leaf. Hung first on the nearest leaf of any kind, 15 of
them sat behind clock gates, where they would take an edge only while an
unrelated enable is high, and sign-off's equivalence left their next state
undecided.

Scan chains
-----------

Every new scan flop is spliced into the nearest chain between two ``clk``
flops of its own leaf net (the five ``SEAM_HOLD`` flops beside the leaf that
clocks their gate), so no lock-up latch is added. The chain report is written
again (``build/seam_hold/eco_scan_chains.txt``), and the scan shift check
passes every chain of the routed 1.1 netlist.

=====  =============  =============  =========================
chain  release 1.0    release 1.1    inverts from in to out
=====  =============  =============  =========================
0      1,784          1,794          no
1      1,784          1,793          yes
2      1,784          1,786          no
3      1,784          1,793          yes
4      1,784          1,790          no
5      1,784          1,784          no
6      1,784          1,804          no
7      1,784          1,792          no
=====  =============  =============  =========================

The longest chain is 1.1% longer than the shortest. Every flop passes QN to
the next scan input, so the two chains of odd length now invert, which the
tester must know (``doc/integration.rst``).

Repair, route, hold and fill
----------------------------

The later stages touch only new cells. While a repair runs, every 1.0 cell is
LOCKED and dont_touch, and so is every net whose pins are those of 1.0. Each
stage checks that no 1.0 cell moved or changed its master, and fails
otherwise. The repair at first moved 30 cells of 1.0 by a site or more,
because its own legalisation moves unlocked neighbours, so the cells stay
locked for the whole repair.

=============  =====  =======  ========  ==============  =============  ==============  =============
stage (flow)   added  removed  rerouted  setup SS (ps)   hold SS (ps)   setup FF (ps)   hold FF (ps)
=============  =====  =======  ========  ==============  =============  ==============  =============
eco_3_repair   183    32       0         +51.1           +16.7          +185.3          +2.0
eco_4_route    0      0        1,198     +72.4           +14.9          +197.6          +0.3
eco_5_hold     0      0        0         +72.4           +14.9          +197.6          +0.3
eco_6_fill     0      0        0         +72.4           +14.9          +197.6          +0.3
eco_final      767    207      1,198     +72.3           +15.0          +197.5          +0.4
=============  =====  =======  ========  ==============  =============  ==============  =============

The router finished with no violation, and the hold stage found nothing to
mend. The 32 cells that the repair removed are its own earlier buffers on new
nets. In all, 767 cells were added: the patch's 326, the 290 spares and 151
net from the repair.

Time of the ECO
~~~~~~~~~~~~~~~

In the release run below, on 8 threads, ``make hold-final`` took 259 s
from the 1.0 database to the 1.1 GDS, and the views 69 s more. The same run
built release 1.0 from the RTL to its GDS in 2 min 47 s, and its views in
39 s more. The ECO is not quicker than the flow on this block: the
comparison of the netlists takes 44 s, and each of its six stages reads the
whole routed database and checks every 1.0 cell. Its worth is that the 1.0
layout stays as it was signed off.

===========================================  ==========  ==========================================
step (release run, 8 threads)                time        from
===========================================  ==========  ==========================================
synthesis of the patched RTL                 17 s        the sources copied by ``make hold-sources``
endpoint comparison (4 rounds)               44 s        routed 1.0 netlist and patched synthesis
``eco_1_patch``                              26 s        ``build/seam_aligner/10_final.odb``
``eco_2_spares``                             6 s
``eco_3_repair`` to ``eco_6_fill``           100 s
``10_final``                                 6 s
``eco_final``, the checks against 1.0        37 s
GDS merge                                    23 s
``make hold-final``, all of the above        259 s
views (LEF, Liberty, SDC)                    69 s
release 1.0, ``make final``                  2 min 47 s  RTL
release 1.0, views                           39 s
===========================================  ==========  ==========================================

Timing of the ECO's cells
-------------------------

``make hold-timing-report`` lists the 767 cells that 1.1 adds and reports,
on sign-off's parasitics, the worst paths through them and those from the
sampled bit (review row E5).

=======================================  ====================================================  ==========  ==========
paths through the ECO's cells, func      worst endpoint                                        SS          FF
=======================================  ====================================================  ==========  ==========
setup, ``clk``                           ``u_engine/u_solver/ee_q3[30]`` D (SS)                +89.5 ps    +472.9 ps
setup, the sequencer's loop registers    ``u_engine/u_sequencer/iteration_fy[2]`` D (SS)       +127.2 ps   +472.9 ps
setup, APB max-delay paths               ``u_regs/u_seam_hold_gate`` ENA                       +333.0 ps   +652.9 ps
hold, ``clk``                            ``spare_12_flop1`` SI                                 +32.7 ps    +10.0 ps
setup from ``line_held``                 ``u_engine/u_sequencer/iteration_fy[2]`` D (SS)       +501.7 ps   +694.3 ps
hold from ``line_held``                  ``u_blend/sum_flags_q[0]`` D, its scan hop            +51.9 ps    +21.6 ps
=======================================  ====================================================  ==========  ==========

The worst path through a new cell ends in the solver, where a repair buffer
of the ECO drives a 1.0 net that gained loads. The sampled bit reaches the
loop registers with half a period to spare, since it changes only at a line
start and drives only selects and enables. The tightest hold through new
cells is a spare flop's scan hop, which the hold stage left at +10.0 ps at
FF. In 1.0 the same sequencer registers had +154.1 ps of setup at SS on
sign-off's parasitics.

Closure timing of the 1.1 layout
--------------------------------

``make closure-timing`` times the routed 1.1 block in the same 13 sessions
as release 1.0, on the flow's extraction and on the parasitics of the hold
configuration's record run, which signed off the same ``10_final.def``
(SHA-256 ``041b5396...``). The target only reads its build folder. Its one
prerequisite, ``final.spef``, has no rule, so ``make -n`` lists only the
timing sessions and the reader. We wrote the reports to a folder of their own::

    make closure-timing BUILD_DIR=build/seam_hold CLOSURE_DIR=build/closure_dev/1.1 \
      CLOSURE_SIGNOFF=build/signoff/hold_record CLOSURE_BEFORE=build/seam_aligner FLOW_THREADS=4

The sessions took 80 s and the whole target 86 s on 4 threads, and every
bad case of the target failed with its own message. The same command works
for 1.2 or any other layout. ``BUILD_DIR`` must hold ``10_final.odb`` and
``final.spef``, ``CLOSURE_BEFORE`` names the earlier layout's folder, and
``CLOSURE_SIGNOFF`` names a sign-off run with ``parasitics/SS.spef``,
``parasitics/FF.spef`` and the slack figures in ``report.json``. The target
also ran unchanged on a folder that held only links to those two files.

Worst slack of each class of path with sign-off's parasitics, in ps, as in
"Release 1.0", section "H5. Estimates marked". The macro figures rest on the
typical views derated by 10% and are estimates:

=====  ======  ===========  ==============  ==========  ==========  =============  =========
mode   corner  setup macro  setup register  setup port  hold macro  hold register  hold port
=====  ======  ===========  ==============  ==========  ==========  =============  =========
func   SS      +497.2       +77.7           +76.1       +50.0       +16.2          +13.2
func   FF      +706.8       +251.2          +197.6      +3.0        +1.0           +1.8
shift  SS      +9,128.7     +4,622.5        +6,550.1    +50.0       +16.2          +13.2
shift  FF      +9,495.6     +4,751.4        +6,969.6    +3.0        +1.0           +1.8
bist   SS      +314.7       +77.7           +76.1       +50.0       +16.2          +13.2
bist   FF      +593.2       +251.2          +197.6      +3.0        +1.0           +1.8
=====  ======  ===========  ==============  ==========  ==========  =============  =========

Each class's worst path was checked to be of its class, and the worst
class equals the design's worst. With sign-off's parasitics every worst
slack lies within 0.45 ps of the figure that sign-off recorded (func SS
setup +76.08 ps against +75.79 ps). The flow's extraction reads it 3.5 ps
lower (+72.32 ps).

Against release 1.0, with 1.0 from the same target on the release layout
(*flow* marks the flow's extraction, the rest use sign-off's):

==========================================  ==============  ==============
figure                                      1.0             1.1
==========================================  ==============  ==============
macro paths, setup, func SS                 +495.7 ps       +497.2 ps
macro paths, setup, bist SS                 +319.8 ps       +314.7 ps
macro paths, hold, func FF                  +3.8 ps         +3.0 ps
macro paths, hold, func FF (flow)           +1.1 ps         +0.4 ps
register paths, setup, func SS              +79.6 ps        +77.7 ps
port paths, setup, shift SS                 +6,603.6 ps     +6,550.1 ps
registers' mean clock arrival, SS (flow)    344.9 ps        345.1 ps
macro lead, SS (flow)                       +47.4 to +69.4  +46.4 to +68.9
macro lead mean and spread, SS (flow)       +57.1, 21.9 ps  +56.1, 22.5 ps
macro lead, FF (flow)                       +24.1 to +39.9  +23.6 to +39.7
``rx_data[15]`` hold, FF (flow)             +13.4 ps        +8.8 ps
``rx_ready`` hold, FF (flow)                +54.8 ps        +48.8 ps
==========================================  ==============  ==============

The ten worst func setup endpoints at SS (flow) are those of 1.0, with the
same cells, the same thresholds and the same wire. Their slacks moved by
-1.6 to +1.1 ps, and the worst is still the sequencer to engine lane 2
(``upper_2[17]``, +72.3 ps against +73.4 ps).

The macro clock branch has the same buffers and wire as in 1.0, but every
macro pin's clock arrives 0.7 to 1.8 ps later at SS and 0.2 to 1.3 ps later
at FF. The branch's 134.5 um net ``clknet_1_0_0_macro_clock_net`` gained
1.1 fF (21.1 to 22.2 fF in the flow's SPEF) from the ECO's wires routed
beside it. The later clocks take up to 1.2 ps off hold into the macros at
FF. The tightest is now ``g_seam[0]`` even ``wd_in[6]`` at +0.4 ps (flow),
the block's worst hold on that extraction. With sign-off's parasitics the
block's worst hold is still the blend lane path, at +1.03 ps.

The spare flops load the register tree's leaves. ``clknet_leaf_107_clk``
took the eight flops of four spare groups, and its fanout went from 17 to 25
and its load from 14.4 to 32.9 fF. The clock of
``g_seam[4].u_slice/test_data_q`` on that leaf now arrives 9.5 ps later at
SS, and the slower edge adds 5.2 ps of clock-to-output. Its path to the
``g_seam[4]`` reference macro became bist's worst into a macro (+305.6 ps,
flow), 14.1 ps worse than the same path in 1.0. ``rx_data[15]`` lost 4.6 ps
of hold at FF the same way, since its register hangs on
``clknet_leaf_56_clk``, which took the flops of spare groups 0 and 2.

``rx_ready`` lost 6 ps of both setup and hold at FF for another reason. The
port budgets count from the registers' mean clock arrival through a
reference register, and with the mean 0.1 ps later the timer now reports
``g_seam[3].u_slice/ref_q[87]`` there instead of
``u_engine/u_gather/u_above/pixels_q[406]``. It shares less clock path with
``rx_ready_q``, so the reconvergence pessimism removed falls from 15.0 to
8.3 ps. The worst shift path from a port (+6.55 ns) now ends at the enable
of ``u_regs/g_seam[0].u_displacement_gate`` instead of
``g_seam[3].u_slice/bist_fail[0]``, both from ``rst_n``. We did not trace it
further, since it keeps 6.5 ns.

What failed or went unchecked
-----------------------------

* The first release command gave every check of the hold configuration
  ``--release`` and ``--record`` at once, and the sign-off command refused
  it (``SIGNOFF ERROR: CI and releases compare figures with the record;
  write it in a run of your own``). The record of 1.1 was therefore written
  by a run of its own (above), committed, and the release run of the hold
  configuration made after it in the same clone and build folder.
* ``nets_rerouted`` is 1,410 against the 1,419 of the goal. The ECO destroys
  the wires of 1,198 nets; the detailed router reroutes about 210 more
  beside them, which the ECO does not control.
* The spare flops bring the worst clock slew at TT to 55.6 ps at
  ``spare_12_flop1`` (limit 60 ps, 1.0: 28.2 ps). Each hangs on a
  free-running leaf beside two chain flops, up to 48 um from them.
* The sampled bit drives only the select and the two enables in the RTL, but
  the netlist's cones of the 60 loop registers are copied whole (181 gates),
  since synthesis merged that select into the seam decode and the solver
  count. No smaller rectification was tried.
* The spare stage's checks on chain lengths and on moved cells were seen to
  fail on a bad input only after the release, when ``make
  check-spares-stage-bad`` gained those two cases (a 1.0 cell left unplaced
  off the grid, and 100 flops of chain 5 stitched into chain 6); its check
  on a flop left off every chain had been seen to fail before.
* ``make closure-timing`` ran on the 1.1 layout after the release (section
  "Closure timing of the 1.1 layout" above).
* Sign-off's DRC ran on its draw of 116 of the 578 windows in the release
  run, and a second draw after it (``signoff run
  signoff/seam_aligner_hold.toml --only drc --seed 2``, 21 minutes on
  ``-j 8``) found no judged marker in 115 more. The two together saw about
  182 windows, 31% of the die, and 39 of the 78 windows that hold a cell of
  the ECO (by the project's own mapping of window centres to the grid of
  578). The rest has not been checked on the 1.1 layout.
* Every estimate of 1.0 holds for 1.1: macro timing, power and IR drop rest
  on the abstract fakeram views.
