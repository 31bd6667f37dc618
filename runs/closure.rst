Closure at the fixed outline
============================

The fourth sign-off run (``signoff_4.rst``) passed on a core that the flow
still sized from the netlist, 322.65 x 161.46 um at 54.7%. The outline is now
the specification's, fixed at RTL freeze: a core of 327.78 x 163.89 um in a
die of 332.10 x 168.21 um (55,862 um2), which the limits hold as a goal on
``die_area_um2`` of 55,800 to 55,930 um2. This record takes the items of that
closure one by one, C1 to C6, each with its cause, its fix and a figure
before and after.

"Before" is the fourth run's layout (commit ``254f2e8``). "After" is the
layout that ``make final`` builds at commit ``7452b5d`` from an empty build
folder (4 minutes 35 s on 8 threads, views included), signed off in the fifth
run below. Slacks marked *flow* come from ``make closure-timing`` on the
flow's own extraction, which reads setup at SS up to 8 ps worse than
sign-off's; all others are sign-off's. Trial layouts named here (c1 to c7,
eco2) were built from the same synthesized netlist in scratch folders and are
not kept.

The run
-------

This is the fifth complete sign-off run. ``make signoff
SIGNOFF_ARGS="--record --out build/signoff/closure"`` at ``7452b5d``: the
project's checks on the routed block took a minute and the sign-off run 49
minutes with ``-j 8``, beside a CI run on 6 threads, which passed in 23
minutes. Verdict::

    SIGNOFF PASS seam_aligner: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Lines of the report::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 608 s
    PASS  lvs          7 of 7 items passed, 695 s
    PASS  slack        54 of 54 items passed, 1594 s
      setup/func/SS | 0.076084 ns (at least 0), rx_valid to u_receiver/in_valid_q$_SDFF_PP0_/D
      hold/func/FF | 0.001053 ns (at least 0), u_blend/g_lane[3].reference_q[8]$_DFF_P_/QN
                     to u_blend/g_lane[3].product_reference_q[8]$_DFF_P_/D
    PASS  ir           2 of 2 items passed, 2107 s
      drop/VSS | 2.705 % (at most 3), 18.9 mV at g_seam[3].u_slice/u_pyr/u_macro
    PASS  clocks       24 of 24 items passed, 2484 s
    PASS  drc          3 of 3 items passed, 2844 s
      note: the deck ran on 116 of the die's 578 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
      die_area_um2/min | 55863 (at least 55800)

The ``rebuilt`` check passed on the seven files of ``handoff/`` and the goal
on ``die_area_um2`` with 55,863 um2. ``runs/signoff.csv`` holds the figures
that this run recorded. The read-back of the plain SDCs against this run is
in the release record (``release_1.0.rst``).

Before and after
----------------

=========================  =========================  ====================================
figure                     fourth run (254f2e8)       fifth run (7452b5d)
=========================  =========================  ====================================
core                       322.65 x 161.46 um         327.78 x 163.89 um
die area                   54,205 um2                 55,863 um2
utilization                54.7%                      53.0%
placed cells (routed)      65,763                     64,561
cell area                  10,703 um2                 10,664 um2
hold delay cells           2,397, 150.2 um2           707, 58.3 um2
SLVT share                 5.2%                       12.1%
setup, func, SS / TT / FF  +37.4 / +159.8 / +197.7    +76.1 / +154.4 / +197.6 ps
hold, SS / TT / FF         +25.9 / +15.6 / +7.2       +12.9 / +6.7 / +1.1 ps
setup, shift, SS           +4,645 ps                  +4,623 ps
clock insertion, SS        338 ps                     350 ps (mean of the registers)
clock skew                 46.2 ps                    44.9 ps
port registers             19.2 ps from the mean      14.7 ps from the mean
macro lead, SS (midway)    +29.2 to +134.1 ps         +47.4 to +69.4 ps
signal and clock wire      642,245 um                 650,559 um
vias                       690,032                    691,616
power, workload at TT      134.4 mW                   134.3 mW (estimate)
  of it in the macros      113.9 mW                   113.9 mW (estimate)
leakage                    2.69 mW                    2.72 mW
IR drop, VDD / VSS         2.52% / 2.63%              2.58% / 2.71% (estimate)
DRC                        0 judged, 113 of 561       0 judged, 116 of 578 windows
LVS                        0 shorts, 0 opens          0 shorts, 0 of 70,973 nets open
=========================  =========================  ====================================

