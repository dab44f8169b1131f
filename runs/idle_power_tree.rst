Idle and partial power by clock-tree part
=========================================

The routed layout of the run ``route_third`` (commit 86f6278, the layout of
the record "Third pass: make signoff from a clean checkout") failed both power
budgets of the LSA correlogram assembler specification, section 14.3. The
project's power check gave idle at 26.3% and partial load at 70.0% of the
sustained run. This record splits the standard-cell power of the three runs
by part of the clock tree, to find which part keeps idle and partial power
high.

1 How it was run
----------------

``make power-ir`` (scripts/handoff_power.mk) was run on that database from an
export of commit 86f6278 with the new scripts added, at one thread. It runs
the testbench's sustained (``workload``), idle and partial runs on the
database's netlist in Verilator, over the windows that the RTL runs print,
as the power check does. OpenROAD then reads the typical Liberty
(1.20 V, 25 C), the routed stage's SPEF (``lsa_final.spef``) and each run's
value change dump, with activity annotated on 100% of the pins.
scripts/power_runs.tcl traces the clock nets by query from ``clk_core`` and
``hclk`` through every buffer and gate, gives each cell a part, and sums
``sta::instance_power`` over the parts. The sums agree with the
``report_power`` total of each run to within 0.1 uW. On one core the three
netlist runs took about 35 minutes and each power session one to three
minutes.

A buffer of ``clk_core`` that no gate precedes belongs to the trunk if its
fanout reaches a unit gate or more than one kind of sink. Otherwise it belongs
to the branch of the one kind of sink it feeds: the macro gates, the
pass-through registers (``u_raw``), the other ungated registers, or the test
input of the ``hclk`` multiplexer. A register is
counted under the unit gate above it, whatever stage gates lie between.

2 Power by part
---------------

The table gives the standard-cell power of each part in the three runs.

==============================================  ======  =========  =====  =======
Part                                            Cells   Sustained  Idle   Partial
                                                        mW         mW     mW
==============================================  ======  =========  =====  =======
``clk_core`` trunk to the unit gates            68      1.594      1.594  1.594
stage gates on the trunk (``u_sts_cdc``,        26      0.077      0.077  0.077
``u_cfg_cdc``) and their trees
pass-through branch                             212     4.485      4.485  4.485
macro branch to the macro gates                 29      0.717      0.717  0.717
branch to the ungated registers                 12      0.321      0.321  0.321
``clk_core`` branch to the ``hclk``             16      0.323      0.323  0.323
multiplexer
``hclk`` tree                                   58      0.156      0.156  0.156
unit gate cells                                 5       0.058      0.014  0.054
macro gate cells                                16      0.055      0.028  0.041
tree below ``u_pipe_gate``                      338     7.768      0.000  4.544
tree below ``u_bank_gate``                      600     4.506      0.001  3.973
tree below ``u_drain_gate``                     879     1.871      0.001  1.041
tree below ``u_disp_gate``                      53      0.138      0.135  0.137
tree below ``u_mbist.u_unit_gate``              25      0.000      0.000  0.000
registers below ``u_pipe_gate``                 706     4.421      0.000  2.300
registers below ``u_bank_gate``                 1,140   1.525      0.001  1.050
registers below ``u_drain_gate``                1,661   2.161      0.001  1.114
registers below the other unit gates            193     0.005      0.000  0.002
registers below the stage gates on the trunk    100     0.065      0.067  0.065
pass-through registers                          258     2.107      1.307  1.538
other ungated registers                         33      0.167      0.167  0.167
``hclk`` registers                              170     0.097      0.098  0.096
data logic                                      36,106  12.799     0.014  6.634
standard cells                                  42,704  45.413     9.506  30.427
share of the sustained run                              100.0%     20.9%  67.0%
==============================================  ======  =========  =====  =======

The trees below the unit gates hold their buffers and stage gates. Nearly
every clock buffer is an ``sg13g2_buf_16``. The 16 macros add 1.833, 0.006 and
0.570 mW.

The share of each window in which the enable of a unit gate was high, read
from the dumps at the gate's ``GATE`` pin, is given below.

