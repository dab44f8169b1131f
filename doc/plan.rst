.. ----------------------------------------------------------------------------
.. plan.rst : specification of the lsa correlogram assembler
.. ----------------------------------------------------------------------------

#######################################
LSA correlogram assembler specification
#######################################

========
1 Design
========

The block ``lsa`` is one of the four lateral-scan correlogram assemblers of the
film profiler's acquisition chip. It serves one 16-column sensor readout tap
and is implemented flat in IHP SG13G2 at 117 MHz. Each frame brings 32 rows of
10-bit pixels at two pixels per cycle, and one stage displacement word from the
encoder block. Every row is shifted by the displacement, and every pixel is
split between the two neighbouring object positions by the displacement
fraction. The weighted pixels are accumulated into a ring of 64 object
positions held in 16 single-port 512x64 SRAM macros. Once no later frame can
reach a position, the position is read out, cleared and sent to the envelope
and phase estimator as 128 words of 64 bits. Control, status and memory BIST
are reached through a 32-bit AHB-Lite slave on its own clock. A 128-bit
raw-frame path of the chip crosses the outline in two register stages.

The top module, the sign-off level and the limits file are all named ``lsa``.
The clocks are ``clk_core`` and ``hclk``, and the timing modes are ``func``,
``shift`` and ``mbist``. Port names start with ``pix_``, ``disp_``, ``cgm_``,
``raw_in_``, ``raw_out_``, ``ahb_``, ``scan_`` or ``test_``. The ports and
registers are specified in the LSA interface specification.

===========================
2 Function and word formats
===========================

2.1 Pixel beats
---------------

A frame holds 32 rows of 16 columns. It arrives as 256 beats of two pixels,
row by row, with eight beats to a row. The fields of beat k (0 to 7) of a row
are given in the table below.

===================  =========================================================
Signal               Content
===================  =========================================================
``pix_data[9:0]``    pixel of column 2k
``pix_data[19:10]``  pixel of column 2k+1
``pix_sof``          1 on the first beat of a frame
``pix_sol``          1 on the first beat of each row, the frame's first beat
                     included
===================  =========================================================

Beats 2g and 2g+1 of a row form column group g (g = k >> 1), which holds
columns 4g to 4g+3. The first beat of a group is the one with k even.

2.2 Displacement word
---------------------

The displacement word is an unsigned Q24.8 stage position in row pitches. One
word is used for each frame. Its fields are given below.

===================  =========================================================
Bits                 Content
===================  =========================================================
``disp_data[31:8]``  integer part D
``disp_data[7:0]``   fraction f, in units of 1/256 row
===================  =========================================================

Every difference of positions is taken modulo 2^24, because the encoder count
wraps. At one row per frame and 260 cycles per frame the count wraps after
2^24 x 260 x 8.547 ns, which is about 37 s.

2.3 Weighting and rounding
--------------------------

A pixel of value v in row r of a frame with displacement D and fraction f is
added to two positions, one in each accumulate lane, as the table below gives.

====  ================  ==================  =============================
Lane  Position          Weight              Part added
====  ================  ==================  =============================
0     ``P0 = D + r``    ``w0 = 256 - f``    ``(v * w0 + 127) >> 8``
1     ``P1 = P0 + 1``   ``w1 = f``          ``(v * w1 + 128) >> 8``
====  ================  ==================  =============================

Lane 0 rounds half down and lane 1 rounds half up, so the two parts add up to
exactly v for every v and f. With ``v * w1 = 256 q + m`` and ``0 <= m < 256``,
lane 1 gives q + 1 and lane 0 gives v - q - 1 when m >= 128, and otherwise q and
v - q. Position P is held in ring slot ``P mod 64``.

2.4 Correlogram word
--------------------

One 64-bit word holds the sums of one slot, one row and one column group. Its
layout is given in the table below.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[12:0]     sum of column 4g
[25:13]    sum of column 4g+1
[38:26]    sum of column 4g+2
[51:39]    sum of column 4g+3
[63:52]    weight sum of the group
=========  ===================================================================

The first beat of a group adds its two parts to the fields of columns 4g and
4g+1 and adds the lane's weight (w0 or w1) to the weight sum. The second beat
adds to the fields of columns 4g+2 and 4g+3 and leaves the weight sum alone.
The weight is therefore counted once for each group and frame.

2.5 Sum widths and saturation
-----------------------------

Every add saturates, at 8191 for a column sum and at 4095 for a weight sum. Any
add whose exact sum exceeds its maximum sets the sticky status bit
``STATUS.SATURATED``, and a sum that equals the maximum does not. A mean step of at
least 1/8 row per frame limits each word to about eight full weights, which is
2048 in the weight sum and 8184 in a column sum at full scale. Slower motion,
such as a stage at rest, can saturate and is flagged.

====================
3 Units and pipeline
====================

3.1 Units
---------

All units are on ``clk_core`` except the AHB slave, which is on ``hclk``. They
are listed in data-flow order in the table below.

================  ========================  ==================================
Unit              Module                    Function
================  ========================  ==================================
Displacement      ``lsa_disp``              holds the word, checks the step,
                                            gives P0, P1, w0 and w1 for each
                                            row, frame control and the
                                            look-ahead clock-gate enables
Pixel input       ``lsa_pixin``             input register, port frame
                                            tracking, marker check, row and
                                            beat counters, ``pix_ready``
Weighting         ``lsa_weight``            four 10 x 9 multipliers, rounding,
                                            one register stage
Accumulate lanes  ``lsa_lane`` (2)          lane 0 for P0 and w0, lane 1 for
                                            P1 and w1, read-modify-write with
                                            forwarding
Bank crossbar     ``lsa_xbar``,             request buses, bank slices at the
                  ``lsa_bank`` (16),        macros with their request select,
                  ``lsa_bank_select`` (16)  read return buses
Drain             ``lsa_drain``,            complete-position walk,
                  ``lsa_fifo``              read-and-clear sequencer, output
                                            FIFO of FIFO_DEPTH words
Registers         ``lsa_ahb``,              AHB-Lite slave and register file,
                  ``lsa_cdc``               crossings to ``clk_core``
Memory BIST       ``lsa_mbist``             March C- on all 16 macros through
                                            their BIST ports, and the clear
                                            after reset
Pass-through      ``lsa_raw``               two register stages, never gated
Wrappers          ``lsa_sram``,             macro, clock gate, synchroniser,
                  ``lsa_clkgate``,          reset synchroniser, test clock mux
                  ``lsa_sync``,
                  ``lsa_rstsync``,
                  ``lsa_clkmux``
================  ========================  ==================================

3.2 Lane and drain pipeline
---------------------------

A lane takes seven cycles from the accepted beat to its write. Cycles are
counted from the beat's input register. A read of the drain is placed in the
same count so that its request register drives the bank in c2, as a lane's
read does. Both are given in the table below.

=====  ======================================  ================================
Cycle  Lane step                               Drain read step
=====  ======================================  ================================
c0     beat in the input register
c1     positions, bank and address, weights,   read decided against the lanes'
       multiplier partial products             next requests, credit taken
c2     request register drives the bank, and   read request register drives the
       the macro reads at the end of c2        bank, and the macro reads at the
                                               end of c2
c3     macro output captured in the bank       macro output captured in the
       slice's read register                   bank slice's read register
c4     read word in the lane's return          read word in the drain's return
       register                                register (``u_fifo.return_word``)
c5     accumulate loop: the return register    a FIFO entry or the head register
       or the forwarded sum is selected, the   takes the word from the return
       weighted pixels are added and the sum   register
       register is loaded
c6     sum register drives the bank, and the   word on ``cgm_data`` if the FIFO
       macro writes at the end of c6           was empty, and the estimator can
                                               take it
=====  ======================================  ================================

In c4 the read word crosses from the bank slice to its destination on a return
bus, and the crossing ends in the destination's register (section 4.3). The
drain's return register stands at the FIFO in ``lsa_fifo``, and its valid bit
is kept in the drain.

A beat leaves c0 at the edge after the one that took it, the first beat after
an idle spell included. The pipeline's enable register is loaded with the
accepted beat at the same edge as the input register (section 9.2), so the
pipeline's clock gate is open for the next edge and no beat waits for it. The
only beats that stay in c0 are the ``pix_sof`` beats of section 5.2 that cannot
start their frame yet.

