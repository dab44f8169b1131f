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
its abstract and its timing models. The function is given in the LSA
correlogram assembler specification, and the ports and registers in the LSA
interface specification.

1.1 Outline and layers
----------------------

The outline is a rectangle with an east-west side 1.2 times its north-south
side. It was fixed at RTL freeze (LSA correlogram assembler specification,
section 15) with the sizes given in the table below. Coordinates in these notes
are in um from the lower-left corner of the die, as in the abstract.

============  ===============================================================
Item          Value
============  ===============================================================
die           2612.64 um x 2177.28 um
core          2592.48 um x 2154.60 um, 10.08 um inside the west and east
              edges and 11.34 um inside the north and south edges
signal pins   Metal2 on the north and south edges, Metal3 on the west and
              east edges (section 5.1)
supply taps   TopMetal1, five for each rail (section 6.1)
block layers  Metal1 to TopMetal1
TopMetal2     not drawn, left to the chip (section 6.2)
============  ===============================================================

The abstract blocks every layer from Metal1 to TopMetal1 over the whole
outline, apart from the pins and taps themselves. The chip can therefore cross
the block on TopMetal2 only.

1.2 Source of the figures
-------------------------

Every measured figure in these notes comes from run ``release_1_0``, the build
of release 1.0. It was made by ``make signoff ROUTE_WITH_OVERFLOW=1`` at eight
threads and carries the RTL of commit ``ff3de03``, which is the current RTL.
The stages up to the detailed route are those of attempt e of the fourth pass
(commit ``f5479fd``, record "Fourth pass: clock tree branches and the ECO
stage, judged at global route"). The global route's overflow could not be
read, because 30 Metal4 cells of its database held a usage that the congestion
map cannot count, and the detailed route was started on it regardless, which
is what ``ROUTE_WITH_OVERFLOW=1`` allows. The checkout was then brought to
commit ``bb66627``, at which the ECO stage passes the routed layout on
unchanged, without repair and without antenna diodes, because its repair had
made the layout worse (record "Release 1.0: the routed layout of attempt e").
The final database is therefore the detailed route of attempt e as it came
from the router. Each table names the tool run that read its figures from it.

The block is not signed off (section 9). Release 1.0 is delivered from this
routed database, which is the best one routed so far, and every miss is listed
in section 9.

========
2 Clocks
========

2.1 Clock pins
--------------

The chip supplies the two clocks given in the table below. Both enter on the
north edge next to the resets (section 5.1).

============  ===================  ============  ================================
Clock         func and mbist       shift         Use
============  ===================  ============  ================================
``clk_core``  117 MHz (8.547 ns)   25 MHz        the core in every mode, and also
                                   (40 ns)       the ``hclk`` domain in shift,
                                                 through ``u_hclk_mux``
``hclk``      50 MHz (20 ns),      not used      the AHB-Lite slave and register
              asynchronous to                    file
              ``clk_core``
============  ===================  ============  ================================

2.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the block's port
registers (section 5.2), so the chip must clock its flops on each interface to
match that mean. The mean arrival after the clock pin and the spread of the
port registers about it are given in the table below, from sign-off's clock
check on run ``release_1_0``. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). In shift every scan flop counts as a
port register.

============  ==============  ======================  ======================  ======
Clock         Mode            Mean arrival (ns)       Port skew (ns)          Bar
                              slow / typ / fast       slow / typ / fast       (ns)
============  ==============  ======================  ======================  ======
``clk_core``  func, mbist     3.525 / 2.314 / 1.617   0.993 / 0.703 / 0.549   0.5
``clk_core``  shift           3.514 / 2.302 / 1.605   1.004 / 0.773 / 0.635   1.2
``hclk``      func, mbist     1.220 / 0.779 / 0.523   0.066 / 0.043 / 0.030   0.6
============  ==============  ======================  ======================  ======

The ``clk_core`` skew in func and mbist misses its bar at all three corners
(section 9). At the slow corner 56 of the 423 port registers lie more than
0.5 ns from the mean, and at the typical and fast corners only the worst one
does, the release register of bank slice 11 (``g_bank_reset[11].u_rst_bank``),
0.993 ns after the mean at the slow corner. The shift and ``hclk`` figures are
within their bars. The insertion delay falls to 0.46 of its slow figure at the
fast corner. A chip tree whose delay scales differently cannot match it at all
corners, and the timing models (section 5.3) judge each corner with the
block's arrival at that corner.

