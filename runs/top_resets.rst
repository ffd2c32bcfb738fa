.. ============================================================================
.. top_resets.rst : layouts without datapath resets, P14 and T28
.. ============================================================================

==============================================
Layouts without datapath resets, P14 and T28
==============================================

1 Cause
=======

The cell counts of release 1.0 (``top_cells.rst``) gave two classes of
cells that serve no function of their own.  The top's 6,153 registers with
an asynchronous reset map to DFFASRHQNx1, which has no scan twin, so each
took an AO22 scan mux, with the scan-enable and reset trees and a tie cell
on its set pin, about 8,700 cells and 11% of the top's cell area.  Each
partition held 1,186 hold buffers, 740 of them behind its ``bc_`` and
``scan_in`` ports, since its constraints set a minimum input delay of
0 ps.

2 Changes
=========

The RTL of the top keeps a reset only where its reset value is observed
(Hornblende-LPM specification, section 5.5).  Synthesis of the top then
gives 2,341 set/reset flops and 5,441 plain flops, against 6,153 and 1,629,
with the same 7,782 registers.  The locked testbench passes on the new RTL
(``--only lock,design,bench,mutants,coverage``), and the four-state reset
simulation of the project, rewritten to the plan, passes through four
resets with traffic and fails on its two bad cases::

   reset_x: monitored 261 signals: 11 outputs, 134 SRAM enables of 67 SRAMs, 116 clock gate enables
   reset_x: PASS, no unknown at any monitored signal through 4 resets
   op_pending_no_reset: FAIL dut.g_part[0].u_broadcast.u_operation_gate.enable is unknown at 63.653 ns
   irq_no_reset: FAIL apb_irq is unknown at 88.171 ns

The partition's minimum input delay is 15 ps (Hornblende-LPM partition
interface, section 4, and ``partition_input_delay.rst``).  The wide M7
wires over the middle partitions are driven by SLVT BUFx24 cells in A0
(specification, section 6.2).

3 Runs
======

T26 was the first top on the new RTL, still on P11's views and with the
RVT BUFx12f drivers.  Its global route read hold at +9.1 ps at SS, and its
final extraction -2.9 ps, on the path from ``u_setup.u_rebuild.seeds[23]``
to ``u_regs.g_group[10].u_group.seed[23]``, whose capture clock arrives
78 ps after the launch.  The flow repairs hold at the clock tree and the
global route, on their estimates, and took no step on the extracted wires.

P13 limits the partition's hold repairs to the ends that miss the margin,
as the top's are (580 hold buffers, hold +4.6 ps at FF).  T27, on P13 with
the new drivers, read -2.2 ps of hold at FF on the extracted wires, at the
data pins of a leaf SRAM from ``u_operation.leaf_code_line``, where its
global route read +5.4 ps.  T25 had missed by 11.1 ps at the update port in
the same way (``partition_input_delay.rst``).

The fill stage now repairs hold on the routed stage's extracted parasitics,
read from an extraction in a session of its own, and routes the new cells'
nets again.  P14 and T28 are P13 and T27 with that stage, and the top is
rebuilt on P14's views.  The fill stage's log of each level reads::

   lpm_partition  routed   setup WNS at SS     27.4 ps  hold WNS at FF      4.8 ps  hold WNS at SS     14.8 ps
                  hold repair after routing: 1 cells new or changed, 2 nets routed again
   lpm_top        routed   setup WNS at SS     39.7 ps  hold WNS at FF     -3.9 ps  hold WNS at SS     -5.7 ps
                  hold repair after routing: 15 cells new or changed, 30 nets routed again

The runs are given in the following table, with the flow's timing on its
extracted parasitics.

=====  ===============================================  ========  =========  =========  =======  ==========
Run    Change                                           Setup ps  Hold FF    Hold SS    Cells    Area um2
=====  ===============================================  ========  =========  =========  =======  ==========
T24    release 1.0                                      +27.6     +6.3       --         66,810   9,166.2
T26    RTL without datapath resets, on P11              +19.9     +1.2       -2.9       --       --
T27    SLVT BUFx24 wire drivers, on P13                 +27.2     -2.2       -1.1       59,118   8,299.7
T28    hold repair in the fill stage, on P14            +39.7     +5.2       +14.0      57,910   8,140.9
P11    release 1.0                                      +45.5     +9.1       --         22,079   3,107.3
P13    15 ps input delay, hold repair of misses only    +30.7     +4.6       --         --       --
P14    hold repair in the fill stage                    +27.4     +6.2       +14.8      21,411   3,042.5
=====  ===============================================  ========  =========  =========  =======  ==========