The two beats of a group land on the same word in consecutive beats. The lanes
accept only whole groups in order, first beat then second. Only the first beat
reads, and only the second beat writes. The second beat takes the first beat's
sum from the sum register, which loads only on a valid beat, so a gap in
``pix_valid`` between the two beats does no harm. The accumulate loop is the
sum register, a 2:1 select and a saturating add (four 13-bit fields and the
12-bit weight sum), and it closes in one cycle by construction.

=======================
4 Bank map and schedule
=======================

4.1 Bank map
------------

Each bank holds one group for half of the slots and half of the rows, which is
32 x 16 = 512 words. A word of slot s, row r and group g is placed by the rule
below.

==========  ===================================================================
Item        Rule
==========  ===================================================================
bank        ``8 * s[0] + 4 * r[0] + g`` (0 to 15)
address     ``{s[5:1], r[4:1]}`` (9 bits)
==========  ===================================================================

4.2 Lane accesses never collide
-------------------------------

A lane reads at c2 of a first beat and writes at c6 of a second beat, so up to
four lane accesses can fall in one cycle. The bank index encodes s[0], r[0] and
g exactly once, and two accesses meet on a bank only if they agree in all
three.

* Two reads, or two writes, in one cycle come from the same beat in lane 0 and
  lane 1. Their positions are P and P + 1, so they differ in s[0].
* A read and a write in cycle T, in one lane or in both, come from a first beat
  that was in c0 in cycle T - 2 and a second beat that was in c0 in cycle
  T - 6. At most four beats pass c0 in cycles T - 5 to T - 2, so the read's
  beat comes one or three beats after the write's beat. Its group is one or two
  groups later, counted modulo 4 across a row boundary, and the two accesses
  differ in g.

Gaps in ``pix_valid`` only shorten the distance between the two beats, and a
whole frame is 256 beats, so the argument also holds across a frame boundary.
A frame cut before its end breaks the beat order, which is why the lanes
retire before the next frame starts after a malformed frame (section 5.8). The
lanes therefore have no arbiter. An assertion checks that no bank receives two
requests in one cycle.

4.3 Crossbar and bank slices
----------------------------

The crossbar broadcasts the lane, drain and BIST requests on buses that run
through the three spines. Each bank slice is placed along its macro's pin edge.
It selects its request from the buses, drives the macro, captures the read word
in its read register, and gates the word onto one return bus for each
destination (lane 0, lane 1 and the drain). The return buses are combined
inside each spine, so only three 64-bit buses from each outer spine reach the
centre. The BIST compare is also made in the bank slice, and only one fail bit
for each macro goes back.

A return bus that crosses a row pair takes a whole cycle (c4) for the crossing
and ends in a register at its destination, the lane's return register or the
drain's return register. No bypass or multiplexer follows the crossing in the
same cycle, so the output FIFO is loaded from the drain's return register and
never from the bus itself.

4.4 Drain accesses
------------------

The drain has a read request register and a clear request register, each a
separate request into the crossbar. It decides its requests one cycle ahead and
gives way to the lanes, which have no arbiter. The rules are given in the
table below.

=====================  ========================================================
Item                   Rule
=====================  ========================================================
lane requests          The banks of the drain's next read and next clear are
                       compared with the lanes' next requests, which are the
                       reads of first beats in c1 and the writes of second
                       beats in c5. On any bank match the request waits.
clear and read         At most one clear is pending. The clear of a word is
                       sent no earlier than the cycle after its read, in read
                       order. The clear goes ahead of the read, because the
                       next read waits until the pending clear has been sent,
                       in the same cycle at the earliest.
read return            A read returns in the second cycle after its request,
                       on the drain's own return bus, and is loaded into the
                       drain's return register at the end of that cycle. The
                       output FIFO takes the word from the return register in
                       the next cycle, the third after the request.
end of a position      ``dp`` advances at the end of the cycle in which the
                       last clear of its position is sent, one cycle before
                       the macro writes it. No read is sent in that cycle.
FIFO credit            The drain holds FIFO_DEPTH credits. A read takes one
                       when it is sent, and the credit returns when the
                       estimator accepts the word. The credits therefore
                       cover the reads in the drain's request register, in
                       the macro, in the bank read register and in the
                       drain's return register, and the FIFO entries. A read
                       is sent only while a credit is left.
=====================  ========================================================

A read and a clear sent in one cycle belong to consecutive words of one
position, which differ in group and therefore in bank, so a read never meets
the clear on its bank. The early advance of ``dp`` is safe. No frame started
before it reaches the slot that ``dp`` leaves, and a frame that starts after it
reaches that slot only through lane 1 in row 31, at least 248 cycles after its
first beat. The drain counts as idle only once the last clear has been
written. When the drain waits it keeps its own word order.

========================
5 Frames, ring and drain
========================

5.1 Frame state
---------------

The core keeps the state given in the table below.

==============  ==============================================================
State           Meaning
==============  ==============================================================
``D_old``       D of the last frame accepted for accumulation
``limit``       D of the last frame started for accumulation, or the flush
                limit (section 5.7)
``dp``          position the drain works on
new scan        entered after reset, after a flush and after a BIST run
==============  ==============================================================

The displacement unit has one holding register. A word is taken into it when it
is empty, and it is consumed when the first beat of its frame starts the frame.
If the word passes the step check, ``D_old`` and ``limit`` are loaded with its
D in that cycle. In the new scan state no step is checked, and ``D_old``,
``limit`` and ``dp`` are all set to D of the frame that starts.

A flush command, a BIST command and a change of ``CTRL.ENABLE`` each close the
pixel port at the next frame boundary, if it is open. Each is applied once the
port is closed and no beat waits in the input register, so a frame whose first
beat has been taken completes first. Because ``pix_ready`` is decided one cycle
ahead, a configuration that reaches the core in the last two cycles of a frame
can find the next first beat already taken, and it then applies only after that
frame.

5.2 Frame start
---------------

``pix_ready`` is registered, so the pixel input decides it one cycle ahead.
It counts at the port the beats that the frame in progress still owes, and
keeps ``pix_ready`` high for them, because the lanes never stall. Between
frames ``pix_ready`` is high only when a frame can start, that is when all of
the following hold:

* a displacement word is held,
* ``CTRL.ENABLE`` is 1, both as last received by the core and as applied at
  the last frame boundary,
* the core is out of reset and the clear after reset has finished,
* no flush and no BIST is pending or running,
* both lanes have retired, if the previous frame was cut (section 5.8),
* the ring hold-off is met (section 5.6), unless the word is rejected by the
  step check or starts a new scan.

``pix_ready``, the port's beat counter and the displacement handshake run on
clocks that no unit gate switches (section 9.3), so the port opens, takes beats
and counts them while the pipeline's clock is stopped.

A first beat that is taken while the port is open between frames starts its
frame in the next cycle, when it is in the input register. This holds after an
idle spell too, when all unit gates have closed, because the beat itself opens
the pipeline's gate for that cycle (section 9.2). The assertion ``sure_start``
in ``lsa_pixin`` checks it. Any other ``pix_sof`` beat closes the port from the
next cycle and waits in the input register. This is an early ``pix_sof`` inside
a frame, a ``pix_sof`` during the dropped rest of a broken frame, and a
``pix_sof`` taken in the cycle in which the beat before it is found to break
its frame. The waiting beat starts a new frame with its own displacement word
once that word is held, the core is ready, both lanes have retired and the
hold-off is met or not needed.

5.3 Step check
--------------

The step ``(D_new - D_old) mod 2^24`` is checked when the frame starts, not
when the word arrives. A step of 0 to 31 rows is accepted. A word with any
other step is rejected. ``STEP_ERRORS`` counts it, and its frame's 256 beats
are accepted and dropped. A rejected word changes neither ``D_old``, nor
``limit``, nor the hold-off, so only its own frame is lost. A lasting jump of
the stage therefore needs a flush, after which the next word starts a new scan.

5.4 Completion
--------------

