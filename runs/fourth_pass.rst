Fourth pass: clock tree branches and the ECO stage, judged at global route
==========================================================================

This pass carries the RTL of the closure work (unit gates that open on work,
no input port into a gate enable, the drain's return register, the reset
released by region) and a clock tree built for the port budgets: a branch of
its own for the pass-through, the test clock of the hclk domain delayed to
the register mean in shift, buffers beside the clock gates and clock slew
repair on leaf nets. Every attempt was run as ``make signoff
BACKEND_CPUS=7-14 NUM_CORES=8`` on a clean checkout with an empty build
folder, and fast-forwarded at the stage that changed, as in the third pass.
No attempt reached detailed routing within the session: each is judged at
the tree or at global route, as the way of working asks.

Attempts
--------

The table gives each attempt, what stopped it and the figures that decided
the next one. Setup and hold are the flow's own at the slow corner (hold
also at the fast one), with parasitics estimated at placement for the tree
and from the global route after it.

==========  =========  =============================================  ===============================================
Attempt     Commit     Tree and global route                          Stopped because
==========  =========  =============================================  ===============================================
a           f98f5ac    tree: setup +0.020, hold +0.091 / +0.060;      hold repair cycled at -1.188 ns
            (RTL       global route: overflow 42, setup -2.712 to     (u_lane0.return_word[40] SCD) for about 1,400
            913a80b)   -0.256 after repair, hold -2.143 / -1.730,     iterations (45 minutes); TNS fell from -388 to
                       576 endpoints under -0.3 ns                    -11 ns
b           3b90d67    tree: setup -4.094 (TNS -3,815)                clock slew repair put 358 buffers on every
            (RTL                                                      level of the tree
            ff3de03)
c           06f9fc0    tree: setup -1.255 (TNS -283) at the macro     buffers before the tree: the tree builder put
                       inputs                                         23 delay buffers behind the drain gate (drain
                                                                      registers 1.3 ns after the mean), and the
                                                                      macro gates kept the placed -1.0 ns latency
d           e858757    tree: setup +0.018, hold +0.077 / +0.060       hold repair cycled at -0.424 ns on scan inputs
                                                                      of bank slice flops (see below)
e           f5479fd    global route of d with delay cells on scan     ended at global route with 245 overflows;
                       inputs first (see below)                       routed in detail in the release run
g           scratch    global route of d with 40% electrical margin,  the fresh route moved the clock arrivals
            (from      a second repair round and a fresh route        (hold -1.869 ns); stopped before detailed
            f5479fd)                                                  routing
==========  =========  =============================================  ===============================================

Attempt a: hold at global route
-------------------------------

The tree of attempt a met its own estimate (setup +0.020 ns, hold +0.091 ns),
but with the global route's parasitics hold fell to -2.143 ns, with 576
endpoints under -0.3 ns, against -0.688 ns on the third pass. The worst were
removal checks at the regions' reset pins and scan inputs::

    0 | ... |  -2.143 | -387.916 | u_lane1.stage4_valid$_DFF_PN0_/RESET_B
   30 | ... |  -1.253 | -337.107 | g_bank[14].u_bank.expect_local$_DFF_PN0_/RESET_B
  930 | ... |  -1.188 |  -15.504 | u_lane0.return_word[40]$_DFF_P_/SCD

On the tree's estimate the release registers hung behind a chain of 20
delay buffers that the tree builder had put in to balance them against the
gated branches, while the unit gates drove the roots of their trees over long
wires from a gate of the smallest size (u_pipe_gate's output: 607 ps of slew,
0.55 ns at the slow corner). The wires of the gated branches grew with the
global route's parasitics and the chains did not, so the gated registers came
out up to 2 ns later than the chains. The fix that followed puts a buffer
beside every clock gate and the test mux whose farthest load is over 30 um
away (39 on attempt d), after the tree is built.

Attempts b and c
----------------

Attempt b also walked the clock slew repair through every level of the tree
and put buffers on branch nets: setup after the tree fell to -4.094 ns. The
repair now works on leaf nets only. Attempt c put the gate buffers in before
the tree was built. The tree builder then balanced around them with a chain
of 23 delay buffers behind the drain gate, and the macro gates, no longer the
drivers of the macro clock nets, were not found when the placed latency was
removed, so the macro branch was timed as ideal (-1.0 ns) and setup read
-1.255 ns at the macro inputs. Both were stopped at the tree.

Attempt d: the tree
-------------------