The worst setup path is now the ``rx_valid`` input to ``u_receiver/in_valid_q``
(+76.1 ps), and the worst hold the blend unit's ``reference_q[8]`` to
``product_reference_q[8]`` at FF (+1.1 ps). Hold is repaired to its margin
and no further, so the fast corner ends within 2 ps of zero, with the 8 ps of
hold uncertainty of the constraints inside that figure.

C1. The outline as a fixed floorplan
------------------------------------

``flow/seam_aligner/floorplan.tcl`` now states the core as 327.78 x
163.89 um (6,070 sites by 607 rows) and the die with the 2.16 um margin,
from the specification's Floorplan section. It still measures what it
places, with every flip-flop counted as its scan twin, and stops when cells,
taps and macros would fill more than 60% of the core. At the floorplan the
block takes 51.4% (9,804 um2 of cells, 226 of taps, 17,556 of macros). The
macro band and the pyramid row are placed by the same queries, centred in
the wider core, and the pins keep their edges.

``scripts/check_floorplan.tcl`` reports utilization and aspect ratio and
fails outside 53 +/- 2% or 1.9 to 2.1. It runs on the placed block in CI and
on the routed block before sign-off, where fill and decap cells are left
out. On the routed block it also follows the chains through the inverter
pairs that timing repair puts on a flop's output. Two bad cases were added,
each seen to fail with its own message (``tests/cases/floorplan_utilization``:
``utilisation 9.7% is outside 53 +- 2%``; ``tests/cases/floorplan_aspect``:
``aspect ratio 2.30 is outside 1.9 to 2.1``). ``signoff/seam_aligner.sources.toml``
was generated again for the new die with ``make power-sources``.

======================  =================================  =================================
figure                  before                             after
======================  =================================  =================================
core                    322.65 x 161.46 um, from netlist   327.78 x 163.89 um, fixed
die                     326.97 x 165.78 um                 332.10 x 168.21 um, 55,862 um2
utilization, placed     -                                  52.1% (floorplan check, 4_scan)
utilization, routed     54.7%                              53.0% (floorplan check, 10_final)
aspect ratio            2.00                               2.00
======================  =================================  =================================

C2. Worst setup path
--------------------

The blend unit's error sum, ``u_blend/g_lane[1].error_q[1]`` to
``u_blend/error_lanes_q[13]``, had +112.2 ps in the third layout and
+29.4 ps in the fourth (flow; sign-off +37.4 ps). In the third run the worst
path was a receiver input at +71.8 ps (flow; sign-off +73.5 ps), not this
one. We compared the path in both layouts with ``make closure-timing``. It
has the same instances, the same depth (21 cells, 20 of them full adders or
their inverters) and the same wire (38.6 against 38.8 um). Its registers sit
in the same places, and the clocks differ by under 3 ps. What differs is the
threshold voltage: 17 of the 21 cells were SLVT in the third layout and 6 in
the fourth, and the cell delay rose from 694.7 to 775.4 ps, 80.7 of the
82.9 ps lost. The ten worst paths of the fourth layout show the same, with 4
of their 114 full adders in SLVT against 73 of 112 in the third.

The cause is the setup repair, not the arithmetic. The repair aimed at zero
slack, so a path's cells were swapped to SLVT only if the path dipped below
zero at some earlier estimate. The 20-adder sum ends near +30 ps in LVT and
near +110 ps in SLVT, and which one a layout got was chance. The RTL was not
changed. The last setup repair, on global routes, now aims at +50 ps
(``repair_timing -setup -setup_margin 50`` in
``flow/stages/7_global_route.tcl``), so that every path within 50 ps is
repaired in every run. The cost is SLVT cells: 12.1% of the cells against
5.2% (limit 25%), and leakage (table above).

The ten worst func setup endpoints at SS (flow), after, with the same
endpoints before:

