Project checks
==============

Sign-off covers timing, equivalence, the layout and the testbench. Some
properties of the seam aligner fall outside it, so we check them with short
scripts of our own. Each check exits non-zero when its rule is broken, and
each has a bad input that shows it failing, kept in ``tests/cases/`` or made
from the good netlist at run time. A check that cannot read its input fails
as well.

=================================  ==========================================  =====================================================
check                              make target                                 run by
=================================  ==========================================  =====================================================
test logic on the macro inputs     ``check-netlist``                           ``make ci`` (stitched netlist), ``make signoff`` (routed netlist)
SLVT share                         ``check-netlist``                           ``make ci``, ``make signoff``
unknown outputs after reset        ``reset-x-check``                           ``make ci``, ``make signoff``
floorplan                          ``check-floorplan``,                        ``make ci`` (placed block), ``make signoff`` (placed and routed block)
                                   ``check-floorplan-routed``
scan shift                         ``scan-shift-check``                        ``make ci`` (stitched netlist), ``make signoff`` (routed netlist)
LEF abstract                       ``check-views-lef``                         by hand (the target builds the views first)
read-back of the plain SDCs        ``check-views-timing``                      by hand, after a sign-off run of the same layout
held vectors of release 1.1        ``hold-cases-check``                        ``make ci``
gain-only vectors of release 1.2   ``gain-cases-check``                        ``make ci``
ECO endpoints and patch            ``check-eco-patch-bad``                     by hand, with ``hold-patch-equiv``
ECO stages against 1.0             ``hold-checks-bad``                         ``make hold-final``
spare distance                     ``check-spares``                            ``make signoff`` (1.1 layout)
frozen exceptions                  ``check-frozen-except``                     ``make signoff`` (1.1 layout)
metal-only routing                 ``gain-route``                              ``make gain-final``
patch on spare cells               ``gain-patch-bad``, ``gain-patch-equiv``    ``make signoff`` (1.2 layout)
DEF layers against 1.1             ``check-def-layers``, ``-bad``              ``make gain-final`` (gate), ``make signoff`` (1.2 layout)
mask change list                   ``gds-xor``, ``gds-xor-bad``                ``make signoff`` (1.2 layout)
macro clock gates                  ``check-macro-gates-bad``                   ``make ci`` (2.0 stitched netlist), ``make signoff`` (2.0 layout)
2.0 RTL against 1.2                ``low-power-rtl-equiv``, ``-bad``           ``make ci``, ``make signoff`` (2.0)
=================================  ==========================================  =====================================================

``make signoff`` runs the checks of its column on the 1.0 layout and then
again on the 2.0 layout, the 1.1 layout of the ECO and the 1.2 layout, each
with its own chain report and patched RTL. ``make ci`` runs its checks on the
stitched 2.0 netlist and the 2.0 sources.

A few more scripts write reports for the closure of the layout: the clock
tree, the closure timing, the hold cells with congestion and wire, and a
picture of the units. They are described under Reports below.

Test logic on the macro inputs
------------------------------

:doc:`specification` (Test) allows one gate of test logic on every functional
SRAM address, data and enable path, the AO22 of the wrapper's test
multiplexer. ``scripts/check_test_logic.py`` checks this on a gate-level
netlist. It is meant for the routed netlist and runs just as well on the
synthesized one.

The script reads the netlist itself (flat or hierarchical, with escaped names,
assigns and bus bits) and takes pin directions from the platform's LEF files.
Anything it does not understand, such as behavioural code or an unknown cell,
stops it with exit code 2 rather than being skipped. Then it walks back from
every input pin of every macro except ``clk``. Each walk passes buffers and
inverters only (``BUF*``, ``INV*``, ``HB*``, ``CKINV*``) and stops at the
first other cell:

#. From the macro pin, the first cell must be an AO22.
#. From the two inputs of each AND pair of that AO22, exactly one must reach
   a select register, ``func_select`` on one pair and ``bist_select`` on the
   other. Timing repair may swap the inputs of a pair, so the script does not
   rely on pin names.
#. From the data input of the functional pair, the walk must reach a
   flip-flop of the same slice (the request register) and pass no cell that
   the select registers reach.
#. From the data input of the BIST pair, the walk must reach a flip-flop (the
   slice's BIST command register).

Inverters count as buffers because the kit's flip-flops only have a QN
output, so synthesis puts an inverter after nearly every request register.
An inverter there is not test logic, and equivalence checking catches a wrong
polarity. The select registers are found by instance name or by the name of
the net they drive (``func_select``, ``bist_select``), so a netlist that
renames its registers still passes as long as it keeps net names.

The script expects exactly these 20 macros and reports any macro that is
missing or that it does not recognise:

================================  ===================  ==========================================  ======
bank                              macro                pins checked                                count
================================  ===================  ==========================================  ======
``u_ref``                         ``fakeram_256x128``  ``ce_in``, ``we_in``, 8 address, 128 data   138
``u_even``, ``u_odd``, ``u_pyr``  ``fakeram_256x64``   ``ce_in``, ``we_in``, 8 address, 64 data    74
================================  ===================  ==========================================  ======

Across five seams that is 5 x (138 + 3 x 74) = 1,800 pins. The report has one
line per macro with its pin count and the pins that passed, then every
violation, for example::

    g_seam[0].u_slice/u_even/u_macro  fakeram_256x64       74     72
    total                               1 macros           74     72
    VIOLATION: g_seam[0].u_slice/u_even/u_macro/we_in: reaches AND2x2_ASAP7_75t_L extra_after, not a test multiplexer

``--only`` limits the check to the macros whose names match an expression
(with ``.`` between levels), which is how the bad case below is run on one
bank. Exit code 1 means at least one violation, a missing macro or no macro
pin at all.

Macro clock gates
~~~~~~~~~~~~~~~~~