The models also carry the spread of the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, given in the table below (rise
values, ``make views`` on run ``release_1_0``). A chip tree that balances the
block on ``max_clock_tree_path`` aims at the latest sink, which is 0.67 ns
after the mean of the port registers at the slow corner, and not at the mean.
The shift models carry no ``hclk`` arc, because ``hclk`` is not used in shift.

============  ==============  ======================  ======================
Clock         Models          Min path (ns)           Max path (ns)
                              slow / typ / fast       slow / typ / fast
============  ==============  ======================  ======================
``clk_core``  func, mbist,    1.894 / 1.236 / 0.847   4.196 / 2.883 / 2.043
              shift
``hclk``      func, mbist     1.082 / 0.696 / 0.471   1.188 / 0.762 / 0.525
============  ==============  ======================  ======================

2.3 Macro branch
----------------

The 16 macros are clocked from an early branch of ``clk_core`` inside the
block. This gives the long macro read part of the next cycle and removes most
hold buffers at the macro inputs (LSA correlogram assembler specification,
section 6.2). The branch starts at a root buffer beside the ``clk_core`` pin
and needs nothing from the chip. Its offset is the mean late arrival at the
``clk_core`` registers less the late arrival at a macro clock pin. The bars and
the figures of the project's clock offset check on run ``release_1_0``, with
parasitics that the check extracts for each corner, are given in the table
below. The final stage and ``make checks`` read the same figures.

=======================  =========================================  ===========
Figure                   Bar                                        Measured
=======================  =========================================  ===========
slow, mean offset        1.0 ns +- 0.25 ns                          1.265 ns
slow, least offset       at least 0.8 ns                            1.172 ns
fast, least offset       at least the macros' input hold at the     0.555 ns
                         measured clock slew, 0.415 ns
=======================  =========================================  ===========

The slow mean lies 0.015 ns over its upper bound, so the check fails
(section 9). The least offset is at bank 15 at both corners. The macro clock
pins arrive within 0.188 ns of each other at the slow corner, with at most
43 ps of slew.

========
3 Resets
========

3.1 Reset pins
--------------

The chip supplies the two active-low resets given in the table below. Each may
be asserted at any time, alone or together with the other.

==============  ============  ===============  ================================
Reset           Domain        Assertion        Release
==============  ============  ===============  ================================
``rst_core_n``  ``clk_core``  asynchronous     at any time. The block
                                               synchronises it in two stages
                                               (``u_rst_core``).
``hresetn``     ``hclk``      asynchronous     synchronous to ``hclk``, as AHB
                                               requires, within the model's
                                               setup and hold to ``hclk``. The
                                               ``hclk`` domain has no
                                               synchroniser on it.
==============  ============  ===============  ================================

Each reset, alone or together with the other, must stay low for at least two
``hclk`` cycles and four ``clk_core`` cycles, with both clocks running. At the
nominal clocks this is 40 ns, since four ``clk_core`` cycles take 34.2 ns. The
testbench applies each reset at this length (LSA correlogram assembler
specification, section 7.5).

In test mode the synchronisers and the release registers are bypassed, so both
resets must be held high during scan shift.

3.2 Release
-----------

The release of the current RTL is given in the table below, counted in rising
edges of the stated clock after the reset pin rises. If the rise falls close to
an edge, the first synchroniser stage can resolve one edge later, and the
figure in parentheses applies.

======================================  =======================================
Event                                   Edge
======================================  =======================================
``rst_core_sync_n`` rises               ``clk_core`` edge 2 (3)
25 core regions                         ``clk_core`` edge 3 (4), all on the
                                        same edge
core crossing ends                      with the regions, or one
                                        ``clk_core`` edge later
clear of the 16 macros                  512 ``clk_core`` cycles and a few
                                        cycles of overhead after that.
                                        ``STATUS.READY`` then rises, and
                                        ``pix_ready`` and ``disp_ready`` may
                                        open.
register file leaves reset              at the release of ``hresetn``. An AHB
                                        transfer in the first ``hclk`` cycle
                                        after it is served.
core crossing ends, ``hresetn`` alone   ``clk_core`` edge 3 (4) after
                                        ``hresetn`` rises
``hclk`` ends of the crossings          ``hclk`` edge 2 (3) after both resets
                                        are high
======================================  =======================================

