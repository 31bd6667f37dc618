Seam aligner specification
==========================

The seam aligner stitches the five seams of a six-segment line-scan sensor.
The segments have 4,096 pixels each and their ends overlap by 64 pixels. For
every seam and every line the block estimates where the right-hand segment's
overlap strip lies against the left-hand one, tracks the right segment's gain
and offset, and returns a feathered blend of the two strips with a 64-bit
record of the estimate. It is one flat ASAP7 block, ``seam_aligner``, clocked
at 1.0 GHz, with one estimation engine shared by the five seams and four SRAM
macros per seam.

The ports, registers and everything visible at them are specified in
:doc:`interface`, the estimator's arithmetic in :doc:`estimator`, and the RTL
units and their signals in :doc:`units`. This chapter gives the architecture,
the budgets and the physical plan.

Data flow
---------

The receiver delivers each line as ten strips in seam order, left before
right. A strip is the 64 overlap pixels of one segment, sent as 16 beats of
four 12-bit pixels. The left strip of a seam is its reference and the right
strip is the one we warp.

Each strip is written into its seam's macros as it arrives, and the row filter
writes the first pass of the level-1 filter alongside. When the whole line is
in, the builder completes pyramid levels 1 and 2 seam by seam, and the engine
follows it one seam behind. For each seam it runs Lucas-Kanade at level 2, 1
and 0, three iterations each, starting from the seam's final displacement of
the previous line. It then warps the window's centre line at the final
displacement, and the blend unit corrects its gain and offset, blends it with
the reference line and sends it to the ISP, followed by the seam's record.

The window is 64 x 16 pixels at level 0, 32 x 8 at level 1 and 16 x 4 at
level 2. With line ``n`` just in, the level-0 reference window covers lines
``n - 23`` to ``n - 8``. The line-direction displacement is limited to -7 to +7
lines, so the warped window needs lines ``n - 30`` to ``n``, and the next line
can be written into the slot of line ``n - 31`` while line ``n`` is estimated.
The row displacement is limited to -16 to +15 pixels, and warped pixels that
fall outside the strip are left out of the sums.

A pyramid row can only be built once the lines under its 5-tap filter have
arrived, so the level-1 and level-2 windows are placed against the newest row
built at their level. That puts them about 2 and 6 to 9 lines earlier than the
level-0 window, and their oldest rows reach back to line ``n - 43``. A fill
count of the lines since the last reset or BIST run therefore holds back every
estimate until 44 lines are in: lines 0 to 42 only fill the memories, and from
line 43 on every line is estimated and sent. The output trails the input by 16
lines, because the blended line is the window's centre line.

Units
-----

================================  ==============================================================
unit                              job
================================  ==============================================================
receiver stage                    input registers at the west pins, strip order check, line commit, writes into the seam memories
seam memory slice (x5)            the four macros of one seam behind their wrappers, the test multiplexer on each macro input, request and read-data registers, the seam's BIST comparators
pyramid row filter and builder    separable 5-tap binomial filter with 2:1 decimation, level 0 to 1 and 1 to 2, on 8-bit luminance
engine                            sequencer, read addresses, bilinear warp per lane, reference gradients, five products, weighted window sums, 2x2 solver in block floating point
gain and blend                    gain-offset tracker per seam, the feathered blend, the output FIFO for one whole strip and the record buffer
APB bridge and core registers     APB slave on ``pclk``, request and acknowledge into the core domain, the core register file
BIST controller                   one March C- controller for all 20 macros, per-macro fail flags
================================  ==============================================================

The lane count is the top's parameter ``LANES``. It sets how many window
pixels the engine processes per cycle. The warp bank word holds four pixels,
which caps it at 4. ``LANES`` is the value nearest 51,000 placed cells among
those whose measured line time stays at or below 9,500 cycles.

Memories
--------

