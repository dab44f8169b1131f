Third pass: make signoff from a clean checkout
==============================================

This is the first ``make signoff`` that reached a GDS and a sign-off verdict
from a clean checkout. It carries the FIFO fence of fifo_fence.rst.

How it was run
--------------

``make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8 BACKEND_CPUS=7-14`` ran on a
clean checkout of commit c435fc0 with an empty build folder and an empty
HOME, at 8 threads on cores 7 to 14. Twice the run was stopped at a stage
that did not end, the checkout was fast-forwarded to a commit that changed
only that stage's own files, and ``make signoff`` was started again in the
same folder. The content stamps kept every earlier stage, since none of their
inputs had changed:

=========  ===================================================  ===========================================
Commit     Stage it changed                                     Why the run was stopped there
=========  ===================================================  ===========================================
c435fc0    (start: synthesis to the clock tree)                 \-
125a1f0    flow/route_global.tcl: hold repair sets aside        hold repair cycled on g_bank[8].u_bank.fail
           endpoints that miss hold by over 0.3 ns              SCD at -0.550 ns past 500 iterations
86f6278    flow/backend.mk: detailed route bounded to five      31,216 and 29,710 violations after the first
           iterations, no antenna repair after it               two iterations, about five minutes each
=========  ===================================================  ===========================================

So the layout is what a clean checkout of 86f6278 builds at 8 threads. The
route stage was allowed to start on a global route with overflow
(``ROUTE_WITH_OVERFLOW=1``).

Stages
------

The figures are the flow's own, from the logs under build/lsa, with
parasitics estimated at placement and the tree, and from the global route
after it.

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
placement: cells / logic cells / flops         36,117 / 20,721 / 4,261
placement: cell area (um2) / utilisation       533,675 / 52.55%
placement: setup WNS / TNS, slow (ns)          -0.003 / -0.016
placement: hold WNS, slow / fast (ns)          +0.289 / +0.086
scan: chains and lengths                       8, of 532 and 533 flops
tree: setup WNS, slow (ns)                     -0.037
tree: hold WNS, slow / fast (ns)               +0.073 / +0.060
tree: register mean and spread, slow (ns)      3.224, 2.788 to 3.728
tree: macro offset, slow (ns)                  mean 1.153, least 0.829
tree: macro offset, fast (ns)                  mean 0.473, least 0.194 (bank 12)
global route: overflow                         37 (Metal4 30)
global route: setup WNS / TNS, slow (ns)       -5.252 / -1,219.0
global route: hold WNS, slow / fast (ns)       -0.688 / -0.828
after repair: setup WNS / TNS, slow (ns)       -1.646 / -103.4
after repair: hold WNS, slow / fast (ns)       -0.671 / -0.828 (45 endpoints set aside)
after repair: slew / capacitance violations    38 / 4
after repair: overflow                         236 (Metal4 154)
antennas at global route                       995 nets to 0, with 1,654 jumpers and 1,749 diodes
after antennas: setup WNS, slow (ns)           -1.698
after antennas: hold WNS, slow / fast (ns)     -0.629 / -0.866
=============================================  ==================================

The worst setup path after repair ends at u_fifo.head_word[30] D. At the tree
its slow-corner path runs from g_bank[11].u_bank.return_owner[2] through
spine S's return select (a nand3 driving 0.116 pF at 1.57 ns of slew across
the R4/R5 pair), the three-spine OR and the FIFO's write-data fan-out into the
head register's bypass. The spine S return therefore reaches the head register
in one cycle across the row pair.

The corridor map after antenna repair (runs/lsa_congestion_third.png,
vertical usage on the left) reads its usage from the grid that the antenna
session wrote. It counts 5,520 overflows on Metal4, against 154 counted in
the global-route session before antenna repair; the jumpers of the antenna
repair run on Metal4, but the two counts were not taken on one grid, so the
share of the jumpers is not known. The corridors are at 66 to 82%, except the
east corridor's lower segment of the R4/R5 pair at 111%.

.. code-block:: text

   corridor x  792.0 to  914.4 um, y  532.8 to  720.0 um: vertical usage  384 of  548 tracks ( 70.1%)
   corridor x  792.0 to  914.4 um, y  734.4 to  921.6 um: vertical usage  387 of  548 tracks ( 70.6%)
   corridor x  792.0 to  914.4 um, y 1260.0 to 1440.0 um: vertical usage  450 of  548 tracks ( 82.1%)
   corridor x  792.0 to  914.4 um, y 1461.6 to 1641.6 um: vertical usage  445 of  548 tracks ( 81.2%)
   corridor x 1692.0 to 1821.6 um, y  532.8 to  720.0 um: vertical usage  645 of  579 tracks (111.4%)
   corridor x 1692.0 to 1821.6 um, y  734.4 to  921.6 um: vertical usage  383 of  579 tracks ( 66.1%)
   corridor x 1692.0 to 1821.6 um, y 1260.0 to 1440.0 um: vertical usage  412 of  579 tracks ( 71.2%)
   corridor x 1692.0 to 1821.6 um, y 1461.6 to 1641.6 um: vertical usage  407 of  579 tracks ( 70.3%)

Detailed route
--------------

The first detailed route of this layout (with twenty iterations allowed) was
stopped after its third iteration; the violations per iteration were:

.. code-block:: text

   65056 31216 29710
   iteration 1: Short Metal5 12352, Metal2 7684, Metal4 4334, Metal3 2540; Metal Spacing Metal2 2761

