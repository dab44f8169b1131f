Idle and partial power at placement (estimate)
==============================================

The figures in this record are estimates. They come from the placed database,
before the clock tree and routing, and the budgets are judged again on the
routed netlist with extracted parasitics.

``make check-power-estimate`` ran ``scripts/power.py --placement`` on
``build/lsa/place/lsa_placed.odb``. The script writes the netlist of the
database and runs the testbench on it in Verilator three times (workload, idle
and partial), with cell models from the typical Liberty and the kit's macro
model. The simulator writes a value change dump of the design over each run's
window, and OpenROAD reads it into the placed database with parasitics
estimated from placement (the platform's ``setRC.tcl``) and reports power at
the typical corner (1.20 V, 25 C). Standard-cell power is the total less the
16 macros. The windows are those that the testbench prints on RTL, and the
netlist runs printed the same ones.

The three runs on the current placed database (35,720 cells, 4,261 scan
flops) gave the figures below.

=========  =================  ========  ==========  ======  =========
Run        Window (ns)        Total mW  Cells mW    Macros  Annotated
=========  =================  ========  ==========  ======  =========
workload   7237 to 92580      19.277    17.443      1.833   100.0%
idle       9536 to 60824      1.748     1.742       0.006   100.0%
partial    7237 to 180924     10.397    9.827       0.570   100.0%
=========  =================  ========  ==========  ======  =========

The script's verdict lines were:

.. code-block:: text

   power: PASS idle standard-cell power 10.0% of the sustained run (limit 15%) [estimate]
   power: PASS partial standard-cell power 56.3% of the sustained run (limit 60%) [estimate]

At idle almost all of the power is sequential internal power (1.655 of
1.748 mW in the report's group table). It comes from the flops on ungated
clocks, mainly the 258 pass-through flops, which see every ``clk_core`` edge.

.. code-block:: text

   Group                    Internal    Switching      Leakage        Total
   Sequential           1.651062e-03 1.392164e-06 2.792497e-06 1.655246e-03  94.7%
   Clock                5.836471e-05 2.145787e-05 4.040765e-08 7.986299e-05   4.6%

An earlier placed database (30,938 cells), which the flow built before the
current one, was measured the same way. The comparison is given in the
table below.

=========================  ===============  ===============
Figure                     30,938 cells     35,720 cells
=========================  ===============  ===============
workload, cells mW         18.657           17.443
idle, cells mW             1.742            1.742
partial, cells mW          10.424           9.827
idle / workload            9.3%             10.0%
partial / workload         55.9%            56.3%
=========================  ===============  ===============

The estimate leaves out the clock tree, since the clocks are ideal at
placement. Its buffers switch in every run and add the same power to each, so
both ratios will rise on the routed netlist, the idle one the most. The
partial run has 3.7 points of margin to its budget in this estimate. Other
omissions are the extracted wiring, glitches (the simulation has no delays),
and the slow and fast corners. The scan chains were not stitched in this
database, so the scan inputs of the flops were open and the simulator held
them low.