The same script also walks back from each macro's ``clk`` pin to the cell
that drives it. On 1.0, 1.1 and 1.2 that is a clock buffer, and the summary
says that there is no clock gate to judge. From release 2.0 the driver is
the macro's own clock gate, and the gate passes only when its test enable
``SE`` is a constant low (a tie cell or ``1'b0``) and its ``ENA`` is the net
on the macro's ``ce_in``, through buffers at most. Anything else, such as
``SE`` on ``scan_en`` or ``test_mode``, ``ENA`` through a gate with
``scan_en``, or an inverted enable, is a violation, because it would put a
second gate of test logic on the edge that lets the macro act. The bad case
``tests/cases/test_logic/macro_gate_scan_en.v`` has one gate with ``SE`` on
``scan_en`` and must fail with exit 1 and ``test enable SE is on port
scan_en``.

2.0 RTL against 1.2
~~~~~~~~~~~~~~~~~~~

Release 2.0 may differ from the 1.2 RTL only at the macros' clock pins.
``scripts/low_power_bypass.py`` writes a copy of the 2.0 synthesis in which
each of the 20 macro clock gates is a buffer from its clock, and stops unless
it finds exactly 20. ``make low-power-rtl-equiv`` proves that copy equal to
the 1.2 RTL with the equivalence checker, the macros compared at their pins.
Its bad case inverts the chip enable of one macro in the copy and passes
only when the proof fails at that macro's ``ce_in``. That the gate leaves the
function as it was rests on the macro model, which does nothing on an edge
with ``ce_in`` low; sign-off's equiv and rtl checks compare the 2.0 netlist
with the 2.0 RTL, and the bench runs on both.

SLVT share
----------

:doc:`specification` (Floorplan) limits SLVT cells to 25% of the cells.
``scripts/count_vt.py`` counts the cells of a netlist by the kit's threshold
suffix (``_SL``, ``_L``, ``_R``) and reports the SLVT share of their sum. Fill,
tap and decap cells (``FILLER*``, ``TAPCELL*``, ``DECAP*``) are left out,
because their number follows the core area and not the logic. Macros have no
suffix and are listed as not counted. The script exits 1 above the limit and
2 on a netlist that cannot be read or holds no standard cell.

Unknown outputs after reset
---------------------------

``tb/reset_x_tb.sv`` runs the RTL in the four-state simulator from an all-X
start. It holds ``rst_n`` and ``presetn`` low for 8 cycles of ``pclk``
(40 of ``clk``) with every other input at a defined idle value, releases both,
and samples the outputs on the falling edge of ``clk`` for 400 cycles. It
fails if any of these control outputs is X or Z in any of those cycles:

* ``rx_ready``
* ``isp_strip_valid``, ``isp_strip_last``, ``isp_record_valid``
* ``pready``, ``pslverr``
* ``bist_done``, ``bist_fail[19:0]``

Data outputs (``isp_strip_data``, ``isp_record_data``, ``prdata`` and the
seam numbers) may stay unknown until their valid is asserted. The bench runs
with ``make reset-x-check``.

Floorplan
---------

:doc:`specification` (Floorplan) fixes the outline, the macro plan and the
pin edges. ``scripts/check_floorplan.tcl`` holds a layout to them. It runs in
the layout tool on a DEF, the stitching's chain report and the layout
settings (``CHECK_DEF``, ``CHECK_CHAINS``, ``CHECK_SETUP``), and reads the
platform's LEF files itself. ``make check-floorplan`` checks the placed block
(``4_scan.def`` with ``4_scan_chains.txt``) and then runs the bad cases.
``make check-floorplan-routed`` checks the routed block (``10_final.def``
with ``6_cts_scan_chains.txt``, because the chains are stitched again at the
clock tree stage). Each writes its log to ``$(BUILD_DIR)/logs/``
(``check_floorplan.log``, ``check_floorplan_routed.log``).

==============  ==========================================================================
item            rule
==============  ==========================================================================
utilization     standard cells, taps and macros over the core area, 53 +/- 2%
aspect ratio    core width over core height, 1.9 to 2.1
macros          20, each placed R0 or MY
channels        an MY macro and the nearest R0 macro east of it at the same height stand
                15 um apart, within 0.11 um
short rows      a row at the height of a macro and within 1 um of it is at least 14 um long
pin edges       ``rx_*`` on the west edge, ``isp_*`` on the east edge, every other signal
                pin on the south edge
signal layers   the layout settings route signals up to M7 at most
                (``set_routing_layers -signal``), and no signal pin lies above M7
scan chains     8 chains, each traced from ``scan_in`` to ``scan_out``, as many as the
                chain report lists, the longest at most 5% longer than the shortest
==============  ==========================================================================

Areas are those of the masters' outlines. Fill and decap cells (``FILLER*``,
``DECAP*``) are left out of the utilization, because on the routed block they
take room that would otherwise be free. An MY macro with no R0 macro east of
it is not checked for a channel, and the width of open rows across from it is
not measured. Only the first five short rows are listed and the rest are
counted. Power and ground pins are skipped for edges and layers.

The chain trace starts at each ``scan_in[N]`` port and passes buffers and hold
cells (``BUF*``, ``HB*``) to exactly one load, the scan input gate. From that
gate's output it follows the chain net by net. On each net it takes the
``SI`` pin of a scan flop and goes on from its ``QN``, the ``D`` pin of a
lock-up latch (``DLL*``) and goes on from its ``Q``, or the input of a
``scan_out_gate_*`` instance, which ends the chain. Where none of these hangs
on the net itself, the trace passes the buffers, hold cells and inverters on
it. Timing repair puts such cells on a flop's output, and on the routed block
it leaves inverter pairs there. Flops are counted through their ``SI`` pins.
Note that only the number of chains is compared with the report. The scan
shift check compares each chain's length and its first and last flop with
it.

Every broken rule prints a ``FAIL`` line. The script then stops with an
error that gives the number of failures and the first of them, so the layout
tool exits non-zero. An input that cannot be read, or a chain report without
any ``chain N flops M`` line, stops it at once. A pass on the routed block
prints::

    utilisation 53.0% (cells 10664, taps 226, macros 17556 um2; target 53%)
    core 327.78 x 163.89 um, aspect 2.00
    macros 20
    scan chains 8: 1784, 1784, 1784, 1784, 1784, 1784, 1784, 1784 flops
    check_floorplan: pass

Each bad case in ``tests/cases/floorplan_*`` holds a ``4_scan.def``, a
``4_scan_chains.txt``, a ``layout_settings.tcl`` and an ``expect.txt``.
``make check-floorplan-bad`` passes only if the check fails on every case and
the case's log holds the line of its ``expect.txt``:

=========================  ==============================================  ==============================================
case                       fault                                           expected message
=========================  ==============================================  ==============================================
``floorplan_bad``          a core of 2.8:1 with three macros, a 10 um      ``channel between left_bank and right_bank``
                           channel, a macro turned R90, a 5.4 um row
                           beside a macro, a receiver pin on the south
                           edge, an ISP pin on M8, signals routed up to
                           M9 and a scan input that drives nothing
``floorplan_no_chains``    the same layout, with a chain report that       ``has no chain section``
                           holds no chain