4 Cell counts
=============

``make report-cells`` counts each level's filled layout by origin.  The
counts of T24 (from ``top_cells.rst``) and T28 are given in the following
table, without taps, endcaps and fillers, with areas in um2.

==============================  ======  ======  =======  ======  =======
Origin                          T24     T28     Area     P11     P14
==============================  ======  ======  =======  ======  =======
synthesis logic                 26,662  25,067  2,585.1  9,667   9,811
synthesis registers, gates      7,816   7,816   2,917.4  2,879   2,879
logic rebuilt by setup repair   511     1,501   167.5    1,346   1,170
scan muxes                      6,119   2,308   303.0    400     400
buffers of global placement     16,303  14,782  1,457.5  4,378   4,169
design repair buffers           5,573   3,702   384.5    434     420
setup repair buffers            1,298   793     69.0     1,240   1,452
tie cells of the repair         808     333     14.6     54      54
port, scan and wire buffers     303     304     84.4     284     284
clock tree buffers              842     693     104.8    211     188
hold buffers                    575     611     53.0     1,186   584
total                           66,810  57,910  8,140.9  22,079  21,411
==============================  ======  ======  =======  ======  =======

The top lost 3,811 scan muxes and 475 tie cells with the resets.  The
global placement and design repair buffers fell by 3,392, and the
registers' area by 26.9 um2 at the same count.  The partition lost 602
hold buffers.  The engine, four partitions and the top, holds 143,554
cells against 155,126 in release 1.0.

5 Revision B0
=============

The B0 ECO of each level was run again on the new routed A0.  On T28 its
slew repair resized ``load_slew22391`` and legalizing moved it by one site,
which the frozen placement of B0 failed (``--only frozen``)::

   fail placement: 1 changes: load_slew22391 (was 423.09 68.31 MX, is 423.036 68.31 MX)

The ECO now gives such a cell its A0 cell and place back, holds it, and
repairs once more.  The shares of the ECO are given in the following
table.

==========  ==============  =======  =======  =====  =======  ======
Level       A0 cells        Added    Resized  Moved  Touched  Share
==========  ==============  =======  =======  =====  =======  ======
P11B0       22,079          8        13       0      21       0.10%
P14B0       21,411          43       6        0      49       0.23%
P14B0b      21,411          9        2        0      11       0.05%
T24B0b      66,810          116      184      0      300      0.45%
T28B0       57,910          164      41       0      205      0.35%
==========  ==============  =======  =======  =====  =======  ======

The drivers of the wide wires are SLVT in A0 already, so the B0 ECO no
longer swaps them, and it repairs setup between its slew and hold repairs.

