.. ============================================================================
.. top_clock_route.rst : top clock trunk slew and global route reserve
.. ============================================================================

=====================================
Top clock trunk and routing reserve
=====================================

1 Clock trunk (T9, T10)
=======================

The top's tree met its slew aim at the clock tree stage (68.8 ps at most),
but on the global routes nine pins of the trunk broke the 75 ps clock limit::

   clkbuf_leaf_0_clk/A                    75.00   91.49  -16.49 (VIOLATED)
   clkbuf_4_3__f_clk/A                    75.00   89.62  -14.62 (VIOLATED)

The trunk branches span up to 180 um of the 730 um die, with one BUFx12f
each, and run through the strip between the leaf SRAMs and the partitions,
where the routes detour (clknet_4_0__f_clk: 33 fF of wire between pins
108 um apart).  A limit of 100 um between tree buffers left 96.9 ps; 60 um
(T10) brought the worst clock pin to 73.9 ps on the global routes and
64.5 ps once extracted.  The limit applies at the top only.

2 Routing reserve (T11, T12)
============================

All the congestion of the top is horizontal and lies at x = 320 to 440 um,
y = 160 to 200 um: over the top of the leaf SRAMs, where everything that
crosses between the west and east halves of the band squeezes between the
SRAMs and the partitions.  With a quarter of each layer held back, the
global router detoured short nets round it, and the repairs' buffers with
them::

   load_slew35860/A   Wire capacitance: 20.42   driver (333, 189), load (345, 189)
   _46942_/B1                            100.00  139.51  -39.51 (VIOLATED)

A second round of design repair (T11) moved the violations but did not
remove them, and cost setup.  A scratch global route of the same tree with
10%, 15% and 25% held back (and 10% on M4 and M6 alone) showed the detours
go with the reserve.  Both T11 and T12 were routed in detail without a
violation, so the top now holds back 10%.

3 Result
========

The following table gives the global route of each run (estimates from
the routes).  The edge counts and wire length of T11 are those of the
scratch route of its tree before repair, since T11's own log was
overwritten.

=======================================  ==========  ==========  ==========
Figure                                   T9          T11         T12
=======================================  ==========  ==========  ==========
reserve per layer                        25%         25%         10%
edges over the reserve                   3,091       1,302       3
edges over the real capacity             0           1           0
wire length (um)                         --          1,088,345   1,051,871
setup WNS at SS (ps)                     +9.2        -21.6       +11.3
hold WNS at FF (ps)                      +11.1       +10.9       +11.4
slew violations                          10          7           0
worst clock pin slew (ps)                91.5        73.9        73.3
router violations after detailed route   --          0           0
=======================================  ==========  ==========  ==========

The tightest spot at 10% reads 120% of what the detailed router can fill,
over 1.4% of the die; the router closed it in 16 s.
