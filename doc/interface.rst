Interface specification
=======================

``seam_aligner`` takes the five seams' overlap strips from the sensor receiver,
estimates each seam's displacement, gain and offset once per line, and returns a
blended strip and a 64-bit record per seam and line to the ISP. This document
specifies everything that can be seen at its ports and registers. The arithmetic
of the estimate is in :doc:`estimator`.

Ports
-----

====================  ===  =====  ======  =========================================
port                  dir  width  clock   meaning
====================  ===  =====  ======  =========================================
``clk``               in   1              core clock, 1.0 GHz
``rst_n``             in   1      async   core reset, active low
``rx_valid``          in   1      clk     receiver beat valid
``rx_ready``          out  1      clk     block takes a beat
``rx_data``           in   48     clk     four 12-bit pixels, pixel 0 in bits 11:0
``rx_seam``           in   3      clk     seam of the strip, 0 to 4
``rx_side``           in   1      clk     0 left strip, 1 right strip
``rx_last``           in   1      clk     last beat of the strip
``isp_strip_valid``   out  1      clk     blended beat valid
``isp_strip_ready``   in   1      clk     ISP takes a blended beat
``isp_strip_data``    out  48     clk     four blended 12-bit pixels, pixel 0 in bits 11:0
``isp_strip_seam``    out  3      clk     seam of the blended strip
``isp_strip_last``    out  1      clk     last beat of the blended strip
``isp_record_valid``  out  1      clk     record valid
``isp_record_ready``  in   1      clk     ISP takes the record
``isp_record_data``   out  64     clk     ``{offset, gain, dy, dx}``, ``dx`` in bits 15:0
``isp_record_seam``   out  3      clk     seam of the record
``pclk``              in   1              APB clock, 200 MHz, asynchronous to ``clk``
``presetn``           in   1      async   APB reset, active low
``psel``              in   1      pclk    APB select
``penable``           in   1      pclk    APB enable
``pwrite``            in   1      pclk    APB write
``paddr``             in   12     pclk    APB byte address
``pwdata``            in   32     pclk    APB write data
``prdata``            out  32     pclk    APB read data
``pready``            out  1      pclk    APB ready
``pslverr``           out  1      pclk    APB error
``test_mode``         in   1      static  0 in operation, 1 throughout scan test
``scan_en``           in   1      static  scan shift enable
``scan_in``           in   8      clk     scan chain inputs
``scan_out``          out  8      clk     scan chain outputs
``bist_start``        in   1      pclk    a rising edge starts the memory BIST
``bist_done``         out  1      pclk    the last BIST run has ended
``bist_fail``         out  20     pclk    per-macro fail flags of the last run
====================  ===  =====  ======  =========================================

Every output is driven straight from a register. No input reaches an output
without passing a register. In operation ``test_mode`` and ``scan_en`` are 0.

Links
-----

All three links transfer a beat on a rising edge of ``clk`` where valid and
ready are both high. A valid beat holds its data until it is taken; the block
never withdraws ``isp_strip_valid`` or ``isp_record_valid`` before the beat is
taken. Ready may change at any time; the block's ``rx_ready`` does not depend
on ``rx_valid``.

Strip order
~~~~~~~~~~~

A line is ten strips in this order: seam 0 left, seam 0 right, seam 1 left,
seam 1 right, and so on to seam 4 right. A strip is 16 beats of 4 pixels, and
``rx_last`` is high on its 16th beat only. ``rx_seam`` and ``rx_side`` are the
same on all beats of a strip. Beat ``b`` of a strip carries its pixels ``4b``
to ``4b + 3``, pixel ``4b + i`` in bits ``12i + 11:12i``, on ``rx_data`` and
``isp_strip_data`` alike.

