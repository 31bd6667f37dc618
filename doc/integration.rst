Integration notes
=================

``seam_aligner`` is a hard block of 332.10 x 168.21 um, routed on M2 to M7
with its own supply mesh on M8 and M9, and run from two clocks, ``clk`` at
1.0 GHz and ``pclk`` at 200 MHz. This note gives what the chip top must
provide around it. The figures come from the release run, whose record is
``runs/release_1.0.rst``, or from the view or report file named beside
them. Figures that rest on the macros' abstract views are marked as
estimates. The fakeram models have a typical timing view only, derated by
10%, abstract power and no layout inside.

Views
-----

``make views`` writes the hand-off views into ``build/seam_aligner/views``.
The small ones are also kept in ``handoff/``, whose README says how each is
written and checked.

======================================  ==========================================================
file                                    contents
======================================  ==========================================================
``seam_aligner.lef``                    abstract with size, pins, supply straps and obstructions
``seam_aligner_{SS,TT,FF}.lib``         timing model per corner, with the clock insertion
``seam_aligner_{func,shift,bist}.sdc``  plain constraints of each mode, in ps and fF
``seam_aligner.gds``                    layout for the merge, in which the macros are empty cells
``seam_aligner.def``                    routed layout
``seam_aligner.v``                      routed netlist
``seam_aligner.spef``                   parasitics of the routed block (the flow's extraction)
======================================  ==========================================================

The timing models leave out exceptions that end inside the block, so
``rst_n`` and ``presetn`` carry ordinary setup and hold checks that are
tighter than the SDC. The macro paths in them are estimates at SS and FF.
The models use the flow's extraction, which reads the setup slack at SS up
to 8 ps lower than sign-off's own.

Clocks
------

``clk`` and ``pclk`` are independent and may come from unrelated sources.
Both enter on the south edge. The port budgets of the block count from the
mean arrival of each clock at its registers, so the top must clock its own
registers on the block's links at that mean. In practice the top delivers
the clock to the block's pin earlier than to its own interface registers by
the mean insertion below.

Clock arrival at the block's registers, midway between early and late, in
ps. It is measured with the release layout, the flow's parasitics (those of
the views) and the func constraints, one corner a session. The mean is the
one that the budgets use, as the header of ``seam_aligner_func.sdc``
states.

=====  ======  =========  =====  =====  =====
clock  corner  registers  mean   min    max
=====  ======  =========  =====  =====  =====
clk    SS      14,156     344.8  326.3  368.0
clk    FF      14,156     207.3  195.0  224.2
pclk   SS      116        118.0  116.0  120.0
pclk   FF      116        68.1   67.4   68.9
=====  ======  =========  =====  =====  =====

The 20 macro clock pins hang on a branch of their own, fed from the ``clk``
pin through a delay buffer. The branch leads the registers' mean by
+57.1 ps at SS (+47.4 to +69.4 over the macros) and +31.0 ps at FF (+24.1
to +39.9), an estimate (``runs/closure.rst``, C3).

The register figures count from a clock edge at the input of the BUFx2 that
the SDC puts at every input (``set_driving_cell``). With an ideal edge at
the pin they are about 25 ps lower at SS and 11 ps lower at FF. Sign-off's
own extraction puts the means a few ps off these in the release run
(``clk`` 349.5 ps at SS and 211.7 ps at FF, ``pclk`` 117.0 and 67.7 ps). In
scan shift both clocks come from the tester at 100 MHz. The trees are the
same, and so is the insertion.

The Liberty views carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, tables over the
transition at the pin. They are nominal, with no derate and no driver at
the pin. The min arc of ``clk`` is set by the earliest macro clock pin and
the max arc by the latest register, so the two bound the whole tree and
their midpoint is not the mean that the budgets count from:

=====  ======  ====================================  ==================================
clock  corner  min arc, 0 to 160 ps transition (ps)  max arc, 0 to 160 ps transition (ps)
=====  ======  ====================================  ==================================
clk    SS      245.9 to 269.7                        348.4 to 374.0
clk    FF      154.0 to 165.7                        217.2 to 230.2
pclk   SS      87.5 to 113.1                         97.0 to 122.5
pclk   FF      54.5 to 68.1                          59.4 to 72.4
=====  ======  ====================================  ==================================

A top timer times the ports by the setup, hold and clock-to-output arcs of
the view, which hold the insertion already, so the link paths come out
right wherever the top's tree puts the clock. The clock tree path arcs
serve the top's tree builder. One that takes a macro's insertion from
Liberty balances against the arcs, not against the mean.
The top should therefore give the ``clk`` and ``pclk`` pins of the block the
mean insertion of the table above as their sink delay, and then check the
links by timing them with the views.

