Idle power of the always-on clock tree
======================================

Release 1.0 (run ``release_1_0``) burns 9.858 mW of standard-cell power in the
idle run, 21.4% of the sustained run's 46.078 mW, against the 15% of the LSA
correlogram assembler specification, section 14.3. In idle every unit gate is
closed, so the power is set by the part of the ``clk_core`` tree that no gate
stops: the trunk to the gates, the branch to the 63 ungated registers of
section 9.4 and the pass-through branch. This record gives an estimate of that
power on a clock-tree database, where it goes in the release tree, and the
changes that were tried on copies of the release checkout to cut it below 12%,
which leaves 3 points of margin.

1 Estimate
----------

scripts/idle_clock.tcl reads a database with a built tree at the typical
corner (1.20 V, 25 C), with placement-estimated parasitics or a given SPEF. It
sets every data net and input still and lets each net of the clock network
carry its clock's activity. In idle every clock gate is closed except
``u_disp.u_word_gate``, which the idle run of the testbench keeps open (section
9.4). A gate is closed by taking its output off its net in the session,
because the timer gives every net of the clock network the clock's activity
whatever is set on its pins. The cells are split into the parts of the power
check's table with the procedures of scripts/power_runs.tcl, which the script
sources, and the parts must add up to the timer's total within 0.01%.
``LSA_IDLE_STATE=open`` leaves every gate open, which bounds the clock power of
the sustained run from above. It is run from the checkout as::

    LSA_IDLE_ODB=build/lsa/cts/lsa_cts.odb openroad -threads 3 -exit scripts/idle_clock.tcl

