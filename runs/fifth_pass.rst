Fifth pass: ECO on the release layout
=====================================

Release 1.0 (runs/release_1_0.rst) left its ECO stage empty, because the
repair there had timed the nets it made without wires. This pass writes the
ECO stage again and runs it on the same routed layout: the RTL, the
placement, the clock tree and the route of release 1.0 are kept, and only the
stages from the ECO on run again.

How it was run
--------------

All runs were made at 8 threads on cores 7 to 14, in the checkout of release
1.0, which was fast-forwarded at each commit below. ``make signoff
ROUTE_WITH_OVERFLOW=1 NUM_CORES=8 BACKEND_CPUS=7-14`` reran the stages whose
inputs had changed. Trials before the first commit ran the ECO scripts in a
flow variant of their own on a copy of the routed database, and each was
judged by ``signoff run --only`` on its result.

The ECO now has two stages, ``eco`` and ``eco_route``:

=============  ====================  =================================================================
Stage          Session               Content
=============  ====================  =================================================================
eco            flow/eco.tcl          sign-off's extraction of the routed layout read over placement
                                     estimates, always-on clock buffers to ``sg13g2_buf_8``, far clock
                                     pins buffered, electrical, setup and mission-mode hold repair
eco            flow/eco_shift.tcl    shift constraints: reset removal delay cells and hold repair,
                                     then every signal wire removed and a fresh global route
eco_route      flow/eco_route.tcl    repair on that global route's parasitics: electrical, setup,
                                     hold, delay cells on scan and reset inputs
eco_route      flow/eco_detail.tcl   antennas on the global route, detailed route, fill
=============  ====================  =================================================================

The ``eco`` stage of the last run is the one that ran at commit ``5ec77e0``,
before the stage was split in two at ``29e82fe``. Its scripts and inputs were
the same at both commits, so its stamp was committed for that result by hand
with the split stage's list of inputs, and only ``eco_route`` ran again.

Trials and what each showed
---------------------------

The table gives each run of the ECO, the tool's figures that decided it and
what followed.

====  ========================================  ========================================  ==========================================
Run   Change                                    Result                                    Next
====  ========================================  ========================================  ==========================================
a     files read over placement estimates       the slow setup read -2.683 ns with the    placement estimates first, then the files
                                                files alone and -0.569 ns with placement
                                                estimates alone
b     electrical and setup repair               electrical repair re-estimates every net  files read again after electrical repair
                                                from placement (17 slew pins seen); read
                                                again, setup -0.719 ns
c     incremental route of the 8,115 changed    router 28,074 to 0 violations in 10.5     full reroute
      nets (wires destroyed, each net           minutes, but sign-off read 1,296 nets
      disconnected and connected again)         open, 19,273 minimum-area markers, setup
                                                -0.691 ns and hold -0.103 ns
d     full reroute, far clock pins buffered     hold -1.435 ns at the fresh global route:  far pins buffered only within 100 um
      at the middle of their spread             buffers between spread pins took up to
                                                0.78 ns at the fast corner
e     far pins within 100 um only               hold -0.636 ns at the fresh global route  repair on that global route (eco_route)
f     eco_route, hold repair only               hold repair stopped at -0.351 ns, one      delay cells on scan and reset inputs
                                                buffer kept of 381 endpoints
g     delay cells on scan and reset inputs      global route: setup -0.085 ns, hold       detailed route, sign-off
                                                -0.047 ns (fast), no slew or capacitance
                                                pin over
====  ========================================  ========================================  ==========================================

Run c is the reason for the full reroute. Started ahead of the repair, the
incremental global route gave the resizer routes of its own for the changed
nets, and setup repair stopped with::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Started after the repair, the same route left nets such as ``raw_out_valid``
open (``wire13076/X on Metal1 ... does not reach port raw_out_valid``).

Clock power
-----------

The tree builder uses ``sg13g2_buf_16`` for every clock buffer, the 127 delay
buffers of its latency balancing on ``clk_core`` among them::

  [INFO CTS-0033] Balancing latency for clock clk_core
  [INFO CTS-0036]  inserted 127 delay buffers

Read on the release layout at the typical corner with its extracted
parasitics, the 259 buffers ahead of every gate took 7.236 mW (4.230 internal,
3.006 switching), most of the 9.858 mW of idle power. 142 of them drive less
than 50 fF. Downsized on the release layout, with the arrivals read at the
slow corner:

==========================================  ===========  ===========================================
Buffers ahead of the gates                  Power (mW)   Arrival change at the slow corner (ns)
==========================================  ===========  ===========================================
as built (``sg13g2_buf_16``)                7.236        \-
``sg13g2_buf_8`` where slew stays 0.10 ns   5.196        gates +0.02, pass-through +0.10, ungated
                                                         registers +0.12
smallest of 2, 4, 8, 16 at 0.10 ns          4.206        gates +0.31, pass-through +0.80, ungated
                                                         registers +0.97
==========================================  ===========  ===========================================

The ECO takes the first, which leaves the tree's balance as it was. The
second needs the latency chains shortened to match, which is left for the
tree itself.

Global routes of the ECO
------------------------

The fresh global route of the repaired netlist ended with 164 overflows (4
at most in one cell, against 245 on release 1.0). Read with its own
parasitics, in the mission modes:

