Release 1.2: gain-only hold as a metal-only ECO
===============================================

Release 1.2 adds bit 8 of ``SEAM_HOLD``, ``gain_only`` (section "Gain-only
hold" of the interface specification), to release 1.1 as a metal-only ECO on
its routed database. No cell is added, removed, moved or resized: the new
logic is built from the spare groups that 1.1 placed, and only V1 to V4 and
M2 to M5 change. Releases 1.0 and 1.1 are untouched, and ``make final`` and
``make hold-final`` still build their layouts byte for byte. The 1.2 RTL,
model, testbench and vectors are patches in ``eco/gain_hold/`` that ``make
gain-sources`` applies after the 1.1 patches to a copy under
``build/gain_hold/src``. ``eco/gain_hold/patch.txt`` describes the change on
spare cells, and ``make gain-final`` runs the stages from
``build/seam_hold/10_final.def`` to the 1.2 GDS and views. The sign-off
configuration ``signoff/seam_aligner_gain.toml`` includes the same locked
limits, names the patched sources and the resynthesised 1.2 RTL, and adds a
[frozen] table against the 1.1 routed DEF and its own goals.

Figures named *flow* come from the stages' own reports on the flow's
extraction. Paths into the macros rest on their abstract, typical-only views
and are estimates.

The release run
---------------

A fresh clone of ``7f44112`` with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--release`` (with an output folder of its own
for each configuration). It built 1.0, ran its checks and sign-off, built
1.1 and 1.2 on it and ran theirs:

* Release 1.0: ``SIGNOFF PASS seam_aligner: 30 passed; not applicable:
  frozen, antenna, levels, faults``; lock 3 of 3, record 18 of 18; the SDC
  read-back 6 of 6 within 2 ps. The routed DEF and netlist are
  byte-identical to those of the 1.0 release.
* Release 1.1: ``make hold-final`` 286 s; ``SIGNOFF PASS seam_aligner_hold:
  31 passed; not applicable: antenna, levels, faults``; frozen 6 of 6, goals
  8 of 8, record 18 of 18; the SDC read-back 6 of 6 within 2 ps. DEF and
  netlist byte-identical to those of the 1.1 release.
* Release 1.2, first run: the project's checks passed, and sign-off failed
  frozen (``layer/M1``, below) and parasitics (0 of 3:
  ``spare_27_tiehi_net`` had no or partial parasitics at SS, TT and FF).
  The run was stopped there. The cause and the fix (``3b88730``) are under
  Routing.

The clone was then pulled to ``3b88730``, and ``make signoff-gain
FLOW_THREADS=8 SIGNOFF_GAIN_ARGS=--release`` rebuilt 1.2 from the 1.1
database (``make gain-final`` 162 s), ran the project's checks (netlist,
floorplan on the routed block, LEF, scan shift, reset X, the proof of the
patched netlist, the DEF layer comparison and the GDS XOR with their bad
cases, all passing) and sign-off:

``SIGNOFF FAIL seam_aligner_gain (not signed off): 30 passed; failed:
frozen; not applicable: antenna, levels, faults``

The frozen check passed base_layers, clock_tree, pins, pin_order, outline
and every held layer from V5 up, and failed ``layer/M1`` with 28 changes,
each a new VIA12 (the pending tool row below). Goals 10 of 10, record 18 of
18 (the figures that ``runs/signoff.csv`` holds for this configuration),
lock 2 of 2, rebuilt 7 of 7 (the views in ``handoff/1.2/`` equal those the
run rebuilt), parasitics 3 of 3. The SDC read-back, which ``make
signoff-gain`` runs after a passing sign-off, was run by hand on the same
report: 6 of 6 within 2 ps of sign-off (func SS +77.44 ps read back against +75.94), constraints equal in every mode and corner, and its two bad cases rejected. The 1.2 routed DEF (sha256 ``436a5ed8...``) and netlist
(``6f066b18...``) equal those that ``make gain-final`` builds in a separate
build folder.

The patch
---------

``make gain-endpoints`` compares the routed 1.1 netlist with the synthesis of
the 1.2 RTL, cut at every register, clock gate and macro, as for release 1.1.
Of 16,637 endpoints, four rounds found 68 changed and 2 new. The 58 D pins of
the spare flops, which the synthesis lacks, are listed as spares.

===========================================  =====  ==============================================
endpoints                                    count  cause
===========================================  =====  ==============================================
``u_regs/gain_only_q``, ``line_gain_only``   2      the new registers
``u_regs/ack_rdata_q[8]``                    1      read-back of bit 8
``u_apb/prdata_q[4]``, ``prdata_q[5]``       2      ``ID`` 0x5EA1_0120 (review row G3)
``u_seam_gate`` enables of the five seams    5      displacement side of ``line_held``
sequencer loop registers                     60     the stored/solved select (``estimate_*``, ``iteration_*``, ``pass_*``)
===========================================  =====  ==============================================

