.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and transfer rules of lsa
.. ----------------------------------------------------------------------------

###########################
LSA interface specification
###########################

=======
1 Ports
=======

The block ``lsa`` takes pixel beats and one displacement word for each frame on
``clk_core``, accumulates them into a ring of correlograms, and sends each
complete position to the envelope and phase estimator. It is controlled through
an AHB-Lite slave on ``hclk``, and it carries the chip's raw-frame pass-through.
The function itself is given in the LSA correlogram assembler specification.

1.1 Port list
-------------

The ports are listed by interface in the table below. A budget is the part of
the ``clk_core`` or ``hclk`` period used outside the block, as an input delay
for an input and as an output delay for an output, counted from the mean clock
arrival at the port registers. Each ready carries the budget of its stream.

=================  ===  =====  ============  ======  =====  ==============================
Port               Dir  Width  Clock         Budget  Edge   Notes
=================  ===  =====  ============  ======  =====  ==============================
``clk_core``       in   1                            north  117 MHz (8.547 ns)
``rst_core_n``     in   1      async                 north  active low, released through a
                                                            synchroniser
``hclk``           in   1                            north  50 MHz (20 ns), asynchronous
                                                            to ``clk_core``
``hresetn``        in   1      ``hclk``              north  active low, released
                                                            synchronously to ``hclk``
``ahb_hsel``       in   1      ``hclk``      9.0     north
``ahb_haddr``      in   12     ``hclk``      9.0     north  byte address
``ahb_htrans``     in   2      ``hclk``      9.0     north
``ahb_hwrite``     in   1      ``hclk``      9.0     north
``ahb_hsize``      in   3      ``hclk``      9.0     north
``ahb_hwdata``     in   32     ``hclk``      9.0     north
``ahb_hready``     in   1      ``hclk``      9.0     north
``ahb_hrdata``     out  32     ``hclk``      9.0     north  from a register
``ahb_hreadyout``  out  1      ``hclk``      9.0     north  always 1
``ahb_hresp``      out  1      ``hclk``      9.0     north  always 0 (OKAY)
``disp_valid``     in   1      ``clk_core``  3.8     north
``disp_data``      in   32     ``clk_core``  3.8     north  Q24.8, D in [31:8], f in [7:0]
``disp_ready``     out  1      ``clk_core``  3.8     north  from a register
``pix_valid``      in   1      ``clk_core``  3.4     west
``pix_data``       in   20     ``clk_core``  3.4     west   column 2k in [9:0], 2k+1 in
                                                            [19:10]
``pix_sof``        in   1      ``clk_core``  3.4     west   first beat of a frame
``pix_sol``        in   1      ``clk_core``  3.4     west   first beat of each row
``pix_ready``      out  1      ``clk_core``  3.4     west   from a register
``cgm_valid``      out  1      ``clk_core``  3.8     east   from a register
``cgm_data``       out  64     ``clk_core``  3.8     east   from a register
``cgm_sop``        out  1      ``clk_core``  3.8     east   first word of a position, from
                                                            a register
``cgm_ready``      in   1      ``clk_core``  3.8     east
``raw_in_valid``   in   1      ``clk_core``  4.7     west
``raw_in_data``    in   128    ``clk_core``  4.7     west
``raw_out_valid``  out  1      ``clk_core``  4.7     east   from the second stage
``raw_out_data``   out  128    ``clk_core``  4.7     east   from the second stage
``test_mode``      in   1      static                south  0 in functional use
``scan_en``        in   1      ``clk_core``  10.0    south  scan shift enable, test enable
                                                            of every clock gate, 0 in
                                                            functional use
``scan_in``        in   8      ``clk_core``  10.0    south  chain inputs, used in shift
                                                            only
``scan_out``       out  8      ``clk_core``  10.0    south  chain outputs, used in shift
                                                            only
=================  ===  =====  ============  ======  =====  ==============================

An output marked "from a register" is a flop output with no logic after it. The
scan ports are used only in the shift mode, and their budget is a quarter of
the 40 ns shift period. Apart from that budget ``scan_en`` is left free in the
shift mode, so that the capture paths are timed as well.

==================
2 Stream transfers
==================

2.1 Transfer rule
-----------------

Every stream with valid and ready transfers one item on a ``clk_core`` rising
edge at which valid and ready are both high. A valid, once high, holds with its
data until the transfer. This applies to the sender of each stream, so the
chip holds ``pix_*`` and ``disp_*`` and the block holds ``cgm_*``. A ready may
rise and fall without a transfer. While the logic behind a port is in reset, in
the clear after reset or in a BIST run, the port accepts no transfer.

