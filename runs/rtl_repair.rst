RTL repair after the post-route rounds
======================================

Three faults were found in the RTL of every layout so far (RTL ``ff3de03``),
each a case that breaks a rule of the LSA correlogram assembler specification
or the LSA interface specification. Commit ``5f793d5`` mends all three, and
commit ``1287b34`` adds a testbench check for each. This record gives the
checks before and after the repair, the sign-off checks that were run on the
repaired RTL before its layout, and how far the layout run from a clean build
came.

1 Faults and repairs
--------------------

The table gives each fault, its cause and the change.

=====  ===============================  ===================================  =====================================
Row    Fault                            Cause                                Change
=====  ===============================  ===================================  =====================================
E1     A FLUSH that reaches the core    ``flush_take`` in ``lsa_disp`` did   ``flush_take`` also needs
       during a BIST run drains the     not exclude ``bist_running``, and    ``!bist_running``. The flush is taken
       live positions into the run      ``framed`` stays 1 until the run     after the run with ``framed`` = 0 and
       (two requests on one bank)       ends                                 does nothing
E2     A CMD bit written again while    ``command_pending_next`` in          a written bit that is in
       it reads pending is sent as a    ``lsa_ahb`` took the written bit     ``command_in_flight_next`` is not set
       second command                   even when its word had already       pending, so it merges into the
                                        been sent                            command in the crossing
E3     A reset of one domain alone      ``u_rst_xhclk`` took ``hresetn &     ``u_rst_xhclk`` and ``u_rst_xcore``
       clears the other domain's        rst_core_n`` and ``u_rst_xcore``     are two-stage synchronisers of the
       crossing end between that        ``hresetn``, both cleared at once,   other domain's reset on the end's own
       domain's edges, under flops      so the far end was cleared           clock, so the far end enters and
       that it does not reset           asynchronously to its own clock      leaves reset on an edge of that clock
=====  ===============================  ===================================  =====================================

The other flow inputs are unchanged but for the comments of two constraints,
which name the new synchronisers. The sign-off configuration now gives each
reset and each domain that it reaches a crossing entry of its own (commit
``93f2937``).

2 Checks before and after
-------------------------

Each check was run on commit ``3a87012`` (RTL before the repair, tests
copied in) and on ``5f793d5`` with the tests of ``1287b34``, by ``signoff run
--only design,bench`` and ``--only coverage``, which also runs the probe
bench. The lines below are those that the old RTL printed.

E1, bist run, FLUSH 1,000 ``clk_core`` cycles after BIST_START with 33 live
positions::

  [451988000] %Error: lsa_bank.sv:180: Assertion failed in lsa_tb.dut.g_bank[8].u_bank.one_request: 'assert' failed.

The bank assertion stops the run, so the late steps (FLUSH 5,104 to 5,132
cycles after BIST_START) were read on a copy of the bench without the first
step. The old RTL then sent words of zeros after the run::

  ERROR 491958.770 ns cycle 57553: unexpected word 0000000000000000 sop 1 in segment 0

E2, flush run, FLUSH written again with its address phase in bus cycle 1::

  ERROR 428853.310 ns cycle 50170: CMD 001 written again in bus cycle 1 reads pending up to cycle 9, above 5
  word 22784 of segment 0: got sop 1 0010010010008004, expected sop 1 1001ef007c28a093

E3, probe bench, resets run (a core reset during a BIST run) and its mirror::

  ERROR 223454.311 ns cycle 26141: u_ahb next state moved between hclk edges while rst_core_n alone is low: ... sts_data 9 bits, cfg_busy 1
  ERROR 143213.811 ns cycle 16754: u_disp configuration input moved between clk_core edges while hresetn alone is low: cfg_valid 0, cfg_data 0101

Both the resets and the resetsweep runs ended BENCH FAIL on the old RTL (10
and 32 errors). No zero-delay simulation shows a wrong register value from
E3, so its check watches when the inputs of those flops change. On the
repaired RTL every run passes. The table gives the figures of that run.

===================================  ===================================================
Check on ``1287b34``                 Result
===================================  ===================================================
lock, design, bench                  16 of 16 items, ``bench_cmd_pending_cycles`` 4
coverage, probe bench included       99.4% of lines, 97.7% of branches, 12 of 12 probe
                                     runs pass