The receiver stage checks the order. A beat whose seam or side is not the one
expected, or a ``rx_last`` on any beat but the 16th (or missing on the 16th),
is an order error. The block then sets ``STATUS.order_error``, drops the line
in progress, and accepts and discards beats up to and including a beat with
``rx_last = 1``, ``rx_seam = 4`` and ``rx_side = 1``, which ends the discard.
The beat with the error is the first one discarded, and it ends the discard
itself when it is such a beat. The next beat is taken as the first beat of
seam 0 left of a new line. A dropped line does not count: the next complete
line takes its number.

After a core reset the receiver stage is in the same discarding state, because
it cannot know where in a line the sensor is. A sensor that restarts at seam 0
left after the reset therefore loses that first line.

Back-pressure
~~~~~~~~~~~~~

The block may hold ``rx_ready`` low at any beat. It does so in these cases:

* while the core is in reset (``rx_ready`` is low from the first clock edge of
  the internal reset and rises no earlier than the second cycle after it
  ends),
* from the end of the current line while a BIST run is pending or running,
* at the first beat of a strip of seam ``s`` while line ``n - 1`` of seam ``s``
  has not been finished, where ``n`` is the line being received. A seam's line
  is finished when its estimate, blend and record have left the engine, or at
  once for lines that are not estimated.

The receiver may therefore run at most one line ahead of the engine. A stalled
ISP stalls the engine (see below), the engine holds off the receiver, and no
accepted beat is lost or overwritten.

Outputs
~~~~~~~

For every complete line ``n >= 43`` and every seam in order 0 to 4, the block
sends one blended strip of 16 beats (``isp_strip_last`` on the 16th,
``isp_strip_seam`` the seam) and one record (``isp_record_seam`` the seam). The
strip and record links are independent; the block starts a seam only when the
output FIFO is empty and the record buffer is empty, so a record waiting on a
stalled record link holds the next seam back, and the next record can never
overwrite it. For lines 0 to 42 after a reset or BIST run nothing is sent (the
first-lines rule, see :doc:`estimator`). The blended strip of line ``n`` is the
centre line ``n - 16`` of the window.

The record holds the final displacement of the line and the gain and offset
used for its blend:

=======  ======  =================================================
bits     field   format
=======  ======  =================================================
15:0     dx      signed, 1/256 pixel along the row, -4096 to 4095
31:16    dy      signed, 1/256 line across lines, -1792 to 1792
47:32    gain    unsigned, 4096 is 1.0
63:48    offset  signed, in 12-bit pixel units
=======  ======  =================================================

Line budget
~~~~~~~~~~~

With lines offered back to back, the block paces the receiver through
``rx_ready``. In steady state the number of ``clk`` cycles between the accepted
first beats of consecutive lines must stay at or below 9,500 at 1.0 GHz
(10,000 cycles at 100 kHz), and at or below 8,143 in release 3.0 at 1.2 GHz
(8,571 cycles at 140 kHz).

Memory sharing
~~~~~~~~~~~~~~

Each seam has four single-port macros. The schedule keeps the receiver's
writes and the engine's reads on different seams: the receiver waits at the
first beat of seam ``s`` until seam ``s``'s previous line is finished, and the
engine starts seam ``s`` of a line only when the whole line has arrived and the
pyramid builder has finished seam ``s``. A receiver write and an engine read
therefore never meet on one macro. Each macro's input multiplexer still gives
the receiver's write priority, and the testbench asserts on every cycle that no
read meets a write on one macro.

Resets
------

Each domain's reset pin is sampled by a two-flop synchronizer in its own
domain, and every register has a synchronous reset or none. The shortest reset
pulse is four cycles of the domain's clock. With ``test_mode = 1`` the
synchronizers are bypassed so that the tester drives the internal resets
directly.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset stops the datapath at once: the receiver stage, the engine, the
builder, the output FIFO and the record buffer clear, and the fill count goes
to zero. ``rx_ready``, ``isp_strip_valid`` and ``isp_record_valid`` are low
from the first clock edge of the internal reset. A blended strip that was partly
sent is cut short without ``isp_strip_last``. The core registers, ``INIT_*``
included, return to their reset values, so software writes its initial
displacements, gains and offsets again after a core reset.