A reset of one domain alone resets only that domain and both ends of every
crossing. The other domain's end enters reset at the second or third edge of
its own clock after the assertion. After ``rst_core_n`` alone the clear runs again, and the ring, the
FIFO and the counters restart from zero. The correlogram stream is cut, so the
next word sent carries ``cgm_sop``. AHB transfers are served throughout. CTRL
keeps its value and is sent to the core again once the core reports ready, and
a BIST that was pending or running reads as ABORTED. After ``hresetn`` alone
``CTRL.ENABLE`` is 0, which closes the pixel and displacement ports at the next
frame boundary, while the core keeps its correlograms and the drain carries on.
The outcome at each port is given in the LSA interface specification,
section 5.

On run ``release_1_0`` sign-off times the release registers and the crossing
ends within their bars in func and mbist at every corner. The worst recovery
is +1.199 ns (slow, ``u_rst_drain`` to the drain) and the worst removal
+0.192 ns (fast, ``u_rst_crossing`` to ``u_cfg_cdc``). In shift, where the
synchronisers and release registers are bypassed, the removal check from
``rst_core_n`` to ``u_rst_core`` fails at every corner, by -0.968 ns at the
slow corner (section 9). Both resets are held high during scan shift, as
section 3.1 requires.

==============
4 Pass-through
==============

The chip's raw-frame path from the sensor interface to the frame-store
controller crosses the outline in exactly two ``clk_core`` register stages, so
its latency is two cycles. The stages are given in the table below.

======  =======================  =====  ==========================================
Stage   Place                    Flops  Connection
======  =======================  =====  ==========================================
first   spine S, at the west     129    samples ``raw_in_valid`` and
        edge                            ``raw_in_data[127:0]``, budget 4.7 ns
second  spine S, at the east     129    drives ``raw_out_valid`` and
        edge                            ``raw_out_data[127:0]`` from its flops,
                                        budget 4.7 ns
======  =======================  =====  ==========================================

The stages have no ready and no clock gate. They do not depend on
``CTRL.ENABLE``, the clear or a BIST run, and ``hresetn`` does not reach them.
Only the two valid flops have a reset, each through a release register at its
edge of the outline. The data flops load in every cycle, so ``raw_out_data``
follows ``raw_in_data`` two edges behind, also while ``raw_out_valid`` is low.
Both
stages are in the scan chains, so ``raw_out_*`` toggles during scan shift.

A core reset in mid-traffic acts on the raw stream as the table below gives,
for the current RTL. Edges are ``clk_core`` rising edges counted from the rise
of ``rst_core_n``, and a beat is named by the edge at which the first stage
samples it (LSA correlogram assembler specification, section 7.4).

================  ==============================================================
Time              Raw stream
================  ==============================================================
assertion         Both valid flops are cleared at once, so ``raw_out_valid``
                  falls within the cycle. The beats in the stages, at most two,
                  are lost.
reset low         No beat passes.
edges 1 to 3      Beats are lost.
edge 4            The beat passes if the synchroniser resolved at edge 1, and is
                  lost if it resolved one edge later.
edge 5 and later  Every beat passes, two edges later.
================  ==============================================================

The resets run of the testbench checks this across two core resets of the
minimum length, with a beat offered in every cycle. ``raw_out_valid`` must stay
low in reset, no beat taken up to edge 3 may come out, and every beat from
edge 5 on must come out two edges later. The beat of edge 4 is left free, and
``raw_out_data`` is not checked in reset. Sign-off's gate-level simulation ran
this run, without delays, on the final netlist of run ``release_1_0`` from
four start states, and it passed.

On run ``release_1_0`` the 258 pass-through flops hang from a clock branch of
their own, rooted at a buffer in the middle of spine S. ``make power-ir``
counts 87 cells in that branch, which take 2.06 mW in each of the three
testbench runs, idle included, because the stages are never gated
(section 6.3). The worst output setup of the block is on this path, +0.174 ns
at ``raw_out_data[108]`` at the slow corner (section 5.4).

================
5 Pins and edges
================

5.1 Pin order
-------------

The pins are placed by interface on the edges that the data flow gives, as
summarised in the table below. The full list is the pin order file that
``make views`` writes, build/lsa/views/lsa_pins.txt, with the edge, order,
layer, centre, size and direction of every pin and tap. The positions are those
of ``make views`` on run ``release_1_0``. The order counts from 1 along each
edge, west to east on the north and south edges and south to north on the west
and east edges, by the pin's lower-left corner, and the supply taps take part
in the count. Positions are pin centres, x on the north and south edges and y
on the west and east edges.

======  ================  ====  ==========  ======  =====  ==========  ==========
Edge    Interface         Pins  Order       Layer   Pitch  First pin   Last pin
                                                    (um)   (um)        (um)
