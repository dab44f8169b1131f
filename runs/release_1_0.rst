Release 1.0: the routed layout of attempt e
===========================================

This is the record of the run from which release 1.0 goes out. The layout is
the first detailed route of the RTL of the closure work (commit ``ff3de03``),
built from attempt e of the fourth pass (runs/fourth_pass.rst). The design is
not signed off: the whole ``signoff`` run ends SIGNOFF OPEN, and the release
run fails on the open items.

How it was run
--------------

``make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8 BACKEND_CPUS=7-14`` ran on a
clean checkout of commit ``f5479fd`` with an empty build folder, at 8 threads
on cores 7 to 14, as attempt e. Its stages up to global route ran in the
session before. The checkout was fast-forwarded three times at the ECO stage, and
``make signoff`` was started again in the same folder; the content stamps kept
every stage before it:

=========  ===================================================  ===========================================
Commit     Stage it changed                                     Why the run was stopped there
=========  ===================================================  ===========================================
f5479fd    (start: synthesis to the detailed route)             \-
6818118    flow/eco.tcl: route after the antenna diodes ends    the route after the diodes stayed at 9 to 16
           at its 24th iteration, two rounds at most            violations from its 21st to its 44th
                                                                iteration, 16 to 18 minutes each
b32d0b5    flow/eco.tcl: no antenna rounds                      the second round's route stayed at 44 to 107
                                                                violations from its 16th iteration, with one
                                                                iteration on a single thread for over 15
                                                                minutes
bb66627    flow/eco.tcl: repair left out                        the final stage read setup -6.702 ns after
                                                                the repair, against -2.683 ns before it
=========  ===================================================  ===========================================

The route stage started on a global route whose overflow could not be read.
The congestion map's gate had read 7,202 overflows; 30 Metal4 cells of the
written database read a usage of 255 against a capacity of 15, which is taken
as a count that wrapped below zero in the antenna repair's rip-up, and the
other cells held 2 overflows (one on Metal2, one on TopMetal1). The map now
counts such cells apart and gives no overflow figure while any is left
(commit ``c78660c``). The global router's own count, in its session after
repair and before the antennas, was 245. The route stage was therefore
started with ``ROUTE_WITH_OVERFLOW=1``, as on the third pass, so that the
layout of the new RTL could be seen routed.

Detailed route
--------------

The detailed route ran to its own end in 48 minutes::

  [INFO DRT-0199]   Number of violations = 43102.
  [INFO DRT-0199]   Number of violations = 18918.
  [INFO DRT-0199]   Number of violations = 17403.
  [INFO DRT-0199]   Number of violations = 1815.
  ...
  [INFO DRT-0199]   Number of violations = 11.
  ...
  [INFO DRT-0199]   Number of violations = 2.

The third pass's route, bounded to five iterations, had stopped at 2,327. The
two left are Metal5 shorts to VSS at y = 1,256 um, at the south edge of the
R2/R3 macro pair (x = 1,276 and 1,404 um); the corridor mouths, where the
third pass's violations gathered, had none. After the route, 258 nets broke the antenna ratio (306 pins), since the jumpers of the
antenna repair at global route are guides that the detailed router need not
follow.

Extracted by ``signoff run --only parasitics`` from the routed database, the
layout read as follows (the ECO stage's first figures):

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
setup WNS / TNS, slow (ns)                     -2.683 / -210.8
hold WNS, slow / fast (ns)                     +0.009 / -0.189
slew / capacitance pins, slow                  452 / 181
=============================================  ==================================

The slew misses are the nets from the spine return selects
(u_xbar.u_spine_north and u_spine_south) to the OR gates at the FIFO and the
lanes, up to 5.45 ns of slew against 2.51 ns. Extracted, they carry 1.15 to
1.8 times the capacitance that the global route's estimate gave them, so the
electrical repair at global route left them alone (attempt g of the fourth
pass tries a margin for that).

ECO stage
---------

The ECO stage (flow/eco.tcl) read sign-off's slow and fast parasitics and
repaired on them: 272 buffers in 374 nets and 12 resized cells for slew and
capacitance, 236 cells sized up for setup, and 140 hold buffers. The 2,889
nets whose pins had changed lost their wires, and the incremental global route
and detailed route after it took 12.8 minutes to one violation (a Metal5 short
to VSS at y = 1,256 um)::

  [INFO DRT-0199]   Number of violations = 27747.
  [INFO DRT-0199]   Number of violations = 3805.
  [INFO DRT-0199]   Number of violations = 240.
  ...
  [INFO DRT-0199]   Number of violations = 1.

The repair's own figure after it was setup -0.055 ns. That figure was wrong:
after ``extract_parasitics`` the timing still used the parasitics read from
sign-off's files, and the nets that the repair had made had no wires in it.
The final stage's extraction of the same layout read setup -6.702 ns (TNS
-3,971 ns) at the slow corner, from u_lane1.read_bank[0] through a chain of
the smallest buffers that the repair had put on the broadcast net::

     7    0.595    3.738    2.206    7.759 ^ fanout12953/X (sg13g2_buf_1)
     4    0.497    3.141    2.711   10.470 ^ fanout12952/X (sg13g2_buf_1)
     8    0.487    3.055    3.010   13.480 ^ fanout12948/X (sg13g2_buf_1)