``floorplan_utilization``  one macro in a 2:1 core of 120 x 60 um, 9.7%    ``utilisation 9.7% is outside 53 +- 2%``
``floorplan_aspect``       seven macros at 53.2% in a core of 198.72 x     ``aspect ratio 2.30 is outside 1.9 to 2.1``
                           86.4 um, an aspect ratio of 2.30
=========================  ==============================================  ==============================================

``floorplan_bad`` breaks 12 rules in all, and each of its faults prints its
own ``FAIL`` line.

Scan shift
----------

:doc:`specification` (Test) puts every register on one of eight scan chains,
which the layout stitches after the first global placement and again by clock
leaf once the tree is built. Sign-off does not trace them, so
``make scan-shift-check`` shifts a pattern through every chain of the
stitched netlist, ``$(BUILD_DIR)/final.v`` by default, and compares what comes
out of each ``scan_out`` with what went into its ``scan_in``.

``scripts/scan_shift_bench.py`` first walks each chain back from its output
port to its input port. The walk passes buffers, inverters, the two port
gates (the AND2 cells with ``scan_en``), lock-up latches through ``D`` and
scan flops through ``SI``, and any other cell on the way is a mismatch. The
chains found must agree with the stitching's chain report
(``$(BUILD_DIR)/4_scan_chains.txt`` for the stitched netlist,
``$(BUILD_DIR)/6_cts_scan_chains.txt`` for the routed one) in their number of
flops and in their first and last flop. Every scan flop must be on exactly one
chain, and where two neighbouring flops are clocked from different ports
(``clk`` and ``pclk``) a lock-up latch must stand between them. A missing
report or any such difference ends the check with exit code 1 before the
simulation, and a netlist that cannot be read with exit code 2. The script
then writes the bench's inputs into ``build/scan/``: each chain's length from
the report, its inversion, and models of every cell that the netlist uses.
The combinational models are written from the kit's Liberty files. The scan
flop, lock-up latch and clock gate get models of our own, whose outputs
change 1 ps after the clock edge, so that no capture depends on the order of
events in the zero-delay clock tree. The macros use the models in
``tb/sram``.

``tb/scan_shift_tb.sv`` then runs the netlist in the four-state simulator
from an all-X start, with these inputs:

===============  =====================================================
input            value
===============  =====================================================
``clk``          10 ns period
``pclk``         10 ns period, in phase with ``clk``
``test_mode``    1, so the reset pins reach the logic directly
``scan_en``      1, which selects ``SI`` and opens every clock gate
``rst_n``        1
``presetn``      1
other inputs     0
===============  =====================================================

Inputs change and outputs are sampled on the falling edge. Each chain of
length L gets a single one followed by zeros over its first L bits, then
random bits, for three times the longest chain plus 16 cycles (5,368 on the
current chains). A bit shifted in must come out exactly L rising edges later,
inverted when L is odd, because each SDFH flop drives only ``QN``. For
example, chain 0 has 1,784 flops, an even number, so the one that goes in on
the first cycle comes out as a one on cycle 1,784. The lock-up latch adds no
cycle, since it is transparent while its launching clock is low. Each chain
thus returns at least twice its own length. An odd number of inverters on a
path is not allowed for, so it fails the chain in simulation. The bench
prints one line per chain (length, inversion, bits compared, errors, result)
and ends with ``scan-shift: N passed, N failed``. Any mismatch, an unknown
value included, fails the run.

LEF abstract
------------

``make views`` writes the block's LEF abstract (``views/seam_aligner.lef``)
beside the routed DEF that it comes from. ``scripts/check_lef.py`` holds the
abstract to that DEF and to the pin plan of :doc:`specification`
(Floorplan):

* The macro has the design's name, and its size equals the die within half
  a DEF unit.
* Every port of the DEF has a pin of the same name, direction and use, and
  the abstract has no other pin. Every pin has a shape.
* Power and ground pins lie on the same layers as their ports in the DEF.
* Every shape of a signal pin lies inside the block, on the edge and layer
  that the pin plan gives it. ``rx_*`` pins are on the west edge and ``isp_*``
  pins on the east edge, both on M4, and every other pin is on the south
  edge on M5. These are the layers on which the floorplan places the pins.
* The M8 and M9 obstructions cover the whole block, because the power mesh
  on those layers belongs to the block.

Each broken rule prints a ``FAIL`` line and the script exits 1. An input
that cannot be read ends it with exit 2. In the DEF that is a missing
``PINS`` section, a pin count that differs from the one that ``PINS``
declares, or a pin statement or option that the script does not read. In the
LEF it is any line outside the subset that the script reads (a ``POLYGON``
shape, for example), a second ``MACRO``, an ``ORIGIN`` other than 0 0 or no
``MACRO`` with a ``SIZE``. An abstract of a form it does not know is thus
rejected rather than read in part.

``make check-views-lef`` checks the views, then a small good abstract
(``tests/cases/lef_abstract/good.lef`` against ``block.def``), which must
pass, then three bad abstracts against the same DEF. Each bad case must end
with its exit code and print every line of its ``.expect`` file exactly:

===================  ====================================================  ====  ================================================
case                 fault                                                 exit  messages
===================  ====================================================  ====  ================================================
``moved_pin.lef``    ``rx_valid`` on M5 at the south edge, and no M9       1     the layer, the edge and the missing M9
                     obstruction                                                 obstruction, one ``FAIL`` line each
``wrong_ports.lef``  a size of 21 x 10 um, no ``clk`` pin, an extra        1     five ``FAIL`` lines, one for each fault
                     ``scan_out[8]``, ``isp_strip_valid`` turned to an
                     input, and an M8 obstruction that stops short
``unparsed.lef``     the ``clk`` pin drawn as a ``POLYGON``                2     ``unparsed line 'POLYGON ...' in PORT``
===================  ====================================================  ====  ================================================

Read-back of the plain SDCs
---------------------------

The hand-off carries a plain SDC for each mode
(``views/seam_aligner_func.sdc``, ``_shift.sdc`` and ``_bist.sdc``), which
``flow/stages/11_sdc.tcl`` has the timer write from the routed database.
Sign-off times the source SDC, so we check that each plain SDC sets the same
constraints and gives the same worst slacks when it is read alone in OpenSTA.

