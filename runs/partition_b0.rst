.. ============================================================================
.. partition_b0.rst : revision B0 ECO on the routed partition
.. ============================================================================

===============================
Partition revision B0 (on P11)
===============================

1 The A0 layout against B0
==========================

Revision B0 raises the hold uncertainty from 5 to 10 ps and lowers the
maximum transition from 100 to 75 ps.  Timed with the B0 constraints and
its own extracted parasitics, the routed A0 partition of P11 already met
hold, but with little room, and had one pin over the new slew limit in the
layout tool's timing::

   rebuffer12002/A                        75.00   76.60   -1.60 (VIOLATED)

Hold at FF was +4.1 ps, with 1 end under 5 ps, 6 under 8 ps and 37 under
10 ps.  44 pins were above 70 ps of slew.  The sign-off command, with the
same constraints on the A0 layout, read hold +4.0 ps and a worst slew of
74.1 ps at the same pin, so A0 passes B0 by 0.9 ps of slew.

2 ECO
=====

``make eco-partition`` runs ``flow/eco_b0.tcl`` on the routed A0 database
and its parasitics.  It repairs slew to 5% inside the limit and hold to
5 ps beyond the uncertainty, with the clock nets and their drivers held,
places the new and resized cells with every other cell locked, and routes
the nets of the touched cells again.

The first round left the layout tool's hold repair at its default, which
also pads ends that already meet the margin.  It added 257 hold buffers and
resized 57 cells for the one end under 5 ps, 334 cells (1.51%) in all, for
hold +8.9 ps.  With that padding turned off, the same repair touched 21
cells, which stands as B0.

The figures of A0 and B0 under the B0 constraints are compared in the
following table.  Slack and slew are the sign-off command's.

====================================  ==========  ==========
Figure                                A0          B0
====================================  ==========  ==========
setup at SS                           +55.0 ps    +53.6 ps
hold at FF, 10 ps uncertainty         +4.0 ps     +6.05 ps
hold at TT                            +10.5 ps    +11.2 ps
worst slew, limit 75 ps               74.1 ps     69.4 ps
clock pin slew at TT                  34.4 ps     34.4 ps
cells added                           --          8
cells resized                         --          13
cells moved or removed                --          0
share of the 22,079 cells             --          0.10%
nets routed again                     --          62
nets whose wires differ               --          165
router violations                     0           0
====================================  ==========  ==========

The new cells are one hold buffer and seven slew buffers.  The detailed
route of the 62 nets ended with no violation after six iterations, and
moved the wires of 103 neighbouring nets on the way, which the sign-off
command counts as rerouted.

The same target writes the B0 partition's views, each corner in a session
of its own as for A0.  The LEF equals A0's byte for byte, since pins and
outline are frozen.

3 Sign-off
==========

The whole run of ``signoff run signoff/lpm_partition_b0.toml --record``
ended SIGNOFF PASS with 29 checks passed, and wrote the B0 figures to
``runs/signoff.csv``; its summary lines are in ``runs/signoff``.  The
frozen check found no change of logic, ports, clock tree, pins, pin order
or outline against the A0 DEF, and the share bound read ``eco_share:
0.00095113 (at most 0.03)``.  On a copy of the B0 layout with 4% of its
cells given another threshold voltage (``make test-eco-share``), the bound
failed as it must::

   fail eco_share: 0.040989 (at most 0.03)

The B0 configuration includes the A0 limits, since no B0 limits are set:
the command holds the B0 constraints (10 ps, 75 ps) to A0's limits only,
and the B0 figures are met because the SDC read over A0's asks for them.

4 Four placements
=================

The partition's netlist and SPEF of B0 were timed flat under all four
instances of the routed top of T18, with 10 ps of hold uncertainty at the
top as well.  Hold at FF was +6.1 ps in both modes, at the same two ends
(``key_e3[24]`` and ``data_e7[2]``) in each of ``u_part0`` to ``u_part3``,
and setup at SS +20.4 ps, at the top's own ports as in A0.  That run used
constraints outside the project, and no make target repeats it.  The top's
own B0 change is not written yet.
