Release 1.0
===========

Release 1.0 of ``seam_aligner`` is the layout that ``make final`` builds at
commit ``4f06a49``, the layout of the closure (``closure.rst``), with its
hand-off views in ``handoff/``. Everything after that commit changes
documents and records only. The release run was made from a fresh clone of
``4f06a49`` with an empty ``build/``::

    make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/release

It took 59.5 minutes on 8 threads: synthesis 15 s, ``make final`` and
``make views`` 4.9 minutes from the empty folder, the project's checks on
the routed block a minute, the sign-off run 46 minutes with ``-j 8``, and
the read-back of the plain SDCs 8 minutes, beside a CI run on 5 threads.
The routed netlist and DEF it built are byte for byte those of the fifth
sign-off run's layout.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seam_aligner: 30 passed; not applicable: frozen, antenna,
    levels, faults

H1. Constraints an integrator can read
--------------------------------------

``make views`` writes one plain SDC per mode (``seam_aligner_func.sdc``,
``seam_aligner_shift.sdc``, ``seam_aligner_bist.sdc``) from the routed
database with the built trees. The timer's ``write_sdc`` writes them after
the project's SDC has been read in that mode, so every port delay, exception,
case analysis, load, driver and derate is resolved to numbers and object
names. Port delays count from a ``-reference_pin``, the register clock pin
nearest the registers' mean at SS and FF together, whose arrivals the header
of each file gives. ``flow/stages/11_sdc.tcl`` records every constraint as
the source SDC sets it and checks that each is found again in the plain SDC
(5,898 in func, 2,191 in shift, 2,302 in bist).

``make check-views-timing``, at the end of ``make signoff``, reads each
plain SDC back in a fresh OpenSTA session on the view netlist, one corner at
a time, with sign-off's parasitics and flip-flop libraries, and compares the
worst slacks with those of the release run:

=====  ======  =================  ================  ======  ================  ===============  ======
mode   corner  setup, read back   setup, sign-off   diff    hold, read back   hold, sign-off   diff
=====  ======  =================  ================  ======  ================  ===============  ======
func   SS      +77.67             +76.08            +1.58   +13.32            +12.91           +0.41
func   FF      +197.78            +197.62           +0.16   +1.05             +1.05            +0.00
shift  SS      +4,622.63          +4,622.63         +0.00   +13.32            +12.91           +0.41
shift  FF      +4,751.50          +4,751.50         +0.00   +1.05             +1.05            +0.00
bist   SS      +77.67             +76.08            +1.58   +13.32            +12.91           +0.41
bist   FF      +197.78            +197.62           +0.16   +1.05             +1.05            +0.00
=====  ======  =================  ================  ======  ================  ===============  ======

Every constraint that the source SDC sets was found again in the plain one,
in each mode and corner::

    compare_readback: 6 of 6 within 2 ps of sign-off, constraints equal in every mode and corner

The differences of 1.6 ps in setup and 0.4 ps in hold at SS come from the reference pin: sign-off
picks the register nearest the mean at the one corner loaded, the plain SDC
one that is near it at both corners. The check fails above 2 ps, and on its
two bad cases (a report without ``hold_slack_func_FF_ns``; a func SDC with
``rx_valid`` 50 ps late, which differs by -49.2 ps at FF).

H2. Views, committed and compared
---------------------------------

``make views`` builds, into ``build/seam_aligner/views`` with their SHA-256
sums: GDS, DEF, the LEF abstract, Liberty at SS, TT and FF (each written in
a session with its corner alone), the routed netlist, SPEF and the three
SDCs. ``handoff/`` holds the seven small ones, with a line per file in its
README, and ``[[rebuilt]]`` in ``signoff/seam_aligner.toml`` names them:
the release run found all seven equal to the views that the fresh clone had
just built (``PASS rebuilt 7 of 7``).

=============================  =========  ==========================================
file                           size       compared by sign-off
=============================  =========  ==========================================
``seam_aligner.lef``           50,725 B   equal
``seam_aligner_SS.lib``        789,018 B  0 entries differ
``seam_aligner_TT.lib``        799,818 B  0 entries differ
``seam_aligner_FF.lib``        808,339 B  0 entries differ
``seam_aligner_func.sdc``      466,745 B  equal
``seam_aligner_shift.sdc``     131,751 B  equal
``seam_aligner_bist.sdc``      138,710 B  equal
=============================  =========  ==========================================

``make check-views-lef`` holds the LEF to the routed DEF and the pin plan::

    check_lef: 305 pins match the ports of build/seam_aligner/views/seam_aligner.def
    by name and direction; 303 signal pins on the edges and layers of the pin
    plan; size 332.1 x 168.21 um equals the die; M8 and M9 obstructed over the
    whole block

