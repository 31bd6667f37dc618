Design review
=============

The first review of the plan, made before design work from the
requirements and the plan alone, worked concrete cases through it. A second
set of cases came later from reading the plan and the requirements. Each
row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Runs are the testbench's ``+test=`` runs;
checks are the project's scripts and the sign-off command's items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Line 100 in, dy = +1: the level-2 window's bottom warped sample needs
       pyramid row 96, which needs line 102, so its slot still holds the row
       from 32 lines earlier. Level 2 was only right for dy up to 0 to +4
       depending on n mod 4, level 1 up to +6.
     - high
     - The level-1 and level-2 windows are placed against the newest row built
       at their level (:doc:`estimator`, Windows), so every row read at any
       displacement in range exists. The model asserts it on every read.
     - run ``limits``: dy = +7, +1 and -7 on all four phases of n mod 4, and
       the dx limits, against the model
   * - R2
     - 13 columns of 16.72 um with seven pin channels and the 14 um rule need
       315 to 385 um against a 304 um core, and 12 um channels are too short
       for taps.
     - high
     - 15 um channels, neighbouring seams back to back, the pyramid banks in a
       row under the engine; the band takes 242 um.
     - the floorplan check in CI (macro positions, orientations, channel
       widths, rows beside macros) and ``signoff run --early`` with its tap
       rule on the placed design
   * - R3
     - With 300 ps of insertion a register-driven ``rx_ready`` arrives at
       385 ps against 320 ps.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so the
       insertion cancels; about 150 to 200 ps of the 350 ps remain in use.
     - sign-off port budget items in ``func`` and ``bist`` at SS and FF, from
       the first routed run
   * - R4
     - The ISP holds ready low 20 cycles mid-strip and a two-entry skid buffer
       drops beats; a 2,500-cycle stall lets line n+1 overwrite a slot still in
       use.
     - high
     - An output FIFO for a whole strip and its record; a seam starts only
       with room; dy limited to -7..+7; ``rx_ready`` falls at a strip's first
       beat while that seam's previous line is unfinished.
     - run ``stalls`` (20 cycles mid-strip, record link alone, both links
       longer than a line), every beat and record against the model
   * - R5
     - A core reset of 2 ns between two ``pclk`` edges is missed and the core
       ignores the open request, so ``pready`` never rises; a reset between
       acknowledge and sampling returns cleared data.
     - high
     - Shortest reset pulse specified; in-reset flag stretched to 16 cycles; a
       surviving request gets an error acknowledge; read-data and error
       registers without reset; a new request only with the acknowledge low
       and the flag clear.
     - runs ``core_reset`` (shortest reset during an open read and an open
       write, long reset under traffic, access in the first cycle after) and
       ``apb_reset``
   * - R6
     - BIST started at cycle 9,900 of a line: the next line's strips are
       accepted into deselected macros and the engine estimates against March
       patterns.
     - medium
     - While BIST runs the datapath is held as in reset and the fill count
       clears, so the refill follows the first-lines rule.
     - run ``bist_traffic``
   * - R7
     - After a core reset the slot pointers restart over the old image, and
       the windows mix old and new lines.
     - medium
     - A fill count; no estimate or gain update uses a line from before the
       last reset or BIST run; seams start from their registers.
     - run ``core_reset`` (records after the reset against a fresh model of a
       different scene); the four-state reset simulation
   * - R8
     - With lines offered every 10,000 cycles the line-time figure passes
       whatever the engine needs.
     - medium
     - Lines offered back to back, the block's ``rx_ready`` paces them, and
       ``line_cycles`` is the steady-state time between accepted line starts.
     - run ``workload`` and its ``FIGURE line_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ISP stalls records but keeps taking strips. With one record buffer
       and a start condition on the strip FIFO alone, seam 1's record
       overwrites seam 0's about 1,500 cycles later.
     - high
     - A seam starts only when the output FIFO and the record buffer are both
       empty (:doc:`interface`, Outputs).
     - run ``stalls``, record link held low over several seams while the strip
       link runs
   * - S2
     - A core reset while the receiver is at beat 8 of seam 2 right: after the
       reset, strips filed by ``rx_seam`` pair line L+1 of seams 0 to 2 with
       line L of seams 3 and 4 for ever, or the stage waits for seam 0 and the
       link hangs.
     - high
     - After a core reset, and after an order error, the receiver accepts and
       discards beats up to the last beat of seam 4 right, then starts at seam
       0 left of a new line.
     - runs ``core_reset`` (reset mid-strip, the stream continued beat-exact)
       and ``order_error``
   * - S3
     - Estimation started after 31 lines, but the level-2 rows then read reach
       back to lines before the reset.
     - high
     - The oldest line under any row read for line n is n - 43, so estimation
       starts when 44 lines are in (:doc:`estimator`, Windows).
     - run ``core_reset``: traffic, reset, then a scene with other content,
       every record against the model of that scene alone
   * - S4
     - BIST started while a blended beat waits on the ISP and eight beats of a
       receiver strip are in: the ISP valid is withdrawn, and the march
       destroys accepted pixels that are then counted as a line.
     - high
     - On a BIST start the receiver stops at the end of the line, every
       accepted line is finished and both ISP links drain before the macros
       switch to BIST.
     - run ``bist_traffic``
   * - S5
     - The core raises the acknowledge for a read, a four-cycle core reset
       follows, and the core answers the still-open request with an error
       while the APB side is sampling the first answer.
     - medium
     - The core answers a request found high after its reset only once the
       16-cycle stretch has ended, by which time an acknowledge already on its
       way has been taken.
     - run ``core_reset``, shortest reset during an open read
   * - S6
     - The test multiplexer select is set by case analysis in every mode, so
       its path is never timed, and a late select at one macro turns a good
       macro into a failure.
     - medium
     - The controller holds every macro enable inactive for 8 cycles before
       and after each switch of the selects. The ``bist`` mode drops the case
       analysis on the selects and times them as an 8-cycle path.
     - an assertion in every slice that no macro is enabled within 8 cycles
       of a select change (seen to fire with a 3-cycle window); runs ``bist``
       and ``bist_traffic``; sign-off timing of the ``bist`` mode

