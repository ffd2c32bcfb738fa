.. ============================================================================
.. integration.rst : instantiating lpm_top in the chip
.. ============================================================================

================================
Hornblende-LPM integration notes
================================

1 Design
========

``lpm_top`` is the hardened top level of Hornblende-LPM, the IPv4
longest-prefix-match engine of one packet pipeline.  It holds four hardened
copies of ``lpm_partition`` (``u_part0`` to ``u_part3``), seven SRAMs of its
own and the top's logic, and the chip places it as one block.  Its function,
ports and registers are specified in the Hornblende-LPM interface, and its
floorplan and clocking in the Hornblende-LPM specification, section 6.

The main physical figures are listed in the following table.  Figures marked
T29 come from the current routed top.

=========================  ==================================================
Item                       Value
=========================  ==================================================
die                        730.46 x 365.31 um (T29)
core                       726.14 x 360.99 um, 2.16 um margin on every side
routing layers             M1 to M7, with no wire or pin above M7
signal pins                276, on the south and north edges (M5 and M7)
supply pins                ``VDD`` and ``VSS``, upright M7 straps
partitions                 four ``lpm_partition`` blocks of 168.48 x 168.48 um
                           in a row along the north edge, 12 um apart
SRAMs                      four ``fakeram7_2048x39`` and three
                           ``fakeram_256x64`` in the top, 15 in each partition
standard cells             57,405 in the top (T29), 21,411 in each partition
supply                     one domain, 0.63 V at SS, 0.70 V at TT, 0.77 V at FF
=========================  ==================================================

2 Ports
=======

The signal ports of ``lpm_top`` are listed in the following table, with the
edge that each stands on.  Their function is specified in the
Hornblende-LPM interface, section 2.

=================  ====  =====  =====  =====  ==========================================
Port               Dir   Width  Edge   Clock  Description
=================  ====  =====  =====  =====  ==========================================
``clk``            in    1      south  --     core clock, at the centre of the edge
``rst_n``          in    1      south  clk    core reset, active low
``lk_valid``       in    1      south  clk    a lookup in this cycle
``lk_key``         in    36     south  clk    {vrf[3:0], ipv4_da[31:0]}
``lk_tag``         in    10     south  clk    returned with the result
``rs_valid``       out   1      south  clk    result valid, 12 cycles after the lookup
``rs_tag``         out   10     south  clk    tag of the lookup
``rs_hit``         out   1      south  clk    a route matched
``rs_length``      out   6      south  clk    prefix length of the matched route
``rs_nexthop``     out   16     south  clk    next-hop index of the matched route
``rs_error``       out   1      south  clk    an uncorrectable memory error was met
``scan_en``        in    1      south  --     scan shift enable
``test_mode``      in    1      south  --     clock gates open, reset synchronizers
                                              bypassed
``scan_in``        in    20     south  both   scan chain inputs
``scan_out``       out   20     south  both   scan chain outputs
``pclk``           in    1      north  --     APB clock
``presetn``        in    1      north  pclk   APB reset, active low
``upd_valid``      in    1      north  clk    command beat valid
``upd_data``       in    64     north  clk    command beat
``upd_ready``      out   1      north  clk    command beat accepted
``apb_addr``       in    12     north  pclk   PADDR, byte address
``apb_sel``        in    1      north  pclk   PSEL
``apb_enable``     in    1      north  pclk   PENABLE
``apb_write``      in    1      north  pclk   PWRITE
``apb_wdata``      in    32     north  pclk   PWDATA
``apb_rdata``      out   32     north  pclk   PRDATA
``apb_ready``      out   1      north  pclk   PREADY
``apb_slverr``     out   1      north  pclk   PSLVERR
``apb_irq``        out   1      north  pclk   level interrupt
=================  ====  =====  =====  =====  ==========================================

