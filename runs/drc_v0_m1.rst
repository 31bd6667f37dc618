V0.M1.AUX.3 at the cells' input pins
====================================

The second sign-off run failed ``drc`` on one marker of a rule that stock
blocks never break::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (177.85, 54.67) in
    seam_aligner; stock blocks have none

The sign-off DRC looks at 113 of the die's 561 windows, so we ran the rule
over the whole die of the layout that followed it (scan port buffers), with
the flow's KLayout deck cut down to V0 and M1 (flat, as sign-off runs it,
in 25 um tiles on 4 threads, 4.5 minutes). The same cut-down deck finds the
old marker in the sign-off run's own window file, so it reads the layout as
sign-off does.

Markers
-------

The rebuilt layout no longer has the marker at (177.85, 54.67), but it has
six others. Each is the V0 on an input pin of a small cell.

================  ==========  ============  ===========  ===  ==========
V0 (um)           instance    cell          orientation  pin  net
================  ==========  ============  ===========  ===  ==========
(42.096, 2.834)   _081828_    AOI21x1       FN           A2   _034668_
(266.625, 6.615)  _087111_    AO21x1        N            A1   _029270_
(267.993, 4.455)  _087199_    OR2x2         FN           B    _042401_
(275.370, 67.366) _079194_    AOI21x1       FS           A2   net1608
(276.774, 66.826) _079195_    AOI21x1       FS           A2   net1608
(279.909, 39.555) _098453_    XOR2x2        N            B    _055635_
================  ==========  ============  ===========  ===  ==========

The old marker was on pin A1 of ``_086356_`` (AO21x1, FN), the same V0 of
the same cell as the second row.

Cause
-----

In these cells the input pin reaches its gate contact through a horizontal
M1 stub 18 nm tall, and the V0 fills the stub's height, so in the cell alone
the V0 is as wide as the metal across the stub. At each marker the detailed
router had joined two neighbouring M2 tracks (36 nm apart) with a VIA12 on
each and an M1 jumper between them, and the jumper runs straight down across
the stub over the V0. For example, at ``_087111_``::

    NEW M1 ( 266625 6597 ) ( * 6633 )
    NEW M1 ( 266625 6597 ) VIA12
    NEW M1 ( 266625 6633 ) VIA12

The stub and the jumper together make a cross of M1 with the V0 at its
centre, so no side of the V0 lies on an edge of the metal. The router cannot
see this, because the technology LEF has no V0 layer.

It happens only because the detailed router was given M1
(``-bottom_routing_layer M1``), while the global router plans signals on M2
to M7. The stock flow routes from M2 up and never draws a signal wire on M1,
so stock blocks have no such marker. The 6 markers lie on 4 masters in 3
orientations, so this is a property of the flow, not a one-off.

Fix
---

Detailed routing now starts at M2, as global routing does
(``flow/stages/8_detail_route.tcl``). The ECO stage's own
``detailed_route`` in ``flow/seam_aligner/eco.tcl`` has the same bound, so
that a later ECO cannot bring the jumpers back. No ECO is needed for this
rule, since the next ``make final`` routes without M1.

We checked the fix in a copy of the project under ``build/eco/tree``.
Synthesis to global routing ran once, and detailed routing, fill, the final
stage and the GDS merge then ran from that same global route with each
bound, on 4 threads.

===================================  ==================  ==================
figure                               bottom layer M1     bottom layer M2
===================================  ==================  ==================
V0.M1.AUX.3 markers, whole die       6                   0
router violations at the end         0                   0
signal wire on M1                    2,246 um            0 um
signal wire, all layers              679,974 um          679,416 um
vias                                 709,122             721,285
worst setup slack (10_final)         +28.4 ps            +27.9 ps
worst hold slack (10_final)          +7.6 ps             +7.6 ps
detailed routing, elapsed            1 min 33 s          21 s
===================================  ==================  ==================

The run with M1 gave exactly the six markers of the rebuilt layout, so the
copy's flow matches the one that made it. With M2 the router reached 0
violations after six iterations (5,188, 1,055, 384, 124, 67, then 0) and
gave the same warnings as before. About 28,500 um of wire left M1 to M3, and
about 28,000 um more was drawn on M4 to M7.

Not checked
-----------

- The full deck over the whole die. Flat, one 10 um window takes about 3.5
  minutes on one thread, so the 561 windows would take about 8 hours on 4. A deep run
  over the whole die was stopped unfinished after 25 minutes on 4 threads,
  so no rule beyond V0.M1.AUX.3 has been looked for outside the sign-off
  windows.
- Sign-off itself (timing at every corner and mode, LVS, IR drop) on the
  layout routed from M2. The setup and hold figures above are the final
  stage's own report.
- The ECO stage, which was not run. It only shares the new bound.
