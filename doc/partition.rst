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

================  ====  =====  ===================================================
Port              Dir   Width  Description
================  ====  =====  ===================================================
``clk``           in    1      core clock
``rst_n``         in    1      core reset from the top, released through the
                               partition's own synchronizer
``bc_valid``      in    1      lookup in this slot (all partitions)
``bc_key``        in    36     lookup key, or the key of a table operation
``bc_sel``        in    1      the table operation is for this partition
``bc_op``         in    3      table operation (valid only with ``bc_sel``)
``bc_grp``        in    2      local group of the operation
``bc_addr``       in    21     index: {a2[6:0], a1[6:0], a0[6:0]};
                               filter: [8:0] = {memory, word[7:0]}
``bc_wmask``      in    3      index tables written by IDX_WRITE
``bc_wdata``      in    192    index: {w2, w1, w0} of 64 bits each;
                               filter: [127:0] the whole word;
                               configuration: see below
``bc_sh_valid``   in    1      shadow slot valid for the lookup
``bc_sh_grp``     in    2      local group of the shadow
``bc_sh_slot``    in    10     shadow filter slot
``bc_sh_err``     in    1      the shadow came from an uncorrectable cell
``gr_hit``        out   3      hit per local group
``gr_err``        out   3      uncorrectable read per local group
``gr_leaf``       out   39     leaf address per local group, {g2, g1, g0}
``gr_rdata``      out   192    raw read data of IDX_READ ({w2, w1, w0}) or
                               FLT_READ ([127:0])
``gr_ecc_valid``  out   1      an ECC event of a lookup in this slot
``gr_ecc_uncorr`` out   1      the event was uncorrectable
``gr_ecc_class``  out   1      0 index, 1 filter
``gr_ecc_addr``   out   12     {group[1:0], table or memory[1:0], word[7:0]}
``gr_ecc_syn``    out   7      syndrome {q, s}
``scan_en``       in    1      scan shift enable
``test_mode``     in    1      test mode
``scan_in``       in    4      scan chain inputs
``scan_out``      out   4      scan chain outputs
================  ====  =====  ===================================================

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

The delay is derived from flat timing of release 1.0 at FF in functional
mode, with both levels' extracted parasitics.  The shortest launch of each
placement and the result after the skew allowance are given in the following
table, in ps.

=========  ================  ===============  ================  =========  ======
Placement  Pin               Clock-to-output  Wire and buffers  Allowance  Result
=========  ================  ===============  ================  =========  ======
u_part0    ``bc_key[16]``    38.4             70.7              30         79.1
u_part1    ``bc_valid``      40.0             10.0              30         20.0
u_part2    ``bc_wdata[81]``  38.0             12.1              30         20.1
u_part3    ``bc_key[32]``    37.2             45.7              30         52.9
=========  ================  ===============  ================  =========  ======

The allowance is the 30 ps by which the registers either side of the ports
may differ (Hornblende-LPM specification, section 6.4).  The ``scan_in``
pins are driven from the top's scan ports, whose own minimum input delay is
0 ps from the top's registers' mean clock, and reach the partitions at least
65.2 ps later (``u_part0``), so the broadcast flops bind.  The smallest result
is 20.0 ps.  A margin of 5 ps is kept, since the top's datapath registers are
to become the scan flop SDFHx1, whose clock-to-output at FF is 2.5 to 3.5 ps
shorter than that of DFFASRHQNx1 at the same slew and load, and their wires
will change with the new layout.  The minimum input delay is therefore
15 ps.

The flat timing check of the project measures the figure that this delay
must not exceed.  For each placement, mode and corner it reports the
earliest arrival at these pins less the mean early clock arrival at the
partition's registers, with the shortest launch behind it, and fails where
the arrival is under the delay that the partition's constraints set.  On
release 1.0 the arrivals at FF are 55.0 ps (``u_part1``), 63.7 ps
(``u_part2``), 69.7 ps (``u_part0``) and 70.0 ps (``u_part3``), above the
launches of the table, because the broadcast flops of ``u_part1`` and
``u_part2`` are clocked 3 to 13 ps after those partitions' registers.  The
derivation is repeated on every new layout of the top.
