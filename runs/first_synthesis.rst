First synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit ``de2dc82`` plus the engine in
the next commit) at the SS corner and 1.0 GHz, with registers kept as the RTL
has them, gave 58,171 cells, 14,271 of them registers, and 26,008 um2 of cell
area with the macros included. The synthesis estimate of the layout missed
the clock by 6 ps.

Cells by unit, from a synthesis of each unit as its own top with the same
libraries and rules:

====================  ========  ====================================
unit                  cells     note
====================  ========  ====================================
engine                23,868    sequencer, fetch, row buffers, lanes, accumulator
solver                 9,844    inside the engine
gain and blend         7,622    output FIFO of one strip included
seam slices (5)       10,585    2,117 each, 360 AO22 test multiplexers each
pyramid builder        2,747
row filter               626
receiver stage         1,045
core registers         1,185
APB bridge               321
BIST controller          236
total                 58,079    the top adds its reset synchronizers and seam decoding
====================  ========  ====================================

The plan sets ``LANES`` to the value nearest 51,000 cells among those whose
``line_cycles`` is at most 9,500. Three lanes take about 5,400 cells out of the
engine and 1,600 out of the blend unit, which would put the block at about
51,100 cells. We measured both lane counts on the RTL with the workload run,
offered each of the four scenes in turn:

========  ===================  ===================
scene     LANES = 4            LANES = 3
========  ===================  ===================
workload  7,606                9,412
limits    7,478                9,512 (over 9,500)
edge      7,412                9,490
second    7,577                9,540 (over 9,500)
========  ===================  ===================

At three lanes the line time depends on where the warped row falls against
the bank words, and two of the four scenes go over 9,500. Only four lanes keep
every scene inside the budget, so ``LANES`` stays at 4, with about 19% margin
on the line time. The cost is about 7,000 cells over the plan's 51,000; no
logic was added or removed to move the count.

The three-lane figures come from a scratch build with the top's default
changed to 3; nothing of it is committed.
