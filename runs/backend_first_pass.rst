Back end, first attempt: stitch, clock tree and global route
============================================================

The back-end stages (flow/backend.mk) were run from the placement of 741605a
in a flow variant of their own. None of them reached detailed routing in this
attempt, and no GDS exists yet.

Scan stitching by location gave eight chains of 532 and 533 flops (4,261 in
all), none ending on a synchroniser's first stage. The scan shift simulation
(scripts/scan_shift.py) passed on the stitched database. The scan enable took
817 buffers to keep the fanout at 8.

The clock tree was built in two sessions: the register tree with the 16 macro
clock gates set aside, then the macro branch from a root buffer with five
delay buffers. With estimated parasitics the branch arrives 0.838 ns ahead of
the register mean at the slow corner and 0.374 ns at the fast corner
(scripts/clock_offset.py, after the macros were taken out of the register
list). The offset is cell delay, so it shrinks at the fast corner to about
0.45 times its slow figure.

.. code-block:: text

   clock_offset: PASS slow macro clock offset mean 0.838 ns, least 0.838 ns
   clock_offset: FAIL fast macro clock offset mean 0.374 ns, least 0.374 ns

After the tree and repair, setup at the slow corner missed on six endpoints,
all from the input cgm_ready to the GATE pins of the FIFO entries' clock gates,
whose clocks arrive 1.4 ns before the register mean:

=============================  ==========================
Figure                         after the tree and repair
=============================  ==========================
Setup WNS, slow (ns)           -0.479
Setup TNS, slow (ns)           -2.2
Hold WNS, slow / fast (ns)     +0.072 / +0.060
Hold buffers, func / shift     341 / 436
=============================  ==========================

The global route after the tree overflowed, where the trial at placement had
given 6. The tree, the hold buffers and the scan enable tree add cells along
the pin edge of row R3 in spine C:

==========================================  ===========  =========  ==========
Global route                                Metal4       TopMetal1  Total
==========================================  ===========  =========  ==========
adjustments of flow/fastroute.tcl           517          298        898
Metal4 and TopMetal1 at 0.05                267          103        421
==========================================  ===========  =========  ==========

Both routes were followed by the flow's power-recovery step, whose incremental
route stopped on GRT-0116, so no routed database was written. TopMetal1 is
limited by the supply straps (31% of its tracks derated at any adjustment).

Open for the next pass: the cgm_ready path into the FIFO clock gates (an RTL
change, so that no input port reaches a gate enable in its cycle), the
corridor congestion after the tree, a global route with no overflow, and the
fast-corner macro clock offset, where the physical requirement is hold at the
macro inputs.