The drain walks upward from ``dp``, and every position it reaches that is not
equal to ``limit`` is complete. The hold-off keeps ``(limit - dp) mod 2^24`` at
most 64, even after a flush, so the walk stops at ``limit`` and works across the
wrap of the count. ``dp`` starts at D of the first frame of a scan. The
first 32 positions after a start are partial, because rows above row 0 never
reached them, and they are output like the others.

No lane writes a position below ``limit`` once the frame at ``limit`` has
started. The frame before it wrote positions below the new D only from rows
below the step, which is at most 31, so the last of those rows ended at least
eight beats before that frame ended. Those writes have retired before the new
frame's first beat, since a write follows its beat by six cycles.

5.5 Drain order and output FIFO
-------------------------------

Each position is sent as 128 words. Word j holds row j >> 2 and group j & 3,
so the order is row 0 to 31 and, within a row, group 0 to 3. Each word is
read, pushed into the output FIFO with ``sop`` = 1 for j = 0, and written to
zero in a later cycle. ``dp`` then moves to the next position as section 4.4
gives. Positions are sent in increasing order, modulo 2^24.

The FIFO holds FIFO_DEPTH entries of 65 bits (``sop`` and the word), its head
register included. The credit rule of section 4.4 keeps the FIFO entries plus
the reads in flight at most FIFO_DEPTH, so the FIFO cannot overflow.
``cgm_valid``, ``cgm_data`` and ``cgm_sop`` come straight from the FIFO's head
register.

5.6 Ring hold-off and throttling
--------------------------------

Lane 1 writes up to position D + 32, which uses the slot of position D - 32. A
frame therefore starts only when ``(D_new - dp) mod 2^24 <= 31``. The ring
then holds the positions ``dp`` to ``D_new + 32``, at most 64 of them, in
distinct slots, and no lane writes a slot that the drain has not cleared. The
hold-off is not applied to a word that the step check rejects, since its frame
writes nothing, nor to the first frame of a scan, which finds the ring empty.

When the drain keeps pace at step s, ``dp`` reaches ``limit`` during each frame,
and ``D_new - dp`` is s at the next frame start. An estimator stall first fills
the FIFO and then stops the drain. The pixel input is held off only when the
backlog of complete positions that are not drained has grown by 31 - s, so that
the hold-off fails.

5.7 Flush and restart
---------------------

A scan ends with the flush command (``CMD.FLUSH``), which is taken between
frames. A frame in flight is completed and accumulated first. The core then
waits for the lanes to retire, sets ``limit`` to ``D_old + 33``, drains every
position up to ``D_old + 32``, and enters the new scan state. New frames wait
until the flush drain has finished. A flush with no frame since the last new
scan changes nothing, and the core stays in the new scan state. A flush that
reaches the core during a flush drain or a BIST run is pending again and is
taken after it, where it finds no frame and changes nothing. A displacement word that is
held at the flush is kept and becomes the first word of the new scan.

5.8 Malformed frames
--------------------

Beat k of row r must carry ``pix_sol`` = 1 when k = 0 and ``pix_sol`` = 0
otherwise, and ``pix_sof`` = 1 only at r = 0 and k = 0. A frame broken by a
marker error ends at the beat at which the error is seen. The handling of each
break is given in the table below. Each case adds one to ``MALFORMED``.

=============================  ================================================
Break                          Handling
=============================  ================================================
``pix_sof`` inside a frame     The frame in progress is cut. The ``pix_sof``
                               beat is accepted, and it waits in the input
                               register and starts a new frame with its own
                               word (section 5.2).
missing or extra ``pix_sol``   The frame is cut at that beat. The beat that
                               breaks the frame is dropped with the rest, so
                               its group is not written. The rest of the
                               frame is accepted and dropped until the next
                               ``pix_sof``, which waits as above.
``pix_sof`` with ``pix_sol``   The beat starts a frame attempt. It consumes
= 0                            the held word with the usual step check, and an
                               accepted word loads ``D_old`` and ``limit`` and
                               counts in ``FRAMES``. The frame counts as
                               malformed at once, and its beats are dropped
                               until the next ``pix_sof``.
beats between frames without   Accepted and dropped. The beats between two
``pix_sof``                    ``pix_sof`` beats count once.
=============================  ================================================

The dropped rest of a broken frame is accepted while ``CTRL.ENABLE`` is 1, the
core is ready and no flush or BIST is pending or running. It needs no
displacement word and no hold-off. A flush, a BIST or a change of ENABLE can be
applied once the broken frame has ended and the port is closed and empty, and
the rest is then taken after it. Groups already written by a cut frame stay in
the correlograms. A group whose first beat was taken but whose second beat never
came is not written, so that group of that row is unchanged by the cut frame.
Between frames ``pix_ready`` is high only when a frame could start, so stray
beats are accepted only then.

5.9 Throughput condition
------------------------

A frame of 256 beats takes at most 260 cycles when the estimator accepts a word
at least every other cycle. Each frame at step s completes s positions, which
is 128 s words, while an estimator that takes a word every other cycle accepts
130 words in 260 cycles. The drain therefore keeps pace with a mean step of up
to 130/128 rows per frame. A larger mean step uses up the ring slack, and a
frame then takes about 256 s cycles. The sustained run uses a step of one row
per frame.

5.10 Output FIFO depth and stall length
---------------------------------------

The drain can read a word in most cycles, while the estimator is required to
take only one every other cycle. In steady state the FIFO is therefore close to
full. A stall longer than the FIFO can cover stops the drain, and the pixel
input is throttled only when the backlog reaches the ring hold-off of section
5.6.

The depth must cover the drain's credit loop. A read takes a credit when it is
sent, and the credit comes back when the estimator takes the word. The loop is
counted in the table below from the RTL, with the cycles of section 3.2 and a
FIFO that was empty.

=====  =============================================  ========================
Cycle  Step                                           Loaded at the end
=====  =============================================  ========================
c1     read decided against the lanes, credit taken   ``u_drain.credits``,
                                                      read request register
c2     read request drives the bank                   macro access
c3     macro word into the bank slice's read          ``read_word`` of the bank
       register                                       slice
c4     return bus crossing                            ``u_fifo.return_word``
c5     FIFO takes the word, by the bypass to the      ``u_fifo.head_word``
       head register
c6     word on ``cgm_data``, the estimator takes it   ``u_drain.credits``,
                                                      credit back
c7     the credit can be taken by the next read
=====  =============================================  ========================

A credit is therefore held for six cycles at the least. The credit comes back
in the cycle of the transfer, because ``pop`` goes straight to the credit
counter. A registered credit return would make the loop seven cycles. To send
a read in every cycle the drain needs six credits, and at the estimator's
required rate of a word every other cycle it needs three. The drain holds
FIFO_DEPTH credits, so any depth from 8 to 24 covers the loop, with a
registered return as well. The credits beyond the loop keep the output at its
rate while the drain waits for the lanes.

A longer stall is absorbed by the ring. At a word every other cycle, each two
cycles of stall leave one word of backlog. At step 1 the backlog may grow by
30 positions, which is 3840 words plus the FIFO contents, before a frame waits
at the hold-off. A single stall of about 7700 cycles, about 30 frames, is
therefore absorbed without throttling the pixel input. The backlog then shrinks
by 130 - 128 s words per frame while the estimator takes a word every other
cycle, and faster when it takes more.

==========
6 Memories
==========

6.1 Macros and enables
----------------------

The 16 macros are RM_IHPSG13_1P_512x64_c2_bm_bist, each behind ``lsa_sram``.
A macro is enabled only in a cycle in which it is read or written, with the
pins tied as the table below gives.

=========================  ===================================================
Pin                        Connection
=========================  ===================================================
``A_MEN``                  ``A_REN | A_WEN``
``A_BIST_MEN``             ``A_BIST_REN | A_BIST_WEN``
``A_BM``, ``A_BIST_BM``    all ones
``A_DLY``                  1
``A_CLK``, ``A_BIST_CLK``  one gated clock from the macro's own
                           ``lsa_clkgate``
=========================  ===================================================

The gate of each macro is fed from ``clk_core`` directly, on the early branch
of section 6.2. Its enable is ``A_MEN | A_BIST_MEN`` of the cycle before the
edge at which the macro is accessed, driven by the bank slice's request
register.