mutants (working tree of             93.3% of all, 95.0% of control
``1287b34`` less three message
formats)
probe watch, resets / resetsweep     each reset alone between the other clock's edges 16
                                     and 5 times, 28 and 8 register file changes judged
===================================  ===================================================

3 Sign-off checks before the layout
-----------------------------------

These ``signoff`` checks were run from the layout run's checkout on its clock
tree database (``-D odb=build/lsa/cts/lsa_cts.odb``), so they read the
repaired RTL's synthesised netlist and the netlist of the clock tree stage.

===========  =================================================================
Check        Result
===========  =================================================================
crossings    13 of 13 items (the reset entries of ``93f2937``)
gatesim      24 of 24 items, on the synthesised and the clock tree netlists
equiv        6 of 6 items, clock tree netlist against the synthesised one
structure    7 of 7 items
===========  =================================================================

4 Layout run rtl_repair_a
-------------------------

``make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8 BACKEND_CPUS=7-14`` was
started on a clean checkout of ``5f793d5`` with an empty build folder, at 8
threads on cores 7 to 14. Synthesis, floorplan, placement, stitching and the
clock tree ran as on the fourth pass, whose scripts they are. The table gives
their figures beside the fourth pass's (attempts d and e).

=======================================  =====================  =====================
Figure                                   Fourth pass (d, e)     ``rtl_repair``
=======================================  =====================  =====================
cells at placement                       36,489                 36,555
utilisation at placement                 52.77%                 52.80%
setup WNS at placement, slow (ns)        -0.050                 -0.135
clock tree: setup WNS, slow (ns)         +0.018                 -0.194
clock tree: hold WNS, slow / fast (ns)   +0.077 / +0.060        +0.072 / +0.060
global route: hold WNS, slow / fast      -0.659 / -0.800        -1.716 / -2.198
global route: overflow                   63                     97
=======================================  =====================  =====================

At global route the clock arrivals moved by over a nanosecond. The worst hold
path of the slow corner captured on a lane register whose clock came through
the pipeline gate's tree, 1.3 ns behind its estimate::

     4    0.526    0.418    1.319    1.319 ^ clk_core (in)
     ...
     2    0.499    0.096    0.621    4.601 ^ clkbuf_1_0_0_clk_pipe/X (sg13g2_buf_16)
     3    0.253    0.153    1.281    5.882 ^ clkbuf_leaf_2_clk_pipe/X (sg13g2_buf_16)
                                    -1.716   slack (VIOLATED)

The global router had led the clock trunks on Metal2 and Metal3 round the
middle macros of R2 and R3 through the crowded corridors. The root net
``clk_core`` spanned x = 878 to 1821 um for pins within 12 um of x = 1300, and
``clknet_1_0_0_clk_pipe`` x = 0 to 1231 um for three pins between x = 1085
and 1220 um. The root net carried 0.526 pF against the tree's estimate of
0.202 pF. The stage's hold repair then cycled at -0.627 ns on
``u_lane1.return_word[23]`` from its 380th to its 940th iteration, and the run
(``rtl_repair_a``) was stopped there.

A global route of the same clock tree database in a scratch session, with the
clock nets restricted to Metal4 to TopMetal1, gave the figures below before
any repair (run ``grt_trial_clock_layers``).

=======================================  =====================  =====================
Figure, before repair                    Clock on Metal2 and    Clock on Metal4 and
                                         up (run a)             up (trial)
=======================================  =====================  =====================
setup WNS / TNS, slow (ns)               -2.471 / -135.767      -2.623 / -85.569
hold WNS, slow / fast (ns)               -1.716 / -2.198        -0.665 / -0.801
slew / capacitance pins                  329 / 42               365 / 44
overflow                                 97                     133
=======================================  =====================  =====================

flow/route_layers.tcl now sets the clock layers so (commit ``e1b242c``), and
``make signoff`` was started again in the same build folder after a
fast-forward of the checkout. The content stamps kept every stage up to the
clock tree, and the global route runs again (run ``rtl_repair_b``).

Run ``rtl_repair_b`` read the trial's figures again at global route. Its
repair then met setup before the hold buffers and left far fewer hold misses
than run a (99 endpoints under -0.3 ns against 647). The table gives the
stage's figures beside attempt e of the fourth pass, whose scripts are the same
but for the clock layers.