======  ================  ====  ==========  ======  =====  ==========  ==========
north   displacement      34    3 to 36     Metal2  3.84   x 969.60    x 1096.32
north   clocks, resets    4     38 to 42    Metal2  3.84   x 1300.80   x 1312.32
north   AHB-Lite          86    43 to 128   Metal2  3.84   x 1416.48   x 1742.88
east    pass-through out  129   1 to 129    Metal3  2.10   y 232.68    y 501.48
east    correlograms      67    130 to 196  Metal3  3.78   y 963.90    y 1213.38
south   test              18    3 to 20     Metal2  3.84   x 1273.44   x 1338.72
west    pass-through in   129   1 to 129    Metal3  2.10   y 232.68    y 501.48
west    pixels            24    130 to 153  Metal3  3.78   y 1044.96   y 1131.90
======  ================  ====  ==========  ======  =====  ==========  ==========

This gives 124 signal pins on the north edge, 196 on the east, 18 on the south
and 153 on the west, 491 in all. Each signal pin is 0.2 um wide along the edge
and 0.8 um deep, on its layer's track, with its centre 0.40 um inside the
edge. Within an interface the pins follow the sequence given in the table
below, with the bits of each bus from 0 upwards.

================  ============================================================
Interface         Sequence
================  ============================================================
displacement      ``disp_valid``, ``disp_data``, ``disp_ready``
clocks, resets    ``rst_core_n``, ``clk_core``, ``hclk``, ``hresetn``, with
                  the VSS and VDD taps at 1/2 of the width as orders 37 and 40
AHB-Lite          ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                  ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
                  ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
pass-through      ``raw_in_valid`` or ``raw_out_valid``, then the 128 data
                  bits
correlograms      ``cgm_valid``, ``cgm_sop``, ``cgm_data``, ``cgm_ready``
test              ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
pixels            ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_data``,
                  ``pix_ready``
================  ============================================================

The north pins lie in the north corridor between the two macros of row R1, and
the test pins in the south corridor. The pixel and correlogram pins face spine
C, and the two pass-through buses face spine S at the same heights on the west
and east edges. The clock and reset pins lie on Metal2 at the TopMetal1 tap pair
at 1/2 of the north edge. The pin order file and the abstract of run
``release_1_0`` are identical to those of the third pass, so no pin or tap
has moved since then.

5.2 Port budgets
----------------

A budget is the part of the period used outside the block, as an input or
output delay counted from the mean clock arrival at the port registers
(section 2.2). Each ready carries the budget of its stream. The budgets are
given in the table below (LSA interface specification, section 1.1).

=================  =============================  ============  ===========
Interface          Ports                          Clock         Budget (ns)
=================  =============================  ============  ===========
pixels             ``pix_*``                      ``clk_core``  3.4
displacement       ``disp_*``                     ``clk_core``  3.8
correlograms       ``cgm_*``                      ``clk_core``  3.8
pass-through       ``raw_in_*``, ``raw_out_*``    ``clk_core``  4.7
AHB-Lite           ``ahb_*``, and the release of  ``hclk``      9.0
                   ``hresetn``
test, shift mode   ``scan_en``, ``scan_in``,      ``clk_core``  10.0
                   ``scan_out``                   at 40 ns
=================  =============================  ============  ===========

``rst_core_n`` has no budget. Its path to the block's synchronisers is bounded
by one ``clk_core`` period and has no hold relation. ``test_mode`` is static.

5.3 Timing models and flat timing
---------------------------------

``make views`` writes nine Liberty models, one for each mode (func, shift,
mbist) and corner (slow, typical, fast), named ``lsa_<mode>_<corner>.lib``.
Each holds the setup and hold arcs of the inputs and the clock-to-output arcs
of the outputs against ``clk_core`` and ``hclk``, with the block's 5% OCV in
its checks. Each model is compared with flat timing of the routed layout in the
same mode and corner, with every port delay at 0. The result on run
``release_1_0`` is given in the table below as model slack less flat slack, so
a positive difference means that the model is optimistic (lsa_views.rpt).

=====================  ======  ======  ======  =========  =========
Models                 Port    Setup   Hold    Clock to   Clock to
                       checks  (ps)    (ps)    output,    output,
                                               max (ps)   min (ps)