Receiver pins are on the west edge and ISP pins on the east edge, both on
M4, and the rest on the south edge on M5. The abstract blocks M1 to M9 over
the whole block. Its bad cases (a pin moved to the south edge with the M9
obstruction missing, wrong ports, an unparsed file) fail as they must.

H3. Integration notes
---------------------

``doc/integration.rst`` gives the release figures, each naming this run or
the file it comes from: the insertion of ``clk`` (344.8 ps at SS, 207.3 ps
at FF, midway, the registers' mean) and ``pclk`` (118.0 and 68.1 ps) that
the top must balance, and the Liberty arcs that carry it; every pin with its
edge, layer and order; the supply pins, mesh layers and the 50 um bump pitch
of the IR figure with the block's drop per rail; scan (8 chains of 1,784,
the lock-up latch, ``scan_out[7]`` on ``pclk``, ``test_mode`` and ``scan_en``
held through shift, the chain report); BIST (start, 2,618 cycles on the RTL
and at gate level, fail bits, register map by reference); reset order and
pulses; and that the top routes nothing over the block.

H4. Planned size and budgets
----------------------------

The specification's Budgets table keeps each first estimate beside the
measured figure: 64,561 routed cells against about 51,000, 14,272 registers
(8 chains of 1,784) against about 10,000, 113.9 + 20.4 mW against 60 +
40 mW (estimate), IR drop 2.71% against 3% (estimate), port registers within
11.5 ps of the mean against 30 ps, insertion 349.5 ps against about 300 ps.
The planned size is corrected to what four lanes need, because three lanes
take up to 9,540 cycles per line (``first_synthesis.rst``).

H5. Estimates marked
--------------------

Worst slack of paths that start or end at a macro pin, apart from the
paths between registers and the port paths, in ps, from ``make
closure-timing`` with sign-off's extraction of this layout. The macro
figures rest on typical-only views derated 10% and are estimates:

=====  ======  ===========  ==============  ==========  ==========  =============  =========
mode   corner  setup macro  setup register  setup port  hold macro  hold register  hold port
=====  ======  ===========  ==============  ==========  ==========  =============  =========
func   SS      +495.7       +79.6           +76.9       +49.5       +16.5          +13.2
func   FF      +706.0       +251.2          +197.2      +3.8        +1.1           +1.8
shift  SS      +9,127.3     +4,622.5        +6,603.6    +49.5       +16.5          +13.2
shift  FF      +9,494.5     +4,751.4        +6,992.5    +3.8        +1.1           +1.8
bist   SS      +319.8       +79.6           +76.9       +49.5       +16.5          +13.2
bist   FF      +598.1       +251.2          +197.2      +3.8        +1.1           +1.8
=====  ======  ===========  ==============  ==========  ==========  =============  =========

Each class's worst path was checked to be of its class, and the worst of
the classes equals the design's worst. The same figures read with sign-off
agree within 0.8 ps. The README and the documents mark macro timing, power
and the IR drop as estimates.

H6. Pictures
------------

The README's layout picture (``doc/images/layout.png``) is drawn from the
release layout by ``make picture``, and the specification's Floorplan
section shows the placement by unit (``doc/images/units.png``, ``make
unit-picture``), with receiver, engine, solver, pyramid builder, slices,
blend and FIFO, and APB and BIST each in its own colour.

H7. Release run
---------------

``signoff run signoff/seam_aligner.toml --release`` gave SIGNOFF PASS on
the release commit's layout (above). ``make signoff`` from a fresh clone of
``4f06a49`` with an empty ``build/`` reproduced the README's figures: the
record check compared the run's 18 figures with ``runs/signoff.csv``,
recorded by the fifth run, and all 18 lay within its 2%. They are in fact
equal (setup +76.084 ps, hold +1.053 ps, 10,664 um2 of cells, 650,559 um of
wire, 134.25 mW). It took 59.5 minutes on 8 threads. ``.ci/run`` passed in
a fresh clone with an empty ``HOME`` at ``3e1ba86``, which differs from
``4f06a49`` in documents only, in 21 minutes on 5 threads beside this run.
The README's Status opens with Release 1.0, this commit and the table of
targets against the run.

Six more draws of the ``drc`` group alone on this layout found no judged
marker, and with the release run's draw they saw about 51% of the die
(``drc_sample.rst``). What is still open is in the README's Open list: the
DRC windows that no draw has reached, the typical-only macro views, hold at FF
within 2 ps of zero by design, the hold cells at the macro inputs, three
surviving mutants, and random rather than proven equivalence of 1,026
compare points of the blend lanes.
