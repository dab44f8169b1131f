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

Every measured figure in these notes comes from the routed database of the
third pass, run ``route_third`` of runs/runs.csv. That layout was built from
commit ``86f6278`` and carries the RTL of commit ``fc9dc90``. Each table names
the tool run that read its figures from that database. The RTL has changed
since. Commits ``913a80b``, ``76310c5`` and ``ff3de03`` changed the clock-gate
enables, ended the drain's read return in a register at the FIFO and released
the core reset by region. No layout with these changes has been routed, so the
netlist, views and reports described here still carry the RTL of ``fc9dc90``.
The port list is the same in both. Where the specification of the current RTL
differs from that netlist, both are given. The block is not signed off
(section 9).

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
check on run ``route_third``. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). In shift every scan flop counts as a
port register.

============  ==============  ======================  ======================  ======
Clock         Mode            Mean arrival (ns)       Port skew (ns)          Bar
                              slow / typ / fast       slow / typ / fast       (ns)
============  ==============  ======================  ======================  ======
``clk_core``  func, mbist     3.619 / 2.325 / 1.594   1.100 / 0.872 / 0.720   0.5
``clk_core``  shift           3.697 / 2.373 / 1.627   1.987 / 1.221 / 0.849   1.2
``hclk``      func, mbist     1.158 / 0.735 / 0.489   0.443 / 0.285 / 0.190   0.6
============  ==============  ======================  ======================  ======

The ``clk_core`` skew misses its bar at all three corners, and 66 of the 425
port registers lie more than 0.5 ns from the mean at the slow corner
(section 9). The insertion delay falls to 0.44 of its slow figure at the fast
corner. A chip tree whose delay scales differently cannot match it at all
corners, and the timing models (section 5.3) judge each corner with the
block's arrival at that corner.

The models also carry the spread of the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, given in the table below (rise
values, ``make views`` on run ``route_third``). A chip tree that balances the
block on ``max_clock_tree_path`` aims at the latest sink, which is 0.68 ns
after the mean of the port registers at the slow corner, and not at the mean.

============  ==============  ======================  ======================
Clock         Models          Min path (ns)           Max path (ns)
                              slow / typ / fast       slow / typ / fast
============  ==============  ======================  ======================
``clk_core``  func, mbist     1.627 / 1.083 / 0.757   4.301 / 2.936 / 2.100
``clk_core``  shift           1.627 / 1.083 / 0.757   5.178 / 3.333 / 2.328
``hclk``      func, mbist     0.630 / 0.402 / 0.272   1.179 / 0.756 / 0.511
============  ==============  ======================  ======================

2.3 Macro branch
----------------

The 16 macros are clocked from an early branch of ``clk_core`` inside the
block. This gives the long macro read part of the next cycle and removes most
hold buffers at the macro inputs (LSA correlogram assembler specification,
section 6.2). The branch starts at the ``clk_core`` pin and needs nothing from
the chip. Its offset is the mean late arrival at the ``clk_core`` registers
less the late arrival at a macro clock pin. The bars and the figures of the
project's clock offset check on run ``route_third``, with the extracted
parasitics of each corner, are given in the table below.

=======================  =========================================  ===========
Figure                   Bar                                        Measured
=======================  =========================================  ===========
slow, mean offset        1.0 ns +- 0.25 ns                          1.477 ns
slow, least offset       at least 0.8 ns                            1.243 ns
fast, least offset       at least the macros' input hold at the     0.468 ns
                         measured clock slew, 0.421 ns
=======================  =========================================  ===========

The slow mean lies over its upper bound (section 9). The record "Third pass:
make signoff from a clean checkout" gives a slow mean of 1.078 ns and a fast
mean of 0.471 ns for the same layout. Those were read by the check before its
correction in commit ``c8fe613``, which timed the clocks without wire
parasitics.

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
all 25 core regions and the core ends   ``clk_core`` edge 3 (4), all on the
of both crossings leave reset           same edge
clear of the 16 macros                  512 ``clk_core`` cycles and a few
                                        cycles of overhead after that.
                                        ``STATUS.READY`` then rises, and
                                        ``pix_ready`` and ``disp_ready`` may
                                        open.