=====================  ======  ======  ======  =========  =========
func and mbist, slow   901     -22     -24     +36        -34
func and mbist, typ    901     -14     -15     +36        -33
func and mbist, fast   901     -10     -11     +34        -31
shift, slow            902     -22     -24     +36        -34
shift, typ             902     +17     -15     +36        -33
shift, fast            902     +17     -11     +34        -31
=====================  ======  ======  ======  =========  =========

All checks agree within the tolerance of 50 ps, which is the hold
uncertainty. The worst is the clock-to-output arc of ``scan_out[6]``, +36 ps
at the slow and typical corners. The comparison fails, as it must, on a copy of
the func slow model with the setup arc of ``pix_valid`` moved by 0.2 ns
(-215 ps). Three checks of each func and mbist model are set aside from it.
The block bounds ``rst_core_n`` (to both clocks) and ``hresetn`` (to
``clk_core``) with ``set_max_delay -ignore_clock_latency``, where the model has
a setup arc against the clock pin instead. The chip-top constraints below bound
these pins in the same way. All nine models, the netlists, the SPEF files, the
abstract and the chip-top constraints were read back without error.

``make views`` also writes the chip-top constraints ``lsa_top_func.sdc``,
``lsa_top_shift.sdc`` and ``lsa_top_mbist.sdc``. Each finds every instance of
``lsa`` in the chip and sets what the table below gives. The chip names the
clocks that it brings to each instance in ``lsa_clocks``, a dict from the
block's clock pins to the chip's clock names, before it reads the file.

=============  ================================================================
Item           Setting
=============  ================================================================
clocks         the chip's clock at each clock pin. The file stops with an error
               if that clock is faster than the block's period. A pin that
               ``lsa_clocks`` leaves out gets a clock of the block's period,
               which serves a trial of the block alone.
case analysis  ``test_mode`` = 1 in shift, ``test_mode`` = 0 and ``scan_en``
               = 0 in func and mbist
derates        0.95 and 1.05 on the cell delays of the instances and 1.0 on
               their checks, because the model checks already hold the
               block's OCV
resets         in func and mbist, ``rst_core_n`` bounded by one ``clk_core``
               period and ``hresetn`` into ``clk_core`` by 9.0 ns and one
               ``clk_core`` period, both without a hold check
=============  ================================================================

5.4 Port timing of the routed layout
------------------------------------

The models come from the layout of run ``release_1_0`` and carry its port
timing. The port figures of sign-off timing on that layout, at the budgets,
are given in the table below.

====================  ==============  ==========  ====================================
Check                 Mode, corner    Slack (ns)  Worst path
====================  ==============  ==========  ====================================
output setup          func, slow      +0.174      ``raw_out_data[108]``
output hold           func, fast      +0.006      ``cgm_data[26]``
output hold           shift, typ      -0.008      ``ahb_hrdata[14]``, 4 of 232 outputs
output hold           shift, fast     -0.115      ``ahb_hrdata[14]``, 27 of 232
                                                  outputs
removal               shift, slow     -0.968      ``rst_core_n`` to ``u_rst_core``
====================  ==============  ==========  ====================================

Sign-off names only the worst path of each check. The worst hold path of
every mode and corner lies inside the block (section 9), so the worst input
hold at the ports of run ``release_1_0`` was not read. The worst setup path of
the slow corner (-2.683 ns) is also inside the block. The output hold misses
in shift are at the ``ahb_hrdata`` registers, which shift on the test clock of
the ``hclk`` domain.

=======
6 Power
=======

6.1 Supply taps
---------------

Each rail enters through five TopMetal1 taps, three on the north edge at 1/6,
1/2 and 5/6 of the width and two on the south edge at 1/4 and 3/4. Each tap is
a 10 um square at the die edge. At each place the VSS tap lies to the west, the
VDD tap 4 um east of it, and the pair is centred on its fraction of the
2612.64 um width to within 0.1 um. The positions are given in the table below,
from the abstract and the pin order file of run ``release_1_0``. The north taps
span y = 2167.28 um to 2177.28 um and the south taps y = 0 um to 10 um.

=====  ========  ===========  ===================  ===================
Edge   Fraction  Pair centre  VSS x (um)           VDD x (um)
                 x (um)
=====  ========  ===========  ===================  ===================
north  1/6       435.42       423.42 to 433.42     437.42 to 447.42
north  1/2       1306.26      1294.26 to 1304.26   1308.26 to 1318.26
north  5/6       2177.10      2165.10 to 2175.10   2179.10 to 2189.10
south  1/4       653.13       641.13 to 651.13     655.13 to 665.13
south  3/4       1959.39      1947.39 to 1957.39   1961.39 to 1971.39
=====  ========  ===========  ===================  ===================

