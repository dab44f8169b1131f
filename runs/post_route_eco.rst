Post-route ECO on the fifth pass layout
=======================================

The fifth pass (runs/fifth_pass.rst, run ``fifth_pass_eco``) routed its ECO
on a fresh global route and then read -2.373 ns of setup, 23 slew pins, 296
antenna nets, a port skew of 0.704 ns and five shorts to the supply straps,
because its last repair had trusted that global route. The stage ``eco_post``
(flow/eco_post.tcl, flow/eco_post_route.tcl) is a further round on the routed
layout itself. It repairs on the parasitics that ``signoff`` extracts from
that layout and routes again only the nets that the repair changed and the
nets that the router left markers on. Both runs below were made in the fifth
pass's build with ``make eco_post`` and ``make signoff ROUTE_WITH_OVERFLOW=1
NUM_CORES=8``, so every stage before ``eco_post`` was kept from that pass.

1 Stage
-------

The table lists the steps of the repair session, in order.

===========================  ==================================================================
Step                         Action
===========================  ==================================================================
parasitics                   ``signoff run --only parasitics`` on the routed layout, one SPEF
                             per corner, read over placement estimates after every edit
port branches                the pass-through root and the pixel input gate move up the tree
                             builder's delay chain one link at a time (link delay read from the
                             files), to 0.3 ns and 0.1 ns behind the register mean
clock pin slew               drivers of clock pins over 0.2 ns at the slow corner go up to
                             ``sg13g2_buf_16`` where they are smaller
port buffers                 a buffer beside each input port whose loads are not all buffers,
                             delay cells or diodes (from run d on)
electrical                   ``repair_design`` with 20% margins, then the drivers of pins that
                             still break a limit on the files go up one size, up to three rounds
setup                        ``repair_timing -setup`` without gate cloning and without buffer
                             removal, which took the input buffers of three scan ports in the
                             fifth pass; chains of four or more rebuffer cells then come out
                             (from run d on)
hold                         mission modes, shift with the test nets released, delay cells on
                             scan and reset pins that still miss, mission modes again
setup again                  a second setup repair after the hold buffers, then mission hold
antenna diodes               one ``sg13g2_antennanp`` at each gate pin over the ratio on the
                             routed wires, clock nets excepted
legalisation                 every cell that kept its master and place is locked
nets to route                nets whose pins, cells or places changed, and nets in the last
                             detailed route's marker report
===========================  ==================================================================

The route session removes the wires of those nets, makes a fresh global route
so that new nets get guides, gives the changed nets their own earlier guides
back beside the fresh ones, and runs the detailed router to its end. It then
counts nets left without a wire and reads the antenna ratios.

2 Runs
------

Run a gave the changed nets the fresh global route's guides alone. The router
reached 0 violations in 11 iterations, and sign-off then read the routing,
the main DRC rules and LVS clean, with the five supply shorts of the fifth
pass gone. But the changed nets had gone round
the finished wires. The clock net that feeds the bank unit gate grew from
1,249 to 3,246 um (2,120 um of it on Metal3) and the net that took the moved
pass-through root from 18 to 1,848 um, so the bank register tree came about 1.1 ns
late::

  clock_offset: slow registers 4247, mean arrival 4.230 ns, skew 2.909 ns (3.512 to 6.421)

The spine N return net with the worst slew reached 7.06 ns, and setup fell to
-5.392 ns over 898 endpoints. The branch step of run a also misjudged the move
of the pass-through root, because the extraction did not describe the moved
net: one link appeared to take off 0.585 ns.

Run b keeps each changed net's own guides beside the fresh ones (20,856
guides given back), so that the router can take the tracks that the removed
wires free. Each branch step takes off the link cell's delay alone, the root
of the pass-through branch stops 0.3 ns behind the mean, and clock nets get no
antenna diode.

The table gives the repair session's own figures (slow setup, fast hold, on
the files, with placement estimates for the nets it made) and what followed.

====  ==========================  ==========================  ==========================================
Run   Repair session              Route                       Sign-off
====  ==========================  ==========================  ==========================================
a     setup -2.373 to -0.408 ns,  1,109 nets, 747 wires        routing, DRC and LVS clean; setup
      hold -0.107 to +0.060 ns,   removed, 0 violations in     -5.392 ns (898 endpoints), 82 slew pins
      slew pins 23 to 5,          11 iterations, no net        (7.06 ns), 115 antenna nets, register
      392 diodes                  without a wire               skew 2.9 ns at the slow corner
