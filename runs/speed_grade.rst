Release 3.0: the 1.2 GHz speed grade
====================================

Release 3.0 runs the release 2.0 function with the core clock at 833 ps
(1.2 GHz), for sensors whose lines come at up to 140 kHz. A 140 kHz line has
8,571 cycles at 1.2 GHz, and the specification holds a line to 95% of them,
8,143. The register map, ``ID`` (``0x5EA1_0120``), the macro clock gates and
the receiver link's behaviour at the pins are those of 2.0. It is
implemented again from synthesis to GDS on 1.0's outline, power grid, pins
and pin order. Figures that rest on the macros' abstract views are
estimates.

Failing endpoints before the RTL change
---------------------------------------

``make speed-grade-measure`` synthesises the 2.0 sources with the
constraints at ``CLK_PERIOD_PS=833`` and places them with the 3.0 flow's
floorplan and placement (its timing repair included, ideal clocks, SS, 30 ps
of uncertainty and the 5% derates). ``scripts/endpoint_table.tcl`` lists the
setup endpoints under +100 ps and ``scripts/endpoint_table.py`` groups them
by unit, by the endpoint's and the start's register, and by what limits the
worst path of the group. Synthesis gives 58,859 cells and a worst slack of
-103.4 ps on its own estimate; after placement 155 endpoints fail and 1,001
lie under +100 ps, in 111 groups, the worst at -75.1 ps. The groups under
+45 ps:

======================  ==================  =================================  ====  ======  ========  =====  ============
unit                    endpoint group      from                               fail  < +100  worst ps  depth  limited by
======================  ==================  =================================  ====  ======  ========  =====  ============
u_engine/u_solver       bx_q2               sxt_q1                             4     15      -75.1     22     depth
u_engine/u_solver       c_bx_q3             bx_q2                              21    24      -73.8     21     depth
u_engine/u_solver       by_q2               syt_q1                             2     14      -68.8     22     depth
u_engine/u_solver       e_bx_q3             bx_q2                              19    22      -65.6     24     depth
u_engine/u_accumulator  product_xt_7        u_engine/g_lane.u_lane/temporal    8     33      -59.5     17     depth
u_engine/u_solver       a_by_q3             by_q2                              16    22      -42.7     24     depth
u_engine/u_solver       e_by_q3             by_q2                              18    23      -37.7     22     depth
u_engine/u_accumulator  product_yt_7        u_engine/g_lane.u_lane/temporal    4     25      -36.9     16     depth
g_seam.u_slice          odd_wdata_q         u_receiver/warp_data_q             2     3       -36.1     7      wire (31%)
u_engine                even_data_q         u_engine/u_sequencer/current_seam  8     15      -31.9     13     fan-out (63)
u_engine/u_solver       r1_q6               square_q5                          9     14      -30.3     20     depth
u_engine/u_accumulator  product_xy_7        u_engine/g_lane.u_lane/gradient_x  7     23      -16.4     21     depth
u_engine/g_lane.u_lane  gained_4            interpolated_3                     7     57      -15.6     20     depth
u_engine/g_lane.u_lane  interpolated_3      vertical_2                         1     5       -10.8     16     depth
u_engine/u_solver       x_high_q7           nx_q6                              6     19      -9.3      20     depth
u_engine/g_lane.u_lane  interpolated_3      u_engine/u_sequencer/iteration_fy  2     36      -9.2      23     depth
u_engine/g_lane.u_lane  upper_2             top_step_1                         4     15      -8.2      20     depth
u_engine/g_lane.u_lane  vertical_2          u_engine/u_sequencer/iteration_fx  2     30      -7.2      20     depth
u_engine/u_accumulator  product_xt_7        u_engine/g_lane.u_lane/gradient_x  1     3       -6.9      21     depth
u_blend                 g_lane.feathered_q  g_lane.feather_q                   4     19      -6.8      23     depth
u_engine/u_solver       r1_q6               fraction_q5                        1     2       -6.2      21     depth
u_engine/u_solver       y_low_q7            r1_q6                              1     20      -4.8      27     depth
u_engine/u_solver       x_low_q7            r1_q6                              3     21      -3.7      23     fan-out (42)
u_engine/u_solver       p_q4                ee_q3                              1     5       -3.6      29     depth
u_engine/u_solver       y_high_q7           r1_q6                              1     22      -0.9      25     depth
u_engine/g_lane.u_lane  cross_1             u_engine/u_gather/top_left         2     15      -0.6      19     depth
u_engine/u_accumulator  product_yt_7        u_engine/g_lane.u_lane/gradient_y  1     8       -0.1      18     depth
u_blend                 g_lane.weighted_q   g_lane.luma_q                      0     26      1.2       24     depth
u_blend                 error_lanes_q       g_lane.error_q                     0     4       2.2       21     depth
u_engine/g_lane.u_lane  temporal            reference_out                      0     4       11.1      6      depth
u_engine/g_lane.u_lane  upper_2             u_engine/u_sequencer/iteration_fx  0     8       11.3      23     depth
u_engine/u_solver       ee_q3               e_q2                               0     14      12.2      22     depth
u_blend                 g_lane.weighted_q   g_lane.error_q                     0     7       12.4      26     depth
u_engine/u_solver       ac_q3               a_q2                               0     17      13.5      20     depth
u_engine/u_solver       x_product_q8        x_high_q7                          0     11      13.5      29     depth
u_builder               write_data_q        h1_word_q                          0     21      17.1      21     fan-out (44)
u_engine/g_lane.u_lane  warped_5            u_engine/offset_q                  0     36      20.2      25     depth
u_blend                 weighted_sum_q      g_lane.product_live_q              0     5       21.6      19     depth
u_builder               write_data_q        data_first_q                       0     3       23.4      21     fan-out (50)
u_engine/u_solver       y_product_q8        y_low_q7                           0     15      24.6      29     depth
u_engine                ref_data_q          u_engine/u_sequencer/current_seam  0     3       24.8      13     depth
u_builder               write_data_q        data_six_q                         0     2       29.3      19     depth
u_engine/u_solver       det_positive_q4     ee_q3                              0     1       35.3      27     depth
u_blend                 gain_sum_q          done_seam_q                        0     5       35.4      25     depth
g_seam.u_slice          even_wdata_q        u_receiver/warp_data_q             0     2       38.5      5      wire (34%)
ports                   port:rx_ready       u_receiver/rx_ready_q              0     1       39.5      3      port
u_blend                 offset_sum_q        done_seam_q                        0     5       39.7      22     fan-out (33)
u_engine/u_solver       base_q5             p_q4                               0     21      40.0      17     depth
u_engine/u_sequencer    iteration_fy        current_seam                       0     5       40.3      13     fan-out (52)
u_engine/u_accumulator  yy_q                start_pipe                         0     3       41.0      17     fan-out (46)
u_engine/u_solver       square_q5           p_q4                               0     18      42.3      14     depth
======================  ==================  =================================  ====  ======  ========  =====  ============


