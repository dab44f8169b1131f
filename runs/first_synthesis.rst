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