Review of the release 1.1 plan
------------------------------

The plan for seam hold as an ECO on the routed release 1.0 database was
reviewed in the same way before the patch was written. The runs below are
those of the patched testbench (section "Release 1.1" of
:doc:`verification`), and the figures of the ECO are in
``runs/eco_seam_hold.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The seam's displacement registers and the tracker's gain and offset
       are written only when their clock gate is enabled, and their D inputs
       carry no update condition. A patch that adds "not held" to those
       enables changes no register's fan-in cone, so a copy of the changed
       registers' cones keeps the old enables and a held seam still takes
       every new estimate.
     - high
     - The changed endpoints come from an equivalence run of the 1.0 netlist
       against the resynthesised patched RTL, in which clock-gate enable pins
       count like register D pins. The run finds the ten enables of
       ``u_seam_gate`` and ``u_state_gate`` among its 77 changed endpoints.
     - the endpoint list of ``make hold-endpoints``; ``make
       hold-patch-equiv`` on the patched database; sign-off's equiv and rtl
       on the ECO layout; run ``hold``: seam 2 held for 100 lines on a moving
       scene, its ``DISPLACEMENT`` and ``GAIN_OFFSET`` constant and its
       records at the held values while the other seams track
   * - E2
     - Seam 2 is held at its last good estimate and a BIST run starts. The
       refill reloads every seam from ``INIT_*``, which may still hold reset
       values, and seam 2 is then held there for good.
     - medium
     - A refill loads ``INIT_*`` only into seams whose bit is clear. To program
       a fixed alignment, firmware writes ``INIT_*`` with the bit clear, lets
       the refill load it and sets the bit before the first estimated line.
     - runs ``bist`` (started by ``bist_start``) and ``bist_traffic``
       (started by ``BIST_CONTROL``): seam 2 converges, is held, and its first
       record after the refill equals ``DISPLACEMENT(2)`` and
       ``GAIN_OFFSET(2)`` read before the run; run ``limits``: the calibration
       sequence against the model
   * - E3
     - With keep limited to placement, pins, pin order and outline, the added
       flops named in except match no change and nothing holds the 1.0 clock
       tree. Adding clock_tree then reports the new clock gate and the spare
       flops as unlisted additions.
     - medium
     - The [frozen] table keeps placement, clock_tree, pins, pin_order and
       outline. Its except list names, with the reason, only the 207 cells
       that the patch removes (written from the patch report, and checked
       against it by ``make check-frozen-except``), the ``SEAM_HOLD``
       registers and clock gate, the sampled bit and ``spare_*``.
     - the frozen check of the release run on the hold configuration, with
       cells added, removed, resized and moved and nets rerouted in the run
       record
   * - E4
     - Spare scan flops with tied inputs are on no chain, and the scan shift
       check fails on scan flops outside every chain. The flop that keeps a
       seam's sampled bit for the line in flight was not counted among the
       new flops at all.
     - medium
     - The new flops include ``line_held``. The spare flops and the patch's
       flops are spliced into the nearest chain between ``clk`` flops of one
       leaf net, the spares on free-running leaves only, so the chains stay
       within 5% and need no lock-up latch. The spare stage fails on any scan
       flop left off a chain.
     - the scan shift check on the ECO netlist with the regenerated chain
       report; the chain lengths in the run record
   * - E5
     - The blended line and the record take the displacement that the loop's
       registers load at the last solver update, from the stored or the
       solved value. Holding a line switches that select, so the hold reaches
       registers that the solver reads, and a cone rebuilt from resynthesised
       gates in filler gaps can lose the loop's setup margin.
     - medium
     - The sampled bit drives only that select and the enables of the two
       clock gates, and changes only at a line start. The copied gates are
       placed at the weighted centre of their pins, where the swept gates
       stood, then sized, and only then buffered, by repairs that touch new
       cells alone. A first placement that aimed the cones at the die's
       corner lost 400 ps on these paths.
     - sign-off slack in func at SS and FF on the ECO layout, with the worst
       setup at SS of at least +50 ps; the timing report through the sampled
       bit in the run record; the turnaround assertion of every run

