.. ============================================================================
.. top_b0.rst : revision B0 of the top on T24
.. ============================================================================

=====================
Top revision B0, T24
=====================

1 ECO
=====

``make eco-top`` runs the partition's ECO script on the routed A0 top (T24)
and its extracted parasitics, with the B0 partition's LEF and Liberty views
in ``u_part0`` to ``u_part3`` and the B0 margins (``lpm_top_b0.sdc``: hold
uncertainty 10 ps, maximum transition 75 ps) read over each mode's
constraints.  The clock nets and their drivers are held, every A0 cell that
the repair does not resize is locked while the placement is made legal, and
only the nets of touched cells are routed again.

A first trial on the T20 copy left one pin over 75 ps at SS: the 60 um
net from ``apb_wdata[22]`` to a fixed channel repeater, where no row was
near enough for a buffer.  On T24 that net is gone, and one pass took the
pins over 75 ps from 58 to 2, but the two left stood on nets from new slew
buffers (``_43486_/A2`` at 86.4 ps, ``load_slew36050/A`` at 76.0 ps).  Their
estimates read under the limit, and only the routed and extracted wires
showed the miss.  A slew margin of 15 ps in one pass touched 439 cells, cost
19 ps of setup and still left two pins over.  The ECO now runs in passes:
each later pass starts from the last one's routed database and extracted
parasitics, until no pin is over the limit or four passes have run.

The passes on T24 are given in the following table.  Figures are the
layout tool's on the extracted parasitics, with the B0 constraints.

========  ===============  ===============  ===================
Pass      Setup at SS ps   Hold at FF ps    Pins over 75 ps
========  ===============  ===============  ===================
A0 start  +27.6            +1.3             58
1         +27.6            +5.1             2
2         +27.7            +5.1             1
3         +27.7            +5.1             0
========  ===============  ===============  ===================

Against T24's 66,810 cells the ECO added 105 (hold and slew buffers) and
resized 40, and moved or removed none: 145 cells, 0.22% of the 3% allowed.
A ``--only frozen,placement,goals`` run of ``signoff/lpm_top_b0.toml``
passed the frozen layout (logic, ports, clock tree, placement, pins, pin
order, outline) and read ``eco_share`` = 0.00217.

1.1 Drivers of the wide M7 wires (T24B0b)
-----------------------------------------

The first whole sign-off run of T24B0 (commit f98eb1e,
``runs/signoff_f98eb1e.rst``) failed ``electrical`` on one pin: the far end
of ``upd_ready``'s wire over a middle partition, ``port_buffer_140_north/A``,
read 75.8 ps at SS against 75 ps.  The sign-off command's extraction takes
the 0.16 um M7 wires of the rule ``wide_m7`` at about the rate of a
minimum-width wire (12.5 ohm/um), where the flow's extraction reads them
at 59.1 ps at most.  On the command's parasitics of that run four more far
ends read 74.8 to 74.9 ps (``port_buffer_44_north``, ``_33_north``,
``_124_south`` and ``_89_south``).

A probe on those parasitics (SS, func mode) changed the driver of the
worst wire, ``port_buffer_140_south`` (BUFx12f, RVT), and read its far end:

===================  ==================
Driver               Far end at SS ps
===================  ==================
BUFx12f, RVT (A0)    75.79
BUFx12f, SLVT        70.95
BUFx16f, RVT         73.36
BUFx16f, SLVT        69.43
BUFx24, RVT          70.93
BUFx24, SLVT         68.36
===================  ==================

A smaller load (BUFx3 for the BUFx6f at the far end) gave 72.69 ps.  The
SLVT cell of the same size has the same footprint and pins as the A0
driver, so it keeps its place and its wires and needs no new routing.
The ECO now gives each driver of a signal wire ``port_wire_*_long`` its
SLVT cell before the repair; with all of them swapped, the same probe read
70.95 ps at the worst far end and 71.5 ps at the worst pin of the top
(``load_slew27270/A``, a net that the ECO does not touch).  The wire of
``pclk`` is part of the clock tree, which B0 freezes: a ``--only frozen``
run failed ``clock_tree`` on its driver when it was swapped too, so it
keeps its A0 cell.

The passes of T24B0b are given in the following table, with the same
figures as above.

========  ===============  ===============  ===================
Pass      Setup at SS ps   Hold at FF ps    Pins over 75 ps
========  ===============  ===============  ===================
A0 start  +27.6            +1.3             58
1         +27.6            +5.1             2
2         +27.6            +5.1             1
3         +27.6            +5.1             0
========  ===============  ===============  ===================

Against T24's 66,810 cells the ECO of T24B0b added 116 and resized 184
(141 of them the wire drivers), and moved or removed none: 300 cells,
0.45% of the 3% allowed.  The faster drivers took 11 more hold buffers
than T24B0.  Standard-cell area is 9,172.8 um2, of which SLVT cells are
9,880 of 66,926 (14.8%).

2 Flat timing in all four placements
====================================

``make own-flat-b0`` times the B0 top flat, with the B0 partition's netlist
and parasitics under each of its four instances, in both modes at SS and FF,
with the B0 margins and every pin held to 75 ps.  The figures per instance
on T24B0b, from ``make signoff`` on a clean checkout of commit d743251, are
given in the following table (func mode; shift mode reads the same hold at
FF).  On T24B0 the top's cells read +23.3, +15.7, +5.2 ps and 73.7 ps.

=========  ===============  ===============  ===============  ==============
Instance   Setup at SS ps   Hold at SS ps    Hold at FF ps    Worst slew ps
=========  ===============  ===============  ===============  ==============
top cells  +22.8            +15.0            +5.2             73.6
u_part0    +45.5            +19.2            +6.1             71.1
u_part1    +45.5            +19.2            +6.1             71.1
u_part2    +45.5            +19.2            +6.1             71.1
u_part3    +45.5            +19.2            +6.1             71.1
=========  ===============  ===============  ===============  ==============

No pin is over 75 ps in any mode or corner.  ``make test-flat-b0`` puts the
fast threshold flavour on each of the partition netlist's 3,936 flip-flops
and hold buffers under the same parasitics, and the check must fail on it:
it reads -6.3 ps of hold at FF in every instance.

3 Not checked here
==================

The whole sign-off runs of the B0 top are recorded in
``runs/signoff_f98eb1e.rst`` (T24B0) and ``runs/signoff_d743251.rst``
(T24B0b).  The flat figures rest on the partition's and the
top's extracted parasitics from the flow, and on the SRAMs' typical-only
models.