====  ==================================================  ======================================  ======  ======  =====  ========
rank  endpoint                                            units                                   after   before  depth  SLVT
====  ==================================================  ======================================  ======  ======  =====  ========
1     ``u_engine/g_lane[2].u_lane/upper_2[17]``           sequencer to engine lane 2              +73.4   +40.0   21     10 of 21
2     ``u_receiver/in_valid_q``                           port ``rx_valid`` to receiver           +77.9   +92.8   2      0 of 2
3     ``u_engine/u_solver/ee_q3[30]``                     solver                                  +80.9   +65.8   24     12 of 24
4     ``u_engine/g_lane[2].u_lane/upper_2[16]``           sequencer to engine lane 2              +83.1   +55.9   20     10 of 20
5     ``u_receiver/in_data_q[36]``                        port ``rx_data[36]`` to receiver        +84.6   +115.1  3      0 of 3
6     ``u_receiver/in_data_q[37]``                        port ``rx_data[37]`` to receiver        +84.9   +101.2  3      0 of 3
7     ``u_receiver/in_data_q[12]``                        port ``rx_data[12]`` to receiver        +86.0   +98.1   3      0 of 3
8     ``u_engine/u_solver/r1_q6[8]``                      solver                                  +86.5   +77.7   24     11 of 24
9     ``u_engine/g_lane[3].u_lane/vertical_2[18]``        sequencer to engine lane 3              +86.6   +74.4   22     13 of 22
10    ``u_receiver/in_data_q[27]``                        port ``rx_data[27]`` to receiver        +87.1   +119.8  3      0 of 3
====  ==================================================  ======================================  ======  ======  =====  ========

Before, the ten worst were the error sum (+29.4), four feather products of
the blend lanes (+35.8 to +38.9), an engine lane (+37.8) and three
accumulator sums (+38.1 to +39.3), all in LVT. After, the error sum has
+109.3 ps (flow) and is no longer among them. The receiver inputs lost 12 to
33 ps because their hold cells moved (C4 and C5).

C3. Macro clock branch
----------------------

The 20 macro clock pins led the registers' mean by +29 to +134 ps at SS.
Each macro had tapped the register tree net near it whose arrival was
closest to the aim, and the nets near a macro seldom arrive at the right
time: two seam-3 banks hung on a level-2 trunk net 115 um away and led by
130 ps. The aim itself compared the macro's late arrival with the registers'
midway mean, which put about 14 ps of lead on top. Tapping the tree with
delay buffers to fit (trial c3) brought the spread down to 21 ps, but the
feeds loaded the trunk nets: the registers' mean arrival rose by 20 ps and
setup at SS fell from +71.1 to +29.4 ps (flow) in that trial.

The macros now have a tree of their own (``flow/seam_aligner/clock.tcl``):
the builder makes it for the 20 pins (at most 30 ps of skew, slews aimed at
40 ps, two pins to a cluster), rooted beside the root buffer of ``clk`` and
fed from the clock port through a chain of delay buffers. A few passes of
placement estimates set the chain's length so that the pins' mean arrival,
midway between early and late as the registers' mean is, leads by 50 ps.
Routing took the branch 9 to 14 ps further ahead in trial layouts (c5, c6),
so 50 at placement lands near 60 once routed. The register tree is not
touched. In this layout the chain holds one buffer.

Arrival of each macro pin at SS and FF, midway, and its lead on the
registers' mean (344.9 ps at SS, 207.3 ps at FF), with the worst setup slack
in and out of the macro at SS and hold into it at FF, in ps (flow; macro
timing is an estimate):

