.. ============================================================================
.. interface.rst : ports, commands and registers of the engine
.. ============================================================================

==================================
Hornblende-LPM interface
==================================

1 Overview
==========

Hornblende-LPM looks up a 36-bit key (VRF and IPv4 destination) in every
cycle against twelve length groups and returns a next-hop index exactly 12
cycles later.  Routes are installed by commands on a 64-bit update stream, and
the engine is configured and monitored over a 32-bit APB port.  Software keeps
its own copy of the table, collapses prefixes, assigns filter slots and leaf
addresses, and sends commands.  The hardware maintains the Bloomier index.

Two clocks are used.  ``clk`` (943 ps) clocks the lookup pipeline, the update
stream and all table memories.  ``pclk`` (10 ns) clocks the APB port only and
is asynchronous to ``clk``.

2 Top-level ports
=================

The ports of ``lpm_top`` are listed in the following table.  All ``lk_``,
``rs_`` and ``upd_`` ports are synchronous to ``clk``, and all ``apb_`` ports
to ``pclk``.

=================  ====  =====  ==================================================
Port               Dir   Width  Description
=================  ====  =====  ==================================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset, active low, asynchronous assertion
``pclk``           in    1      APB clock
``presetn``        in    1      APB reset, active low, asynchronous assertion
``lk_valid``       in    1      a lookup in this cycle
``lk_key``         in    36     {vrf[3:0], ipv4_da[31:0]}
``lk_tag``         in    10     returned unchanged with the result
``rs_valid``       out   1      result valid, 12 cycles after ``lk_valid``
``rs_tag``         out   10     tag of the lookup
``rs_hit``         out   1      a route matched
``rs_length``      out   6      prefix length of the matched route
``rs_nexthop``     out   16     next-hop index of the matched route
``rs_error``       out   1      an uncorrectable memory error was met
``upd_valid``      in    1      command beat valid
``upd_data``       in    64     command beat
``upd_ready``      out   1      command beat accepted when high with valid
``apb_addr``       in    12     byte address, bits [1:0] ignored
``apb_sel``        in    1      PSEL
``apb_enable``     in    1      PENABLE
``apb_write``      in    1      PWRITE
``apb_wdata``      in    32     PWDATA
``apb_rdata``      out   32     PRDATA
``apb_ready``      out   1      PREADY
``apb_slverr``     out   1      PSLVERR
``apb_irq``        out   1      level interrupt, ``pclk`` domain
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode (clock gates and reset bypass)
``scan_in``        in    20     scan chain inputs
``scan_out``       out   20     scan chain outputs
=================  ====  =====  ==================================================

Scan chains 0 to 15 run through the partitions (four each, partition ``n``
owning chains ``4n`` to ``4n+3``), chains 16 to 18 through the top's ``clk``
registers and chain 19 through its ``pclk`` registers.  In the RTL the scan
outputs are driven low and the scan inputs are not read.

3 Lookup and result
===================

A lookup is presented as ``lk_valid`` high with ``lk_key`` and ``lk_tag``.
There is no backpressure.  The result appears on ``rs_*`` exactly 12 cycles
later (``rs_valid`` high in cycle n+12 for ``lk_valid`` in cycle n), in the
order of the lookups.  ``rs_tag`` repeats ``lk_tag``.  When ``rs_hit`` is low,
``rs_length`` and ``rs_nexthop`` are zero.  When ``rs_valid`` is low, every
other ``rs_`` output is zero.

Every cycle in which ``lk_valid`` is low is an idle slot.  Table reads and
writes use only idle slots.  The source must leave at least one idle slot in
every 64 consecutive cycles.  Lookups are never dropped or delayed.

A lookup hits in group g when the group is enabled, the entry that the index
selects is non-empty, its key equals the lookup's masked key, and the bitmap bit
at the lookup's leaf position is set.  When several groups hit, the group with
the highest base length wins, and of two with equal bases the higher group
number.  The result carries the winning leaf's next hop
and the length base(g) + offset, where offset is read from the leaf.

``rs_error`` is high when an uncorrectable error was met in any memory word
read for this lookup: an index word or filter entry of an enabled group, the
shadow cell of a group under rebuild, or the leaf word, which is read only for
a hit.  ``rs_hit`` and the
other fields are still driven from the corrected data that was available.

Lookups are accepted from the third ``clk`` edge after ``rst_n`` is released,
since the release passes a two-flop synchronizer.  From then until the memory
clear has finished (2,048 cycles), lookups are answered with ``rs_valid`` high
and ``rs_hit`` and ``rs_error`` low.

4 Keys, groups and entries
==========================

4.1 Groups
----------

