Back end, first pass: stitch, clock tree, routing and GDS
=========================================================

The back-end stages (flow/backend.mk) were run from the placement of 741605a
in the flow variant ``backend``. This first pass reached a GDS, but detailed
routing was cut off at 4,116 violations and the routed timing misses by 3 ns,
so the layout is a figure for every check rather than a candidate.

Scan stitching by location gave eight chains of 532 and 533 flops (4,261 in
all), none ending on a synchroniser's first stage. The scan shift simulation
(scripts/scan_shift.py) passed on the stitched database. The scan enable took
817 buffers to keep the fanout at 8.

Clock tree
----------

The clock tree was built in two sessions: the register tree with the 16 macro
clock gates set aside, then the macro branch from a root buffer beside the
clk_core pin with five delay buffers. A second tree-builder run in the session
of the first stops with CTS-0065. The placed SDC carries the planned offset as
-1.0 ns of latency on the macro clock pins, and ``unset_clock_latency`` removes
it only when given ``-clock clk_core``. Without that the built tree read 3.3 ns
pessimistic at every macro input.

After the tree and repair, setup at the slow corner missed on six endpoints,
all from the input cgm_ready to the GATE pins of the FIFO entries' clock gates,
whose clocks arrive 1.4 ns before the register mean. Hold took 341 buffers in
the functional constraints and 436 more with scan_en and test_mode released.

Global routing
--------------

The global route after the tree overflowed, where the trial at placement had
given 6. Every overflow was vertical, at the pin edge of row R3 in spine C and
along the west edge. The flow's global_route.tcl ends in an incremental route
for power recovery that stops on GRT-0116 with any overflow, so no database was
written until flow/route_global.tcl replaced it.

=====================================  =======  =========  ======  =====
Global route                           Metal2   Metal4     TM1     Total
=====================================  =======  =========  ======  =====
adjustments 0.65, 0.5, 0.15            62       517        298     898
Metal4 and TopMetal1 at 0.05           33       267        103     421
Metal2 at 0.55, 40 iterations          7        26         26      59
=====================================  =======  =========  ======  =====

TopMetal1 stays 31% derated at any adjustment, because the supply straps take
its tracks. The corridor load of review finding R10 is given below, read from
the global routing grid of the last route (runs/lsa_congestion.png, vertical
usage on the left).

.. code-block:: text

   corridor x  792.0 to  914.4 um, y  734.4 to  921.6 um: vertical usage  568 of  564 tracks (100.7%)
   corridor x  792.0 to  914.4 um, y 1252.8 to 1440.0 um: vertical usage  566 of  564 tracks (100.4%)
   corridor x 1692.0 to 1814.4 um, y 1252.8 to 1440.0 um: vertical usage  564 of  564 tracks (100.0%)

All eight corridor segments between the macro rows are full, and TopMetal1
over the macros carries the rest at 90 to 100%.

Antenna repair inside the global-route session inserted 587 diodes and was
still rerouting 751 nets through the overflow after 45 minutes, so it was
stopped and the same route was taken without it.

Detailed routing
----------------

Detailed routing was started on the 59 overflows as an exception for this
pass. It did not converge, and a run of 12 iterations was taken as it stood.

.. code-block:: text

   violations per iteration: 32765 14092 14175 7428 6494 6107 5823 5595 5250 4850 4463 4313 4116
   Short Metal4 2518, Short Metal5 2184, Metal Spacing Metal5 481, Metal4 459, Cut Spacing Via4 325 (iteration 5)

Most markers lie over and beside the R3 macros (banks 5 to 7, y 1200 to
1400 um), where the crossings into spine N use gaps in the macros' Metal4
obstructions and TopMetal1 over the Metal5 straps.

Results
-------

The table gives the figures of the routed database, with parasitics from the
flow's extraction.