The macros are not cleared; the first-lines rule ensures that nothing written
before the reset is used.

A BIST run is abandoned by a core reset that the APB side begins to see after
the start, whether its request is still crossing, the core is draining the
links or the March is running. Its result on the APB side is
``BIST_STATUS.done = 1`` with ``BIST_STATUS.aborted = 1`` and every fail flag
set, and the core never runs it. A start made while the APB side sees the
in-reset flag (described below) waits with ``BIST_STATUS.busy = 1`` and runs
once the flag clears. This includes the first start after power-up, when both
reset pins are released together. A run whose ``bist_ack`` rose just before a
core reset reports either its own result or the aborted result above, because
the core holds the result across the reset.

APB during a core reset
~~~~~~~~~~~~~~~~~~~~~~~

The core raises an in-reset flag from the first clock edge of its internal reset
until 16 ``clk`` cycles after it ends. The APB side sees the flag through a
synchronizer.

* While the APB side sees the flag, an access to a core register completes in
  its first access cycle with ``pslverr = 1`` and no effect. APB-side registers
  (``ID``, ``BIST_*``) respond normally.
* An access to a core register that is open when the APB side first sees the
  flag ends in the next cycle, with its normal result if its acknowledge is
  seen then, and with ``pslverr = 1`` otherwise. At the rated clocks this is
  at most five ``pclk`` cycles after ``rst_n`` falls. It never hangs and never
  returns cleared data without ``pslverr``.
* The request of such an access stays open to the core, which answers it with
  an error once the 16-cycle stretch has ended, and the APB side then closes
  it. An access to a core register that begins after the flag has cleared
  waits for that answer, a few ``pclk`` cycles at most.
* The APB side raises a new request to the core only when the last request is
  closed, the acknowledge is low and the flag is clear.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the APB side (bridge, ``BIST_*`` status, ``bist_done``,
``bist_fail``) and leaves the core, its registers included, running. An access
that was open is lost. A write whose request the core had already seen takes
effect. The first access after ``presetn`` has been high for two ``pclk``
edges completes normally. A BIST run in progress finishes in the core, but its
result is not reported. A start made before that run has ended in the core is
answered by it.

Memory BIST
-----------

A BIST run is started by writing 1 to ``BIST_CONTROL.start`` or by a rising
edge on ``bist_start`` (sampled on ``pclk``). A start while a run is pending
or running is ignored. Edges of ``bist_start`` while ``presetn`` is low are
ignored, and a level that is high when the APB reset ends is no edge.

The core then stops the receiver at the end of the current line, finishes
every accepted line (estimates, blends and records) and waits until both ISP
links are empty. Only then does it switch the macros to the BIST inputs. A
sensor that stops inside a line, or an ISP that stops taking outputs, keeps
the run pending for as long. A receiver that is discarding stops at once and
goes on discarding after the run. The macro enables are held inactive for 8
cycles before and after each switch of the test multiplexers, so that a late
select can never meet an access.

The controller runs March C- on all 20 macros in parallel, with all-zero and
all-one words:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``.
A read compares the whole word; any mismatch sets that macro's sticky fail
flag. A run takes about 2,600 cycles from the switch to the end.

The fill count goes to zero when the run ends, and the refill starts then.
The receiver resumes at a line boundary, and the first-lines rule applies as
after a reset. ``bist_done`` rises and ``bist_fail`` shows the result, both
on ``pclk``.

=================  ===========================================
``bist_fail`` bit  macro
=================  ===========================================
``4s + 0``         seam ``s`` reference bank, 256 x 128
``4s + 1``         seam ``s`` even-line warp bank, 256 x 64
``4s + 2``         seam ``s`` odd-line warp bank, 256 x 64
``4s + 3``         seam ``s`` pyramid bank, 256 x 64
=================  ===========================================