Port budgets
------------

Every functional output of the block comes from a register, and every
functional input goes into a register first (:doc:`interface`, Ports). The
plain SDCs give each port delay against a ``-reference_pin``, a register
clock pin that stands for the registers' mean. The pins and their arrival
midway between early and late are given in the header of
``seam_aligner_func.sdc``, and the shift and bist SDCs name the same pins.
The early and late arrivals beside them were measured with the plain func
SDC on the release layout, in ps:

=====  ==========================================  ==========================  ==========================
clock  reference pin                               SS, midway (early to late)  FF, midway (early to late)
=====  ==========================================  ==========================  ==========================
clk    ``u_builder/row_q[194]$_DFF_P_/CLK``        344.8 (318.0 to 371.7)      207.3 (192.4 to 222.2)
pclk   ``u_apb/request_wdata_q[30]$_DFF_P_/CLK``   118.0 (108.0 to 128.1)      68.1 (62.7 to 73.5)
=====  ==========================================  ==========================  ==========================

Each budget is the part of the period that lies outside the block. The
timer counts a maximum delay from the late arrival at the reference pin and
a minimum delay from the early one. For example, ``rx_data`` must be stable
at the pin 650 ps after the late arrival, which at SS is 1,021.7 ps after
the clock edge at the input of the driver that the SDC puts on ``clk``. The
minimum delay is 0 on every port, so an input must hold until the early
arrival at the reference pin, and an output may change from then on.

====================================================  ======  =====  ============  ============
ports                                                 edge    clock  max, func     max, shift
                                                                     and bist
====================================================  ======  =====  ============  ============
sensor receiver (``rx_*``)                            west    clk    650 ps        2,500 ps
ISP links (``isp_*``)                                 east    clk    450 ps        2,500 ps
APB (``psel`` to ``pslverr``)                         south   pclk   2,500 ps      2,500 ps
BIST pins (``bist_start``, ``bist_done``,             south   pclk   2,500 ps      2,500 ps
``bist_fail``)
``test_mode``, ``scan_en``, ``scan_in``,              south   clk    2,500 ps      2,500 ps
``scan_out[6:0]``
``scan_out[7]``                                       south   pclk   2,500 ps      2,500 ps
``rst_n``, ``presetn``                                south   each   0 ps          2,500 ps
====================================================  ======  =====  ============  ============

In func and bist each reset pin reaches only the first stage of its
synchronizer, with a 1 ns maximum delay that ignores clock latency and no
hold check. In shift the tester drives the internal resets from the pins,
so they are timed like the scan inputs. Every input is driven by a BUFx2
and every output loaded with 10 fF in the SDC. The block was signed off with
30 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and
wires (10% on the macros).

The receiver sits next to the sensor pads and the top adds no retiming flops
between it and the block, because the sensor fixes the line-sync latency.

Pins
----

All signal pins are rectangles 0.024 um wide and 0.084 um deep on the die
edge, on M4 at the west and east edges and on M5 at the south edge. The
north edge has no pins. Positions are pin centres in um, along the edge from the die's
south-west corner. The pin placer does not keep bus order, so each bus is
listed with its bits in the order in which they follow each other along the
edge. Where the spans of two rows overlap, their pins interleave, and the
LEF gives every pin's exact place.

West edge, M4, the sensor receiver (55 pins):

=================  ===  ==================  =============================================================
signal             dir  y (um)              bit order along the edge, south to north
=================  ===  ==================  =============================================================
``rx_ready``       out  69.228
``rx_valid``       in   69.804
``rx_side``        in   71.244
``rx_last``        in   71.340
``rx_seam[2:0]``   in   71.436 to 71.916    2, 0, 1
``rx_data[47:0]``  in   72.876 to 77.868    5, 11, 4, 29, 6, 31, 30, 35, 17, 34, 7, 21, 22, 40, 9, 8,
                                            19, 10, 33, 41, 43, 46, 47, 28, 23, 18, 2, 20, 45, 44, 42, 1,
                                            16, 3, 0, 39, 32, 38, 37, 36, 27, 26, 25, 24, 15, 14, 13, 12
=================  ===  ==================  =============================================================

East edge, M4, the ISP links (123 pins):

