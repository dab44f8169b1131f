Placement timing: the BIST compare broadcast
============================================

The first placement at FIFO_DEPTH 24 (RTL c5617da, flow working copy) missed
setup at the slow corner with scan flops, clock gates, 5% derates and 3%
uncertainty in. Only three endpoints failed, all on one path:

.. code-block:: text

   Startpoint: u_mbist.bist_expect$_DFF_PN0_
   Endpoint: g_bank[15].u_bank.fail$_DFFE_PN0P_
        6    0.261    0.828    0.835    0.835 ^ u_mbist.bist_expect$_DFF_PN0_/Q
        8    0.116    0.735    0.680    4.810 ^ place21641/X (sg13g2_buf_1)
        1    0.065    1.779    1.478    6.639 ^ _33109_/Y (sg13g2_nor4_1)
                                        -0.595   slack (VIOLATED)

The BIST controller sits at the centre of spine C and its expect bit reaches
all 16 bank slices through a 4.8 ns buffer tree, followed in the same cycle by
the 64-bit compare of the read register. The fix (ccfdb1e) drives the compare
strobes one cycle early and registers them in each bank slice, so that the
broadcast has a cycle of its own. The bench, including the BIST run, passed.

The table gives the slow-corner figures before and after.

=====================  ==============  ==============
Figure                 before          after
=====================  ==============  ==============
Setup WNS (ns)         -0.595          +0.906
Setup TNS (ns)         -0.829          0.000
Hold WNS slow (ns)     +0.289          +0.286
Hold WNS fast (ns)     +0.089          +0.088
Placed cells           30,824          30,938
Utilisation (%)        52.92           52.98
=====================  ==============  ==============

Note that synthesis merged the 16 new strobe registers into one, since they
hold equal values. The path from that register still meets timing after
placement, so the merge was left alone. It is a point to watch after the
clock tree and routing.
