Fourth complete sign-off run: scan chains stitched again by clock leaf
======================================================================

The third sign-off run (``signoff_3.rst``) passed with 6,290 hold delay
cells in the block, 3,323 of them ending on scan inputs. Tracing the clock
paths of both flops of every scan hop showed the cause: the chains, stitched
by location before the clock tree exists, crossed from one leaf net of the
tree to another in 7,844 of their 14,272 hops, and where the two flops part
three or more stages below their common point, the 5% derate of the clock
paths fails the hold check of the scan input.

Fix (commit ``254f2e8``): once the tree is built, the clock tree stage keeps
each chain's flops and stitches them again, grouped by leaf net, with the
leaves in the order in which the chain first reached them and the first flop
of each clock domain kept first. That leaves 1,092 hops between leaves. The
stage writes ``6_cts_scan_chains.txt``, which the shift check of the routed
netlist reads. ``restitch_by_clock_leaf`` in ``flow/lib/scan.tcl`` stops
with an error when a chain member has no launching flop, when a flop
launches two members, or when the chains do not hold every scan flop.

The run: ``make final`` at ``254f2e8`` from an empty folder (3.5 minutes on
8 threads; its netlist is identical, byte for byte, to that of a first run of
the same flow scripts in a scratch folder), then ``make signoff
SIGNOFF_ARGS="--record --out build/signoff/full6"``, 50 minutes with
``-j 8`` beside a CI run on 6 threads. Verdict::

    SIGNOFF PASS seam_aligner: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Before and after
----------------

=========================  =====================  =====================
figure                     third run (40599e6)    fourth run (254f2e8)
=========================  =====================  =====================
hold delay cells           6,290                  2,382
  ending on scan inputs    3,323                  469
  ending on ``D`` pins     931                    961
placed cells (routed)      69,667                 65,763
cell area                  10,961 um2             10,703 um2
utilization of the core    55.2%                  54.7%
signal wire                653,342 um             642,245 um
buffers on the chains      329 to 1,019 a chain   49 to 124 a chain
setup, func, SS            +73.5 ps               +37.4 ps
setup, func, TT / FF       +153.1 / +192.5 ps     +159.8 / +197.7 ps
hold, FF / TT / SS         +7.5 / +13.7 / +20.8   +7.2 / +15.6 / +25.9
power, workload at TT      134.63 mW              134.38 mW
leakage                    2.706 mW               2.691 mW
SLVT share                 7.3%                   5.2%
IR drop, VSS / VDD         2.63% / 2.52%          2.63% / 2.52%
=========================  =====================  =====================

The setup slack at SS fell by 36 ps. The worst path is no longer the
``rx_data`` input but the error sum of the blend unit,
``u_blend/g_lane[1].error_q[1]`` to ``u_blend/error_lanes_q[13]``, a chain of
20 full adders that had more than 74 ps to spare in the flow's final report
of the third run's layout. Nothing
in the restitching touches that path: it changes only scan inputs and the
delay cells on them, and with them the legalization after the tree and the
repair that follows. We take the loss as the run-to-run spread of repair on
this path, which the earlier runs also showed (``drc_v0_m1.rst``: +27.9 ps
in the flow's final report), not as a cost of the fix. Shift-mode setup is
+4.64 ns.

Other figures of this run
-------------------------

=====================  ===================================================================
figure                 value
=====================  ===================================================================
worst setup, per mode  func and bist +37.4 ps at SS, +159.8 ps at TT, +197.7 ps at FF; shift +4,645, +4,719, +4,761 ps
worst hold, per mode   the same in all three modes: +25.9 ps at SS, +15.6 ps at TT, +7.2 ps at FF (``bist_start`` to ``u_apb/bist_start_q``)
clock                  insertion 338 ps at SS, skew 46.2 ps, port registers within 19.2 ps of the mean, slew 30.4 ps
clock, macros          the macro clock pins lead the registers' mean by 74.0 ps at SS and 44.5 ps at FF, spread over 113 ps at SS
routing                0 violations, 642,245 um of signal wire on M2 to M7, 690,032 vias
DRC                    0 markers judged, in 113 of the die's 561 windows; 60,011 markers in 14 rules that stock blocks break too are not judged
LVS                    0 shorts, 0 of 72,305 nets open, 0 of 305 port labels missing (metal traced to the cells' pins; the kit has no device-level deck)
antenna                not applicable: the kit has no antenna rules
IR drop                VDD 2.52% (17.6 mV), VSS 2.63% (18.4 mV), static, fed at the 90 points under the bumps (estimate)
power                  134.4 mW on the workload at TT, 113.9 mW of it in the macros (estimate)
scan                   8 chains of 1,784 flops, each shifted and compared on ``final.v``; no inverter on any chain
test logic             1,800 of 1,800 macro inputs through one AO22, 0 violations
bench and gates        12 runs on RTL; 24 of 24 gate-level runs on both netlists
coverage, mutants      99.1% of lines, 98.0% of branches; 27 of 30 mutants, 20 of 20 in control logic
=====================  ===================================================================

``runs/signoff.csv`` now holds the figures that this run recorded.

Excerpt of the report::

    PASS  slack        54 of 54 items passed, 1074 s
    PASS  lvs          7 of 7 items passed, 843 s
    PASS  gatesim      24 of 24 items passed, 2240 s
    PASS  ir           2 of 2 items passed, 2614 s
    PASS  drc          3 of 3 items passed, 2882 s
    PASS  mutants      2 of 2 items passed, 2982 s
    SIGNOFF PASS seam_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Still open
----------

* The DRC deck ran on a fifth of the die; seven more draws on this layout
  (``drc_sample.rst``) bring that to about 54%, and the rest has not been
  run.
* The macros' timing, power and the IR drop resting on them are estimates.
* 1,033 compare points of the blend lanes are matched to the RTL by random
  simulation, not by proof.
* The 961 delay cells on ``D`` pins and the 469 left on scan inputs were
  not looked at one by one.