==========================  ===  ==================  ============================================================
signal                      dir  y (um)              bit order along the edge, south to north
==========================  ===  ==================  ============================================================
``isp_record_data[63:0]``   out  46.476 to 61.644    17, 16, 19, 21, 27, 29, 25, 18, 26, 31, 30, 56, 55, 28, 23, 20,
                                                     53, 50, 48, 59, 61, 57, 24, 0, 22, 49, 52, 1, 51, 8, 58, 63,
                                                     54, 12, 60, 5, 62, 9, 11, 7, 4, 2, 32, 14, 10, 3, 6, 15,
                                                     13, 34, 44, 33, 40, 43, 38, 36, 42, 39, 47, 41, 45, 46, 35, 37
``isp_strip_last``          out  54.156
``isp_record_ready``        in   56.652
``isp_strip_valid``         out  56.748
``isp_record_valid``        out  56.940
``isp_strip_ready``         in   57.036
``isp_record_seam[2:0]``    out  57.612 to 57.900    0, 2, 1
``isp_strip_seam[2:0]``     out  59.148 to 59.820    1, 0, 2
``isp_strip_data[47:0]``    out  61.452 to 77.484    10, 31, 34, 6, 35, 33, 5, 1, 7, 2, 9, 8, 11, 3, 0, 4,
                                                     29, 26, 24, 25, 27, 20, 30, 42, 32, 28, 36, 13, 12, 21, 19, 14,
                                                     16, 23, 44, 18, 22, 15, 17, 47, 40, 43, 46, 41, 38, 45, 37, 39
==========================  ===  ==================  ============================================================

South edge, M5, clocks, resets, APB and test pins (125 pins):

=====================  ===  ====================  ====================================================================
signal                 dir  x (um)                bit order along the edge, west to east
=====================  ===  ====================  ====================================================================
``clk``                in   235.596
``scan_en``            in   235.692
``scan_in[4:0]``       in   235.788 to 236.172    2, 3, 4, 0, 1
``scan_out[7:0]``      out  256.236 to 257.196    0, 2, 1, 3, 7, 4, 5, 6
``bist_fail[19:0]``    out  257.004 to 259.980    2, 4, 7, 6, 5, 3, 9, 8, 10, 0, 15, 13, 11, 1, 14, 12, 19, 17, 16, 18
``pwdata[31:0]``       in   257.964 to 275.628    4, 7, 5, 9, 10, 6, 3, 0, 8, 11, 2, 19, 16, 20, 17, 18,
                                                  14, 13, 1, 12, 21, 22, 23, 15, 24, 28, 25, 30, 26, 29, 27, 31
``bist_start``         in   259.500
``prdata[31:0]``       out  260.076 to 267.756    7, 5, 6, 10, 4, 9, 13, 15, 0, 3, 2, 1, 11, 19, 12, 17,
                                                  14, 18, 8, 16, 23, 20, 21, 28, 26, 25, 27, 22, 30, 24, 31, 29
``bist_done``          out  260.460
``rst_n``              in   260.844
``pclk``               in   261.132
``paddr[11:0]``        in   261.420 to 264.588    3, 2, 4, 5, 6, 0, 1, 7, 11, 10, 8, 9
``presetn``            in   261.708
``test_mode``          in   261.804
``pwrite``             in   261.900
``psel``               in   263.052
``penable``            in   263.244
``pready``             out  263.340
``pslverr``            out  263.916
``scan_in[7:5]``       in   324.396 to 324.876    5, 6, 7
=====================  ===  ====================  ====================================================================

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south over the core from y = 2.151 to 166.059 um: 30 straps of ``VDD``
(left edges x = 6.96 to 320.16 um) and 31 of ``VSS`` (x = 4.36 to
328.36 um), each 1.6 um wide. The straps stop at the core boundary, so the
top reaches them from above through V9 and the Pad layer, as the bumps do,
and not by abutment. The mesh, from ``flow/seam_aligner/floorplan.tcl``:

=====  ==========  =========  ===========  ================================================
layer  direction   width um   pitch um     role
=====  ==========  =========  ===========  ================================================
M9     vertical    1.6        10.8         mesh and pins, 1.0 um between ``VDD`` and ``VSS``
M8     horizontal  1.6        10.8         mesh, 1.0 um between the rails
M7     vertical    0.544      21.6         from the straps up to the mesh
M6     horizontal  0.288      10.8         straps
M5     vertical    0.12       5.4          straps, and across every macro at 2.16 um to its M4 rails
M1,M2  along rows   0.018      0.27         cell rails
=====  ==========  =========  ===========  ================================================

