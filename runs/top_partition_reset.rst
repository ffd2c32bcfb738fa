.. ============================================================================
.. top_partition_reset.rst : reset into the partitions on routed views
.. ============================================================================

=====================================
Top reset into the routed partitions
=====================================

1 Run T13
=========

The first full build on the routed partition's views missed setup at SS by
54 ps on one path, from the top's reset synchronizer to the reset pin of
the east partition::

   -54.0     12  u_core_reset.held$_DFF_PN0_/QN   u_part3/rst_n
     4.5     10  u_core_reset.held$_DFF_PN0_/QN   u_part2/rst_n

                5.4    22.0  894.2 v load_slew27323/Y (BUFx12f_ASAP7_75t_SL)
                       2.1  896.3 v u_part3/rst_n (lpm_partition)
                     -342.7  842.3   library setup time

The 343 ps come from the partition's view.  Inside the partition the reset
port reaches every reset pin through the OA222 of the synchronizer's bypass
mux, whose consensus term keeps the port on a timed arc with test mode off,
and through the reset buffer tree behind it::

   0.0    rst_n (in)
   144.8  _20884_/Y (OA222x2_ASAP7_75t_R)
   522.3  filter_pick_e6[3]$_DFF_PP0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
   33.4   library recovery time

The partition's constraints leave those paths without a delay and bound
only the way into its own synchronizer, since with test mode off the
synchronized reset alone can release the registers.  The timing view
carries the recovery arc all the same, and at the top the synchronized
reset, launched by a register, met it as a full-period setup check.  The
earlier build (T12) met it by 12.9 ps only because its reset driver stood
nearer.

2 Fix
=====

The top's functional constraints first bounded the path from the core
reset synchronizer to the partitions' reset pins to one period without
clock latency, as the partition bounds its own input (T14).  The cause
itself then went from the RTL: the bypass of every reset synchronizer is
now built from an inverter and an AO22 of the kit, which have no consensus
term, so with test mode off the reset port reaches only the synchronizer's
clear pins.  On that RTL the partition's view gives rst_n a setup of
-172 ps in place of +343 ps (P9, T15), and the bound was taken out of the
top's constraints again (T16).

3 Result
========

The following table compares the routed top through these steps, on
extracted parasitics.

===================================  ========  ========  ========  ========
Figure                               T13       T14       T15       T16
===================================  ========  ========  ========  ========
reset bypass in the RTL              OA222     OA222     kit AO22  kit AO22
bound on the partitions' rst_n       none      943 ps    943 ps    none
setup WNS at SS (ps)                 -54.0     +37.2     +42.0     +17.6
setup TNS at SS (ps)                 -54.0     0         0         0
worst path                           rst_n     lk_tag    lk_tag    lk_tag
hold WNS at FF (ps)                  +11.6     +5.3      +8.9      +12.1
router violations                    0         0         0         0
===================================  ========  ========  ========  ========

T15 and T16 differ only by the bound, which no longer binds; the 24 ps
between them is the spread of a new synthesis and placement of the top.
The worst path runs from the ``lk_tag`` pins, with 613 ps outside, to the
tag line's first flops.

T17, the current top, adds a buffer at each scan output: setup +34.2 ps at
SS, hold +11.9 ps at FF, on the partition's P10 views.

The top is timed with the partitions as their views.  At T17 the
partitions' clock pins see 268 to 273 ps at SS, and the view adds a mean of
240 ps, so their registers come 19 to 25 ps after the top's (489 ps); at FF
the offset is 13 to 16 ps.  That is within the 30 ps that the
specification allows across the ``bc_`` and ``gr_`` ports.  Flat timing
across the levels was not run here.
