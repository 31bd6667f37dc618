Units and their interfaces
==========================

This chapter lists the RTL modules, their instance names in the top and the
signals between them. Every module is in ``rtl/`` under its own name. All core
units run on ``clk`` with the synchronous active-high reset ``rst`` from
``reset_synchronizer``; the APB bridge runs on ``pclk`` with ``prst``. Every
unit with register banks that have an enable takes ``scan_en`` and clocks those
banks through ``clock_gate``. Per-seam vectors are flattened, seam 0 in the
lowest bits.

Hierarchy
---------

============================  ========================  =============================================
instance                      module                    job
============================  ========================  =============================================
``u_core_reset``              ``reset_synchronizer``    ``rst_n`` to ``rst``
``u_apb_reset``               ``reset_synchronizer``    ``presetn`` to ``prst``
``u_receiver``                ``receiver_stage``        input registers, order check, line commit, bank writes
``u_row_filter``              ``pyramid_row_filter``    row filter of level 0 on the arriving strips
``u_builder``                 ``pyramid_builder``       level-1 and level-2 rows, once per committed line
``g_seam[s].u_slice``          ``seam_slice``            four macros of seam ``s``, their registers and comparators
``u_engine``                  ``engine``                sequencer, warp, gradient accumulator, solver
``u_blend``                   ``gain_blend``            blend, gain-offset tracker, output FIFO, record buffer
``u_regs``                    ``core_registers``        core register file, APB handshake on the core side
``u_apb``                     ``apb_bridge``            APB slave, APB-side registers, BIST handshake on ``pclk``
``u_bist``                    ``bist_controller``       March C- over the 20 macros
============================  ========================  =============================================

Inside a slice the macros are ``u_ref`` (``sram_256x128``), ``u_even``,
``u_odd`` and ``u_pyr`` (``sram_256x64``), each holding its macro as
``u_macro`` and its test multiplexer as ``u_test_mux`` (``test_mux``). So the
reference macro of seam 2 is ``g_seam[2].u_slice/u_ref/u_macro``.

Memory maps
-----------

All macros are 256 words. ``n`` is the line number, ``m`` a level-1 row and
``j`` a level-2 row. Pixels are packed from the low bits: pixel 0 of a word in
its lowest container.

=====================  ============================  ===================================
macro                  address                       word
=====================  ============================  ===================================
reference              ``(n mod 32) * 8 + w``        pixels ``8w .. 8w+7`` of the left strip, 16-bit containers, pixel in bits 11:0
even / odd warp        ``((n mod 32) >> 1) * 16 + w`` pixels ``4w .. 4w+3`` of the right strip, 16-bit containers; even lines in the even bank
pyramid, level 1       ``(m mod 16) * 4 + w``, left; ``64 +`` the same, right    8 pixels of 8 bits
pyramid, level 2       ``128 + (j mod 8) * 2 + w``, left; ``144 +``, right       8 pixels of 8 bits
pyramid, H0 partials   ``160 + (n mod 8) * 4 + w``, left; ``192 +``, right       8 values of 8 bits
pyramid, H1 partials   ``224 + (m mod 8) * 2 + w``, left; ``240 +``, right       8 values of 8 bits
=====================  ============================  ===================================

Line flow
---------

The receiver stage writes each strip as it arrives, and the row filter writes
its level-0 partials. When the 16th beat of seam 4 right has been written, the
line is complete and the receiver pulses ``line_commit`` with ``line_number``
(16 bits, wrapping) and ``line_filled`` (1 when at least 44 lines are in,
counting this one). It also sets ``pending[s]`` for all five seams. At the first
beat of seam ``s`` of the next line it waits until ``pending[s]`` is clear,
which the engine does by pulsing ``seam_done[s]``.

On ``line_commit`` the builder runs seams 0 to 4 in order and pulses
``built[s]`` after each. The engine starts seam ``s`` of the committed line when
``built[s]`` has come and ``output_room`` is high. If ``line_filled`` is 0 it
only waits for ``built[s]`` and pulses ``seam_done[s]``. A new commit can only
come when the engine and builder are idle, because the receiver cannot finish
seam 4 of the next line before the engine has finished seam 4.

Signals between units
---------------------