These figures are from the tree of attempt d, with parasitics estimated at
placement. Port skew is read from every register on a path to or from a port
against the mean arrival of its clock, by a scratch script outside the
repository; sign-off judges it on the routed layout.

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
placement: cells / logic cells / flops         36,489 / 21,069 / 4,417
tree: setup WNS, slow (ns)                     +0.018
tree: hold WNS, slow / fast (ns)               +0.077 / +0.060
gate output buffers / leaf slew buffers        39 / 42
pass-through branch, lag to the mean (ns)      -0.133 (no delay buffer)
test clock in shift, lag to the mean (ns)      +0.041, 15 delay buffers
macro offset, slow (ns)                        mean 0.879, least 0.833 (check PASS)
macro offset, fast (ns)                        mean 0.415, least 0.381 (floor 0.415, FAIL)
port registers off the mean, typical           485 registers, worst +0.37 ns
port registers off the mean, slow              3 over 0.5 ns, worst 0.55 ns
                                               (u_ahb.u_read_gate, hclk bar 0.6 ns)
port registers off the mean, shift             1,054 registers, worst 0.59 ns (bar 1.2)
clock pins over 150 ps, typical                3 (u_pixin.beat_first 236 ps)
=============================================  ==================================

On the third pass's tree the same reading gave 66 port registers over 0.5 ns
(worst 1.10 ns) in func and 170 over 1.2 ns in shift, and 54 clock pins over
150 ps (955 ps at u_raw.stage1).

Attempt d: global route
-----------------------

The global route of attempt d overflowed in 63 places (Metal4 41, TopMetal1
12, Metal5 6, Metal2 3, Metal3 1), against 37 on the third pass and 42 on
attempt a; the corridor map was not drawn, since the stage did not end.

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
global route: overflow                         63
global route: setup WNS / TNS, slow (ns)       -4.141 / -389.5
global route: hold WNS, slow / fast (ns)       -0.659 / -0.800
global route: slew / capacitance pins          429 / 91
electrical repair                              331 buffers in 224 nets, 10 resized
setup repair: WNS from / to, slow (ns)         -0.845 / +0.050 (112 endpoints)
hold repair: endpoints, under -0.3 ns          868, 253
hold repair: WNS / TNS after 770 iterations    -0.424 / -9.07 ns, unchanged for 40 iterations
=============================================  ==================================

Setup closed at global route, from -4.141 ns before the electrical repair (the
slew of long nets) and -0.845 ns after it. Hold began 1.5 ns better than on
attempt a, so the buffers beside the gates took out most of the skew between
the gated branches and the chains. Hold repair then went from -159.6 ns of TNS
to -9.07 ns and began to cycle, inserting and removing buffers, on scan inputs
of bank slice flops::

      0 | ... |  -0.800 | -159.648 | g_bank[12].u_bank.read_owner[3]$_DFF_PN0_/SCD
    380 | ... |  -0.424 |  -29.598 | g_bank[7].u_bank.read_owner[0]$_DFF_PN0_/SCD
    770 | ... |  -0.424 |   -9.070 | g_bank[7].u_bank.read_owner[0]$_DFF_PN0_/SCD

The run was stopped there, in the hold repair of the mission modes, with the
repair of the shift mode and the antennas still to come (attempt e below). A scan input of a
bank slice flop is fed by its neighbour in the chain, which the stitch picks by
place and which may hang from another gated branch. The next attempt should
stitch neighbours on the same branch where it can, or fix these inputs with
delay cells on their own nets, rather than bound the repair.

Attempt e: delay cells on scan inputs
-------------------------------------

Attempt e kept the tree of attempt d (the stamps kept every stage before the
global route) and put 285 delay cells (sg13g2_dlygate4sd3_1) on the nets of
scan inputs that missed hold by over 0.2 ns, before hold repair. Hold repair
then ended by itself in both modes:

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
hold repair, mission modes                     760 endpoints, -0.427 to -0.196 ns, TNS -86.8 to -0.505 ns
hold repair, shift                             22 endpoints, -0.517 to -0.196 ns, TNS -3.13 to -0.395 ns
after repair: setup WNS / TNS, slow (ns)       -0.554 / -2.116
after repair: hold WNS, slow / fast (ns)       +0.125 / -0.196
after repair: slew / capacitance pins          32 / 5
after repair: overflow                         245 (Metal4 162, Metal5 28, Metal3 21)
antennas before / after repair                 991 / 0 nets
after antennas: setup WNS, slow (ns)           -0.350
after antennas: hold WNS, slow / fast (ns)     +0.125 / -0.194
after antennas: slew pins                      82
=============================================  ==================================

The corridor map after the antennas is runs/lsa_congestion_fourth.png (made by
flow/route_congestion.py from the routed database of this stage). On its own
grid of 7.2 um the corridors between the macro rows use 54% to 79% of their
vertical tracks, the most at the west corridor's mouth under spine N (79.4%
at y = 1310 um); its overflow count (7,202, nearly all Metal4) is read on that
grid and is not the global router's figure.