2.2 Pixel input
---------------

A frame is 256 beats in the order and with the markers given in the LSA
correlogram assembler specification, sections 2.1 and 5.8. ``pix_ready`` is
decided one cycle ahead, and the port counts the beats that a frame still owes.
It behaves as the table below gives.

============================  ================================================
Condition                     ``pix_ready``
============================  ================================================
within a frame, after its     high for the 255 beats that the frame still
first beat                    owes, because the lanes never stall
between frames                high only when a frame can start: a displacement
                              word is held, ``CTRL.ENABLE`` is 1 as received
                              by the core and as applied, the core is ready,
                              no flush or BIST is pending or running, the
                              lanes have retired after a cut frame, and the
                              ring hold-off is met, the held word fails the
                              step check or it starts a new scan
dropped rest of a broken      high while ``CTRL.ENABLE`` is 1, the core is
frame                         ready and no flush or BIST is pending or running
after an early ``pix_sof``,   low from the next cycle, with the beat held in
a ``pix_sof`` in a dropped    the input register, until the beat starts its
rest, or a ``pix_sof``        frame with its own word
right behind a beat that
breaks its frame
reset, clear after reset,     low
BIST run
============================  ================================================

A first beat taken while the port is open between frames starts its frame in
the next cycle, even if a command or a change of ``CTRL.ENABLE`` reaches the
core in the same cycle. A first beat right behind a beat that breaks its frame
waits instead, as the table gives. A frame after an idle spell, a gap between
frames in which all unit clock gates have closed, is not delayed. Its first
beat is taken when it is offered at an open port, the frame starts in the next
cycle, and ``pix_ready`` stays high for the other 255 beats, as it does for
frames that follow each other directly. A ``pix_sof`` beat with ``pix_sol`` = 0
consumes the held word and counts as a malformed frame. The ring hold-off of
the LSA correlogram assembler specification, section 5.6, is the only way in
which an estimator stall reaches the pixel input.

2.3 Displacement input
----------------------

The block holds one displacement word, and a word may arrive while the frame
before it is still in progress. ``disp_ready`` is high when the holding register
is empty, the core is ready, no BIST is running, and ``CTRL.ENABLE`` is 1 as
applied at the last frame boundary. It stays high while a BIST command waits
for quiet and during a flush. The word is consumed when its frame's first beat
starts the frame, and its step is checked then. A word held at a flush or a
BIST run is kept and starts the new scan.

2.4 Correlogram output
----------------------

Each complete position is sent as 128 words, row 0 to 31 and, within a row,
group 0 to 3, with ``cgm_sop`` high on the first word. Positions are sent in
increasing order, modulo 2^24. The word layout is given in the LSA correlogram
assembler specification, section 2.4. The latency from completion to output is
free within the throughput condition of section 5.9 of that specification. A
word enters the output FIFO in the third cycle after its read request (section
4.4 of that specification), and ``cgm_valid`` follows from the FIFO's head
register.
``cgm_valid`` is low while the core is in reset.

2.5 Pass-through
----------------

``raw_out_valid`` and ``raw_out_data`` repeat ``raw_in_valid`` and
``raw_in_data`` two ``clk_core`` edges later, with no ready and no gating.
The stages do not depend on ``CTRL.ENABLE``, the clear or a BIST run. Only the
two valid flops are reset, each through the release register at its own edge
of the outline, and the data flops have no reset. A core reset drops
``raw_out_valid`` at once and loses the beats in flight, those offered during
the reset and those of the first edges after it, as the LSA correlogram
assembler specification, section 7.4, gives edge by edge. ``hresetn`` does not
reach the pass-through.

===========
3 Registers
===========

3.1 Access rules
----------------