6.2 Early macro clock
---------------------

The macro's read access is long, and its data inputs need about 1.05 ns of hold
at the slow corner (Liberty of the kit, ``A_DIN`` and ``A_BM`` at the sharpest
edges). The macros' clock pins are therefore on a branch of the tree that
arrives about 1.0 ns ahead of the registers. The read register of each bank
slice is placed at the macro's pins. About 0.8 ns is the least offset at which
hold at the macro inputs closes at the slow corner without hold buffers. There
the offset, the launching register's clock-to-output delay of about 0.24 ns
and the bank select together just cover the worst hold and the 50 ps
uncertainty.

The offset is cell and wire delay, so it shrinks to about 0.45 of its slow
figure at the fast corner. There the macro inputs need only 0.41 ns of hold
and the read takes 2.37 ns. The 0.8 ns floor therefore applies at the slow
corner only. The floor at the fast corner is the macros' own largest input
hold time at that corner, and sign-off timing judges the hold paths
themselves. At 0.45 of the slow figure this floor is met from a slow offset of
about 0.92 ns, which the target of 1.0 ns covers.

The offset of a macro clock pin is the mean late clock arrival at the
``clk_core`` registers less the late arrival at that pin. It is measured on the
routed layout at each corner with that corner's own extracted parasitics, as
sign-off timing uses them. The bars are given in the table below.

======  ===================  =================================================
Corner  Mean offset          Least offset
======  ===================  =================================================
slow    1.0 ns +- 0.25 ns    0.8 ns
fast    not bounded          largest input hold time of the macro's fast view
                             (1.32 V, -55 C), read at the clock slew measured
                             at the macro clock pins and at the sharpest data
                             edge, 0.41 ns at the sharpest clock edge
======  ===================  =================================================

6.3 Read and request path budgets
---------------------------------

The read path runs from the macro's clock edge to the bank slice's read
register one clock period later. Its budget at the slow corner is derived in
the table below, with the access time read from the kit's Liberty at a light
load (6.42 ns to 6.73 ns over the table).

==========================================  ========
Item                                        ns
==========================================  ========
clock period                                8.547
early macro clock                           +1.000
setup uncertainty, 3% of the period         -0.256
read register setup                         -0.20
time available at the read register         9.091
macro access, ``A_CLK`` to ``A_DOUT``       6.45
5% OCV on the access                        0.32
margin for the wire and clock skew          2.32
==========================================  ========

Without the early clock the margin would be 1.32 ns. The early clock costs the
same 1.0 ns on the request side. The request register launches at the register
clock, and the macro samples its inputs one period later on the early clock,
with a setup of up to 0.85 ns on ``A_MEN``. The request path (register clock to
output, request bus, bank select) therefore has 8.547 - 1.0 - 0.256 - 0.85 =
6.44 ns. The gate enable of section 6.1 has the same budget less the gate's
setup.

6.4 Clear after reset
---------------------

After the synchronised ``rst_core_n`` is released, ``lsa_mbist`` writes zero
through the BIST ports to all 512 addresses of all 16 macros at once, which
takes 512 cycles and a few cycles of overhead. ``STATUS.READY`` is 0, and
``pix_ready`` and ``disp_ready`` stay low, until the clear has finished.

6.5 Memory BIST
---------------

A BIST command (``CMD.BIST_START``) is carried out only while the block is
quiet, that is between frames with the pixel port closed and empty, both lanes
retired, no flush pending or running, the drain idle (``dp`` equal to
``limit`` and nothing in flight) and the FIFO empty. While the command is
pending, new frames wait and a frame in flight completes. ``disp_ready`` stays
open while the command waits, because a first beat that has already been taken
can still need its word, and a word taken then is held through the run. A BIST
command that reaches the core while another is pending or running is ignored.
The March C- test runs
on all 16 macros in parallel through their BIST ports, with the elements given
below.

=======  ==============  =====================================================
Element  Address order   Operations
=======  ==============  =====================================================
1        up              write 0
2        up              read 0, write 1
3        up              read 1, write 0
4        down            read 0, write 1
5        down            read 1, write 0
6        up              read 0
=======  ==============  =====================================================

This is ten operations on each of 512 addresses, 5120 cycles, with data words
of all zeros or all ones. Each bank slice compares its read word and sets its
own fail bit. No macro is enabled in the cycle before or after ``A_BIST_EN``
changes. ``pix_ready`` and ``disp_ready`` are low for the whole run. The test
ends with a read of zeros, so the ring is clear afterwards. The core then enters
the new scan state, and a displacement word held before the run is kept.

==============================
7 Clocks, crossings and resets
==============================

7.1 Clocks
----------

``clk_core`` runs at 117 MHz (8.547 ns). ``hclk`` runs at 50 MHz (20 ns) and is
asynchronous to ``clk_core``. The ``hclk`` domain is clocked through
``u_hclk_mux`` (``lsa_clkmux``), which selects ``clk_core`` when ``test_mode``
is 1. The ``clk_core`` tree has the root-level unit gates and the shallow
branch of section 9, and the early macro branch of section 6.2.

7.2 Crossings
-------------

Words cross between the clocks in ``lsa_cdc``, a held word with a toggle
handshake. The source loads the held word and toggles its request. The
destination synchronises the request in two stages (``lsa_sync``), loads the
word on a change, pulses its valid and returns the toggle as acknowledge. The
source synchronises the acknowledge and is then free to send again. The held
word does not change while a transfer is in progress, so the destination loads
a stable word. The two crossings are given in the table below.

=======  ===============  =====  ================================================
Name     Direction        Bits   Content and sending rule
=======  ===============  =====  ================================================
cfg      ``hclk`` to      4      ``enable``, ``flush``, ``bist_start``,
         ``clk_core``            ``clear_counts``. Sent when the last status
                                 showed the core ready and a CTRL or CMD write
                                 has happened since the last send, and sent
                                 again when the core has just become ready. The
                                 core acts on each command bit that is set in a
                                 received word, once.
sts      ``clk_core`` to  96     ``ready``, ``frame_active``, ``flush_busy``,
         ``hclk``                ``saturated``, ``bist_busy``, ``bist_seq``,
                                 ``bist_done``, ``bist_pass``,
                                 ``bist_fail[15:0]``, ``frames[15:0]``,
                                 ``step_errors[15:0]``, ``malformed[15:0]``,
                                 ``position[23:0]``. Sent whenever the source
                                 is free.
=======  ===============  =====  ================================================

The core toggles ``bist_seq`` each time it accepts a BIST command. The ``hclk``
side keeps the value it expects and aligns it to the core's value whenever no
command is pending, and it derives the BIST state of the LSA interface
specification, section 3.3, from it.

7.3 Reset structure
-------------------

Each domain has its own active-low reset, asserted asynchronously. Every flop
with a reset is cleared asynchronously. The data registers of the pipeline,
the request words, the FIFO entries, the input and word registers and the
pass-through data have no reset, because a valid bit guards each of them. The
reset nets are given in the table below.

===================  ============  =====================  ===================
Net                  Clock         Source                 Resets
===================  ============  =====================  ===================
``rst_core_sync_n``  ``clk_core``  ``u_rst_core`` from    the release
                                   ``rst_core_n``         registers of the 25
                                                          regions and
                                                          ``u_rst_crossing``
``rst_xcore_n``      ``clk_core``  ``u_rst_xcore``,       ``u_rst_crossing``
                                   ``hresetn``
                                   synchronised, cleared
                                   by ``rst_core_n``
``rst_crossing_n``   ``clk_core``  ``u_rst_crossing``,    core ends of both
                                   cleared by             crossings
                                   ``rst_xcore_n &
                                   rst_core_sync_n``
``hresetn``          ``hclk``      port, no synchroniser  the register file
``rst_xhclk_n``      ``hclk``      ``hresetn`` and        ``hclk`` ends of
                                   ``u_rst_xhclk``,       both crossings, the
                                   ``rst_core_n``         core ready flag,
                                   synchronised, cleared  the status shadow
                                   by ``hresetn``
===================  ============  =====================  ===================