The ECO made the layout worse than the route had left it, so its repair is
left out (commit ``bb66627``) and the routed layout goes to the final stage as
it is. A repair on a routed layout has to time the nets it makes with an
estimate of their wires, or reroute and extract them before it judges them.
The antenna rounds were left out before that (``b32d0b5``): the first round
had taken the antenna nets from 359 to 107, but the routes after the diodes
stalled (see the table above).

Final layout
------------

The final stage wrote the GDS, the netlist and the flow's own extraction, from
which it read these figures (flow/final_figures.tcl, one extraction for both
corners; sign-off's figures below are the ones that count):

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
cells without fill and antenna diodes          41,867
cell area / utilisation                        688,755 um2 / 55.33%
setup WNS / TNS, slow (ns)                     -1.835 / -50.8
worst setup path                               g_bank[4].u_bank.return_owner[2] to
                                               u_fifo.return_word[30]
hold WNS, slow / fast (ns)                     +0.008 / -0.196
register clock arrival, slow (ns)              mean 3.702, 3.109 to 4.744
macro clock offset, slow (ns)                  mean 1.265, least 1.172 (over 1.25)
macro clock offset, fast (ns)                  mean 0.632, least 0.555 (floor 0.415)
=============================================  ==================================

The clock offset figures are the project's check (scripts/clock_offset.py),
which extracts each corner's own parasitics. The layout picture
runs/lsa_layout.png was drawn from this GDS by flow/final_picture.py.

Sign-off
--------

``signoff run signoff/lsa.toml`` ran whole on the final database, in func,
shift and mbist at the slow, typical and fast corners, without the kit's extra
DRC rules. The lock check printed N/A, since the scratch checkout has no lock
to compare with; CI runs it. The run inside ``make signoff`` ended SIGNOFF
FAIL, only because its record check compared the figures with the third
pass's record (setup -2.683 against -3.468 ns, cell area, endpoints). A second
whole run with ``--record`` wrote runs/signoff.csv and ended::

  SIGNOFF OPEN lsa (not signed off): 21 passed; open: routing, antenna, drc,
  lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults, record

Every open check stands in signoff/pending, with the figures below.

===================  =======  ===================================================
Check                Result   Figure
===================  =======  ===================================================
design, size,        PASS     16 of 16 bench items, 24 of 24 gate-level items,
structure, bench,             6 of 6 equivalence items, 12 of 12 crossing items
equiv, crossings,
coverage, mutants,
gatesim, rtl
placement, grid,     PASS     IR at most 7.6 mV on VSS (0.64%) and 5.8 mV on VDD
macros, parasitics,           (0.48%), static with ideal supplies at the five
corners, power, ir,           TopMetal1 taps of each rail
constrained,
exceptions, sdc
slack                OPEN     setup -2.683 ns (func and mbist, slow:
                              g_bank[4].u_bank.return_owner[2] to
                              u_fifo.return_word[30]; 475 endpoints, -210.9 ns
                              in all); hold -0.189 ns (fast, u_drain.position[23]
                              to u_disp.bank_enable; 49 endpoints) and -0.050 ns
                              (typical); removal -0.968 ns (shift, slow,
                              rst_core_n to u_rst_core.stage2); output hold
                              -0.115 ns (shift, fast, ahb_hrdata[14])
clocks               OPEN     port skew 0.993 ns (func, slow) at
                              g_bank_reset[11].u_rst_bank, 56 of 423 port
                              registers over 0.5 ns (one at the typical and
                              fast corners); clock-pin slew 529 ps at
                              u_lane1.stage5_valid (typical), 9 pins over 150 ps;
                              shift within its bar
electrical           OPEN     452 slew pins (worst 5.48 ns, spine S return
                              select) and 181 capacitance pins (worst 1,133 fF
                              at fanout7357) at the slow corner
antenna              OPEN     258 nets, worst ratio 876.9 at broadcast_south_113/A
routing              OPEN     2 Metal5 shorts to VSS at y = 1,257 um, 4 TopMetal1
                              spacing markers
lvs                  OPEN     1 short: VSS with net7208 and net11206
drc                  OPEN     4 markers of the main rules, all TM1.b
                              (TopMetal1 space), at the router's TopMetal1
                              spacing markers
===================  =======  ===================================================

Against the third pass (runs/third_pass.rst), setup went from -3.468 to
-2.683 ns, hold from -0.613 ns to met at the slow corner and from -0.508 to
-0.189 ns at the fast one, port skew from
1.100 to 0.993 ns in func and from 1.987 ns to within the bar in shift, clock
slew from 955 to 529 ps, recovery from -1.813 ns to met, and the router's
leftovers from 2,327 violations and 36 LVS shorts to 6 markers and 1 short.

The project's checks and the hand-off
-------------------------------------

``make -k checks`` ran beside sign-off on the same database:

=====================  =======  ===================================================
Check                  Result   Figure
=====================  =======  ===================================================
scan shift             PASS     8 chains of 552 and 553 flops shift 96 of 96 bits
four-state reset       PASS     0 of 5,972 control-output samples unknown
power                  FAIL     idle 21.4%, partial 61.4% of the sustained run's
                                standard-cell power (15% and 60%)
enables                PASS     no macro enable outside an access in 3 runs
gating                 PASS     98.20% of 4,159 flops outside the pass-through
utilisation            PASS     50.14% at the floorplan
clock offset           FAIL     slow mean 1.265 ns (1.0 +- 0.25 ns); fast least
                                0.555 ns against 0.415 ns (pass)
=====================  =======  ===================================================

``make power-ir`` gave, at the typical corner with the final extraction
(build/lsa/handoff/power.txt)::

  run                 window (ns)  total mW  cells mW  clock mW macros mW cells/full
  workload        7228 to 92572       47.911    46.078    22.493     1.833     100.0%
  idle            9536 to 60824        9.864     9.858     7.894     0.006      21.4%
  partial         7228 to 180915      28.838    28.269    15.355     0.570      61.4%

Idle is the clock distribution that toggles in every cycle: the trunk to the
unit gates (2.56 mW), the branch to the 63 ungated registers (2.63 mW) and the
pass-through branch with its registers (2.06 and 1.30 mW). The unit gates are
closed in idle (their enables are high for 0% of the idle run), so the RTL
change of the closure work took partial load from 67.0% to 61.4% but left idle
where it was.

``make bist-netlist`` ran March C- through the AHB registers on the final
netlist: all 16 macros pass, and a copy with a stuck cell planted in macro 5
fails macro 5 alone. ``make views`` built the GDS, LEF, netlists, Liberty
models, SPEF and SDC of this database and read each back; every model is within
tolerance of flat timing in each mode and corner, and a spoiled model fails.
doc/integration.rst gives their figures.

Release run
-----------

``signoff run signoff/lsa.toml --release`` ran on the same database after the
record was written, with the release bars, and ended::

  SIGNOFF FAIL lsa (not signed off): 22 passed; failed: routing, antenna, drc,
  lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults

It noted that the kit's extra rules and density were not run, as for a release
of over 10,000 cells. Release 1.0 goes out from this database with these
misses, as README states.

What was not run
----------------

- The kit's extra DRC rules (latch-up among them) were not run.
- No timing or electrical repair ran on the routed layout, and no antenna
  repair after detailed routing.
- The release run was run once on this database, after the record, and fails
  on the open items (see below).
- The layout was not built again from an empty folder at the release commit:
  its stages come from commit ``f5479fd`` up to the route and from ``bb66627``
  for the ECO and final stages, which a checkout of the release commit repeats
  at 8 threads with ``ROUTE_WITH_OVERFLOW=1``.