The static IR-drop limit of 3% per rail is the block's share. The release
run judged it with the macros at their abstract power (4 mW per 256 x 128
and 2.5 mW per 256 x 64 macro) and the supply at the chip's bumps, modelled
as 16 um pads on a 50 um pitch per rail, with the ``VSS`` grid shifted half
a pitch from the ``VDD`` one along both axes
(``signoff/seam_aligner.sources.toml``, written by ``scripts/bump_sources.py``).
That places 21 bumps of each rail over the block and feeds the mesh at 99
points per rail on the M9 straps under them. The static drop measured in the
release run (figures ``ir_drop_pct`` and ``ir_drop_mv`` and the items of its
ir check) is an estimate:

=====  =====  ====  =============================================================
rail   drop   mV    worst point
=====  =====  ====  =============================================================
VDD    2.58%  18.1  ``g_seam[3].u_slice/u_pyr/u_macro`` at (190.394, 23.328) um
VSS    2.71%  18.9  ``g_seam[3].u_slice/u_pyr/u_macro`` at (190.394, 22.944) um
=====  =====  ====  =============================================================

The drop of the top's own grid and package, from its bumps to the block's
straps, adds to this. A top that feeds the block otherwise than from bumps
over it must redo the analysis.

Routing over the block
----------------------

The LEF blocks M1 to M9 over the whole outline, and the threshold layers as
well, so the top routes nothing over the block, not even on M8 and M9,
which carry the block's mesh. The block's own signals and clocks are routed
on M2 to M7 (``runs/closure.rst``, C6), and M1
carries the rails and the cells' pins.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and each belongs to
its own domain. Each is sampled by a two-flop synchronizer clocked by its
domain's clock, and every register behind it has a synchronous reset, so
the clock must run while the reset is low. Each pin must be held low for at
least four cycles of its own clock. At power-up both pins are held low
together, with both clocks running, and released together, as the
testbench does. Later, either domain may be reset alone, with the effects given in
:doc:`interface` (Resets). A reset of one domain shows at the other in
these ways:

* From the core's internal reset until 16 ``clk`` cycles after it ends, and
  for the two ``pclk`` cycles that this flag takes to cross, an access to a
  core register ends with ``pslverr = 1`` and no effect. APB-side registers
  answer normally.
* The first access after ``presetn`` has been high for two ``pclk`` edges
  completes normally.
* A core reset abandons a BIST run in progress, which then reports
  ``aborted`` with every fail flag set.

With ``test_mode = 1`` the synchronizers are bypassed and the pins drive the
internal resets directly.

Memory BIST
-----------

BIST is started by writing 1 to ``BIST_CONTROL.start`` or by a rising edge of
``bist_start``, which is sampled on ``pclk`` and must therefore stay high
over at least one rising edge of it. The block first finishes and drains the
lines it has accepted, so the sensor and ISP links see an ordinary stall.
``bist_done`` rises at the end, and ``bist_fail[19:0]`` and the registers
``BIST_STATUS`` and ``BIST_FAIL`` give the result, on ``pclk``. Bit
``4s + k`` of ``bist_fail`` flags bank ``k`` of seam ``s`` (0 reference,
1 even warp, 2 odd warp, 3 pyramid). The fail-bit table and the register map
are in :doc:`interface` (Memory BIST, Registers).

A run from idle takes 2,618 ``clk`` cycles from the register write to
``bist_done`` on the RTL (figure ``bench_bist_cycles`` of the release run).
A start by ``bist_start`` takes up to one ``pclk`` cycle more.
At gate level the release run's gate simulation ran the ``bist``,
``bist_fault`` and ``bist_traffic`` tests on the synthesized and on the
routed netlist, and each passed from three random start states and from all
ones. Its eight ``bist`` runs took 2,618 cycles as well (``FIGURE
bist_cycles`` in the run logs under ``gatesim/``).

Scan test
---------

Full scan has 8 chains of 1,784 flops each, 14,272 in all, listed in the
chain report ``6_cts_scan_chains.txt`` of the build folder
(``build/seam_aligner/6_cts_scan_chains.txt``). ``make views`` does not copy
it, so it must be taken from the build with the views. The report gives each
chain's length with its first and last flop, and the order in between
follows the scan connections of the netlist view.

=========  =======================================  ================================================================
chain      ports                                    flops
=========  =======================================  ================================================================
0 to 6     ``scan_in[k]`` to ``scan_out[k]``        1,784 on ``clk``
7          ``scan_in[7]`` to ``scan_out[7]``        1,668 on ``clk``, the lock-up latch, then 116 on ``pclk``
=========  =======================================  ================================================================

