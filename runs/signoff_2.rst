Second complete sign-off run
============================

``make final`` at commit ``4a46cc5`` (port buffers, penable, the bench's
reset window, the crossing list), then the whole sign-off run with
``--record``, 45 minutes with ``-j 8`` beside other work. Verdict: SIGNOFF
FAIL, 24 checks passed, 4 failed.

The checks that failed in the first run and pass now: ``gatesim`` (24 of 24,
both netlists from three random starts and from all ones), ``structure``,
``rtl``, ``crossings`` (10 of 10), ``lvs`` (7 of 7) and ``mutants`` (27 of 30
over all modules, 20 of 20 in control logic). The IR drop now takes its
supply at the chip's bumps, 90 points under each 16 um pad on the M9 straps:
2.83% (19.8 mV) on the worse rail, against 1.85% with the block fed over all
its top pins in the first run.

=================  ============================================================
figure             value
=================  ============================================================
setup, func/bist   +39.7 ps at SS, +145 ps at TT, +188 ps at FF
hold               +7.4 ps at FF, +24.0 ps at SS
clock              insertion 343 ps at SS, skew 48 ps, port registers 20 ps from the mean
placement          70,236 cells, 10,940 um2 of cells, 55.1% utilization
power              134.9 mW (113.9 mW in the macros, estimate)
DRC                1 marker of a rule that stock blocks do not break, in 113 of 561 windows
=================  ============================================================

What failed, and the fix:

* ``slack``: ``output_setup/shift`` missed by 1.65 ns at every corner, from
  ``u_apb/request_wdata_q[15]`` to ``scan_out[7]``. The one-cycle bound on the
  APB request registers' crossing also covered the scan path from the last
  ``pclk`` flop of chain 7 to its port. In shift both clocks come from the
  tester together, so the crossing bounds now apply in func and bist only.
* ``electrical``: nine scan ports meet logic without a buffer; the chains
  reach them after the port buffers are placed. The scan stage now buffers
  every scan port.
* ``exceptions``: eight ``set_false_path -hold`` lines were read as having
  no reason, because the comment that stood below the ``set_max_delay``
  before each was taken as that exception's. Every exception now has its own
  comment above it and a blank line after it.
* ``drc``: one ``V0.M1.AUX.3`` marker at (177.85, 54.67), next to an AO21x1
  mirrored about its y axis (FN). Its cause is the subject of
  ``drc_v0_m1.rst``.
