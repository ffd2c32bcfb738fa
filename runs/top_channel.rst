.. ============================================================================
.. top_channel.rst : repeaters for the wires down the central channel
.. ============================================================================

==================================
Top central channel repeaters
==================================

1 Cause
=======

The update, APB, ``pclk`` and ``presetn`` pins stand on the north edge above
the central channel, and their flops at its mouth, 173 um further south.
The 150 nets had no repeater, and at T4 they broke the 100 ps transition
limit at SS::

   apb_ready                             100.00  275.12 -175.12 (VIOLATED)
   apb_rdata[7]                          100.00  265.58 -165.58 (VIOLATED)

On T4's placement, global routes with estimates from them gave 278 to
294 ps on these nets, and still 226 to 253 ps with the nets held to M7.
A wide rule does not fit either: M7 takes only widths of 0.032 um or
0.16 um and more, and the 12 um channel, less its M7 straps, holds about
170 tracks at the narrow width for the 150 nets.  Repeaters at the mouth
leave the 173 um wire as it is.  The wires need a repeater part way down,
which takes rows in the channel.

2 Fix
=====

The floorplan keeps two islands of 14 rows in the channel, at a third and
two thirds of its length, and gives each net a repeater in each (BUFx4f, a
BUFx6f on ``pclk``), so no stretch exceeds about 60 um.  The repeaters are
fixed and marked dont_touch with their nets.  The specification keeps the
channels plain; these islands are the one exception, and the contract
should say so.

Keeping other cells out of the islands took three tries:

- T5, a soft placement blockage: the timing-driven placement and the repair
  put their own buffers into it, and these drove 20 fF back to the mouth
  (``rebuffer32161`` at (369, 308) into ``u_apb.req_wdata[9]``, 211 ps).
- T6, an exclusive region with the repeaters as its group: global
  placement stopped on an internal error (``LPN-0009``, a panic in the
  placer).
- T7, a hard blockage: legal, but the fixed repeaters under it counted as
  cells outside the rows (``DPL-0004 Placed in rows check failed (356)``).

T8 fills every free site of the islands with fixed fillers instead, so
neither placement nor repair finds room there and every cell stays on a
row.

3 Result
========

The following table compares the placed top before and after (ideal
clocks, placement estimates).

==================================  ========  ========  ========
Figure at placement                 T4        T5        T8
==================================  ========  ========  ========
setup WNS at SS (ps)                +53.7     +45.2     +61.7
hold WNS at FF (ps)                 +1.0      +0.9      +1.0
slew violations                     many      27        0
worst channel net slew (ps)         275       211       under 100
==================================  ========  ========  ========

The routed top (T14) has no slew, capacitance or fanout violation on
extracted parasitics.  The islands hold 300 repeaters and 1,432 fillers.