On the south edge the ``lk_`` pins stand just west of ``clk`` and the ``rs_``
pins just east of it.  ``rst_n``, ``scan_en``, ``test_mode`` and the pins of
chains 16 to 19 stand 26 to 60 um west of the centre.  The scan pins of the
chains through partition n (chains 4n to 4n+3) stand within 5 um of that
partition's centre line.  The update, APB, ``pclk`` and ``presetn`` pins
stand on the north edge over the two middle partitions, the 150 pins split
either side of the central channel at a pitch of 0.864 um on M5, sorted by
name.

Each of these nets that the logic reads or drives runs from a fixed buffer
in a strip of four rows along the north core edge, straight over a middle
partition on M7 at 0.16 um, to a fixed buffer in the band below the
partitions.  M7 over the top belongs to the top.  The chip drives one
BUFx24 at each of these inputs (a BUFx12f at ``pclk``), and a BUFx6f drives
each of these outputs.  The channels between the partitions and the margins
at the ends of their row hold wires only.

Eight inputs are not read by the logic: ``apb_addr[1:0]`` (byte address bits)
and ``upd_data[55:50]`` (unused command bits).  They may be tied off or driven
freely.  Every other input, the clocks aside, drives one port buffer before
any logic.

3 Clocks and resets
===================

The clocks are listed in the following table.  They are asynchronous to
each other.

=========  ==========  ============  ============  ============  =========================
Clock      Edge        Period func   Period shift  Uncertainty   Sinks
=========  ==========  ============  ============  ============  =========================
``clk``    south, M5   943 ps        10 ns         setup 28 ps,  lookup pipeline, update
                                                   hold 5 ps     stream, setup unit,
                                                                 registers, partitions,
                                                                 all SRAMs
``pclk``   north       10 ns         10 ns         setup 28 ps,  APB bridge only
                                                   hold 5 ps
=========  ==========  ============  ============  ============  =========================

The top's tree of ``clk`` drives the partitions' ``clk`` pins and the top's
registers, and is balanced against each partition's own insertion delay.
The mean insertion delay from the ``clk`` pin to the registers is 475.6 ps
at SS and 282.8 ps at FF (T29, flow timing), and the worst clock pin slew is
62.4 ps at SS against the 75 ps limit.  These figures rest on the partition's
timing views and on the SRAMs' typical-only models, so they are estimates.
The chip's clock tree takes this delay as the block's insertion delay when
it balances its own ``clk`` sinks.

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers of their own clock.  The minimum lengths of the
Hornblende-LPM specification, section 5.3, apply, and both clocks must run
during either reset.

=============  =====  ===============================  ====================================
Reset          Clock  Minimum length                   Constraint
=============  =====  ===============================  ====================================
``rst_n``      clk    64 ``clk`` and 4 ``pclk``        func: 943 ps to the core reset
                      cycles                           synchronizer, no hold check
``presetn``    pclk   4 ``pclk`` cycles                func: 10 ns to the APB reset
                                                       synchronizer, no hold check
=============  =====  ===============================  ====================================

In shift mode each reset port reaches the reset pins of its clock's flops
through the synchronizer's bypass, and the path is bounded to 10 ns.  The
two resets need no order between them.

4 Port timing and loads
=======================

The port delays of each mode are listed in the following table.  The minimum
delay is 0 ps on every port in both modes.  Delays count from the mean clock
arrival at the block's registers once the clock tree is built (the
``at_mean_arrival`` procedure that the constraints read), and from the ideal
clock before it.  The chip therefore budgets its own side from the clock at
its registers.

=====================================  =====  ===============  ===============
Ports                                  Clock  Max, func (ps)   Max, shift (ps)
=====================================  =====  ===============  ===============
``lk_*`` in, ``rs_*`` out              clk    613              5,000
``upd_valid``, ``upd_data`` in         clk    425              5,000
``upd_ready`` out                      clk    425              5,000
``apb_*`` in and out                   pclk   5,000            5,000
``scan_in``, ``scan_out`` 0 to 18      clk    94               5,000
``scan_in``, ``scan_out`` 19           pclk   1,000            5,000
=====================================  =====  ===============  ===============

The 613 ps of the lookup ports leave 65% of the period to the chip at each
end, and the 425 ps of the update stream 45%.  The scan ports carry nothing
in the functional mode and keep a tenth of each clock's period there.

