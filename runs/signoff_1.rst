First complete sign-off run
===========================

``make final`` at commit ``b06d0af`` (synthesis to GDS in 3.5 minutes with 8
threads, every stage saved under ``build/seam_aligner``), then
``signoff run signoff/seam_aligner.toml -j 8`` on it, which took 32 minutes.
Verdict: SIGNOFF FAIL, 20 checks passed.

What passed, with its figures:

=====================  =====================================================
check                  figure
=====================  =====================================================
slack                  setup +55.8 ps (func and bist, SS), hold +7.4 ps (FF), every mode and corner
clocks                 insertion 312 ps at SS, skew 50 ps, port registers within 30 ps of the mean
equiv                  final netlist equal to the synthesized one (scan_en = 0, test_mode = 0)
routing                0 router violations, 680,676 um of signal wire on M1 to M7
placement              71,375 placed cells, 11,060 um2 of cells, 55.4% utilization
ir                     1.85% (13.0 mV), fed over the block's top-layer pins
power                  134.6 mW on the workload (estimate: the macros have typical views only)
coverage               99.1% of lines, 98.0% of branches
bench                  line_cycles 7,606, bist_cycles 2,618
=====================  =====================================================

What failed, and the fix:

* ``gatesim``: every run failed on the final netlist from the second random
  start with ``isp_strip_last is 1 on beat 0 of a strip (clk cycle 2)``. The
  testbench judged a beat before the reset had reached the outputs. It now
  judges the links only once the reset has acted.
* ``structure``: ``penable`` was an unread input. The APB bridge now starts
  an access in its setup phase.
* ``rtl``: 104 registers of the APB bridge differed from the RTL, because the
  bridge had changed after this layout's synthesis. A new layout follows.
* ``crossings``: 920 crossings without a ``[[crossing]]`` entry. They are now
  listed by scheme in the sign-off configuration.
* ``electrical``: 24 ports meet logic with no buffer (``paddr``, ``psel`` and
  others). The floorplan stage now buffers every port.
* ``drc`` and ``lvs`` could not run: the configuration named
  ``final.gds``, and the flow writes ``10_final.gds``.
* ``mutants``: 25 of 30 (85% needed). This run built the testbench from before
  the runs that catch the earlier survivors.
* ``record``: no ``runs/signoff.csv`` yet; the next run records one.