=====================================  ==================
Figure                                 first pass
=====================================  ==================
Setup WNS / TNS, slow (ns)             -3.048 / -57.893
Setup WNS / TNS, fast (ns)             +1.981 / 0.000
Hold WNS, slow / fast (ns)             -1.098 / -0.977
Global route overflow                  59
Router violations                      4,116
Antenna violations (nets / pins)       662 / 724
Wire length (um)                       4,839,889
Cells (fill aside) / area (um2)        39,426 / 639,219
Utilisation (%)                        54.63
Register arrival, slow (ns)            3.48 to 5.21, mean 3.96
Macro clock offset, slow (ns)          0.55 to 1.61, mean 1.30
Macro clock offset, fast (ns)          0.02 to 0.78, mean 0.55
=====================================  ==================

The worst setup path runs from u_lane1.stage2_valid through the request select
to g_bank[3].u_bank.u_sram.u_macro/A_ADDR[7], whose last net reads 0.73 pF
and 2.6 ns of slew across R3 and R2. No repair ran on routed parasitics. The
hold miss (disp_valid to u_disp.held) comes from the tree net
clknet_4_6_1_clk_core_regs, whose driver in spine C serves leaves in spine S
and in the north corridor; it reads 0.83 pF once routed.

Whole sign-off run
------------------

The whole ``signoff run signoff/lsa.toml`` was run on this layout, in the
three modes at every corner, with the crossing entries of commit 1723313. It
started while the RTL of commit fc9dc90 was being written, so its rtl check
compared the layout with newer RTL and failed for that reason alone, and its
bench, coverage and mutant figures belong to neither RTL. The layout checks
read the first pass's database and GDS. The verdict was SIGNOFF FAIL.

===================  =======  ==============================================
Check                Result   Figure
===================  =======  ==============================================
slack                FAIL     setup -3.954 ns (func, slow), hold -1.560 ns
                              (shift, slow), -0.977 ns (func, fast)
clocks               FAIL     port skew 1.28 ns (func, slow), clock slew
                              1,436 ps (typical)
electrical           FAIL     356 slew and 169 capacitance pins (slow),
                              fanout 16 on one tree net
antenna              FAIL     662 nets
routing              FAIL     1,244 shorts, 3,849 rule markers
lvs                  FAIL     4 shorts
drc                  ERROR    the latch-up part of the deck had not finished
                              after 180 minutes; the back-end part found 621
                              markers and the front-end parts none
record               ERROR    runs/signoff.csv holds no row yet
ir                   PASS     0.66% on VDD, 0.50% on VSS (limit 1.6%)
power                PASS     40.3 mW in all, 19.6 mW of it in the clock
other 19 checks      PASS     lock, design, size, structure, equiv, bench,
                              coverage, crossings, placement, gatesim, grid,
                              macros, parasitics, corners, constrained,
                              exceptions, sdc, mutants, goals
===================  =======  ==============================================

The project's own checks (``make checks``) on the same layout gave the
figures below.

=====================  =======  ============================================
Check                  Result   Figure
=====================  =======  ============================================
scan shift             PASS     8 chains of 532 and 533, 96 of 96 bits each
four-state reset       PASS     0 unknown control-output samples of 5,972
power, idle            FAIL     25.0% of the sustained run (limit 15%)
power, partial         FAIL     69.2% of the sustained run (limit 60%)
memory enables         PASS     0 enables outside an access, 3 runs
clock gating           PASS     98.88% of 4,003 flops
utilisation            PASS     49.93%
macro clock offset     FAIL     0.838 ns slow, 0.374 ns fast (floor 0.8)
TopMetal2              PASS     no shape
=====================  =======  ============================================

The idle and partial runs miss their budgets on the routed netlist, where the
estimate at placement gave 10.0% and 56.3%. The clock tree takes almost half
of the full-load power (19.6 of 40.3 mW), and most of it keeps switching when
the frames stop.

Open
----

- The vertical capacity between the spines: the corridors are full and
  TopMetal1 is strap-limited, so detailed routing does not converge. This is
  a floorplan and grid matter, ahead of any routing setting.
- cgm_ready into the FIFO entries' clock gates (an RTL change, so that no
  input port reaches a gate enable in its cycle).
- Repair on global-route parasitics, and antenna repair, which both need a
  route without overflow to run in reasonable time.
- The clock tree after routing: register spread 1.73 ns and the macro branch
  of spine S late by up to 0.7 ns. The fast-corner offset scales with cell
  delay (about 0.45 of its slow figure).