Loop units dominate. The solver's stages are 19 to 29 cells deep and miss
by up to 75.1 ps, the accumulator's products (9 by 10 bits, from the lanes'
registered gradients) by up to 59.5 ps, and the lanes' interpolation and
gain stages by up to 15.6 ps. The transport registers' seam select misses by
31.9 ps through the 63 loads of ``current_seam``, and the lanes' fractions
come straight from the sequencer's ``iteration_fx`` and ``iteration_fy``.
Outside the loop, the blend's feather products miss by 6.8 ps and its error
and weight sums, the builder's write data and the blend's gain and offset
sums have under +40 ps. The two slice write-data paths from the receiver
that fail are a 300 um net that the placement's repair left on an INVx2
with 356 ps of slew, a buffering fault that the layout's later repairs own,
not the RTL.

The classes that the table names whatever their slack:

======================  ==========================================  ==============================================  ========  =====
class                   from                                        to                                              slack ps  depth
======================  ==========================================  ==============================================  ========  =====
receiver inputs         port:rx_valid                               u_receiver/in_valid_q/D                         66.2      2
rx ready                u_receiver/rx_ready_q/QN                    port:rx_ready                                   39.5      3
register gate enables   u_apb/request_addr_q[4]/QN                  u_regs/g_seam[2].u_displacement_gate/u_icg/ENA  231.5     13
macro gate enables      u_bist/bist_select/QN                       g_seam[1].u_slice/u_ref/u_clock_gate/u_icg/ENA  235.8     7
macro read              g_seam[4].u_slice/u_ref/u_macro/rd_out[24]  g_seam[4].u_slice/ref_q[24]/D                   531.2     1
macro write functional  g_seam[2].u_slice/even_ce_q/QN              g_seam[2].u_slice/u_even/u_macro/ce_in          478.8     5
macro write bist        g_seam[3].u_slice/test_data_q/QN            g_seam[3].u_slice/u_odd/u_macro/wd_in[49]       324.9     7
======================  ==========================================  ==============================================  ========  =====

With ideal clocks the receiver's input has +66.2 ps and ``rx_ready`` +39.5
ps; both move with the clock arrival at the port registers, which the
layout sets. The enables of the register-bank and macro clock gates have
over 230 ps before the clock tree takes the gates' early clock from them,
and the macro read and functional write paths over 470 ps. The BIST
command into the macros has 324.9 ps.

The RTL change
--------------

The solver, the accumulator and the lanes were each given to a restructuring
pass, measured by the same placement as above and checked by the testbench
against the model and by throwaway benches that drove the old and the new
unit with random inputs.

* The blend pass (``gain_blend.v``) now forms its feather and weight
  products in two stages. The lane stage registers the feather and luma as
  radix-4 digit selects and the masked error, a new partial stage reduces
  each product to a sum and a carry word, and the product stage does one
  carry add. The error sum adds lanes in pairs in the partial stage, and the
  gain and offset update adders take one-hot seam selects registered beside
  them. The pass is one cycle longer, once per seam, outside the iteration
  loop. A first version without the new stage came out worse (weights at
  -24.7 ps), because synthesis builds the adders as carry chains; the depth
  had to fall.
* The pyramid builder (``pyramid_builder.v``) keeps its write timing. Each
  of its eight lanes has a registered copy of the column filter's tap flags
  (50 loads before), and each filtered word is computed a cycle ahead into a
  register of its own, which takes the 44-load tap multiplexer off the write
  data path.
* The accumulator and the lanes were restructured as carry-save partial
  products with one adder a stage and one more lane stage, with the
  transport select as one-hot copies registered from the sequencer's next
  seam. That version passed the testbench at 7,656 cycles a line but grew
  synthesis from 58,859 to 66,645 cells, moved the worst placement paths to
  the lane-to-accumulator wire (-109.9 ps) and to the sequencer's new select
  fan-out, and was not taken. The layout closes these units as they were in
  2.0 (see below).