The chip's straps must land on all ten taps, because the drop of section 6.3
assumes that all of them are supplied.

6.2 TopMetal2
-------------

TopMetal2 belongs to the chip. The block draws no TopMetal2 or TopVia2 shape,
which the project's TopMetal2 check confirmed on run ``release_1_0``, and the
abstract leaves TopMetal2 free over the whole outline. The chip's straps and
rings over the block are therefore subject only to the kit's rules, and the
chip must check them in its layout. The rule to watch is TM2.bR. TopMetal2
lines must stand 5 um apart where one of them is wider than 5 um and they run
side by side for over 50 um.

The straps that land on one tap pair are where this applies. The VSS and VDD
taps of a pair are 14 um apart centre to centre, so two straps centred on their
taps that run side by side can each be at most 14 - 5 = 9 um wide. Straps of
5 um or less come under the ordinary 2 um spacing (TM2.b) alone. A wider strap
can be moved off its tap centre, away from its neighbour, as long as its
TopVia2 array stays on the tap. The nearest straps of different places are
about 218 um apart in x, north 1/6 against south 1/4 and north 5/6 against
south 3/4.

6.3 Power and static drop
-------------------------

``make power-ir`` on the database of run ``release_1_0`` gives the power and
static drop of the three testbench runs, as the table below shows. Power is
read at the typical corner with the routed parasitics and the activity of each
run. The drop is analysed at 1.25 times each run's power with ideal sources at
the five taps of each rail, so the chip's drop up to the taps is not
included.

=========  =========  ========  =======  =======  ===========  ===========
Run        Total      Cells     Clock    Macros   VDD drop at  VSS drop at
           (mW)       (mW)      (mW)     (mW)     1.25 x       1.25 x
=========  =========  ========  =======  =======  ===========  ===========
sustained  47.911     46.078    22.493   1.833    0.60%        0.80%
idle       9.864      9.858     7.894    0.006    0.15%        0.34%
partial    28.838     28.269    15.355   0.570    0.37%        0.57%
=========  =========  ========  =======  =======  ===========  ===========

The worst drop is 9.54 mV on VSS in the sustained run, against the block's
limit of 2% of 1.2 V at 1.25 times full-load power. The drop check of sign-off
read 0.64% (7.64 mV) on the same layout. Each rail carries about 40 mA at the
sustained run's power and about 50 mA at 1.25 times. The chip's drop up to the
taps adds to the block's, so the chip's drop budget must be shared between the
two levels.

Idle and partial standard-cell power are 21.4% and 61.4% of the sustained run,
over their budgets of 15% and 60% (section 9). The unit gates are closed
throughout idle and open for about half of the partial run, as intended. In
idle the parts that are clocked in every cycle take nearly all of the 9.86 mW:
the trunk to the unit gates (2.56 mW), the pass-through branch and its
registers (2.06 mW and 1.30 mW) and the branch that the report counts as
feeding the ungated registers (2.63 mW). The report's split by part finds no
cell on the macro branch of this tree, so the macro branch is probably counted
in that last figure. The split was not checked further.

============
7 Test modes
============

7.1 Modes
---------

The block has the three modes given in the table below. ``test_mode`` and
``scan_en`` must be 0 in functional use.

======  ==========  ==================  ==========================================
Mode    test_mode   scan_en             Use
======  ==========  ==================  ==========================================
func    0           0                   functional operation
shift   1           1 in shift, 0 in    eight chains from ``scan_in[i]`` to
                    capture             ``scan_out[i]``, shifted at 25 MHz on
                                        ``clk_core``
mbist   0           0                   March C- on all 16 macros at 117 MHz,
                                        started over AHB-Lite (section 7.3)
======  ==========  ==================  ==========================================

7.2 Scan
--------

In test mode the ``hclk`` domain runs on ``clk_core`` through ``u_hclk_mux``,
and both resets are held high (section 3.1). On run ``release_1_0`` the eight
chains hold 4,417 flops in chains of 552 and 553, none ending on a
synchroniser's first stage, and the project's scan shift simulation passes
through every chain. One load takes 553 cycles, 22.1 us at 25 MHz. The tester
drives ``scan_en`` and ``scan_in`` and samples ``scan_out`` within the 10 ns
budget of section 5.2.

7.3 Memory BIST over AHB-Lite
-----------------------------

Software runs March C- on all 16 macros through the AHB-Lite registers, whose
map is given in the LSA interface specification, section 3. The sequence is
given in the table below.