==============================================  ====================  ====================
Figure                                          Fourth pass e         ``rtl_repair_b``
==============================================  ====================  ====================
setup WNS after setup repair, slow (ns)         \-                    +0.052
after repair: setup WNS / TNS, slow (ns)        -0.554 / -2.116       -1.013 / -2.322
after repair: hold WNS, slow / fast (ns)        +0.125 / -0.196       +0.196 / -0.054
after repair: slew / capacitance pins           32 / 5                59 / 4
after repair: overflow                          245                   305
after antennas: setup WNS, slow (ns)            -0.350                -1.522
after antennas: hold WNS, slow / fast (ns)      +0.125 / -0.194       -0.256 / -0.311
==============================================  ====================  ====================

The worst setup path after the antennas is a slew miss, which the ECO stage's
electrical repair on the extraction is there to mend. A return bus gate of
spine S drives 0.390 pF unbuffered::

     1    0.390    5.286    3.745   10.633 v u_xbar.u_spine_south/_0651_/Y (sg13g2_nand3_1)
                                    -1.522   slack (VIOLATED)

The detailed route (stage ``route``) ran to 0 violations in about half an hour,
with 6,166,671 um of wire. ``signoff``'s parasitics, slack, electrical,
clocks, antenna and routing checks on it (``-D
odb=build/lsa/route/lsa_routed.odb``, 6 threads) gave the figures below,
beside the same checks on release 1.0, the fourth pass's route.

==============================================  ======================  ======================
Check, slow corner unless named                 Release 1.0             ``rtl_repair_b`` route
==============================================  ======================  ======================
setup (func)                                    -2.683 ns, 475          -3.725 ns, 427
                                                endpoints               endpoints (181.3 ns)
hold (fast)                                     -0.189 ns, 49           -0.331 ns, 65
                                                endpoints               endpoints
removal (shift)                                 -0.968 ns               -0.161 ns
slew / capacitance pins                         452 / 181               401 / 190
clock fanout                                    not in its record       16 at
                                                                        ``clkbuf_0_u_sts_cdc.dst_word_clk``
                                                                        (at most 8)
port skew (func)                                0.993 ns                1.288 ns (4 of 424)
clock-pin slew, typical                         529 ps at 9 pins        501 ps at 19 pins
antennas                                        258 nets                303 nets
routing                                         2 Metal5 shorts, 4      clean
                                                TopMetal1 markers
==============================================  ======================  ======================

The worst setup path is the spine S return gate above, now at 7.9 ns of
slew. The corridor map of the stage's global route, made by
flow/route_congestion.py, is runs/lsa_congestion_rtl_repair.png (vertical
tracks on the left, horizontal on the right). Its own overflow figure could
not be read (21 cells of Metal4 read 255), so the route was started with
``ROUTE_WITH_OVERFLOW=1`` as before. The stage ``eco`` then repaired on this extraction in about half an hour. Its
own figures, with the extraction read and the changed nets estimated, are
given in the table below.

==============================================  ======================
Step of flow/eco.tcl and flow/eco_shift.tcl     Figure
==============================================  ======================
routed, read: setup WNS / TNS, slow (ns)        -3.725 / -181.235
clock power, 209 clock buffers downsized        -3.703 / -175.301
electrical repair: setup, slew pins             -1.852 ns, 31 pins
extraction read again: setup, slew pins         -2.914 ns, 262 pins
setup repair: setup WNS / TNS (ns)              -0.842 / -1.304
mission hold repair: hold, slow / fast (ns)     +0.140 / +0.061
shift hold repair: hold, slow / fast (ns)       +0.140 / +0.061
fresh global route, shift: hold, slow / fast    -0.254 / -0.714 ns
fresh global route: slew / capacitance pins     47 / 12
==============================================  ======================

The stage ``eco_route`` repaired again on the fresh global route, in about
two minutes, then ran the antenna repair and a new detailed route. Its
figures follow.

==============================================  ======================
Step of flow/eco_route.tcl                      Figure
==============================================  ======================
fresh global route: setup WNS / TNS, slow       -1.220 / -4.496 ns
fresh global route: hold, slow / fast           -0.254 / -0.658 ns
setup repair: setup WNS, slow                   +0.008 ns
hold repair, 9 delay cells: setup, slow         -0.128 ns
hold repair: hold, slow / fast                  +0.205 / -0.169 ns
slew / capacitance pins after repair            21 / 0
antenna nets before / after repair              855 / 0 (global route)
detailed route: violations, wire                15, 6,297,194 um
antenna nets on the detailed route              261
==============================================  ======================