The port environment of both modes is given in the following table.

==================================  =========================================
Item                                Value
==================================  =========================================
input drive                         ``BUFx4_ASAP7_75t_R`` on every input
output load                         4 fF on every output
max transition                      100 ps (A0), 75 ps (B0)
max transition, clock paths         75 ps (A0 and B0)
derate, cells and nets              0.95 early, 1.05 late
derate, SRAMs                       0.90 early, 1.10 late
==================================  =========================================

Crossings between ``clk`` and ``pclk`` run through request and acknowledge
handshakes with two-flop synchronizers.  Each direction is bounded to one
``clk`` period (943 ps in func, 10 ns in shift) without clock latency and has
no hold check.  The constraints read the sign-off installation's SDC
procedures (``source /opt/signoff/sdc.tcl``), which the chip's timer must
provide or replace.

5 Power
=======

``VDD`` and ``VSS`` are the top's only supply pins.  They are upright M7
straps over the whole core height (361.0 um), 0.544 um wide, in VSS and VDD
pairs 0.128 um apart.  The strap pitch is 10.026 um, 18 steps of the
partitions' pitch of 180.48 um, so a pair stands either side of each
partition's centre line and one in the middle of each channel, and every
partition sees the same straps (Hornblende-LPM specification, section 6.3).
T29 has 73 straps of each net.  The chip's grid connects to them from M8
or above.

The M7 straps drop onto each partition's M6 supply pins.  The static IR-drop
limit of the specification, 3%, is shared as 1.5% to the partition and 1.5%
to the top.  The figures of the sign-off runs are given in the following table.
They rest on the SRAM powers assumed in the specification, section 6.3, and
on the workload run's activity, so they are estimates.  The chip grid's own
drop comes on top of them.

==========================  ================================  ================
Level                       Static drop                       Power
==========================  ================================  ================
``lpm_partition`` (P14)     0.86%, worst rail                 92.72 mW
``lpm_top`` (T29)           0.69% on VDD, 0.83% on VSS        430.21 mW
==========================  ================================  ================

6 Abstract views
================

6.1 Partition
-------------

The netlist of ``lpm_top`` instantiates ``lpm_partition`` four times as a
hard block.  A tool that reads the top's netlist without the partition's
netlist needs the partition's abstract: the LEF for the outline, pins and
blockages, and one Liberty view per corner for timing.  The GDS of
``lpm_top`` already holds the partitions' layout, so the chip's GDS merge
needs no partition view.

The LEF gives a block (``CLASS BLOCK``) of 168.48 x 168.48 um with its 544
signal pins on M5 along the south edge, its ``VDD`` and ``VSS`` pins as M6
straps, and blockages on M1 to M6.  The Liberty views are listed in the
following table.

================================  =========  ========  ===========  ======================
File                              Corner     Voltage   Temperature  Use
================================  =========  ========  ===========  ======================
``lpm_partition_ss.lib``          SS         0.63 V    100 C        setup, hold
``lpm_partition_tt.lib``          TT         0.70 V    25 C         typical timing
``lpm_partition_ff.lib``          FF         0.77 V    0 C          hold
================================  =========  ========  ===========  ======================

Each view is written in a session of its own from the routed partition and
its extracted parasitics, with the partition's functional constraints read
without their driving cells, since the top's cells drive the partition's
pins.  The clocks are propagated through the routed tree, so a view carries
the partition's insertion delay.  ``scan_en`` is left free, so the scan pins
keep their checks for shift mode.  ``test_mode`` is held low, so the views
do not contain the reset bypass inside the partition, and shift-mode paths
from the reset through a partition are timed only flat.  Flat timing reads
the top's netlist and SPEF with the partition's netlist and SPEF under each
of ``u_part0`` to ``u_part3``.

6.2 Top
-------

The chip places ``lpm_top`` as one block, and its floorplan and timing need
the top's own abstract.  The LEF gives a block (``CLASS BLOCK``) of 730.458
x 365.31 um with the 276 signal pins of section 2 on M5 and M7, the
``VDD`` and ``VSS`` straps of section 5 as M7 pins, and blockages on M1 to
M7 over the whole block.  The files are listed in the following table.