=========================  ==========  =======  ==========  =======  ========  =========  =======
macro                      SS arrival  SS lead  FF arrival  FF lead  setup in  setup out  hold in
=========================  ==========  =======  ==========  =======  ========  =========  =======
``g_seam[0]`` ref          289.0       +55.9    177.8       +29.5    +615.9    +713.6     +1.6
``g_seam[0]`` even         291.4       +53.6    180.6       +26.7    +570.9    +700.7     +1.5
``g_seam[0]`` odd          285.3       +59.7    177.6       +29.8    +497.3    +719.6     +3.2
``g_seam[0]`` pyr          288.8       +56.1    176.9       +30.5    +599.7    +730.3     +5.0
``g_seam[1]`` ref          287.9       +57.0    176.6       +30.7    +519.7    +709.0     +1.7
``g_seam[1]`` even         290.8       +54.2    180.2       +27.2    +528.0    +720.8     +4.4
``g_seam[1]`` odd          282.0       +62.9    175.1       +32.2    +602.1    +724.8     +6.3
``g_seam[1]`` pyr          288.3       +56.6    176.4       +31.0    +601.7    +723.8     +6.3
``g_seam[2]`` ref          294.3       +50.6    179.2       +28.1    +512.5    +718.7     +7.1
``g_seam[2]`` even         297.5       +47.4    183.2       +24.1    +503.9    +712.4     +7.0
``g_seam[2]`` odd          277.0       +68.0    172.0       +35.3    +580.7    +730.1     +10.5
``g_seam[2]`` pyr          292.5       +52.4    178.9       +28.5    +584.0    +708.4     +3.2
``g_seam[3]`` ref          287.0       +57.9    174.1       +33.2    +599.4    +712.1     +5.0
``g_seam[3]`` even         290.3       +54.7    177.9       +29.5    +587.4    +718.0     +8.5
``g_seam[3]`` odd          275.6       +69.4    167.4       +39.9    +542.5    +737.7     +13.4
``g_seam[3]`` pyr          292.7       +52.3    179.0       +28.3    +593.9    +706.6     +2.4
``g_seam[4]`` ref          286.2       +58.7    173.2       +34.2    +541.9    +715.0     +2.6
``g_seam[4]`` even         288.4       +56.5    176.0       +31.4    +564.3    +705.7     +1.1
``g_seam[4]`` odd          282.5       +62.4    172.0       +35.3    +573.2    +724.7     +3.1
``g_seam[4]`` pyr          289.4       +55.5    173.4       +33.9    +595.2    +709.9     +1.5
=========================  ==========  =======  ==========  =======  ========  =========  =======

================  ==============================  ==============================
lead              before                          after
================  ==============================  ==============================
SS                +29.2 to +134.1, mean +66.4     +47.4 to +69.4, mean +57.1
FF                +21.0 to +79.4, mean +40.5      +24.1 to +39.9, mean +31.0
spread, SS / FF   104.9 / 58.4 ps                 21.9 / 15.8 ps
================  ==============================  ==============================

Every macro is within 60 +/- 20 ps at SS. The odd banks lead most (+59.7 to
+69.4), since each sits at the far end of its cluster's wire. At FF the
lead is about half, because the cells speed up more than the wires.

C4. Hold delay cells
--------------------

``make closure-hold`` traces every hold cell to the ends it delays and the
worst min path through it, and times each end again with the cells taken
out. In the fourth layout 1,974 of the 2,397 cells (120 of 150 um2) sat on
paths that would meet hold without any of them. Four causes stood out:

* Hold was repaired three times, after the tree and twice on global routes,
  and each repair kept its cells. At a margin of 0 or more the repair also
  pads every end that meets the margin narrowly: on the global routes of
  trial c5 it took 2,327 cells for 406 failing ends.
* The setup repair before the tree also repaired hold at the macro inputs,
  against ideal clocks and the macros' 50 ps hold time (73 cells).
* The macro read data class (220 cells) was padding of ends that met, from
  the repairs on global routes, and macros clocked 130 ps early set the
  need at the macro inputs.
* Scan chains, regrouped by leaf, visited the leaves in the order in which
  the location stitching first reached them.