* The solver was restructured with one more stage (11 cycles): the
  negation of the right-hand sums a stage earlier, the products as radix-4
  Booth trees in carry-save form with one carry add each, a shift-based
  normaliser for the determinant and a predecoded table index. It matched
  the 2.0 solver bit for bit on about 3 million random input sets and on all
  100,000 combinations of ten edge values, passed the testbench at 7,651
  cycles a line, and took its worst placement path from -90.3 to +24.6 ps
  for 821 more cells. One layout was built with it and the blend change
  together, and sign-off's slack check then failed on the receiver alone
  (rx_valid -5.2 ps, three more pins under 0), whose margin moves with every
  new placement. There was no time for another layout, so 3.0 keeps the 2.0
  solver, which the layout closes (see below), and the restructured solver
  is not part of the release.

``make speed-grade-measure``-style placement of the 3.0 RTL: the blend's
groups are over +40 ps except a new lane-stage triple (+25.2 ps) and one
feather digit (+39.8 ps); the builder's write data is at +64.6 ps.

What the layout closes
----------------------

A first layout of the 2.0 sources at 833 ps with the 2.0 flow showed where
the work lay. After routing, with the clock tree built, only the receiver's
54 input paths and one solver path were under +30 ps at SS: the layout's
sizing and buffering had closed every engine path that failed at placement,
at an SLVT share of 19.3%. The receiver missed by 48.1 ps.

The receiver's window is 833 - 650 = 183 ps. On the worst path the input
delay counts from the registers' mean arrival at its late value (377.1 ps),
the port register's clock came at its early value (305.6 ps), and two hold
buffers (105 ps) sat on the pin net:

.. code-block:: text

   clock network delay (propagated)   377.1
   input external delay               650.0   1027.1
   hold15695/Y (HB2xp67)               40.2   1070.4
   input82/Y (HB3xp67)                 64.8   1135.4   data arrival
   clock clk (rise edge)              833.0
   clock network delay (propagated)   305.6   1138.6
   clock uncertainty                  -30.0
   library setup time                 -21.3   1087.3   data required
   slack                                       -48.1

The 61 ps between the two clock values are the 5% derates on a 340 ps LVT
tree and the register's place 7 ps before the mean, and the hold cells pay
at SS about twice what they buy at FF. The attempts, read by sign-off where
the last column says so and by the flow's extraction otherwise:

=================================================  =============  ============  ========
attempt                                            setup SS (ps)  hold FF (ps)  read by
=================================================  =============  ============  ========
2.0 flow at 833 ps                                 -48.1          met           flow
1: SLVT port registers, budgets re-read on wires   -29.8          met           sign-off
2: SLVT register tree (340 to 272 ps at SS)        -24.3          +9.2          flow
2: and pin buffer and delay cell sized per pin     -9.5           +1.6          flow
2: and the port registers on a leaf 20 ps ahead    +7.7           -0.5          sign-off
2: with a 4 ps hold margin                         +3.7           +0.9          sign-off
=================================================  =============  ============  ========

The last line passed sign-off's slack (54 of 54) and clocks (24 of 24, port
skew and clock slew included) checks on the 2.0 RTL.

Clock slew
----------

The first sign-off ``--only clocks,slack,structure`` on the release layout
(commit ``0646a28``) passed slack (54 of 54) and structure, and failed the
clock slew at TT on 6 of 14,968 clock pins, worst 35.4 ps against 35 ps, all
on one leaf: a BUFx8 SLVT buffer driving 24 of slice 3's write-data
registers (``even_wdata_q``), which lie 18 to 25 um from it in the column
beside the macro pins, where the tree had no room to place it. The port
skew passed (24.1 ps against 41.7 ps, 5% of the period). The flow loads SS
and FF only, so the hold ECO now starts with a session at TT on sign-off's
parasitics of the routed block (``flow/speed_grade/stages/11_clock_slew.tcl``)
that lists each clock buffer driving a clock pin over 34 ps, 1 ps inside the
limit; the ECO gives each the next drive of its kind and threshold voltage
before its hold repair, and legalises and routes it with the hold cells. That
session read 35.4 ps on the same pin that sign-off named, and with BUFx12f
30.5 ps. On the rebuilt layout (``bf6ebb4``) sign-off's clocks check
passed 24 of 24, worst slew 32.2 ps at TT on the receiver's own leaf, and
slack passed 54 of 54 (setup +1.1 ps, hold +1.9 ps).

Failing endpoints after
-----------------------

``make speed-grade-endpoints-final`` runs the same table on the release
layout, with propagated clocks and the flow's extraction of the routed block
(the constraints read again on those wires, so that the port budgets count
from the register that sign-off takes): no endpoint fails, 281 lie under
+100 ps in 42 groups, and the worst is the receiver's ``rx_data[25]`` at
+1.4 ps (sign-off: +1.1 ps). Outside the receiver the worst group is the
solver's ``y_low_q7`` at +65.0 ps. The groups of the table before the
change, with their worst slack now:

