.. ============================================================================
.. partition.rst : partition ports and pipeline
.. ============================================================================

==================================
Hornblende-LPM partition interface
==================================

1 Ports
=======

``lpm_partition`` holds three groups.  All its signal ports are synchronous to
``clk``.  The ``bc_`` inputs come from flops in the top and are captured by the
partition's port flops at edge E3 of the lookup or idle slot that they carry.
The ``bc_sh_`` inputs belong to the slot captured two edges earlier and are
captured at E5.  The ``gr_`` outputs leave from flops at E8.

=================  ====  =====  ===================================================
Port               Dir   Width  Description
=================  ====  =====  ===================================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset from the top, released through the
                                partition's own synchronizer
``bc_valid``       in    1      lookup in this slot (all partitions)
``bc_key``         in    36     lookup key, or the key of a table operation
``bc_sel``         in    1      the table operation is for this partition
``bc_op``          in    3      table operation (valid only with ``bc_sel``)
``bc_grp``         in    2      local group of the operation
``bc_addr``        in    21     index: {a2[6:0], a1[6:0], a0[6:0]};
                                filter: [8:0] = {memory, word[7:0]}
``bc_wmask``       in    3      index tables written by IDX_WRITE
``bc_wdata``       in    192    index: {w2, w1, w0} of 64 bits each;
                                filter: [127:0] the whole word;
                                configuration: see below
``bc_sh_valid``    in    1      shadow slot valid for the lookup
``bc_sh_grp``      in    2      local group of the shadow
``bc_sh_slot``     in    10     shadow filter slot
``bc_sh_err``      in    1      the shadow came from an uncorrectable cell
``gr_hit``         out   3      hit per local group
``gr_err``         out   3      uncorrectable read per local group
``gr_leaf``        out   39     leaf address per local group, {g2, g1, g0}
``gr_rdata``       out   192    raw read data of IDX_READ ({w2, w1, w0}) or
                                FLT_READ ([127:0])
``gr_ecc_valid``   out   1      an ECC event of a lookup in this slot
``gr_ecc_uncorr``  out   1      the event was uncorrectable
``gr_ecc_class``   out   1      0 index, 1 filter
``gr_ecc_addr``    out   12     {group[1:0], table or memory[1:0], word[7:0]}
``gr_ecc_syn``     out   7      syndrome {q, s}
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ===================================================

2 Table operations
==================

=========  ====  ===========================================================
Operation  Code  Action
=========  ====  ===========================================================
NOP        0     none
IDX_READ   1     read the three index words of group ``bc_grp`` at
                 a0, a1, a2 at E4; raw words on ``gr_rdata`` at E8
IDX_WRITE  2     write ``bc_wdata`` words to the tables in ``bc_wmask``
                 at a0, a1, a2 at E4
FLT_READ   3     read filter word {memory, word} at E6; raw on
                 ``gr_rdata`` at E8
FLT_WRITE  4     write ``bc_wdata[127:0]`` at E6
CFG_WRITE  5     write the group's configuration at E3: ``bc_wdata``
                 [0] enable, [2:1] stride-1, [8:3] base, [44:9] seed 0,
                 [80:45] seed 1, [116:81] seed 2
=========  ====  ===========================================================

Operations travel only in idle slots (``bc_valid`` low), so no lookup uses a
memory in the stage where an operation does.

3 Pipeline
==========

====  ========================================================================
Edge  Work
====  ========================================================================
E3    ``bc_`` port flops
E4    masked key, three hashes per group; index address captured by the SRAMs
E5    index words read and corrected
E6    lane select, 3-way XOR or shadow; filter address captured
E7    filter word read, half selected, corrected
E8    compare, bitmap test, popcount, leaf address; ``gr_`` flops
====  ========================================================================

After its reset is released the partition writes zero to every index and
filter word (256 cycles), with ``gr_hit`` low meanwhile.

4 Input timing
==============

The ``bc_`` and ``scan_in`` inputs are constrained with a minimum input delay
of 15 ps in both modes, counted like every port delay of the partition from
its registers' mean clock arrival, and B0 inherits it.  The delay stands for
the earliest that the top can change such a pin after the partition's
registers are clocked.  That is the launching top flop's clock-to-output
plus the wire and buffers to the pin, less the clock skew between that flop
and the partition's registers.

The delay is derived from flat timing at FF in functional mode, with both
levels' extracted parasitics, on the layouts P13 and T27 (the top's
datapath registers without reset, on the scan flop SDFHx1).  The shortest
launch of each placement and the result after the skew allowance are given
in the following table, in ps.

=========  =================  ===============  ================  =========  ======
Placement  Pin                Clock-to-output  Wire and buffers  Allowance  Result
=========  =================  ===============  ================  =========  ======
u_part0    ``bc_wdata[26]``   38.1             88.4              17.6       108.9
u_part1    ``bc_wdata[133]``  34.7             7.7               17.6       24.7
u_part2    ``bc_wdata[87]``   35.1             8.2               17.6       25.6
u_part3    ``bc_wdata[168]``  36.1             46.1              17.6       64.6
=========  =================  ===============  ================  =========  ======

The allowance is the 30 ps by which the registers either side of the ports
may differ at SS (Hornblende-LPM specification, section 6.4), scaled to FF
by the ratio of the top's mean clock insertion delays, 285.6 ps at FF to
485.6 ps at SS, since a skew between two branches of the tree is a
difference of their insertion delays.  The ``scan_in`` pins are driven from
the top's scan ports and reach the partitions later than the broadcast
flops' outputs, so the broadcast flops bind.  The smallest result is
24.7 ps, and 15 ps keeps 9.7 ps of it in hand.  With the 30 ps taken at FF
unscaled the result would be 12.3 ps.  A trial of the partition at 12 ps
took 657 hold buffers against 584 at 15 ps.

The same derivation on release 1.0 at FF, with its set/reset flops, gave a
shortest launch of 50.0 ps (``u_part1``, ``bc_valid``).  The scan flop's
clock-to-output is about 5 ps shorter at FF, and the new placement's wires
are shorter too.

The flat timing check of the project measures the figure that this delay
must not exceed.  For each placement, mode and corner it reports the
earliest arrival at these pins less the mean early clock arrival at the
partition's registers, with the shortest launch behind it, and fails where
the arrival is under the delay that the partition's constraints set.  On
P13 and T27 the arrivals at FF are 39.7 ps (``u_part1``), 47.9 ps
(``u_part2``), 61.9 ps (``u_part0``) and 63.6 ps (``u_part3``).  The
derivation is repeated on every new layout of the top.