``scripts/sdc_record.tcl`` records every constraint as a command sets it, one
line for each object, in a form that does not depend on how a writer orders
its flags or merges lists. Lists are taken apart, an absent ``-min`` and
``-max`` (or ``-rise`` and ``-fall``, ``-setup`` and ``-hold``) stands for
both, and numbers get four decimals. ``make views`` records the source SDC of
each mode this way (``$(BUILD_DIR)/reports/views/MODE.source.rec``).
``make check-views-timing`` then runs ``scripts/sdc_readback.tcl`` in ``sta``
for each mode at SS and at FF, one corner a session. The session reads the
corner's LVT and SLVT libraries, the macros' typical views, the netlist view,
the parasitics and the plain SDC, records the constraints as they are set and
writes the worst setup and hold slack (``$(BUILD_DIR)/readback/``). Every line
of the plain SDC must be a command that the recorder knows, and every object
query must match something, because the timer would otherwise only warn and
drop the constraint. Any error ends the session with exit 1, since ``sta``
would go on after it.

``scripts/compare_readback.py`` compares, for each mode and corner, the
read-back records with the source records, and the worst setup and hold with
the figures of a sign-off run (``setup_slack_func_SS_ns`` and so on in its
``report.json``). It exits 1 on a record found on one side only, on a slack
more than ``READBACK_TOLERANCE_PS`` (2 ps) away from sign-off's, or on a
figure that the report lacks. A report that cannot be read, a missing result
or record file, which means that its session did not finish, and a line that
does not parse end it with exit 2. It prints one line of constraint counts per mode and corner, then a
table of the slacks (see Results).

``SIGNOFF_REPORT`` names the sign-off run (``build/signoff/seam_aligner/report.json``
by default). The read-back also takes that run's parasitics
(``parasitics/SS.spef`` and ``FF.spef``) and its copy of the platform's
flip-flop libraries (``liberty/`` followed by the platform's ``lib/NLDM``
path), so that only the constraints differ from sign-off's sessions. Either
of the flow's own inputs would exceed the tolerance:

* The flow's extraction reads setup at SS up to 8 ps away from sign-off's. On
  the fourth sign-off run's layout, func setup at SS came out at 29.40 ps
  against sign-off's 37.43 ps.
* The platform's SEQ libraries let no rising edge through a clock gate whose
  ``SE`` is held high. In shift, with ``scan_en`` at 1, the registers behind
  every clock gate are then unclocked and their paths untimed, which raised
  the worst shift hold by 2.37 ps at SS and 2.00 ps at FF. Sign-off reads
  these libraries with that arc made unconditional.

The sign-off run must be of the same layout, and nothing checks this except
the slacks themselves.

``make check-views-timing-bad`` holds the bad cases in
``tests/cases/views_readback/``. The target runs it last, because the first
case reuses the results of the good read-back:

======================================  ==============================================  =====================================================
case                                    fault                                           expected result
======================================  ==============================================  =====================================================
``report_without_hold_func_FF.json``    sign-off's figures with                         exit 1, ``has no figure hold_slack_func_FF_ns``
                                        ``hold_slack_func_FF_ns`` left out
``rx_valid_late.sed``                   the ``-max`` input delay of ``rx_valid``        exit 1, ``FAIL setup func FF differs by``, and the two
                                        moved from 650 to 700 ps in the plain func      changed records listed as ``only in the plain SDC``
                                        SDC, read at FF, where ``rx_valid`` starts
                                        the worst setup path
======================================  ==============================================  =====================================================

The target also stops if the sed script changes nothing in the plain SDC.

Reports
-------

The scripts below write reports for the closure of the layout. Their figures
are read against the targets of :doc:`specification` (Floorplan, Budgets),
and they have no pass or fail of their own. What their readers do check is
that the records are complete and agree with each other, so that a report
never rests on a session that died or a table that was cut short. Those
consistency checks fail like any other check, and each has a bad case.

Clock tree report
~~~~~~~~~~~~~~~~~

``scripts/report_clock_tree.tcl`` gives the insertion delay and skew of the
clock trees at the slow and fast corner, for the registers and for the
macros' clock pins separately.

The macros' clock pins have a tree of their own (``flow/seam_aligner/clock.tcl``).
The clock tree stage takes them off ``clk`` while the register trees are
built, then builds a tree for the 20 pins alone, rooted beside the root
buffer of ``clk``, and feeds it from the clock port through a chain of delay
buffers. The stage sets the chain's length so that the pins' mean arrival,
midway between early and late, leads the registers' mean by 50 ps at SS on
placement estimates, because routing takes the branch another 9 to 14 ps
ahead. :doc:`specification`
(Floorplan) puts the routed lead at about 60 ps at SS, and the last two lines
of the report give it for each corner.

The report reads the libraries and corners from ``flow/seam_aligner/setup.tcl``
and the functional mode of the SDC with propagated clocks. Parasitics come
from ``SPEF_SLOW`` and ``SPEF_FAST`` when both are set and are estimated from
placement when neither is, and one without the other is an error. All figures
are late arrivals of the rising edge in ps, and skew is the spread of those
arrivals (latest minus earliest sink). Clock gates are part of the tree and
are not counted as sinks. Note that the clock tree stage and the closure
timing report take midway arrivals, so their lead comes out a few ps smaller
than this report's (57.1 against 62.5 ps at SS on the fixed outline).

The database is given as ``CLOCK_DB`` (an ``.odb`` written by the same tool
that reads it) or as ``CLOCK_DEF``. The layout tool's ``.odb`` cannot be read
by OpenROAD, so OpenROAD needs a DEF. The flow writes one for the floorplan,
the stitched placement and the final block, so the routed block is reported
with::

    CLOCK_DEF=build/seam_aligner/10_final.def openroad -exit scripts/report_clock_tree.tcl

The clock tree stage's database, ``6_cts.odb``, has no DEF beside it. To
report that stage, run the script in the layout tool with
``CLOCK_DB=build/seam_aligner/6_cts.odb``, or write a DEF from it there first
(``read_db``, then ``write_def``). ``make signoff`` reports the routed block
with ``final.spef`` at both corners, since ASAP7 has one set of RC rules, and
writes the tool's log followed by the table into
``$(BUILD_DIR)/reports/clock_tree.txt``.

Closure timing
~~~~~~~~~~~~~~

``make closure-timing`` times the routed block in several sessions of
``scripts/closure_timing.tcl`` in the layout tool, one mode and one corner
each, because with both corners loaded the arrivals and the mean that the
port budgets count from can mix them. Each session reads ``10_final.odb``,
the corner's libraries, ``final.spef`` (before the SDC and again after it) and
the mode's constraints with the tree built, and writes tab-separated records
into ``$(BUILD_DIR)/reports/closure/records/``:

================  ============================  =====================================================
session           mode and corner               sections
================  ============================  =====================================================
``after``         func at SS                    macros, receiver, classes, worst
``after``         func at FF                    macros, receiver, classes
``after``         shift and bist at SS and FF   classes
``before``        func at SS                    endpoints, only with ``CLOSURE_BEFORE``
``signoff_spef``  every mode at SS and FF       classes, with a sign-off run's parasitics, only with
                                                ``CLOSURE_SIGNOFF``
================  ============================  =====================================================

``CLOSURE_BEFORE`` names the build folder of an earlier layout, and
``CLOSURE_SIGNOFF`` the output folder of a sign-off run. The sections hold:

=============  ================================================================================
section        records
=============  ================================================================================
macros         the mean arrival of ``clk`` at the rising-edge registers (macros left out)
               beside the mean that the port budgets count from, and for each macro its clock arrival, worst setup
               into and out of it, hold into it and its clock path back to the port
receiver       for each receiver port, the worst setup and hold path to its first register
               (for ``rx_ready``, from the register that launches it), with the register's
               place and the cells on the path
classes        the design's worst setup and hold, and the worst of macro paths (from the
               macros or into their inputs), port paths (from the inputs without the clocks,
               or to the outputs) and register paths (between registers, latches and clock
               gates), each found by a search of its own
worst          the ten worst setup endpoints, one path each, stage by stage
endpoints      in the earlier layout, the worst path to each of those ten endpoints, and that
               layout's own ten worst
=============  ================================================================================

``scripts/closure_tables.py`` reads every session's records, checks them and
writes the reports into ``$(BUILD_DIR)/reports/closure/``:

====================  ============================================================================
report                contents
====================  ============================================================================
``macro_clock.txt``   each macro's clock arrival at SS and FF, midway between early and late, and
                      its lead on the registers' mean, setup in and out at SS and hold in at FF, the
                      buffers, feed net and branch wire of its clock path, the lead at each corner,
                      and the clock paths of the earliest and the latest macro
``receiver.txt``      each receiver port's setup and hold at SS and FF, its register with the
                      distance from the pin and the cells between them, and the worst of each
                      group of ports
``path_classes.txt``  the worst setup and hold of each class beside the design's, in each mode
                      and corner, and the worst path of each class
``worst_paths.txt``   the ten worst func setup endpoints at SS with their units, depth, wire and
                      SLVT cells, the same endpoints in the earlier layout, and both worst paths
                      stage by stage
``sessions.txt``      the sessions with the time to load and the time in all
``crosscheck.txt``    the worst slacks against sign-off's, with the flow's and with sign-off's
                      parasitics (only with ``CLOSURE_SIGNOFF``)
====================  ============================================================================

The reader exits 1 and prints ``FAIL:`` when the records disagree:

* The registers' mean arrival differs by more than 1 ps from the one that
  the port budgets count from. The sign-off command's SDC procedures count the macros' clock pins
  in too, which moves it by about 0.1 ps.
* A class's search returns a path of another class.
* The design's worst slack differs from its worst path's by more than
  0.002 ps (slacks are written to 1 fs), or the worst class is not the
  design's worst.
* The macros or receiver ports at FF differ from those at SS, or the earlier
  layout has no path to one of the ten endpoints.

It exits 2 and prints ``ERROR:`` when records are missing or do not parse: a
session without records, a record of an unknown kind, with the wrong number
of fields or with text where a number belongs, records that do not start with
their session record or stop before their end record, an unknown section, a
section without its records (a macro without its three slacks, a clock path
that does not reach the port, a port without its setup and hold path, a path
without stages), a session that the tables need and the folder lacks, or a
figure that the sign-off report lacks. The
timing sessions themselves stop with an error on an unset variable, a search
that finds no path, fewer than ten setup endpoints, a net without routed
wire, a macro that ``clk`` does not reach, or an endpoint of the earlier
layout's records that the layout does not hold. ``make`` then prints the
error and stops.

After the reports, ``make closure-timing`` runs the reader on each folder in
``tests/cases/closure_timing/`` (without ``--out``, so that the records are
only read and checked), and the session on ``unknown_endpoint.tsv``. Each
case must fail and print the message in its ``expect.txt``:

========================  ======================================================  ==============================================================
case                      fault                                                   expected message
========================  ======================================================  ==============================================================
``mean_mismatch``         a register mean of 334.91 ps against the budgets'        ``differs from the 341.50 ps that the port budgets count from``
                          341.50 ps
``no_macros``             a macros section without a macro record                 ``0 macro records, at least 1 expected``
``split_incomplete``      a register search that lost the design's worst path     ``path classes miss the worst setup path``
``truncated``             func FF records that stop before their end record       ``the records stop before their end record``
``wns_mismatch``          a worst hold slack of 21.05 ps against its path's       ``worst hold slack 21.05 differs from the worst path's 27.377``
                          27.377 ps
``wrong_class``           a port search that returns a path into a macro          ``a macro path``
``unknown_endpoint.tsv``  a worst endpoint that the layout does not hold, given   an ``Error`` line that ends in ``not found in this layout``
                          to a timing session as ``CLOSURE_ENDPOINTS``
========================  ======================================================  ==============================================================

Hold cells, congestion and wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make closure-hold`` reads the stage databases of the routed block and never
rebuilds the layout. It runs these steps and writes into
``$(BUILD_DIR)/reports/closure/``:

#. ``scripts/hold_cells.tcl`` takes every cell that hold repair inserted
   (named ``hold`` and a number, a name that a cell keeps when setup repair
   later resizes it into a plain buffer) from ``10_final.odb`` with
   ``final.spef`` at both corners. For each cell, in the layout mode (the
   functional clocks with both sides of the test multiplexers timed) and in
   shift, it writes the worst min path through it over both corners. The
   row holds the slack, the hold cells on the path and their delay, the
   cell's own delay, the start and end, the clocks, the point where the two
   clock paths part with the stages and clock gates below it, CRPR, hold
   time, clock-to-output, data delay, and the pins that the cell delays
   (``hold_cells.tsv``).
#. ``scripts/hold_without_cells.tcl`` times every end that a hold cell feeds,
   with the cells and with all of them removed in memory, in both modes
   (``hold_ends.tsv``). Both sides are timed on placement estimates, because
   extracted wires no longer fit the nets once the cells are gone.
#. ``scripts/hold_cell_names.tcl`` lists the hold cells of ``5_detail_place``,
   ``6_cts``, ``7_global_route`` and ``9_hold_eco``, so that each cell is
   traced to the stage that first holds it.
