.. ============================================================================
.. top_ports_resets.rst : top reset bounds, scan port budgets and pins
.. ============================================================================

=========================================
Top reset bounds and scan port budgets
=========================================

1 Run T1
========

The first top placement missed setup at SS by 39.8 ps.  All the failing
endpoints were ports of the partitions or of the top, none of the
pipeline::

   -39.8     10  u_part3/scan_out[3]     scan_out[15]
   -37.1     16  rst_n                   u_part0/rst_n
   -26.6     16  rst_n                   u_part3/rst_n

The reset path ran from ``rst_n`` through the reset synchronizer's bypass
mux and a chain of 16 buffers to the partition, where the partition's view
asked for 486 ps more::

   11.6   rst_n (in)
   52.6   _15454_/Y (OA222x2_ASAP7_75t_SL)
   494.1  u_part0/rst_n (lpm_partition)
   -486.0 library setup time

Synthesis builds the bypass mux (``test_mode ? rst_n : held``) as an OA222
with a consensus term, so the reset port stays on a timed arc to every reset
pin even with ``test_mode`` held low.  The constraint bounded every path
from the port to one period, those through the consensus term included,
and the partition's view counted the same pessimism inside the partition.

The scan path ran 480 ps across the top from a partition in the east to the
scan pins at the centre of the south edge, against an outside delay of
471 ps, although scan enable is low in this mode.

2 Fix
=====

In the functional mode the reset bound now ends at the synchronizer's own
flops (``-to [get_cells u_core_reset.*]``, ``u_apb_reset.*`` and
``u_reset_sync.*`` in the partition).  The paths through the consensus term
are left without a delay; in shift mode, where the bypass is on, the bound
still covers every path from the port.

The scan ports first took the whole period inside (T2).  The early sign-off
run then refused a budget of 0 ns::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns as written at SS (max above 0)

So the scan pins of the chains through a partition moved to the south edge
below that partition's own scan pins, and the functional budget became a
tenth of each clock's period (94 ps on clk, 1 ns on pclk), stated in the
top's sign-off configuration (T3).

3 Result
========

==================================  ========  ========  ========
Figure at SS                        T1        T2        T3
==================================  ========  ========  ========
setup WNS (ps)                      -39.8     +41.0     +46.7
setup TNS (ps)                      -224.8    0         0
worst path                          ports     scratch   scratch
                                              address   address
hold WNS at FF (ps)                 +0.8      +1.1      +0.8
early sign-off on the netlist       --        sdc fail  partial
==================================  ========  ========  ========

T1 ran on a top whose setup unit was a stub (13,974 cells); T2 and T3 on the
full RTL (33,694 and 33,782 cells).

4 Left open
===========

The update and APB ports enter through the 12 um central channel, which
holds no rows, so each of their wires runs about 170 um without a buffer.
With the placement estimate (the platform's mean wire of 32 ohm per um),
246 pins of those nets miss the 100 ps transition limit, up to 265 ps at
``apb_rdata[17]``.  M7 has 12.5 ohm per um; these nets are to be routed on
M7 with a double-width rule and the limit checked after global routing.
Hold at FF was judged with ideal clocks and the partition's pre-tree view.