register file leaves reset              at the release of ``hresetn``. An AHB
                                        transfer in the first ``hclk`` cycle
                                        after it is served.
core ends of the crossings after        ``clk_core`` edge 3 (4) after
``hresetn`` alone                       ``hresetn`` rises
``hclk`` ends of the crossings          ``hclk`` edge 2 (3) after both resets
                                        are high
======================================  =======================================

A reset of one domain alone resets only that domain and both ends of every
crossing. After ``rst_core_n`` alone the clear runs again, and the ring, the
FIFO and the counters restart from zero. The correlogram stream is cut, so the
next word sent carries ``cgm_sop``. AHB transfers are served throughout. CTRL
keeps its value and is sent to the core again once the core reports ready, and
a BIST that was pending or running reads as ABORTED. After ``hresetn`` alone
``CTRL.ENABLE`` is 0, which closes the pixel and displacement ports at the next
frame boundary, while the core keeps its correlograms and the drain carries on.
The outcome at each port is given in the LSA interface specification,
section 5.

The netlist of run ``route_third`` predates the release registers. There the
regions and the pass-through valid flops are reset directly by
``rst_core_sync_n`` and leave reset one edge earlier than the table gives, at
edge 2 (3). On that layout sign-off reads recovery at -1.813 ns (func, slow,
``u_rst_core`` to the FIFO head register) and ``hresetn`` removal at
-1.554 ns (shift, slow, to ``u_ahb``), as listed in section 9.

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
edge of the outline. The data flops load in every cycle, so ``raw_out_data`` follows
``raw_in_data`` two edges behind, also while ``raw_out_valid`` is low. Both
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

The testbench checks the beats in the stages at assertion, the beats of edges 1
and 2 and every beat from edge 5 on, across two core resets of the minimum
length. The beats of edges 3 and 4 are not checked. On the netlist of run
``route_third`` the valid flops leave reset one edge earlier (section 3.2), so
there the beat of edge 3 passes if the synchroniser resolved at edge 1, and
every beat from edge 4 on passes. This is derived from that RTL and was not
simulated.

On run ``route_third`` the pass-through has a clock branch of its own, 212
cells for its 258 flops, which takes 4.49 mW in each of the three testbench
runs, idle included (record "Idle and partial power by clock-tree part").
Sign-off reads the block's worst input hold at ``raw_in_data[16]`` into the
first stage, and the worst clock-pin slew at the first stage, 955 ps at the
typical corner against a bar of 150 ps (sections 5.4 and 9).

================
5 Pins and edges
================

5.1 Pin order
-------------

The pins are placed by interface on the edges that the data flow gives, as
summarised in the table below. The full list is the pin order file that
``make views`` writes, build/lsa/views/lsa_pins.txt, with the edge, order,
layer, centre, size and direction of every pin and tap. The positions are those
of ``make views`` on run ``route_third``. The order counts from 1 along each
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
at 1/2 of the north edge. The pin and tap scripts have not changed since
commit ``86f6278``, so a new layout on the frozen outline is expected to keep
these positions. The pin order file of each layout remains the reference.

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
``route_third`` is given in the table below as model slack less flat slack, so
a positive difference means that the model is optimistic (lsa_views.rpt).

=====================  ======  ======  ======  =========  =========
Models                 Port    Setup   Hold    Clock to   Clock to
                       checks  (ps)    (ps)    output,    output,
                                               max (ps)   min (ps)
