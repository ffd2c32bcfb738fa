.. ============================================================================
.. top_cells.rst : cell counts of the top and partition by origin
.. ============================================================================

==================================
Cell counts by origin, T24 and P11
==================================

1 Counts
========

The top holds 34,478 cells after synthesis and 66,810 after routing (T24),
against the 18,000 planned in section 8 of the Hornblende-LPM
specification.  The engine, four partitions (P11) and the top, holds
155,126 against 106,000.  ``flow/report_cells.tcl`` counts each level's
filled database by origin, from the names that synthesis, the stage scripts
and the repairs give their cells, and lists the cells of each stage by the
first stage database that holds them.

The counts are given in the following table, without taps, endcaps and
fillers, with T20 for comparison.  Areas are in um2.

==============================  ======  ======  =======  ======  =======  ===========
Origin                          T20     T24     Area     P11     Area     4 P11 + T24
==============================  ======  ======  =======  ======  =======  ===========
synthesis logic                 26,740  26,662  2,781.2  9,667   1,134.2  65,330
synthesis registers, gates      7,816   7,816   2,944.3  2,879   1,067.3  19,332
logic rebuilt by setup repair   1,440   511     58.0     1,346   183.9    5,895
scan muxes                      5,911   6,119   804.9    400     52.5     7,719
buffers of global placement     15,664  16,303  1,607.6  4,378   359.4    33,815
design repair buffers           5,678   5,573   582.9    434     48.3     7,309
setup repair buffers            2,013   1,298   108.1    1,240   98.3     6,258
tie cells of the repair         820     808     35.3     54      2.4      1,024
port, scan and wire buffers     321     303     59.7     284     23.8     1,439
clock tree buffers              820     842     135.9    211     36.1     1,686
hold buffers                    1,857   575     48.3     1,186   101.2    5,319
total                           69,080  66,810  9,166.2  22,079  3,107.3  155,126
==============================  ======  ======  =======  ======  =======  ===========

The top also holds 7,827 taps, 7,392 endcaps and 3,720,688 fillers (T24),
and no filler in a channel; the partition 480 taps, 3,192 endcaps and
341,104 fillers.  The 284 wire buffers are the two ends of the update and
APB wires over the partitions (``runs/top_channel.rst``), which replace
T20's 300 channel repeaters.  Synthesis leaves its nets unbuffered, so the
buffers of placement and the repairs carry the fanout and the long wires.
At T20, 3,497 of them (354 um2) drove the four 192-bit ``gr_rdata`` buses
from the partitions to their multiplexer beside the setup unit, up to 9 a
bit from ``u_part0``.

2 Classes explained by a setting
================================

2.1 Hold padding
----------------

The hold repairs of the clock tree and global route stages take a 5 ps
margin and pad ends that already meet it.  At the global route, 19 ends
missed hold and 1,495 buffers went in, and the worst hold slack at FF ended
at +13.4 ps against the 5 ps aimed for::

   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1495 hold buffers.

Of T20's 1,857 hold buffers, 1,531 stood between a scan mux and the D pin
of its reset flop.  They served the shift path from the scan input, where
the tree's 158 ps of hold skew at FF acts, but they also delayed the
functional data.  From T20's placed database, the clock tree and global
route stages with the layout tool's option that limits hold repair to the
ends that miss the margin (as the B0 ECO takes) put in 389 hold buffers and
met hold at +5.4 ps, but setup at SS read -33.6 ps at the global route, on
a path into ``u_setup.u_command.hash_q[21]`` whose two new hold buffers
follow the scan mux.

The top's hold repairs now take that option and are each followed by a
setup repair.  T24 holds 575 hold buffers (48.3 um2, 0.5% of cell area) in
place of 1,857, and 66,810 cells in place of 68,948 on the same floorplan
(T23).  Setup at SS is +27.6 ps and hold at FF +6.3 ps on the flow's
extracted parasitics.  The partition keeps its padding, since its hold
reads 4 to 6 ps worse once it is timed flat in the top.

2.2 Partition input ports
-------------------------

Of P11's 1,186 hold buffers, 740 stand behind ``bc_`` and ``scan_in``
ports (573 on the 192 ``bc_wdata`` bits).  The partition's constraints set
a minimum input delay of 0 ps at its ports, so a port flop beside its pin
meets no hold without padding.  A minimum input delay taken from flat hold
timing in the four placements, the launching flop's clock-to-output and
wire less the 30 ps skew allowance, would remove most of these, up to
about 2,960 cells in the engine.  This was not run.  It would change the
signed-off partition and needs the flat hold check in all four placements,
so it stays a proposal.

2.3 Buffers of global placement
-------------------------------

At T20, timing-driven global placement added 21,275 buffers, of which
15,664 remained.
A variant from T20's scan database that left the netlist to the later
repairs ended with 70,555 cells in place of 69,080 and -67.6 ps of setup at
the global route, so these buffers serve the function and no setting is
proposed.

3 Asynchronous reset
====================

Every datapath register with an asynchronous reset maps to the kit's
set/reset flop, which has no scan twin.  The scan swap put a mux before
6,141 of them, 5,911 of which remain as muxes.  The muxes bring a scan
enable tree and its inverted copy (1,248 buffers), the reset tree (678
buffers) and 820 tie cells for the unused set pins.  These 8,657 cells take
1,014 um2, 11% of the top's cell area, and the set/reset flop is another
0.088 um2 larger than the plain one, 538 um2 over 6,153 flops.  Only an
RTL change removes them, so they stand as an area and power item.

4 Unchecked
===========

The input delay of section 2.2 was not tried.  The units of combinational
cells follow the nearest register in their fan-out, since the synthesized
netlist is flat.  The figures of sections 2.3 and 3 are T20's.