Review of the release 1.2 plan
------------------------------

The plan for gain-only hold as a metal-only ECO on the routed release 1.1
database was reviewed against the released 1.1 design and its ECO record.
The runs below are those of the 1.2 testbench (section "Release 1.2" of
:doc:`verification`), and the figures of the ECO are in
``runs/eco_gain_hold.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The patch moves the displacement-side loads off ``line_held`` onto a
       new net. A router that destroys and reroutes every net whose pins
       changed, on M2 to M5 only, removes the M6 and M7 wire of those nets
       (``~line_held`` itself runs on M6), and the frozen layer check fails.
     - high
     - No changed net is rerouted whole. A pin that leaves a net loses its
       V1 (V2 on a scan flop's M2 D pin) and the stub behind it, and wire
       left ending in the air goes up to the vias into M6. The new pins of
       each net are routed together, on M2 to M5, in a session that holds
       every other net's wiring, to the nearest stretch of their net's wire.
       Where a 1.1 net runs over the changed loads, the patch's gate takes
       over that net, whose wire stays, and the old driver moves onto a new
       net. Where a spare group's tie trunk blocks the only free track over
       an AO22, the tie pins beyond it rejoin their tie net by new pieces.
     - the stage's layer comparison with the 1.1 DEF, which stops on any
       change to M1 or V5 and up and on any cell change (nine bad cases),
       and the router's checker on 1.1 and 1.2 around the changed wiring
       (its bad case lays a piece onto a neighbour); sign-off's frozen check
       with ``base_layers`` and ``layers``, whose M1 item counts the new V1
       vias and stands in ``signoff/pending`` as a tool row; the GDS XOR,
       empty on every held layer, M1 among them
   * - G2
     - The spare flops have only QN. With D = AO22(enable, data, not enable,
       QN), each cycle without a write loads the inverse of the stored bit,
       so ``gain_only`` toggles at 1 GHz and ``line_gain_only`` between line
       starts.
     - high
     - Each register is D = NOR2(reset, AO22(enable, data_n, enable_n, QN)).
       The NOR2 gives the loop its inversion and the core reset, and the
       flop holds the register's value. For ``gain_only`` the enable is
       ``u_seam_hold_gate``'s and data_n the QN of the write-data flop of
       bit 8; for ``line_gain_only`` the enable is ``start_seam`` and data_n
       the QN of ``gain_only``.
     - ``make gain-patch-equiv``, on the patched 1.1 netlist and on the
       routed 1.2 netlist, with the two spare flops renamed to the RTL
       registers; sign-off's equiv and rtl on the 1.2 layout; run ``hold``
       at gate level, which reads ``SEAM_HOLD`` about 10,000 cycles after
       the write and at every line start
   * - G3
     - Synthesis folds the ``ID`` constant into the D cones of
       ``u_apb/prdata_q``, so there is no tie net to move, and ``ID`` still
       reads ``0x5EA1_0110``.
     - medium
     - Bit 4's AO221 loses its ID term (its C input moves to the tie-low net
       of spare group 27, the group nearest the APB bridge), and an AO22 of
       that group ORs the ID read into bit 5 (its A2 and B2 on the group's
       tie-high net).
     - the endpoint comparison, which lists the D pins of ``prdata_q[4]``
       and ``prdata_q[5]`` among the 68 changed endpoints; run
       ``registers`` at gate level on the 1.2 netlist, which reads ``ID``
   * - G4
     - A thirteenth run breaks the twelve-run bound, and a second scene
       appended to run ``hold`` brings the bench near its 40 s budget, which
       gate-level simulation and mutants repeat many times.
     - medium
     - The gain-only cases go into run ``hold``: ``gain_only`` set with no
       seam bit during the 1.1 case, a BIST refill with seam 2 held and
       ``gain_only`` set, and one case of 54 lines on a scene that moves
       sideways while its gain drifts, with seam 2 switched between
       gain-only, full hold and release by writes in mid-line.
     - sign-off's design and bench checks, with the simulation time in the
       run record (26.3 s beside coverage and mutants); coverage and mutants
       on the 1.2 RTL