b     setup -2.373 to -0.491 ns,  1,133 nets, 764 wires        setup -3.840 ns (663 endpoints), hold,
      hold +0.060 ns, slew pins   removed, 20,856 guides       recovery and removal met, port skew
      23 to 5, 390 diodes         given back, 2 violations     0.501 ns, 95 antenna nets, 2 supply
                                  after 54 iterations          shorts, DRC clean
====  ==========================  ==========================  ==========================================

3 Supply shorts at the pin edges
--------------------------------

Every supply short of the fifth pass, and the two left by run b, stands on the
first or second Metal5 strap of the macro grid from the pin edge of g_bank[6]
(R3, pins down, edge at y = 1,253.48 um) or g_bank[3] (R2, pins up, edge at
y = 1,646.16 um), between x = 1,238 and 1,404 um. The macro grid starts its
pattern 4.0 um above each macro's bottom edge, so the strap nearest the pins
is VSS at 2.8 to 5.2 um inside an R0 macro and VDD from 1.54 um inside to
0.86 um outside an MX macro. Metal1 to Metal4 are blocked over the macros, so
a net that comes down from TopMetal1 into a Metal5 band between two straps can
reach the spine only by climbing again. TopMetal1 is full at both pin edges at
the die centre (the four gaps between supply pairs from x = 1,173 to 1,439 um
hold 14, 13, 13 and 13 wires of 14 tracks), many of its wires only hop over the
pin-edge strap, and the router then crosses the strap on Metal5 against the
preferred direction or drops to Metal4 inside the macro onto a supply pin.
The fifth pass's route spent its last 30 iterations on these markers alone.

Part of the demand comes from the placement: ``u_mbist`` (58 of 58 cells) and
``u_drain`` (126 of 132) stand in spine N and the north corridor, where the
specification puts the BIST controller at the centre and the drain at the east
end of spine C, and their bank broadcasts come straight down over the middle
macros.

The grid change for the next full pass keeps 35 um of Metal5 free of straps
along both long edges of every macro: the outer straps are VDD, centred
36.2 um in from either edge, which still crosses the 38.8 um VDD! pins at the
pin edge in either orientation, and VSS straps lie midway (four VDD and three
VSS straps a macro instead of six of each). Rebuilt on a copy of the floorplan
database, it passed ``check_power_grid`` for both nets, and a count of Via4
cuts on every Metal4 shape of the macros' VDD!, VDDARRAY! and VSS! pins found
none without a via (the same count reports 512 shapes without one when the
offset is set to 40 um). It needs a new floorplan, so it was not routed here.

4 Sign-off of run b
-------------------