The last hold misses are scan inputs of bank slice flops again
(g_bank[2].u_bank.read_owner[2] SCD), which the repair could not mend. The
repair's buffers took the overflow from 63 to 245, most of it on Metal4 in
the corridors, and setup from +0.050 to -0.554 ns. With overflow left, the
route stage does not start, and it was not forced: the next pass has to give
the corridors their room back (fewer and shorter hold buffers, the repeaters
of the broadcast nets) before detailed routing.

The ECO stage on the third pass's layout
----------------------------------------

The ECO stage (flow/eco.tcl) was tried on the third pass's routed database,
read with the parasitics that ``signoff run --only parasitics`` extracts from
it, one file a corner. Its starting figures equal sign-off's: setup -3.468
ns, 495 slew and 213 capacitance pins at the slow corner. Repair added 459
buffers for slew and capacitance and 193 hold buffers, and 3,694 nets lost
their wires. The incremental global route had not ended after 40 minutes
without ``-allow_congestion``; with it, the detailed route went from 39,249
violations to none::

  [INFO DRT-0199]   Number of violations = 39249.
  [INFO DRT-0199]   Number of violations = 8122.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The stock antenna repair then found 484 nets, and the detailed route after it
stopped with ``[ERROR DRT-0352] Input route guides are congested``. Antennas
are now repaired in the ECO stage with congestion allowed, and the route
stage's own repair is left out. On the second trial the repair with congestion allowed went on
without that error, and its detailed route had come from 63,784 to 2,586
violations in ten iterations when it was stopped at the end of the session.

Tree trials on the third pass's placement
-----------------------------------------

Before attempt a, the branches were tried on the third pass's placement. A
net without a driver for the pass-through, as for the macros, did not serve:
with ``-clk_nets`` the tree builder took 4 of its 262 sinks and left the
pass-through flops on one buffer. A root buffer of their own, put in before
the tree, made them a branch that the tree builder balances (lag -0.086 ns).
Slews read again in the same session after ``insert_buffer`` kept their old
values, so a second round of slew repair stacked buffers on nets that a fresh
session found within the limit; the repair now makes one pass.

Attempt g: electrical margin and a second repair round
-------------------------------------------------------

Attempt e was routed in detail in the release run (runs/release_1_0.rst).
Extracted there, the nets from the spine return selects to the FIFO and the
lanes carried 1.15 to 1.8 times the capacitance that the global route's
estimate had given them, and 452 pins broke the slew limit against 32 at
global route:

=============================  =====================  =====================
Driver                         Global route (pF)      Extracted (pF)
=============================  =====================  =====================
u_xbar.u_spine_south/_0975_/Y  0.262                  0.405
u_xbar.u_spine_north/_0707_/Y  0.235                  0.379
u_xbar.u_spine_north/_1227_/Y  0.192                  0.328
u_xbar.u_spine_south/_0907_/Y  0.176                  0.311
=============================  =====================  =====================

Attempt g started again from the tree of attempt d, in a scratch checkout at
7 threads with the stage's script run directly, and changed only the global
route stage: electrical repair with a margin of 40% on slew and capacitance,
then after hold repair a second round of electrical, setup and hold repair,
and at the end a fresh global route of the repaired netlist with 100 rounds
against overflow. (Attempt f, the second round without the margin, was
stopped in its first hold repair when the extracted figures came in.)

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
electrical repair with margin                  about 900 buffers (331 on attempt e)
after setup repair: setup WNS, slow (ns)       -0.083 (TNS -0.111)
after hold repair: setup WNS, slow (ns)        -0.721 (TNS -21.7)
after hold repair: hold WNS, fast (ns)         -0.170
after hold repair: overflow                    234
after the second round: setup WNS, slow (ns)   +0.019
after the second round: hold WNS, slow / fast  +0.099 / -0.168 (u_lane0.return_word[62] SCD)
after the second round: slew / cap pins        6 / 0
after the second round: overflow               292
fresh global route: overflow                   20 (46 minutes)
fresh global route: setup WNS, slow (ns)       -2.474
fresh global route: hold WNS, slow / fast      -1.531 / -1.869
=============================================  ==================================

The second round closed setup at global route for the first time after hold
repair, and a fresh route took the overflow from 292 to 20. But the fresh
route also routed the clock nets again, and their new wires moved arrivals by
up to about 1.8 ns, so hold and setup broke. The next attempt should keep the
second round and the margin, and take the overflow down with the clock nets'
guides held (rerouting only signal nets), or route the clock nets first. The
attempt was stopped before detailed routing.

What was not run
----------------

Attempts a to d and g were not routed in detail. Attempt e was, in the
release run, and its figures are in runs/release_1_0.rst.