P14B0 held 626 hold buffers, over the 600 of release 1.1, since the ECO
repaired hold to 5 ps beyond the 10 ps uncertainty of B0.  A0 leaves the
partition at +1.2 ps at FF with that uncertainty, on the flow's parasitics,
and 44 ends below +5 ps.  The partition's ECO was run with three other
margins on the same P14 (commit 9285fb6, the top's ECO kept at 5 ps), and
the results are given in the following table.  Hold is the ECO's at FF with
10 ps; the flat figure is the own flat check of B0 in each of the four
placements; the command's is a run of its frozen, slack and electrical
checks on the partition's B0, which passed all three.

======  ============  ============  ========  ==========  ==============
Margin  Hold buffers  In all        Hold ps   Flat ps     Command's ps
======  ============  ============  ========  ==========  ==============
5 ps    42            626 (P14B0)   +5.1      +5.1        +3.3 (whole)
4 ps    21            605           +4.1      --          --
3 ps    8             592 (P14B0b)  +3.1      +3.1        +1.39
2 ps    1             585           +2.1      +2.1        +1.39
======  ============  ============  ========  ==========  ==============

At 2 and 3 ps the command's worst hold end is the same removal check, from
the partition's reset synchronizer through its bypass to the reset pin of
``g_group[2].u_group.seed[0][27]``, which the ECO's repair does not reach
at these margins.  The partition's ECO now repairs to 3 ps (P14B0b), the
largest margin within 600 buffers; the top's keeps 5 ps, and its ECO on
P14B0b's views gives the same netlist and DEF as T28B0, byte for byte.
The flat check of B0 on P14B0b reads hold +3.1 ps in each partition and
+5.2 ps at the top's cells at FF in both modes, and no pin over 75 ps.

6 Sign-off runs
===============

Each level's first whole run on its new layout was made with ``--record``
on commit 681e83a, the partition's A0 and B0 beside each other and beside
the top's A0, and wrote its figures to ``runs/signoff.csv``.  Their verdicts
are given in the following table, and their summary lines are in
``runs/signoff/`` under the commit's name.

==================  =======  ==================================================
Run                 Verdict  Main figures
==================  =======  ==================================================
lpm_partition       PASS     28 checks; setup +37.1 ps, hold +5.97 ps at FF,
                             drop 0.86%, 92.72 mW
lpm_partition_b0    PASS     29 checks, frozen layout included; setup
                             +37.1 ps, hold +3.3 ps at FF with 10 ps,
                             ``eco_share`` 0.0023
lpm_top             PASS     29 checks; setup +47.8 ps, hold +2.7 ps at FF,
                             drop 0.69% VDD and 0.73% VSS, 429.79 mW
lpm_top_b0          --       not run whole; see below
==================  =======  ==================================================

The release run of commit b1f4e8b (``signoff_b1f4e8b.rst``) rebuilt these
layouts, with P14B0b in place of P14B0, and ended SIGNOFF PASS in all four
runs; its B0 top's run, the first whole one on T28B0, passed 29 checks: setup +44.7 ps at SS, hold +1.6 ps at FF with 10 ps, and the worst transition 74.7 ps at ``rebuffer3393/A``, as in the run of some checks above; its clocks and goals checks passed.

The top's lines read::

   PASS  slack        45 of 45 items passed, 5634 s
   PASS  electrical   13 of 13 items passed, 5630 s
   PASS  ir           2 of 2 items passed, 9358 s
   PASS  mutants      2 of 2 items passed, 1331 s
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A whole run of the B0 top and then a run of some of its checks were
started beside the A0 top's run, and each was stopped by a watch on free
memory before the two runs together could exhaust the machine's 48 GB.
Before it stopped, the whole run passed lock, size, structure, design,
equiv, frozen (7 of 7, after the ECO's fix of section 5), gatesim and
coverage.  A run of the B0 top's frozen, goals, placement, slack,
electrical, clocks, corners and parasitics checks followed the A0 top's run
and passed the first six; its clocks and goals checks had not ended when
this record was written.  On the command's parasitics the B0 top reads
setup +44.7 ps at SS, hold +1.6 ps at FF with 10 ps of uncertainty, and
its worst transition is 74.7 ps at SS, at ``rebuffer3393/A``, 0.3 ps inside
the 75 ps limit::

   PASS  frozen       7 of 7 items passed, 729 s
   PASS  placement    4 of 4 items passed, 2489 s
   PASS  electrical   13 of 13 items passed, 2904 s
   PASS  slack        45 of 45 items passed, 2910 s

The far ends of the wide M7 wires were read at SS in functional mode on the
top's sign-off netlist and parasitics (``SS.spef`` of the run above).  The
worst are ``port_buffer_141_south/A`` at 68.4 ps, ``port_buffer_124_south/A``
at 67.2 ps and ``port_buffer_140_north/A`` (``upd_ready``) at 64.3 ps,
against 75.8 ps on T24.

7 Power
=======

The sign-off power of each level, on the same workload run at TT, is given
in the following table in mW, by the groups of the command's power report.
The top's macro group holds its seven SRAMs and the four partitions, each at
its own run's figure.

=================  ========  ========  ========  ========
Group              P11       P14       T24       T28
=================  ========  ========  ========  ========
clock              1.359     1.251     3.149     2.670
sequential         1.890     1.884     5.024     4.913
combinational      2.590     2.516     2.753     2.576
macro              87.071    87.072    420.379   419.633
total              92.910    92.723    431.306   429.792
leakage (within)   1.963     1.956     1.091     1.065
=================  ========  ========  ========  ========

The top's own cells take 10.16 mW against 10.93 mW, 7% less, and each
partition 5.65 mW against 5.84 mW.  The SRAMs' power is the specification's
assumption and the cells' activity comes from a run without cell delays, so
these figures are estimates.

8 Unchecked
===========

T26's cell count and P13's area were not kept.  The cell counts by RTL
unit are the report's, whose unit of a combinational cell follows the
nearest register in its fan-out.