=====================================  =======================  ==================  ==========================================
signal                                 from                     to                  meaning
=====================================  =======================  ==================  ==========================================
``wr_seam[2:0]``, ``wr_ref_en``,       receiver                 slices              bank writes; the top decodes the seam
``wr_ref_addr[7:0]``,
``wr_ref_data[127:0]``,
``wr_even_en``, ``wr_odd_en``,
``wr_warp_addr[7:0]``,
``wr_warp_data[63:0]``
``beat_valid``, ``beat_seam[2:0]``,    receiver                 row filter          each accepted in-order beat of a line
``beat_side``, ``beat_index[3:0]``,
``beat_data[47:0]``,
``beat_line[15:0]``
``filter_seam[2:0]``,                  row filter               slices              H0 partial writes (pyramid write port)
``filter_en``,
``filter_addr[7:0]``,
``filter_data[63:0]``
``line_commit``, ``line_number[15:0]``, receiver                engine, builder     a complete line
``line_filled``
``seam_done[4:0]``                     engine                   receiver            pulse: seam's line finished
``built[4:0]``                         builder                  engine              pulse: seam's rows built
``builder_idle``, ``engine_idle``      builder, engine          BIST controller     nothing in progress or pending
``build_seam[2:0]``, ``build_en``,     builder                  slices              pyramid bank access of the builder
``build_we``, ``build_addr[7:0]``,
``build_data[63:0]``
``read_seam[2:0]``, ``read_ref_en``,   engine                   slices              engine reads
``read_ref_addr[7:0]``,
``read_even_en``, ``read_even_addr``,
``read_odd_en``, ``read_odd_addr``,
``read_pyr_en``, ``read_pyr_addr``
``ref_q[5*128]``, ``even_q[5*64]``,    slices                   engine, builder     registered read data of every slice
``odd_q[5*64]``, ``pyr_q[5*64]``
``init_displacement[5*32]``,           core registers           engine, blend       INIT registers
``init_gain_offset[5*32]``
``displacement[5*32]``                 engine                   core registers      seam state
``gain_offset[5*32]``                  blend                    core registers      seam state
``current_seam[2:0]``                  engine                   blend               seam being estimated
``current_gain[15:0]``,                blend                    engine              that seam's gain and offset
``current_offset[15:0]``
``blend_valid``, ``blend_seam``,       engine                   blend               centre-line pass, LANES pixels a cycle
``blend_column[5:0]`` (of lane 0),
``blend_ref[LANES*12]``,
``blend_interp[LANES*12]``,
``blend_corrected[LANES*12]``,
``blend_inside[LANES]``,
``blend_last``, ``blend_dx``,
``blend_dy``
``output_room``                        blend                    engine              FIFO and record buffer empty
``output_empty``                       blend                    BIST controller     both ISP links drained
``stop_request``                       BIST controller          receiver            stop at the next line boundary
``receiver_stopped``                   receiver                 BIST controller     stopped at a line boundary
``restart``                            BIST controller          receiver, engine,   line count and fill count to zero
                                                                blend
``order_error``                        receiver                 core registers      pulse: an order error
``lines_in[15:0]``, ``filled``         receiver                 core registers      STATUS fields
``func_select``, ``bist_select``       BIST controller          slices              test multiplexer selects, registered
``bist_en``, ``bist_we``,              BIST controller          slices              March command, registered in each slice
``bist_addr[7:0]``, ``bist_data``,
``bist_compare``, ``bist_expect``,
``bist_clear``
``bist_fail_slice[4]``                 slice                    BIST controller     sticky fail flags of its four macros
``bist_request``                       APB bridge (``pclk``)    BIST controller     level, through a synchronizer
``bist_ack``, ``bist_result[19:0]``    BIST controller          APB bridge          level through a synchronizer; result held while ``bist_ack`` is high
``apb_request``, ``apb_write``,        APB bridge               core registers      level request through a synchronizer; the rest held while it is high
``apb_addr[11:0]``, ``apb_wdata[31:0]``
``apb_ack``, ``apb_rdata[31:0]``,      core registers           APB bridge          level acknowledge through a synchronizer; data and error held while it is high
``apb_error``
``core_in_reset``                      core registers           APB bridge          in reset or within 16 cycles after, through a synchronizer
=====================================  =======================  ==================  ==========================================

Within a slice each macro input is registered (the transport register), then
passes the test multiplexer. Port priority on a macro is the receiver or row
filter write, then the builder, then the engine read. The registered read
data feed both the engine and the slice's comparators. A slice asserts that no
two ports request one macro in the same cycle.
