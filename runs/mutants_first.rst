Mutants: survivors and the tests that answer them
=================================================

The first mutant run on the passing bench (signoff --only mutants,coverage)
caught 25 of 30 mutants over all modules, one short of the bar of 85%, and 17
of 20 in control logic. Coverage passed at the first attempt.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught
   survivor 3 (all): rtl/lsa_ahb.sv:188: u_ahb.sts_valid inverted ... bist_seq_base_next
   survivor 8 (all): rtl/lsa_xbar.sv:72: bit 55 of 'result | words[b]' stuck at 0 ... spine_lane1
   survivor 10 (all): rtl/lsa_rstsync.sv:26: u_rst_xcore.rst_in_n stuck at 1 ...
   survivor 17 (all): rtl/lsa_clkmux.sv:12: u_hclk_mux.select_test stuck at 0
   survivor 22 (all): rtl/lsa_ahb.sv:288: u_ahb.ready_seen stuck at 0

Each survivor showed a gap in the bench. Lane 1 only reads a written word when
frames repeat a position at step 0, so the bench gained a step-0 segment in
the flush run. Two mutants made the hclk side resend its configuration without
end, which shows at the ports only as command latency, so the registers run
now bounds CMD pending to 4 hclk cycles and ENABLE to 9 clk_core edges. Three
mutants act only in test mode, so the resets run ends with a test-mode
segment. The sequence re-alignment mutant is caught by six back-to-back BIST
runs. While writing that segment, a real fault was found: a BIST start written
right after hresetn alone was answered by the previous run's result. It was
fixed in lsa_ahb (68659fe).

==========================  ===========  ===========
Figure                      before       after
==========================  ===========  ===========
Mutants, all modules        25 of 30     30 of 30
Mutants, control logic      17 of 20     19 of 20
Lines covered               \-           99.84%
Branches covered            \-           97.87%
==========================  ===========  ===========

The one control survivor left is the read enable of bank 4 stuck at 1. It only
adds macro reads in idle cycles, which the bench cannot see at the ports. The
memory enable check of the power runs is the test meant to catch it.