Registers
---------

The APB slave decodes ``paddr[11:0]``; the APB side owns ``0x000`` to
``0x00F`` and passes every other address to the core. APB-side registers
complete with no wait state. A core register completes when the core's
acknowledge comes back through the synchronizers, 5 or 6 ``pclk`` cycles from
the edge that starts the setup phase to the edge that completes the transfer
(3 or 4 wait states), at the rated clocks. An unmapped or unaligned address,
or a seam number above 4, completes with ``pslverr = 1`` and no effect. A
write to a read-only register is ignored without error, and a write-only
register reads 0. Bits that the table does not name read 0. Starting a BIST
run clears ``done``, ``aborted`` and the fail flags, so they read 0 while it
runs.

========================  =====  ======  ====  ============================================
register                  addr   side    acc   fields
========================  =====  ======  ====  ============================================
``ID``                    0x000  APB     RO    ``0x5EA1_0120`` (1.0: ``0x5EA1_0100``, 1.1: ``0x5EA1_0110``)
``BIST_CONTROL``          0x004  APB     WO    bit 0 ``start`` (write 1 to start; reads 0)
``BIST_STATUS``           0x008  APB     RO    bit 0 ``done``, bit 1 ``busy``, bit 2 ``aborted``, bit 3 ``any_fail``
``BIST_FAIL``             0x00C  APB     RO    bits 19:0 fail flags of the last run
``STATUS``                0x010  core    RO    bit 0 ``order_error`` (sticky), bit 1 ``filled`` (44 lines in), bits 31:16 lines since reset or BIST, saturating at 65535
``STATUS_CLEAR``          0x014  core    WO    bit 0 clears ``order_error``
``SEAM_HOLD``             0x018  core    RW    bits 4:0 ``hold``, one bit per seam, bit 8 ``gain_only``; reset 0 by the core reset only
``INIT_DISPLACEMENT(s)``  0x100  core    RW    bits 15:0 ``dx``, 31:16 ``dy``; reset 0
                          + 16s
``INIT_GAIN_OFFSET(s)``   0x104  core    RW    bits 15:0 ``gain``, 31:16 ``offset``; reset gain 4096, offset 0
                          + 16s
``DISPLACEMENT(s)``       0x108  core    RO    current ``dx``, ``dy`` of seam ``s``
                          + 16s
``GAIN_OFFSET(s)``        0x10C  core    RO    current ``gain``, ``offset`` of seam ``s``
                          + 16s
========================  =====  ======  ====  ============================================

``s`` runs from 0 to 4. ``INIT_*`` values outside the displacement range are
clamped when they are loaded. The core loads a seam's state from its
``INIT_*`` registers whenever fewer than 44 lines are in, unless its
``SEAM_HOLD`` bit is set, so a write takes
effect for the next refill and has no effect on a seam that is already
estimating. ``DISPLACEMENT``
and ``GAIN_OFFSET`` read the state that the next line of the seam starts from.

Seam hold
---------

``SEAM_HOLD`` lets firmware keep a seam at a fixed alignment. Factory
calibration uses it to blend at a displacement that it has programmed, and
firmware sets it on scenes without texture to keep the last good estimate.
Bit 8, ``gain_only``, narrows the hold of every held seam to its gain and
offset (see "Gain-only hold" below). Bits 31:9 and 7:5 read 0 and ignore
writes. The register is cleared by the core reset and kept by an APB reset
alone.

The engine samples seam ``s``'s bit once, when it starts that seam's line,
and the sampled bit stays with the line, so a line is never half held. A held
line runs every iteration as usual and takes exactly the cycles of any other
line, but

* its strips are warped and blended at the seam's held displacement,
* its record reports the held ``gain``, ``offset``, ``dx`` and ``dy``,
* the gain-offset tracker is not stepped, and
* the seam's displacement, gain and offset are not updated.