``u_rst_core`` is a two-stage reset synchroniser (``lsa_rstsync``).
``u_rst_xcore`` and ``u_rst_xhclk`` are two-stage synchronisers (``lsa_sync``)
that sample the other domain's reset on the clock of the crossing ends. All
three are bypassed when ``test_mode`` is 1. ``hresetn`` is released synchronously to
``hclk`` by the chip, as AHB requires, and its release is timed as recovery and
removal against ``hclk``. An AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises is therefore served.

The core reset is released by region. ``rst_core_sync_n`` drives one release
register (``lsa_rstrelease``) for each of the 25 regions in the table below,
and each release register resets only the flops of its own region. The split
keeps each recovery and removal path inside one region, where a single net from
``u_rst_core`` would cross the whole outline. Each pass-through stage has its
own register at its edge of the outline.

===================================  ==========================================
Release register                     Region
===================================  ==========================================
``g_bank_reset[b].u_rst_bank`` (16)  bank slice b
``u_rst_pixin``                      pixel input
``u_rst_lane0``, ``u_rst_lane1``     accumulate lanes 0 and 1
``u_rst_drain``                      drain
``u_rst_fifo``                       output FIFO
``u_rst_disp``                       displacement unit and frame control, with
                                     the unit enable registers
``u_rst_mbist``                      memory BIST
``u_rst_raw_in``                     valid flop of the first pass-through
                                     stage, at the west edge
``u_rst_raw_out``                    valid flop of the second pass-through
                                     stage, at the east edge
===================================  ==========================================

The core ends of the crossings have a release register of their own,
``u_rst_crossing``, which is cleared by either reset. It is gated by
``rst_core_sync_n`` as well as by ``rst_xcore_n``, so after a core reset the
crossing ends never leave reset ahead of the regions. They leave it with the
regions, or one edge later if ``u_rst_xcore`` resolves the release of
``rst_core_n`` one edge after ``u_rst_core``. The release registers are cleared
asynchronously by their inputs and are bypassed when ``test_mode`` is 1. Three
assertions in ``lsa`` check the release. ``region_release`` requires all
regions to enter and leave reset on the same edge, ``crossing_behind`` requires
the crossing ends not to leave reset ahead of the regions, and
``crossing_release`` requires them to be out of reset once the regions are
released and ``rst_xcore_n`` has been high for two edges.

Every crossing end is reset by both resets, so a reset of either domain
restarts both ends of every handshake. The end's own reset clears it at once,
together with the flops of its domain that read it. The other domain's reset
reaches it only through ``u_rst_xcore`` or ``u_rst_xhclk``, so it enters and
leaves reset just after an edge of its own clock, and no flop that reads the
end samples it while it is being cleared. The far end enters reset just after
the second edge of its clock after the assertion, or the third. A request
toggle that the near end's reset clears reaches the far end's valid at the
third edge at the earliest, and it is cleared within that cycle, so no false
word is taken. A word sent into the crossing in the two or three cycles before
the far end enters reset is lost with it. Requests on the ``hclk`` side stay
pending until ``rst_xhclk_n`` is released and the core reports ready.

7.4 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset, in the clear
or in a BIST run. The effect of each reset is given in the table below.

=====================  ========================================================
Reset                  Effect
=====================  ========================================================
``rst_core_n`` alone   Every ``clk_core`` flop with a reset and both crossing
                       ends are reset. The clear runs again, and the ring, the
                       FIFO and the status counters restart from zero. CTRL
                       keeps its value on the ``hclk`` side and is sent again
                       when the core reports ready. A BIST that was pending or
                       running reads as aborted and is not run after the
                       reset. The pass-through loses beats as the next table
                       gives.
``hresetn`` alone      The register file (``CTRL.ENABLE`` = 0) and both
                       crossing ends are reset. The core keeps its frame state
                       and its correlograms. It receives CTRL again, with
                       ENABLE = 0, once the ``hclk`` end is released, and
                       closes its input ports at the next frame boundary.
                       Commands pending before the reset are lost. The
                       pass-through is not touched.
both                   Everything is reset, and the core runs the clear.
=====================  ========================================================

A core reset in mid-traffic acts on the raw stream as the table below gives.
Edges are ``clk_core`` rising edges counted from the rise of ``rst_core_n``,
and a beat is named by the edge at which the first stage samples it.

============================  =================================================
Time                          Raw stream
============================  =================================================
assertion                     Both valid flops are cleared at once, so
                              ``raw_out_valid`` falls within the cycle. The
                              beats in the two stages, at most two, are lost.
reset low                     No beat passes, and ``raw_out_valid`` stays low.
edges 1 to 3                  Beats are lost, because the valid flops leave
                              reset only after edge 3.
edge 4                        The beat passes if the synchroniser resolved at
                              edge 1, and it is lost if the release came one
                              edge later.
edge 5 and later              Each beat passes, two edges later.
throughout                    The data flops have no reset, so
                              ``raw_out_data`` follows ``raw_in_data`` two
                              edges behind, also while ``raw_out_valid`` is low.
============================  =================================================

These losses are derived from the RTL. The resets run of the testbench checks
them with a beat offered in every cycle across two core resets at the minimum
length. Beats taken up to edge 3 must not come out, beats from edge 5 on must
come out two edges later, and ``raw_out_valid`` must stay low in reset. The
beat of edge 4 is left free, and ``raw_out_data`` is not checked in reset.

7.5 Minimum reset length
------------------------

Each reset, alone or together with the other, must stay low for at least two
``hclk`` cycles and four ``clk_core`` cycles, with both clocks running. At the
nominal clocks this is 40 ns, because four ``clk_core`` cycles take 34.2 ns.
The length is unchanged by the release registers. Every flop of a domain with
a reset, the synchroniser stages and the release registers included, is
cleared asynchronously when its own reset is asserted, so flops behind a closed
gate are cleared as well. The crossing ends take the other domain's reset from
a synchroniser on their own clock, which needs two edges of that clock with the
reset low, so the length counts both clocks. The testbench applies each reset
at this length.

After ``rst_core_n`` rises, ``rst_core_sync_n`` rises at the second
``clk_core`` edge, and all regions leave reset at the third. If the rise falls
close to an edge, the first synchroniser stage can resolve one edge later, and
all of them then leave reset together at the fourth edge. The core ends of the
crossings leave reset with the regions, or one edge later (section 7.3). After
``hresetn`` alone the core ends leave reset at the third
``clk_core`` edge after ``hresetn`` rises, or the fourth. The ``hclk`` ends
leave reset at the second ``hclk`` edge after both resets are high, or the
third.

=======
8 Modes
=======

Every mode is timed for setup and hold at the slow corner (1.08 V, 125 C) and
at the fast corner (1.32 V), with 5% OCV. Setup uncertainty is 3% of the period
and hold uncertainty is 50 ps. The three modes are given in the table below.

=======  ==========  =====================  =============  ======================
Mode     clk_core    hclk domain            ``test_mode``  Other case analysis
=======  ==========  =====================  =============  ======================
func     8.547 ns    ``hclk``, 20 ns        0              ``scan_en`` = 0
shift    40 ns       ``clk_core`` through   1              ``scan_en`` left free
                     ``u_hclk_mux``
mbist    8.547 ns    ``hclk``, 20 ns        0              ``scan_en`` = 0,
                                                           ``A_BIST_EN`` of every
                                                           macro held at 1
=======  ==========  =====================  =============  ======================

In the shift mode ``scan_en`` is left free apart from its tester budget (LSA
interface specification, section 1.1), so the 40 ns clock times the capture
paths as well as the shift paths. In test mode both domains run on
``clk_core``, and the paths between them, the crossings included, are then
timed for setup and hold at both corners.

==============
9 Clock gating
==============

9.1 Gate levels
---------------

At least 90% of the flops outside ``lsa_raw`` are behind clock gates, with gates
at unit level and at stage level. Every gate is an ``sg13g2_slgcp_1`` behind
``lsa_clkgate``, with its test enable on ``scan_en``, which is constant in the
functional and BIST modes. The levels are given in the table below.

===========  ==================================================================
Level        Gates
===========  ==================================================================
unit         near the root of ``clk_core``: pixel pipeline with weighting and
             lanes, displacement unit, drain with FIFO, bank slices, BIST