The detailed route took 2 hours 48 minutes on 8 threads, most of it in
single-threaded iterations over one spot (the 15th and the 18th took 27 and
about 40 minutes). It ended after 64 iterations with 15 Metal5 shorts, every
one of them at x = 1,290 to 1,360 um and y = 1,256 to 1,290 um, over the
middle macros of the R2 and R3 rows, where the VDD and VSS straps of the macro
grid run at y = 1,256.28 and 1,273.28 um. This is the spot of the fifth pass
and of release 1.0's shorts::

  Short net:VDD net:lane0_read_data\[58\]  (1349.62, 1273.28) Metal5
  Short net:VSS net:net7920                (1290.14, 1256.28) Metal5
  [INFO DRT-0199]   Number of violations = 15.
  [INFO DRT-0198] Complete detail routing.

The stage ``eco_post`` routes the marked nets again in each of its rounds, and
puts a diode at each pin over the antenna ratio. Each round now has a content
stamp of its own, so a chain stopped between rounds goes on from the last
round that ended. A clock buffer with more than 8 loads shares them with
twins on its own input net in each round, for the clock fanout miss above.

The first round stopped twice before its detailed route. Its route session
first stopped on a marker net with brackets in its name::

  Error: eco_post_route.tcl, 31 eco_post_route.tcl: changed net g_bank[0].u_bank.request_bank[1] is not in the layout

The router's report names the net as the layout holds it, with backslashes
before the brackets, and the round read the report's line as a Tcl list,
which dropped them. The round now splits the line on blanks (commit
``9fd5519``), and all 9 marker nets of the route are then found in its
database. On the next try the late-leaf moves had taken both leaves below
``clock_far_40`` to an earlier buffer, and the router stopped on that
buffer's output::

  [ERROR DRT-0222] Pin clock_far_40/X is not visited by any guide

A clock buffer left without loads now goes with its net (commit
``31ee505``). On that round's repaired database the chain
``clkbuf_2_3_1_clk_drain_regs``, ``clock_far_37``, ``clock_far_40`` goes,
and on the route before the round nothing does. The first two tries of the
round's session read setup -0.575 ns and hold +0.180 / +0.008 ns (slow /
fast) after its 344 diodes, with 1,019 and 1,018 changed nets, and the clock
fanout twin in place.

The third try (341 diodes, 1,016 changed nets, setup -0.788 ns after the
diodes in its session) routed to 0 violations in about 40 minutes, with
6,325,629 um of wire and 129 antenna nets on the route. The second round's
session read that route on ``signoff``'s extraction as follows.

==============================================  ======================
Round 1 route, read by the round 2 session      Figure
==============================================  ======================
setup WNS / TNS, slow                           +0.008 / 0.000 ns
hold WNS, slow / fast                           +0.181 / -0.008 ns
slew / capacitance pins                         0 / 0
routing violations                              0
antenna nets                                    129
==============================================  ======================

That round 2 was stopped with the session's end, and its session's figures
above are of the round 1 route of commit ``31ee505``.

The antenna tail
~~~~~~~~~~~~~~~~

On the post-route rounds of the fifth pass layout the antenna nets fell from
296 to 1 over eight rounds (runs/post_route_eco.rst), and the round 1 route
above still had 129. A probe session on that route (OpenROAD, the route's
``check_antennas`` report against its database) sorted the 140 gate pins over
the ratio by the diodes of their nets:

==============================================  ======================
Pins over the ratio on the round 1 route         Pins
==============================================  ======================
with a diode of their net within 10 um          8
on nets whose diodes stand beside other pins    75
on nets without a diode                         57
==============================================  ======================

A net that gets a diode loses its whole wire and is routed again, so it takes
a new topology, and a pin that met the ratio before can break it after. Of the 47
nets without a diode, 19 did not exist before the round (ten of them nets of
its hold delay cells, ``post_delay_buffer_*``). All 129 nets spanned
138 um or more (128 of them 200 um or more); a gate of the library's smallest
area (0.0975 um2) reaches the ratio of 200 with about 100 um of wire of the
minimum width.