The held values are the seam's state at that line's start, which
``DISPLACEMENT(s)`` and ``GAIN_OFFSET(s)`` read. A bit written while the
seam's line is in flight takes effect at the seam's next line start. A seam
released from hold resumes from the held values at its next line.

A refill after a core reset or a BIST run loads ``INIT_*`` only into seams
whose bit is clear, so a held seam keeps its values across a BIST run. A bit
set while the refill runs stops it for that seam from the next cycle, and the
seam keeps the values loaded so far.

To blend a seam at a programmed displacement, firmware

1. writes ``INIT_DISPLACEMENT(s)`` and ``INIT_GAIN_OFFSET(s)`` with the bit
   clear, during a refill (after a core reset or a BIST run),
2. reads ``DISPLACEMENT(s)`` and ``GAIN_OFFSET(s)`` back until they show the
   values, clamped as ``INIT_*`` always is, and
3. sets the bit before the first estimated line, that is before
   ``STATUS.filled`` rises.

Every line of the seam is then blended at exactly those values until the bit
is cleared.

Gain-only hold
~~~~~~~~~~~~~~

Flat-field calibration wants a seam's photometric correction fixed while its
geometry keeps being tracked, because the web wanders sideways during the
calibration scan. With ``gain_only`` set, a held seam keeps only its gain and
offset. The engine samples ``gain_only`` together with the seam's hold bit at
the line start, and the sampled value travels with the line like the hold
bit. A held line with ``gain_only`` set

* is estimated, warped and blended like an unheld line, at the displacement
  that its iterations find,
* updates the seam's displacement as usual, so ``DISPLACEMENT(s)`` moves,
* does not step the gain-offset tracker, so ``GAIN_OFFSET(s)`` keeps the
  held gain and offset, and the strip is blended with them, and
* reports the new ``dx`` and ``dy`` in its record with the held ``gain`` and
  ``offset``.

With ``gain_only`` clear, hold is exactly as described above. ``gain_only``
has no effect on a seam whose hold bit is clear, and none on a refill: a
refill loads ``INIT_*`` only into seams whose hold bit is clear, whatever
``gain_only`` says. To calibrate the gain of seam ``s`` while it tracks the
web, firmware loads the gain and offset as in steps 1 to 3 above and then
writes ``SEAM_HOLD`` with bit ``s`` and bit 8 set (0x104 for seam 2).

Requests that meet
------------------

=================================================  ===============================================
case                                               outcome
=================================================  ===============================================
receiver write and engine read, one macro          cannot happen (schedule); write wins
builder and engine, one pyramid bank               cannot happen (builder runs on another seam)
APB access during a core reset                     ``pslverr``, no effect
BIST start during traffic                          receiver stops at the line end; all accepted lines finish and drain first
BIST start while a run is busy                     ignored
APB start and ``bist_start`` in one cycle          one run
INIT write while a seam estimates                  takes effect at the refill after the next BIST run; a core reset clears it
``STATUS_CLEAR`` and a new order error             the error stays set
``SEAM_HOLD`` write during a seam's line           takes effect at the seam's next line start; the line in flight keeps its sampled bit
``gain_only`` changed during a seam's line         takes effect at the seam's next line start, with the hold bit; the line in flight keeps both sampled bits
``gain_only`` set with no hold bit set             no effect on any line; the bit reads back as written
``SEAM_HOLD`` write during a refill                a seam whose bit is set stops following ``INIT_*`` and keeps the values loaded so far
BIST start with seams held                         held seams keep their state across the run; the others are refilled from ``INIT_*``
BIST start with a seam held and ``gain_only`` set  as with ``gain_only`` clear: the held seam keeps its displacement, gain and offset across the run
core reset alone during a ``SEAM_HOLD`` access     ``pslverr`` or the normal result, as for any core register; the register reads 0 after the reset
APB reset alone during a ``SEAM_HOLD`` access      the access is lost or its write takes effect, as for any core register; the register keeps its value
=================================================  ===============================================