==========================  =======  =======  ===========  ===============================
File                        Corner   Voltage  Temperature  Use
==========================  =======  =======  ===========  ===============================
``lpm_top.lef``             --       --       --           floorplan, pins, routing
                                                           blockages
``lpm_top_ss.lib``          SS       0.63 V   100 C        setup and hold at the chip
``lpm_top_tt.lib``          TT       0.70 V   25 C         typical timing
``lpm_top_ff.lib``          FF       0.77 V   0 C          hold at the chip
==========================  =======  =======  ===========  ===============================

The views are written like the partition's, each corner in a session of its
own, from the routed top and its extracted parasitics, with the top's
functional constraints read without their driving cells.  They hold the
top's own paths from input ports to registers and from registers to output
ports.  The partitions inside are timed by their own views, so a path that
leaves through a partition's pin, such as a scan chain, carries that view's
figures.  The clocks are propagated through the routed tree, and each clock
pin has clock tree path arcs, so the clock-to-output arcs hold the top's
insertion delay of section 3.  The chip's timer must therefore propagate
its clocks into the block, as for the partition.  Over the tables' clock
slews and loads, ``upd_ready`` follows ``clk`` by 672 to 899 ps at SS and
388 to 488 ps at FF, and ``apb_ready`` follows ``pclk`` by 504 to 743 ps
and 277 to 381 ps (A0).  ``test_mode`` is held low,
so ``rst_n`` and ``presetn`` have only their setup arcs to the reset
synchronizers.  The views of B0 are written from the B0 top, with the B0
partition's views in its instances.

7 Scan and test modes
=====================

The two modes that the constraints cover are listed in the following table.

=========  ===========  =============  =========================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =========================================
func       0            0              ``clk`` 943 ps, ``pclk`` 10 ns
shift      1            1              both 10 ns (100 MHz), asynchronous
=========  ===========  =============  =========================================

``test_mode`` opens every clock gate and bypasses the reset synchronizers, so
the reset ports reach the flops directly.  ``scan_en`` selects each scan
flop's scan input.  The chains are listed in the following table, with the
lengths of the current layouts (P14 and T29).  Each chain stays in one clock
domain, and no chain ends on a synchronizer's first flop.

===========  =====  =======================================  ============
Chains       Clock  Runs through                             Length
===========  =====  =======================================  ============
0 to 15      clk    partition n holds chains 4n to 4n+3      713 to 714
16 to 18     clk    the top's ``clk`` registers              2,564 to 2,565
19           pclk   the top's ``pclk`` registers             79
===========  =====  =======================================  ============

In the RTL the scan outputs are driven low and the scan inputs are not read.
The chains exist only in the layout's netlist, where the flow stitches them
by location.

8 Revisions A0 and B0
=====================

Both revisions ship.  B0 adopts the library's revised aging guard band, and
each level of B0 is an ECO script on that level's routed A0 database.  The
clock tree, the macros, the pins and the outline are frozen, and at most 3%
of a level's instances may be added, resized or moved.  Ports, function and
footprint are the same in both revisions, so B0 drops into the place of A0.
The differences are listed in the following table.

=================================  ==========================  ==========================
Item                               A0                          B0
=================================  ==========================  ==========================
hold uncertainty                   5 ps                        10 ps
max transition                     100 ps                      75 ps
max transition, clock paths        75 ps                       75 ps
constraints                        ``_func`` and ``_shift``    the same, each followed by
                                   of each level               the level's ``_b0`` file
partition build                    ``make all``                ``make eco-partition``
top build                          ``make all``                ``make eco-top``
partition cells touched            --                          11 of 21,411 (0.05%)
top cells touched                  --                          179 of 57,405 (0.31%)
drivers of the wide M7 wires       BUFx24, SLVT (pclk's wire:  as A0
                                   BUFx12f, LVT)
partition LEF                      --                          equal to A0's, byte for
                                                               byte
=================================  ==========================  ==========================

