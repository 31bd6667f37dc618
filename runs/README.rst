Runs
====

One row per run that decided something. Slacks are the worst over every mode
and corner that the run timed; a dash is a figure the run did not produce.

=====================  =======  =========  ========  ========  =========  ========  ==========  ===============================================
run                    commit   stage      WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC         cells, area
=====================  =======  =========  ========  ========  =========  ========  ==========  ===============================================
first synthesis        de2dc82  synthesis  -6 (est)  -         -          -         -           58,171 cells, 26,008 um2 with macros
flow bring-up, run 3   e6a6376  route      +55.8     0         +7.4       0         0 (router)  72,253 placed cells
sign-off 1             b06d0af  sign-off   +55.8     0         +7.4       0         not run     71,375 cells, 11,060 um2
sign-off 2             4a46cc5  sign-off   -1,650    -         +7.4       0         1 marker    70,236 cells, 10,940 um2
V0/M1 check, scratch   cbda7bb  route      +27.9     -         +7.6       0         0 (V0, M1)  bottom layer M1 against M2
sign-off 3             40599e6  sign-off   +73.5     0         +7.5       0         0           69,667 cells, 10,961 um2
sign-off 4             254f2e8  sign-off   +37.4     0         +7.2       0         0           65,763 cells, 10,703 um2
DRC, seven more draws  254f2e8  drc        -         -         -          -         0           layout of sign-off 4, about 54% of the die seen
sign-off 5, closure    7452b5d  sign-off   +76.1     0         +1.1       0         0           64,561 cells, 10,664 um2, fixed outline
release 1.0            4f06a49  sign-off   +76.1     0         +1.1       0         0           fresh clone, --release, figures equal to run 5
DRC, six more draws    4f06a49  drc        -         -         -          -         0           release layout, about 51% of the die seen
ECO 1.1, first         -        ECO        -241.8    -         +0.5       0         0 (router)  1,755 cells added, 2,687 nets rerouted (flow)
ECO 1.1, placed        b4faaf1  ECO        +71.8     0         +0.5       0         0 (router)  749 cells added, 1,181 nets rerouted (flow)
ECO 1.1, spares fixed  7f42834  sign-off   +75.8     0         +1.0       0         not run     767 added, 1,410 rerouted, --only timing, logic
release 1.1            24ebac2  sign-off   +75.8     0         +1.0       0         0           fresh clone of 45d0213, --release on both configurations
DRC 1.1, second draw   24ebac2  drc        -         -         -          -         0           115 more windows, about 31% of the die with the release draw
ECO 1.2, judged route  -        route      -         -         -          -         9 (router)  0 cells added; router's checker against 1.1 before the tie pins rejoined
ECO 1.2, partial       13e383d  sign-off   +75.9     0         +1.0       -         not run     0 added, 30 nets changed; frozen fails on layer/M1 only
DRC 1.2, three draws   13e383d  drc        -         -         -          -         0           seeds 3, 4, 15; with the default draw every window of the change
release 1.2, first     7f44112  sign-off   -         -         -          -         -           fresh clone; failed frozen (M1) and parasitics, stopped
release 1.2            3b88730  sign-off   +75.9     0         +1.0       0         0           same clone pulled; FAIL on frozen layer/M1 only (tool row)
2.0, first sign-off    72dd35a  sign-off   -         -         -6.3       0         not run     hold at FF missed on 54 ends; stopped after slack
2.0, hold ECO          667a83d  sign-off   +83.3     0         +2.1       0         0           FAIL goals (insertion 343.4 ps) and record; 83.7 mW
2.0, recorded          7f7b71f  sign-off   +75.6     0         +2.1       0         0           PASS with --record; 83.5 mW, insertion 349.5 ps
DRC 2.0, five seeds    7f7b71f  drc        -         -         -          -         0           seeds 1 to 5 on the recorded layout, 50% of the die with the default
release 2.0            ab80e3e  sign-off   +75.6     0         +2.1       0         0           fresh clone, --release; PASS, 31 passed, record 18 of 18
release run, all four  ab80e3e  sign-off   -         -         -          -         0           1.0, 1.1 and 2.0 PASS; 1.2 FAIL on frozen layer/M1 only (tool row)
3.0 measure            cf837dc  placement  -75.1     -         -          -         -           2.0 sources at 833 ps; 155 ends fail, 58,859 cells
3.0 check              0646a28  sign-off   +1.3      0         +2.1       0         not run     --only clocks,slack,structure; FAIL clock slew 35.4 ps at TT
3.0 slew ECO           bf6ebb4  sign-off   +1.1      0         +1.9       0         not run     --only clocks,slack,structure; PASS, slew 32.2 ps
3.0, recorded          2fbe091  sign-off   +1.1      0         +1.9       0         0           PASS with --record; 100.95 mW; SDC read-back +2.37 ps, failed
DRC 3.0, five seeds    2fbe091  drc        -         -         -          -         0           seeds 1 to 5 on the release layout, 50% of the die with the default
release run, first     2fbe091  sign-off   -         -         -          -         0           1.0, 1.1, 2.0 PASS; 1.2 FAIL (tool row); 3.0 refused --record with --release
release run, all five  9d5ed0c  sign-off   +1.1      0         +1.9       0         0           fresh clone, --release; 1.0, 1.1, 2.0, 3.0 PASS; 1.2 FAIL on layer/M1 only (tool row)
3.1 first check        ab0dea7  sign-off   -0.3      -0.3      -          0         not run     --only slack,clocks; FAIL setup at SS on rx_seam[1], 60,540 cells
3.1 balanced           3ac6892  sign-off   +1.1      0         +1.0       0         not run     --only slack,clocks; PASS 54 and 24 of 24 after the receiver balancing
3.1 bench on 3.0 RTL   b8a350e  bench      -         -         -          -         -           the 3.1 checks on the 3.0 RTL: 5 of 12 runs fail, each on its added check
3.1, recorded          b8a350e  sign-off   +1.1      0         +1.0       0         0           OPEN with --record; 100.59 mW; goals open: setup +50 ps, insertion
DRC 3.1, five seeds    ec45482  drc        -         -         -          -         0           seeds 1 to 5 on the release layout; six draws saw 49% of the die
=====================  =======  =========  ========  ========  =========  ========  ==========  ===============================================