Review of the release 2.0 plan
------------------------------

The plan for the power respin was reviewed against the release 1.0 layout
and its closure record, with the 1.2 RTL as the function. The figures of
the 2.0 layout are in ``runs/low_power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The clock-gate wrapper instantiates ICGx2, which is on the don't-use
       list, so no repair upsizes it. Into a 25 fF macro clock pin a few um
       away it slews about 100 ps at TT and 154 ps at SS, against sign-off's
       60 ps clock-pin bar and the plan's 35 ps, on all 20 macros.
     - high
     - Each macro has a gate of its own, ``macro_clock_gate``, an ICGx8DC
       that synthesis keeps as instantiated. The ICG cells stay on the
       don't-use list, so no repair resizes or swaps it, and its four-state
       model (``low_power/cells/``) stands beside the locked cell models.
       The layout places each gate in its macro's channel beside the
       macro's clock pin.
     - sign-off's clocks check with ``clock_slew_ps`` tightened to 35 in
       ``signoff/seam_aligner_low_power.toml``
   * - P2
     - The macro pins lead the registers' mean by +57.1 ps at SS and
       +31.0 ps at FF in 1.0. An ICGx2 in the branch adds 86 ps at SS and
       42 ps at FF, and what the branch can give back leaves about +25 ps
       at SS and +18 ps at FF, so macro input hold goes negative on 19 of
       20 macros at FF and hold cells pile into the channels.
     - high
     - The x8 gate, and the branch's delay chain aimed at the macro pins
       through the gates. The macros join the branch at their gates' clock
       pins, and the arrivals that set the chain are read at the macro
       pins. The chain's buffers come in steps of about 17 ps, and four of
       them give the lead in the run record.
     - the clock-tree report of ``make low-power-final`` (macro leads at SS
       and FF against 1.0's on the same extraction), ``make closure-timing``
       on the 2.0 layout, and hold at every corner in sign-off
   * - P3
     - 1.1 and 1.2 kept the clock tree, so a top balanced to 1.0 needed no
       change. A new tree on the 1.0 floorplan gave 338 and 350 ps at SS in
       two layouts, and the flow places the pins again after global
       placement, so the bus order follows the new placement and the
       frozen pins and pin order fail.
     - medium
     - The floorplan fixes every signal pin where the routed 1.0 DEF has
       it, and the 2.0 placement stage places no pins. The clock stage
       holds the registers' mean arrival at SS to 1.0's by delay buffers
       between the clock port and the root buffer (two in this layout: the
       tree alone came to 314 ps on placement estimates).
     - sign-off's frozen ``pins``, ``pin_order`` and ``outline`` against the
       1.0 DEF, and the ``clock_latency_ns`` goal within 5 ps of 1.0's
       349.5 ps
   * - P4
     - With its test enable on ``scan_en``, the gate stores enable OR
       scan_en and so puts test logic on the edge that lets the macro act,
       after the test multiplexer's AO22, which is two gates of test logic.
       The check on the routed netlist skipped macro clock pins and would
       not see it.
     - medium
     - The macro gates' test enable is tied low. No scan data passes through
       a macro, so the macros need no clock in shift, and BIST reaches the
       gate through the test multiplexer's output as before.
       ``scripts/check_test_logic.py`` follows each macro clock pin to its
       driver and fails when a clock gate there has its test enable on
       anything but a constant low or its enable on another net than the
       macro's ``ce_in``.
     - ``make check-netlist`` on the routed 2.0 netlist, with the bad case
       ``make check-macro-gates-bad`` (a gate with SE on ``scan_en``);
       runs ``bist`` and ``bist_fault`` at gate level in sign-off's gatesim
   * - P5
     - With goals only on power and setup, a gate that gives 44 ps of clock
       slew or a bench that measures 7,700 line cycles still gives SIGNOFF
       PASS, although the plan holds slew to 35 ps and the cycle counts to
       1.2's.
     - medium
     - ``clock_slew_ps`` is 35 under [limits], with goals on
       ``bench_line_cycles`` (at most 7,606), ``bench_bist_cycles`` (at most
       2,618) and ``clock_latency_ns``.
     - sign-off's goals and clocks check in the 2.0 release run

Review of the release 3.0 plan
------------------------------

The plan for the 1.2 GHz speed grade was reviewed against the 2.0 record,
the requirements' line budget and the sign-off configuration files. Its
rows are numbered S1 to S5 within this section; the figures are in
``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The line budget dropped the 5% that the specification keeps for the
       clock's tolerance. At 150 kHz and 1.2 GHz that rule gives 7,600 of
       8,000 cycles, and 2.0 already measures 7,606 before any stage is
       added. With six loop stages (7,876) the block would keep up with a
       150 kHz sensor only while its clock is within 1.6% of nominal, and a
       limit of 8,000 and the bench's plan of 7,910 would both pass it.
     - high
     - The grade serves lines of up to 140 kHz: 8,571 cycles at 1.2 GHz, of
       which 95% is 8,143. The locked limit is 8,571, the configuration's
       goal 8,143, and the bench's plan of 7,910 binds first.
     - the bench's ``bench_line_cycles`` at 0.833 ns under both bounds in
       the 3.0 release run
   * - S2
     - The bench counts ``bist_cycles`` as time over the ``clk`` period,
       from the start on APB or ``bist_start`` to ``bist_done`` on ``pclk``.
       About 2,600 of 1.0's 2,618 are ``clk`` cycles and the rest is the
       ``pclk`` handshake, which counts more cycles at 833 ps, so a goal of
       2,618 fails by the phase of the clocks. With ``clk`` left at 1.0 ns
       in the design description, no bench, gate-level or mutant run would
       see the grade's 6:1 ratio of ``clk`` to ``pclk``.
     - medium
     - The grade's design description gives ``clk`` 0.833 ns, and the BIST
       goal is the count that the specification derives for 833 ps
       (:doc:`specification`, Release 3.0), confirmed by one run.
     - the BIST run at 0.833 ns under the derived goal, and sign-off's
       design check with the grade's period
   * - S3
     - The shared configuration file defined the modes with the 1.0 GHz
       constraints and no variables, and sign-off refuses a second mode of
       one name, so a configuration that includes it could not time the
       grade at 833 ps. The constraints also wrote the period and the
       crossing and reset bounds as 1,000 ps.
     - medium
     - The constraints take the core period from ``CLK_PERIOD_PS`` (1,000 ps
       by default) and every bound of one core period follows it. Each
       release's configuration defines its own modes, the grade's with
       ``CLK_PERIOD_PS = 833``. The 1.0 layout rebuilt byte for byte with
       the changed constraints.
     - sign-off's timing and sdc checks on the grade (0.833 ns and 833 ps
       bounds in the constraints as read), and the released configurations'
       record checks in the release run
   * - S4
     - A configuration that includes no locked limits gets only a note from
       the lock check, so a copy of the limits written here could drift in
       any item and still give SIGNOFF PASS. The locked 1.0 limits can't be
       included with the grade's macro power, which is set once, and with
       them nothing would hold the grade to 833 ps.
     - medium
     - The grade's limits are locked as
       ``signoff/seam_aligner_speed_grade.limits.toml``, and the lock
       requires the configuration of that name to include it.
     - sign-off's lock check in the release run, with no note that the
       limits are the configuration's own
   * - S5
     - CI was aimed at 20 minutes and took 1,448 s on six threads at 2.0;
       a third layout's worth of stages would let it grow to 25.
     - medium
     - CI runs the flow through placement, the early check, the
       equivalence proof, coverage and mutants on 3.0 alone, keeps ``--only
       lock,design,bench`` on the released configurations, and is held near
       20 minutes on a pinned thread count.
     - the CI time in the README at the release