======================  ==================  =================================  ======  ================  ====================================
unit                    endpoint group      from                               before  after             closed by
======================  ==================  =================================  ======  ================  ====================================
u_engine/u_solver       bx_q2               sxt_q1                             -75.1   over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       c_bx_q3             bx_q2                              -73.8   over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       by_q2               syt_q1                             -68.8   over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       e_bx_q3             bx_q2                              -65.6   over +100         layout: sizing, buffering, SLVT
u_engine/u_accumulator  product_xt_7        u_engine/g_lane.u_lane/temporal    -59.5   +84.8             layout: sizing, buffering, SLVT
u_engine/u_solver       a_by_q3             by_q2                              -42.7   over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       e_by_q3             by_q2                              -37.7   over +100         layout: sizing, buffering, SLVT
u_engine/u_accumulator  product_yt_7        u_engine/g_lane.u_lane/temporal    -36.9   over +100         layout: sizing, buffering, SLVT
g_seam.u_slice          odd_wdata_q         u_receiver/warp_data_q             -36.1   over +100         layout: repair buffers the net
u_engine                even_data_q         u_engine/u_sequencer/current_seam  -31.9   over +100         layout: fan-out buffering
u_engine/u_solver       r1_q6               square_q5                          -30.3   +83.1             layout: sizing, buffering, SLVT
u_engine/u_accumulator  product_xy_7        u_engine/g_lane.u_lane/gradient_x  -16.4   +69.1             layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  gained_4            interpolated_3                     -15.6   +65.7             layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  interpolated_3      vertical_2                         -10.8   over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       x_high_q7           nx_q6                              -9.3    +82.6             layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  interpolated_3      u_engine/u_sequencer/iteration_fy  -9.2    over +100         layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  upper_2             top_step_1                         -8.2    over +100         layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  vertical_2          u_engine/u_sequencer/iteration_fx  -7.2    over +100         layout: sizing, buffering, SLVT
u_engine/u_accumulator  product_xt_7        u_engine/g_lane.u_lane/gradient_x  -6.9    +74.2             layout: sizing, buffering, SLVT
u_blend                 g_lane.feathered_q  g_lane.feather_q                   -6.8    over +100         RTL: partial stage, one-hot selects
u_engine/u_solver       r1_q6               fraction_q5                        -6.2    +75.3             layout: sizing, buffering, SLVT
u_engine/u_solver       y_low_q7            r1_q6                              -4.8    +65.0             layout: sizing, buffering, SLVT
u_engine/u_solver       x_low_q7            r1_q6                              -3.7    +66.9             layout: sizing, buffering, SLVT
u_engine/u_solver       p_q4                ee_q3                              -3.6    over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       y_high_q7           r1_q6                              -0.9    +65.3             layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  cross_1             u_engine/u_gather/top_left         -0.6    +85.7             layout: sizing, buffering, SLVT
u_engine/u_accumulator  product_yt_7        u_engine/g_lane.u_lane/gradient_y  -0.1    +76.2             layout: sizing, buffering, SLVT
u_blend                 g_lane.weighted_q   g_lane.luma_q                      +1.2    register renamed  RTL: partial stage, one-hot selects
u_blend                 error_lanes_q       g_lane.error_q                     +2.2    over +100         RTL: partial stage, one-hot selects
u_engine/g_lane.u_lane  temporal            reference_out                      +11.1   over +100         layout: sizing, buffering, SLVT
u_engine/g_lane.u_lane  upper_2             u_engine/u_sequencer/iteration_fx  +11.3   +75.8             layout: sizing, buffering, SLVT
u_engine/u_solver       ee_q3               e_q2                               +12.2   +85.5             layout: sizing, buffering, SLVT
u_blend                 g_lane.weighted_q   g_lane.error_q                     +12.4   register renamed  RTL: partial stage, one-hot selects
u_engine/u_solver       ac_q3               a_q2                               +13.5   +78.4             layout: sizing, buffering, SLVT
u_engine/u_solver       x_product_q8        x_high_q7                          +13.5   over +100         layout: sizing, buffering, SLVT
u_builder               write_data_q        h1_word_q                          +17.1   over +100         RTL: tap flags per lane, words ahead
u_engine/g_lane.u_lane  warped_5            u_engine/offset_q                  +20.2   +91.4             layout: sizing, buffering, SLVT
u_blend                 weighted_sum_q      g_lane.product_live_q              +21.6   over +100         RTL: partial stage, one-hot selects
u_builder               write_data_q        data_first_q                       +23.4   over +100         RTL: tap flags per lane, words ahead
u_engine/u_solver       y_product_q8        y_low_q7                           +24.6   +97.6             layout: sizing, buffering, SLVT
u_engine                ref_data_q          u_engine/u_sequencer/current_seam  +24.8   over +100         layout: fan-out buffering
u_builder               write_data_q        data_six_q                         +29.3   over +100         RTL: tap flags per lane, words ahead
u_engine/u_solver       det_positive_q4     ee_q3                              +35.3   over +100         layout: sizing, buffering, SLVT
u_blend                 gain_sum_q          done_seam_q                        +35.4   over +100         RTL: partial stage, one-hot selects
g_seam.u_slice          even_wdata_q        u_receiver/warp_data_q             +38.5   over +100         layout: repair buffers the net
ports                   port:rx_ready       u_receiver/rx_ready_q              +39.5   +47.7             layout: receiver leaf, pin cells
u_blend                 offset_sum_q        done_seam_q                        +39.7   over +100         RTL: partial stage, one-hot selects
u_engine/u_solver       base_q5             p_q4                               +40.0   over +100         layout: sizing, buffering, SLVT
u_engine/u_sequencer    iteration_fy        current_seam                       +40.3   over +100         layout: fan-out buffering
u_engine/u_accumulator  yy_q                start_pipe                         +41.0   over +100         layout: sizing, buffering, SLVT
u_engine/u_solver       square_q5           p_q4                               +42.3   over +100         layout: sizing, buffering, SLVT
======================  ==================  =================================  ======  ================  ====================================

Before is the 2.0 RTL at placement with ideal clocks, after the 3.0 layout
routed with its tree, so the two differ in the clocks as well as in the
logic. The blend's weight register was split by the new stage and has no
group of the old name. The receiver is the one class that the layout could
not widen: its window is 183 ps. The classes that the table names whatever
their slack:

======================  ==============================================  ==========================================  ========  =====
class                   endpoint                                        from                                        slack ps  depth
======================  ==============================================  ==========================================  ========  =====
receiver_inputs         u_receiver/in_data_q[25]$_DFF_P_/D              port:rx_data[25]                            1.4       2
rx_ready                port:rx_ready                                   u_receiver/rx_ready_q$_DFF_P_/QN            47.7      3
register_gate_enables   u_regs/g_seam[3].u_gain_offset_gate/u_icg/ENA   u_apb/request_addr_q[4]$_DFF_P_/QN          205.2     14
macro_gate_enables      g_seam[2].u_slice/u_ref/u_clock_gate/u_icg/ENA  g_seam[2].u_slice/test_en_q$_DFF_P_/QN      276.8     4
macro_read              g_seam[4].u_slice/pyr_q[39]$_DFF_P_/D           g_seam[4].u_slice/u_pyr/u_macro/rd_out[39]  571.1     1
macro_write_functional  g_seam[0].u_slice/u_ref/u_macro/ce_in           g_seam[0].u_slice/ref_ce_q$_DFF_P_/QN       393.6     4
macro_write_bist        g_seam[0].u_slice/u_even/u_macro/wd_in[35]      g_seam[0].u_slice/test_data_q$_DFF_P_/QN    233.3     7
======================  ==============================================  ==========================================  ========  =====

The receiver's port paths
-------------------------

``make speed-grade-receiver-report`` reads the release layout with the
flow's extraction, both corners, and the constraints read again on those
wires. Each receiver port, sorted by its setup slack at SS, with its hold
slack at FF, the cells on the pin net, the distance from the pin to its
first-stage register and that register's clock against the registers' mean
(midway arrivals):

Registers' mean clock arrival: 271.9 ps at SS, 177.7 ps at FF.

===========  ========  =======  ==========  =======  ===========  ========  ========  ===================
port         setup SS  hold FF  hold cells  buffers  distance um  clock SS  clock FF  register
===========  ========  =======  ==========  =======  ===========  ========  ========  ===================
rx_data[25]  +0.6      +4.9     1           1        50.2         -22.3     -10.6     SDFHx1_ASAP7_75t_SL
rx_data[40]  +1.5      +7.3     1           1        14.8         -23.4     -11.7     SDFHx1_ASAP7_75t_SL
rx_data[47]  +2.8      +7.7     1           1        7.3          -25.2     -13.6     SDFHx1_ASAP7_75t_SL
rx_data[37]  +3.4      +4.8     2           0        9.2          -22.6     -10.8     SDFHx1_ASAP7_75t_SL
rx_data[17]  +3.9      +6.1     1           1        14.7         -23.3     -11.6     SDFHx1_ASAP7_75t_SL
rx_seam[1]   +4.3      +4.4     2           0        4.5          -22.7     -10.9     SDFHx1_ASAP7_75t_SL
rx_data[29]  +4.4      +4.5     2           0        4.7          -22.8     -10.9     SDFHx1_ASAP7_75t_SL
rx_data[30]  +4.5      +4.5     2           0        4.0          -22.8     -11.0     SDFHx1_ASAP7_75t_SL
rx_data[5]   +4.5      +4.4     2           0        4.8          -22.7     -10.9     SDFHx1_ASAP7_75t_SL
rx_last      +4.7      +4.3     2           0        4.1          -22.7     -10.9     SDFHx1_ASAP7_75t_SL
rx_data[16]  +4.8      +4.3     2           0        5.3          -23.0     -11.2     SDFHx1_ASAP7_75t_SL
rx_data[8]   +4.8      +4.5     2           0        4.7          -23.0     -11.1     SDFHx1_ASAP7_75t_SL
rx_data[42]  +4.9      +5.8     1           1        15.3         -23.4     -11.7     SDFHx1_ASAP7_75t_SL
rx_data[28]  +4.9      +5.3     2           0        4.3          -23.3     -11.5     SDFHx1_ASAP7_75t_SL
rx_data[15]  +4.9      +4.4     2           0        4.8          -22.9     -11.1     SDFHx1_ASAP7_75t_SL
rx_data[4]   +5.1      +4.2     2           0        4.6          -22.8     -10.9     SDFHx1_ASAP7_75t_SL
rx_data[11]  +5.2      +4.2     2           0        3.7          -22.8     -11.0     SDFHx1_ASAP7_75t_SL
rx_data[46]  +5.3      +6.8     1           1        7.3          -25.2     -13.6     SDFHx1_ASAP7_75t_SL
rx_seam[0]   +5.3      +5.4     1           1        14.2         -23.2     -11.5     SDFHx1_ASAP7_75t_SL
rx_data[20]  +5.5      +6.0     1           1        7.1          -24.4     -12.7     SDFHx1_ASAP7_75t_SL
rx_data[6]   +5.6      +5.2     1           1        4.9          -23.1     -11.3     SDFHx1_ASAP7_75t_SL
rx_data[31]  +5.7      +5.3     1           1        14.9         -23.3     -11.6     SDFHx1_ASAP7_75t_SL
rx_side      +5.7      +5.2     1           1        12.6         -23.1     -11.4     SDFHx1_ASAP7_75t_SL
rx_data[45]  +6.0      +4.5     2           0        7.8          -25.8     -14.3     SDFHx1_ASAP7_75t_SL
rx_seam[2]   +6.1      +5.0     1           1        13.8         -23.1     -11.4     SDFHx1_ASAP7_75t_SL
rx_data[19]  +6.3      +6.2     2           0        6.9          -25.1     -13.5     SDFHx1_ASAP7_75t_SL
rx_data[39]  +6.4      +4.4     1           1        8.7          -22.7     -10.8     SDFHx1_ASAP7_75t_SL
rx_data[34]  +6.4      +4.5     2           0        4.5          -23.1     -11.3     SDFHx1_ASAP7_75t_SL
rx_data[24]  +6.5      +4.3     1           1        9.9          -22.6     -10.7     SDFHx1_ASAP7_75t_SL
rx_data[22]  +6.5      +4.6     2           0        5.8          -23.7     -11.9     SDFHx1_ASAP7_75t_SL
rx_data[9]   +6.5      +4.9     2           0        6.5          -23.8     -12.1     SDFHx1_ASAP7_75t_SL
rx_data[43]  +6.7      +4.3     2           0        4.1          -23.3     -11.5     SDFHx1_ASAP7_75t_SL
rx_data[21]  +6.7      +4.8     1           1        6.3          -23.7     -11.9     SDFHx1_ASAP7_75t_SL
rx_data[2]   +6.7      +4.4     2           0        4.3          -23.1     -11.3     SDFHx1_ASAP7_75t_SL
rx_data[0]   +6.7      +4.4     1           1        8.2          -22.7     -10.8     SDFHx1_ASAP7_75t_SL
rx_data[38]  +6.8      +4.2     1           1        8.7          -22.6     -10.8     SDFHx1_ASAP7_75t_SL
rx_data[27]  +6.9      +4.1     1           1        9.5          -22.6     -10.7     SDFHx1_ASAP7_75t_SL
rx_valid     +7.1      +5.0     1           1        11.6         -23.1     -11.4     SDFHx1_ASAP7_75t_SL
rx_data[41]  +7.1      +4.7     1           1        5.5          -23.7     -12.0     SDFHx1_ASAP7_75t_SL
rx_data[32]  +7.1      +4.7     2           0        6.0          -23.7     -11.9     SDFHx1_ASAP7_75t_SL
rx_data[1]   +7.1      +4.6     1           1        3.7          -23.2     -11.4     SDFHx1_ASAP7_75t_SL
rx_data[23]  +7.2      +4.5     2           0        5.8          -23.7     -11.9     SDFHx1_ASAP7_75t_SL
rx_data[12]  +7.2      +4.3     2           0        8.0          -23.6     -11.8     SDFHx1_ASAP7_75t_SL
rx_data[18]  +7.4      +4.4     2           0        5.9          -23.8     -12.1     SDFHx1_ASAP7_75t_SL
rx_data[36]  +7.5      +4.1     1           1        5.5          -22.8     -11.0     SDFHx1_ASAP7_75t_SL
rx_data[35]  +7.5      +4.4     2           0        5.8          -23.7     -11.9     SDFHx1_ASAP7_75t_SL
rx_data[3]   +7.6      +4.3     1           1        5.3          -23.0     -11.2     SDFHx1_ASAP7_75t_SL
rx_data[10]  +7.7      +4.4     2           0        6.5          -23.7     -11.9     SDFHx1_ASAP7_75t_SL
rx_data[44]  +7.8      +4.1     2           0        6.4          -23.7     -12.0     SDFHx1_ASAP7_75t_SL
rx_data[14]  +7.9      +4.3     1           1        7.9          -23.6     -11.8     SDFHx1_ASAP7_75t_SL
rx_data[33]  +8.0      +4.3     1           1        4.1          -23.2     -11.4     SDFHx1_ASAP7_75t_SL
rx_data[13]  +8.5      +4.0     1           1        7.0          -23.6     -11.8     SDFHx1_ASAP7_75t_SL
rx_data[26]  +8.6      +4.0     1           1        7.1          -23.6     -11.8     SDFHx1_ASAP7_75t_SL
rx_data[7]   +9.2      +4.0     1           1        6.6          -23.8     -12.0     SDFHx1_ASAP7_75t_SL
rx_ready     +46.9     +14.6    -           -        -            -         -         -
===========  ========  =======  ==========  =======  ===========  ========  ========  ===================

