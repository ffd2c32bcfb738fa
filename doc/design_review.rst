.. ============================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ============================================================================

==============================
Hornblende-LPM design review
==============================

The plan was reviewed before design work by working concrete cases through
it.  Rows R1 to R12 come from the first review, rows S1 to S6 from a second
review of the revised plan, and rows N1 to N3 from a review of release 1.1's
plan to take the reset from the top's datapath registers.  A serious fault gives wrong results, silent
corruption or lost capacity in normal use.  A minor fault needs an unusual
command sequence or a software error, or leaves a figure unstated.  Section
numbers refer to the Hornblende-LPM specification.  The cases, their fixes and
the runs that cover them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 17 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Twelve full groups with distinct next hops need 12,288 leaves, and a
       stride-4 entry with only its base route takes 8, but the leaf SRAMs
       hold 8,192.
     - serious
     - Capacity is 12,288 entries sharing 8,192 leaves.  Software shares
       identical leaf runs and refuses a route when leaves run out.
     - ``+test=fill`` (long run)
     - passed in the four-state simulator, 5.3 million cycles; not among the short runs
   * - R2
     - Keys (T0:1, T1:5, T2:9), (T0:3, T1:5, T2:7) and (T0:3, T1:6, T2:8)
       peel in round 1 in that order.  A replay of round 1 in scan order sets
       T0:1 before the second key sets T1:5, so the first key points to a
       wrong slot.  Random full lanes lost about 91 of 256 keys this way.
     - serious
     - Assign replays the peel in exactly the reverse order (section 4.4).
     - ``model/test_lpm_model.py``, setup unit bench, ``+test=rebuild``
     - passed
   * - R3
     - The scratch SRAMs are single-port with 240 ps read data, so a partner
       read at one edge is written at the next, and two cells of one scan
       word can both peel.
     - serious
     - One table is scanned at a time.  Partner updates are read then
       written with forwarding, and the scan stalls while a write is pending
       (section 4.5).
     - setup unit bench, ``+test=rebuild``, ``+test=workload``
     - passed
   * - R4
     - The filter SRAM has no write mask and holds two entries a word, so a
       write of slot 0x2A rewrites slot 0x2B with a clean codeword and loses
       it unflagged.
     - serious
     - Each filter write is a read-modify-write that copies the other
       half's codeword as read.
     - ``+test=review``
     - passed
   * - R5
     - A delete of a key that is not indexed (a rejected insert, or a second
       delete) decrements cells it never incremented.  A cell held only by
       another key drops to 0, the next insert overwrites it, and that key
       misses with no error.
     - serious
     - DELETE acts only on a non-empty entry that holds its key.  ENTRY may
       not change a key or fill an empty entry.
     - ``+test=review``
     - passed
   * - R6
     - An insert's read-modify-write of an index word with a double error
       re-encodes the bad data, and about six keys of other lanes then
       resolve wrongly with no error.
     - serious
     - An uncorrectable read aborts the command with nothing written, logs
       it and raises the interrupt.  An index word also starts a rebuild.
       ECC_INJECT flips one or two bits of the next write of a chosen class.
     - ``+test=ecc``
     - passed
   * - R7
     - At SS in RVT the leaf stage needs about 594 ps of logic against
       615 ps after the SRAM read, before 35 to 60 ps of wire.  The filter
       stage keeps about 20 ps.
     - serious
     - LVT cells in the SRAM read stages, the leaf's correction moved to
       E12, the leaf SRAMs' read-data pins towards the ``rs_`` flops
       (section 3.2).
     - placed-timing report of each SRAM read stage
     - met at placement; routed timing open
   * - R8
     - Insert A reads index word 17 of table 0 in one idle slot and insert B
       in the next.  A writes the word, then B writes its stale copy, and
       A's key misses.
     - minor
     - Commands run one at a time.
     - ``+test=review``
     - passed
   * - R9
     - A bit flip in scratch during peel, assign or write-back enters the
       index as a valid codeword and gives wrong shadow slots.
     - minor
     - From assign on, each cell has its own (20,14) code.  A flip during
       gather or peel stays undetected and is a known weakness.
     - ``+test=ecc``
     - passed
   * - R10
     - A stride change from 2 to 3 on a live group makes 10.1.64.1 read the
       leaf of 10.1.128.0/17.  A new base or seed makes every key miss, and a
       rank register could disagree with the bases.
     - minor
     - Base, stride and seeds are written only while the group is disabled
       (``apb_slverr`` otherwise).  Priority follows the base in hardware.
     - ``+test=review``, top unit bench
     - passed
   * - R11
     - About 6% of attempts fail on two keys that share all three cells.
       With a seed XORed into a linear hash, each reseed relabels the same
       hypergraph and all eight attempts fail.
     - minor
     - Each seed enters its hash through a nonlinear round.
     - ``model/test_lpm_model.py``, ``+test=rebuild``
     - passed
   * - R12
     - Near full load only about 35% of inserts find a free cell, and the
       insert rate and the ``upd_ready`` stall are unstated.
     - minor
     - The specification derives both (section 4.9).
     - ``+test=workload``
     - passed
   * - S1
     - One stride-4 group of 1,024 /16 routes with distinct next hops takes
       8 leaves an entry, all 8,192 leaves.
     - serious
     - A single-leaf flag in key bit 31-B, outside the compare and the hash,
       forces the popcount to zero.  The leaf holds the length as an offset
       from the base, so groups share leaves.
     - ``model/test_lpm_model.py``, partition unit bench, ``+test=basic``
     - passed
   * - S2
     - A rebuild gathers 16 keys into one cell, the 4-bit degree wraps to 0,
       and a later insert takes the cell as free and breaks those keys.
     - serious
     - A gathered count that would pass 15 fails the attempt, which reseeds
       and retries.
     - ``model/test_lpm_model.py``, setup unit bench, ``+test=rebuild``
     - passed
   * - S3
     - A rebuild started by an insert is abandoned.  The entry stays in the
       filter but not in the index, and a later delete of it decrements
       degrees that never counted it.
     - serious
     - Whenever a rebuild started by an INSERT ends without a new index, the
       entry is emptied without touching degrees and the insert is rejected.
     - ``model/test_lpm_model.py``, setup unit bench, ``+test=ecc``
     - passed
   * - S4
     - A filter entry or leaf that reads as uncorrectable cannot be
       rewritten, because each write first reads the word and aborts.
     - serious
     - LEAF writes do not read the old word.  ENTRY may replace an
       uncorrectable entry with software's copy, degrees unchanged.
     - setup unit bench, ``+test=ecc``
     - passed
   * - S5
     - Seeds written while a group is disabled but still holds entries
       leave its index wrong for every key once it is enabled again.
     - minor
     - Seeds are written only while the group is disabled, empty and not
       being rebuilt (``apb_slverr`` otherwise).
     - ``model/test_lpm_model.py``, ``+test=review``, top unit bench
     - passed
   * - S6
     - An uncorrectable scratch cell is met in write-back.  Stopping leaves
       a half-written index, and writing a re-encoded guess gives silent
       wrong slots.
     - serious
     - The index word is written with an uncorrectable code, the write-back
       finishes, the seeds switch and a new rebuild starts.  Lookups that read
       the word give ``rs_error`` until it completes.
     - setup unit bench, ``+test=ecc``
     - passed

   * - N1
     - The configuration, counter and ECC-log registers read zero after
       reset and must keep it: at most about 4,200 of the 6,153 reset
       registers can lose theirs, so a routed top of 60,000 cells and
       8,300 um2 is out of reach.
     - serious
     - The keep list is counted module by module first and its predicted
       saving written into the specification (sections 5.5 and 8); the
       targets are 62,000 cells and 8,650 um2, or lower where the count
       predicts lower.
     - cell counts by origin on T28 (run record Layouts without datapath
       resets)
     - 57,910 cells, 8,141 um2
   * - N2
     - A four-state reset simulation that releases ``rst_n`` alone leaves
       the ``pclk`` domain unknown on correct RTL, and a bad case that drops
       the reset of a valid bit loaded in every cycle cannot fail.
     - serious
     - Both resets together first, then each alone and both together in
       mid-traffic, checking both domains; the bad case drops the reset of
       the setup unit's pending flag.
     - four-state reset simulation and its bad case ``op_pending_no_reset``
     - passed
   * - N3
     - A seed generator without reset gives other seeds after a reset than
       the testbench predicts, which the four-state simulation cannot see.
     - minor
     - The rule decides, and the seed generator keeps its reset.
     - ``+test=reset``, ``+test=rebuild``
     - passed

The status is that of the sign-off command's bench check on the seven short
runs, the unit benches (``make unit``) and the model's tests, run at the
commit that added this column.  The long run ``+test=fill`` ran in the
four-state simulator only.  Rows N1 to N3 take their status from the runs
recorded for T28 and P14 (commit 681e83a and later).