stage        below the unit gates: each pipeline register by its valid, each
             FIFO entry by its write, each bank read register by its capture
shallow      the pixel input register, the port's beat counter and the
             displacement word register, each behind its own stage gate fed
             from ``clk_core`` directly and below no unit gate
macro        each macro's clock, by its access (section 6.1)
``hclk``     the register file, by its write strobes
ungated      the flops of section 9.4, and ``lsa_raw``
===========  ==================================================================

9.2 Unit enables
----------------

Each unit gate takes its enable from a register in ``lsa_disp`` that is loaded
one cycle ahead, because the unit gates sit near the root and see the clock
early. The enable registers are ordinary flops at the leaves of the tree. A
unit gate opens on work that has arrived for its unit, never on a port merely
being ready. The registers and what sets them are given in the table below.

================  ================================  ===========================
Register          Gate and what it clocks           Set for
================  ================================  ===========================
``pipe_enable``   ``u_pipe_gate``: frame state,     a beat accepted at the port
                  marker check and beat register    in this cycle, a beat in
                  of the pixel input, weighting,    the input register, a frame
                  both lanes                        in progress, a beat in c1,
                                                    a lane not retired
``disp_enable``   ``u_disp_gate``: frame position,  the terms of
                  drain limit, counters             ``pipe_enable``, a counter
                                                    clear or a flush pending
``drain_enable``  ``u_drain_gate``: drain and       the drain not idle, the
                  output FIFO                       FIFO not empty, the terms
                                                    of ``pipe_enable`` in the
                                                    new scan state
``bank_enable``   ``u_bank_gate``: request select   the terms of the pipeline,
                  and read registers of the 16      drain and BIST enables
                  bank slices
``bist_enable``   ``u_unit_gate`` of ``lsa_mbist``  the clear after reset, a
                                                    BIST pending, running or
                                                    busy
================  ================================  ===========================

The accepted beat (``pix_valid & pix_ready``) is the only port term. It ends at
the D inputs of the pipeline, displacement, drain and bank enable registers,
and its path from the west pins has 8.547 - 3.4 - 0.256 = 4.89 ns. The
pipeline's gate therefore passes the edge after the one that takes a beat, at
which the beat leaves the input register, and no beat waits for the gate.
Back-to-back frames keep the gates open, and the sustained frame time is
unchanged. The pipeline's gate closes once the frame has ended, the lanes have
retired and the input register is empty. Reset sets all five enable registers, so
the unit gates are open in reset.

9.3 Ports and gate enables
--------------------------

No input port reaches the functional enable of a clock gate on ``clk_core``.
A gate's enable latch samples its enable at the gate's own clock pin, which the
tree reaches ahead of the registers behind the gate, by 1.04 ns at the slow
corner for the FIFO head gate on the tree of the last pass. The sign-off clock
check holds the registers on a port path within 0.5 ns of the mean clock
arrival at the port registers, and such a latch would miss that bar. Each gate
next to a port is therefore enabled by a register, and its registers take a
bubble or keep their value when nothing arrives, as the table below gives.

========================  ==============  =====================================
Gate                      Enable          Registers, a cycle with no arrival
========================  ==============  =====================================
``u_pixin.u_input_gate``  ``pix_ready``   input register, 22 flops. A cycle
                                          without a beat loads a bubble, and
                                          ``input_valid`` stays 0.
                                          ``pix_ready`` is low while a beat
                                          must be kept.
``u_pixin.u_port_gate``   ``pix_ready``   beat counter ``port_left``, 8 flops.
                                          It changes only on a transfer and
                                          keeps its count otherwise.
``u_disp.u_word_gate``    ``disp_ready``  displacement word, 32 flops. A cycle
                                          without a word loads the bus, and
                                          ``held`` stays 0. ``disp_ready`` is
                                          low while a word is held.
``u_fifo.u_head_gate``    a bypass or a   head register, 65 flops. A hold
                          stored entry    multiplexer keeps its word until the
                                          estimator takes it.
========================  ==============  =====================================

The handshake state is on ``clk_core`` without a gate: ``pix_ready``,
``input_valid``, ``open_between`` and ``sof_wait`` in ``lsa_pixin``, and
``disp_ready`` and ``held`` in ``lsa_disp``. The marker check, with the frame
state and the row and beat counters, runs on the pipeline's clock. That clock
runs in every cycle with a beat in the input register (assertion
``head_clocked``), so each beat is checked. ``cgm_ready`` reaches only flops
of the FIFO and the drain's credit counter, on the drain's clock, which runs
while the FIFO holds a word. An input port may reach the D input of a flop,
because the flops are placed at the leaves of the tree.

On ``hclk`` one gate does not follow the rule. ``u_ahb.u_read_gate``, which
clocks ``ahb_hrdata``, takes its enable from the address phase at the ports
(``ahb_hsel``, ``ahb_hready``, ``ahb_htrans`` and ``ahb_hwrite``). It has the
9 ns input budget of a 20 ns period, and sign-off timing judges it.

9.4 Ungated flops and idle
--------------------------

The flops on ``clk_core`` outside ``lsa_raw`` that no gate switches are given
in the table below, 63 in all.

=====================  =============================================  =====
Group                  Flops                                          Count
=====================  =============================================  =====
reset synchronisers    ``u_rst_core`` and ``u_rst_xcore``, two        4
                       stages each
release registers      the 25 regions of section 7.3 and              26
                       ``u_rst_crossing``
crossing ends          ``u_cfg_cdc`` destination: request             8
                       synchroniser (2), ``dst_request_seen``,
                       ``dst_valid``. ``u_sts_cdc`` source:
                       ``src_live``, ``src_request``, acknowledge
                       synchroniser (2).
pixel port             ``pix_ready``, ``input_valid``,                4
                       ``open_between``, ``sof_wait``
frame control          ``ready``, ``clear_seen``, ``held``,           16
                       ``disp_ready``, ``enable_config``,
                       ``enable_applied``, ``flush_pending``,
                       ``flush_busy``, ``new_scan``, ``framed``,
                       ``bist_pending``, ``bist_running``,
                       ``bist_start``, ``bist_seq``, ``bist_done``,
                       ``clear_pending``
unit enable registers  ``pipe_enable``, ``disp_enable``,              5
                       ``drain_enable``, ``bank_enable``,
                       ``bist_enable``
total                                                                 63
=====================  =============================================  =====

On ``hclk`` the two write strobes, ``u_rst_xhclk`` and the ``hclk`` ends of
both crossings, 12 flops, are ungated. These 75 flops are under 2% of the
about 4,000 flops outside ``lsa_raw`` (4,003 in run ``route_third``), so about
98% are gated.

In idle, with no word held, ``disp_ready`` is high and ``u_disp.u_word_gate``
passes each edge, so the 32 word flops are clocked throughout idle. In an
empty slot of the partial run the next frame's word is normally held.
``pix_ready`` is then high, because a frame can start, and
``u_pixin.u_input_gate`` and ``u_pixin.u_port_gate`` pass each edge, which
clocks 30 flops. Both follow from section 9.3, because a beat or a word can
arrive in any of those cycles and the gates may not look at the valid inputs.
All unit gates are closed in idle. In an empty slot the pipeline and
displacement gates are closed, and the drain and bank gates are open only while
the drain still sends the positions that the frame before completed.

=======
10 Scan
=======