=====================  ======  ======  ======  =========  =========
func and mbist, slow   901     -21     -24     +44        -41
func and mbist, typ    901     -19     -20     +42        -38
func and mbist, fast   901     -12     -12     +38        -35
shift, slow            902     -21     -24     +44        -41
shift, typ             902     -19     -20     +42        -38
shift, fast            902     +13     -12     +38        -35
=====================  ======  ======  ======  =========  =========

All checks agree within the tolerance of 50 ps, which is the hold
uncertainty. The worst is the clock-to-output arc of ``scan_out[7]``, +44 ps
at the slow corner. The comparison fails, as it must, on a copy of the func
slow model with the setup arc of ``pix_valid`` moved by 0.2 ns. Three checks of
each func and mbist model are set aside from it. The block bounds
``rst_core_n`` (to both clocks) and ``hresetn`` (to ``clk_core``) with
``set_max_delay -ignore_clock_latency``, where the model has a setup arc
against the clock pin instead. The chip-top constraints below bound these pins
in the same way.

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

The models come from the layout of run ``route_third`` and carry its port
timing, which does not meet the budgets everywhere. The worst port figures of
sign-off timing on that layout, at the budgets, are given in the table below.

====================  ==============  ==========  ====================================
Check                 Mode, corner    Slack (ns)  Worst path
====================  ==============  ==========  ====================================
input hold            func, slow      -0.613      ``raw_in_data[16]`` to the first
                                                  pass-through stage
input hold            func, fast      -0.508      ``raw_in_data[16]``, the same path
input hold            shift, slow     -1.713      ``ahb_hwdata[0]`` to ``u_ahb``
``hresetn`` removal   shift, slow     -1.554      ``hresetn`` to ``u_ahb``
output setup          func, slow      +0.652      ``raw_out_data[73]``
output hold           func, fast      +0.098      ``cgm_data[60]``
====================  ==============  ==========  ====================================

The input hold misses lie at port registers that the tree reaches late, in line
with the port skew of section 2.2, and 45 endpoints were set aside during hold
repair on that layout. The worst setup path of the slow corner (-3.468 ns) is
inside the block (section 9).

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
from the abstract and the pin order file of run ``route_third``. The north taps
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
which the project's TopMetal2 check confirmed on run ``route_third``, and the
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

``make power-ir`` on the database of run ``route_third`` gives the power and
static drop of the three testbench runs, as the table below shows. Power is
read at the typical corner with the routed parasitics and the activity of each
run. The drop is analysed at 1.25 times each run's power with ideal sources at
the five taps of each rail, so the chip's drop up to the taps is not
included.

=========  =========  ========  =======  =======  ===========  ===========
Run        Total      Cells     Clock    Macros   VDD drop at  VSS drop at
           (mW)       (mW)      (mW)     (mW)     1.25 x       1.25 x
=========  =========  ========  =======  =======  ===========  ===========
sustained  47.246     45.413    22.067   1.833    0.59%        0.77%
idle       9.512      9.506     7.851    0.006    0.18%        0.21%
partial    30.997     30.427    17.461   0.570    0.39%        0.53%
=========  =========  ========  =======  =======  ===========  ===========

The worst drop is 9.20 mV on VSS in the sustained run, against the block's
limit of 2% of 1.2 V at 1.25 times full-load power. The drop check of sign-off
read 0.61% (7.4 mV) on the same layout. Each rail carries about 39 mA at the
sustained run's power and about 49 mA at 1.25 times. The chip's drop up to the
taps adds to the block's, so the chip's drop budget must be shared between the
two levels.