#. ``scripts/hold_classes.py`` sorts the cells into classes by the path
   through each, in the mode where that path fares worst without its hold
   cells. The classes are macro read data, macro inputs, clock-domain
   crossings, port registers, scan hops within one leaf net or between leaf
   nets, scan enable, and functional paths, split by unit where a unit holds
   at least 5% of them. ``hold_classes.txt`` gives for each class the cells,
   area, median slack with and without the cells, how many paths would meet
   hold without any or without their own cell, the clock relation of the
   paths, the slack without cells in bins, the stage that inserted them and
   the slack of their ends with every cell removed.
#. ``scripts/congestion_grid.tcl`` dumps the capacity and usage of every gcell
   and routing layer of ``7_global_route.odb`` with the macros' outlines
   (``congestion_grid.txt``). ``scripts/congestion_map.py`` sums them by
   layer and by region (the north channels, the band over and beside the
   macros, the pyramid row and the core logic) and groups the gcells over
   capacity into hot spots (``congestion.txt``). Layers that are full over
   90% of the macro area count as blocked there and are left out. It also
   draws the heat map ``doc/images/congestion.png``, which needs
   ImageMagick's ``convert`` for its labels.
#. ``scripts/wire_by_layer.py`` sums the routed wire of ``10_final.def`` by
   layer and the vias by cut layer, signal and clock nets apart, with the
   layers taken from the technology LEF (``wire_by_layer.txt``). Supply nets
   and special wiring are left out.

The Tcl steps stop with an error on an unset variable, a database without hold
cells or without a gcell grid, a cell whose path report cannot be found and
hold cells that cannot be removed. The readers print ``ERROR:`` and exit 1 on
input that they cannot trust:

=====================  =============================================================================
reader                 stops on
=====================  =============================================================================
``hold_classes.py``    a cell table without its ``# hold cells N, area A um2`` line or with another
                       column line, a row with the wrong number of fields, a field that is not a
                       number or an unknown mode, a cell that is missing a mode or appears twice,
                       rows whose count or area differ from that line, classes that do not add up
                       to the total, and an end table that lacks an endpoint of a class
``congestion_map.py``  a line that does not parse, a grid without its die, grid lines or layers,
                       a layer that lacks a capacity or usage line for a gcell row or has a row of
                       the wrong length, and a picture whose labels cannot be drawn
``wire_by_layer.py``   a technology LEF without layers or vias or with a block that does not end, a
                       DEF without a ``VIAS`` or ``NETS`` section, a statement without ``;``, and a
                       word, point or via in a route that does not parse or does not join the
                       route's layer
=====================  =============================================================================

The bad cases in ``tests/cases/closure/`` run at the end of the target. Each
reader must exit non-zero on its case and print an ``ERROR:`` line:

==========================  ==============================================  ============================================================================
case                        fault                                           message seen
==========================  ==============================================  ============================================================================
``hold_cells_missing.tsv``  a cell table whose header counts three cells,   ``2 cells of 0.1604 um2 in the rows, but the layout holds 3 of 0.2187 um2``
                            with two in its rows
``grid_short.txt``          a grid whose M2 has no usage line for gcell     ``layer M2 lacks rows``
                            row 1
``route_unparsed.def``      a DEF route with a ``SHORTCUT``                 ``net bad: 'SHORTCUT' in a route does not parse``
==========================  ==============================================  ============================================================================

Unit picture
~~~~~~~~~~~~

``make unit-picture`` draws ``doc/images/units.png``, the placed cells of the
routed block coloured by unit, which :doc:`specification` (Floorplan) shows.
``scripts/unit_picture.py`` reads ``10_final.def`` and the cell LEFs in KLayout's
Python and prints a table of each unit's cells, area and centre of area. The
log goes to ``UNIT_PICTURE_DIR`` (``build/picture_dev`` by default).

Fill, decap and tap cells are left out and not drawn. A cell whose instance
name begins with a unit's prefix belongs to that unit, and the longest prefix
wins, so the solver is taken out of the engine and the output FIFO stays in
the blend:

===================  ============================================================================
unit                 prefixes
===================  ============================================================================
receiver             ``u_receiver/``
row filter           ``u_row_filter/``
pyramid builder      ``u_builder/``
engine               ``u_engine/``
solver               ``u_engine/u_solver/``
seam slice N         ``g_seam[N].u_slice/``, for N from 0 to 4
blend and FIFO       ``u_blend/``, ``u_blend/u_output_fifo/``
APB and BIST         ``u_apb/``, ``u_regs/``, ``u_bist/``, ``u_core_reset/``, ``u_apb_reset/``
===================  ============================================================================

Clock tree, repair, hold and port buffers and the top's scan and reset delay
cells are recognised by their names and drawn grey as buffers outside the
units. Synthesis writes the netlist flat and names most gates by number
(``_123_``), and so does the layout's timing repair with the gates that it
adds after scan stitching (``remap`` and a number). Only registers, clock
gates and test multiplexers keep their unit's name. The script gives
each numbered gate a unit through its connections. Starting from the named
cells, it goes back through their drivers one level at a time, so that a gate
takes the unit of the cells that it feeds. Gates still left then take the
unit of the cells that feed them, going forward the same way. A gate that
feeds several units goes to the one with the most votes, and a tie to the
nearest voter, so that shared decode is not all given to the unit that comes
first in the DEF. Clock and scan pins (``CLK``, ``clk``, ``SE``, ``SI``) are
not followed, because they say nothing about the unit that a gate works for.
Buffers pass the votes on but stay in their own class. A numbered gate that
no vote reaches, and a named cell that matches no prefix, are in no unit and
are drawn black.

The script exits 1 and prints ``FAIL:`` when a unit's prefix matches no cell,
as after a renamed instance, or when more than 3% of the standard cells are
in no unit and no buffer class (``--limit``). It exits 2 and prints
``ERROR:`` on a DEF or LEF that it cannot read: a line outside the subset that
it reads, a die that is not a rectangle, a row that is not horizontal, a
component whose master the LEFs lack or that is not placed, a net that
connects by wildcard or names a missing instance, a section count that
differs from the one declared, a file that ends before ``END DESIGN``, or a
LEF macro without a ``SIZE`` or ``CLASS``. The picture is drawn only when
none of these applies.

The bad cases in ``tests/cases/unit_picture/`` each hold a small
``10_final.def`` and an ``expect.txt``. ``make unit-picture`` passes only if
the script fails on each with the message in its ``expect.txt``:

==============  ========================================================  ===================================================
case            fault                                                     expected message
==============  ========================================================  ===================================================
``renamed``     the engine renamed ``u_core_engine``, so the prefixes of   ``prefix u_engine/ of engine matches no cell``
                the engine and the solver match no cell