The flow replaces the flops by scan flops and stitches eight chains by
location, with lengths that differ by at most one flop. No chain ends on the
first stage of a synchroniser. The chains shift at 25 MHz from ``scan_in[7:0]``
to ``scan_out[7:0]`` on the south edge. In the RTL ``scan_in`` is unused and
``scan_out`` is tied low. When ``test_mode`` is 1 the ``hclk`` domain runs on
``clk_core`` and the reset synchronisers and release registers are bypassed, so
every flop shifts on one clock. At about 3,400 flops (the plan's estimate) a
chain holds about 425 flops, and one load takes about 17 us.

============
11 Registers
============

The register file is on ``hclk`` and holds control, status, error and frame
counters, the BIST command and the 16 BIST fail bits. Its map, fields, reset
values and latency rules are given in the LSA interface specification,
section 3.

=================
12 Size parameter
=================

The output FIFO depth, FIFO_DEPTH, is the size parameter. The range of 8 to 24
entries is accepted, and the value is the one that comes nearest the planned
30,000 cells. Every value in the range covers the drain's credit loop of
section 5.10. The first synthesis was made at the planned 16 entries, and the
counts of the later syntheses at 24 entries are given with it in the table
below.

=================================================  ============  ============
Synthesis                                          Cells         Without
                                                                 buffers and
                                                                 ties
=================================================  ============  ============
first synthesis, FIFO_DEPTH 16                     20,271        17,776
FIFO_DEPTH 24, RTL ``c5617da``                     21,803        19,247
FIFO_DEPTH 24, frozen RTL, sign-off size check     28,847        26,388
of run ``route_third``
planned size                                       30,000
=================================================  ============  ============

Every depth from 8 to 24 stays below the planned 30,000 cells, so the largest
depth comes nearest. FIFO_DEPTH is therefore set to 24.

The sign-off size check counts 28,847 synthesised cells at FIFO_DEPTH 24
against the planned 30,000, and it judges the 26,388 cells without buffers and
ties. The locked ``cells`` limit of 60,000 is a ceiling of twice the planned
size, not the planned size itself, and the size check holds the design to 1.5
times that limit, which is 90,000 cells. The design is well within it.

============
13 Floorplan
============

13.1 Outline
------------

Utilisation is the area of the standard cells and macros over the core area,
measured on the synthesised netlist at the floorplan. The outline is a
rectangle with an east-west side 1.2 times its north-south side, sized for 50%
utilisation, and it is fixed at RTL freeze. The derivation in the table below
uses the plan's estimate of the cell area.

===============================  =============================================
Item                             Value
===============================  =============================================
standard cells                   0.45 mm2 (the plan's estimate)
macros, 16 x 784.48 x 191.34 um  2.40 mm2
core area at 50%                 5.70 mm2
north-south, sqrt(5.70 / 1.2)    about 2180 um
east-west, 1.2 x 2180 um         about 2616 um
===============================  =============================================

The flow sizes the outline from the synthesised netlist by the same rule. The
outlines measured with the first synthesis at FIFO_DEPTH 16 and with the
current RTL at FIFO_DEPTH 24 (spine return combiners kept as modules, section
13.2) are given in the table below. The coordinates elsewhere in this section
use the derived outline above, and the LSA integration notes use the outline
frozen at RTL freeze (section 15).

=================================  ========================  ========================
Item                               FIFO_DEPTH 16             FIFO_DEPTH 24, current
=================================  ========================  ========================
standard cells, without buffers    310,368 um2               377,607 um2
macros                             2,401,638 um2             2,401,638 um2
core                               2556.48 um x 2124.36 um   2588.16 um x 2150.82 um
die                                2576.64 um x 2147.04 um   2608.32 um x 2173.50 um
utilisation at the floorplan       49.94%                    49.93%
=================================  ========================  ========================

Each spine's read-return combiner is one module that synthesis keeps
(``lsa_spine``). Without that, flat synthesis merged the three combiners with
the gating in the bank slices, single read bits crossed the macro rows, and a
trial global route overflowed 66,989 times. With it the same trial gave 6.

The request select of each bank slice is kept in the same way
(``lsa_bank_select``), so that synthesis cannot share one bank's decode with
another's and place it in spine C. Each bank slice is held in a fence 30 um
deep along its macro's pin edge, with the 10 um halo between them. Only the
slice's cells may stand in the fence, and it holds about 8,800 um2 of cells in
23,500 um2 (37%). At global placement 607 nets cross the rows R2 and R3 and 595
cross R4 and R5, against 779 and 651 without the fences.

Each bank broadcast net (requests, write words and the BIST bus) reaches the
five bank slices of an outer spine through one repeater at the mouth of a
corridor, and the nets take the west and east corridors in turn. After the
placement's repair 651 nets cross R2 and R3 and 601 cross R4 and R5, where the
Steiner trees alone crossed about three times for each bus bit.

13.2 Macro rows and spines
--------------------------

The macros lie in six rows, and each row's pin edge faces one of three
horizontal logic spines that run the full width. The stack from north to south
is given in the table below, with the y coordinates of the plan's outline.

=======  ===========  =============  =================  ======================
Item     Orientation  Macros         y (um)             Faces
=======  ===========  =============  =================  ======================
R1       R0           2              1988.66 - 2180.00  spine N
spine N                              1651.34 - 1988.66
R2       MX           3              1460.00 - 1651.34  spine N
R3       R0           3              1258.66 - 1450.00  spine C
spine C                              921.34 - 1258.66
R4       MX           3              730.00 - 921.34    spine C
R5       R0           3              528.66 - 720.00    spine S
spine S                              191.34 - 528.66
R6       MX           2              0.00 - 191.34      spine S
=======  ===========  =============  =================  ======================

In R0 the pins are on the lower edge and in MX on the upper edge. R2 and R3,
and R4 and R5, stand back to back 10 um apart. Spine N serves five macros,
spine C six and spine S five. The spine height follows from the outline:
(2180 - 6 x 191.34 - 2 x 10) / 3 = 337.3 um.

13.3 Corridors
--------------

Rows R2 to R5 hold three macros each, flush with the west and east core edges
and one in the middle. This leaves two vertical corridors of
(2616 - 3 x 784.48) / 2 = 131.3 um, at x = 784.5 um to 915.8 um and x = 1700.2
um to 1831.5 um. Rows R1 and R6 hold a macro at each end, and the gap of
2616 - 2 x 784.48 = 1047 um between them is the north corridor and the south
corridor.

Every signal between an outer spine and spine C passes through the two
vertical corridors of the rows between them. Metal2 and Metal4 run vertically
at 0.42 um pitch, which gives about 312 tracks each in a 131 um corridor. After
derating for the grid, vias and local wiring, about 330 tracks of a corridor are
usable for through signals (LSA architecture: design review, round 1, finding
R10). The demand between one outer spine and spine C is estimated in the table
below from the bus widths (the plan's estimate, replaced by the global route of
the first full pass).

=====================================================  =======
Bus                                                    Signals
=====================================================  =======
lane read requests, 2 x (bank, address, valid)         28
lane write requests, 2 x (bank, address, valid, word)  156
drain read and clear requests                          28
BIST bus                                               about 15
return buses, 3 x 64                                   192
total for one outer spine                              about 420
=====================================================  =======

This is about 210 signals in each corridor. The corridors towards spine N also
carry the status and configuration crossings and the displacement outputs,
about 160 signals more, which gives about 290 of the 330 tracks. The corridors
between spine N and spine C are therefore the tighter pair, and the corridor
congestion map of the first full pass decides them.

13.4 Unit placement and pins
----------------------------

The data flows from west to east through spine C. The placement of each unit
and the edge of each interface are given in the table below.

=====================================  =========================================
Item                                   Place
=====================================  =========================================
pixel input, weighting                 west end of spine C
lanes, crossbar control, BIST          centre of spine C
drain, FIFO                            east end of spine C
bank slices                            along their macros' pin edges
AHB slave, displacement unit           north corridor, under their pins
pass-through                           spine S, first stage at the west edge,
                                       second stage at the east edge
pins: clocks, resets, AHB,             north edge
displacement
pins: pixels, pass-through in          west edge
pins: correlograms, pass-through out   east edge
pins: test                             south edge, in the south corridor
=====================================  =========================================

13.5 Layers and power grid
--------------------------

Metal1 to Metal4 are blocked over the macros. Signals may use Metal1 to
TopMetal1, and TopMetal2 is never drawn because it belongs to the chip. Each
rail has five TopMetal1 block pins, three on the north edge and two on the
south edge, at the positions given below for the plan's outline.

=====  ===============  ===============
Edge   Fraction         x (um)
=====  ===============  ===============
north  1/6, 1/2, 5/6    436, 1308, 2180
south  1/4, 3/4         654, 1962
=====  ===============  ===============

The grid has Metal1 rails, Metal5 horizontal straps that also cross the
macros' Metal4 supply pins, and TopMetal1 vertical straps from the north pins
to the south pins. The static drop stays within 2% per rail at 1.25 times the
full-load power. The drop is linear in the current, so the bar is 2 / 1.25 =
1.6% at the power of the sustained run, which is the run that is analysed.

=========================
14 Verification and power
=========================

14.1 Reference model and testbench
----------------------------------

A Python reference model takes the testbench's stimulus and gives the output
words. The self-checking testbench compares the correlogram words with the
model and has a watchdog. Its runs are given in the table below, at most 12 and
under 40 s together.

============  ================================================================
Run           Content
============  ================================================================
workload      sustained run: step of one row per frame, estimator taking a word
              every other cycle, a pass-through beat with every pixel beat.
              Prints ``FIGURE frame_cycles N`` with the longest frame, counted
              in ``clk_core`` cycles between the accepted first beats of
              consecutive frames, which must be at most 260.
idle          clocks running, no frames, pass-through quiet
partial       the sustained run's frames with their pass-through beats in every
              other 260-cycle slot, the slots between them empty
stalls        estimator stalls of several lengths, with no word lost and the
              output order kept
step2         a step of two rows per frame, which reaches the ring throttle
resets        each reset alone in mid-traffic and both together, at the minimum
              length, from a random start state, with an access in the first
              cycle after each reset, and a pass-through beat in every cycle
              across two core resets
resetsweep    each reset alone and both together in each cycle of a crossing
              transfer
registers     AHB access to every register, byte lanes, unmapped addresses,
              merged commands
bist          BIST requested in mid-frame, waiting for quiet, a held word kept
flush         flush and restart, flush against a frame in flight, a held word
              kept, FLUSH and BIST_START in one write
wrap          a scan that starts at D = 0xFFFFF0 and crosses the wrap, larger
              steps across it, and an idle spell of 600 cycles before frame
              12, after which the first beat must be taken when offered and
              the next two frames must take 256 cycles each
malformed     cut rows, early ``pix_sof``, stray beats and step errors
============  ================================================================

14.2 Model checking
-------------------

The crossbar messages and the lane and drain pipeline are checked in two
Murphi models. ``make model`` runs both with rumur, outside CI, with a time-out
of five minutes each and four threads unless ``MODEL_THREADS`` is set. The
results in the table below are from a run on one thread (``MODEL_THREADS=1``).
The search takes a quarter to a third of each time, and rumur's liveness pass
the rest.

============  =========================================  =========  =====  ========
Model         Content                                    States     Time   Result
============  =========================================  =========  =====  ========
``lsa_xbar``  requests, bank service and read returns    596,673    59 s   no error
              of the lanes and the drain, cut frames
``lsa_pipe``  the lanes and the drain cycle by cycle,    1,698,738  181 s  no error
              with the forwarding, the FIFO and the
              frame control
============  =========================================  =========  =====  ========

Both models are reduced to the smallest size at which requests collide: four
slots, two rows and two groups, so eight banks of two words, eight-beat frames
and four-word positions. The step limit and the hold-off are scaled to 1,
positions wrap at 8, and the FIFO holds two words, its head register included.
Within a frame ``pix_valid`` drops at most once in any 7 cycles.

The drain in both models follows sections 3.2 and 4.4 and ``lsa_drain`` and
``lsa_fifo`` cycle by cycle. A read is in the request register in c2, on the
macro output in c3, in the bank read register and on the drain's return bus in
c4, and in the drain's return register in c5, at the end of which the FIFO
takes it. The word goes straight to the head register only when the FIFO is
empty. The drain starts with FIFO_DEPTH credits, a read takes one, and the
credit comes back in the cycle in which the estimator takes a word. At most one
clear is pending, and ``dp`` advances in the cycle in which the last clear of
its position is sent. The drain counts as idle, which ends a flush and allows a
new scan, only once that clear has been written and no read is left in c2 to
c5.

Between them, the models check the following:

* no bank receives two requests in one cycle,
* every read returns to its own destination, and no bus carries two returns,
* no word is read or drained while a write to it is in flight,
* no lane touches a slot that the drain has not cleared,
* positions leave in order and once, and every drained word holds all of its
  pixel parts,
* the credits plus the reads in c2 to c5 plus the FIFO contents always equal
  the FIFO depth, and the FIFO never overflows,
* a new scan starts only with the drain idle,
* the pixel input is never held off with nothing left to drain, which is the
  deadlock that the hold-off could cause,
* from every state the drain can empty and a frame can be accumulated
  (liveness), and no state is stuck (rumur's deadlock check).

Both models leave out BIST, the resets, stray beats, the clock gates and the
wait of an early ``pix_sof`` in the input register. The pipeline model counts
the parts added to each word modulo 4 and leaves out pixel values, rounding,
saturation, malformed frames and the register crossings. The crossbar model
carries no word contents and leaves out the flush, but it includes cut frames.
Because the clock gates are left out, the models' drain can send its first read
in the cycle after ``limit`` moves away from ``dp``. In the RTL,
``drain_enable`` is registered, so after an idle spell the drain's gate opens
one cycle later and the first read follows one cycle later. That delay is not
covered by the models.

Each model was seen to fail on a copy with one rule broken, with the check
given in the table below.

============  ============================================  ========================
Model         Broken rule                                   Failed check
============  ============================================  ========================
``lsa_xbar``  the drain ignores the lanes' next requests    two requests to one bank
                                                            in one cycle
``lsa_xbar``  no wait for the lanes to retire after a cut   drain read ahead of a
              frame                                         write to the word
``lsa_xbar``  the drain's return register in c5 loses its   credits cover the reads
              valid                                         in flight and the FIFO
``lsa_pipe``  the drain ignores the lanes' next requests    two requests to one bank
                                                            in one cycle
``lsa_pipe``  no ring hold-off                              pixel part for a drained
                                                            word
``lsa_pipe``  the hold-off is applied to a rejected word    pixel input held off
                                                            with nothing left to
                                                            drain
``lsa_pipe``  the drain's return register in c5 loses its   credits cover the reads
              valid                                         in flight and the FIFO
``lsa_pipe``  the same, without the credit check            deadlock
``lsa_pipe``  one credit more than the FIFO has entries     output FIFO overflow
============  ============================================  ========================

The rules that the models settled are part of sections 4.4, 5.1 and 5.6. They
are the comparison with the lanes' next requests, the order of clear and read,
the end of a position, the FIFO credit, the read return, the loading of
``limit`` and the cases without hold-off. With the return register in c5, the
early advance of ``dp`` and the single pending clear, no counterexample was
found. The credit accounting of section 5.10, with the return register, is
therefore checked in the models at a depth of two words, and at full size by
the RTL assertions ``credit_bound`` and ``no_overflow`` in all testbench runs.

14.3 Power runs
---------------

Full load is the sustained run. Standard-cell power at idle must be at most 15%
of full load and at partial load at most 60%, measured on the routed netlist
with extracted parasitics and the activity of the idle and partial runs. The
enable check reads every macro's enables in all three runs and fails on any
cycle in which a macro is enabled but neither read nor written, on either port.

14.4 Project checks
-------------------

Besides the sign-off command, the project's own scripts check the following on
the final layout: a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the clock-gating
share, the utilisation as defined in section 13.1, the macro clock offset and
skew at both corners against the bars of section 6.2, and the absence of any
TopMetal2 shape.

=============
15 RTL freeze
=============

The RTL is frozen at the content of rtl/ in commit ``fc9dc90``, after the
first full pass reached a GDS and coverage passed (99.37% of lines and 97.16%
of branches). From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and the commit that makes it names that reason.

The outline is fixed with the RTL. It is derived in the table below from the
synthesised netlist of the frozen RTL by the rule of section 13.1, and the
flow sizes the floorplan from the fixed cell area rather than from the
netlist.

=============================================  ============================
Item                                           Value
=============================================  ============================
standard cells, without buffers and ties       389,006 um2 (26,388 cells)
macros, 16 x 784.48 x 191.34 um                2,401,638 um2
core area at 50%                               5.5813 mm2
core, rounded to rows and sites                2592.48 um x 2154.60 um
die, with 10.08 um and 11.34 um margins        2612.64 um x 2177.28 um
utilisation at the floorplan                   49.96%
=============================================  ============================

The die is 1.2000 times as wide as it is tall. The floorplan check compares
every placed database with these figures.