The 60 loop registers and the five enables all hang on one net,
``net10673`` (``~line_held`` after its buffer), through five AO32 and one
OR2 input. The gain side (``eco_2``, ``eco_5``) and ``line_held``'s own loop
(``eco_312``) read the same net. So the change on the displacement side is a
single NAND2, ``~(line_held & ~line_gain_only)``, which takes over
``net10673``, while its buffer moves with the three gain-side loads onto a
new net. Moving the six displacement loads instead was tried first: the old
net's M2 runs over some of their pins, and no new via could reach them.

``scripts/gain_patch.py`` places each patch cell on the nearest free spare
of its type to the cells it connects, with group 27, the group nearest the
APB bridge, kept for the ``ID`` bits. The two registers are built as
D = NOR2(reset, AO22(enable, data_n, enable_n, QN)) (review row G2).

=========================  =====  ==================  ==========================================================
patch cell                 type   spare               connections
=========================  =====  ==================  ==========================================================
``gain_only_q``            FLOP   ``spare_20_flop1``  D from its NOR2; QN is the register's inverse
``gain_only_reset``        NOR2   ``spare_20_nor2``   core reset (``net3319``), the AO22
``gain_only_load``         AO22   ``spare_20_ao22``   ``u_seam_hold_gate``'s enable, QN of the write-data flop of bit 8, its inverse, QN
``seam_hold_enable_n``     INV    ``spare_20_inv``    inverse of the gate's enable
``line_gain_only``         FLOP   ``spare_19_flop0``  D from its NOR2
``line_gain_only_reset``   NOR2   ``spare_19_nor2``   core reset (``net3315``), the AO22
``line_gain_only_load``    AO22   ``spare_19_ao22``   ``start_seam``, QN of ``gain_only_q``, ``~start_seam``, QN
``hold_displacement``      NAND2  ``spare_19_nand2``  ``line_held``, QN of ``line_gain_only``; drives ``net10673``
``read_bit8``              AO22   ``spare_26_ao22``   old read-back bit 8, tie high, ``is_seam_hold``, ``gain_only``; drives ``_053853_``
``gain_only_value``        INV    ``spare_26_inv``    ``gain_only`` from QN
``id_bit5``                AO22   ``spare_27_ao22``   old bit 5, tie high, ``ID`` read, tie high; drives ``_048886_``
=========================  =====  ==================  ==========================================================

Bit 4 of ``prdata_q`` loses its ``ID`` term by moving ``eco_1``'s C input to
the tie-low net of group 27. In all, 11 spare cells of four groups are used
(2 flops, 4 AO22, 2 NOR2, 2 INV, 1 NAND2), 42 connections are made and 33
broken, and the old drivers ``_096978_`` and ``_092739_`` stay in place with
their outputs on new nets. ``make gain-patch-equiv`` proves the 1.1 netlist
with these connections equal to the 1.2 RTL, with the two spare flops
renamed to the RTL registers in the copy under proof: ``EQUIVALENT (exit
0)`` in 33 s.

Routing
-------

The stage (``make gain-route``, ``flow/eco/metal_eco.tcl`` and
``scripts/metal_eco_splice.py``) works on the 1.1 DEF and changes nothing
that the edit list does not touch:

* A pin that leaves a net loses the V1 on it (the V2 on a scan flop's D, an
  M2 pin) and the stub behind it. On nets that keep two pins or more, wire
  left ending in the air goes too, up to the vias into M6, which stay with
  the M5 wire they land on. A net left with one pin keeps its wire for the
  new pins to join.
* The new pins of each net are routed together, on M2 to M5, in a session of
  the layout tool in which every other net is held as special wiring, to a
  pin box on the nearest straight stretch of their net's wire. Only the nine
  new nets are routed whole.
