Release 3.1: the reset handshakes and the solver's degenerate windows
=====================================================================

Release 3.1 is release 3.0 with five faults mended: an APB access to a
core register that meets a core reset's edge, a BIST start near a core
reset (two faults of one handshake), a core reset just after a BIST run's
acknowledge, and the solver's shared shift on windows that hold only strong
edges. The causes lie in RTL that every release shares, so releases 1.0 to
3.0 keep all five. The register map, ``ID`` (``0x5EA1_0120``), the cycle
counts and the receiver link at the pins are those of 3.0. The mended design
is laid out once, from synthesis to GDS, with 3.0's flow, outline, power
grid, pins, pin order and clock. Figures that rest on the macros' abstract
views are estimates.

The faults and their runs
-------------------------

Each fault was first reproduced on the 3.0 sources and then checked by a
testbench check that fails there and passes on 3.1. Sign-off allows twelve
runs, so each check is added to the run of its subject
(``doc/verification.rst``, Release 3.1). The bench of the 3.1 patches run
on the 3.0 RTL with the 3.1 cases (``--only bench`` with ``-D
src=check30/src``, a scratch copy) failed those five runs and passed the
other seven, with these messages:

============  ============================================================================================
run           first failure on the 3.0 sources
============  ============================================================================================
core_reset    read of 114 with rst_n falling 5.000 ns before its setup edge still open 10 pclk edges after the fall
bist          register 008 reads 0000000d, expected 00000001 (after the first access after a power-up)
bist_traffic  BIST_CONTROL with a core reset 0 clk cycles after the write: reported aborted, but rx_ready was low for 352 cycles after the reset
bist_fault    core reset 2602 cycles after the start: BIST passes with faulty macros
edge          record of line 43 seam 0: got 00000100000000000, expected 00000100001020000 (case stripes)
============  ============================================================================================

On the 3.1 sources all twelve runs pass (``signoff run
signoff/seam_aligner_mend.toml --only design,bench``).

APB access across a core reset's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read or write of a core register whose setup phase began up to about 1.5
``pclk`` cycles before ``rst_n`` fell held ``pready`` low for the whole
reset and ended 37 to 39 cycles after it with ``pslverr``. The bridge had
raised its request before it saw the in-reset flag, ended an access only on
the core's acknowledge, and the core answers a request found high only after
its 16-cycle stretch. While the access was open, ``ID`` and ``BIST_STATUS``
could not be read either. The bridge now ends the open access with
``pslverr`` in the cycle that it first sees the flag, unless the acknowledge
is seen then, and keeps the request high, marked abandoned, until the core's
error acknowledge closes it. A core access that begins meanwhile with the
flag clear waits for that close. In the run, 26 of the 42 cut accesses ended
with ``pslverr`` and 16 with their normal result, each within 10 ``pclk``
edges of the fall.

BIST start while the core leaves reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both reset pins released together, a register start as the first
access was reported done and aborted with every fail flag set (``0xD``,
``0xFFFFF``) and no March ran, and so was a start up to about 12 cycles
after a core reset alone. The bridge aborted every armed run while it saw
the in-reset flag, and the flag of a reset that had already ended is still
high for the 16-cycle stretch and two ``pclk`` edges. An armed run now waits
while the flag is seen and is aborted only by a reset that the bridge begins
to see after the start. All 15 starts of the run ran and passed.

BIST start met by a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4-cycle core reset 0 to 4 cycles after a start was reported as aborting
the run, but the core ran the March after its reset, and the next start took
that March's result after 2,194 to 2,206 cycles. The controller started on a
request edge that it saw during its stretch, while the bridge counted the
same run as aborted. The controller now takes no start while the in-reset
flag is high and holds a request seen then until it falls. The bridge raises
a request only with the flag clear, so a request that the core ignores
always meets the flag at the bridge, which the stretch's length (longer than
a ``pclk`` cycle) ensures. All 13 cut starts were reported aborted, none ran
in the core, and each following start took a full run.

Core reset just after the BIST acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two faulty macros, a core reset 2,602 to 2,612 cycles after the start
reported a pass (``0x1`` and ``0x00000``). The result register had a
synchronous reset, so the reset cleared it on the edge that dropped
``bist_ack``, while the bridge still saw the acknowledge for two ``pclk``
edges and took the cleared word. The result register now has no reset, as
the core registers' acknowledge data already had. Of 36 reset points, 16
were reported aborted and 20 gave the run's own result. The crossing reasons
in the constraints and the specification now say what a reset of one side
leaves of each crossing.