Most of them are Metal5 shorts.

The bounded route (commit 86f6278) ran six iterations and converged once the
router's later iterations began, so the bound of five iterations, set on the
first two, cut off a route that was converging:

.. code-block:: text

   65056 31216 29710 6139 3426 2327
   iteration 5: Short Metal2 571, Metal5 531, Metal4 473, Metal3 376; Metal Spacing Metal2 239, Metal4 91

Of the 2,327 violations, 1,819 lie between y = 1,600 and 1,700 um, at the
north mouths of the two corridors of the R2/R3 pair (x = 800 to 950 um and
1,650 to 1,800 um), where spine N's broadcast repeaters (y = 1,666 um) and
the bank bands of R2 meet the corridors' vertical wires.

No antenna repair ran after detailed routing (SKIP_ANTENNA_REPAIR_POST_DRT).
Fill, the final report, the GDS (runs/lsa_layout.png), the project's clock
offset measurement and then ``signoff`` and ``make -k checks`` followed.

Sign-off
--------

``signoff run signoff/lsa.toml`` ran whole, in func, shift and mbist at the
slow, typical and fast corners, in about 22 minutes, without the kit's extra
DRC rules (fifo_fence.rst). The verdict was SIGNOFF OPEN: every failed check
stands in signoff/pending. The lock check printed N/A, because the scratch
checkout has no lock to compare with; CI runs it.

===================  =======  ===================================================
Check                Result   Figure
===================  =======  ===================================================
slack                OPEN     setup -3.468 ns (func, slow: g_bank[15] return owner
                              to u_fifo.head_word[30]; 1,502 endpoints, -1,244 ns
                              in all); hold -0.613 ns (func, slow), -0.508 ns
                              (func, fast), -1.713 ns (shift, slow: ahb_hwdata[0]);
                              recovery -1.813 ns (u_rst_core to the FIFO head);
                              removal -1.554 ns (shift, hresetn to u_ahb)
clocks               OPEN     port skew 1.100 ns (func, slow) and 1.987 ns (shift,
                              slow); clock-pin slew 955 ps at u_raw.stage1 (typical)
electrical           OPEN     495 slew and 213 capacitance pins at the slow corner;
                              worst slew 6.1 ns at the spine S return select
antenna              OPEN     308 nets (worst ratio 336 at a spine N repeater)
routing              OPEN     2,244 rule markers in 12 rules (Short Metal2 543,
                              Metal5 522, Metal4 454, Metal3 366; Metal Spacing
                              Metal2 231) and 1,060 shorts; no open net
lvs                  OPEN     36 shorts, at router violations
drc                  OPEN     235 markers in 9 rules of the main deck (M2.b 130,
                              M4.b 66, M5.b 18); extra rules not run
record               OPEN     runs/signoff.csv held no row
ir                   PASS     0.61% (7.4 mV)
power                PASS     47.4 mW, 22.1 mW of it in the clock
other 19 checks      PASS     design, size, structure, bench, equiv, coverage,
                              crossings, placement, parasitics, corners, grid,
                              gatesim, constrained, exceptions, sdc, macros, rtl,
                              mutants, goals
===================  =======  ===================================================

The project's checks (``make -k checks``) on the same layout:

.. code-block:: text

   scan_shift: PASS 8 chains, 4261 flops, lengths 532 to 533, none ending on a synchroniser's first stage
   xcheck: PASS unknown control-output samples 0 of 5972 after reset
   power: FAIL idle standard-cell power 26.3% of the sustained run (limit 15%)
   power: FAIL partial standard-cell power 70.0% of the sustained run (limit 60%)
   enables: PASS enables outside an access 0 over 3 runs and 16 macros
   gating: PASS gated share 98.88% (limit 90%), 3958 of 4003 flops outside lsa_raw
   utilisation: PASS utilisation 49.96% (target 50% +- 0.5%)
   clock_offset: PASS slow macro clock offset mean 1.078 ns, least 1.077 ns
   clock_offset: FAIL fast macro clock offset mean 0.471 ns, least 0.471 ns
   topmetal2: PASS TopMetal2 and TopVia2 shapes 0

The clock offset that the final stage printed from the flow's own parasitics
(one SPEF for both corners) differs from the check's (slow mean 1.439 ns,
least 1.228 ns, failing the upper bound; fast mean 0.635 ns). The two
measurements were not reconciled in this session.

What the figures point to
-------------------------

- The worst setup path crosses the R4/R5 pair in one cycle, from spine S's
  return select into the FIFO's head register (bypass), through an
  undersized driver with 6.1 ns of slew: a register or a repeater on the
  spine S return, or no bypass from it.
- The remaining router violations sit at the north corridor mouths, where the
  broadcast repeaters stand.
- The route converged after its third iteration; a bound of about twelve
  iterations would have let it finish.
- Port skew, clock slew and the held hold endpoints come from the tree's
  routes; clock power is 22.1 of 47.4 mW.

Record
------

After the sign-off run, ``signoff run signoff/lsa.toml --record`` ran once more
on the same layout and wrote runs/signoff.csv (20 main figures, generated by
that command and committed as written), against which the record check
compares later runs within 2%. That run's verdict was SIGNOFF FAIL only
because the pending list still held the record row, which it asked to remove;
the row is gone. Its figures and the other checks' results equalled the
first run's.