The worst port, ``rx_data[25]``, has the farthest register (50.2 um from its
pin); every other is within 15.3 um. The 54 port registers hang on their
own leaf, 22.3 to 25.8 ps before the registers' mean at SS and 10.6 to 14.3
ps at FF, and sign-off's port skew on them is 24.1 ps at SS against the 41.7
ps (5% of the period) that its clocks check allows. Hold at FF is met by
+4.0 to +7.7 ps on the flow's extraction with one or two cells on each pin
net. Sign-off reads the narrowest setup at +1.1 ps (``rx_data[25]``, SS) and
the narrowest hold at +1.9 ps (``rx_data[7]``, FF).

Macro lead
----------

The macros' clock pins against the registers' mean, midway arrivals on the
flow's extraction of the release layout (the same report):

================================  =======  =======  =======  ========  ==========  =============
macro                             lead SS  lead FF  read SS  write SS  hold in FF  hold cells in
================================  =======  =======  =======  ========  ==========  =============
g_seam[0].u_slice/u_even/u_macro  81.3     50.9     571.7    233.3     26.1        0
g_seam[0].u_slice/u_odd/u_macro   78.8     49.7     576.9    377.9     17.0        0
g_seam[0].u_slice/u_pyr/u_macro   86.8     57.8     584.2    308.6     35.7        0
g_seam[0].u_slice/u_ref/u_macro   80.4     50.1     577.2    235.5     28.4        0
g_seam[1].u_slice/u_even/u_macro  84.8     54.5     585.8    295.6     34.2        0
g_seam[1].u_slice/u_odd/u_macro   82.9     53.8     590.0    340.4     34.4        0
g_seam[1].u_slice/u_pyr/u_macro   86.1     57.0     580.1    308.9     33.3        0
g_seam[1].u_slice/u_ref/u_macro   85.7     55.3     591.3    271.2     30.9        0
g_seam[2].u_slice/u_even/u_macro  90.1     57.9     591.8    296.6     40.1        0
g_seam[2].u_slice/u_odd/u_macro   80.2     51.7     584.9    346.8     23.4        0
g_seam[2].u_slice/u_pyr/u_macro   81.8     53.1     579.6    327.9     31.8        0
g_seam[2].u_slice/u_ref/u_macro   89.2     57.0     585.3    293.8     29.6        0
g_seam[3].u_slice/u_even/u_macro  88.3     55.6     594.2    269.1     35.5        0
g_seam[3].u_slice/u_odd/u_macro   83.9     51.6     586.7    352.8     19.9        0
g_seam[3].u_slice/u_pyr/u_macro   79.3     50.7     588.9    274.3     27.1        0
g_seam[3].u_slice/u_ref/u_macro   89.4     57.4     588.0    260.7     30.0        0
g_seam[4].u_slice/u_even/u_macro  87.9     55.1     591.5    326.7     24.6        0
g_seam[4].u_slice/u_odd/u_macro   83.3     50.3     580.2    236.3     15.3        0
g_seam[4].u_slice/u_pyr/u_macro   75.1     46.5     571.1    323.4     12.0        0
g_seam[4].u_slice/u_ref/u_macro   90.2     57.3     594.3    311.0     24.7        0
================================  =======  =======  =======  ========  ==========  =============