Edge-only windows in the solver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With stripes of period four lines at a contrast of 2,000, every seam's
``dy`` stayed 0: ``Syy`` reached ``2^27``, the shift ``k`` became 13, the
smaller diagonal term ``(0 + 4096) >> 13`` lost ``ALPHA`` and ``det`` was
0. Where ``det <= 0``, the solver now uses each diagonal term one larger
and a negative ``e`` one nearer to zero, which keeps ``det`` positive in
every window (section "Solver" of the estimator chapter). A window with
``det > 0`` is solved as before, and every existing case regenerated
byte-identical. A harness of the solver alone matched the model on two sets
of 1,250,047 inputs (250,047 combinations of edge values and 1,000,000
random windows, 457,876 of them corrected) and found 361,799 mismatches
against the 3.0 solver. In the layout the corrections are formed beside the
products in stage 3, ``det`` is selected in stage 4 and ``nx`` and ``ny``
are corrected in stage 5, so the latency stays 10. Cases ``stripes`` and
``stripes_pixels`` now converge to one line and one pixel within 2/256.

Layout
------

``make mend-final`` synthesises the 3.1 RTL at 833 ps (60,540 cells) and
lays it out with the 3.0 stages. At the routed stage the flow read -2.3 ps
of setup, on the receiver's ports, and every other group at +49.7 ps or
better (solver ``e_by_q3`` +51.2 ps). The first sign-off slack check on the
released hold ECO failed setup at SS on one port:

.. code-block:: text

   fail setup/func/SS: -0.000255 ns (at least 0), rx_seam[1] to u_receiver/in_seam_q[1]$_DFF_P_/D

The hold ECO sizes each receiver pin's buffer and delay cell for the most
setup with 2.2 ps of hold at FF. On this layout the receiver leaf sits about
30 ps before the registers' mean at SS after routing, against 18 ps at the
clock tree stage, and for ``rx_seam[1]`` the best pair under that rule gave
-1.2 ps of setup in the ECO's session. Another pair from a wider set gave
+1.6 ps of both, so the 3.1 ECO now sizes every pin a second time, after
the hold repair, for the largest of the smaller of its setup at SS and hold
at FF (``RECEIVER_BALANCE``), and checks the pins' hold in shift again. It
reads at least +1.1 ps of both, and sign-off then passed slack 54 of 54 and
clocks 24 of 24.

Targets
-------

The specification's 3.0 targets are those of 2.0 at 833 ps and the grade's
own, and the 3.1 configuration holds them all. Two are missed and stand in
``signoff/pending``:

* Setup at SS of at least +50 ps: +1.1 ps, on the receiver's ports. Their
  window is 833 - 650 = 183 ps. Uncertainty, setup time and the 5% derates
  on the port register's and the budget register's clock paths take most of
  it, and hold at FF on the same path must be met from what is left. Setup
  at SS and hold at FF on one port add up to a few ps, so no sizing or clock
  place gives +50 ps at SS with hold met. Outside the receiver the worst
  setup at SS is +49.7 ps (a lane's ``cross_1``, then the solver's
  ``e_by_q3`` at +51.2 ps) on the flow's extraction (``make
  mend-endpoints-final``).
* Register insertion at SS within 5 ps of 1.0's 349.5 ps: 271.3 ps. The
  register tree is built from SLVT buffers because its derates are charged
  to the receiver's window on both clock paths. A tree of 1.0's insertion
  would take about 8 ps more of it (5% of 78 ps on each path), which the
  receiver doesn't have.

Sign-off
--------

