.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing lsa in the chip top
.. ----------------------------------------------------------------------------

#####################
LSA integration notes
#####################

=======
1 Block
=======

The block ``lsa`` is one of the four correlogram assemblers of the acquisition
chip, one for each 16-column sensor readout tap. It is delivered as a hard block
with its own power grid up to TopMetal1, and the chip sees it through its pins,
its abstract and its timing model. Its outline is a rectangle with an
east-west side 1.2 times its north-south side. It was fixed at RTL freeze at a
die of 2612.64 um by 2177.28 um, with the core at 10.08 um and 11.34 um from
the die edges (LSA correlogram assembler specification, section 15). Pin positions below are
given for the plan's outline of about 2616 um by 2180 um and scale with the
die. The ports and registers are given in the LSA interface specification.

========
2 Clocks
========

The chip supplies the two clocks given in the table below. Both enter on the
north edge.

============  ==========  ======================================================
Clock         Frequency   Requirement
============  ==========  ======================================================
``clk_core``  117 MHz     runs in every mode. It is the only clock in the shift
                          mode, at 25 MHz, and then also clocks the ``hclk``
                          domain.
``hclk``      50 MHz      the fabric clock, asynchronous to ``clk_core``. It is
                          not used in the shift mode.
============  ==========  ======================================================

Port budgets are counted from the mean clock arrival at the block's port
registers. The early branch that clocks the macros is inside the block and
needs nothing from the chip.

========
3 Resets
========

The chip supplies the two resets given in the table below. Both are active low
and may be asserted at any time, alone or together.

==============  ==============================================================
Reset           Requirement
==============  ==============================================================
``rst_core_n``  asserted asynchronously and released at any time, since the
                block synchronises its release to ``clk_core``
``hresetn``     asserted asynchronously and released synchronously to
                ``hclk``, as AHB requires, meeting the recovery and removal
                times of the timing model. The block uses no synchroniser on
                it, so an AHB transfer in the first ``hclk`` cycle after
                release is served.
==============  ==============================================================

Each reset must stay low for at least two ``hclk`` cycles and four ``clk_core``
cycles, 40 ns at the nominal clocks, with both clocks running. After
``rst_core_n`` the block clears its macros, which takes about 512 ``clk_core``
cycles (about 4.4 us), and its pixel and displacement ports stay closed until
``STATUS.READY`` is 1. CTRL may be written at any time, and it reaches the core
once the core is ready. A BIST start written while the core is in reset or in
its clear reads as aborted and is not run, so software waits for READY before
it starts a test. The synchronisers are bypassed in test mode, so both
resets must be held high during scan shift.

==============
4 Pass-through
==============

The chip's raw-frame path from the sensor interface to the frame-store
controller enters on the west edge (``raw_in_valid``, ``raw_in_data``) and
leaves on the east edge (``raw_out_valid``, ``raw_out_data``). It has exactly
two ``clk_core`` register stages inside the outline, so its latency is two
cycles. The first stage is at the west edge and the second at the east edge,
and the budget is 4.7 ns on each side. The stages have no ready and are never
clock-gated. They are reset with the ``clk_core`` domain and pass beats again
two to three ``clk_core`` edges after ``rst_core_n`` rises. The stages are in
the scan chains, so ``raw_out_*`` toggles during scan shift.

================
5 Pins and edges
================

The pins are grouped by edge as the table below gives. The exact order and
position of every pin is in the pin order file of the hand-off (section 8).

======  ============================================  ======
Edge    Interfaces                                    Pins
======  ============================================  ======
north   clocks and resets (4), AHB-Lite (86),         124
        displacement (34)
west    pixels (24), pass-through in (129)            153
east    correlograms (67), pass-through out (129)     196
south   test (18)                                     18
total                                                 491
======  ============================================  ======

On the plan's outline the north pins lie in the north corridor, between x =
785 um and 1832 um. The pixel and correlogram pins lie in the central spine,
between y = 921 um and 1259 um, and the pass-through pins in the southern
spine, between y = 191 um and 529 um. The test pins lie in the south corridor.

=======
6 Power
=======

Each rail enters through five TopMetal1 block pins, three on the north edge
and two on the south edge, at the positions given below for the plan's
outline. The chip's TopMetal2 straps must land on them.

=====  ===============  ===============
Edge   Fraction         x (um)
=====  ===============  ===============
north  1/6, 1/2, 5/6    436, 1308, 2180
south  1/4, 3/4         654, 1962
=====  ===============  ===============

TopMetal2 belongs to the chip, and the block draws no TopMetal2 shape. The
chip's straps over the block are therefore subject only to the chip's own
rules, such as the 5 um spacing of the kit's rule TM2.bR between lines wider
than 5 um that run side by side for over 50 um. The block's static drop is held
within 2% per rail at 1.25 times full-load power, which is 1.6% at the power of
the sustained run, measured from the block's TopMetal1 pins. The chip's drop up
to those pins adds to it and must be budgeted at the chip level.

============
7 Test modes
============

The block has the three modes given in the table below. ``test_mode`` and
``scan_en`` must be 0 in functional use.

======  ==========  ==================  ==========================================
Mode    test_mode   scan_en             Use
======  ==========  ==================  ==========================================
func    0           0                   functional operation
shift   1           1 in shift, 0 in    eight chains from ``scan_in[i]`` to
                    capture             ``scan_out[i]``, balanced to within one
                                        flop, shifted at 25 MHz on ``clk_core``
mbist   0           0                   March C- on all 16 macros at 117 MHz,
                                        started by ``CMD.BIST_START`` and read
                                        from BIST and BIST_FAIL
======  ==========  ==================  ==========================================

A BIST run takes 5120 ``clk_core`` cycles (about 44 us) once the block is
quiet. It clears the ring, so positions that are not yet complete are lost. To
keep them, FLUSH and BIST_START can be written together, and the flush is then
carried out first.

The tester drives ``scan_en`` and ``scan_in`` and samples ``scan_out`` within
the budget that the LSA interface specification, section 1.1, gives for the
shift mode.

================
8 Hand-off views
================

The hand-off will hold the views given in the table below, built by the
project's Makefile from the final routed database.

==============  ==============================================================
View            Content
==============  ==============================================================
GDS             layout on Metal1 to TopMetal1, with no TopMetal2 shape
netlist         final netlist with the scan chains
LEF             abstract with the pins on their edges, the TopMetal1 supply
                pins and the routing blockages
Liberty         timing model of the block
SPEF            extracted parasitics of the final layout
SDC             constraints of the func, shift and mbist modes
pin order       edge, order and position of every pin
reports         IR drop and power for the sustained, idle and partial runs,
                and the memory BIST simulation on the final netlist covering
                every macro
==============  ==============================================================
