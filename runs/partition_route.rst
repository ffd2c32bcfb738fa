.. ============================================================================
.. partition_route.rst : partition routing, SRAM columns, port buffers
.. ============================================================================

=====================================
Partition routing and port buffers
=====================================

1 Global route (P6)
===================

With a quarter of each layer held back, the global route of the partition
left 37 gcell edges over that reserve and none over the real capacity::

   [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (86.6, 83.2) (88.9, 85.5) um: 107% of what detailed routing can fill; 0.2% of the die is above 100%.

The tight spots lie in the channel of group 1, where the group's read logic
meets the pins of its index SRAMs.  A reserve of 15% left 5 edges over it
but raised the share of the die above 100% to 2.9%, and 10% on M4 alone
left 33, so the quarter stayed.  Setup was +16.8 ps and hold
+11.7 ps on the global routes.

2 SRAM columns (P6)
===================

The detailed route ended with 8 violations, all between the SRAMs of two
columns that stand back to back::

   violation type: Metal Spacing
     srcs: inst:g_group\[1\].u_group.u_filter1.u_ram inst:g_group\[2\].u_group.u_filter0.u_ram
     bbox = (111.5920, 82.3200) - (111.6040, 166.3200) on Layer M1

The floorplan put the third column flush with the east core edge, and the
channel width is rounded down to the site grid, so that column started
12 nm east of the second column's end.  The SRAMs' obstructions on M1 to M4
then stood 12 nm apart, under every spacing rule.  Between the first and
second columns, which abut exactly, there was no marker.  The third column
now starts where the second ends; the east SRAM ends at most a few sites
inside the core edge, within its keep-out (P7).

3 Port buffers (P7, P9)
=======================

P7 routed without a violation and reached GDS.  The sign-off run on it
(slack and electrical only) passed timing and failed one item::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: bc_sel, bc_sh_valid, bc_valid, rst_n

The timing-driven placement buffers most inputs on its own; these four
fed gates directly.  Detailed placement now puts the smallest buffer on
every input port that lacks one before the design repair (P8).  A second
round of design repair on the global routes, added for the top, changed
nothing in the partition.

The whole sign-off run on P9 then met the same item at an output::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

Scan stitching connects each chain's last flop to its scan output, and on
P9 the last flop of chain 1 stood close enough to its pin that no repair
buffered the net.  Stitching now puts a BUFx2 beside each scan output pin
(P10), in both levels.

4 Result
========

The following table gives the routed partition through these steps, with
the flow's figures on extracted parasitics and those of the sign-off runs.

===================================  ========  ========  ========  ========
Figure                               P7        P8        P9        P10
===================================  ========  ========  ========  ========
setup WNS at SS, flow (ps)           +30.3     +24.5     +46.4     +29.6
hold WNS at FF, flow (ps)            +9.0      +12.7     +8.6      +9.4
setup slack, sign-off (ps)           +39.1     +29.5     +57.4     +36.7
hold slack, sign-off (ps)            +8.6      +12.2     +8.6      +9.3
router violations                    0         0         0         0
antenna violations                   0         0         0         0
worst clock pin slew at SS (ps)      63.5      58.2      53.8      61.4
cell area (um2)                      3,098.8   3,107.3   3,109.1   3,094.5
hold buffer area (%)                 4.0       2.6       3.2       2.7
SLVT cells (%)                       10.1      6.2       11.8      11.3
sign-off electrical                  fail      pass      fail      pass
===================================  ========  ========  ========  ========

P9 took the RTL with the reset bypass built from kit cells, which moved the
placement; the spread between P8, P9 and P10 is that of the new synthesis
and placement.  The hold slack at FF includes the 5 ps uncertainty and
leaves 4 to 8 ps beyond it, against the 4 to 6 ps by which hold inside a
partition reads worse when timed flat with the top.  Paths into and out of
the SRAMs rest on their typical-only views and are estimates.

5 Whole sign-off run on P9
==========================

The whole run on P9 passed 24 checks, among them drc (no marker beyond
those of stock blocks), lvs, routing, placement, grid, ir (0.86% against
1.5%), clocks (skew 20.6 ps, port skew 7.4 ps, clock pin slew 33 ps at
TT), crossings, equiv, rtl, bench and power (93 mW, 87 mW of it in the
SRAMs).  It failed four::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   FAIL  gatesim      %Error: lpm_setup.sv:601: Assertion failed in lpm_tb.dut.u_setup: lpm_setup: read data not at E9 of its operation
   FAIL  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
   ERROR record       runs/signoff.csv has no row for lpm_partition: run once with --record, and commit it

The electrical item is mended in P10, whose slack and electrical run
passed; so did that of P11 (setup +55.0 ps, hold +9.0 ps), which takes the
changes that the top's sign-off asked for (top port buffers record).  The gate simulation stops at time 0, before any reset, on an
assertion of the top's setup unit, with the synthesized netlist as well as
the routed one, so it does not come from the layout.  Mutants measure the
bench, and the record needs a run with ``--record``.

6 Whole sign-off run on P11
===========================

The whole run on P11, with the bench and its assertions mended meanwhile,
passed 27 checks and left one open, the record, which waits for a run with
``--record``::

   SIGNOFF OPEN lpm_partition (not signed off): 27 passed; open: record

Its figures are listed in the following table.

===================================  ===========
Figure                               P11
===================================  ===========
setup slack, func, SS (ps)           +55.0
hold slack, func, FF (ps)            +9.0
hold slack, shift, FF (ps)           +9.0
clock latency (ps)                   199
clock skew / port skew (ps)          25.2 / 9.9
clock pin slew at TT (ps)            34.4
static IR drop                       0.86%
router and DRC violations            0 and 0
placed cells, cell area (um2)        22,079, 3,107
power (mW)                           92.9
===================================  ===========