==========================  ==========  ===============================================================
macro                       per seam    contents
==========================  ==========  ===============================================================
``fakeram_256x128``         1           reference bank: 32 lines of the left strip, 8 pixels a word in 16-bit containers
``fakeram_256x64``          2           even and odd warp banks: the even and odd lines of the right strip, 4 pixels a word
``fakeram_256x64``          1           pyramid bank: levels 1 and 2 of both strips at 8 bits, and the builder's row partials
==========================  ==========  ===============================================================

The word layouts and addresses are in :doc:`units`. All macros are single
port with no write mask. The schedule keeps writes and reads of one seam apart
in time, so no port arbitration beyond a fixed priority is needed (see
:doc:`interface`, Memory sharing). The kit's simulation model of these macros
ORs a write into the old word, so the project keeps its own models of both in
``tb/sram/`` and names them in the sign-off configuration.

Cycle budget
------------

At level 0 an iteration streams 16 window rows. Each row reads 17 words of the
warp banks (64 pixels plus one for the interpolation, four to a word), and the
reference row in parallel, so an iteration takes 16 x 17 = 272 cycles. Levels 1
and 2 are bound by the single pyramid bank. Each window row reads one new
reference row and one new warp row while two reference rows and one warp row
stay in row buffers: 8 x (4 + 5) + 13 = 85 reads at level 1 and
4 x (2 + 3) + 7 = 27 at level 2.

The iteration loop runs from the last window pixel leaving the macro, through
interpolation, correction, products, window sum and solver, to the first read
at the new displacement. Its turnaround is held to 40 cycles by an assertion on
every iteration. The plan for it:

===================================================  =======
step                                                 cycles
===================================================  =======
read data register at the slice, transport           2
word alignment, bilinear interpolation               3
gain and offset correction, temporal difference      1
five products, window weight, lane sum, accumulate   5
solver                                               10
next address, transport, request register            3
total                                                24
===================================================  =======

The engine as built gives the correction and temporal difference three stages
and the hand-back from the solver to the slice five, for timing margin, and
turns around in 28 cycles, or 29 when a row's last group needs no new word.

A seam then costs 3 x (272 + 85 + 27) + 9 x 40 + about 40 for the blended line,
which is 1,552 cycles, and five seams about 7,760. The wait for the last strip
of the next line and the builder's first seam add about 150 cycles per line.
Against the 10,000 cycles of a line at the 100 kHz maximum line rate, the
target is 9,500, which leaves 5% for the clock's tolerance. The testbench
measures the real figure with lines offered back to back.

BIST takes 10 operations per word over 256 words, one read or write per cycle,
which is 2,560 cycles plus the switch-over gaps of 8 cycles, well inside the
20,000 cycles allowed.

Clocks, resets and modes
------------------------

========  ========  ==========  =============================================
clock     port      frequency   notes
========  ========  ==========  =============================================
``clk``   ``clk``   1.0 GHz     core, receiver and ISP links, BIST
``pclk``  ``pclk``  200 MHz     APB and the BIST pins, asynchronous to ``clk``
shift     both      100 MHz     both driven by the tester in scan shift
========  ========  ==========  =============================================

Every register has a synchronous reset or none. ASAP7's scan flops have no
asynchronous reset, so each domain's reset pin is sampled by a two-flop
synchronizer in its own domain. The reset rules of each domain, and what a
reset of one domain alone does, are in :doc:`interface`.

The crossings between the domains are:

* the APB request and acknowledge, as levels through two-flop synchronizers,
  with address, write data and read data held stable while a request is open,
* the BIST request and acknowledge likewise, with the BIST result held while
  the acknowledge is high,
* the core's in-reset flag into ``pclk`` through a synchronizer.

A reset of one side drops its level of a handshake at once, while the other
side may still see the old level for two of its own edges. So the data that a
level qualifies has no reset. The request's address, direction and write data
and the acknowledge's read data and error are held across either reset, and
the core takes a new request only after its 16-cycle stretch, which is longer
than two ``pclk`` cycles. The BIST result is held across a core reset until
the next run's result replaces it. The core ignores a BIST request that is
high during its reset or its stretch until the request falls, and the APB side
reports every run whose request meets the in-reset flag as aborted, so the two
sides agree on every start near a core reset. This relies on the stretch
(16 ``clk`` cycles) being longer than a ``pclk`` cycle, which holds for every
rated pair of clocks.

