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