The ``_b0`` files (``lpm_partition_b0.sdc`` and ``lpm_top_b0.sdc``) set only
the hold uncertainty and the transition limits, and are read after each
mode's constraints.  The partition's ECO repaired slew to 5% inside the
limit and hold to 3 ps beyond the uncertainty, with the clock nets and their
drivers held, and its sign-off found no change of logic, ports, clock tree,
pins, pin order or outline against A0, and no A0 cell moved (run record
Configuration writes in their idle slot, T29, section 5).  The top's ECO does the same on the routed A0 top, with hold
repaired to 5 ps beyond the uncertainty, repairs
setup between its slew and hold repairs, and gives a resized cell that
legalizing would move its A0 cell and place back.  The wide M7 wires over the middle
partitions keep their A0 drivers, whose far ends stay under 75 ps also
where an extraction takes the 0.16 um wires at minimum width.

9 Hand-off views
================

``make handoff`` collects the views of both revisions under
``build/handoff`` (the ``HANDOFF`` variable moves it), and ``make
handoff-a0`` or ``make handoff-b0`` collects one revision.  It first builds
whatever view is missing or out of date through the flow's own targets, then
copies the files.  The files of each revision are listed in the following
table.

===================  ====================================  ====================================
Folder               A0                                    B0
===================  ====================================  ====================================
``lpm_top/``         ``lpm_top.gds``, ``.v``, ``.spef``,   as A0, and ``lpm_top_b0.sdc``
                     ``lpm_top.lef``, ``lpm_top_ss.lib``,
                     ``_tt``, ``_ff``,
                     ``lpm_top_func.sdc``,
                     ``lpm_top_shift.sdc``
``lpm_partition/``   ``lpm_partition.gds``, ``.v``,        as A0, and ``lpm_partition_b0.sdc``
                     ``.spef``, ``lpm_partition.lef``,
                     ``lpm_partition_ss.lib``, ``_tt``,
                     ``_ff``, ``lpm_partition_func.sdc``,
                     ``lpm_partition_shift.sdc``
===================  ====================================  ====================================

Each revision's folder holds a ``manifest.txt`` that gives the size and
SHA-256 checksum of every file.  The target fails, and names the file, when
a view is missing or empty.  The GDS of each level is written from the
level's final DEF with the cells' layouts, and the top's GDS takes in the
partition's.  The SRAMs have no layout in the kit, so their cells are empty
in every GDS, and the chip's GDS merge must fill them.

10 Open items
=============

The following items were not checked, or stand open.

* A0 and B0 are signed off at both levels by one ``make signoff`` on a
  clean checkout of commit 96046c5, release 1.2 (layouts P14, T29, P14B0b
  and T29B0).  The B0 top's worst transition is 72.3 ps at SS against
  75 ps on T29B0, and the partition's B0 hold +1.39 ps at FF, at a removal
  check from its reset synchronizer.
* The sign-off configuration of B0 holds the B0 constraints to A0's limits,
  since no B0 limits are set.  The command reads slew and hold from the B0
  constraints, and the own flat check of B0 holds every pin to 75 ps.
* The B0 partition is timed flat under the B0 top in all four placements by
  an own check: hold +3.1 ps at FF in each partition and +5.1 ps at the
  top's cells, no pin over 75 ps on the flow's parasitics (P14B0b, T29B0).
* The SRAM models have a typical view only.  Every timing figure that
  passes through an SRAM, the partition's Liberty views, the
  clock insertion delays of section 3 and the power and drop figures of
  section 5 are estimates.
* Only the func and shift modes are constrained.  Capture with
  ``test_mode`` high and ``scan_en`` low has no constraints of its own and
  was not timed.
* The top's Liberty views rest on the partition's views and on the SRAMs'
  typical-only models, so their figures are estimates.  They leave out the
  exceptions that end inside the top (the bounds of ``rst_n`` and
  ``presetn`` to their synchronizers), so the setup arcs of the two resets
  are plain clocked checks, which can be tighter than the constraints.
* The partition's Liberty views hold ``test_mode`` low (section 6.1).