Chain 7 ends with the ``pclk`` flops, so ``scan_out[7]`` is timed on
``pclk``. The lock-up latch ``scan_lockup_7`` between its two parts is
clocked by ``clk`` and transparent while it is low, so that the ``pclk``
edge cannot race the last ``clk`` flop. In shift the tester drives both clocks
at 100 MHz with ``test_mode`` and ``scan_en`` held high for the whole shift.
Outside shift each ``scan_in`` is gated off by ``scan_en`` and each
``scan_out`` is held low. Every flop passes its QN output to the next scan
input, so the stored bit changes sense at every flop. With an even length
each chain passes ``scan_in`` to ``scan_out`` unchanged after 1,784 shift
cycles.

Release 1.1
-----------

Release 1.1 adds seam hold to the same hard block as an ECO on the routed
1.0 layout, so the die, the pins and their order, the supply and the
routing keep-out are exactly those above. What the top sees change is the
following:

=========================  ==================================================================
item                       release 1.1
=========================  ==================================================================
register map               ``SEAM_HOLD`` at 0x018 (section "Seam hold" of :doc:`interface`); in 1.0 an access there ends with ``pslverr``
``ID``                     ``0x5EA1_0110`` (1.0: ``0x5EA1_0100``), so firmware can tell the releases apart
views                      in ``handoff/1.1/``, built by ``make hold-final`` into ``build/seam_hold/views``; the LEF equals 1.0's
port budgets               the plain SDCs count from ``u_builder/row_q[37]$_DFF_P_/CLK`` for ``clk``, at 345.0 ps at SS and 207.5 ps at FF
scan chains                1,784 to 1,804 flops (the chain report ``build/seam_hold/eco_scan_chains.txt``); chains 1 and 3 have 1,793 flops and invert
spare cells                29 groups of ten cells named ``spare_<group>_<cell>``, for the next metal-only change
=========================  ==================================================================

The Liberty views of 1.1 differ from 1.0's by a fraction of a picosecond in
most arcs, and the clock insertion at the registers' mean is 349.7 ps at SS
and 211.8 ps at FF, against 349.5 ps and 211.7 ps in 1.0. A top that was
balanced to the 1.0 views needs no change of its clock tree. Every figure of
the sections above holds for 1.1 unless this table changes it; the release
run of 1.1 and its figures are in ``runs/eco_seam_hold.rst``.

A chain of odd length passes ``scan_in`` to ``scan_out`` inverted, because
every flop passes QN to the next scan input. The pattern generator reads the
lengths from the chain report of the release, which must therefore be taken
with the 1.1 views and not the 1.0 ones.

Release 1.2
-----------

Release 1.2 adds gain-only hold to the same hard block as a metal-only ECO
on the routed 1.1 layout. Every cell, the die, the pins and their order, the
supply and the routing keep-out are exactly those of 1.1, and only V1 to V4
and M2 to M5 change. What the top sees change is the following:

=========================  ==================================================================
item                       release 1.2
=========================  ==================================================================
register map               ``SEAM_HOLD`` bit 8 ``gain_only`` (section "Gain-only hold" of :doc:`interface`); bits 31:9 and 7:5 read 0
``ID``                     ``0x5EA1_0120`` (1.1: ``0x5EA1_0110``)
views                      in ``handoff/1.2/``, built by ``make gain-final`` into ``build/gain_hold/views``; the LEF holds 1.1's pins and obstructions, with the supply pins listed first
port budgets               the plain SDCs count from ``u_builder/row_q[165]$_DFF_P_/CLK`` for ``clk``, at the same arrival as 1.1's reference (345.0 ps at SS, 207.5 ps at FF)
scan chains                those of 1.1, flop for flop (``build/seam_hold/eco_scan_chains.txt``)
spare cells                11 of group 19, 20, 26 and 27 now carry logic; the rest stay free
masks                      M2, V1, V2, M3, V3, M4, V4 and M5 change (``make gds-xor`` against the 1.1 GDS); every base layer, M1 and V5 up are as in 1.1
=========================  ==================================================================

A top that holds the 1.1 views can take 1.2 by swapping the block's GDS and
views; its floorplan, supply and clock tree need no change. The register
that the port budgets count from moved to another one with the same clock
arrival, so the budgets themselves are unchanged.

Release 2.0
-----------

