Project checks
==============

Sign-off covers timing, equivalence, the layout and the testbench. Five
properties of the seam aligner fall outside it, so we check them with short
scripts of our own: the test logic on the macro inputs, the share of SLVT
cells, unknown control outputs after reset, the shape of the clock tree
around the macros, and the shift through the scan chains. Each check exits
non-zero when its rule is broken, and each has a bad input that shows it
failing, kept in ``tests/cases/`` or made from the good netlist at run time.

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

=====================  ===================  =====================  ======
bank                   macro                pins checked           count
=====================  ===================  =====================  ======
``u_ref``              ``fakeram_256x128``  ``ce_in``, ``we_in``,  138
                                            8 address, 128 data
``u_even``, ``u_odd``  ``fakeram_256x64``   ``ce_in``, ``we_in``,  74
and ``u_pyr``                               8 address, 64 data
=====================  ===================  =====================  ======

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

Clock tree report
-----------------

``scripts/report_clock_tree.tcl`` gives the insertion delay and skew of the
clock tree at the slow and fast corner, for the registers and for the macros'
clock pins separately. :doc:`specification` (Floorplan) puts the macros'
clock pins about 60 ps ahead of the registers, and the last line of the report
gives that lead for each corner. It reads the libraries and corners from
``flow/seam_aligner/setup.tcl`` and the functional mode of the SDC with
propagated clocks. Parasitics come from ``SPEF_SLOW`` and ``SPEF_FAST`` when
both are set, and are estimated from placement otherwise.

The database is given as ``CLOCK_DB`` (an ``.odb`` written by the same tool
that reads it) or as ``CLOCK_DEF``. The layout tool's ``.odb`` cannot be read
by OpenROAD, so OpenROAD takes the DEF of that stage::

    CLOCK_DEF=build/seam_aligner/4_cts.def openroad -exit scripts/report_clock_tree.tcl

All figures are late arrivals of the rising edge in ps, and skew is the
spread of those arrivals (latest minus earliest sink). Clock gates are part
of the tree and are not counted as sinks.

Scan shift
----------

:doc:`specification` (Test) puts every register on one of eight scan chains,
which the layout stitches after the first global placement and again by clock
leaf once the tree is built. Sign-off does not
trace them, so ``make scan-shift-check`` shifts a pattern through every chain
of the stitched netlist, ``$(BUILD_DIR)/final.v`` by default, and compares
what comes out of each ``scan_out`` with what went into its ``scan_in``.

``scripts/scan_shift_bench.py`` first walks each chain back from its output
port to its input port. The walk passes buffers, inverters, the two port
gates (the AND2 cells with ``scan_en``), lock-up latches through ``D`` and
scan flops through ``SI``, and any other cell on the way is a mismatch. The
chains found must agree with the stitching's chain report
(``$(BUILD_DIR)/4_scan_chains.txt`` for the stitched netlist,
``$(BUILD_DIR)/6_cts_scan_chains.txt`` for the routed one) in their number
of flops and in their
first and last flop. Every scan flop must be on exactly one chain, and where
two neighbouring flops are clocked from different ports (``clk`` and
``pclk``) a lock-up latch must stand between them. A missing report or any
such difference ends the check with exit code 1 before the simulation, and a
netlist that cannot be read with exit code 2. The script then writes the
bench's inputs into ``build/scan/``: each chain's length from the report, its
inversion, and models of every cell that the netlist uses. The combinational
models are written from the kit's Liberty files. The scan flop, lock-up latch
and clock gate get models of our own, whose outputs change 1 ps after the
clock edge, so that no capture depends on the order of events in the
zero-delay clock tree. The macros use the models in ``tb/sram``.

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
example, chain 0 has 1,783 flops, so the one that goes in on the first cycle
comes out as a zero on cycle 1,783. The lock-up latch adds no cycle, since it
is transparent while its launching clock is low. Each chain thus returns at
least twice its own length. An odd number of inverters on a path is not
allowed for, so it fails the chain in simulation. The bench prints one line
per chain (length, inversion, bits compared, errors, result) and ends with
``scan-shift: N passed, N failed``. Any mismatch, an unknown value included,
fails the run.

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

The clock tree report has no pass or fail of its own. Its figures are read
against the targets of :doc:`specification` (Budgets).

Results
-------

The figures below come from the layout of the fourth sign-off run
(``runs/signoff_4.rst``), which ``make final`` builds at commit ``254f2e8``:
``make signoff`` ran every check on its routed netlist, and the test-logic and
SLVT checks were also run by hand on its synthesized netlist. The clock-tree
report read that layout's one SPEF for both corners; sign-off uses one set of
RC rules for the slow and the fast corner too.

=================  ======================================  ===================================================
check              input                                   result
=================  ======================================  ===================================================
test logic         synthesized netlist, 57,481 cells       1,800 of 1,800 pins pass on 20 macros
test logic         routed netlist                          1,800 of 1,800 pins pass, 0 violations
SLVT share         synthesized netlist                     5.8% (3,330 of 57,481 cells)
SLVT share         routed netlist                          5.2% (3,439 of 65,763 cells)
reset outputs      RTL                                     every control output known 400 cycles after reset
scan shift         routed netlist, 14,272 scan flops       8 of 8 chains of 1,784 flops shift, 28,680 bits
                                                           compared without error
=================  ======================================  ===================================================

The clock tree of the routed layout, with extracted parasitics, in ps:

======  ======  =========  =======  =========  ========  ========  ========
corner  clock   sinks      count    min        mean      max       skew
======  ======  =========  =======  =========  ========  ========  ========
slow    clk     registers  14,157   343.7      360.6     390.6     46.9
slow    clk     macros     20       214.2      286.6     327.1     113.0
slow    pclk    registers  116      133.6      134.5     135.9     2.3
fast    clk     registers  14,157   205.7      218.8     248.1     42.4
fast    clk     macros     20       132.8      174.3     195.0     62.2
fast    pclk    registers  116      75.9       77.0      77.7      1.8
======  ======  =========  =======  =========  ========  ========  ========

The macros' clock pins lead the registers' mean by 74.0 ps at the slow corner
and 44.5 ps at the fast one, against the planned 60 ps. Their spread of
113 ps at the slow corner shows that some macros hang on branches far from
that target.

No chain of the routed netlist inverts, and none passes an inverter; each
passes 49 to 124 buffers, most of them hold delay cells. Before the chains
were stitched again by clock leaf (third sign-off run) they passed 329 to
1,019.
Chain 7 holds the one lock-up latch, where it passes from the ``clk``
registers to the ``pclk`` ones. In the bad netlist, chain 4 loses the walking
one at its cut flop. The timing of the shift paths is not part of this check,
because the clocks are ideal and the cell models carry no timing; sign-off
times them in the ``shift`` mode.
