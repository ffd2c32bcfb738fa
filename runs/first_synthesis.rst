.. ============================================================================
.. first_synthesis.rst : cell counts of the first synthesis, scan of reset flops
.. ============================================================================

=======================================
First synthesis and the reset flops
=======================================

1 Cell counts
=============

Both levels were synthesized at full size with the register policy that
keeps every register, at SS with the functional constraints.  The counts
are compared with the specification's plan in the following table.

==========  ===========  ==========  =========  =================  ==========
Level       Cells        Registers   Planned    Placed cells (P3,  Share of
                                                T3)                plan
==========  ===========  ==========  =========  =================  ==========
partition   13,088       2,869       22,000     20,556             0.59
top         33,694       7,326       18,000     63,976             1.87
==========  ===========  ==========  =========  =================  ==========

The partition came out at 59% of its plan, the top at 187%.  Both lie under
the limits' sizes (44,000 and 36,000 cells, with 1.5 times that allowed in
the netlist).  The RTL was still changing in both levels; the latest
synthesis gave 13,691 cells in the partition and 34,616 in the top.  Over
the whole engine that is 4 x 13,691 + 34,616 = 89,380 cells from synthesis
against the plan's 106,000 as placed, but placement with scan and repair
brings it to about 145,000 (4 x 20,313 + 63,633 at P4 and T4).

2 Registers without a scan twin
===============================

The synthesis cell counts showed most registers of the top on the one ASAP7 flop with
a reset pin::

   partition   DFFASRHQNx1   402     DFFHQNx1/x2   2,455
   top         DFFASRHQNx1   6,084   DFFHQNx1/x2   1,242

ASAP7 has no scan flop with a reset.  Leaving these flops out of the chains
would have left 83% of the top's registers unscanned, so each gets an AO22
in front of D, with one inverted copy of ``scan_en`` per level: D passes
while ``scan_en`` is low and the chain's data while it is high.  In test
mode the reset synchronizers' bypass holds the resets released during the
shift.  Only the synchronizer stages stay out of the chains.  The scan swap
reported::

   lpm_partition  scan swap: 2455 flops swapped, 400 reset flops muxed
   lpm_top        scan swap: 1242 flops swapped, 6072 reset flops muxed

The muxes add about 800 um2 to the top (0.131 um2 each) and an AO22 delay to each of those
D paths, which placement repair absorbed (T3 met setup with 46.7 ps).  An
RTL that resets only its control registers would save both; the datapath
registers of the top (key, tag and operation lines, the rebuild's scratch
queue) need no reset for the function.

3 Placement of P3
=================

The partition, placed and repaired with the same flow, had these figures::

   setup WNS at SS                           47.4 ps
   hold WNS at FF                            -6.1 ps
   hold TNS at FF                          -869.3 ps
   cells of flavour SL                  2187 (10.6 %)
   Design area 14749 um^2 55% utilization.

The hold misses are shift paths from a scan flop's QN straight into the next
one's SI, under ideal clocks.  They are repaired after the clock tree.
Nothing was routed, so DRC, IR drop and the clock slew are unchecked.

4 Groups per partition
======================

The specification lets the number of groups per partition lie between 2 and
4, chosen after the first synthesis to come nearest 22,000 cells per
partition.  The finished RTL (commit 58f32a0) synthesized and placed as
follows with three groups.

=================================  ==========  ==========
Figure                             Partition   Top
=================================  ==========  ==========
cells after synthesis              13,831      35,910
registers after synthesis          2,857       7,782
cells after placement and repair   20,556      63,976
=================================  ==========  ==========

The 22,000-cell estimate is a placed figure: the requirements give 106,000
cells as placed for four partitions and the top (4 x 22,000 + 18,000).
Synthesis to placement multiplies the partition's count by 1.49 (scan
muxes, repair buffers and taps).  A group costs about 4,000 synthesized
cells, and the partition's own logic about 1,800, which gives these
estimates.

==========  ==================  ===============  ==================
Groups      Synthesized cells   Placed cells     From 22,000 placed
==========  ==================  ===============  ==================
2           9,800               14,600           -34%
3           13,831 (measured)   20,556 (meas.)   -7%
4           17,800              26,500           +20%
==========  ==================  ===============  ==================

Three groups per partition stay, twelve groups in all, with 15 SRAMs per
partition and 67 in the engine.  Read as synthesized cells alone, four
groups (17,800) would come nearer 22,000 than three; the placed count is
taken because the estimate itself is a placed figure.  The top is 2.0 times
its 18,000-cell estimate after synthesis, mostly the setup unit (17,800
cells, of which the rebuild engine and its shadow path are most) and 6,153
registers with an asynchronous reset, each of which needs a scan mux.