Sign-off 2 missed only in shift mode (``scan_out[7]`` under a crossing bound);
its functional setup slack was +39.7 ps. The V0/M1 row is a scratch layout,
with slacks from the flow's final stage. Sign-off runs 3 to 5 are SIGNOFF
PASS; run 4 restitches the scan chains by clock leaf after the tree, which
took 3,908 hold delay cells out. Run 5 is the closure at the fixed outline,
with the macros' own clock tree and hold repaired once, and
``signoff.csv`` holds the figures that it recorded.

Records: ``first_synthesis.rst``, ``flow_bringup.rst``, ``signoff_1.rst``,
``signoff_2.rst``, ``drc_v0_m1.rst``, ``signoff_3.rst``, ``signoff_4.rst``,
``drc_sample.rst``, ``rtl_freeze.rst``, ``closure.rst``, ``release_1.0.rst``.

The 3.1 rows are described in ``mend.rst``. The 2.0 rows are described in ``low_power.rst``. The 1.2 rows are described in ``eco_gain_hold.rst``. The partial run is
``--only frozen,goals,rebuilt,lvs,slack,electrical,clocks,structure`` on the
layout of ``13e383d``, whose GDS equals the release's on every layer.

The first ECO row is the stages' own record of a trial before commit
``b4faaf1``, whose cones were placed towards the die's corner. The ECO rows
and the release 1.1 run are described in ``eco_seam_hold.rst``.