``make signoff-mend SIGNOFF_MD_ARGS=--record`` on the release layout
(``b8a350e``) ran the project's checks on the routed block (floorplan, LEF,
netlist, scan shift, reset) and then sign-off, which ended:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 2207 s
   PASS  drc          3 of 3 items passed, 2324 s
   PASS  mutants      2 of 2 items passed, 2444 s
           fail setup_slack_func_SS_ns: 0.001135 (at least 0.05) [open: missed target: ...]
           fail clock_latency_ns/min: 0.27127 (at least 0.3445) [open: missed target: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN seam_aligner_mend (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The SDC read-back then found 6 of 6 within 2 ps (setup at SS +0.2 ps in the
plain SDC against sign-off's +1.1 ps, hold at FF +0.3 against +1.0). The
RTL check proved 177 of 177 outputs and 14,013 of 15,059 registers' next
states equal to the 3.1 RTL; the other 1,046 rest on its random
simulation. Coverage was 99.10% of lines and 98.16% of branches, and 28 of
30 mutants were caught (two more proved equivalent) with 20 of 20 control
mutants; the two survivors are the kinds listed for 3.0.

In a fresh clone of ``b8a350e`` with a bare environment and an empty
``HOME``, ``.ci/run`` passed in 2,304 s on 6 threads beside the record run,
and in a fresh clone of ``ec45482`` in 2,049 s beside the DRC draws below.

A fresh clone of ``0026ba9`` with an empty ``build/`` rebuilt release 1.0
(``make final``, 14 threads), then 3.0 and 3.1 (``make speed-grade-final``
and ``make mend-final``, 7 threads each). Their routed DEFs are
byte-identical to release 1.0's (sha256 ``664a59d9``), to release 3.0's
(``fcb2d27b``) and to the recorded 3.1 layout (``879734b1``, built on 8
threads). The two side-by-side makes first collided on 1.0's stage
fingerprint files, which both refresh, and 3.0 was started again alone
after the 1.0 build. The whole release run over every release was not
repeated.

Sign-off figures on the release layout:

=============================  ====================================  =====================================
item                           release 3.1                           release 3.0
=============================  ====================================  =====================================
setup, func at SS/TT/FF        +1.1 / +44.5 / +68.6 ps               +1.1 / +44.1 / +68.6 ps
hold at SS/TT/FF               +17.3 / +6.5 / +1.0 ps                +16.0 / +7.1 / +1.9 ps
register insertion at SS       271.3 ps                              275.3 ps
port skew, clock skew          17.6 ps, 35.4 ps                      24.1 ps, 46.8 ps
clock slew at TT               32.0 ps                               32.2 ps
power, workload at TT          100.59 mW; macros 75.8 mW             100.95 mW; macros 75.8 mW
energy of the workload         5,159 nJ                              5,178 nJ
leakage                        2.81 mW                               2.82 mW
IR drop                        1.74% (12.2 mV)                       1.81% (12.7 mV)
cells                          60,540 synthesized, 67,919 placed     59,520 synthesized, 66,776 placed
SLVT share                     20.0% (13,601 cells)                  21.2%
scan chains                    8 of 1,882 or 1,883 flops             8 of 1,870 or 1,871 flops
line, BIST cycles              7,610 and 2,627                       7,610 and 2,627
DRC                            0 in six draws, 49% of the die        0 in six draws, 50% of the die
=============================  ====================================  =====================================

Failed or unchecked
-------------------

* The first sign-off slack check of the 3.1 layout failed setup at SS by
  0.26 ps on ``rx_seam[1]``; the balanced receiver sizing closed it.
* The bench does not reach the bridge's abort of a run that is still
  waiting for the last acknowledge to fall when a core reset begins
  (``apb_bridge.v``, the abort in the arm state, in coverage's list of
  uncovered lines). It would need a core reset within about three ``pclk``
  cycles of a run's end and a new start in between.
* The access check allows 10 ``pclk`` edges from the fall of ``rst_n``,
  where the interface states at most five cycles.
* In ``stripes_pixels`` phases 0 and 2 of the pixel stripes are left out:
  the strip-end clamp at levels 1 and 2 throws ``dx`` off there with or
  without the mend, a separate cause that 3.1 does not touch.
* DRC saw 284 of the die's 578 windows in six draws; the rest is
  unchecked.
* The macro leads (+90.4 ps at SS) are above the 60 ps aimed at.
* The macros' power and timing rest on the abstract fakeram views, so the
  power, the IR drop and the macro paths are estimates.

DRC
---

The recorded run's default draw and ``signoff run
signoff/seam_aligner_mend.toml --only drc --seed N`` for seeds 1 to 5 each
found 0 judged markers (the stock markers, 62,093 to 64,390 a draw, lie in
the 14 or 15 rules that stock blocks break too and are not judged).
``scripts/eco_windows.py`` counts what the six draws saw together:

.. code-block:: text

   windows holding cells that build/mend/final/10_final.def adds to build/seam_aligner/10_final.def: 392 of 578
   draw windows_drawn target_windows_seen
   build/signoff/seam_aligner_mend 115 115
   build/signoff/md-drc-seed1 115 115
   build/signoff/md-drc-seed2 114 114
   build/signoff/md-drc-seed3 116 116
   build/signoff/md-drc-seed4 115 115
   build/signoff/md-drc-seed5 116 116
   seen by the draws together: 284 of 392

So 284 windows were checked, 49% of the die and 72% of the windows that hold
a cell. Most of the two eastern columns and the die's corners are unseen.