``stray``       a ring of three numbered inverters that reaches no         ``of the cells are in no unit and no buffer class``
                unit, 3 of the 38 standard cells
``truncated``   the DEF cut off inside ``NETS``                            ``ends inside NETS``
==============  ========================================================  ===================================================

Bad cases
---------

Each check must fail on its bad case. The command is run from the top of the
repository.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - check
     - reads
     - bad case
     - command and expected result
   * - test logic
     - gate-level netlist
     - ``tests/cases/test_logic/two_gates.v``: one warp bank, with an extra
       AND2 after the AO22 on ``we_in`` and one before it on ``addr_in[3]``
     - ``python3 scripts/check_test_logic.py --only 'g_seam\[0\]\.u_slice\.u_even\.'
       tests/cases/test_logic/two_gates.v`` exits 1 with two violations
       (``we_in``, ``addr_in[3]``) and 72 of 74 pins passing
   * - netlist reader
     - gate-level netlist
     - ``tests/cases/test_logic/unparsed.v``: behavioural code
     - ``python3 scripts/check_test_logic.py tests/cases/test_logic/unparsed.v``
       exits 2 on the ``reg`` declaration
   * - SLVT share
     - gate-level netlist
     - ``tests/cases/vt_share/slvt_30.v``: 3 of 10 cells SLVT, with 7 fill,
       tap and decap cells
     - ``python3 scripts/count_vt.py tests/cases/vt_share/slvt_30.v`` exits 1
       with a share of 30.0% (it would be 17.6% if the physical cells were
       counted)
   * - reset outputs
     - RTL and bench
     - ``tests/cases/reset_x/seam_aligner_x.v``: a top whose ``pslverr`` has
       no reset
     - ``make reset-x-check-bad`` passes only if the bench fails on this top
       with ``unknown control output``
   * - scan shift
     - stitched netlist and chain report
     - made from the good netlist by ``scripts/scan_shift_bad.py`` into
       ``build/scan/bad/``: ``swapped_chains.txt``, the chain report with the
       first flops of chains 1 and 2 swapped, and ``enable_cut.v``, the
       netlist with ``SE`` of the middle flop of chain 4 tied low
     - ``make scan-shift-check-bad`` passes only if the walk rejects the
       report with two ``MISMATCH`` lines and the simulation fails chain 4
       and no other
   * - floorplan
     - DEF, chain report and layout settings
     - ``tests/cases/floorplan_*``, four cases (see Floorplan)
     - ``make check-floorplan-bad`` passes only if the check fails on every
       case with the message in its ``expect.txt``
   * - LEF abstract
     - LEF and DEF
     - ``tests/cases/lef_abstract/``, three abstracts against ``block.def``
       (see LEF abstract)
     - ``make check-views-lef`` passes only if each ends with its exit code
       and prints every line of its ``.expect`` file
   * - SDC read-back
     - sign-off report, plain SDC
     - ``tests/cases/views_readback/``, a report without a figure and a
       late ``rx_valid`` (see Read-back of the plain SDCs)
     - ``make check-views-timing-bad`` passes only if both fail with their
       messages
   * - closure timing
     - session records
     - ``tests/cases/closure_timing/``, six edited records and an unknown
       endpoint (see Closure timing)
     - ``make closure-timing`` passes only if each fails with the message in
       its ``expect.txt``
   * - closure hold
     - cell table, gcell grid, routed DEF
     - ``tests/cases/closure/``, one case for each reader (see Hold cells,
       congestion and wire)
     - ``make closure-hold`` passes only if each reader exits non-zero with
       an ``ERROR:`` line
   * - unit picture
     - DEF and LEFs
     - ``tests/cases/unit_picture/``, three small DEFs (see Unit picture)
     - ``make unit-picture`` passes only if the script fails on each with the
       message in its ``expect.txt``

Results
-------

The figures come from two layouts. The first is that of the fourth sign-off
run (run record *Fourth complete sign-off run: scan chains stitched again by
clock leaf*), which ``make final`` builds at commit ``254f2e8`` on a core
still sized from the netlist. ``make signoff`` ran every check on its routed
netlist, and the test-logic and SLVT checks were also run by hand on its
synthesized netlist. The LEF and read-back checks were run by hand on its
views against that run's sign-off figures, and the unit picture on its
routed DEF. The second is the fixed outline that ``make final`` builds at
commit ``7452b5d`` (run record *Closure at the fixed outline*), on which
``make signoff`` ran the project's checks, and the release run (run record
*Release 1.0*) the LEF check and the read-back on the same layout.

==================  ===========================================  ===========================================
check               fourth sign-off run                          fixed outline
==================  ===========================================  ===========================================
test logic          synthesized netlist of 57,481 cells, 1,800   not run
                    of 1,800 pins pass on 20 macros
test logic          routed netlist, 1,800 of 1,800 pins pass,    routed netlist, 1,800 of 1,800 pins pass,
                    0 violations                                 0 violations
SLVT share          synthesized netlist, 5.8% (3,330 of 57,481   not run
                    cells)
SLVT share          routed netlist, 5.2% (3,439 of 65,763        routed netlist, 12.1% (7,820 of 64,561
                    cells)                                       cells)
reset outputs       every control output known 400 cycles        the same
                    after reset
floorplan           not run                                      placed block 52.1% (10,202 um2 of cells,
                                                                 226 of taps, 17,556 of macros), routed
                                                                 block 53.0% (10,664 um2 of cells), core
                                                                 327.78 x 163.89 um, aspect 2.00, 20
                                                                 macros, 8 chains of 1,784 flops
scan shift          routed netlist, 14,272 scan flops, 8 of 8    the same
                    chains of 1,784 flops shift, 28,680 bits
                    compared without error
LEF abstract        305 pins match the ports, 303 signal pins    305 pins match, 303 on the pin plan,
                    on the pin plan, 326.97 x 165.78 um, M8      332.10 x 168.21 um, M8 and M9 obstructed
                    and M9 obstructed over the whole block       over the whole block
SDC read-back       6 of 6 modes and corners within 2 ps,        6 of 6 within 2 ps of the release run
                    constraints equal                            (1.58 ps at most), constraints equal
unit picture        0 of 65,763 standard cells outside the       2 of 64,561 standard cells outside the
                    units and the buffer class                   units and the buffer class
==================  ===========================================  ===========================================

The read-back of the fourth run's plain SDCs, against sign-off's figures, in
ps (10 minutes on 2 threads with the bad cases). The records agreed in every
mode and corner, with 5,898 constraints in func, 2,191 in shift and 2,302 in
bist:

