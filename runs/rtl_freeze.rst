RTL freeze
==========

The RTL is frozen from commit ``7d9513e``. From here on a change to ``rtl/``
needs a reason from a sign-off report, a review row or a failing test, given
in its commit and in a run record.

The last RTL changes before the freeze, each called for by a check:

========  =================================================================
commit    change and the report that called for it
========  =================================================================
8309282   APB bridge: ``BIST_STATUS.busy`` clears with ``done`` (the bench's bist run read busy and done together)
27a74aa   receiver: ``line_filled`` resets (the bench from an all-ones start read GAIN_OFFSET unknown)
d65c67d   output FIFO: ``isp_strip_last`` resets (the four-state reset check)
9ce2398   slice: assertion on the 8-cycle quiet window around a select change (review row S6)
7d9513e   APB bridge: access starts in its setup phase (sign-off structure: ``penable`` unread)
========  =================================================================

At the freeze the testbench covers 99.1% of the RTL's lines and 98.0% of its
branches, and catches 27 of 30 mutants over all modules and 20 of 20 in
control logic (second sign-off run). The three survivors change nothing at
the ports, with the reasoning in ``doc/verification.rst``.

Outline
-------

The floorplan sets the core from the synthesized area at 53% utilization,
which gave 322.65 x 161.46 um. The routed block of the fourth sign-off run
(``signoff_4.rst``, commit ``254f2e8``) holds 10,703 um2 of standard cells
(fill and decap excluded) and, with taps and the 17,556 um2 of the 20
macros, 28,481 um2 in all, which is 54.7% of that core: repair, hold buffers
and the clock tree added about 1.7 points. At 53% and 2:1 the same content
needs a core of 53,738 um2. On the row and site grid that is 327.78 x
163.89 um (607 rows of 0.27 um, 6,070 sites of 0.054 um), 53.02%, with a die
of 332.10 x 168.21 um at the flow's margin of 2.16 um. That is the outline
we propose for the limits. The third run's layout, with 3,908 more hold
delay cells, gave 329.45 x 164.70 um. The flow keeps its derivation from the
netlist until the outline is locked.
