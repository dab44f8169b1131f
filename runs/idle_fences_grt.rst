Clock root and edge fences taken to global route
================================================

The idle clock study (runs/idle_clock_study.rst) projected 12.1% idle power
for a tree with the 63 ungated registers and the five unit gates in a fence
below the ``clk_core`` pin, the pass-through stages in fences at the west and
east ends of spine S, and the always-on buffers resized after the tree. This
trial ran that change through placement, the clock tree and global route with
repair (``make grt NUM_CORES=5`` on a checkout of commit ``8b956ad`` with the
study's changes applied, not committed). Nothing was detailed routed.

1 Change
--------

The study's changes applied cleanly (flow/regions.tcl, flow/cts_branch.tcl,
flow/backend.mk and a new flow/cts_always_on.tcl). One placement was changed
against the specification's reset section, which places each pass-through
release register at its own stage's edge: ``u_rst_raw_in`` and
``u_rst_raw_out`` went into their stages' fences instead of the root fence,
and onto the pass-through clock branch (260 flops on it instead of 258). The
root fence is 120 x 68 um, centred on the ``clk_core`` pin in the north
corridor between the R1 macros.

2 Results
---------

The table compares the trial with the release 1.0 global route (run
``grt_fourth_e``) from the stages' ``lsa figure`` lines. The power figures are
the study's estimate, projected onto the routed figures part by part in the
same way as the study.

======================================  ==============================  ==============================
Figure                                  Release 1.0 (``grt_fourth_e``)  Fences
======================================  ==============================  ==============================
idle / sustained, projected (tree)      21.4% routed                    5.19 of 41.70 mW, 12.4%
idle / sustained, projected (GRT)       --                              5.47 of 41.98 mW, 13.0%
overflow, routed / after repair         63 / 245                        55 / 223
setup WNS / TNS, slow, after repair     -0.554 / -2.116 ns              -2.582 / -225.721 ns
hold WNS, slow / fast, after repair     +0.125 / -0.196 ns              +0.091 / -0.441 ns
slew / capacitance pins after repair    32 / 5                          38 / 9
cells, cell area                        41,867, 688,755 um2             42,222, 690,040 um2
macro clock offset, least (slow, tree)  0.835 ns                        0.573 ns
======================================  ==============================  ==============================

Idle power met the specification's 15% but not the 12% that leaves three
points of margin, and the tree broke setup and the macro clock offset.

3 Cause
-------

The main tree keeps two far sinks outside the root fence: the pass-through
root, which flow/cts_pre.tcl puts in the middle of spine S, and
``u_pixin.u_input_gate`` in spine C. The tree builder centres its tree between
them, so the trunk runs down to spine C and 870 um back up to the unit gates
in the fence, and each gate's own tree then starts with another long wire back
down. At global route these nets carried two to three times their placement
capacitance. The mean latency grew from 4.49 to 5.48 ns, the ungated cluster
came 0.72 ns early and the gated trees late at the fast corner, where hold
repair then put three delay cells of 0.74 to 0.86 ns each on the outputs of
``u_disp.word``. The worst path, ``u_disp.word[12]`` to
``u_drain.position[13]`` at -2.582 ns (121 endpoints), runs through them.

4 Next
------

For the next full pass, in this order: every sink of the main tree inside the
root fence (the pass-through root and the shallow and crossing gates among
them), repeaters on the unit gates' long output nets, the always-on branches
balanced on global-route parasitics, and the macro branch kept out of the
always-on resize with a buffer taken back out when the least offset falls
under its floor. The 24 bank release registers in the root fence also break
the specification's rule that each recovery and removal path stays inside one
region, so either they leave the fence or the rule is reviewed. None of this
was tried.

5 Second attempt
----------------

A second attempt was made in a scratch checkout of commit ``ecb3d9b`` with
the fences above, the macro grid change of the post-route record and the
fixes of section 4: every main-tree gate and the pass-through root in the
root fence (sized one third full), ``sg13g2_buf_8`` repeaters every 250 um on
the output nets of the root-fence gates (23 on 5 nets), the always-on and
port branches balanced on a full global route inside the tree session (17
minutes), u_disp outputs near setup failure kept out of hold repair, repeater
chains for the two pass-through release registers, and a macro loop that
takes a buffer back under its floor. The 23 region release registers stayed
in their regions, as the specification's reset section requires. The figures
below come from that attempt's stage logs (its global route log was read
again for the lines quoted here); no database of it was read here.

The tree stage met setup and hold on placement estimates (+0.031 and +0.026
ns) with both branches within 0.05 ns of the mean on global-route
parasitics, but its macro clock offset failed at the slow corner (mean 1.499
ns on placement, 1.540 ns on global route, the 16 macro pins spread over
0.94 ns). The global route stage started from setup -6.305 ns, reached
-1.036 ns over 4 endpoints after setup repair, left hold stuck at -0.922 ns
on ``u_pixin.open_between`` and then stopped in legalisation::

  [ERROR DPL-0016] cannot place instance u_raw.out_data\[83\]$_DFF_P_.

The raw_out fence was 73% full after the tree, and the stage's repair
buffers and 693 scan hold delay cells (177 in the first attempt) joined it.
No global-route database was written. On a fresh global route of the tree,
the worst setup groups were the bank read returns into the lanes (74
endpoints, -3.546 ns) and the FIFO (51, -1.911 ns): the bank tree, whose gate
output got repeaters after the tree builder had balanced it, clocks at 6.38
ns against 5.2 to 5.7 ns at the lanes and the FIFO.

The attempt also showed a conflict in the specification. With the region
release registers in their regions the main tree has an ungated branch across
the die again (101 cells, 1.519 mW in the idle estimate against 0.227 mW with
them at the root). Scaled as in the study, that alone puts idle at about 17%
of the sustained run, over the 15% limit, so the reset section's rule and the
idle budget cannot both be met with this tree. That projection is an
estimate at the tree, not the routed power check, and the attempt with the
release registers at the root was not repeated.

6 Not run
---------

Detailed route, the ECO stages, sign-off, ``make power-ir`` and the project's
checks on a final layout. The port register sets behind the skew figures of
the trial were read with scratch scripts, not by the sign-off clocks check,
and the global-route power readings use a parasitics file written from the
global route's estimates. ``make check-floorplan`` on the placement passed.
