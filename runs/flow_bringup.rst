Layout bring-up on the full RTL
===============================

The flow was first brought up on a stand-in netlist with the real ports and
the 20 macros under their instance names, then run three times from synthesis
to GDS on the full RTL (the engine commit and the units before it), in a
scratch build folder with 8 threads. This record keeps what those runs showed
and what the flow does because of it.

Figures of the third run:

=========================================  =====================
item                                       value
=========================================  =====================
synthesis                                  57,764 cells, 14,271 registers, SLVT 6.5%
core                                       322.92 x 161.46 um (2:1), from the netlist's area at 53%
utilization at placement                   53.7%
setup WNS after global placement           -12.0 ps (TNS -12.2 ps)
setup WNS after scan stitching             -24.3 ps
setup / hold after the clock tree          +44.3 / +5.4 ps
setup / hold after global route            +44.1 / +10.0 ps
sign-off slack check, every mode, corner   setup +55.8 ps, hold +7.4 ps (54 of 54 items)
router violations                          0
clock tree of clk                          363 to 388 ps insertion, 24.5 ps skew
placed cells at the end                    72,253, about 7,500 of them hold buffers
=========================================  =====================

The first two runs on the same netlist gave -70.6 and -29.7 ps at global
placement: placement is not repeatable from run to run, which the next runs
must watch.

What the runs found and what the flow now does:

* The scan swap cannot change a flop's master in place, because the scan
  flop has more pins (``ODB-0045 Failed(termSize) to swap``). Each flop is
  made anew under its own name, and the constraints are read again after
  the swap because exceptions on the removed instances were dropped
  (``STA-3294``).
* Swapped flops with free scan pins made 17,868 unconstrained endpoints.
  Scan enable is tied to ``scan_en`` and scan input to the flop's own output
  until the chains are stitched.
* Timing-driven global placement keeps the buffers its repair adds, some on
  ``scan_en``. The scan stage removes those and builds its own ``scan_en``
  tree.
* Macros placed exactly left their M4 pins off the routing tracks (3,420
  pins without access). Macros now sit on a 2.16 um grid in y, and macros
  standing back to back keep a gap of at least one site, because 16.72 um is
  not a whole number of sites and 0.02 um between them broke M4 spacing.
* The macro clock pins on the tree builder's own branch came 200 to 600 ps
  late. They now hang on a measured buffer branch per macro, which lands
  0 to 60 ps ahead of the registers' mean arrival against the planned 60.
* Hold at the fast corner of the shift mode failed by 44 ps from ``rst_n`` to
  its synchronizer, where repair adds nothing at an input port. Two delay
  cells on ``rst_n`` and ``presetn`` are placed by the flow.
* The final stage's own extraction read -55.5 ps of hold; reading the
  parasitics back for each corner gave +7.3 ps, as the sign-off command does.
  The final report now reads them per corner.

Open after these runs: about 7,500 hold buffers, which is too many and comes
mostly from the macro inputs; the IR drop and the power grid vias were not
analysed; the hand-off views were not written.