* The pieces are spliced into their nets. The splice refuses wire outside M1
  to M5 and any V1 whose M1 leaves the pin it lands on. A piece's straight
  wire that lies wholly on its net's own wire, on the same layer and track,
  is dropped, and the piece's vias land on that wire: the scratch router
  runs pieces along the held wire of the net they join, and 19 pieces had
  such a stretch (0.06 to 1.42 um each, listed in the stage's report). The
  first release run of 1.2 was made without this drop, and sign-off's
  parasitics check failed there at SS, TT and FF on ``spare_27_tiehi_net``,
  whose piece ran 0.56 um on M2 along its tie trunk: the net had no or
  partial parasitics. With the drop, that check passes. ``make gds-xor``
  between the two 1.2 GDS finds no shape changed on any of the 43 layers
  (``mask change list: none``), so the masks are the same.
* The router's checker then runs on the 1.1 and the spliced DEF in a box
  around the changed wiring (232.8 to 290.0 um by 15.9 to 59.8 um), and the
  stage stops on any violation that 1.1 lacks. It found 0 in both. Its bad
  case, a piece laid onto a neighbour's wire, fails with a short and four
  end-of-line violations.
* The layer comparison with the 1.1 DEF (``scripts/def_layer_compare.py``)
  is the stage's gate. It stops on any change to M1 or V5 and up, on any
  cell added, removed, moved or resized, and on more than 100 changed nets.

The tie trunks of groups 19 and 20 ran on M2 across their AO22 inputs, where
a foreign net took the only other track, and two vias 54 nm apart on one
track break the end-of-line rule. The tie pins beyond each AO22 (``xor2`` A
and B, ``inv`` A and ``flop1`` D of group 19, ``buf`` A and ``flop0`` D of
group 20) therefore leave their tie net and rejoin it by new pieces, so that
the trunk across the AO22 goes as their stub. The first judged run without
this had 9 violations there, two of them shorts.

=====  ===================  ============  ==============
layer  nets changed         shapes added  shapes removed
=====  ===================  ============  ==============
V1     30                   41            33
M2     28                   53            32
V2     26                   48            21
M3     26                   63            16
V3     24                   60            5
M4     24                   114           4
V4     20                   143           2
M5     20                   73            0
=====  ===================  ============  ==============

M1, V5 to V8 and M6 to M9 are unchanged, and so are the special nets, the
pins and every cell (``build/gain_hold/reports/def_layers.txt``). 30 nets
changed: 9 new, 7 tie nets of the four groups, the QN nets of the two
flops, and 12 nets of 1.1 that the patch taps or takes over.

Mask change list
----------------

``make gds-xor`` XORs the 1.1 and 1.2 GDS flat, layer by layer, in 40 um
tiles; in the release run::

    M2   (20/0)   54 shapes   (233.779 17.082) (288.851 58.788)
    V1   (21/0)   56 shapes   (233.784 17.082) (287.802 58.788)
    V2   (25/0)   65 shapes   (233.784 17.082) (288.954 58.788)
    M3   (30/0)   61 shapes   (233.784 16.987) (288.954 58.793)
    V3   (35/0)   63 shapes   (233.784 16.992) (288.954 58.680)
    M4   (40/0)  100 shapes   (233.773 16.992) (288.965 58.824)
    V4   (45/0)  145 shapes   (234.576 16.992) (287.832 58.824)
    M5   (50/0)   71 shapes   (234.576 16.981) (287.832 58.835)
    mask change list: M2, V1, V2, M3, V3, M4, V4, M5

Every other layer of the 43, the base layers and M1 among them, has no XOR
shape. Its bad case, the 1.1 GDS with one NAND2 moved by a site, shows
changes on well, fin, gate, diffusion, the local interconnects, V0, M1 and
the threshold layers, and fails on M1.

Spare groups left
-----------------

=====  ===============  ==============================================
group  place (um)       free cells
=====  ===============  ==============================================
19     238.7, 56.5      ``buf``, ``flop1``, ``inv``, ``xor2``
20     287.5, 56.3      ``buf``, ``flop0``, ``nand2``, ``xor2``
26     234.1, 17.3      ``buf``, ``flop0``, ``flop1``, ``nand2``, ``nor2``, ``xor2``
27     270.7, 17.0      ``buf``, ``flop0``, ``flop1``, ``inv``, ``nand2``, ``nor2``, ``xor2``
other  25 groups        all ten cells
=====  ===============  ==============================================

The four groups round the core registers and the sequencer have no AO22
left, and group 19's and 20's inputs sit under crowded M2, so a further
change there would take its AO22s from groups 18, 21, 25 or 28, 40 to 50 um
away.
Setup and hold of 1.2 against 1.1
---------------------------------

Sign-off's worst slacks in every mode and corner, 1.1 from its release run
and 1.2 from its release run:

=====  ======  ===========  ===========  =========  =========
mode   corner  setup 1.1    setup 1.2    hold 1.1   hold 1.2
=====  ======  ===========  ===========  =========  =========
func   SS      +75.79 ps    +75.94 ps    +13.33 ps  +13.34 ps
func   TT      +153.94 ps   +154.26 ps   +6.45 ps   +6.45 ps
func   FF      +197.17 ps   +197.17 ps   +0.99 ps   +0.99 ps
shift  SS      +4,622.6     +4,622.8     +13.33 ps  +13.34 ps
shift  TT      +4,704.5     +4,704.6     +6.45 ps   +6.45 ps
shift  FF      +4,751.5     +4,751.6     +0.99 ps   +0.99 ps
bist   SS      +75.79 ps    +75.94 ps    +13.33 ps  +13.34 ps
bist   TT      +153.94 ps   +154.26 ps   +6.45 ps   +6.45 ps
bist   FF      +197.17 ps   +197.17 ps   +0.99 ps   +0.99 ps
=====  ======  ===========  ===========  =========  =========

The worst paths are those of 1.1 and touch no patch cell. Hold needed no
repair, so no spare buffer and no longer route was used for it.

``make gain-timing-report`` times the paths through the outputs of the 23
cells that the edit list touches, in func on sign-off's parasitics:

=================================================  ==========  ==========
endpoint                                           setup, SS   hold, FF
=================================================  ==========  ==========
``spare_20_flop1/D`` (``gain_only``), from the     +185.2 ps   +583.6 ps
write data in ``pclk`` (max-delay crossing)
``spare_20_flop1/D``, in ``clk``                   +224.4 ps   -
``spare_19_flop0/D`` (``line_gain_only``)          +253.0 ps   +38.9 ps
``u_regs/ack_rdata_q[8]/D`` (read-back)            +231.8 ps   -
sequencer loop registers, through the NAND2        +379.9 ps   -
``u_apb/prdata_q[5]/D`` (``ID`` bit 5)             +2,000.6    +62.3 ps
``u_apb/prdata_q[4]/D`` (``ID`` bit 4)             +2,085.6    +49.5 ps
scan inputs behind the rejoined spare flops        -           +13.8 ps
=================================================  ==========  ==========

The worst hold through these cells at FF is +13.8 ps, on the scan path into
``spare_20_flop1/SI``, which the patch did not change.

Closure timing of the 1.2 layout
--------------------------------

``make closure-timing BUILD_DIR=build/gain_hold CLOSURE_DIR=build/gain_hold/reports/closure
CLOSURE_SIGNOFF=build/signoff/gain_dev CLOSURE_BEFORE=build/seam_hold`` ran
the same sessions on the 1.2 layout, on the flow's extraction and on the
parasitics of the sign-off run above. With sign-off's parasitics the macro
paths have +314.7 ps of setup at SS in bist and +3.0 ps of hold at FF, both
exactly 1.1's, and every worst slack lies within 0.7 ps of sign-off's own.
The macro clock leads run from +46.4 to +68.9 ps at SS on the flow's
extraction, as in 1.1, since the patch touches no clock net. These figures
rest on the macros' typical views and are estimates.

Scan chains and clocks
----------------------

The chains are those of 1.1, flop for flop: 1,794, 1,793, 1,786, 1,793,
1,790, 1,784, 1,804 and 1,792 flops, from the 1.1 chain report, and the scan
shift check passes all eight on the routed 1.2 netlist. The two spare flops
that now hold registers keep their places on their chains. The worst clock
slew at TT is 55.6 ps at ``spare_12_flop1``, the same as 1.1's, clock
insertion is 349.7 ps at SS and skew 48.0 ps, and the port skew 28.9 ps.

Equivalence
-----------

* ``make gain-patch-equiv`` on the routed 1.2 netlist against the 1.2 RTL,
  with ``spare_20_flop1`` and ``spare_19_flop0`` renamed to
  ``u_regs/gain_only_q`` and ``u_engine/u_sequencer/line_gain_only``:
  ``EQUIVALENT (exit 0)`` in 33 s on 4 threads.
* Sign-off's equiv (against the 1.2 synthesis) and rtl (against the 1.2
  RTL): both PASS in the release run. equiv proved 14,308 of 14,308
  registers' next states, 177 outputs and 1,820 macro inputs equal to the
  1.2 synthesis. rtl proved 13,281 registers, and the other 1,027 compare
  points (the blend lanes, as in 1.0 and 1.1) rest on 64 random runs of
  20,000 cycles, with 0 differences.
