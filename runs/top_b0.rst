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

2 Flat timing in all four placements
====================================

``make own-flat-b0`` times the B0 top flat, with the B0 partition's netlist
and parasitics under each of its four instances, in both modes at SS and FF,
with the B0 margins and every pin held to 75 ps.  The figures per instance
are given in the following table (func mode; shift mode reads the same hold
at FF).

=========  ===============  ===============  ===============  ==============
Instance   Setup at SS ps   Hold at SS ps    Hold at FF ps    Worst slew ps
=========  ===============  ===============  ===============  ==============
top cells  +23.3            +15.7            +5.2             73.7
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

The whole sign-off run of the B0 top is recorded in
``runs/signoff_t24.rst``.  The flat figures rest on the partition's and the
top's extracted parasitics from the flow, and on the SRAMs' typical-only
models.
