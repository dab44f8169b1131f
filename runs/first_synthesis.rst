First synthesis and the FIFO depth
==================================

The first synthesis of the complete RTL was run with the output FIFO at its
planned depth of 16 (ORFS synthesis, ABC area script, slow-corner Liberty).
The working copy of the RTL was the one committed as c2b9235 less the
pixel-input fix, which does not change the cell count noticeably.

The outline report of that run gave:

.. code-block:: text

   cells                        20271
   cells without buffers, ties  17776
   cell area um2                329511
   cell area without buffers    310368
   macro area um2               2401638
   core um                      2556.480 x 2124.360
   utilisation pct              49.94

Each FIFO entry adds 65 flops with their write gating and read multiplexing.
The synthesis at 24 below came out 1,532 cells larger, about 190 cells an
entry. Every depth within the accepted range of 8 to 24 therefore
stays well below the planned 30,000 cells, and 24 comes nearest. FIFO_DEPTH
was set to 24 (c5617da). The bench passed unchanged at 24.

The synthesis at 24 (run place_fifo24_a in runs.csv) gave 21,803 cells and
19,247 without buffers and ties, and the floorplan sized the core to
2569.92 x 2135.70 um at 50.02% utilisation.

Not checked here: the count after the scan flops, the tree and repair, which
the placement runs record.

Runs table correction
---------------------

Run place_fifo24_a in runs.csv gave 17,803 cells without buffers, against the
19,247 above for the same netlist. The runs table had taken that figure from
the placement report, which leaves out inverters and delay cells as well as
buffers and ties. It was therefore not the count without buffers and ties
that the column holds for the synthesis. Placement leaves that count as it
is. In the third pass the synthesised netlist and the placed design both had
20,721 cells without buffers, inverters, ties and delay cells, and 26,388 and
26,387 cells without buffers and ties.

The RTL of c5617da was synthesised again with the flow of 826273f, since the
flow of c5617da was never committed. Its netlist gave:

.. code-block:: text

   cells                                            21735
   cells without buffers, ties                      19148
   cells without buffers, inverters, ties, delays   17732
   inverters                                        1416

These are within 0.5% of the first synthesis at 24 and of the placement report,
and the 1,416 inverters account for nearly all of the gap of 1,444 between
19,247 and 17,803. The figures of this record stand, and the row of the runs
table was corrected as the table below gives. Its 30,824 cells are the placed
cells, with the placer's buffers and tie cells, and were left as they are.

==============================  ==========  ==========
run place_fifo24_a              before      after
==============================  ==========  ==========
cells                           30,824      30,824
cells_no_buf                    17,803      19,247
==============================  ==========  ==========

Not corrected here: the later placement rows of the runs table (place_fifo24_b,
place_spines, place_second, place_fence and place_third) hold the placement
report's count in the same column.