Idle and partial standard-cell power are 20.9% and 67.0% of the sustained run,
over their budgets of 15% and 60% (section 9). In idle the clock branches that
toggle in every cycle take nearly all of the 9.5 mW, and the pass-through
branch alone 4.49 mW of it (record "Idle and partial power by clock-tree
part").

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
and both resets are held high (section 3.1). On run ``route_third`` the eight
chains hold 4,261 flops in chains of 532 and 533, none ending on a
synchroniser's first stage, and the project's scan shift simulation passes
through every chain. One load takes 533 cycles, 21.3 us at 25 MHz. The tester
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
``route_third`` in Icarus, with the kit's cell models and 0.1 ns on the flop
outputs, so it checks the function and not the timing. Its results are given in
the table below.

=======  ==================================  ==================================
Run      Fault                               Result
=======  ==================================  ==================================
clean    none                                all 16 macros pass, with 5,120
                                             cycles of March C- after the
                                             512-cycle clear. STATE 3 (PASS),
                                             BIST_FAIL 0x0000.
faulted  bank 5, address 300, bit 41 stuck   bank 5 alone fails. STATE 4
         at 0                                (FAIL), BIST_FAIL 0x0020.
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
``route_third`` all views were built and read back without error, but that
layout is not signed off (section 9). Its views serve floorplanning and trial
timing of the chip, not a release.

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

The block is **not signed off**. The whole ``signoff`` run on run
``route_third`` gave SIGNOFF OPEN. Each failed check stands with its figure in
the pending list, signoff/pending, as do two checks of the project. The
open classes are given in the table below, with what has changed since that
run.

=====================  ================================================  ================================
Class                  Figure on run ``route_third``                     Since that run
=====================  ================================================  ================================
slack                  Setup -3.468 ns (func, slow), from the spine S    The drain return ends in a
                       return into the FIFO head register across the     register and the core reset is
                       R4/R5 pair. Hold -0.613 ns (func, slow),          released by region. Not routed.
                       -0.508 ns (func, fast) and -1.713 ns (shift,
                       slow). Recovery -1.813 ns and removal -1.554 ns.
clocks                 Port skew 1.100 ns (func, slow) against 0.5 ns    The tree was rebuilt (commit
                       and 1.987 ns (shift, slow) against 1.2 ns.        ``e858757``) and judged at its
                       Clock-pin slew 955 ps against 150 ps (typical).   estimate only. Not routed.
electrical             495 slew and 213 capacitance pins at the slow     Not routed.
                       corner, worst slew 6.1 ns at the spine S return
                       select.
antenna                308 nets over the ratio, repaired at global       Antennas are repaired in the ECO
                       route only.                                       stage. Not on a new pass.
routing                2,244 rule markers and 1,060 shorts after a       The detailed route runs to its
                       detailed route bounded to five iterations.        end. Not on a new pass.
lvs                    36 shorts, at router violations.                  Not routed.
drc                    235 markers of the main rules at router           Not routed.
                       violations. The kit's extra rules, latch-up
                       among them, were not run.
power (own check)      Idle 20.9% and partial 67.0% of the sustained     The unit gates open on work
                       run, against 15% and 60%.                         only. Not measured on a layout.
clock offset (own      Slow mean 1.477 ns, over 1.0 ns +- 0.25 ns.       The rebuilt tree reads 0.879 ns
check)                                                                   at its estimate. Not routed.
=====================  ================================================  ================================

The figures in these notes have further limits, which the list below gives.

- The netlist, views and reports carry the RTL of ``fc9dc90``. The current RTL
  changes the gate enables, the drain return and the reset release, so the next
  layout will bring a new netlist, new timing models and new power figures. The
  port list is unchanged.
- The detailed route of run ``route_third`` was bounded and ended with
  violations, so its GDS is not a candidate for the chip.
- The slow and fast parasitics of the views are extracted with the kit's
  nominal rules scaled by the spread of its maximum and minimum rules. They are
  the project's own and not the files that sign-off extracts.
- The setup and hold arcs of the timing models are single values, with no
  axis for the input slew.
- The memory BIST simulation on the netlist checks the function only.
- Power was read at the typical corner only, and without glitches, because the
  netlist simulations have no delays.
- The static drop uses ideal sources at the taps, and the chip's share of the
  drop budget has not been set.
- The pass-through restart on the netlist of run ``route_third`` is derived
  from its RTL and was not simulated (section 4).
