Placement congestion: the spine return combiners
================================================

A trial global route of the placed design (RTL ccfdb1e, layer adjustments of
flow/fastroute.tcl) overflowed heavily:

.. code-block:: text

   Metal4   overflow 56,119
   Total    overflow 66,989

The overflow was vertical and spread evenly in x over the back-to-back macro
rows R2/R3 and R4/R5. Between spines N and C 756 nets crossed, and 835 between
C and S, against about 420 that the plan's crossbar needs (two request buses
with their write data, three 64-bit return buses, the BIST bus, the
displacement and crossing words). Flat synthesis had merged the three spines'
return OR trees with the AND gating in the bank slices, so single bank read
bits ran across the macro rows to gates beside the lanes.

The fix (741605a) makes each spine's combiner one module, kept by synthesis
(keep_hierarchy), and holds its cells in its spine with an inclusive placement
region (flow/regions.tcl). The same trial global route then gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          227059         82701           36.42%             0 /  1 /  2
   Metal4          554083         88606           15.99%             0 /  1 /  2
   TopMetal1       159300         41353           25.96%             0 /  1 /  2
   Total          2607728        597432           22.91%             0 /  3 /  6

The table gives the figures before and after.

==============================  ==========  ==========
Figure                          before      after
==============================  ==========  ==========
Nets crossing spines N and C    756         599
Nets crossing spines C and S    835         505
Global route overflow           66,989      6
Synthesised cells (no buffers)  19,184      24,581
Placed slow-corner WNS (ns)     +0.906      +0.283
Placed cells                    30,938      35,720
==============================  ==========  ==========

The kept hierarchy costs about 5,400 cells, because the OR trees can no longer
be merged into the complex gates of the bank slices, and it costs 0.6 ns of
the placed slack. The six remaining overflows have not been located yet. The
trial took about 27 minutes on 8 threads. Not run: detailed routing.

Correction
----------

The regions of this run had no group, and global placement ignores a region
without one, so the spine combiners were never held in their spines. The gain
came from keeping the combiners as modules alone. The regions were removed
later, when the bank slices were given fences (LSA correlogram assembler specification, section 13.1).