The sign-off modes are ``func``, ``shift`` and ``bist``. In ``func`` and
``bist``, ``test_mode`` and ``scan_en`` are 0 by case analysis. In ``shift``
both are 1 and both clocks are 10 ns. ``func`` times the functional paths into
the macros and ``bist`` the BIST paths, by case analysis on the test
multiplexers' selects, which the SDC explains.

Test
----

Full scan in eight chains balanced within 5%, stitched by location after the
first global placement, with a lock-up latch where a chain passes between
``pclk`` and ``clk`` registers and no chain ending on a synchronizer's first
stage. Once the clock tree is built, each chain keeps its flops but is
stitched again so that the flops of one leaf net of the tree follow each
other: a scan hop between distant branches fails hold by the clock paths'
derate and would need delay cells. Register banks with an enable are clocked through the clock-gate
wrapper, whose test enable is ``scan_en``.

The BIST controller runs March C- on all 20 macros in parallel with a
comparator and sticky fail flag per macro. Its commands reach each slice
through one pipeline register. Each macro input sees exactly one gate of test
logic, the test multiplexer (an AO22, since the kit has no 2:1 multiplexer),
instantiated in the macro wrapper so that the check on the routed netlist can
find it.

Floorplan
---------

The outline is about 2:1. Utilization means the area of standard cells, taps
and macros over the core area. Until RTL freeze the core was provisional,
about 304 x 152 um, from about 7,000 um2 of cells and 17,550 um2 of macros at
53%. The outline was then fixed from the measured area. At RTL freeze the
routed content, 28,481 um2 of cells, taps and macros, gave the fixed outline
below at 53% (``runs/rtl_freeze.rst``).

==========  ==========================================================
item        size
==========  ==========================================================
core        327.78 x 163.89 um (6,070 sites of 0.054 um, 607 rows of 0.27 um)
die         332.10 x 168.21 um, 55,862 um2, a 2.16 um margin on every side
==========  ==========================================================

The floorplan places the design into this outline and stops when cells, taps
and macros would fill more than 60% of the core, so that a grown netlist is
noticed rather than squeezed in. The floorplan check holds the placed and
the routed block to 53 +/- 2% and an aspect ratio of 1.9 to 2.1.

Macros keep their R0 or MY orientation, so their M4 pins stay on a vertical
edge and escape horizontally. The reference and warp banks stand in one band
along the north edge, 84 um deep. Each seam is a pair of columns facing each
other across a 15 um channel, its reference bank on the west side (MY, pins
east) and its stacked even and odd warp banks on the east side (R0, pins west).
Neighbouring seams' columns stand back to back and abut. Ten columns of
16.72 um and five channels of 15 um take 5 x (2 x 16.72 + 15) = 242 um, which
leaves room at both ends of the band. A channel holds its slice's test
multiplexers, request and read registers and comparators. Any row beside a
macro is at least 14 um long, because shorter rows get no taps.

The five pyramid banks stand apart from the band, as a row hanging from the
south edge under the engine, in pairs facing each other across 15 um channels.
The engine reads them at levels 1 and 2 and the builder writes them, so they
sit where those paths are shortest.

The logic runs west to east with the data. The receiver stage sits at the west
edge below the first reference bank, whose pins face east, so the first stage
and that bank's test multiplexers do not compete for room. The engine is in
the middle, between the band and the pyramid row. Gain, blend and the output
FIFO are at the east edge, and the APB bridge, registers and BIST controller on
the south edge beside the pyramid row and their pins. The receiver pins sit on
the west edge, the ISP pins on the east edge, and the rest on the south edge.

