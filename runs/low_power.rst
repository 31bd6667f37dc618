Release 2.0: macro clock gating
===============================

Release 2.0 implements the release 1.2 function again, from synthesis to
GDS, with each SRAM macro clocked through a clock gate of its own. The
register map, ``ID`` (``0x5EA1_0120``) and every cycle count stay those of
1.2. The outline, macro places, power grid and pins are those of 1.0, so
the chip top can take 2.0 as a drop-in replacement. Figures that rest on the
macros' abstract views (typical timing only, and power from Liberty plus the
fixed allowance of the limits) are estimates.

Power before the change
-----------------------

``signoff run signoff/seam_aligner_gain.toml --only power`` on the rebuilt
1.2 layout (commit ``3b88730`` of the flow) gives 134.38 mW on the workload
at TT (estimate). Of it, 113.90 mW is in the macros: 57.5 mW of fixed
allowance from the limits, 2.58 mW of leakage and 53.81 mW of internal
power, which is the clock pin's 1.345 pJ on each clock edge, charged whether
the macro is enabled or not. ``scripts/macro_clock_power.py`` reads the
run's per-instance power and the workload's activity of each ``ce_in``:

.. code-block:: text

   macro                                    clock pin mW  enabled  gated mW
   g_seam[0].u_slice/u_even/u_macro                2.690     7.9%     0.211
   g_seam[0].u_slice/u_pyr/u_macro                 2.691     5.9%     0.158
   g_seam[0].u_slice/u_ref/u_macro                 2.691     4.6%     0.125
   g_seam[2].u_slice/u_even/u_macro                2.690     8.3%     0.224
   ...
   all 20                                          53.81     6.6%      3.55
   saving 50.26 mW

The warp banks are enabled on 7.3 to 8.3% of the workload's cycles, the
pyramid banks on 5.9% and the reference banks on 4.6%. A clock gate that
passes the edge only when ``ce_in`` is high leaves 3.55 mW of the 53.81, so
2.0 should draw about 134.4 - 50.3 = 84.1 mW plus the gates' own power, about
85 mW (estimate), against the 95 mW goal.