====  ==============================  =====================  ======================================
Step  Access                          Register               Outcome
====  ==============================  =====================  ======================================
1     read until bit 0 (READY) is 1   STATUS, 0x00C          the clear after a core reset has
                                                             finished
2     write 0x2 (BIST_START), or      CMD, 0x008             with FLUSH the live positions are
      0x3 (FLUSH and BIST_START)                             drained and output first
3     read until STATE is 3, 4 or 5   BIST, 0x010, [2:0]     1 PENDING while the core waits for
                                                             quiet, 2 RUNNING, then 3 PASS, 4 FAIL
                                                             or 5 ABORTED
4     read                            BIST_FAIL, 0x014,      bit b is set for each failing bank b
                                      [15:0]
====  ==============================  =====================  ======================================

The core starts the test once the block is quiet, that is between frames with
the lanes retired, the drain idle and the FIFO empty. The test takes 5,120
``clk_core`` cycles, about 44 us at 117 MHz, with ``pix_ready`` and
``disp_ready`` low throughout. It overwrites the ring and leaves every word at
zero, so positions not yet complete are lost unless FLUSH is written with it.
The core then starts a new scan, and a displacement word held before the run
is kept. A BIST_START written before READY, or cut short by a core reset, ends
in ABORTED and is not run. BIST_FAIL keeps the last result through a core reset
and is cleared only by ``hresetn``. The mbist timing mode covers the run at
117 MHz.

``make bist-netlist`` ran this sequence on the final netlist of run
``release_1_0`` in Icarus, with the kit's cell models and 0.1 ns on the flop
outputs, so it checks the function and not the timing. Its results are given in
the table below. In both runs every macro was cleared with 512 writes and then
given March C- with 2,560 writes and 2,560 reads in 5,120 cycles, and the
status reached its final state 5,187 ``clk_core`` cycles after the start write.

=======  ==================================  ==================================
Run      Fault                               Result
=======  ==================================  ==================================
clean    none                                all 16 macros pass. STATE 3
                                             (PASS), BIST_FAIL 0x0000, and no
                                             read differs from the testbench's
                                             copy of the contents.
faulted  bank 5, address 300, bit 41 stuck   bank 5 alone fails, with two reads
         at 0                                that differ (March elements 3 and
                                             5). STATE 4 (FAIL), BIST_FAIL
                                             0x0020.
=======  ==================================  ==================================

Bank b is the macro ``g_bank[b].u_bank.u_sram.u_macro``. The banks are placed
as the table below gives, with the rows from north to south and the banks of a
row from west to east.

===  =======  =========
Row  Spine    Banks
===  =======  =========
R1   N        0, 1
R2   N        2, 3, 4
R3   C        5, 6, 7
R4   C        8, 9, 10
R5   S        11, 12, 13
R6   S        14, 15
===  =======  =========

================
8 Hand-off views
================

The hand-off views are built by the project's Makefile from the final routed
database, and ``make signoff`` builds them all after the sign-off run. The
views, their targets and their files are given in the table below. ``make
views`` writes into build/lsa/views/, ``make power-ir`` into
build/lsa/handoff/ and ``make bist-netlist`` into build/checks/bist/. For run
``release_1_0`` all three targets ended without error, and every view was
built and read back. These are the views of release 1.0. The layout is not
signed off (section 9), so the chip must take them with the misses listed
there.

============  =======================  ===========================  ==================================
View          Target                   File                         Content
============  =======================  ===========================  ==================================
GDS           ``make views``           lsa.gds                      layout on Metal1 to TopMetal1,
                                                                    with no TopMetal2 shape
abstract      ``make views``           lsa.lef                      outline, pins, taps and
                                                                    obstructions
netlist       ``make views``           lsa.v, lsa_supply.v          final netlist with the scan
                                                                    chains, without and with supply
                                                                    pins
SPEF          ``make views``           lsa_<corner>.spef            parasitics of each corner
Liberty       ``make views``           lsa_<mode>_<corner>.lib      nine timing models (section 5.3)
SDC           ``make views``           lsa_top_<mode>.sdc           chip-top constraints of each mode
                                                                    (section 5.3)
pin order     ``make views``           lsa_pins.txt                 edge, order, layer, centre, size
                                                                    and direction of every pin and tap
views report  ``make views``           lsa_views.rpt                files, read-backs and the model
                                                                    comparison