Commit ``50db97b`` therefore puts a diode at every gate pin of a signal net
over the ratio and of a changed signal net that spans 150 um or more, unless
one of the net's diodes stands within 5 um, and stops the rounds at the first
round whose input meets setup and hold at both corners on ``signoff``'s
extraction with no slew, capacitance, antenna or router marker. Round 1 with
it (1,584 guard diodes besides the 341) routed to 0 violations and 38 antenna
nets, but round 2's session read setup -0.726 ns. An own STA session on that
route put the worst path (-0.896 ns there) through ``_27837_``
(``sg13g2_a221oi_1``), which drove 59 fF with 1.2 ns of slew because its load
``_27839_``, upsized to ``sg13g2_a21oi_2``, had been legalised 53 um away
among the 1,925 new diodes. Commit ``c2cdfc3`` legalises the timing cells
first and the diodes after them, commit ``23ad00c`` removes a guard diode that
lands more than 10 um from its pin (556 of 1,924 stood more than 5 um away, and
137 more than 10 um), and commit ``79ead0d`` has each session read the
project's SDC again on the round's extraction, so that the port delays count
from the register at the mean clock arrival that ``signoff`` chooses rather
than the one an earlier stage wrote (the round 1 session's setup TNS at its
start read -28.126 ns with it against -31.604 ns without, the same WNS).

Round 1 with these scripts routed to 0 violations with 43 antenna nets. Of
the 37 of them that the probe session matched by name, 18 were on the round's
list of nets to route again and 19 were not: the detailed router moved their
wires while it repaired the nets around them. 15 of the 38 pins over the ratio
had a diode of their net within 10 um, which the route joined to the net above
the layer that broke the ratio.

Round 2's session on that route then found 224 fanout violations in
``repair_design`` and put 447 buffers on 233 nets, and setup fell from
-0.072 ns to -2.660 ns in the session (-0.163 ns after its setup repair). The
timer counts each diode as a fanout load (the library's default fanout_load
of 1 against its default_max_fanout of 8), while ``signoff`` leaves diodes
out of the fanout limit, so the guard diodes had put 241 nets over the limit
in the timer's eyes alone. Commit ``5d0d5ba`` keeps such a net from
``repair_design``; the electrical step after it still judges its slew and
capacitance. The rounds were started again from round 1 with it.

Rounds with the scripts of commit ``5d0d5ba``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each round's session reads the route of the round before on ``signoff``'s
extraction (``signoff run --only parasitics``); its first figures are those
of that route. The route figures are from the round's route session
(``check_antennas`` and the detailed router). All on 8 threads, in the build
of run ``rtl_repair_b``.

===========================================  ==================  ==================
Figure                                       Round 1             Round 2
===========================================  ==================  ==================
diodes at pins over the ratio                344                 54
guard diodes placed / dropped (over 10 um)   1,381 / 133         108 / 12
nets kept from repair_design (diode fanout)  36                  236
changed nets routed again                    903                 88
detailed route: violations                   0                   0
detailed route: wire                         6,299,991 um        6,295,982 um
detailed route: elapsed                      12 min 32 s         6 min 43 s
antenna nets on the route                    40                  8
next session: setup WNS, slow                -0.044 ns           +0.048 ns
next session: hold WNS, slow / fast          +0.174 / -0.049 ns  +0.176 / -0.002 ns
next session: slew / capacitance pins        0 / 0               0 / 0
===========================================  ==================  ==================

Round 3's session read round 2's route as above, with 8 antenna nets and 1
setup endpoint inside the repair margin of 0.05 ns, and then stopped in
``repair_timing``'s first move, twice at the same place::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
   6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

A third run of the session under gdb stopped at the first call of
``addDirtyNet`` in it, for the net ``net8928``, and no breakpoint on the
global router's set-up functions (``loadGuidesFromDB``, ``initGridAndNets``,
``initNetlist``) was reached before it. The same database read in a session of
its own, with ``check_antennas`` or ``estimate_parasitics -placement`` and a
``swapMaster`` of that net's driver, calls no ``addDirtyNet`` and does not
stop. Why the rounds 1 and 2 sessions, which resized cells too, did not stop
was not found. Commit ``84a36dd`` starts incremental global routing right
after the layout is loaded (4 s); a copy of round 3's session with that line
(cores apart from the chain, on the same inputs) ran through to its repaired
database, with 8 diodes at pins over the ratio, 18 guard diodes (3 dropped)
and 14 changed nets. A second copy with the script of commit ``366aca3`` gave the same figures.