=============================================  ===========  ===========
Figure                                         After eco    After
                                               (run e)      eco_route (run g)
=============================================  ===========  ===========
setup WNS, slow (ns)                           -1.954       -0.085
setup TNS, slow (ns)                           -28.228      -0.122
hold WNS, slow (ns)                            -0.432       -0.037
hold WNS, fast (ns)                            -0.636       -0.047
slew / capacitance pins                        42 / 6       0 / 0
=============================================  ===========  ===========

The worst hold paths of run e ran into the bank slices' reset pins from the
region release registers and into scan inputs. Hold repair on the global
route stopped on such pins (run f), and ten delay cells there, with a second
hold repair, brought hold to -0.047 ns. Antenna repair on the global route
left no net over the ratio.

Detailed route
--------------

The detailed route of run g started on the 164 overflows and converged
slowly in the middle of the die, over the middle macros of the R2 and R3 rows
at y = 1,200 to 1,300 um, where release 1.0's two Metal5 shorts to VSS also
stood. Of the 363 markers of its 10th iteration, 246 were Metal4 and Metal5
shorts, 130 of them within 100 um of x = 1,300 um and y = 1,250 um::

  [INFO DRT-0199]   Number of violations = 48001.
  [INFO DRT-0199]   Number of violations = 24111.
  [INFO DRT-0199]   Number of violations = 3478.
  ...
  [INFO DRT-0199]   Number of violations = 182.    (13th iteration, 8 minutes)
  [INFO DRT-0199]   Number of violations = 140.    (14th iteration, 10 minutes)
  ...
  [INFO DRT-0199]   Number of violations = 5.      (55th iteration)
  [INFO DRT-0199]   Number of violations = 7.      (58th iteration, 25 minutes)

Iterations from the 13th on ran mostly on one thread, and the 58th took 25
minutes on one thread alone. The route ended after two hours and 40 minutes
with 6 violations::

  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0198] Complete detail routing.

Sign-off
--------

The whole ``signoff`` run inside ``make signoff`` (run ``fifth_pass_eco``)
read the routed layout as follows, against release 1.0. It ended SIGNOFF FAIL:
open on slack, clocks, electrical, antenna, routing and LVS, and failed on the
record (``runs/signoff.csv`` holds release 1.0) and on the pending list's DRC
row, because the main DRC rules now pass::

  SIGNOFF FAIL lsa (not signed off): 21 passed; failed: drc, record; open: routing, antenna, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

==========================================  ==========================  ==========================================
Check                                       Release 1.0                 Fifth pass
==========================================  ==========================  ==========================================
setup, slow                                 -2.683 ns, 475 endpoints    -2.373 ns, 247 endpoints
hold, fast                                  -0.189 ns, 49 endpoints     -0.107 ns, 51 endpoints
recovery / removal                          met / -0.968 ns (shift)     -0.090 ns (func) / -0.018 ns (func, fast)
output hold, fast                           -0.115 ns (shift)           -0.023 ns (func, cgm_data[46])
slew / capacitance pins, slow               452 / 181                   23 / 1
port skew, func slow                        0.993 ns, 56 over           0.704 ns, 269 of 423 over
port skew, shift slow                       met                         1.356 ns, 6 over
clock-pin slew, typical                     529 ps, 9 pins              295 ps, 7 pins
ports without a buffer                      none                        scan_in[2] to scan_in[4]
routing                                     2 shorts to VSS             5 shorts to VDD and VSS (Metal4, Metal5)
LVS                                         1 short                     1 short, VDD with VSS through net7912
antennas                                    258 nets                    296 nets
DRC, main rules                             4 markers (TM1.b)           clean
idle / partial power (own check)            21.4% / 61.4%               17.1% / 59.2%
macro clock offset (own check)              slow mean 1.265 ns (fail)   1.108 ns slow, 0.444 ns fast (pass)
==========================================  ==========================  ==========================================

Setup routed is far from the global route's -0.085 ns: the second repair
trusted the fresh route's parasitics, which the spine return nets exceed once
routed, as on release 1.0. The worst path now runs from ``u_lane1.read_bank``
to the address of the bank 8 macro. The setup repair also removed the input
buffers of three scan ports (UnbufferMove was left on), which sign-off's port
buffer rule catches. The new shorts stand at the R2/R3 pair (y = 1,257 to
1,274 um) and at y = 1,644 um, all at x = 1,238 to 1,404 um, where the route
converged slowly. In idle, the trunk fell from 2.557 to 1.909 mW, the branch
to the ungated registers from 2.633 to 1.748 mW and the pass-through branch
from 2.064 to 1.448 mW (``make power-ir``). The hand-off views read back, but
the shift model's clock to output at ``scan_out[6]`` is 55 ps beyond flat
timing against a tolerance of 50 ps. The layout is not released.

What was not run
----------------

Sign-off was run on the layout of run c (``signoff run --only
parasitics,slack,electrical,clocks,routing,antenna``) and on the final layout.
Runs d to f were judged by the flow's own global-route figures. The release run
(``--release``) and a run with ``--record`` were not made on the final layout,
and the kit's extra DRC rules were not run. The power of the downsized clock
buffers was read with scratch scripts on the release layout at the typical
corner, not with ``make power-ir``. The clock-tree and placement changes of
runs/idle_clock_study.rst were not routed.
