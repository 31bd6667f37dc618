Verification
============

The top-level testbench ``seam_aligner_tb`` (``tb/seam_aligner_tb.sv``) holds
the block once as ``dut`` and plays the sensor receiver, the ISP and the APB
master around it. It is written from :doc:`interface` and the reference
model's case files, not from the RTL, and it never looks inside the design. Every
blended beat and every record that the block sends is compared with the model,
and every link and reset rule of the interface is checked on every cycle.

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` as its
last line, or prints ``BENCH FAIL`` with the reason and the ``clk`` cycle of
the first fault. Before it passes, a run prints how many blended beats,
records and receiver beats it checked, so that an empty run is easy to spot.

Running
-------

``tb/bench.f`` lists the RTL, the SRAM models in ``tb/sram/``, the kit cells
and the testbench, and finds any further module in ``rtl/`` by its file name.
Runs start from the top of the repository, because the case files are read
from ``tests/cases/``. With Verilator, for example::

    verilator --binary --timing -Wno-fatal -f tb/bench.f --top-module seam_aligner_tb -o bench
    obj_dir/bench +test=workload +period_ns=1

The same file list runs in the project's four-state simulator, whose command
is given in ``tools/``.

=========================  =================================================================
plusarg                    meaning
=========================  =================================================================
``+test=NAME``             the run, from the table below
``+period_ns=P``           ``clk`` period in ns, 1 if not given; ``pclk`` is always 5 ns
``+cases=DIR``             folder of the scenes, ``tests/cases`` if not given
``+scene=NAME``            the first scene of a traffic run, in place of its default
``+seed=N``                seed of the random ready and gap pattern of run ``edge``
``+sram_fault=LIST``       stuck read data bits in the SRAM models, see below
=========================  =================================================================

``LIST`` holds one or more entries separated by commas, each written
``PATH[:BIT[:VALUE]]``. Every SRAM model whose instance name ends with
``PATH`` reads data bit ``BIT`` (5 if not given) as ``VALUE`` (1 if not
given). Names are compared with ``/`` taken as ``.`` and without backslashes
and spaces, so that netlist names match too. For example,
``+sram_fault=u_pyr.u_macro:63:0`` holds bit 63 of all five pyramid banks at 0.
Run ``bist_fault`` works out the fail flags it expects from the same list.

The scenes and the file formats are described in the reference model's README
(Case files, Scenes). A scene whose files are missing, short or out of strip
order stops the run with ``BENCH FAIL`` before any traffic.

Sensor stream
-------------

A run builds the whole sensor stream before it starts and tags every beat with
the line number that the block must give it, or marks it as a beat that the
block must discard. After a core reset the block discards up to the end of a
seam 4 right strip, so the stream starts with a discarded line (workload,
limits, edge) or with the last strip of one (the other runs). The receiver
beat is offered with ``rx_valid`` high until it is taken, and only the
``edge`` run leaves gaps between beats.

Checks in every run
-------------------

The monitor samples every port on the rising edge of its clock. The bench
drives its own inputs on the falling edge, so that no input changes on an
edge that samples it.

* A valid beat on either ISP link stays valid and unchanged until it is taken.
  Only a core reset may cut it short.
* ``isp_strip_last`` is high on every 16th beat and on no other. Blended
  strips and records arrive in seam order 0 to 4, and each seam is constant
  within its strip.
* Every blended beat and record equals the next one the model gives, and
  nothing arrives that the model does not give.
* Neither ISP link runs more than one seam ahead of the other, because the
  block starts a seam only with the output FIFO and the record buffer empty.
* The receiver runs at most one line ahead of the engine. When the bench's
  first beat of seam ``s`` of line ``n`` (``n >= 44``) is taken, every record
  before that of seam ``s`` of line ``n - 1`` must have been taken, and so must
  every blended beat before it. For example, seam 2 of line 45 may start only
  after seven records have been taken (five of line 43 and two of line 44).
* ``rx_ready``, ``isp_strip_valid`` and ``isp_record_valid`` are low from the
  fourth ``clk`` edge that samples ``rst_n`` low until the third edge after it
  rises. This allows for the two synchronizer flops and the output register.
  With ``test_mode = 1`` the synchronizer is bypassed, and the outputs must be
  low from the second edge that samples ``rst_n`` low until the first edge
  after it rises.
* From the first reset on, ``rx_ready``, both ISP valids, ``pready``,
  ``bist_done`` and ``bist_fail`` are never unknown. ``pslverr`` and the read
  data are never unknown when an access completes.
* APB-side registers complete with no wait state, and no access may take more
  than 64 ``pclk`` cycles.
* A watchdog ends the run when nothing has moved on any link for 30,000
  ``clk`` cycles.

March C- makes ten passes over 256 words with at most one access a cycle, so
no BIST run can be shorter than 2,560 cycles. The bench fails a shorter run,
and it uses this bound for the time in which the receiver and the ISP links
must stay quiet after the links have drained.

Test plan
---------

The last column names the sections of :doc:`interface` and the rows of
:doc:`design_review` that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it checks
     - rule or review case
   * - ``workload``
     - INIT written from the scene and read back, lines back to back, ISP
       always ready. Every output is compared with the model. The longest
       interval between the accepted first beats of consecutive lines from
       line 44 on is printed as ``FIGURE line_cycles``. It must be at most
       9,500 ``clk`` cycles, the line budget, and also at most 7,910 cycles,
       the cycle plan of the specification (five seams of 1,552 cycles and
       150 for the line). The second bound fails an engine that repeats
       reads, which costs time but leaves every output correct. At the end
       ``DISPLACEMENT`` equals the last record of each seam and ``STATUS``
       counts 49 lines with ``filled`` set.
     - Line budget, Outputs, Registers; R8
   * - ``bist``
     - A run from idle started by ``BIST_CONTROL``, with ``BIST_STATUS.busy``,
       ``rx_ready`` and the ISP valids checked during it. All 20 macros pass on
       the registers and the pins. The time from the write to ``bist_done``
       is printed as ``FIGURE bist_cycles`` and must be between 2,560 and
       20,000 cycles. Starts during a run are ignored and none is queued.
       Then a run started by the ``bist_start`` pin, a run started by both in
       one cycle (one run only), an APB reset during a run (no result
       reported), and a core reset during a run (``done`` and ``aborted``,
       every fail flag set), each followed by a clean run.
     - Memory BIST, APB reset alone, Core reset alone, Requests that meet; R6
   * - ``bist_fault``
     - With ``+sram_fault=g_seam[2].u_slice.u_odd.u_macro,g_seam[1].u_slice.u_even.u_macro:5:0``
       bit 5 of seam 2's odd bank is stuck at 1 and bit 5 of seam 1's even
       bank at 0, so the first fails the all-zero reads and the second the
       all-one reads. Exactly ``bist_fail`` bits 10 and 5 are set, with
       ``any_fail``, on the register and the pins.
     - Memory BIST (fail flag table)
   * - ``limits``
     - The limits scene (dy of +7, +1 and -7 on all four phases of ``n mod 4``,
       dx of +15 and -16 pixels) against the model.
     - Estimator windows; R1
   * - ``edge``
     - The edge scene, where the alpha term holds the unobserved component,
       with random gaps on the receiver link and random ready patterns on both
       ISP links.
     - Links, Estimator solver
   * - ``stalls``
     - On the limits scene: ``isp_strip_ready`` low for 20 cycles after beat 3
       of the first blended strip, then ``isp_record_ready`` low for 5,000
       cycles from the third record with the strip link running, then both
       links low for 12,000 cycles in the second estimated line. The link and
       one-line-ahead checks hold throughout and every output matches.
     - Back-pressure, Outputs; R4
   * - ``core_reset``
     - The shortest core reset (4 cycles) at 17 points across an open read and
       an open write of ``INIT_DISPLACEMENT``. Each access ends, a read returns
       the written value or ``pslverr``, and the register is cleared after.
       Then the workload scene with a core reset in the middle of seam 1 right
       of line 44. Core registers answer ``pslverr`` in their first access
       cycle during the reset and in the first cycle after it, ``ID`` answers
       normally, and the ``INIT`` registers are back at their reset values.
       The sensor continues the interrupted line, which is discarded, and then
       sends the second scene, whose every output must match.
     - Core reset alone, APB during a core reset, Strip order; R5, R7
   * - ``apb_reset``
     - The second scene with register traffic, an APB reset during an open
       read while the lines fill and another during an open write once the
       seams estimate. The first access after each reset (``presetn`` high for
       two ``pclk`` edges) completes normally, the ``INIT`` registers keep
       their values, the ``BIST_*`` registers are clear, and every output
       matches.
     - APB reset alone; R5
   * - ``bist_traffic``
     - The workload scene with BIST started while a blended beat waits on the
       ISP and 8 beats of seam 1 left of line 44 have been taken. The receiver
       stops at the end of line 44, the outputs of lines 43 and 44 arrive and
       match, and the receiver and ISP links stay quiet during the run. The
       second scene's ``INIT`` values, written while line 44 estimates, apply
       only after the run, and the second scene then matches from line 0.
     - Memory BIST, Requests that meet; R6
   * - ``order_error``
     - The second scene with five bad lines: a repeated left strip, a
       ``rx_last`` on beat 7, a missing ``rx_last``, a seam change within a
       strip, and a wrong seam in line 44 while line 43 is estimated. Each sets
       ``STATUS.order_error``, which ``STATUS_CLEAR`` clears. The dropped lines
       do not count, so every output matches and ``STATUS`` counts 46 lines.
     - Strip order, Registers
   * - ``registers``
     - Every register's reset value and ``ID``. Read and write of all ten
       ``INIT`` registers with two complementary patterns, and
       ``DISPLACEMENT`` and ``GAIN_OFFSET`` following them with the
       displacement clamped. Writes to read-only registers ignored, write-only
       registers, ten unmapped addresses with ``pslverr`` and no effect. An APB
       reset keeps the core registers, and a core reset clears them and
       refuses core accesses while it lasts. Then ``test_mode`` is set to 1
       with both resets held, as a tester does. Registers and a BIST run work
       with the resets taken from the pins, ``bist_done`` is low one ``pclk``
       edge after ``presetn`` falls, and ``rx_ready`` one ``clk`` edge after
       ``rst_n`` falls.
     - Registers, APB during a core reset, Resets
   * - ``faint``
     - The faint scene against the model. Each seam has one edge across the
       line direction over texture of about 2 grey levels in 8 bits, and
       ``INIT`` two lines off in ``dy``. ``Sxx`` is large and ``Syy`` small, so
       ``c`` is normalized to between 287 and 761, and its low bits move the
       determinant by 1 to 3 percent. The alpha term damps ``dy``, whose step
       in the last level-0 iteration is still over 10 (in 1/256 line) for
       most records, so such an error reaches the record.
     - Estimator solver

What the testbench cannot see
-----------------------------

That no engine read meets a receiver write on one macro, and that the BIST
select never meets an access, cannot be observed at the ports. The slices
assert the first on every cycle in every run. For the second, all the bench
can check from outside is that every macro passes BIST and that the traffic
before and after a run is correct.

Some parts of the design have no effect at the ports, so a change to them
passes every run. The sign-off mutation check can draw such changes:

* The clock gates of the slices' write data registers save power only. A data
  register feeds its macro only on a write, and it is loaded on the edge that
  registers that write whether its gate opens on other cycles or not.
* The first stages of a blend pass (the engine's blend beat and the blend
  unit's input, lane and product registers) are part of the blend unit's busy
  term, but its readers never depend on them. The sequencer reads
  ``output_room`` only before it starts a seam, ignores it for 8 cycles after
  a blend pass and sees it through two registers, so the pass has left the
  pipeline by then. The BIST controller reads ``output_empty`` only with the
  engine idle, four cycles after the last blend beat. The beats of a pass come
  back to back, so at that point the beat before the last one still holds the
  later stages busy.
* The engine's reference row buffers are 64 pixels long, and at levels 1 and
  2 only the first 32 and 16 are read. The pixels beyond are stale and never
  reach the head, and every level 0 starts with a prime pass that reloads the
  whole buffer.

Release 1.1
-----------

Release 1.1 adds ``SEAM_HOLD`` (section "Seam hold" of :doc:`interface`).
Its testbench, reference model and vectors are patches that
``make hold-sources`` applies to a copy of the 1.0 sources, so the testbench
described above is still that of release 1.0. The patched testbench keeps
every 1.0 check, with ``ID`` at ``0x5EA1_0110`` and ``0x020`` in place of
``0x018`` among the unmapped addresses. To stay at twelve runs, the faint
scene moves into run ``edge`` after a core reset, and run ``hold`` takes its
place.

The model takes the ``SEAM_HOLD`` bits that each line samples from the held
cases (reference model README, Held cases), and the testbench writes every
change of them in the middle of a line. The engine starts seam ``s`` as soon
as the record of seam ``s - 1`` has been taken and sends the blended strip
only at the end of the estimate, which takes about 1,450 cycles. The bench
therefore writes 600 cycles after that record, for the highest seam whose bit
changes, and fails if the write ends after the seam's first blended beat. A
design that took the bit at once would blend or report half a line at the
wrong state. For example, seam 2's bit for line 44 of run ``hold`` is written
600 cycles after the record of seam 1 of line 43. The held records are also
checked without the model. A held record must equal ``DISPLACEMENT`` and
``GAIN_OFFSET`` as read before the line, and each held line must report the
state of the line before it.

``make hold-cases-check`` runs the patched model again in a scratch folder
and fails if any scene or held case differs from the patched copy. It then
changes one held record of case ``second_held`` with the sed script in
``tests/cases/hold_cases/`` and must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - checks added in release 1.1
     - rule or review case
   * - ``workload``
     - None. ``FIGURE line_cycles`` stays at 7,606.
     - Line budget
   * - ``bist``
     - ``FIGURE bist_cycles`` stays at 2,618. After the 1.0 runs, a core
       reset and lines 0 to 44 of the workload, with seam 2's bit set in the
       middle of its line 44. A run started by ``bist_start`` from idle, then
       case ``second_held``. ``DISPLACEMENT(2)`` and ``GAIN_OFFSET(2)`` read
       before the run read the same during the refill, while seam 0 shows the
       new ``INIT``, and seam 2's first record after the refill and every one
       after it equal them.
     - Seam hold, BIST start with seams held
   * - ``bist_fault``
     - None.
     - Memory BIST
   * - ``limits``
     - After the 1.0 limits scene, a run started by ``BIST_CONTROL`` and the
       calibration sequence. With the receiver stopped after five lines of the
       refill, ``INIT`` of seams 0, 2 and 4 is written beyond the range (dy of
       ``0x7FFF`` and ``0x8000``, dx of ``0x8000``) and read back clamped to
       +1,792, -1,792 and -4,096, and ``SEAM_HOLD`` is set to ``0x15``.
       ``INIT`` writes after that move ``DISPLACEMENT`` of seams 1 and 3 only.
       Case ``limits_calibration`` then blends seams 0, 2 and 4 at exactly the
       clamped values, which every one of their records carries.
     - Seam hold, ``SEAM_HOLD`` write during a refill; R1
   * - ``edge``
     - The faint scene after the edge scene, a 4-cycle core reset and the
       reset values of ``SEAM_HOLD`` and the ``INIT`` registers, with the same
       random gaps and ready patterns.
     - Links, Estimator solver
   * - ``stalls``
     - None.
     - Back-pressure
   * - ``core_reset``
     - 17 short core resets across an open read of ``SEAM_HOLD`` and 17
       across an open write, each followed by a read of 0 (or of the written
       value, for a write that completed). In traffic ``SEAM_HOLD`` is
       ``0x18``, since seams 3 and 4 of line 43 never start before the reset.
       During the reset it answers ``pslverr`` in the first cycle, after it
       reads 0, and the second scene matches the vectors without a hold.
     - Core reset alone during a ``SEAM_HOLD`` access; R5
   * - ``apb_reset``
     - ``SEAM_HOLD`` written while the lines fill keeps ``0x0A`` across an APB
       reset during an open read, and reads ``0x0A`` or ``0x15`` after an APB
       reset that cuts a write of ``0x15``. It is cleared before line 43, so
       the bits only pause the refill, whose state is already ``INIT``.
     - APB reset alone during a ``SEAM_HOLD`` access
   * - ``bist_traffic``
     - The 1.0 run with seam 2's bit set in the middle of its line 44 and case
       ``second_held`` after the run started by ``BIST_CONTROL``, with the
       checks of run ``bist`` on seam 2.
     - BIST start with seams held; R6
   * - ``order_error``
     - None.
     - Strip order
   * - ``registers``
     - ``SEAM_HOLD`` reads 0 after reset, and reads back bits 4:0 of four
       patterns with bits 31:5 at 0. While no line is in, held seams keep
       their ``DISPLACEMENT`` and ``GAIN_OFFSET`` when ``INIT`` changes, the
       others follow it, and released seams load it again. An APB reset
       keeps ``0x19``, a core reset refuses the register while it lasts and
       clears it, and in test mode the register survives an APB reset and is
       cleared by the core reset.
     - Registers, Seam hold
   * - ``hold``
     - Case ``moving`` (145 lines). Seam 2 is held from line 44 to 143, with
       its bit set in the middle of its line 43 and cleared in the middle of
       line 143, and all five seams from line 100 to 103, with both writes in
       the middle of seam 4's line. Every seam 2 record from line 44 to 143
       equals ``DISPLACEMENT(2)`` and ``GAIN_OFFSET(2)`` read after line 43,
       which are read again every ten lines. APB resets at the 20th held line,
       cutting a write of the same bits, and at the 70th keep ``SEAM_HOLD`` at
       ``0x04``. Every seam's line, held or not, takes at least 1,152 cycles,
       the reads of its nine iterations (3 x (272 + 85 + 27)), and no line
       takes more than the 7,910 cycles of the cycle plan. The other seams
       follow the drift, and seam 2 catches up in line 144, as the model gives.
     - Seam hold, ``SEAM_HOLD`` write during a seam's line

All twelve runs take 26.2 s of simulation together (``rtl_simulation_s``),
against 9.9 s in release 1.0. Run ``hold`` takes about half of it, because
a seam held for 100 lines needs 100 estimated lines of about 7,400 cycles
each, while the 43 lines of a refill take only 160 cycles each.

The bench sees which lines come out held, not the cycle at which the engine
samples a bit. A design that sampled it up to about 600 cycles into the
seam's line would pass as well.

Release 1.2
-----------

Release 1.2 adds ``gain_only``, bit 8 of ``SEAM_HOLD``. The engine samples it
with the seam's bit when the seam's line starts. A held line with it set is
estimated and blended at the new displacement, which the seam keeps, but
with the held gain and offset, and the tracker is not stepped. The bit has no
effect on a seam whose own bit is clear, nor on the refill. The testbench,
reference model and vectors of 1.2 are patches that ``make gain-sources``
applies after those of release 1.1. The bench still has twelve runs and
keeps every 1.1 check, with ``ID`` at ``0x5EA1_0120``. The 1.2 model writes
the 1.1 cases ``moving``, ``second_held`` and ``limits_calibration`` exactly
as before.

The held cases now give the whole ``SEAM_HOLD`` value that each line samples,
bit 8 included (reference model README, Held cases). The bench writes every
change in the middle of the line before, in the highest seam whose line
changes between clear, held and gain-only. A change of ``gain_only`` matters
only to the seams that are held, so it is placed by them.

Run ``hold`` gets the new checks without a longer moving scene. It first
plays case ``moving`` with ``gain_only`` set and no seam bit up to seam 2's
line 43, and the refill and line 43 must still match the 1.1 vectors. After
line 144 it writes ``0x104`` and starts a BIST run, and plays case
``gain_held``, 54 lines of a scene whose seams move sideways while their gain
and offset drift. Seam 2 keeps the moving scene's state across the run and
estimates the new scene from it.

=====  ===========  ==========================================================
lines  SEAM_HOLD    seam 2
=====  ===========  ==========================================================
0-42   ``0x104``    not refilled, the other seams load the new ``INIT``
43-46  ``0x104``    gain-only
47-48  ``0x004``    held
49-50  ``0x104``    gain-only
51-53  ``0x100``    tracks both, ``gain_only`` has no effect
=====  ===========  ==========================================================

``make gain-cases-check`` runs the 1.2 model over every scene and held case
in a scratch folder and fails if any folder differs from the patched copy.
It then changes seam 2's record of line 44 in case ``gain_held`` so that it
reports the held displacement, as a full hold would, with the sed script in
``tests/cases/gain_cases/``, and must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - checks added in release 1.2
     - rule or review case
   * - ``registers``
     - ``ID`` reads ``0x5EA1_0120``. ``SEAM_HOLD`` reads 0 after reset and
       reads back bits 8 and 4:0 of four patterns, with bits 31:9 and 7:5 at
       0. With seams 1 and 3 held and ``gain_only`` set, ``INIT`` changes
       move the other seams only, and with ``gain_only`` alone every seam
       follows ``INIT``. An APB reset keeps ``0x119`` and a core reset clears
       it. In test mode ``0x113`` survives an APB reset and is cleared by the
       core reset.
     - Registers, Seam hold
   * - ``hold``
     - The table above. ``SEAM_HOLD`` is read as each line of case
       ``gain_held`` starts, the first time about 10,000 cycles after the
       write, and it keeps ``0x104`` across an APB reset in the second
       gain-only line. After each gain-only record of seam 2,
       ``DISPLACEMENT(2)`` equals the record's ``dx`` and ``dy``, and
       ``GAIN_OFFSET(2)`` and the record's gain and offset equal the held
       values. Seam 2's displacement must move in at least three of its six
       gain-only lines. The held lines report exactly the state that the
       last gain-only line left. The other seams end the scene at another
       gain and offset than they started from, and every record matches the
       model.
     - Seam hold, ``SEAM_HOLD`` write during a seam's line
   * - the others
     - None, apart from the value of ``ID``.
     - Registers

The sign-off run ``seam_aligner_gain`` of the 1.2 sources (design, bench,
coverage and mutants) gives these figures.

===============================  ========================================================
figure                           value
===============================  ========================================================
``bench_line_cycles``            7,606, as in release 1.1
``bench_bist_cycles``            2,618, as in release 1.1
``rtl_simulation_s``             26.3 s for all twelve runs, 14.2 s of it in run ``hold``
line coverage                    99.1 % (1,403 of 1,416)
branch coverage                  98.0 % (641 of 654)
mutants caught, all              27 of 30 (90 %)
mutants caught, control          20 of 20 (100 %)
===============================  ========================================================

Run ``hold`` simulates 878 us against 777 us in release 1.1, for the BIST
run and the 54 lines of case ``gain_held``. Every run passes, and so does
the assertion that holds the loop turnaround to 40 cycles. The three surviving mutants are of the kinds that the section
"What the testbench cannot see" lists: the write data clock gate of a slice,
the blend unit's busy term, and the stale end of a reference row buffer.

Release 2.0
-----------

Release 2.0 clocks each macro through a clock gate of its own and leaves
the function of 1.2 as it was, so the 1.2 testbench, model and vectors are
used unchanged. The gate passes an edge only while the macro's chip enable
is high, and the macro model does nothing on an edge with ``ce_in`` low, so
each run sees the same reads and writes. Runs ``bist`` and ``bist_fault``
reach every macro through its gate, at RTL and at gate level, and the other
runs access the banks as before. The gate's four-state model
(``low_power/cells/macro_clock_gate_cells.v``) serves the reset check.

The sign-off run ``seam_aligner_low_power`` of the 2.0 sources gives the
1.2 figures: ``bench_line_cycles`` 7,606, ``bench_bist_cycles`` 2,618,
99.08% of lines and 98.01% of branches, 27 of 30 mutants caught with the
same three survivors, 20 of 20 control mutants, and every run on the 2.0
netlist at gate level (24 of 24 items of gatesim). ``make
low-power-rtl-equiv`` proves the 2.0 synthesis equal to the 1.2 RTL with
each macro gate made a buffer, which leaves the macro clock pins as the
only difference.

Release 3.0
-----------

Release 3.0 runs the 2.0 function with ``clk`` at 833 ps. The grade's
design description gives that period, so the testbench, its gate-level runs
and the mutant runs all see six ``clk`` cycles to one ``pclk`` cycle, and
the 1.2 testbench, model and vectors are used unchanged. The blend pass is
one cycle longer, which the testbench takes as it takes any latency inside
the block, since it checks each strip and record against the model by
content and order, not by cycle.

The sign-off run of the 3.0 sources in CI (commit ``ed487db``) gives
``bench_line_cycles`` 7,610 and ``bench_bist_cycles`` 2,627 (goals 8,143
and 2,631), 99.10% of lines and 97.97% of branches, 28 of 30 mutants caught
(two more proved equivalent) and 20 of 20 control mutants. The two
survivors are of the kinds listed above: the stale end of a reference row
buffer, and a slice's reference data clock gate held enabled.

The record run of the release layout (``runs/speed_grade.rst``, Sign-off)
gives the same figures, and its gate-level check passed 24 of 24: the
twelve runs on the 3.0 synthesis and on the routed netlist, each from three
random start states and from all ones, the BIST run over the 20 macros and
the BIST fault run among them. Its equivalence check proved the routed
netlist equal to the synthesised one (6 of 6), and its RTL check proved
the synthesis's 177 outputs and 13,938 of its 14,963 registers' next states
equal to the 3.0 RTL and found no difference in 64 random runs of 20,000
cycles; the other 1,025 are matched by that random simulation alone (in
1.0 about 1,040 such points were the blend lanes'; which they are in 3.0
was not traced). CI's proof of the stitched 3.0 netlist against the
3.0 RTL (``make speed-grade-ci``) passed. The reset check on the routed
netlist found every control output known 400 cycles after reset. The
function of 3.0 differs from 2.0's cycle for cycle inside the blend, which
is one cycle longer a seam, so no proof relates the two: the testbench
against the model, at RTL and on both netlists, carries the function.

Release 3.1
-----------

Release 3.1 is release 3.0 with the core-reset handshakes of the APB and
BIST crossings and the solver's degenerate windows mended (sections "APB
during a core reset", "Core reset alone" and "Memory BIST" of
:doc:`interface`, and section "Solver" of :doc:`estimator`). Its testbench,
model and vectors are patches in ``mend/`` that ``make mend-sources``
applies after the 3.0 patches. Sign-off allows twelve runs, so the new
checks are added to the runs of their subject, each after that run's own
checks, and every run still starts from one power-up:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - added checks
     - interface
   * - ``core_reset``
     - A read and a write of ``INIT_GAIN_OFFSET(1)`` with ``rst_n`` falling
       from one ``pclk`` cycle before the setup edge to 1.5 cycles after it,
       in eighths of a cycle, and held low for 6,000 cycles. Each access
       must end within 10 ``pclk`` edges of the fall while ``rst_n`` is
       still low, with ``pslverr`` or its normal result; ``ID`` and
       ``BIST_STATUS`` then read normally, a core access is refused in its
       first cycle, and after the reset the register reads its reset value
       and takes a write.
     - APB during a core reset
   * - ``bist``
     - Three power-ups with both reset pins low for five ``pclk`` cycles and
       released together: a register start as the first access, and
       ``bist_start`` pulses first sampled at the second and third ``pclk``
       edge after the release. Then register starts 0 to 12 cycles after a
       20-cycle core reset alone. Each must run and pass, or be refused in a
       way that software or a tester can see, never reported with fail
       flags on good macros.
     - Memory BIST; Core reset alone
   * - ``bist_traffic``
     - Once the traffic has drained, 13 register starts, each met by a
       4-cycle core reset 0 to 20 cycles after the write. A start reported
       aborted must not stop the receiver for more than 16 cycles, one
       reported done must pass after a full run, and a second start 300
       cycles later must take a full run and pass.
     - Core reset alone; Memory BIST
   * - ``bist_fault``
     - With the run's faulty macros, a core reset of 4 to 6 cycles starting
       2,570 to 2,640 cycles after the start, in steps of 2. No point may
       report a pass: each must give ``done``, ``aborted`` and every fail
       flag, or the run's own result.
     - Core reset alone
   * - ``edge``
     - Cases ``stripes`` and ``stripes_pixels`` after two more core resets:
       every seam's strips are constant along the row (or across lines) with
       stripes of period four, and the right strip lies one line (or one
       pixel) behind. Besides the records, every seam's ``dy`` (or ``dx``)
       must lie within 256 +- 8 on every estimated line.
     - Solver (:doc:`estimator`)

The bench sees a BIST run's switch only at the pins: with no traffic,
``rx_ready`` is low only while the core holds a run, and it stays low for
more than 16 cycles only when the macros are switched.

Each of these five runs fails on the 3.0 sources with the 3.1 testbench and
cases, on its own added check, and passes on the 3.1 sources. On 3.0 the access stays open through
the whole reset and ends 37 to 39 cycles after it, the first access after
power-up reports every macro failing, an aborted start is run by the core
after its reset, a reset just after ``bist_ack`` reports a pass on two
faulty macros, and ``dy`` stays 0 on the stripes. On 3.1 all twelve runs pass
and take about 23 s together, and the bench counts 7,610 cycles a line and
2,627 for a BIST run, as in 3.0.

In ``stripes_pixels``, stripes of period four pixels at phases 0 and 2 are
not estimated to the true displacement, with or without the mend: at levels
1 and 2 the strip-end clamp leaves edges that throw ``dx`` several periods
away. The case therefore holds phases 1 and 3 only (reference model
README).