In those copies fast-corner hold read -0.002 ns at
``g_bank[13].u_bank.clear_local``'s SCD pin on the extraction, +0.062 ns after
the hold repair, which changed nothing there, and -0.002 ns again once the
extraction was read after it: ``repair_timing`` judges every net on placement
estimates, so a miss that only the extraction shows stays, and the rounds
could never find their input clean. Commit ``d1d5f90`` reads the extraction
again before the scan and reset delay cells are chosen; a copy of round 3's
session with it (own checkout and copy of the build, cores apart from the
chain) put 1 delay cell there and ended at fast-corner hold +0.011 ns on its
closing estimate (extraction for the unchanged nets), with 8 and 24 diodes
(3 dropped) and 16 changed nets.

Rounds with the scripts of commit ``d1d5f90``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain was started again from round 1 with the scripts of commit
``d1d5f90`` (``make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8
BACKEND_CPUS=7-14`` in the build of run ``rtl_repair_b``). Round 1 was kept
by its stamp from the session before; rounds 2 to 8 ran in this one. No
session stopped, and no round found its input clean, so all eight ran. The
table gives their figures as before; the "next session" rows of round 8 are
those of the final layout's own checks below.

=======================================  ========  =======  =======  =======  =======  =======  =======
Figure                                   Round 2   3        4        5        6        7        8
=======================================  ========  =======  =======  =======  =======  =======  =======
diodes at pins over the ratio            54        8        3        4        3        2        2
guard diodes placed / dropped            108 / 12  24 / 3   31 / 2   5 / 2    2 / 2    0 / 0    0 / 0
hold delay cells on the extraction       0         1        0        0        0        0        0
changed nets routed again                88        16       19       4        3        2        2
detailed route: violations               0         0        0        0        0        0        0
detailed route: elapsed (min:s)          6:49      9:04     2:56     2:06     3:00     2:01     1:53
antenna nets on the route                8         3        4        3        2        2        2
next session: setup WNS, slow (ns)       +0.048    +0.092   +0.091   +0.091   +0.091   +0.091
next session: hold WNS, slow / fast      +0.176 /  +0.176 / +0.176 / +0.176 / +0.176 / +0.176 /
(ns)                                     -0.002    +0.011   +0.062   +0.062   +0.062   +0.062
=======================================  ========  =======  =======  =======  =======  =======  =======