The table compares the estimate with the routed split of the release
(``make power-ir``, activity of the idle run's dump), on the routed database
with its SPEF and on the clock-tree database with placement parasitics.

==================================================  ========  ===========  ============
Part (idle, mW)                                     routed,   estimate,    estimate,
                                                    dump      routed SPEF  tree, placed
==================================================  ========  ===========  ============
``clk_core`` trunk to the unit gates                2.557     2.557        2.297
branch to the ungated registers                     2.633     2.633        2.139
pass-through branch                                 2.064     2.064        2.037
stage gates on the trunk and their trees            0.324     0.283        0.287
registers below the stage gates on the trunk        0.230     0.159        0.159
``hclk`` tree and the branch to its multiplexer     0.304     0.223        0.226
pass-through, ungated and ``hclk`` registers        1.721     1.607        1.606
other cells                                         0.025     0.028        0.027
standard cells                                      9.858     9.554        8.778
==================================================  ========  ===========  ============

On the routed database the three always-on branches match the dump to the
microwatt. Most of the remaining 0.30 mW (3.1%) is behind the status
crossing's gates on both sides and the ``hclk`` register file gates, which
open now and then in the idle run and which the estimate takes as closed. On
the clock-tree database the estimate is 11% low: the trunk by 10% and the
branch to the ungated registers by 19%, because routing lengthens their long
wires, and 8 antenna diodes were added later. The estimates of the trials
below are therefore also projected onto the routed figures part by part, with
the ratio of each part to the release tree's estimate.

The script fails on a bad input. A missing database stops it with
``idle_clock.tcl: no file .../missing.odb``, and a misnamed
open gate with ``no clock gate u_disp.u_ward_gate.u_cell``. A copy of the
script that drops the pass-through registers from the sums stopped with
``parts add up to 7.511676e-03 W, the design to 8.783988e-03 W``.

2 Where the idle power goes
---------------------------

The clock pin of ``clk_core`` is at the middle of the north edge (1304.6,
2176.9 um). The table gives the three always-on parts of the release tree
(``build/lsa/cts/lsa_cts.odb``, placement parasitics, slow corner for the
arrivals). Dummy loads are cells that the tree builder hangs on leaves for
balance and that drive nothing.

=====================  =============================  ========  ========  ========  =======
Part                   Cells                          One load  Wire      Pin       Idle
                                                                (pF, mm)  (pF)      (mW)
=====================  =============================  ========  ========  ========  =======
trunk                  91 ``buf_16``, 1 ``buf_1``,    68 of 92  2.69,     1.60      2.297
                       1 dummy load                             18.6
ungated branch         81 ``buf_16``, 1 dummy load    34 of 81  2.87,     1.48      2.139
                                                                19.8
pass-through branch    70 ``buf_16``, 17 dummy loads  15 of 70  2.46,     2.00      2.037
                       (3 ``buf_16``, 1 ``buf_8``,              17.0
                       13 inverters)
=====================  =============================  ========  ========  ========  =======

Three things make this tree cost power in every cycle.

- The gated trees are deep, so every register sees the clock about 3.3 ns after
  the pin at the slow corner, and every shallow branch is delayed to match.
  The tree builder does that with chains of ``buf_16`` that each drive one
  ``buf_16`` a few microns away: 55 of them on the trunk (1.18 mW of its 2.30
  mW) and 17 at the head of the ungated branch (0.37 mW). A pass-through
  register is 21 cells from the pin, 7 of them delay buffers, and an ungated
  register 27 or 28, 17 of them delay buffers.
- Every buffer is an ``sg13g2_buf_16`` (17 fF of input), the only buffer that
  the tree builder chose, and the flow's own slew repair adds ``buf_16`` too.
  On the routed layout 4.26 mW of the three parts' 7.25 mW is the buffers'
  internal power and 2.99 mW the switching of their nets (13.1 pF at
  placement).
- The always-on sinks are spread over the die. The 63 ungated registers stand
  in spine N (40), the north corridor (6), spine C (8), spine S (7) and the
  vertical corridors (2), with the 16 bank reset release registers beside
  their banks. Their branch runs from the north edge down to the centre of
  spine C and spans 783 to 1821 um and 244 to 1979 um from there, with 16 slew
  buffers on its leaves. The pass-through flops, which section 13.4 places at
  the west and east edges of spine S, were spread over the whole spine, and
  their branch took 40 leaves of 3 to 8 flops from x = 229 to 2175 um. The unit
  gates, which section 9.1 places near the root, stand in spine N
  (``u_pipe_gate``, ``u_mbist.u_unit_gate``), the north corridor
  (``u_disp_gate``), spine C (``u_bank_gate``, 1080 um below the pin) and the
  east corridor (``u_drain_gate``).

The macro branch to the 16 macro gates is part of the trunk (29 cells, 0.87
mW), because it must reach every bank ahead of the registers.

3 Trials
--------

Each trial ran the tree stage of the release flow (``do-4_1_cts`` and
flow/cts_branch.tcl, with the release settings of flow/backend.mk except where
given) in a copy of the release checkout, from the release's stitched
placement or from a placement of its own, at 3 threads. The timing repair of
flow/cts_repair.tcl was not run, since it changes no clock cell. The release
tree was rebuilt first (trial 0): its tree-builder database had the release's
checksum, and its arrivals were the release's. The moves of trials 5 to 7 and
the resizing of trials 8 and 9 were made by scripts on copies of the
databases, outside the flow, and legalised. Arrivals are read at the register
clock pins at the slow corner with placement parasitics. The projection scales
each part of the routed idle and sustained split by the trial's estimate over
the release tree's, using the open state for the sustained run.

The trials are given in the table below, with the reason for each.

=====  ==========================================  =========  =========  =========  =====  =======  ======  =========  =======  ============
Trial  Change and reason                           Idle       Idle       Sustained  Idle   Mean     p5 to   Pass-      Ungated  Macro offset
                                                   estimate   projected  projected  share  arrival  p95     through    mean     min/mean
                                                   (mW)       (mW)       (mW)              (ns)     (ns)    mean (ns)  (ns)     (ns)
=====  ==========================================  =========  =========  =========  =====  =======  ======  =========  =======  ============
0      release tree, rebuilt                       8.774      9.857      46.08      21.4%  3.311    0.554   3.444      3.557    0.833/0.879
1      ``-buf_list sg13g2_buf_8``: a ``buf_16``    6.502      7.299      38.32      19.0%  3.475    0.517   3.507      3.704    0.719/0.760
       driving one load is oversized
2      ``buf_4`` segments, ``buf_2`` root and      5.407      6.051      36.47      16.6%  4.227    0.893   4.220      4.555    0.772/0.818
       delay buffers, ``buf_8`` leaves
3      ``buf_8`` with ``-root_buf sg13g2_buf_4``,  5.900      6.601      36.32      18.2%  3.557    0.655   3.599      3.800    0.764/0.805
       which also sizes the delay buffers
4      3 with ``buf_8`` slew repair buffers        5.637      6.287      35.76      17.6%  3.557    0.654   3.599      3.791    0.716/0.781
5      3 on a placement with the ungated           4.760      5.198      34.92      14.9%  3.561    0.658   3.602      3.825    0.764/0.805
       registers and unit gates moved below the
       pin and legalised
6      5 with the pass-through stages moved to     4.479      4.913      34.63      14.2%  3.567    0.652   3.707      3.825    0.769/0.810
       the ends of spine S
7      release settings on the placement of 6      7.233      8.044      44.26      18.2%  3.311    0.507   3.468      3.610    0.829/0.874
8      always-on buffers of 0 resized after the    6.462      7.227      43.45      16.6%  3.375    0.688   3.652      3.959    0.977/1.030
       tree, keeping their load over input
       capacitance (at least 6)
9      7 resized (at least 10), delay links of     4.479      4.957      41.17      12.0%  3.351    0.616   3.170      3.336    0.695/0.749
       the ungated branch removed and the
       pass-through root tapped earlier
10     flow/cts_always_on.tcl in the flow,         5.905      6.613      42.83      15.4%  3.355    0.635   3.342      3.422    0.794/0.825
       release placement
11     fences of flow/regions.tcl, floorplan and   7.421      8.255      45.02      18.3%  3.711    0.390   3.729      3.685    0.662/0.856
       placement rerun, release tree settings
12     11 with flow/cts_always_on.tcl              4.544      5.041      41.80      12.1%  3.801    0.498   3.818      3.745    0.644/0.832
=====  ==========================================  =========  =========  =========  =====  =======  ======  =========  =======  ============

Smaller buffers everywhere (trials 1 to 4) cut idle by up to 38%, but they cut
the sustained run as well, by 8 to 10 mW, because the gated trees shrink too.
The budget is a share of the sustained run, so trial 3 ends at 18.2%, and the
weaker trees of trial 2 also spread the arrivals to 1.8 ns and needed 542 slew
buffers. A smaller tree is worth having for its own sake, but it does not meet
the budget.

Placement is the larger lever for the ungated branch. With the 63 registers
and the five unit gates in a fence below the pin, the branch is a compact
cluster (0.20 to 0.26 mW estimated against 2.14 mW) and its registers arrive
within 25 ps of each other. With the two pass-through stages at their edges
the branch needs long arms along spine S but fewer leaves. The trunk is not
shortened by it (2.41 against 2.30 mW in trial 11): it is mostly delay chains
and the macro branch, and the latency of the gated trees, which now carry the
distance from the pin, grows by 0.4 ns.

The resizing of flow/cts_always_on.tcl keeps the gated trees as built and
changes only the buffers that no gate precedes: each takes the smallest size
whose load stays within 10 times its input capacitance, or its old ratio if
larger, and goes a size up where a load sees more than 130 ps at the slow
corner. The ungated registers and the pass-through branch then move by up to
0.6 ns, so the tree builder's delay buffers that feed the ungated registers
alone come out (7 in trial 10, 2 in trial 12), and the pass-through root is
tapped further up its delay chain (6 and 3 links), after which both branches
sit within 50 ps of the register mean before cts_branch.tcl closes the port
lag. Together with the fences (trial 12) the idle estimate is 4.54 mW and the
projection 5.04 mW, 12.1% of a projected sustained run of 41.8 mW. These lines
from the branch log of trial 12 show the balance::

    lsa figure always_on_buffers_resized 188
    lsa figure always_on_links_removed 2
    lsa figure ungated_lag_slow_ns -0.041
    lsa figure port_root_links_skipped  3
    lsa figure port_branch_lag_resized_ns -0.035
    lsa figure port_branch_lag_slow_ns  -0.017

In trial 12 the macro branch (32 cells, 0.64 mW) and the pass-through branch
(68 cells, 0.89 mW) are the largest always-on parts left, beside the 258
pass-through flops themselves (1.27 mW), which may never be gated. A gate at
the root of the macro branch, enabled with the bank and BIST unit gates, would
stop 0.6 to 0.7 mW more in idle. That is an RTL change and was not tried.

4 Not run or not checked
------------------------

- No trial was routed, and the sign-off and the testbench power runs were not
  run on any new layout. Every figure after trial 0 is a placement estimate
  and a projection, and the projection assumes that each part keeps its
  release ratio of routed to estimated power and of sustained activity to the
  open state.
- The timing repair after the tree was not run. Before repair, setup at the
  slow corner was -1.388 ns in trial 10 and -0.956 ns in trial 12 against
  -1.225 ns for the release tree, and hold -0.459 and -0.600 ns against
  -0.480 ns. In trials 5 to 9 the moved cells kept the buffering of their old
  places, and their reset and port paths failed by up to 2.37 ns.
- The smallest macro offset of trial 12 (0.644 ns) is under the 0.65 ns floor
  that cts_branch.tcl keeps at the tree stage, and the spread of the offsets
  grew from 0.10 to 0.32 ns with the unit gates at the root.
- The worst slew at a register clock pin at the slow corner was 0.309 ns in
  trials 11 and 12 against 0.254 ns in the release tree. Clock slew at the
  typical corner, the shift mode, the fast corner and partial load were not
  read.
- The status crossing's gates and the ``hclk`` register file gates are taken
  as closed in idle, which leaves the estimate 0.30 mW under the routed idle
  run.