The leads average +84.3 ps at SS (+75.1 to +90.2 ps) and +53.7 ps at FF
(+46.5 to +57.9 ps), against 2.0's +66.5 and +44.2 ps. ``make
speed-grade-final``'s clock-tree report, which takes the mean of the late
arrivals, gives +90.6 ps at SS and +56.7 ps at FF. The branch was aimed at
60 ps (``macro_lead``), and the lead grew because the register tree's SLVT
buffers came out faster than the estimate. No hold cell sits on a macro
input (2.0: 52), the narrowest macro input hold at FF is +12.0 ps, and the
read paths from the macros have at least +571.1 ps and the write paths at
least +233.3 ps at SS (estimates: the macros' views are typical only).

Timing
------

Worst slack by mode and corner, in ps, from sign-off's slack check on the
release layout (``--only clocks,slack,structure`` at ``bf6ebb4``) and, for
2.0, from its record:

=========  ================================  ==========================
mode       setup SS / TT / FF                hold SS / TT / FF
=========  ================================  ==========================
func 2.0   +75.6 / +152.0 / +194.1           +12.6 / +6.7 / +2.1
func 3.0   +1.1 / +44.1 / +68.6              +16.0 / +7.1 / +1.9
shift 3.0  +4,665.6 / +4,732.8 / +4,769.8    +16.0 / +7.1 / +1.9
bist 3.0   +1.1 / +44.1 / +68.6              +16.0 / +7.1 / +1.9
=========  ================================  ==========================

2.0's figures are at 1,000 ps and 3.0's at 833 ps. The worst setup paths at
SS are the receiver's ports (``rx_data[25]`` +1.1 ps, then the other
``rx_data`` pins), the lockup latch ``scan_lockup_7`` into ``u_apb/done_q``
(+83.8 ps) and the APB read-data registers from ``u_apb/request_addr_q[5]``
(+175.9 ps, ``pclk``). On the flow's extraction the worst engine path is
the solver's ``r1_q6`` to ``y_low_q7`` at +65.0 ps. ``rx_ready`` has +77.4 ps
of setup at SS and +34.3 ps of hold at FF. The narrowest hold ends are
``rx_data[7]`` at FF (+1.9 ps), ``paddr[6]`` at TT (+7.1 ps) and a receiver
register at SS (+16.0 ps).

Clocks, hold cells, chains and cells
------------------------------------

