Second pass set-up: corridor crossings, fences and routing capacity
==================================================================

The first pass (backend_first_pass.rst) reached a GDS with detailed routing cut
off at 4,116 violations, most of them Metal4 and Metal5 shorts over the R3
macros. This record gives the trials that set up the second pass, each judged
at placement, at the clock tree or at global route on the first pass's
databases. The commits are 1723313 to ff869f1.

Crossings of the macro row pairs
--------------------------------

Every net whose pins lie both above and below a line through a back-to-back
row pair was counted, at y = 1400 um (R2 and R3, between spines N and C) and
y = 700 um (R4 and R5, between spines C and S). The plan's crossbar needs about
420 at each line: the request broadcast (212 wires) and the three combined
return buses (192), with the BIST bus and the crossing words.

On the first pass's tree database 194 of the 783 nets at the north line were
unnamed decode terms. Flat synthesis had shared them between banks and placed
them in spine C (the drain's bank decode, one gate driving the BIST enables of
four banks, the read owner terms). Each bank's request select became a kept
module, ``lsa_bank_select``. The count then hardly moved, because the bank
slices still lay up to 700 um from their macros. Global placement ignores a
region that has no group, so neither the bank regions nor the earlier spine
regions had ever acted. With a group, global placement treats a region as a
fence, so each bank slice now has an exclusive band 30 um deep at its macro's
pin edge, and the spine regions are gone.

The resizer's Steiner trees then took each broadcast net across a row pair
once for every column of banks. A repeater at a corridor mouth in each outer
spine (flow/broadcast.tcl, 454 repeaters on 227 nets) now carries each net
across once. The table gives the counts on placed databases, with the
placement's buffers.

=============================================  ==========  ==========
Placement                                      y = 1400    y = 700
=============================================  ==========  ==========
first pass (741605a)                           783         703
kept bank select, regions without effect       782         667
fences, no repeaters (3 threads)               995         894
fences and repeaters (3 threads)               662         601
=============================================  ==========  ==========

Timing-driven global placement stopped with RSZ-2008 (wire step options
empty) on a driver inside a fenced bank select, with the fences aligned to
rows and sites or not. It is off, and timing is repaired after detailed
placement. The trial with fences and repeaters placed at a setup WNS of
-0.049 ns at the slow corner (TNS -0.056 ns) and hold +0.078 ns at the fast
corner.

TopMetal1 capacity
------------------

The kit's TopMetal1 tracks have a pitch of 2.28 um, but a wire needs 3.28 um
(1.64 um width and spacing). Global routing counted every track and the
detailed router could use every second one. Over R2 and R3, where TopMetal1 is
the only vertical layer, the first pass's global route had three wires in
each 7.2 um cell where about one and a half fit. The spill became the Metal4
shorts on the macros' supply pins and the Metal5 shorts with the straps.

The table gives global routes of the first pass's tree database at 4 threads
with the capacity counted in three ways. Setup and hold are before repair.

===================================  =========  ===========  ============  ===========
Capacity                             Overflow   Wire (um)    Setup (ns)    Hold (ns)
===================================  =========  ===========  ============  ===========
tracks at 2.28 um (first pass)       59         5,764,831    -1.553        -1.063
TopMetal1 derated to 0.525           6,984      6,470,920    -4.410        -2.185
tracks at 3.28 um                    6,044      6,366,880    -3.259        -1.174
===================================  =========  ===========  ============  ===========

Counted honestly, the first pass overflows about 6,000 times, and its setup
at global route is close to the -3.95 ns that sign-off measured on its
routed layout. flow/tracks.tcl now makes TopMetal1 tracks at 3.28 um.

Repair at global route and antennas
-----------------------------------

The first pass ran no repair on global-route parasitics. flow/route_global.tcl
now runs repair_design, then setup and hold repair at both corners, each
followed by an incremental route, and removes rebuffer chains of four or
more. On the optimistic capacity, setup went from -1.553 ns to +0.032 ns in
about a minute. Inputs that miss hold by more than 0.3 ns are left out of hold
repair, because their cause is the clock tree. On the first pass these were
the pass-through inputs.

The macro's LEF carries antenna values on every pin, so check_antennas sees
the nets into and out of the macros. Antenna repair in a session of its own on
the written global route (flow/route_antennas.tcl) took 673 nets to 0 in about
a minute, with 490 jumpers and 449 diodes. It cost 0.12 ns of setup and
0.44 ns of hold on the congested route, and no later step repairs that yet.

Clock tree
----------

The tree builder splits the sinks into halves of equal count at every level,
wherever they lie. The 291 ungated clk_core registers sit in a few distant
groups, so one leaf net (clknet_4_6_1_clk_core_regs) served spine S and the
north corridor together, 1,849 um across. Before the tree, flow/cts_pre.tcl now
gives each group of registers more than 350 um from the others a tap of its
own. After it, flow/cts_nets.tcl puts repeaters on tree nets longer than
300 um and splits nets with more than eight loads, and flow/cts_skew.tcl
balances the port registers against the mean. The mean is taken as sign-off
takes it, over every clk_core register with the macros and gates left out. The
table compares the trees on the first pass's placement.