power and IR  ``make power-ir``        summary.txt, <run>.txt,      power and drop of each run, with
                                       <run>_VDD.png,               drop maps (section 6.3)
                                       <run>_VSS.png
memory BIST   ``make bist-netlist``    clean.log and one log for    March C- on the final netlist
                                       each fault                   (section 7.3)
============  =======================  ===========================  ==================================

=============================
9 Known limits and open items
=============================

The block is **not signed off**. The whole ``signoff`` run inside ``make
signoff`` on run ``release_1_0`` ended with SIGNOFF FAIL, only because its
record check compared 22 figures with those recorded for the third pass. A
second whole run with ``--record`` wrote the block's record from this layout
and ended with SIGNOFF OPEN: 21 checks passed and seven are open, with their
misses in the pending list (signoff/pending). Two of the project's own checks
failed as well. The release run of sign-off (``signoff run --release``), which
allows nothing open, ended with SIGNOFF FAIL: 22 checks passed, and routing,
antenna, DRC, LVS, slack, clocks and electrical failed. The failed checks and
their worst figures are given in the table below, where "own" marks a check of
the project.

=====================  ==============================================================
Check                  Worst figure on run ``release_1_0``
=====================  ==============================================================
slack                  Setup -2.683 ns (func and mbist, slow) from
                       ``g_bank[4].u_bank.return_owner`` to ``u_fifo.return_word``,
                       475 endpoints. Hold -0.189 ns (fast, every mode) at
                       ``u_disp.bank_enable``, 49 endpoints, and -0.050 ns
                       (typical) at a scan input of ``u_pixin.pix_ready``.
                       Removal -0.968 ns (shift, slow) from ``rst_core_n`` to
                       ``u_rst_core``. Output hold -0.115 ns (shift, fast) at
                       ``ahb_hrdata[14]``.
clocks                 Port skew 0.993 ns (func and mbist, slow) against 0.5 ns,
                       over also at the typical (0.703 ns) and fast (0.549 ns)
                       corners. Clock-pin slew 529 ps at
                       ``u_lane1.stage5_valid`` against 150 ps at the typical
                       corner, 9 of 4,417 pins.
electrical             452 slew pins at the slow corner, worst 5.48 ns against
                       2.507 ns at the spine S return select. 181
                       capacitance pins, worst 1,133 fF against 600 fF. One slew
                       pin at the fast corner (a macro's ``A_BIST_ADDR[6]``,
                       0.499 ns against 0.38 ns). Four scan inputs
                       (``scan_in[2]`` to ``scan_in[5]``) reach logic with no
                       buffer.
antenna                258 nets over the ratio, up to 876.9 against 200 on
                       Metal3. The ECO stage repaired no antenna.
routing                2 Metal5 shorts to VSS at y = 1257.48 um (x = 1276.32 um
                       and 1404.00 um) and 4 TopMetal1 spacing markers.
lvs                    1 short, VSS with two signal nets, at the two Metal5
                       shorts of the route.
drc                    4 TopMetal1 spacing markers (TM1.b, 1.64 um). The kit's
                       extra rules, latch-up among them, and density were not
                       checked.
power (own)            Idle 21.4% and partial 61.4% of the sustained run's
                       standard-cell power, against 15% and 60%.
clock offset (own)     Slow mean 1.265 ns, over 1.0 ns +- 0.25 ns. The fast
                       corner passes.
=====================  ==============================================================

The other project checks passed on the same layout: scan shift, the four-state
check, the macro enable check (no enable outside an access over the three
runs), clock gating (98.20% of 4,159 flops outside the pass-through),
utilisation at the floorplan (50.14%) and the TopMetal2 check. The memory BIST
run and the views passed as sections 7.3 and 8 give.

The figures in these notes have further limits, which the list below gives.

- The detailed route started from a global route whose overflow could not be
  read, and the routed layout was not repaired after routing, so the electrical
  and setup misses above are those of the router's own result.
- The slow and fast parasitics of the views are extracted with the kit's
  nominal rules scaled by the spread of its maximum and minimum rules. They are
  the project's own and not the files that sign-off extracts.
- The setup and hold arcs of the timing models are single values, with no
  axis for the input slew.
- The memory BIST simulation on the netlist checks the function only.
- Power was read at the typical corner only, and without glitches, because the
  netlist simulations have no delays.
- The split of power by clock-tree part finds no cell on the macro branch of
  this tree (section 6.3).
- The static drop uses ideal sources at the taps, and the chip's share of the
  drop budget has not been set.
- The worst input hold at the ports was not read (section 5.4).