=============================  ======================================  ======================================
item                           release 3.0                             release 2.0
=============================  ======================================  ======================================
register insertion at SS       275.3 ps (sign-off's latency)           349.5 ps
register spread at SS          265.8 to 317.5 ps (51.7 ps, flow)       -
clock skew                     46.8 ps (sign-off)                      33.1 ps
worst clock slew at TT         32.2 ps, the receiver's leaf            30.6 ps
port skew at SS, ``clk``       24.1 ps against 41.7 ps                 15.9 ps
``pclk`` insertion at SS       73.8 ps (plain SDC header)              133.6 ps
hold cells                     84, none on macro inputs (flow)         432, 52 on macro inputs (flow)
scan chains                    8 of 1,870 or 1,871 flops               1,792 or 1,793 flops
SLVT share                     21.2% (14,159 of 66,776 cells)          12.3%
cells                          59,520 synthesized, 66,776 placed       57,434 synthesized, 63,973 placed
=============================  ======================================  ======================================

The register insertion falls from 349.5 to 275.3 ps because the register
tree is built of SLVT buffers; a top balanced to the 1.0 or 2.0 views must
be balanced again. The cell counts leave out fill, tap and decap cells
(``scripts/count_vt.py`` on the release netlist).

Cycles and verification
-----------------------

The bench at 0.833 ns (the grade's design description) counts 7,610 cycles
a line against the goal of 8,143 and the bench's plan of 7,910, and 2,627
BIST cycles against the specification's 2,631. No stage was added in the
iteration loop, so the turnaround assertion sees 28 or 29 cycles against
its bound of 40. In the CI run below, on the 3.0 sources: 99.10% of lines
and 97.97% of branches covered, 28 of 30 mutants caught with two more
proved equivalent (93.3%), and 20 of 20 control mutants; the two survivors
are the ones that ``doc/verification.rst`` describes.

CI
--

``.ci/run`` in a fresh clone of ``56b105e`` with a bare environment (only
``PATH`` and an empty ``HOME``), on the default 8 threads, beside the
release run on 7: ``ci: passed in 1337 s``, 22 minutes. A first try with
the bare environment stopped at the 3.0 synthesis, because the flow's
folder came only from the machine's environment; the Makefile now gives
it a default.

Sign-off
--------

On the release layout (built at ``2fbe091``; the routed DEF and netlist are
those of the release run below, byte for byte), ``make signoff-speed-grade
SIGNOFF_SG_ARGS=--record`` ran the project's checks and then sign-off:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 173 s
   PASS  slack        54 of 54 items passed, 296 s
   PASS  clocks       24 of 24 items passed, 964 s
   PASS  power        4 of 4 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1286 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1546 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seam_aligner_speed_grade: 30 passed; not applicable: antenna, levels, faults, record

The goals: power 100.95 mW (at most 110), line 7,610 cycles (at most 8,143
and the locked 8,571), BIST 2,627 cycles (at most 2,631), and the die 55,863
um2, 1.0's. The frozen check found 0 changes in pins, pin order and outline
against 1.0. The project's checks before it: the routed floorplan and its
chains, the LEF abstract, the test-logic check with the macro clock rule
and SLVT 21.2% (its bad case at 30.0% fails), scan shift on the routed
netlist (8 chains of 1,870 or 1,871 flops, 5,629 shift cycles, every chain
passes) and the reset check (every control output known 400 cycles after
reset).

The SDC read-back after it failed: the plain SDCs, written on the flow's
extraction, counted the receiver's budgets from a register whose arrival lay
2.4 ps from sign-off's, and read setup at SS +2.37 ps from sign-off's
against a tolerance of 2 ps. The views are now written on sign-off's
extraction of the release layout (``aedfd35``), and the read-back of the
same run gives 6 of 6 within 2 ps, the largest +1.64 ps (setup at SS, the
plain SDC the more optimistic); the layout is unchanged.

Power
-----

On the workload at TT (estimates; sign-off's power check):

========================  ============  ============
component                 2.0           3.0
========================  ============  ============
total                     83.51 mW      100.95 mW
macros                    63.65 mW      75.84 mW
internal                  16.37 mW      20.59 mW
switching                 6.92 mW       8.54 mW
leakage                   2.72 mW       2.82 mW
clock network             5.20 mW       6.88 mW
sequential                9.59 mW       11.52 mW
combinational             5.08 mW       6.71 mW
workload                  61,254.5 ns   51,286.4 ns
energy of the workload    5,115 nJ      5,178 nJ
========================  ============  ============

The work is the same and takes 16% less time, so the power rises by the
clock ratio while the energy of the workload rises by 1.2%. Leakage grows
by 0.10 mW with the SLVT share (12.3% to 21.2%). IR drop at the bumps is
1.81% (12.7 mV, at a clock leaf buffer) against 2.0's 1.46% and the limit of
3%.

DRC
---

Sign-off's deck runs on a draw of about 116 of the die's 578 windows. On the
release layout the default draw of the recorded run and ``signoff run
signoff/seam_aligner_speed_grade.toml --only drc --seed N`` for seeds 1 to 5
each found 0 judged markers (the stock markers, 61,365 to 63,859 a draw, lie
in the 14 rules that stock blocks break too and are not judged).
``scripts/eco_windows.py`` with the six draws counts what they saw together:

.. code-block:: text

   windows holding cells that build/speed_grade/final/10_final.def adds to build/seam_aligner/10_final.def: 395 of 578
   draw windows_drawn target_windows_seen
   build/signoff/seam_aligner_speed_grade 116 116
   build/signoff/sg-drc-seed1 115 115
   build/signoff/sg-drc-seed2 114 114
   build/signoff/sg-drc-seed3 116 116
   build/signoff/sg-drc-seed4 115 115
   build/signoff/sg-drc-seed5 116 116
   seen by the draws together: 288 of 395

So 288 windows were checked, 50% of the die and 73% of the 395 windows that
hold a cell (the rest lie under the macros). Among those unseen are most of
the two eastern columns of windows and the die's corners.

Failed or unchecked
-------------------

* Sign-off's clocks check failed on the first release layout (``0646a28``):
  6 clock pins at 35.4 ps of slew at TT against 35 ps, on one leaf. The
  ECO's slew session fixed it.
* The recorded run's SDC read-back failed at +2.37 ps against 2 ps; the
  plain SDCs are now written on sign-off's extraction and read back within
  1.64 ps. The plain SDC still times the receiver up to 1.6 ps more
  optimistically than sign-off at SS, against a margin of 1.1 ps.
* The first release run (a fresh clone of ``2fbe091``) passed 1.0, 1.1 and
  2.0 and failed 1.2 on its tool row, as expected, but its 3.0 sign-off
  stopped at once: sign-off refuses ``--record`` with ``--release``, and
  the record had not yet been written. The record run and a second release
  run followed.
* The receiver has +1.1 ps of setup at SS and +1.9 ps of hold at FF; the
  restructured solver, which would have cut the engine's depth, was built
  into one layout that missed the receiver by 5.2 ps, and is not kept.
* The macro leads (+84.3 ps at SS) are above the 60 ps aimed at.
* DRC saw 288 of the die's 578 windows in six draws; the rest is
  unchecked.
* The macros' power and timing rest on the abstract fakeram views, so the
  power, the IR drop and the macro paths are estimates.
* The rest of the 3.0 register equivalence (1,025 of 14,963 next states)
  rests on sign-off's random simulation, not a proof.