The placed block below shows each unit's cells in its own colour, drawn by
``make unit-picture`` (``scripts/unit_picture.py``) from the release layout.
Synthesis writes the netlist flat, so only registers, clock gates and test
multiplexers keep their unit's name. The script gives each other gate the
unit of the cells that it drives. The receiver's first stage stands at the
west edge beside its pins: 46 of its 55 port registers lie within 21 um of
their pins, and the rest up to 96 um in, ``rx_valid`` and ``rx_ready`` among
them (``runs/closure.rst``, C5). The engine fills the middle
band between the macro band and the pyramid row and the west half down to
the pyramid builder. The solver, a third of the engine's area, sits in the
south-east beside the APB bridge and the BIST controller, and gain, blend and
the output FIFO are at the east edge next to the ISP pins.

.. image:: images/units.png
   :width: 700
   :alt: placed cells coloured by unit: receiver, engine, solver, pyramid builder, slices, blend and FIFO, APB and BIST

The power grid uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 for the mesh,
with M5 straps across each macro to join its M4 rails. Signals are routed on M2 to M7, inside the specification's M1 to M7, and M1 carries the rails and the cells' own pins.
The static IR drop is judged with 4 mW per 256 x 128 and 2.5 mW per 256 x 64
macro, and source points at the chip's bumps, modelled as 16 um pads on a
50 um pitch per rail. Clock trees are built with a bounded skew, and the
macros' clock pins hang on a tree of their own about 60 ps ahead of the
registers at SS, to spare hold buffers on the 1,800 macro inputs and give the
read path its time. A delay chain between the clock port and that tree sets
its lead. LVT is the default. SLVT is used only where a path needs it and
stays under 25% of cells, counted by a project script.

Budgets
-------

The first estimate is the plan's figure. Beside it stand the figures of the
release run (``runs/release_1.0.rst``). Power and IR drop rest on the
macros' abstract views, so both columns hold estimates there.

=================  =======================================================  ==============================================================
item               first estimate                                           release run
=================  =======================================================  ==============================================================
placed cells       about 51,000 (engine about 30,000, slices 9,000,         64,561 in the routed block, 62,167 after detailed placement
                   the rest 12,000)
registers          about 10,000, so about 1,250 per scan chain              14,272, in 8 chains of 1,784 flops
macros             20, 17,550 um2                                           20, 17,556 um2
power              about 60 mW in macros and 40 mW in logic at 1 GHz        113.9 mW in macros and 20.4 mW in logic, on the workload at TT
                   (estimate)                                               (estimate)
IR drop            3% per rail                                              VDD 2.58% (18.1 mV), VSS 2.71% (18.9 mV) (estimate)
clock skew         port registers within 30 ps of the mean                  port registers within 11.5 ps of the mean at SS, in func
clock insertion    about 300 ps at SS                                       349.5 ps at SS, the registers' mean
=================  =======================================================  ==============================================================

The first estimate of the size assumed three lanes. Three lanes take up to
9,540 cycles per line against the budget of 9,500 (``runs/first_synthesis.rst``),
so the design needs ``LANES`` = 4, and its planned size is corrected to what
four lanes need: about 57,500 cells at synthesis and 64,600 placed in the
routed block.

Port budgets count from the mean clock arrival at the registers, so the clock
tree's insertion does not come out of them. For the receiver link, 650 ps of
the 1,000 ps period are outside the block, which leaves 350 ps for the input
register's setup and the pin wire, and for the output ``rx_ready`` its
clock-to-output, skew from the mean and wire. The top must balance the
insertion given in :doc:`integration`.

Release 1.1
-----------

Release 1.1 adds seam hold, a function that firmware needs for factory
calibration and for scenes without texture (section "Seam hold" of
:doc:`interface`). Against release 1.0 it changes the following, and nothing
else:

=====================  ================================================================
item                   release 1.1
=====================  ================================================================
registers              ``SEAM_HOLD`` at 0x018, read-write, bits 4:0; an access to 0x018 no longer ends with ``pslverr``
``ID``                 ``0x5EA1_0110`` in place of ``0x5EA1_0100``
engine                 each seam samples its hold bit at its line start; a held line blends at the stored displacement and leaves the seam's state
refill                 loads ``INIT_*`` only into seams whose hold bit is clear
cycles                 unchanged, 7,606 per line on the workload and 2,618 for a BIST run
ports, pins, outline   unchanged
layout                 an ECO on the routed release 1.0 database, with spare-cell groups for the next metal-only change
=====================  ================================================================

The change is small enough to be made as an ECO. Release 1.0's RTL, testbench
and flow stay as they are, so that ``make final`` still builds the 1.0 layout,
and the 1.1 changes are patches in ``eco/seam_hold/``. The ECO copies the
changed logic into the routed 1.0 database, moves no 1.0 cell and reroutes
only the nets that it changes. Its targets are those of release 1.0, and in
addition no moved cell, at most about 2% of the cells added (spares included)
and of the nets rerouted, and a worst setup slack of at least +50 ps at SS.
The run record is ``runs/eco_seam_hold.rst``.

Release 1.2
-----------

Release 1.2 adds gain-only hold, which factory flat-field calibration needs
(section "Gain-only hold" of :doc:`interface`). Against release 1.1 it
changes the following, and nothing else:

=====================  ================================================================
item                   release 1.2
=====================  ================================================================
registers              ``SEAM_HOLD`` bit 8 ``gain_only``, read-write, cleared by the core reset only
``ID``                 ``0x5EA1_0120`` in place of ``0x5EA1_0110``
engine                 ``gain_only`` is sampled with the hold bit at the line start; a held line with it set keeps its gain and offset and updates its displacement
refill                 unchanged: loads ``INIT_*`` only into seams whose hold bit is clear
cycles                 unchanged, 7,606 per line on the workload and 2,618 for a BIST run
ports, pins, outline   unchanged
layout                 a metal-only ECO on the routed release 1.1 database, built from its spare cells
=====================  ================================================================

The change is made the way a late change is made when the base masks must
not be touched. Releases 1.0 and 1.1 stay as they are, so that ``make final``
and ``make hold-final`` still build their layouts, and the 1.2 changes are
patches in ``eco/gain_hold/`` applied after those of ``eco/seam_hold/``. The
new logic is built from the spare groups that release 1.1 placed. No cell is
added, removed, moved or resized, and only V1 to V4 and M2 to M5 may change.
The targets are those of release 1.0, and in addition at most 100 nets
rerouted, a worst setup slack of at least +50 ps at SS, hold met at every
corner with spare buffers or longer routes as the only repair, the chain
lengths of 1.1 and no worse clock slew at TT than 1.1's. The run record is
``runs/eco_gain_hold.rst``.

Release 2.0
-----------

Release 2.0 is a power respin of the release 1.2 function. On the workload at
TT, 1.2 draws 134.4 mW (estimate), and 53.8 mW of it is the clock pins of the
20 macros: the macro views charge 1.345 pJ on every clock edge whether the
macro is enabled or not, and no macro clock was gated, although the
requirements ask for clock gating throughout. A seam's banks are enabled on
only 4.6 to 8.3% of the workload's cycles (``runs/low_power.rst``). Against
release 1.2 it changes the following, and nothing else:

=====================  ================================================================
item                   release 2.0
=====================  ================================================================
SRAM wrappers          each macro is clocked through a clock gate of its own (``macro_clock_gate``, ICGx8DC), enabled by the macro's chip enable after the test multiplexer, test enable tied low
registers, ``ID``      unchanged, ``ID`` reads ``0x5EA1_0120``
cycles                 unchanged, 7,606 per line on the workload and 2,618 for a BIST run
ports, pins, outline   those of release 1.0, pin for pin
layout                 a new implementation from synthesis to GDS on the release 1.0 floorplan, with new masks
=====================  ================================================================

