Third pass set-up: the output FIFO in spine C
=============================================

The second pass (second_pass_setup.rst) overflowed 1,825 times in global
routing after the clock tree, because the output FIFO's entries had spread from
spine C through the east corridors into spine S. This record gives the trials
that kept the FIFO in spine C, each judged at placement or global route, and
the sign-off setting that lets a whole run end within a working session.

Trials were built in scratch checkouts of commit 83fcf68 with its edits, with
the synthesis of the second pass reused (the RTL and the synthesis settings
are unchanged), at 4 or 6 threads.

Corridor keep-outs
------------------

The first idea was to keep every cell out of the four corridor segments
between the macros of the row pairs, so that they carry wires only. Each way
of doing so failed in this OpenROAD:

=================================================  =============================================
Keep-out                                           Result
=================================================  =============================================
hard placement blockage over each corridor         global placement counts the blockages' whole
                                                   area as fixed area inside each bank fence
                                                   (190,000 um2 in 23,700 um2); the bank fences'
                                                   overflow stays at 1.13 and it stops with
                                                   GPL-0305
soft placement blockage                            the same, GPL-0305
exclusive region whose group holds no cell         GPL-0304 at the first iteration
rows removed from the corridors (412 rows)         global placement passes; detailed placement
                                                   improvement stops with DPL-0400, and without
                                                   it check_placement stops on a range error
fixed filler cells in every corridor row           global placement does not see filler cells,
                                                   so cells are still placed there
=================================================  =============================================

None of them was kept.

FIFO fence with its read multiplexer
------------------------------------

The FIFO fence of the second pass held only the FIFO's named cells, so its
read multiplexer, which flat synthesis leaves unnamed, was placed outside it,
and the tree's buffers inside the fence were pushed out by the legaliser,
which moves every cell that is not a member out of a fence (a probe buffer in
an inclusive region was moved out as well).

flow/regions.tcl now gives the fence the FIFO's named cells and every unnamed
cell that lies both in the forward cone of a FIFO register and in the backward
cone of one: 5,654 cells, 2,559 of them the read multiplexer, 135,240 um2 in a
fence from x = 1,450.6 um to the core's east edge and from y = 986.6 to
1,190.7 um, 58% of its rows. flow/fences.tcl runs before every legalisation
after global placement: each movable cell that belongs to no group and stands
inside a fence joins that fence's group. In the trial 1,803 cells joined at
detailed placement, 1,291 after the tree was built, 5 on the macro branch and
182 in the tree's repair.

The table compares the trial (6 threads) with the second pass's build
(runs ``place_second``, ``cts_second`` and ``grt_second``).

=============================================  ===============  ===============
Figure                                         second pass      FIFO fence
=============================================  ===============  ===============
placement: cells                               36,076           36,117
placement: setup WNS / TNS, slow (ns)          -0.048 / -0.112  -0.003 / -0.016
placement: hold WNS, fast (ns)                 +0.082           +0.086
named FIFO cells outside spine C              1,368 of 3,095   0 of 3,095
nets across y = 1400 / y = 700 at placement    651 / 601        574 / 449
tree: setup WNS, slow (ns)                     -0.057           -0.037
tree: register mean / spread, slow (ns)        3.62 / 1.11      3.22 / 0.94
tree: macro offset mean, slow / fast (ns)      0.96 / 0.51      1.15 / 0.47
nets across y = 1400 / y = 700 after the tree  750 / 821        666 / 501
global route overflow                          1,825            37
global route time (minutes)                    23               14
setup WNS at global route, slow (ns)           -11.6            -5.25
hold WNS at global route, slow / fast (ns)     -1.53 / -1.60    -0.69 / -0.83
=============================================  ===============  ===============

The fence was adopted (commit 3b5092f). The trial was stopped in the repair
after global routing, so that a clean checkout could be built with it, and
was later continued from its tree database with the hold repair bound below.

At the tree, the least macro clock offset at the fast corner fell to 0.19 ns
(bank 12's BIST clock), against 0.45 ns in the second pass; the macro branch's
pins spread over 0.46 ns at the slow corner.

Sign-off without the extra rules
--------------------------------

On the first pass's GDS, the kit's extra DRC rules took 2.5 hours
(extra0) and more than three (the latch-up part, cut off at 180 minutes),
while the main rules took about 20 minutes and the whole rest of the run
about 40. A release run of a block of over 10,000 cells leaves the extra
rules out, and signoff/lsa.toml now does so too (``extra_rules = false``), so
that a whole run ends within a session. signoff prints the setting on every
run; the extra rules have not been run on any layout since.

Hold repair at global route
---------------------------

In the second pass, hold repair after global routing cycled on scan inputs
(u_lane1.stage5_odd[6] SCD at -1.284 ns) whose capture clock ran late through
detoured tree nets, and had not ended after about 50 minutes. A bound of 500
passes (commit 83fcf68) did not hold: a clean checkout of that commit,
built at 8 threads, repeated the second pass (overflow 1,825, setup -1.012 ns
after setup repair) and was past 800 iterations of hold repair on the same
endpoint after 15 minutes, when it was stopped. A probe on the trial's tree
database, with a hold margin of 0.4 ns, ran 5,060 iterations with
``-max_passes 2`` and with ``-max_iterations 40`` alike; only
``-max_buffer_percent`` stopped it (RSZ-0060). flow/route_global.tcl now
lets hold repair add buffers up to 3% of the cells, catches RSZ-0060 and
prints ``hold_repair_bounded``. The bound is a guard; the cause was the
congestion.