The whole ``signoff`` run inside ``make signoff`` on the layout of run b
(run ``post_eco_b``, scripts of commit ``c9a5faf``) ends::

  SIGNOFF FAIL lsa (not signed off): 22 passed; failed: record; open: routing, antenna, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` holds release 1.0. The table
compares the run with the fifth pass.

==========================================  ==============================  ==============================
Check                                       Fifth pass                      Run b
==========================================  ==============================  ==============================
setup, slow                                 -2.373 ns, 247 endpoints        -3.840 ns, 663 endpoints
hold, fast                                  -0.107 ns, 51 endpoints         met
recovery / removal                          -0.090 / -0.018 ns              met / met
output hold, fast                           -0.023 ns (``cgm_data[46]``)    -0.009 ns (``cgm_data[46]``)
slew / capacitance pins, slow (func)        23 / 1                          23 / 10
port skew, func slow                        0.704 ns, 269 of 423 over       0.501 ns, 1 of 423 over
port skew, shift slow                       1.356 ns, 6 over                1.384 ns, 13 over
clock-pin slew, typical                     295 ps, 7 pins                  300 ps, 12 pins
antennas                                    296 nets                        95 nets
routing shorts                              5 (VDD and VSS)                 2 (VSS, pin-edge strap)
LVS                                         1 short, VDD with VSS           1 short, VSS with two nets
DRC, main rules                             clean                           clean
idle / partial power (own check)            17.1% / 59.2%                   16.9% / 59.2%
macro clock offset (own check)              pass                            pass (slow mean 1.076 ns,
                                                                            fast least 0.421 ns)
hand-off views                              ``scan_out[6]`` +55 ps          ``scan_out[6]`` +51 to +55 ps
                                            (``shift_slow``)                (slow and typical, every mode)
cells, cell area                            43,785, 719,335 um2             44,149, 724,778 um2
==========================================  ==============================  ==============================

Hold, reset timing, port skew in the mission modes, antennas and the supply
shorts all moved towards closure, but setup moved away. The worst path runs
from ``u_lane0.write_bank[3]`` to the A_MEN of the bank 12 macro through two
``sg13g2_buf_1`` fanout buffers that the round's electrical repair made; it
judged them on placement estimates, and once routed they drive 365 and
380 fF with 2.3 to 2.4 ns of slew::

     7  365.4515    2.3082    1.5980    7.9102 ^ fanout14708/X (sg13g2_buf_1)
     8  380.4101    2.4012    2.0691    9.9793 ^ fanout14707/X (sg13g2_buf_1)

The capacitance pins are of the same kind (``fanout14725`` at 798.5 fF). The
worst slew pin, ``wire12986/A`` at 3.43 ns on a spine N return net, was
already over before the round; its driver is the largest of its family. The
clock pins over 150 ps sit behind ``sg13g2_buf_16`` drivers with long leaf
wires, which a resize cannot help.

5 Second round
--------------

A second round on the layout of run b was first started with the scripts
changed for rounds (the markers of the round before, fresh names for the
round's cells, no earlier guides for the nets that the router marked). The
``make views`` part of the ``make signoff`` of run b, still running, saw the
changed scripts, ran the stage again from its first round, and both sessions
wrote the same files of the flow's results folder. Both were stopped and
nothing of them is counted; the layout and sign-off of run b above had been
written before the clash. ``make views`` was then run again on the layout of
run b alone, and once more with ``-k``, since the first miss stops it: the
clock to output of ``scan_out[6]`` is 51 to 55 ps beyond flat timing in the
slow and typical views of every mode against a tolerance of 50 ps, and the
fast views are within it. The fifth pass's record names ``shift_slow`` alone
for the same reason.

Run c (``post_eco_c``) is that second round, made again as a scratch run in a results folder
of its own with the round scripts of commit ``2e4cbaf``, on the layout of run
b, its sign-off parasitics and its last route's two markers. Its repair
session read setup -3.840 to -0.563 ns (electrical repair and three drivers
upsized, -1.913 ns), changed 444 nets and put 115 diodes; the route removed
342 wires, gave 17,010 guides back and reached 0 violations in 21 iterations
(19 minutes on seven threads). The final stage was run on it in the same
folder, and the layout was then read by ``make signoff`` in place of run b's
final layout, whose files were kept aside and put back afterwards.

Its ``signoff`` run ends::

  SIGNOFF FAIL lsa (not signed off): 22 passed; failed: routing, lvs, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``routing`` and ``lvs`` fail only because the pending list still held their
rows: the routing has no violation and LVS no short. With the pending list
written for run c, a run of the slack, electrical, clocks, antenna, routing
and record checks alone on the same layout reads routing as passed and the
rest as open. The table compares run c with run b.

==========================================  ==============================  ==============================
Check                                       Run b (``post_eco_b``)          Run c (``post_eco_c``)
==========================================  ==============================  ==============================
setup, slow                                 -3.840 ns, 663 endpoints        -1.344 ns, 288 endpoints
hold, recovery, removal                     output hold -0.009 ns           met
slew / capacitance pins, slow (func)        23 / 10                         3 / 6
ports without an input buffer               ``scan_in[2]`` to ``[4]``       ``scan_in[2]`` to ``[4]``
port skew, func / shift, slow               0.501 / 1.384 ns                met / 1.392 ns (6 over)
clock-pin slew, typical                     300 ps, 12 pins                 303 ps, 12 pins
antennas                                    95 nets                         44 nets
routing / LVS / DRC, main rules             2 shorts / 1 short / clean      clean / clean / clean
idle / partial power (own check)            16.9% / 59.2%                   16.9% / 59.1%
macro clock offset, slow mean / fast least  1.076 / 0.421 ns                1.089 / 0.427 ns (pass)
hand-off views (``make -k views``)          ``scan_out[6]`` +51 to +55 ps   the same, +51 to +55 ps
cells, cell area                            44,149, 724,778 um2             44,251, 727,055 um2
==========================================  ==============================  ==============================

The worst path of run c starts at ``u_lane0.write_valid``, whose clock comes
through the first ECO's far-pin buffer ``clock_far_30`` 1.4 ns after the
register mean, and runs through a chain of eight ``sg13g2_buf_1`` and
``sg13g2_buf_2`` rebuffer cells that the second round's setup repair strung on
it (``rebuffer15026`` to ``rebuffer15033``). The global route stage removes
such chains after its repair; the rounds do not yet. The layout is shown below
(``flow/final_picture.py`` on its GDS: macros as outlines, standard cells by
region, signal wiring on Metal2 to Metal5).

.. image:: post_eco_c_layout.png

Run d (``post_eco_d``) is a third round on the route of run c, made the same
way with the round scripts changed in two places: chains of four or more
rebuffer cells come out after each setup repair, as at the global route stage,
and an input port whose loads are not all buffers, delay cells or diodes gets
a buffer beside its pin (``scan_in[2]`` to ``scan_in[4]``, 3 buffers). The
repair removed 31 chained cells and changed 158 nets; the route removed 122
wires, gave 9,902 guides back and reached 0 violations in 16 iterations. A run
of the parasitics, slack, electrical, clocks, antenna and routing checks alone
on its route (no final stage, no DRC or LVS) read:

=====================================  ==============================  ==============================
Check                                  Run c                           Run d
=====================================  ==============================  ==============================
setup, slow                            -1.344 ns, 288 endpoints,       -1.174 ns, 123 endpoints,
                                       138.2 ns in all                 29.31 ns in all
hold                                   met                             met
slew / capacitance pins, slow (func)   3 / 6                           11 / 2
ports without an input buffer          ``scan_in[2]`` to ``[4]``       none
port skew, shift slow                  1.392 ns                        1.401 ns
antennas                               44 nets                         31 nets
routing                                clean                           clean
=====================================  ==============================  ==============================

Setup, the port buffers and the antennas improved, but slew grew: the worst
pin, ``broadcast_north_416/A`` at 4.25 ns, sits on a net driven by a new
buffer of the third round (``fanout15175``, 903.6 fF). The worst setup path
now runs from ``u_lane0.write_bank[0]`` to the A_MEN of the bank 12 macro.

``make`` on the commit after run d runs three rounds from the fifth pass's
layout with these scripts. That was not run end to end: its first round
differs from run b in leaving the marked nets without their earlier guides,
and its first two rounds remove rebuffer chains and buffer the ports.

6 Fourth to sixth rounds
------------------------

The repair sessions of runs b to d judged every net they made on placement
estimates, which miss the detours through the corridors: a ``sg13g2_buf_1``
of the third round drove 338 fF routed against 121 fF estimated. On a sample
of 748 routed nets of run d the extracted wire capacitance was 1.28 times the
placement estimate at the median and 1.55 times at the 90th percentile. The
rounds now raise the signal wire RC of the estimate by that 90th percentile,
measured on each round's own extraction, so that new buffers are sized for
the wire they will get. A session on the route of run d showed the effect on
``repair_design``: on the same 29 nets it put 32 buffers instead of 11.

The clock changes answer the two misses of the clocks check. A
``sg13g2_buf_16`` whose leaf still gives more than 0.2 ns at a clock pin
gets a repeater among its far sinks (or among all of them when they lie
together), and the highest buffer that feeds late registers alone moves to an
earlier clock buffer within 150 um below the same clock gate, with
``sg13g2_buf_8`` links that bring it to about 0.7 ns behind the mean (0.3 ns
for registers that meet a ``clk_core`` port, which are late from 0.42 ns).
Slew and capacitance are also read with the test nets released, since nets
that are constant in func count in shift (``fanout9341`` at 384.9 fF).

Each round was run as before, as a scratch run in its own results folder on
the route and sign-off parasitics of the round before, and read by the
parasitics, slack, electrical, clocks, antenna and routing checks alone.

- Run e, fourth round on run d, put a twin of each slow leaf driver on the
  driver's own input net instead of a repeater. Setup came to -0.670 ns and
  slew to 0 pins, but the twin for bank 2's owner registers (``post_clock_0``)
  took a new branch of its input clock net that was routed the long way
  round: those registers came 2.32 ns behind the mean in shift, with hold
  -0.820 ns and removal -0.694 ns on them. The run is kept as a failed trial.
- Run f, fourth round on run d again, with repeaters (commit ``56cecfc``).
- Run g, fifth round on run f (commit ``b9919ec``), with port registers and
  one repeater for leaves whose sinks lie together.

The table gives the checks of the three runs against run d.

=====================================  ============  ============  ============  ============
Check                                  Run d         Run e         Run f         Run g
=====================================  ============  ============  ============  ============
setup, slow (endpoints)                -1.174 (123)  -0.670 (48)   -0.251 (14)   -0.247 (19)
hold, every mode and corner            met           -0.820 ns     met           met
removal                                met           -0.694 ns     met           met
slew / capacitance pins                11 / 2        0 / 6         0 / 0         0 / 0
port skew, func / shift, slow (ns)     0.485 / 1.401 0.504 / 2.319 met / met     met / met
clock-pin slew, typical                300 ps, 12    265 ps, 3     304 ps, 3     met
antennas                               31 nets       12 nets       22 nets       10 nets
routing                                clean         clean         clean         clean
changed nets / route iterations        158 / 16      185 / 21      192 / 16      79 / 8
=====================================  ============  ============  ============  ============

From run f on, the electrical check passes, and from run g on the clocks check
as well. ``signoff`` then fails those checks only because the pending list
still held their rows. The worst setup path of runs f and g comes from the
input ``raw_in_data[40]`` through two hold delay cells to
``u_raw.stage1_data[40]``. The second cell, ``hold11739``, drives 840 um of
spine S (231 fF) with 1.46 ns of slew and 1.80 ns of delay, because the
pass-through flops stand along the whole spine. The other 18 endpoints of run
g miss by less than 0.06 ns.

While this path was read, two faults of the repair sessions came to light.
Both hold for every earlier round.

- A corner's SPEF file, read after an edit, drops the estimates of the nets
  that it does not hold, so every net that the session made had no wire in
  the session's own timing at either corner (``report_net`` on a new buffer's
  net gave 0.146 pF of wire after ``estimate_parasitics`` and none after
  ``read_spef -corner slow``). The repair commands estimate the nets they
  change for themselves, but the figures that the session prints, and its own
  clock moves, saw the new nets as bare pins. This is why the twin of run e
  looked harmless.
- Read whole, the files also gave a net whose loads had moved to a new buffer
  its old routed wire.

The sessions now leave the nets whose pins changed out of the files
(``flow/spef_without.py``) and estimate those and every new net one by one
after each read (``est::estimate_parasitic_net``). A delay cell that drives
more than 80 fF of wire gets a ``sg13g2_buf_4`` beside it, and hold is
repaired after that.

Run h (``post_eco_h``) is the sixth round, on run g, with these changes
(commit ``d1258d7``). It put 110 buffers behind delay cells and 7 diodes and
changed 252 nets; the route removed 134 wires, gave 2,836 guides back and
reached 0 violations in 11 iterations. Its checks
read setup -0.041 ns over 11 endpoints (0.136 ns in all), from ``cgm_ready``
to ``u_fifo.head_word[24]``, where ``_27107_`` (``sg13g2_a22oi_1``, a cell of
one size) drives 117 fF with 1.52 ns of slew. Hold, electrical, clocks and
routing are met, and 16 nets break the antenna ratio, two of them clock nets
(``clknet_leaf_1_clk_core`` at the bank unit gate, ``clock_slew_net_2810246``),
which the rounds give no diode.

The final stage was then run on run h's route inside ``make signoff
ROUTE_WITH_OVERFLOW=1 NUM_CORES=8`` in the fifth pass's build at commit
``d1258d7``, with the stage ``eco_post`` marked done on that route, since the
build's own stage would have run the six rounds from the fifth pass again. Its
``signoff`` run ends::

  SIGNOFF OPEN lsa (not signed off): 26 passed; open: antenna, slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Routing, LVS, the main DRC rules, electrical, clocks, IR and power pass. The
project's checks of the same run read idle power 16.7% of the sustained run
(limit 15%, open) and partial 59.0%, a macro clock offset of 1.085 ns mean at
the slow corner and 0.421 ns least at the fast one (pass), and pass the
enable, gating, scan shift, four-state, utilisation and TopMetal2 checks. The
BIST netlist run passes all 16 macros, and the planted fault fails macro 5
alone. ``make views`` fails as before on ``scan_out[6]`` (+55 and -50 ps beyond
flat timing in ``shift_slow``, tolerance 50 ps). The final layout holds 44,438
cells (731,000 um2, 56.08%). It is shown below, drawn as run c's.

.. image:: post_eco_h_layout.png

A seventh round (run i) was started on run h with two more changes: a gate of
one size on a path that misses setup also gets a buffer when it drives more
than 80 fF, and clock nets get diodes as well. Its repair session put no such
buffer, because in the session's own timing the ``cgm_ready`` path met setup
(see below), and its setup went to -0.683 ns after ``repair_design`` and to
-0.296 ns after legalisation. It was stopped before its route. A session on
run h's route up to the same step then showed the cause: ``repair_design``
had split a net with ``fanout15841``, a ``sg13g2_buf_1`` that drove 218 fF
with 1.37 ns of slew on the path from ``u_mbist.bist_wen`` to the bank 1
macro, as ``fanout15177`` had done on the third round. With ``sg13g2_buf_1``
left out of the rounds it put a ``sg13g2_buf_2`` there, and setup after the
step read -0.072 ns.

Run j (``post_eco_j``) is that seventh round made again with ``sg13g2_buf_1``
left out (commit ``6ef1aa3``). It put 10 buffers behind delay cells and 3
behind gates of one size, 16 diodes (2 of them on clock nets) and changed 54
nets; the route reached 0 violations. Its checks read antennas 16 to 4 nets,
clocks, electrical and routing met and hold met, but setup -0.062 ns over 18
endpoints (0.465 ns in all), from ``u_pixin.beat_valid`` to
``u_drain.position[19]``. The session's own setup read -0.050 ns before the
diodes and legalisation and -0.188 ns after them.

Run k (``post_eco_k``) is an eighth round on run j with the same scripts. It
put 5 diodes and changed 10 nets, and its setup repair changed nothing: the
worst path, from ``u_pixin.beat_valid`` to ``u_drain.position[19]``, carries
two hold delay cells (``hold12587`` and ``hold14819``, 0.90 and 0.74 ns) and a
``sg13g2_nand4_1`` with 0.94 ns of slew below the 80 fF at which the rounds
buffer it. The route reached 0 violations, and the checks read 1 antenna net
and setup -0.047 ns over 13 endpoints (0.222 ns in all), with hold, clocks,
electrical and routing met. The setup change from run j comes from the seven
nets routed again alone.

The final stage was run on run k's route in the same way as on run h's, inside
``make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8`` at commit ``937bdd8`` with
the stage ``eco_post`` marked done on that route. Its ``signoff`` run ends::

  SIGNOFF OPEN lsa (not signed off): 26 passed; open: antenna, slack, record; not applicable: lock, frozen, rebuilt, levels, faults

as run h's did, now with 1 antenna net and setup -0.047 ns. The project's
checks read idle power 16.7% (open) and partial 59.0%, a macro clock offset
of 1.082 ns mean (slow) and 0.417 ns least (fast, pass), and pass the other
checks; the BIST netlist run passes, and ``make views`` fails on
``scan_out[6]`` (+55 and -50 ps in ``shift_slow``). The layout holds 44,458
cells (731,426 um2, 56.09%).

.. image:: post_eco_k_layout.png

The hand-off views miss on ``scan_out[6]`` in every run. Its pin is on the
south edge, and its driver (``wire10968``) stands 1,948 um away from it;
189 of the 239 outputs are driven from more than 150 um. A long port net is
the likely cause of the model's error, which was not confirmed. A
``sg13g2_buf_8`` beside every such output pin was tried in a session on run
h's route: its own timing fell to -0.631 ns setup at the slow corner (fast
setup from 2.46 to 0.62 ns), so the change was not kept.

The session's timing and ``signoff``'s still differ on the port paths. The
constraints hold each port delay to the clock arrival at the register nearest
the mean, which ``signoff`` chooses on its own extraction
(``g_bank[2].u_bank.read_word[28]``, 3.765 ns at the slow corner), while the
sessions read the SDC that the flow wrote at an earlier stage, with that
choice frozen (``u_fifo.g_entry[22].word[51]``). The sessions therefore see
the inputs about 0.1 ns early: run g's layout read -0.142 ns in the session
against -0.247 ns in ``signoff``. Reading the constraints again in the session
would remove the difference; that was not done.

7 Not run
---------

The release run (``--release``) and a run with ``--record`` were not made on
these layouts, and the kit's extra DRC rules were not run. The grid change of
section 3 was checked on a floorplan database only. ``make signoff`` on the
last commit, which runs the six rounds from the fifth pass's layout with that
commit's scripts, was not run end to end: the rounds of runs b to h each used
the scripts of their own commit.