The macro models do nothing on an edge with ``ce_in`` low, and read data is
used only in the cycle after a read, so gating the clock with the chip enable
leaves the function as it was. The gate's test enable is tied low because no
scan data passes through a macro, and a tied pin keeps every macro input at
exactly one gate of test logic (requirement 9). BIST reaches the gate through
the test multiplexer's output like any other access. The register-bank gate
(ICGx2) would slew about 100 ps at TT into the 25 fF macro clock pin, so the
macro gate is the x8 cell, which gives about 28 ps, and it is placed beside
the macro's clock pin. The macros' clock branch is aimed at the macro pins
through the gates, and the register tree keeps release 1.0's insertion
delay, so that a top balanced to the 1.0 views needs no change.

The change is the patch ``low_power/rtl.patch`` (with ``design.patch``),
applied after those of ``eco/seam_hold/`` and ``eco/gain_hold/`` by ``make
low-power-sources``, and the 1.2 testbench, model and vectors are used
unchanged. The targets are those of release 1.0, and in addition at most 95 mW
on the workload at TT (estimate), a worst setup slack of at least +50 ps at
SS, a worst clock slew at TT of at most 35 ps, the register insertion at SS
within 5 ps of 1.0's, a macro lead at FF at least 1.0's, and the cycle counts
of 1.2. The run record is ``runs/low_power.rst``.

Release 3.0
-----------

Release 3.0 is a speed grade of the release 2.0 design with the core clock at
1.2 GHz (833 ps), for sensors that read lines at up to 140 kHz. A 140 kHz
line has 8,571 cycles at 1.2 GHz, and with 5% kept for the clock's
tolerance, as above, a line must be processed within 8,143 cycles. The
bench's plan of 7,910 cycles a line binds first. Against release 2.0 it
changes the following, and nothing else:

=====================  ================================================================
item                   release 3.0
=====================  ================================================================
``clk``                833 ps in func and bist; ``pclk`` 200 MHz and scan shift 100 MHz as before
registers, ``ID``      unchanged, ``ID`` reads ``0x5EA1_0120``
receiver link          unchanged at the pins, cycle for cycle, with one AND before ``in_valid_q`` and nothing before the data registers
engine                 unchanged: no stage is added to the iteration loop, which turns around in 28 or 29 cycles as before
blend                  one more stage between the lane and product stages of the blend pass (the partial products), outside the iteration loop
pyramid builder        the column filter's tap flags registered per lane and the filtered words registered a cycle ahead, with the write timing unchanged
cycles                 7,610 per line on the workload (the blend stage adds one cycle per seam), against 8,143 and the plan of 7,910; 2,627 for a BIST run at 833 ps, within 2,631
ports, pins, outline   those of release 1.0, pin for pin
layout                 a new implementation from synthesis to GDS on the release 1.0 floorplan, with new masks
=====================  ================================================================

The changes follow from the setup endpoints of the 2.0 sources synthesised
and placed with the grade's constraints (``runs/speed_grade.rst``). The
blend's feather and weight products were 13 by 9 bit
multiplies in one stage, built by synthesis as carry chains 23 to 26 cells
deep. Each now ends in a sum and a carry word one stage earlier, with one
carry add left in the product stage. The builder's write data passed a tap
multiplexer with 44 loads on its select, and its column accumulator a flag
with 50. The solver (up to 75 ps short, 19 to 29 cells a stage), the
accumulator's products, the lanes' interpolation and gain and the transport
select missed by 16 to 75 ps at placement, but once the clock tree was built
and the wires routed, the layout's sizing closed every one of them with over
80 ps to spare, so their RTL stays as it was and the loop keeps its length.
The receiver's port paths are closed in the layout too (see Floorplan and
clocks of 3.0 below).