========================  =========  =====  =======
Gate                      Sustained  Idle   Partial
========================  =========  =====  =======
``u_pipe_gate``           1.000      0.000  1.000
``u_bank_gate``           1.000      0.000  1.000
``u_drain_gate``          1.000      0.000  0.500
``u_disp_gate``           1.000      1.000  1.000
``u_mbist.u_unit_gate``   0.000      0.000  0.000
========================  =========  =====  =======

3 Reading
---------

Idle is set by the parts of the tree that toggle in every cycle. The trunk
with its two stage gates, the pass-through branch, the macro branch, the
branches to the ungated registers and to the ``hclk`` multiplexer and the
``hclk`` tree take 7.67 mW, and the registers that hang on them another 1.64
mW. Together that is 9.31 of the 9.51 mW. In the idle run the pipeline, bank,
drain and BIST gates were already closed for the whole window, because the
testbench offers no displacement word and ``pix_ready`` stays low. Only
``u_disp_gate`` was open, through ``disp_ready`` in ``disp_need``, and the
tree below it takes 0.14 mW. Opening the unit gates on work alone therefore
leaves idle near 9.37 mW, which is 20.6% of the sustained run, where the
budget is 6.81 mW.

The pass-through branch is the largest single part. It holds 212 cells (163 of
them ``sg13g2_buf_16``) for 258 flops. Each of the four flops that were traced
is reached through 21 buffers from the root, on a path that runs from spine N
through spine C into spine S. These flops may never be gated, so the idle
budget can only be met by a pass-through branch and a trunk that drive far
less capacitance in every cycle. The branch to the ``hclk`` multiplexer is 16
``sg13g2_buf_16`` that serve only the test clock of the ``hclk`` domain, yet
toggle in the functional mode.

Partial load is where the RTL cause shows. The partial run holds the next
displacement word through the empty slots (``disp_ready`` is high for 1.4% of
the window), and ``pix_ready`` is high for the whole window. Because
``pipe_need`` holds ``pix_ready`` and ``pix_ready_next``, the pipeline gate
and, through ``bank_enable``, the bank gate stayed open for the whole window.
The stage gates below them still closed in the empty slots, which is why the
tree below ``u_pipe_gate`` took 58% of its sustained power and the tree below
``u_bank_gate`` 88%. The drain gate, which opens while positions are drained,
was open for half of the window and its tree took 56%. If the pipeline and
bank parts fell to the drain's ratios, partial load would lose about 2.0 mW
and end near 28.5 mW, 62.7% of the sustained run. That figure is an estimate
from this table, not a measurement. The enable change is needed for partial
load, but on this tree neither budget is met unless the clock branches that
run in every cycle are reduced as well.

4 Parasitics of the power check
-------------------------------

The project's power check extracts the routed database inside its OpenROAD
session (``extract_parasitics``), but the timer sees none of the result, so
its figures carry no wire capacitance. On ``clknet_1_0_1_clk_core``
``report_net`` gives a wire capacitance of 0.0000 pF after that extraction and
0.3552 pF with the routed stage's SPEF, which agrees with the typical SPEF
that sign-off extracted. The table compares the two.

==============================  =====================  ===========
Figure                          power check            routed SPEF
                                (no wire capacitance)
==============================  =====================  ===========
sustained, standard cells (mW)  28.871                 45.413
idle, standard cells (mW)       7.594                  9.506
partial, standard cells (mW)    20.214                 30.427
idle share                      26.3%                  20.9%
partial share                   70.0%                  67.0%
sustained, clock group (mW)     15.859                 22.067
==============================  =====================  ===========

With the SPEF the sustained run's total is 47.246 mW and its clock group
22.067 mW, close to the 47.4 mW and 22.1 mW that sign-off reported for this
layout.

5 Not checked
-------------

The split was made on this database only. The layouts built since, with the
new gate enables and the changed clock tree, have not been measured. Power
was read at the typical corner only, and glitches are absent because the
simulation has no delays. The partial figure after an enable change is the
estimate above.