* Sign-off's gatesim ran every run of the 1.2 bench on the 1.2 netlist,
  ``registers`` (``ID`` and bit 8) and ``hold`` (the gain-only case, with
  ``SEAM_HOLD`` read long after the write and at every line start) among
  them: PASS, 24 of 24 (the twelve runs on the 1.2 synthesis netlist and on
  the routed 1.2 netlist, each from four start states).

DRC
---

The sign-off deck checks a draw of about 116 of the die's 578 windows, and
the draw depends on the seed alone: the default draws of 1.0 and 1.1, and
seed 3 on 1.0 and 1.2, chose the same windows. ``scripts/eco_windows.py``
maps the wiring that 1.2 changed (from the layer comparison's report) onto
the 34 by 17 grid of windows: 22 windows hold a changed wire. The draws that
the seeds of the 1.0 record saw covered 21 of them, and window 26,2 (x
254 to 264 um, y 20 to 30 um) none. Seeds 8 to 15 were started and stopped
as soon as their window files were written, only to read which windows they
draw: seeds 13 and 15 draw 26,2. The full draws on the 1.2 layout were then:

=====================  ======================  ==================================  ==============
draw                   windows of the grid     windows with a 1.2 change           judged markers
=====================  ======================  ==================================  ==============
default (release run)  116                     14                                  0
``--seed 3``           116                     14                                  0
``--seed 4``           116                     14                                  0
``--seed 15``          116                     13, window 26,2 among them          0
together               -                       22 of 22                            -
=====================  ======================  ==================================  ==============

Each extra draw (``signoff run signoff/seam_aligner_gain.toml --only drc
--seed N -j 3``) took 51 to 54 minutes beside the first release run, on the
1.2 layout spliced without the drop of collinear piece wire (see Routing);
its GDS equals the release layout's on every layer, so those draws stand for
it. Each left about 61,000 markers in the 14 rules that stock blocks break too, which the
deck does not judge (``make gain-drc-windows`` writes the count).

Every window that holds a wire the 1.2 ECO changed has been seen by at least
one full draw. Of the windows that hold a cell that 1.1 added to 1.0, the
committed script counts 91 (the 78 of the 1.1 record came from a mapping
that was not kept; this one places each cell at its origin). The draws on
1.1 (its release draw and seed 2) and on 1.2 (the default draw and seeds 3, 4 and 15) have seen 73
of them. The seed-2 draw of 1.1 was not kept, and the draw of 1.0 with the
same seed, which chose the same windows, stands in for it in that count.

ECO time
--------

In the release run on 8 threads, ``make gain-final`` took 162 s from the 1.1
database to the 1.2 GDS, stages of 1.0 and 1.1 up to date not counted. The
routing stage with its check took 48 s of that, and the router itself 9.2 s.
The views followed. The ECO of 1.1 took 286 s in the same release run (259 s
in its own release run), beside other runs in both cases.

What failed or went unchecked
-----------------------------

* The first 1.2 sign-off failed parasitics on ``spare_27_tiehi_net``, whose
  spliced piece ran along its own trunk; the splice now drops such wire, and
  the check passes. Sign-off's parasitics check was the only check that saw
  it: the router's checker, the layer comparison, the GDS XOR, LVS and the
  project's proof all passed that layout.
* Sign-off's frozen check fails on its item ``layer/M1``: it counts the 28
  new V1 vias away from the old ones as changes on M1, because a via carries
  M1 metal. Every one lies inside the pin it lands on, which the splice
  checks, and the GDS XOR finds no change on M1. The item stands in
  ``signoff/pending`` as a tool row, so the 1.2 verdict is not SIGNOFF PASS.
* The rules of review row G1 were widened twice, each for a reason that the
  patch met. On the scan flops' D pins, which are M2, the V2 and the M3 stub
  behind it go in place of a V1 and an M2 stub. Wire left ending in the air
  once a pin leaves goes too, on nets that keep two pins or more. And the
  tie pins of groups 19 and 20 beyond their AO22 rejoin their tie net by new
  pieces, because the tie trunk took one of the two M2 tracks over the
  AO22's inputs.
* The routing stage judges its result with the router's own checker, which
  knows more rules than the sign-off deck and whose scratch session reports
  8 violations of its own, each set aside in the stage's report with its
  reason (a temporary piece against its own net, remnants of the pin-box
  cuts). The merged layout has none in the checked box, against none in 1.1.
* The flow's own timing report reads shift setup at -2,108.7 ps on 1.2 and
  -2,106.4 ps on 1.1 (``flow/gain/gain_3_timing.tcl``), where sign-off reads
  +4,622.8 ps; the path behind the flow's figure was not traced.
* The 1.2 LEF holds 1.1's pins and obstructions in another order (the
  supply pins first), because the 1.2 database is read from the DEF, and
  the plain SDCs count the port budgets from another register with the same
  clock arrival.
* The four spare groups round the core registers and the sequencer have no
  AO22 left.
* Every estimate of 1.0 holds for 1.2: macro timing, power and IR drop rest
  on the abstract fakeram views.
