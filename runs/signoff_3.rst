Third complete sign-off run
===========================

``make final`` at commit ``40599e6`` from an empty ``build/`` (synthesis to
the merged GDS in 3.5 minutes on 8 threads), then ``make signoff
SIGNOFF_ARGS="--record --out build/signoff/full5"``: the project's checks on
the routed block, then ``signoff run signoff/seam_aligner.toml -j 8
--record``, 44 minutes beside a CI run on 6 threads. The layout is the first
one with detailed routing from M2 (``drc_v0_m1.rst``), setup repair at
detailed placement (commit ``11da9a2``) and the shift mode's crossing fix
(``signoff_2.rst``).

Verdict::

    SIGNOFF PASS seam_aligner: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``runs/signoff.csv`` holds the 16 figures that this run recorded.

Timing
------

Worst slack in ps from the sign-off report, with extracted parasitics, 5%
OCV, 30 ps setup and 8 ps hold uncertainty. Paths through the macros rest on
their typical-only views and are estimates.

======  ======  ======  ======  ======  ======  ======
mode    setup                   hold
------  ----------------------  ----------------------
\       SS      TT      FF      SS      TT      FF
======  ======  ======  ======  ======  ======  ======
func    +73.5   +153.1  +192.5  +20.8   +13.7   +7.5
shift   +4,638  +4,712  +4,756  +20.8   +13.7   +7.5
bist    +73.5   +153.1  +192.5  +20.8   +13.7   +7.5
======  ======  ======  ======  ======  ======  ======

The worst setup path at SS is an input, ``rx_data[12]`` to
``u_receiver/in_data_q[12]``, against its port budget; the worst output is
``rx_ready`` at +158.9 ps. The worst hold path at FF is ``pwdata[16]`` to
``u_apb/request_wdata_q[16]``.

The flow's own reports on the way (slow corner, functional mode): +51.2 ps
and no negative slack after detailed placement, +52.8 ps setup and +10.0 ps
hold after global routing, +68.8 ps and +7.9 ps at the final stage.

Other figures
-------------

=====================  ===================================================================
figure                 value
=====================  ===================================================================
placement              69,667 cells, 10,961 um2 of cells (fill, taps and decap excluded), 55.2% of the 322.65 x 161.46 um core with taps and macros
placed, before CTS     62,206 cells, 10,269 um2 (``5_detail_place.odb``)
clock                  insertion 341 ps at SS, skew 46.7 ps, port registers within 17.7 ps of the mean, slew 30.0 ps
clock, macros          the 20 macro clock pins lead the registers' mean by 73.7 ps at SS and 44.2 ps at FF, spread over 114 ps at SS (``reports/clock_tree.txt``)
routing                0 violations, 653,342 um of signal wire on M2 to M7, none on M1, M8 or M9, 710,024 vias
DRC                    0 markers judged, in 113 of the die's 561 windows; 60,882 markers in 14 rules that stock blocks break too are not judged
LVS                    0 shorts, 0 of 76,216 nets open, 0 of 305 port labels missing (metal traced to the cells' pins; the kit has no device-level deck)
antenna                not applicable: the kit has no antenna rules
IR drop                VDD 2.52% (17.6 mV), VSS 2.63% (18.4 mV), static, fed at the 90 points under the bumps; estimate (macro power)
power                  134.6 mW on the workload at TT, 113.9 mW of it in the macros (estimate); leakage 2.7 mW, clock 6.1 mW
SLVT share             7.3% of 69,667 cells (project check on ``final.v``)
scan                   8 chains of 1,784 flops, every chain shifted and compared on ``final.v`` (5,368 shift cycles)
test logic             1,800 of 1,800 macro inputs through one AO22, 0 violations (project check on ``final.v``)
bench and gates        12 runs on RTL; 24 of 24 gate-level runs (both netlists, three random starts and all ones)
line and BIST cycles   ``line_cycles`` 7,606, ``bist_cycles`` 2,618
coverage, mutants      99.1% of lines, 98.0% of branches; 27 of 30 mutants over all modules, 20 of 20 in control logic
equivalence            177 outputs, 14,273 registers and 1,820 macro inputs of the final netlist proved equal to the synthesized one
=====================  ===================================================================

Excerpt of the report::

    PASS  slack        54 of 54 items passed, 1110 s
    PASS  electrical   19 of 19 items passed, 1104 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  ir           2 of 2 items passed, 2205 s
    PASS  drc          3 of 3 items passed, 2524 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2638 s
    SIGNOFF PASS seam_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the run leaves open
------------------------

* Hold buffers: the final netlist holds 6,290 delay cells (5,322 HB1, 744
  HB2, 194 HB3, 30 HB4), 385 um2 or 3.5% of the cell area. Of the cells that
  the chains of delay cells end on, 3,323 are scan inputs (``SI``) and 931
  are functional ``D`` pins. We traced the clock path of both flops of each
  scan hop in ``final.v``: of the 3,341 hops through a delay cell, none has
  its two flops on one leaf net, and 95% part three to nine stages below
  their common point, where the 5% derate of the clock paths is not removed
  as common. Of a 15% sample of the other hops, 56% share the leaf
  net and 27% part one stage up. The mean clock arrival of the capturing
  flop against the launching one is the same in both groups (+0.7 and
  -0.2 ps), so the cause is where the chain crosses branches of the tree,
  not skew. The chains are stitched by location before the tree exists;
  stitching again by clock leaf after the tree would save most of these
  cells. The fourth run does that (``signoff_4.rst``).
* The DRC deck ran on a fifth of the die. The full deck over the whole die
  has not been run (``drc_v0_m1.rst`` gives its cost).
* The macros have abstract views: their timing (typical only, derated by
  10% each way), power and the IR drop that rests on it are estimates, and
  the GDS has no layout inside them.
* The equivalence of the final netlist with the RTL is not a full proof for
  1,033 of 44,814 compare points of the blend lanes, which rest on 64 random
  runs of 20,000 cycles.
* The outline proposed at RTL freeze (``rtl_freeze.rst``) is not yet in the
  limits, so the flow still derives the core from the synthesized area.