=============================================  =================  ===============
Figure, slow corner unless stated              first pass         second pass
=============================================  =================  ===============
clock nets over fanout 8                       1 (16)             0
worst register clock-pin slew                  1,436 ps routed    98 ps
tree pins over 150 ps                          139                8 (187 ps)
port registers against the mean                +1.28 ns routed    -0.30 to +0.36
port registers against the mean, fast          +0.92 ns routed    +0.22 at most
register spread                                1.73 ns routed     0.97 ns
register mean                                  3.38 ns            4.46 ns
macro clock offset                             0.85 to 1.25 ns    1.02 to 1.11 ns
macro clock offset, fast                       0.37 ns least      0.52 to 0.60 ns
hold buffers, func and shift                   341 and 436        798 and 32
=============================================  =================  ===============

The second-pass figures are at the tree with estimated parasitics. After a
global route of the same tree (on the honest capacity of the first pass's
netlist), 69 tree pins read more than 150 ps, up to 1.91 ns, where repeater
stages cross a row pair, and setup read -4.857 ns before repair. The register
mean rose by 1.1 ns, because the tree builder balances the taps against the
gates.

Second pass to global route
---------------------------

A clean checkout of 5acfdaa ran ``make signoff`` at 8 threads. Synthesis,
floorplan, placement and scan stitching passed, and the floorplan check
passed with the frozen outline. The global route after the tree overflowed
4,273 times, so the run was stopped there, and the tree was built again from
the same stitched database with the first pass's tree scripts (4 threads).
The table gives both.

=============================================  =============  ===============
Figure                                         grouped tree   first-pass tree
=============================================  =============  ===============
placement: cells                               36,076         36,076
placement: setup WNS / TNS, slow (ns)          -0.048 / -0.112  same
placement: hold WNS, fast (ns)                 +0.082         same
placement: trial global route overflow         43             43
tree: setup WNS, slow (ns)                     -0.881         -0.057
tree: register mean, slow (ns)                 5.11           3.62
tree: register spread, slow (ns)               1.65           1.11
tree: macro offset, slow / fast (ns)           1.04 / 0.60    0.96 / 0.51
nets across R2/R3 and R4/R5 after the tree     745 / 868      750 / 821
global route overflow                          4,273          1,825
setup WNS at global route, slow (ns)           -8.0           -11.6
setup WNS after repair, slow (ns)              not run        -1.012
hold WNS before hold repair, slow / fast (ns)  not run        -1.530 / -1.604
=============================================  =============  ===============

Hold repair at global route on the first-pass tree had not ended after about
50 minutes at 4 threads and was stopped, so no global-route database of the second
pass was written and antenna repair did not run on it.

The placement itself routes (43 overflows on the honest capacity). The tree
adds the clock nets and hold buffers that cross the row pairs, about 220 more
nets at the southern line, and with them the overflow. Most of the new nets
belong to the output FIFO. Its 1,560 entry flops were placed from y = 321 um to
y = 1,466 um, over spine S and both corridors, so every entry's clock tree and
read word crosses R4 and R5. The grouped tree made it worse, with 1,698 tree
buffers of size 16 and 428 port delay buffers, so its scripts were taken out
again.

A fence for the FIFO and its read multiplexer at the east end of spine C
brought the crossings at placement to 605 and 450. The tree builder's buffers
then could not be legalised, neither in a solid fence (DPL-0036 on 123 cells)
nor after joining new buffers to the fence or cutting it into stripes
(DPL-0017). A last trial held the FIFO's named cells in a fence with 70 um of
free rows above and below it, and legalised with a reach of 2000 sites and 300
rows. Its tree legalised, but its global route overflowed 12,270 times
(Metal4 7,555, TopMetal1 2,492), since the read multiplexer and the displaced
tree buffers lay outside the fence. The fence was taken out again, and the
flow keeps the bank fences alone.

The corridor map of review finding R10 for the second pass
(runs/lsa_congestion_second.png, vertical usage on the left) comes from a
trial global route of the first-pass tree database at 4 threads, with 30
congestion iterations and no timing (2,371 overflows). Every corridor segment
between the row pairs is full, and TopMetal1 over the macros carries the rest.

.. code-block:: text

   corridor x  792.0 to  914.4 um, y  532.8 to  720.0 um: vertical usage  554 of  548 tracks (101.1%)
   corridor x  792.0 to  914.4 um, y 1260.0 to 1440.0 um: vertical usage  556 of  548 tracks (101.5%)
   corridor x 1692.0 to 1821.6 um, y  734.4 to  921.6 um: vertical usage  578 of  579 tracks ( 99.8%)
   corridor x 1692.0 to 1821.6 um, y 1260.0 to 1440.0 um: vertical usage  579 of  579 tracks (100.0%)

Detailed routing was not started on either global route, because
neither came near zero overflow.

Not checked
-----------

No layout of the second pass has been routed in detail, so no sign-off check
has read one. The fast-corner macro offset stays about half the slow
figure, because it is cell delay. The 70 delay buffers in front of the macro
gates toggle in every cycle, and their share of idle power has not been
measured separately.