The fixes: hold is repaired once, on global routes, in each mode, to 2 ps,
without padding ends that meet that margin (``repair_hold`` in
``tools/hooks.tcl``, since that switch is the layout tool's own). The hold
cells of the early setup repair are removed again. A hold ECO stage
(``flow/stages/9_hold_eco.tcl``) times the routed block on extracted wires
and mends the ends under 1 ps (40 cells here), with only the new cells
legalized and routed. The macro branch (C3) evens out the macro clocks. The
chains visit the leaves in the order of the tree, so that neighbours share
as much clock path as they can (1,048 hops between leaves, from 1,092).

==========================  =================  =================
class                       before, cells/um2  after, cells/um2
==========================  =================  =================
functional, ``u_engine``    651 / 39.41        9 / 0.63
scan hops between leaves    604 / 37.30        11 / 0.73
macro inputs                388 / 25.50        427 / 35.24
macro read data             220 / 12.83        0 / 0
functional, ``u_blend``     215 / 12.54        120 / 10.34
port registers              186 / 13.68        135 / 11.10
functional, ``u_receiver``  112 / 7.74         0 / 0
functional, other units     21 / 1.22          5 / 0.29
total                       2,397 / 150.22     707 / 58.32
==========================  =================  =================

The macro inputs are now the largest class and grew by 39 cells. On the
global routes, where they were repaired, the macro branch's long wires are
estimated slower than they route, so the macro clocks look later there and
the inputs look shorter of hold. Routed, those paths keep a median of
46.5 ps with their cells and 4.9 ps without, and 317 of the 427 cells would
not be needed. We left that for a later round, since mending it means timing
the macro branch at global routing as it routes. The port registers need
their cells (-26.7 ps median without): their budget's ``-min 0`` counts from
the reference register's early arrival against the capture register's late
one.

C5. Receiver first stage
------------------------

Requirement 10 names the 350 ps left to the receiver's first stage as a risk.
The 55 port paths, at SS and FF in func (flow), and the distance from each
pin to its register:

=============  =====  ========  ========  =======  =======  ===========  ===========
group          ports  setup SS  setup FF  hold SS  hold FF  farthest um  before um
=============  =====  ========  ========  =======  =======  ===========  ===========
``rx_valid``   1      +77.9     +199.0    +63.5    +25.4    91.8         86.3
``rx_data``    48     +84.6     +196.6    +38.0    +13.4    96.0         76.4
``rx_seam``    3      +90.9     +203.2    +65.8    +24.4    20.5         12.7
``rx_side``    1      +94.8     +205.6    +63.3    +23.3    15.9         13.7
``rx_last``    1      +94.0     +205.0    +64.4    +23.8    17.0         12.5
``rx_ready``   1      +115.7    +213.6    +91.5    +54.8    92.0         88.0
=============  =====  ========  ========  =======  =======  ===========  ===========

Before, the worst was +89.4 ps at SS (``rx_data[21]``). 46 of the 55
registers lie within 21 um of their pins. ``in_valid_q`` and ``rx_ready_q``
sit about 90 um in, beside the receiver's control logic, as they did before
the outline changed (86 and 88 um), and seven data registers 56 to 96 um in (``rx_data[12]``, ``[15]``,
``[24]``, ``[26]``, ``[27]``, ``[36]`` and ``[37]``).
We tried holding all 55 in a 20 um strip at the west edge (trial c4, an
inclusive region over the pin band). Setup at SS fell to +51.8 ps, since the
short pin wires then needed hold delay cells that cost more setup than the
wire had. The region was dropped, and the first stage keeps over 77 ps of
its 350 ps at SS.

C6. Congestion and wire
-----------------------

Global routing of the block, from ``make closure-hold`` (gcell usage over
the adjusted capacity; the picture is ``doc/images/congestion.png``):

=====  ==========  =======  ===========
layer  direction   usage %  gcells over
=====  ==========  =======  ===========
M2     horizontal  68.5     1
M3     vertical    60.7     0
M4     horizontal  62.6     9
M5     vertical    42.6     0
M6     horizontal  55.0     36
M7     vertical    44.6     0
=====  ==========  =======  ===========

The north channels are 41 to 60% full on every layer and have no gcell
over. Of the 46 gcells over (each by one track), 40 lie around the pyramid
row, 36 of them in one window at x 100.9 to 103.7 um, y 0 to 14.2 um, the
west edge of the seam-0 pyramid bank, on M6, the only horizontal layer left
free over the macros, and on M2 and M4 beside it. The other 6 are in the
core logic band. The detailed router ended with no violation, so we left
the window as it is.

Routed signal wire by layer, clock nets apart (``scripts/wire_by_layer.py``
on the final DEF):

=====  =========  ========  =========  =========
layer  signal um  clock um  before um  vias
=====  =========  ========  =========  =========
M2     78,829     3,181     81,795     V1 216,455
M3     142,578    5,539     147,857    V2 286,199
M4     122,314    4,412     122,912    V3 96,287
M5     92,744     4,004     98,842     V4 51,684
M6     134,323    9,918     138,578    V5 25,217
M7     40,160     12,557    52,261     V6 15,774
total  610,948    39,611    642,245    691,616
=====  =========  ========  =========  =========

The "before" column is signal and clock wire together.

Left open
---------

* The macro inputs' hold cells, as above.
* The odd banks lead by up to +69.4 ps, inside the window but at its upper
  half.
* Hold at FF has under 2 ps at its worst (flow), by design, with 8 ps of
  uncertainty in the constraints.
* Sign-off's DRC ran on 116 of the die's 578 windows (a new draw for the new
  die), not on the whole die; 61,387 markers in 14 rules that stock blocks
  break too are not judged.