Release 2.0 is a new implementation of the 1.2 function with each SRAM macro
clocked through a clock gate of its own, so that a macro's clock pin toggles
only in the cycles in which the macro is enabled. It has new masks on every
layer. The die, the pins with their layers, shapes, places and bus order,
the supply pins and the routing keep-out are those of release 1.0, so a top
that holds the 1.0 (or 1.1, 1.2) views can take 2.0 by swapping the block's
GDS and views. What the top sees change is the following:

=========================  ==================================================================
item                       release 2.0
=========================  ==================================================================
register map, ``ID``       those of 1.2, ``ID`` reads ``0x5EA1_0120``
views                      in ``handoff/2.0/``, built by ``make low-power-final`` into ``build/low_power/views``
power                      83.5 mW on the workload at TT against 134.4 mW (estimate, from the macros' abstract views); the macro clock pins no longer draw power in cycles without an access
``clk`` insertion          register mean 347.1 ps at SS and 214.4 ps at FF (1.0: 344.8 and 207.3), midway arrivals on the flow's parasitics; sign-off reads 349.5 ps at SS, as for 1.0, and its ``clock_latency_ns`` goal holds it within 5 ps of 1.0's
``pclk`` insertion         register mean 133.6 ps at SS and 77.5 ps at FF (1.0: 118.0 and 68.1); this tree is not held to 1.0's, and the APB budgets at 5 ns leave ample room
Liberty clock arcs         ``clk`` min arc 257.3 to 291.5 ps and max arc 363.6 to 395.8 ps at SS, 156.9 to 172.1 ps and 224.9 to 239.3 ps at FF, over 0 to 160 ps of transition
scan chains                eight new chains of 1,792 or 1,793 flops (``build/low_power/6_cts_scan_chains.txt``), the spare flops among them
spare cells                29 groups placed before the clock tree; the ten near the core registers and the sequencer hold three AO22
=========================  ==================================================================

The macro clock gates take no scan enable, so the macros get no clock in
scan shift, as the 1.0 macros got no useful one. The port budgets of the
plain SDCs count from a register near the mean, as before, and the
integration figures of the earlier sections are those of release 1.0.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz speed grade of release 2.0: the same function,
register map, macro clock gates and receiver link, with ``clk`` at 833 ps.
It is a new implementation with new masks on every layer, on the die, pins
(layers, shapes, places and bus order), supply pins and routing keep-out of
release 1.0, so it fits the top's floorplan in place of 1.0 or 2.0. The top
must be timed again for it, and these items change:

=========================  ==================================================================
item                       release 3.0
=========================  ==================================================================
``clk``                    833 ps (1.2 GHz) in func and bist; the top's clock source, its constraints and the receiver's and ISP's clock at the pins follow; ``pclk`` 200 MHz and scan shift 100 MHz as before
views                      in ``handoff/3.0/``, built by ``make speed-grade-final`` into ``build/speed_grade/final/views``; the plain SDCs state the 833 ps period and the 833 ps crossing and reset bounds
``clk`` insertion          register mean 275.1 ps at SS and 180.8 ps at FF, midway arrivals on sign-off's parasitics as the plain SDC's header gives them (2.0: 347.1 and 214.4, on the flow's), from an SLVT tree; sign-off reads 275.3 ps at SS (2.0: 349.5); a top balanced to the 1.0 or 2.0 views must be balanced again
receiver registers         the 54 port registers of the receiver are clocked from a leaf of their own, 22 to 26 ps before the registers' mean at SS, within the 41.7 ps (5% of the period) that sign-off's port skew check allows (24.1 ps)
``pclk`` insertion         register mean 73.8 ps at SS and 45.9 ps at FF in the plain SDC's header (2.0: 133.6 and 77.5)
power                      more than 2.0's at the faster clock; the figure (estimate) is in ``runs/speed_grade.rst``, and the supply and IR drop must be checked again at the top with the grade's macro power (4.8 mW per 256x128 and 3.0 mW per 256x64 macro at full activity)
scan chains                eight new chains (``build/speed_grade/6_cts_scan_chains.txt``), the spare flops among them
=========================  ==================================================================

What stays: the pins and outline, the register map and ``ID``
(``0x5EA1_0120``), the receiver link at the pins cycle for cycle (``rx_ready``
one beat ahead), the port budgets of 650 ps at the receiver and 450 ps at
the ISP, and the APB and test pins. The line takes 7,610 cycles, so at 1.2
GHz the block keeps up with lines of up to 140 kHz within the 5% that the
specification keeps for the clock's tolerance.