The slave has zero wait states. ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` is always OKAY. Registers are 32 bits wide at word-aligned byte
addresses on ``ahb_haddr[11:0]``. Byte and halfword writes update only their
byte lanes, as ``ahb_hsize`` and ``ahb_haddr[1:0]`` select them, and reads
return the whole word. Every writable bit is in byte lane 0, so a write that
leaves out byte lane 0 changes nothing. Unmapped addresses read 0 and ignore
writes, writes to read-only registers are ignored, and bits outside the listed
fields read 0. A read whose address phase falls in the data phase of a write
to the same register returns the value written.

3.2 Register map
----------------

The registers are listed in the table below. Access W1 means that writing 1 to
a bit issues a command and writing 0 has no effect.

======  ============  ========  ===========  ======================================
Offset  Name          Access    Reset        Content
======  ============  ========  ===========  ======================================
0x000   ID            RO        0x4C534101   constant
0x004   CTRL          RW        0            [0] ENABLE
0x008   CMD           W1, RO    0            [0] FLUSH, [1] BIST_START, [2]
                                             CLEAR_COUNTS
0x00C   STATUS        RO        0            [0] READY, [1] FRAME_ACTIVE, [2]
                                             FLUSH_BUSY, [3] SATURATED, [4]
                                             BIST_BUSY
0x010   BIST          RO        0            [2:0] STATE
0x014   BIST_FAIL     RO        0            [15:0] fail bit of each macro in the
                                             last completed run, bit i for bank i
0x018   FRAMES        RO        0            [15:0] frames started for
                                             accumulation, wraps
0x01C   STEP_ERRORS   RO        0            [15:0] displacement words rejected by
                                             the step check, saturates at 0xFFFF
0x020   MALFORMED     RO        0            [15:0] malformed frames and runs of
                                             stray beats, saturates at 0xFFFF
0x024   POSITION      RO        0            [23:0] D of the last frame accepted
                                             for accumulation
======  ============  ========  ===========  ======================================

3.3 Fields
----------

The fields of CTRL, CMD and STATUS are given in the table below.

========================  ====================================================
Field                     Meaning
========================  ====================================================
``CTRL.ENABLE``           1 opens the pixel and displacement ports. A change
                          takes effect at the next frame boundary. The pixel
                          port closes there if it is open, and the value is
                          applied once the port is closed and no beat waits
                          in the input register.
``CMD.FLUSH``             ends the scan: the frame in flight completes, every
                          live position is drained, and the next word starts a
                          new scan. A flush that reaches the core during a
                          flush drain is carried out after it and finds
                          nothing to do.
``CMD.BIST_START``        requests March C- on all 16 macros, run when the
                          block is quiet. A write while ``BIST.STATE`` is
                          PENDING or RUNNING is ignored.
``CMD.CLEAR_COUNTS``      clears FRAMES, STEP_ERRORS, MALFORMED and
                          ``STATUS.SATURATED`` when it reaches the core, within
                          a frame or between frames. An increment in the cycle
                          of the clear is lost.
CMD read                  each command bit reads 1 from the data phase of its
                          write until the configuration crossing acknowledges
                          the word that carries it (section 3.4). A
                          BIST_START write that is ignored leaves CMD
                          unchanged. A BIST_START that ends in ABORTED because
                          it was written before READY reads 1 until
                          ``BIST.STATE`` becomes ABORTED.
``STATUS.READY``          core out of reset and the clear after reset finished
``STATUS.FRAME_ACTIVE``   the pixel input is inside a frame that has started,
                          from its first beat to its last beat or to the beat
                          at which a marker error ends it. A frame whose word
                          was rejected counts.
``STATUS.FLUSH_BUSY``     from the arrival of a flush in the core until its
                          drain has ended
``STATUS.SATURATED``      sticky, set by any saturating add, cleared by
                          CLEAR_COUNTS and by a core reset
``STATUS.BIST_BUSY``      the core has accepted a BIST command and is waiting
                          for quiet or running the test
========================  ====================================================

FRAMES counts a frame at its first beat when its word passes the step check,
so a frame that is cut later still counts. STEP_ERRORS counts a rejected word
at the first beat of its frame.

``BIST.STATE`` is kept on the ``hclk`` side and moves as the table below gives.
A status snapshot is the word that last arrived from the core (section 3.4).

======  ==========  ============================================================
Value   State       Entered when
======  ==========  ============================================================
0       IDLE        reset by ``hresetn``
1       PENDING     a write sets ``CMD.BIST_START`` while the state is not
                    PENDING or RUNNING
2       RUNNING     a snapshot shows that the core has accepted the command and
                    is busy, which includes its wait for quiet
3       PASS        a snapshot shows that the run has finished with no fail bit,
                    and BIST_FAIL is 0
4       FAIL        a snapshot shows that the run has finished with a fail bit,
                    and BIST_FAIL holds the 16 bits
5       ABORTED     a snapshot shows ``READY`` = 0 while the state is PENDING or
                    RUNNING, which a core reset causes. The command is
                    withdrawn and is not run after the reset.
======  ==========  ============================================================

The core toggles a sequence bit each time it accepts a BIST command, and the
``hclk`` side compares it with the value it expects. A finished run is
therefore credited only to the command that started it. The expected value
follows the core's snapshots until the start has been sent, so a start
written right after ``hresetn`` alone waits for its own run. A start that
reaches the core while a run is already pending or running (possible only
after ``hresetn`` alone) joins that run and is answered by its result. A BIST_START written
while the core is in reset or in the clear after reset ends in ABORTED and is
not run, so software waits for ``STATUS.READY`` before it starts a test. BIST_FAIL is in the ``hclk`` register file, so it
keeps the result of the last completed run through a core reset and is cleared
only by ``hresetn``.

3.4 Latency rules
-----------------

The rules in the table below give when a register access takes effect. Where a
latency is given as free, a check must poll and not count cycles.

==========================  ==================================================
Access                      Rule
==========================  ==================================================
write to any register       takes effect at the end of its data phase. A read
                            whose address phase falls in that data phase
                            returns the new value.
CTRL or CMD write to the    sent across the crossing once the last snapshot
core                        shows ``READY`` = 1 and the crossing is free. With
                            the core ready and nothing else pending, a CMD bit
                            reads as pending for 4 to 5 ``hclk`` cycles, and a
                            change of ``CTRL.ENABLE`` between frames shows at
                            ``disp_ready`` within 9 ``clk_core`` edges of the
                            end of the write's data phase (nominal clocks).
``CTRL.ENABLE`` in the      applied at the first frame boundary after it
core                        arrives, at once if no frame is in flight. A value
                            that arrives in the last two cycles of a frame can
                            find the next first beat already taken and then
                            applies after that frame. On a change to 0,
                            ``pix_ready`` closes first and ``disp_ready`` once
                            the pixel port is empty. The exact cycle is free.
several CTRL writes in a    only the last value is certain to reach the core,
row                         because a value written while a send is in
                            progress is sent afterwards with the latest
                            contents
CMD bit written while       merged with the pending bit into one command
pending
STATUS, FRAMES,             show the last snapshot. All fields of a snapshot
STEP_ERRORS, MALFORMED,     are taken in one ``clk_core`` cycle. A change in
POSITION                    the core is visible within about 40 ``clk_core``
                            cycles and two ``hclk`` cycles, and the exact
                            latency is free.
BIST_FAIL                   loaded from the snapshot that moves ``BIST.STATE``
                            to PASS or FAIL
``BIST.STATE``              PENDING is seen by every read whose address phase
                            falls in or after the data phase of the write, and
                            the other states follow the snapshots
==========================  ==================================================

====================
4 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is given
in the table below. Where the order is free, the table says so.

==========================  ==================================================
Requests                    Outcome
==========================  ==================================================
both lanes on one bank      cannot happen, because of the bank map (LSA
                            correlogram assembler specification, section 4.2).
                            An assertion checks that no bank gets two requests
                            in one cycle.
a lane and the drain on     the lane wins. The drain compares its next read
one bank in one cycle       and clear with the lanes' next requests, waits on
                            a bank match and keeps its word order, so the
                            output order is unchanged.
drain read and drain clear  never sent to one bank in one cycle. The clear of
on one bank                 a word goes ahead of the next read, and a read
                            sent with a clear is for the next word, which is
                            in another bank.
the drain and a lane on     cannot happen. The drain reads only complete
one position                positions, which no lane writes any more, and the
                            ring hold-off keeps the lanes off every slot that
                            is not yet cleared.
BIST command during         the core waits for quiet: between frames with the
traffic                     pixel port closed and empty, lanes retired, drain
                            idle and FIFO empty. While the command is pending,
                            new frames wait, ``disp_ready`` stays open and a
                            frame in flight completes. An estimator stall
                            delays the start. During the run both input ports
                            are closed. Afterwards the core starts a new
                            scan, and a displacement word held before or
                            during the wait is kept and starts it.
BIST command with live      positions not yet complete at the start of the run
positions                   (``limit`` to ``D_old + 32``) are not output,
                            because the test overwrites the ring. A flush
                            before the command outputs them.
BIST command while another  the write is ignored on the ``hclk`` side while
is pending or running       ``BIST.STATE`` is PENDING or RUNNING, and the core
                            ignores a BIST command while it serves one
AHB write against the       a CTRL value, a flush and a BIST command are
core's sampling of          applied at the next frame boundary after they
configuration               arrive, and CLEAR_COUNTS when it arrives. A frame
                            in flight keeps the ENABLE it started with. CMD
                            bits merge while pending.
command or ENABLE against   a first beat taken at an open port in the cycle
a first beat                in which the command or the value reaches the
                            core starts its frame, and the frame completes
                            before the command or the value is applied
flush against a frame in    the frame completes and is accumulated, then the
flight                      lanes retire and the flush drain runs. New frames
                            wait until the flush drain has finished.
flush against a flush       the second flush is pending again and is taken
drain                       after the drain, where it finds no frame since the
                            new scan and does nothing
FLUSH and BIST_START        FLUSH and BIST_START in one word, written in one
                            write or the second before the first has been
                            sent: the flush is carried out first, and the BIST
                            then waits for quiet. A FLUSH written after the
                            BIST_START word has been sent may reach the core
                            after it and then waits for the run (next row). To
                            output the live positions before a test, write
                            FLUSH before or with BIST_START.
flush against a BIST run    the flush stays pending, with
                            ``STATUS.FLUSH_BUSY`` = 1, until the run has
                            ended, then finds no frame since the new scan and
                            does nothing
CLEAR_COUNTS with FLUSH or  the order is free, since neither touches the
BIST_START                  counters
CLEAR_COUNTS against a      the counters are cleared in the cycle in which the
counter increment           command acts, and an increment in that cycle is
                            lost
AHB read against a write    a read whose address phase falls in the data phase
to the same register        of the write returns the new value
flush or BIST with a        the word is kept and becomes the first word of the
displacement word held      new scan, with no step check
displacement word offered   accepted if the holding register is empty, and it
while a flush is pending    becomes the first word of the new scan
``CTRL.ENABLE`` = 0 with a  the ports close at the next frame boundary, and
word held                   the word stays held until frames resume
early ``pix_sof`` against   the frame in progress is cut. The ``pix_sof``
the frame in progress       beat waits in the input register and starts its
                            own frame with its own displacement word once the
                            lanes have retired.
``pix_sof`` right behind a  the ``pix_sof`` beat waits in the input register
beat that breaks a frame    and starts its frame once the lanes have retired,
                            as after an early ``pix_sof``
estimator stall against     the FIFO fills and the drain stops. The pixel
the pixel input             input is held off only when the ring hold-off
                            fails.
reset of one domain during  section 5
traffic
==========================  ==================================================

========
5 Resets
========

5.1 Each reset alone and together
---------------------------------

Each reset may be asserted at any time, alone or with the other, and in any
cycle of a crossing transfer. Its minimum length is given in the LSA
correlogram assembler specification, section 7.5. What is seen at the ports
and registers is given in the table below.

================  ============================================================
Reset             Outcome
================  ============================================================
``rst_core_n``    ``pix_ready`` and ``disp_ready`` go low and stay low until
alone             the clear after release has finished (about 512 cycles).
                  ``cgm_valid`` goes low and the FIFO is emptied, so a
                  position that was partly sent is cut, and the next word sent
                  carries ``cgm_sop``. The ring is cleared and the core starts
                  a new scan. The pass-through restarts as in section 2.5. AHB
                  transfers are served throughout. CTRL keeps its value and is
                  sent again when the core reports ready. The registers that
                  show the snapshot read 0 from the second or third ``hclk``
                  edge after the assertion until snapshots arrive again, and
                  the counters restart from 0. A BIST in
                  state PENDING or RUNNING reads ABORTED, and its command is
                  not run after the reset. BIST_FAIL keeps its value. FLUSH
                  and CLEAR_COUNTS bits that have not yet been sent stay
                  pending and are delivered once the core is ready. A command
                  that is inside the configuration crossing at the assertion,
                  or is sent in the two or three ``hclk`` cycles after it, is
                  lost and is not sent again. It would have no effect,
                  because the reset restarts the scan, the ring and the
                  counters.
``hresetn``       the register file is at its reset values, so ``CTRL.ENABLE``
alone             is 0, BIST is IDLE, BIST_FAIL is 0 and pending commands are
                  lost, including a command inside the configuration
                  crossing. The registers that show the snapshot read 0 until
                  the first snapshot arrives after release. The core keeps its
                  frame state, its correlograms and its last applied ENABLE.
                  It receives ENABLE = 0 once the ``hclk`` end of the crossing
                  is released, and closes ``pix_ready`` and ``disp_ready`` at
                  the next frame boundary. The drain and ``cgm_*`` carry on.
both              every register is at its reset value, and the core runs the
                  clear after release
================  ============================================================

5.2 First access after a reset
------------------------------

An access in the first cycle after each reset ends has the outcome given in the
table below.

================  ============================================================
Reset             Access in the first cycle after release
================  ============================================================
``hresetn``       an AHB transfer is served, because ``hresetn`` resets the
                  register file directly
``rst_core_n``    an AHB transfer is served. A pixel or displacement transfer
                  is not accepted, because ``pix_ready`` and ``disp_ready``
                  stay low until the clear has finished.
================  ============================================================