=====  ======  ==============  ==============  ======  ==============  ==============  ======
mode   corner  setup readback  setup sign-off  diff    hold readback   hold sign-off   diff
=====  ======  ==============  ==============  ======  ==============  ==============  ======
func   SS      37.43           37.43           +0.00   25.88           25.88           +0.00
func   FF      198.96          197.75          +1.21   7.28            7.20            +0.07
shift  SS      4644.85         4644.85         +0.00   25.88           25.88           +0.00
shift  FF      4760.78         4760.78         +0.00   7.28            7.20            +0.07
bist   SS      37.43           37.43           +0.00   25.88           25.88           +0.00
bist   FF      198.96          197.75          +1.21   7.28            7.20            +0.07
=====  ======  ==============  ==============  ======  ==============  ==============  ======

The clock trees of both routed layouts, with extracted parasitics, in ps.
The clock-tree report read each layout's one SPEF for both corners, as
sign-off uses one set of RC rules for the slow and the fast corner too:

======  ======  =========  ======  =====================================  =====================================
corner  clock   sinks      count   fourth run (min, mean, max, skew)      fixed outline (min, mean, max, skew)
======  ======  =========  ======  =====================================  =====================================
slow    clk     registers  14,157  343.7, 360.6, 390.6, 46.9              349.8, 371.2, 393.2, 43.4
slow    clk     macros     20      214.2, 286.6, 327.1, 113.0             295.6, 308.7, 318.9, 23.3
slow    pclk    registers  116     133.6, 134.5, 135.9, 2.3               126.2, 128.0, 129.2, 3.1
fast    clk     registers  14,157  205.7, 218.8, 248.1, 42.4              208.6, 222.0, 240.2, 31.6
fast    clk     macros     20      132.8, 174.3, 195.0, 62.2              178.7, 188.4, 195.7, 17.0
fast    pclk    registers  116     75.9, 77.0, 77.7, 1.8                  72.8, 73.5, 74.3, 1.5
======  ======  =========  ======  =====================================  =====================================

In the fourth run the macros' clock pins led the registers' mean by 74.0 ps
at the slow corner and 44.5 ps at the fast one, against the planned 60 ps,
and their spread of 113 ps at the slow corner showed that some macros hung
on branches of the register tree far from that target. On their own tree
they lead by 62.5 and 33.6 ps, and their spread at the slow corner is
23.3 ps.

No chain of either routed netlist inverts or passes an inverter. In the
fourth run each chain passed 49 to 124 buffers, most of them hold delay
cells, and before the chains were stitched again by clock leaf (third
sign-off run) they passed 329 to 1,019. On the fixed outline they pass 5 to
17, after the hold repair was reworked (run record *Closure at the fixed
outline*, C4). Chain 7 holds the one lock-up latch, where it passes from the
``clk`` registers to the ``pclk`` ones. In the bad netlist, chain 4 loses the
walking one at its cut flop. The timing of the shift paths is not part of
this check, because the clocks are ideal and the cell models carry no timing.
Sign-off times them in the ``shift`` mode.

The closure reports of the fixed outline, with the fourth run's layout as
the earlier one, are quoted in the run record *Closure at the fixed outline*
(C2 to C6). Every consistency check of the readers passed on them.

Release 1.1 checks
------------------

The ECO of release 1.1 brings checks of its own. Each has its bad cases,
which the target runs after the good input.

==========================  ============================================================  ==========================================
check                       rule                                                          bad cases
==========================  ============================================================  ==========================================
``hold-cases-check``        the patched model writes again exactly the vectors that the   one held record of ``second_held`` changed
                            cases patch holds
``check-eco-patch-bad``     the endpoint rounds parse, every point is decided, the cone   an unparsed round log, an undecided one, an
                            reads only nets of the database, no 1.0 cell moves            unparsed endpoint list, a missing net, a
                                                                                          1.0 cell moved by one site
``hold-checks-bad``         no 1.0 cell moved or changed master, the router report has    a moved SRAM, an unparsed reference, 2
                            no violation, hold is not negative in any mode                violations, an unparsed and a missing
                                                                                          router report, a 20 ps hold margin
``check-spares``            every logic cell within 30 um of a spare group's centre       a cell 50.2 um away, no spares, an
                                                                                          unplaced cell
``check-spares-stage-bad``  the spare stage stops on a new scan flop that is on no chain  the list of new cells without
                            and missing from the patch's list, on chains that differ by   ``line_held``; a 1.0 cell left unplaced
                            more than 5%, and on a moved cell                             half a site off the grid; 100 flops of
                                                                                          chain 5 stitched into chain 6
``check-frozen-except``     the [frozen] except list names exactly the cells that the     a report without the list, a
                            patch report removes                                          configuration with one name dropped
==========================  ============================================================  ==========================================

``make hold-timing-report`` writes the timing of the ECO's cells for the run
record and fails on a DEF cut short and on a cell list that names a cell
the layout lacks.

Release 1.2 checks
------------------

The metal-only ECO of release 1.2 adds these checks, each with its bad cases.
Sign-off's frozen check counts every new V1 as a change on M1, which a
metal-only change on these cells can't avoid, so the GDS XOR and the DEF
layer comparison stand in for its M1 item (``signoff/pending``).

==========================  ============================================================  ==========================================
check                       rule                                                          bad cases
==========================  ============================================================  ==========================================
``gain-cases-check``        the 1.2 model writes again exactly the vectors that the       seam 2's line-44 record of ``gain_held``
                            cases patches hold                                            at the held displacement
``gain-route``              the edit list names known cells and pins, and the router's    an unknown instance and pin, an unparsed
                            checker finds no violation around the changed wiring that     edit, a piece laid onto its neighbour
                            the 1.1 layout lacks
``check-def-layers``        no cell added, removed, moved or resized, no change on M1 or  moved, resized, removed and added cells,
                            V5 up, at most 100 nets changed (the stage's gate)            M1, M6 and V5 edits, an unparsed line and
                                                                                          a DEF cut short
``gds-xor``                 the mask change list, and no XOR shape on a held layer        the 1.1 GDS with one cell moved by a site
``gain-patch-bad``          every patch cell's inputs connected, every net known, one     an unparsed line, a second driver, an
                            driver a net; the window count reads its report whole         unknown net, an open AO22 input; an
                                                                                          unparsed and a truncated report
``gain-patch-equiv``        the patched netlist equals the 1.2 RTL, with the spare flops  none of its own; the same proof on 1.0 was
                            named as the registers they hold                              seen to fail on one changed gate
                                                                                          (``tools/README.rst``)
==========================  ============================================================  ==========================================