There are twelve groups, numbered 0 to 11.  Group g is held by partition g/3
as its local group g mod 3.  Each group has a base length B (0 to 32), a stride
s (1 to 4, with B + s - 1 at most 32), an enable and three 36-bit seeds.  A
group holds prefixes of lengths B to B+s-1.

4.2 Masked key and leaf position
--------------------------------

The compare mask of a group keeps the VRF and the first B address bits::

    mask(B)      = {4'hF, B ones, (32-B) zeros}
    masked(k)    = k & mask(B)
    position(k)  = da[31-B -: (s-1)]      (0 when s = 1)

Key bit 31-B (the first address bit below the base) is the single-leaf flag of
an entry when s > 1.  It is excluded from the compare and from the hash.

4.3 Filter entry
----------------

A filter entry holds 57 data bits, protected by 7 check bits.

=========  ======  =========================================
Bits       Field   Description
=========  ======  =========================================
[56:21]    key     masked key, with the single-leaf flag
[20:13]    bitmap  leaf bitmap over 2^(s-1) positions
[12:0]     leaf    leaf pointer
=========  ======  =========================================

An entry whose bitmap is zero is empty.  For a hit at position p, the leaf
address is leaf + popcount(bitmap[p-1:0]), or leaf itself when the single-leaf
flag is set.  Leaf addresses are 13 bits (8,192 leaves) and wrap modulo 8,192.

4.4 Leaf word
-------------

A leaf holds 32 data bits and 7 check bits.

=========  =========  ========================================
Bits       Field      Description
=========  =========  ========================================
[31:22]    spare      written as zero
[21:16]    offset     matched length minus the group's base
[15:0]     nexthop    next-hop index
=========  =========  ========================================

4.5 Hash
--------

Each group has three seeds S0, S1 and S2, one per index table.  For table t
and masked key m (36 bits), with rotl(v, n) a left rotation of a 36-bit value::

    x = m ^ S_t
    a = x ^ (~rotl(x, 1) & rotl(x, 2))
    b = a ^ rotl(a, 7) ^ rotl(a, 17)
    c = b ^ rotl(S_t, 13)
    d = c ^ (~rotl(c, 1) & rotl(c, 2))
    e = d ^ rotl(d, 5) ^ rotl(d, 23)
    h_t = e[8:0] ^ e[18:10] ^ e[28:20] ^ {3'b000, e[35:30]}

The index word address in table t is h_t[6:0].  The lane is h_0[8:7], shared
by the three tables.  The filter slot of a key is the XOR of the slot fields
of its three cells::

    slot = cell(0, h_0[6:0], lane).slot ^ cell(1, h_1[6:0], lane).slot
         ^ cell(2, h_2[6:0], lane).slot

Slot bit 9 selects the filter memory, bits [8:1] the word and bit 0 the half.

4.6 Index word
--------------

An index word holds four cells, one per lane, and a spare bit.  Cell L lies at
data bits [14L+13:14L] as {slot[9:0], degree[3:0]}.  Data bit 56 is the spare
(zero).  A cell whose degree is 0 is free.

4.7 SEC-DED code
----------------

Every memory word is protected by an extended Hamming code.  For k data bits
and r Hamming bits (k = 57, r = 6 for index and filter words; k = 32, r = 6 for
leaves; k = 14, r = 5 for rebuild cells), the data bits are placed in
ascending order at the positions 1 to k+r that are not powers of two.  Check
bit j (j < r) is the XOR of every data bit whose position has bit j set.  Check
bit r is the XOR of all data bits and all r Hamming bits.  The codeword is
{check[r:0], data[k-1:0]}.  All zeros is a valid codeword, and it is the empty
entry, the free cell and the zero leaf.

On a read, the syndrome s is the recomputed Hamming bits XOR the stored ones,
and q is the XOR of the whole codeword.  s = 0 and q = 0 is clean.  q = 1 is a
single error at position s (the overall bit itself when s = 0), which is
corrected.  s != 0 and q = 0, or a position beyond k+r, is uncorrectable.  The
logged syndrome is {q, s}.

5 Update stream
===============

5.1 Handshake
-------------

A beat is transferred in a cycle in which ``upd_valid`` and ``upd_ready`` are
both high.  A command is one or two beats.  ``upd_ready`` is low while the
core is in reset, during the memory clear, and while a command is being
carried out, including a rebuild.  The source may hold ``upd_valid`` high
while ``upd_ready`` is low and must not change ``upd_data`` then.

5.2 Command formats
-------------------

The opcode is in bits [63:60] of the first beat.  Fields are given below.

==========  ======  =====  ====================================================
Command     Opcode  Beats  Fields
==========  ======  =====  ====================================================
NOP         0x0     1      none
LEAF        0x1     1      [44:32] leaf address, [31:0] leaf data
ENTRY       0x2     2      beat 0 as INSERT; beat 1 as INSERT
INSERT      0x3     2      beat 0: [59:56] group, [49:40] slot, [35:0] key;
                           beat 1: [20:13] bitmap, [12:0] leaf pointer
DELETE      0x4     1      [59:56] group, [49:40] slot, [35:0] key
REBUILD     0x5     1      [59:56] group
FENCE       0x6     1      none
==========  ======  =====  ====================================================

Other opcodes and groups above 11 are rejected (counted in REJECTS, STATUS
last_result = 3); an unknown opcode takes one beat.  An INSERT or ENTRY with a
zero bitmap is rejected (last_result = 1).  Key bits outside mask(B) other than the single-leaf flag
must be zero.

5.3 Behaviour
-------------

Commands are carried out one at a time, in order.  Each uses idle slots only.

* LEAF writes the leaf word with a fresh check code.  The old word is not read.
* ENTRY rewrites the entry at the slot with the command's single-leaf flag,
  bitmap and leaf pointer.  It is rejected when the entry is empty, or holds
  another key.  An entry that
  reads as uncorrectable is replaced by the command's entry, and the degrees
  are not changed.
* INSERT requires an empty entry at the slot (rejected otherwise).  It reads
  the filter word and the key's three index words first, then writes the
  entry.  When one of the three cells is free and no degree would pass 15, it
  sets the first free cell (table 0 first) so that the three cells XOR to the
  slot and increments the three degrees.  Otherwise it starts a rebuild of the
  group.
* DELETE reads the entry at the slot and acts only if it is non-empty and holds
  the command's key (otherwise it completes with last_result = 2 and changes
  nothing).  It decrements the three degrees and empties the entry.
* ENTRY and DELETE compare the stored key with the command's under mask(B),
  without the single-leaf flag.
* REBUILD rebuilds the group with new seeds.
* FENCE completes at once, since the commands before it are complete, and
  increments FENCE_COUNT.

The other half of a filter word is rewritten with its codeword unchanged.  An
uncorrectable read in a command aborts it without writing, increments the
log, and raises IRQ_STATUS.ecc.  An aborted command, and a REBUILD command
whose rebuild is abandoned, complete as rejected (last_result = 1, counted in
REJECTS, IRQ_STATUS bit 1).  An uncorrectable index word also starts a
rebuild of the group.

A write becomes visible to a lookup whose ``lk_valid`` comes after the cycle in
which the write's idle slot occurred.  An INSERT's entry becomes reachable when
its index write is done.  A lookup of a key under change may see either the
old or the new state between the command's first and last slot.

5.4 Rebuild
-----------

A rebuild draws new seeds for each attempt from one 36-bit Galois LFSR of the
engine, which multiplies by x modulo x^36 + x^11 + 1 in each step and resets
to 0x9E3779B97.  Seed t of an attempt is the state after 36 more steps, for
t = 0, 1, 2.  The rebuild gathers every
entry of the group in idle slots, peels, assigns in exact reverse peel order,
and writes the index back in idle slots.  Lookups continue on the old index and
seeds until the write-back begins, and use a shadow slot computed in the top
during the write-back.  The partition switches seeds in the idle slot after the
last index word is written.  An attempt fails when the peel stalls, needs more
than 15 rounds, or a gathered cell count would pass 15.  After eight failed
attempts, or when the gather meets an uncorrectable entry, the rebuild is
abandoned and the old index and seeds stay.  When the rebuild was started by
an INSERT and ends without a new index, the inserted entry is emptied (degrees
unchanged) and the insert is counted as rejected.  An uncorrectable rebuild
cell met during write-back is written into its index word as an uncorrectable
code (check bits 0 and 1 inverted), the write-back is finished, and a new
rebuild is started.  A rebuild cell is {value[9:0], degree[3:0]} with its own
code (k = 14, r = 5).

6 APB registers
===============

Registers are 32 bits wide at word addresses, and reset to zero except ID.  A write to a read-only
register, or to an address not listed, is ignored and answered without error,
except for the refusals below.  A read of an address not listed returns zero
without error, and so do the bits that a register does not list.
While the core is in reset every access completes at once with
``apb_slverr`` high and ``apb_rdata`` zero.  Other accesses wait for the
core (``apb_ready`` low) and complete in the order given.  A write to a
GROUP_CTRL or seed register also waits for any command on its group
(Hornblende-LPM specification, section 4.2) and until the memory clear has
finished (STATUS.ready).  A write made during the clear keeps ``apb_ready``
low until the clear ends, 2,048 ``clk`` cycles after the release of
``rst_n``, and completes a few ``pclk`` cycles later.  A write that
completes without ``apb_slverr`` has taken effect in the engine.  Reads and
the other writes are not held by the clear.

========  =================  ====  =============================================
Address   Name               Type  Fields
========  =================  ====  =============================================
0x000     ID                 RO    0x4C504D01
0x004     STATUS             RO    [0] ready (clear done), [1] busy,
                                   [2] rebuilding,
                                   [7:4] rebuild group, [9:8] last_result
                                   (0 done, 1 rejected, 2 no match, 3 illegal)
0x008     IRQ_STATUS         W1C   [0] ecc uncorrectable, [1] command
                                   rejected, [2] rebuild abandoned
0x00C     IRQ_ENABLE         RW    as IRQ_STATUS
0x010     FENCE_COUNT        RO    fences completed
0x014     INSERTS            RO    inserts completed
0x018     REJECTS            RO    commands rejected
0x01C     REBUILDS           RO    rebuild attempts started
0x020     REBUILD_CYCLES     RO    cycles of the last rebuild
0x024     LOOKUPS            RO    results given (wraps)
0x040     ECC_INDEX_CORR     RO    corrected index reads
0x044     ECC_INDEX_UNCORR   RO    uncorrectable index reads
0x048     ECC_INDEX_ADDR     RO    last error address
0x04C     ECC_INDEX_SYN      RO    last syndrome
0x050     ECC_FILTER_*       RO    as 0x040 to 0x04C for filter entries
0x060     ECC_LEAF_*         RO    as 0x040 to 0x04C for leaf words
0x070     ECC_SCRATCH_*      RO    as 0x040 to 0x04C for rebuild cells
0x080     ECC_INJECT         RW    [0] armed, [2:1] class (0 index, 1 filter,
                                   2 leaf, 3 rebuild cell), [3] double
0x100     GROUP_CTRL(g)      RW    [0] enable, [5:4] stride-1, [13:8] base,
                                   at 0x100 + 0x20 g
0x104     GROUP_SEED0_LO(g)  RW    seed 0 [31:0]
0x108     GROUP_SEED0_HI(g)  RW    seed 0 [35:32] in [3:0]
0x10C     GROUP_SEED1_LO(g)  RW
0x110     GROUP_SEED1_HI(g)  RW
0x114     GROUP_SEED2_LO(g)  RW
0x118     GROUP_SEED2_HI(g)  RW
0x11C     GROUP_ENTRIES(g)   RO    non-empty entries of the group
========  =================  ====  =============================================

STATUS.last_result is the outcome of the last command, NOP and FENCE (0)
included.  The rebuild group is defined only while rebuilding is set.

Lookups and commands both log their reads, and an uncorrectable read of
either sets IRQ_STATUS.ecc.  A lookup logs at most one index or filter event
in each partition.  That event is the first uncorrectable read, or else the
first corrected one, in the order of local groups 0 to 2, and within a group
the index words (table 0 first) before the filter entry.  The lookup's other
errors in that partition are not counted.  For example, when a key's table-0
index word and its filter entry each hold a corrected error, four lookups of
the key raise ECC_INDEX_CORR by 4 and ECC_FILTER_CORR by 0.

Error addresses are {partition[1:0], group[1:0], table or memory[1:0],
word[7:0]} for index and filter words, the leaf address for leaves, and
{table[1:0], word[7:0]} for rebuild cells.

A write to GROUP_CTRL that changes base or stride while the group is enabled
or non-empty, or that gives base + stride - 1 above 32, and any write to a seed register while the group is enabled,
non-empty or being rebuilt, is answered with ``apb_slverr`` and has no effect.
Every write that is judged while its group is being rebuilt is refused in the
same way, GROUP_ENTRIES included.  ECC_INJECT disarms itself after the table
write that it flipped: bit 0 (and bit 1 when double) of the codeword written
are inverted.  An index write and the encode pass of a rebuild carry three
codewords, and only table 0's is flipped, in the encode pass the first cell
that it writes in scratch table 0.  The writes of the memory clear are never
flipped.

``apb_irq`` is high while (IRQ_STATUS & IRQ_ENABLE) is non-zero.

7 Resets
========

Each reset clears its own domain.  ``rst_n`` must be held low for at least 64
``clk`` cycles and at least 4 ``pclk`` cycles, and ``presetn`` for at least 4
``pclk`` cycles, with both clocks running.  ``pclk`` may stop between APB
accesses while both resets are high.  While the core is in reset,
``upd_ready`` is low and every APB access completes at once with
``apb_slverr``; an access in flight when ``rst_n`` falls ends the same way.  A
write cut off by ``presetn`` may still take effect in the core.  After
``presetn`` an access waits until the core has dropped a stale acknowledge.
The two resets need no order between them.
