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
