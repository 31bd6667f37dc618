Integration notes
=================

``seam_aligner`` is delivered as a hard block: the routed layout (GDS, DEF and
LEF abstract), the netlist, parasitics, Liberty timing views and the SDC of
each mode. This note lists what the chip top must provide around it.

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (200 MHz) are independent and may come from
unrelated sources. Both enter on the south edge. The port budgets of the block
count from the mean clock arrival at its registers, so the top must balance
its own registers against the block's insertion delay, which the timing views
carry. The figures of the routed block are in the README's results table and
in ``runs/``.

In scan shift both clocks are driven by the tester at 100 MHz, with
``test_mode`` and ``scan_en`` high.

Resets
------

``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each is
synchronized inside the block, and each must be held low for at least four
cycles of its clock. The clock must run during reset. A core reset alone, an
APB reset alone and their effects are specified in :doc:`interface`.

Ports and timing
----------------

=================  ======  =========================================
interface          edge    budget outside the block
=================  ======  =========================================
sensor receiver    west    650 ps input and output delay on ``clk``
ISP links          east    450 ps on ``clk``
APB and test pins  south   2.5 ns on ``pclk``
=================  ======  =========================================

The receiver sits next to the sensor pads and the top adds no retiming flops
between it and the block, because the sensor fixes the line-sync latency.
Every output of the block comes from a register, and every input goes into a
register first.

Power
-----

The block's rails are VDD and VSS on an M8 and M9 mesh. The static IR-drop
limit of 3% per rail is the block's share, judged with the macros at full
activity (4 mW per 256 x 128 and 2.5 mW per 256 x 64 macro) and with supply
taken from the chip's bumps, modelled as 16 um pads on a 50 um pitch per rail
directly over the block. A top that feeds the block otherwise must redo that
analysis, since the drops of the levels add.

Memory BIST
-----------

BIST is started by ``BIST_CONTROL.start`` or a rising edge of ``bist_start``.
The block first finishes and drains the lines it has accepted, so the sensor
and ISP links see an ordinary stall. ``bist_done`` and ``bist_fail[19:0]``
report the result on ``pclk``. The register map and the fail-bit numbering are
in :doc:`interface`.