A BIST run is a fixed number of ``clk`` cycles and a handshake on
``pclk``. The controller spends 2,598 cycles in its states (one to start,
8 and 8 quiet cycles before the march, the march's 2,560 operations, a flush
of 4, and 8 and 8 quiet cycles and one restart after it), and its request
synchronizer and the drain take about 3 more, so 2,601. The handshake (the
bridge's arm and request states, the acknowledge synchronizer and the done
register, seen by a testbench that polls ``bist_done`` on ``pclk``) takes
three to five ``pclk`` cycles, 15 to 25 ns, by the phase of the clocks. The
testbench counts the whole time over the ``clk`` period, so a run counts
2,601 plus 18 to 30 cycles at 833 ps, at most 2,631, which is the grade's
BIST goal. The testbench, whose clocks start together, counts 2,627 at
0.833 ns; at the periods 1.25, 1.0, 0.625 and 0.5 ns it counts 2,614, 2,618,
2,628 and 2,635, which puts the ``clk`` part at 2,598 to 2,601 cycles and
the handshake at 17 to 20 ns. A start by ``bist_start`` takes up to one
``pclk`` cycle more (2,635 cycles at 833 ps and 2,630 at 1.0 GHz, against
2,627 and 2,618 by register).

The change is the patch ``speed_grade/rtl.patch`` (with ``design.patch``),
applied after the 2.0 patches by ``make speed-grade-sources``. The grade's
design description gives ``clk`` 0.833 ns, so every bench, gate-level and
mutant run sees the grade's ratio of six ``clk`` cycles to one ``pclk``
cycle. The 1.2 testbench, model and vectors are used unchanged; the added
stages change the engine's timing inside, so 3.0 and 2.0 differ cycle for
cycle there, and the function is carried by the testbench against the model
at RTL and gate level.

Floorplan and clocks of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, power grid, macro places and pins are those of release 1.0, the
pins read from the routed 1.0 block and fixed. The receiver's window is 833 -
650 = 183 ps. At SS it loses 30 ps to uncertainty, the setup time, and the 5%
derates on the clock paths of the port register and of the register that the
budgets count from, which on a 340 ps LVT tree took 61 ps. The register
tree is therefore built from SLVT buffers (about 270 ps at SS), the 54 port
registers hang on a leaf of their own about 20 ps ahead of the registers'
mean (the budgets allow 30), and the pin buffer and one delay cell per pin
are sized together from setup at SS and hold at FF. The macros' clock lead is
aimed at 60 ps, so that the macro inputs need no hold cells at FF while the
write paths keep over 100 ps at SS.

The targets are those of release 2.0 at 833 ps, and in addition at most 110
mW on the workload at TT (estimate), line cycles within 8,143 and the bench's
plan of 7,910, the turnaround within 40 cycles, BIST within the count derived
above, and a worst clock slew at TT of at most 35 ps. The run record is
``runs/speed_grade.rst``.

Release 3.1
-----------

Release 3.1 is release 3.0 with the core-reset handshakes of the APB and
BIST crossings and the solver's windows of strong edges mended. The register
map, ``ID`` (``0x5EA1_0120``), cycle counts and receiver link at the pins
are those of 3.0, and so are the clocks, modes, ports, outline and pins.
Against 3.0 it changes the following, and nothing else:

======================  ===================================================================
item                    release 3.1
======================  ===================================================================
APB bridge              ends an access whose core request meets the in-reset flag, and closes the request on the core's later answer
BIST start              waits while the in-reset flag is seen, and is aborted only by a core reset that begins after it
BIST controller         takes no start during the in-reset stretch, and holds its result across a core reset
solver                  where ``det <= 0``, solves with each diagonal term one larger and a negative ``e`` one nearer to zero
layout                  a new implementation from synthesis to GDS with the 3.0 flow and floorplan
======================  ===================================================================

What a core reset now does to an access and to a BIST start is in
:doc:`interface` (Core reset alone, APB during a core reset), and the solver
in :doc:`estimator` (Solver). The change is the patches in ``mend/``,
applied after the 3.0 patches by ``make mend-sources``; they hold the RTL,
the testbench checks, the model and the cases ``stripes`` and
``stripes_pixels``. The targets are those of 3.0, which include release
2.0's worst setup slack of at least +50 ps at SS and register insertion at
SS within 5 ps of 1.0's. The run record is ``runs/mend.rst``.