Every session from round 3 on read no slew or capacitance pin on the
extraction. From round 4 the timing was met in every session, and only the
antenna nets kept the rounds going. The two nets left from round 6 on were the
same, with the same pins and ratios in rounds 4 to 8 (a probe session on round
6's route against its antenna report)::

  broadcast_south_179_net  g_bank[14].u_bank.u_select/_260_/B  Metal2  211.69  10 diodes, nearest 9.25 um
  broadcast_north_136_net  g_bank[1].u_bank.u_select/_525_/B   Metal2  222.30  10 diodes, nearest 1.69 um

The wires of the second net, read from round 6's database, join the pin
through Metal2 and Metal3 up to Metal4 and come down to a Metal3 bar over five
diodes in the row above: the router connects the diodes above the layer whose
area breaks the ratio, so each round's new diode at the pin changed nothing.
The ratio is the area of the wire over the gate area of the pin, and the next
size of the gate doubles that area (``sg13g2_nand2_1`` 0.2418 um2 on B,
``sg13g2_nand2_2`` 0.4784 um2). Commit ``06bad7a`` adds the stage
``eco_antenna`` (flow/eco_antenna.tcl) after the rounds: each gate over the
ratio takes the next size of its family, is legalised with every other cell
locked, and its nets are routed again incrementally. A copy of round 6's route
(own checkout and build copy, 4 threads on cores 0 to 5) went through it to 0
violations and 0 antenna nets, with both gates moved by at most 3.8 um.

When the eighth round ended, the stage ``eco_post`` itself stopped on its
stamp: each round's stamp check had deleted the pending hash of ``eco_post``,
which is pending while its rounds run::

  FileNotFoundError: [Errno 2] No such file or directory: 'build/lsa/stamps/eco_post.pending' -> 'build/lsa/stamps/eco_post'

Commit ``47cc103`` keeps pending hashes when a stage runs (later stamps still
go) and gives ``eco_antenna`` a stamp. ``make signoff`` was started again; it
kept the eight rounds by their stamps, committed ``eco_post``, and ran
``eco_antenna`` on round 8's route::

  lsa figure antenna_nets_before     2
  lsa antenna pin g_bank\[14\].u_bank.u_select/_260_/B on broadcast_south_179_net: sg13g2_nand2_1 to sg13g2_nand2_2
  lsa antenna pin g_bank\[1\].u_bank.u_select/_525_/B on broadcast_north_136_net: sg13g2_nand2_1 to sg13g2_nand2_2
  lsa figure antenna_nets_rerouted   6
  [INFO DRT-0199]   Number of violations = 0.
  lsa figure antenna_nets_after      0

The stage ``final`` then wrote the GDS (its own figures: setup +0.321 ns at
slow, hold +0.209 / +0.001 ns at slow / fast on the flow's own extraction;
44,098 cells, 725,789 um2 of cells, 55.99%), and its macro clock offset check
passed (slow mean 1.134 ns, least 0.886 ns; fast least 0.486 ns against the
macros' hold of 0.415 ns).

Sign-off of run ``rtl_repair_b``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` run inside ``make signoff`` (checkout at commit ``47cc103``,
8 threads on cores 6 to 14) ended::

  SIGNOFF FAIL lsa (not signed off): 25 passed; failed: antenna, slack, clocks; open: record; not applicable: lock, frozen, rebuilt, levels, faults

Antenna and slack failed only on their pending rows, which nothing under them
fails any more (``nothing fails under the pending row lsa:antenna: remove the
row``, and the same for ``lsa:slack``); both rows are removed. Clocks failed
on the port skew of one register, and record stayed open on the pending row
that keeps release 1.0 in runs/signoff.csv. The lock check found nothing to
compare in that checkout. The table gives the figures of the run.

==============================================  =========================================
Check                                           Run ``rtl_repair_b``, ``signoff``
==============================================  =========================================
setup WNS, func and mbist, slow                 +0.091 ns (typical +1.734, fast +2.604)
hold WNS, least of every mode and corner        +0.050 ns (shift, fast); func fast +0.061
slew, capacitance, fanout                       28 of 28 items passed
antennas                                        passed (0 nets)
routing, DRC main rules, LVS                    0 router violations; DRC 3 of 3; LVS 10 of 10
clock-pin slew                                  148.8 ps (limit 150)
port skew, func and mbist, slow / typical       0.731 / 0.503 ns (at most 0.5), 1 of 424
IR drop, static                                 0.61% (7.26 mV)
power, sustained run                            47.67 mW (21.18 mW in the clock)
wire, vias                                      6,296,419 um, 364,672
placed cells, utilisation (signoff's counts)    47,418; 56.31%
==============================================  =========================================

The register over the port limit is ``u_drain.read_address[2]``, whose clock
pin reads 3.282 ns against the mean of 4.013 ns at slow. It hangs with seven
other drain read registers on ``clknet_1_0__leaf_u_drain.read_clk``, the
first leaf below the drain read clock gate; no other register of that leaf
was named over the limit, and their arrivals were not read. The
``eco_post`` rounds move port registers that are late to an earlier clock
buffer near them, and do nothing for one that is early, so this miss was not
repaired. Run ``post_eco_k``'s clocks check passed. Commit ``af5719f``
adds the stage ``eco_skew`` after ``eco_antenna``: on signoff's extraction
of its input it puts ``sg13g2_buf_8`` links on the clock pin of each port
register that comes more than 0.56 ns before the port registers' mean in its
own measure (no derate; 0.790 ns there for the register above, against
signoff's 0.731 ns), until it is about 0.3 ns early. On a copy of the
``eco_antenna`` result it chose that register alone and put 5 links on it.

The project's checks inside the same ``make signoff``: scan shift, four-state
reset, enables, gating (98.20% of 4,159 flops), utilisation (50.15% at the
floorplan) and TopMetal2 passed; the BIST netlist run passed (16 of 16, macro
5 alone fails with a planted stuck cell); idle power failed, 16.4% of the
sustained run against 15% (partial 59.0%, met); the hand-off views failed on
``scan_out[6]``'s clock to output in the shift views (+54 ps typical, +50 ps
fast, tolerance 50 ps), the miss of the earlier layouts; the views' own clock
offset check on the clock tree database (placement estimates) read a slow mean
of 0.801 ns, which the final layout's check above does not share.

The picture of the layout, drawn from its GDS by flow/final_picture.py, is
runs/rtl_repair_b_layout.png.


5 Mutants
---------

The mutant draw on commit ``1287b34`` (CI run) caught 29 of 30 over all
modules and 20 of 20 in control logic. The survivor is the term
``frame_start && !head_sol`` of ``u_pixin.cut`` stuck at 0. That term makes a
frame that starts with ``pix_sof`` but no ``pix_sol`` wait, like any cut
frame, for the lanes to retire before the next frame starts. Such a frame
accumulates nothing, so the mutant can only start the next frame a few cycles
earlier, behind the writes of the frame before it, and the bench, which checks
words and not their cycles, does not see that. It was the survivor of the
draw before the repair as well.

The malformed run now drives a whole frame, one ``pix_sof`` beat with
``pix_sol`` low and the next frame at once, and checks ``pix_ready`` in every
cycle against the lane timing of the assembler specification (section 3.2:
the last beat taken in cycle T is written in T + 7, so the registered
``pix_ready`` may rise in T + 9 at the earliest). The RTL rises in T + 9. On a
copy of the RTL with the mutant made by hand the run failed::

  ERROR 366499.774 ns cycle 42876: pix_ready high 5 cycles after the last beat into the lanes, before they can have retired

The bench's frame tracker also counts a ``pix_sof`` beat with ``pix_sol`` low
as the start of a broken frame, so the frame behind it is not taken for a
well-formed one. With that change, ``signoff run --only
lock,design,bench,mutants`` on the working tree (a scratch run before the
commit) gave bench 16 of 16 and mutants 30 of 30 over all modules and 20 of 20
in control logic, with all runs together at 9.28 s of simulation.

The stage ``eco_skew`` and the signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started again in the same build on commit ``af5719f``.
The stamps kept every stage up to ``eco_antenna``; ``eco_skew`` extracted its
input with ``signoff``'s parasitics and gave the one early port register its
links::

  lsa figure skew_mean_arrival_ns    4.236 over 295 port register clock pins
  lsa skew: u_drain.read_address[2]$_DFF_P_ 0.790 ns before the mean, 5 links on clknet_1_0__leaf_u_drain.read_clk
  [INFO DRT-0199]   Number of violations = 0.
  lsa figure skew_nets_without_wire  0
  lsa figure skew_antenna_nets       0

``final`` then read setup +0.321 ns, hold +0.209 / +0.001 ns (slow / fast,
the flow's own extraction), 44,103 cells, 725,907 um2 and 55.99%; the macro
clock offset passed (slow mean 1.135 ns, least 0.886 ns; fast least
0.486 ns). The ``signoff`` run inside ``make signoff`` (checkout at commit
``7ffcbe4``, whose pending list holds the power row alone) ended::

  SIGNOFF PASS lsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Clocks passed 21 of 21 items, slack 63 of 63 (setup +0.091 ns at slow in func
and mbist, hold +0.050 ns in shift at fast), antenna, routing, DRC 3 of 3 and
LVS 10 of 10 passed, and record 22 of 22 against runs/signoff.csv, which holds
the ``--record`` run of the layout before ``eco_skew`` (cell area 743,978
against 743,860 um2, wire 6,296,487 against 6,296,419 um, power 47.70 against
47.67 mW; slacks equal). The lock check had nothing to compare in the run's
checkout, which lies outside the project's folder; it is compared in CI.

The project's checks of the same ``make signoff`` gave: scan shift, four-state
reset, enables, gating (98.20%), utilisation (50.15%), macro clock offset,
TopMetal2 and the BIST netlist run (16 of 16, macro 5 alone fails with a
planted stuck cell) passed; idle power failed, 16.4% against 15% (partial
59.0%, met); the views failed on ``scan_out[6]`` in ``shift_slow``, its clock to
output +57 ps (max) and -53 ps (min) beyond flat timing (tolerance 50 ps), and
the views run stopped there.

6 Not run
---------

The kit's extra DRC rules were not run (``signoff`` leaves them out at this
size). No ``--record`` run was made on the layout with ``eco_skew``; its
figures lie within the record's tolerance of the layout before it. The views
after ``shift_slow`` were not compared in the last run.
