.. ============================================================================
.. specification.rst : design, budgets, floorplan and verification plan
.. ============================================================================

==============================
Hornblende-LPM specification
==============================

1 Design
========

Hornblende-LPM is the IPv4 longest-prefix-match engine of one packet pipeline.
It looks up a 36-bit key (VRF and destination address) in each cycle and
returns the matched length, a 16-bit next-hop index and the lookup's tag 12
cycles later, with no stall.  Routes are loaded by commands on a 64-bit update
stream, and the engine is configured and monitored over APB.
Ports, commands, registers, the hash and the error code are specified in the
Hornblende-LPM interface.

The main figures are listed in the following table.

======================  ======================================================
Figure                  Value
======================  ======================================================
Process and clock       ASAP7, ``clk`` at 1.06 GHz (943 ps)
Lookup rate             63 per 64 cycles, 1.04 billion per second
Latency                 12 cycles, fixed
Entries                 12 groups of 1,024 (12,288)
Leaves                  8,192, shared by all groups
Update stream           64-bit valid/ready, ``clk`` domain
Configuration           32-bit APB, ``pclk`` at 100 MHz, asynchronous
======================  ======================================================

The lookup source must leave one idle slot (a cycle with ``lk_valid`` low) in
every 64 cycles, and table reads and writes travel only in idle slots
(Hornblende-LPM interface, section 3).  The engine therefore makes at most 63
lookups in 64 cycles, 1.06 GHz x 63 / 64 = 1.04 x 10^9 per second, and
delays none.

The design is hardened in two levels.  ``lpm_partition`` holds three groups,
their index and filter SRAMs and the lookup stages E3 to E8.  Four copies
(``u_part0`` to ``u_part3``) stand in ``lpm_top``, which holds the port flops,
the broadcast to the partitions, the longest-hit select, the leaf SRAMs, the
setup unit with its scratch SRAMs, the registers and the APB bridge.  Group g
lives in partition g / 3.  The partition's ports and table operations are
specified in the Hornblende-LPM partition interface.

2 Data structures
=================

2.1 Groups and leaf pushing
---------------------------

A group has a base length B and a stride s of 1 to 4, and holds the prefixes of
lengths B to B+s-1.  Each prefix is collapsed to its masked key (the VRF and the
first B address bits), and the s-1 address bits below the base select one of
2^(s-1) leaf positions.  Within an entry each position takes the route of the
longest prefix that covers it.  For example, with B = 16 and s = 3 the entry of
10.1.0.0/16 has four positions (address bits 15 and 14), and a route
10.1.128.0/17 in the same group takes positions 2 and 3 from the /16 route.
Enabled groups must have disjoint length ranges, and the hitting group with the
highest base wins.  Should two enabled groups with equal bases both hit, the
higher group number wins.

2.2 Leaves
----------

Each set bitmap bit owns one leaf, at the leaf pointer plus the number of set
bits below it.  A stride-4 entry that holds only its base route would then take
8 leaves, and one group of 1,024 such /16 routes with distinct next hops would
take all 8,192.  Two fields avoid this.  The single-leaf flag (entry key bit
31-B, outside the compare and the hash) makes all set positions use the leaf
pointer itself, so such an entry takes one leaf.  The leaf holds the matched
length as an offset from the group's base, so entries of different groups
share a leaf whenever offset and next hop agree.  Software shares identical
leaf runs and refuses a route when leaves run out.  The formats are given in
the Hornblende-LPM interface, sections 4.3 and 4.4.

2.3 Bloomier index
------------------

Three seeded hashes of the masked key (Hornblende-LPM interface, section 4.5)
address one word in each of three index tables of 128 words.  A word holds four
cells, and the lane (two hash bits shared by the tables) picks one of them, so
each group is four independent lanes of 3 x 128 cells.  The XOR of the three
cells' slot fields is the key's filter slot, and the filter entry confirms the
hit.  A group holds 1,024 slots over 1,536 cells, a load of 0.67, below the
peeling threshold of 0.82 of a random three-way hypergraph.

Each cell also carries a degree, the number of non-empty entries that hash to
it.  The index is correct when the three cells of each non-empty entry XOR to
its slot, and each degree equals its count.  The rules of section 4 keep both
conditions.

2.4 Memories and code
---------------------

The memories are listed in the following table.  Word formats are given in the
Hornblende-LPM interface, sections 4.3, 4.4 and 4.6.

=========  =======================  =========  =================================
Memory     Macro                    Count      Word
=========  =======================  =========  =================================
index      ``fakeram7_128x64``      9 per      four cells and a spare, one
                                    partition  (64,57) codeword
filter     ``fakeram_256x128``      6 per      two entries, each a (64,57)
                                    partition  codeword
leaf       ``fakeram7_2048x39``     4, top     one (39,32) codeword
scratch    ``fakeram_256x64``       3, top     two rebuild cells
=========  =======================  =========  =================================

Index, filter and leaf words, and rebuild cells from the assign phase on, are
protected by the extended Hamming code of the Hornblende-LPM interface, section
4.7, which corrects one bit and detects two.  All zeros is a
valid codeword, so a cleared memory reads as empty entries, free cells and zero
leaves.

3 Pipeline and timing
=====================

3.1 Edges
---------

A lookup passes the twelve clock edges in the following table.  A table
operation rides an idle slot through the same edges and uses each memory where
a lookup would, so the two cannot meet on one SRAM.

====  =========  ================================================================
Edge  Level      Work
====  =========  ================================================================
E1    top        ``lk_`` port flops at the south edge
E2    top        broadcast flops under each partition
E3    partition  ``bc_`` port flops
E4    partition  masked key, three hashes per group, index address into SRAMs
E5    partition  index words read and corrected
E6    partition  lane select and XOR (or the shadow slot), filter address
E7    partition  filter word read, memory and half selected, corrected
E8    partition  compare, bitmap test, popcount, leaf address, ``gr_`` flops
E9    top        group results captured under each partition
E10   top        longest-hit select, leaf address into the leaf SRAMs
E11   top        leaf word read, bank selected, syndrome computed
E12   top        leaf word corrected, ``rs_`` port flops at the south edge
====  =========  ================================================================

``lk_tag`` stays in the top in a 12-deep shift register.  The hit priority is
derived from the base lengths when a group is enabled.

3.2 Stage budget
----------------

Setup is timed at SS (0.63 V, 100 C) with 5% derate on cells and nets.  The
fixed costs of a stage are listed in the following table.

===============================================  ========  ======================
Item                                             Value     Source
===============================================  ========  ======================
Clock period                                     943 ps    1.06 GHz
Setup uncertainty                                28 ps     requirements
RVT flop clock-to-output, derated                80 ps     75 ps in the library
RVT flop setup                                   30 ps     library
SRAM read (218 ps typical view, 10% derate)      240 ps    macro model
SRAM address setup (50 ps, 10% derate)           55 ps     macro model
SEC-DED check and correction of a 64-bit word    600 ps    estimate, RVT
Same in LVT                                      440 ps    estimate
===============================================  ========  ======================

What is left for logic and wire is the period less the uncertainty, the
launch and the capture.  Divided by 1.05 it gives the delay that the logic may
have before derate.  The budget of each stage is given in the following table.
The SRAM figures rest on a typical-only model and are estimates.

=========  =========================  =======  =======  =====================================
Edge       From and to                Fixed    Left     Logic before derate, main work
=========  =========================  =======  =======  =====================================
E1         ``lk_`` pin to flop        613+30   272      259, input buffer and wire only
E2         flop to flop               80+30    805      767, up to 420 um to each partition
E3         top flop to partition      80+30    805      split in section 3.3
E4         flop to index SRAM         80+55    780      743, mask and three hashes
E5         index SRAM to flop         240+30   645      614, correction (LVT)
E6         flop to filter SRAM        80+55    780      743, lane select, XOR, shadow
E7         filter SRAM to flop        240+30   645      614, 4:1 select, correction (LVT)
E8         flop to ``gr_`` flop       80+30    805      767, compare, popcount, add
E9         partition to top flop      80+30    805      split in section 3.3
E10        flop to leaf SRAM          80+55    780      743, longest hit, wire to the centre
E11        leaf SRAM to flop          240+30   645      614, bank select, syndrome (LVT)
E12        flop to ``rs_`` flop       80+30    805      767, correction
after E12  ``rs_`` flop to pin        80+613   222      211, output buffer and wire only
=========  =========================  =======  =======  =====================================

The three SRAM read stages use LVT cells, which leaves about 170 ps at E5 and
E7 for selects and wire.  In RVT the correction alone would take nearly the
whole stage, and at the leaf the 4:1 bank select, the fan-out of 39 bits and
the wire to the ``rs_`` flops would not fit.  The leaf's correction is
therefore moved to E12.  The derate on the part of the clock tree that launch
and capture do not share also comes out of the logic share, about 10 ps at
100 ps of insertion below the branch point.

3.3 Port budgets
----------------

The top's port budgets are locked limits, measured from the mean clock arrival
at the port registers.  The lookup port's 65% leaves 330 ps of the period to
the top at each end, and the uncertainty and the flop's setup or
clock-to-output come out of that.  The lookup and result flops therefore stand
within 20 um of their pins.  The budgets are listed in the following table.

==============  ===================  ==========================================
Ports           Input/output delay   Left inside the top
==============  ===================  ==========================================
``lk_``         613 ps (65%)         272 ps pin to flop (E1)
``rs_``         613 ps (65%)         222 ps flop to pin, after clock-to-output
``upd_`` in     425 ps               460 ps pin to flop
``upd_ready``   425 ps               410 ps flop to pin
``apb_``        5 ns (half of pclk)  about 4.9 ns each way
==============  ===================  ==========================================

The update and APB flops stand under the channel between ``u_part1`` and
``u_part2``, about 190 um from their north-edge pins, which these budgets
cover with room.

The partition's ``bc_`` inputs are launched by top flops at E2 (``bc_sh_`` at
E4) and captured by its port flops one cycle later.  Its ``gr_`` outputs leave
its flops at E8 and are captured by top flops at E9.  The period is split as
given in the following table.  The two delays are limits of the partition alone,
written in its SDC and not locked, and flat timing across the hierarchy checks
the real split in all four placements.

=========  ==========================================  =====================================
Ports      Top's share, the partition's SDC delay      Partition's share
=========  ==========================================  =====================================
``bc_``    424 ps, of which clock-to-output 80, skew   491 ps pin to flop, setup included
           30, wire and buffers to the pin 314
``gr_``    424 ps, of which skew 30, wire and buffers  491 ps, of which clock-to-output 80
           from the pin 364, setup 30                  and flop to pin 411
=========  ==========================================  =====================================

The top keeps 45% of the period because its wires between the flops under a
partition and that partition's pins run up to 200 um, while the partition's
port flops stand next to its pins.  The minimum output delay is 0 ps, and
the minimum input delay of 15 ps is derived from flat timing in the
Hornblende-LPM partition interface, section 4.

4 Setup unit and rebuild
========================

4.1 Commands and idle slots
---------------------------

The setup unit in the top carries out update commands one at a time, in order
(Hornblende-LPM interface, section 5).  It issues at most one table operation
per idle slot, placing it in the slot while the slot sits in the E1 flops.
Read data returns to the top at E9 and is checked by the setup unit one cycle
later.  The table operations of each command are listed in the following
table, in their order.

=========  ============================================  ======================
Command    Table operations                              Idle slots
=========  ============================================  ======================
LEAF       leaf write at E10                             1
ENTRY      FLT_READ, FLT_WRITE                           2
INSERT     FLT_READ, IDX_READ, FLT_WRITE, IDX_WRITE      4
DELETE     FLT_READ, IDX_READ, FLT_WRITE, IDX_WRITE      4
REBUILD    see section 4.4                               section 4.9
FENCE      none                                          0
=========  ============================================  ======================

An INSERT that finds no free cell, or a degree that would pass 15, issues its
FLT_WRITE and then starts a rebuild of the group instead of its IDX_WRITE.  The
INSERT's reads come before its writes, so an uncorrectable read aborts it with
nothing written.  A write that depends on a read waits for the read's data,
about ten cycles, even when idle slots are plentiful.

4.2 Read-modify-write rules
---------------------------

The SRAMs have no write mask, so each filter and index write rewrites a whole
word that the same command has read.  Because commands run one at a time, no
other operation can change the word in between.

* A filter write re-encodes the command's entry and copies the neighbouring
  half's codeword raw, as read.  An error in the neighbour therefore stays
  visible to lookups and is not hidden by a fresh check code.  The neighbour
  is not checked, so its errors are neither logged nor abort the command.
* An index write re-encodes the whole word from the corrected data, so a
  single-bit error in it is scrubbed.
* A LEAF write replaces the whole word and reads nothing, so a leaf that reads
  as uncorrectable can always be rewritten.
* An ENTRY whose target reads as uncorrectable replaces it with the command's
  entry and leaves the degrees alone.  This is how software repairs an entry.
* Any other uncorrectable read of a command's target aborts the command with
  nothing written, logs it and sets IRQ_STATUS.ecc.  An uncorrectable index
  word also starts a rebuild of the group.
* A DELETE acts only on a non-empty entry that holds its key, and an ENTRY may
  not change a key or fill an empty entry.  Degrees therefore count the
  non-empty entries.

A configuration write from APB (GROUP_CTRL or a seed) becomes a CFG_WRITE in an
idle slot.  It is issued between two table operations, also during a rebuild
of another group.  A write for the group of a command in progress waits until
the command has finished, including any rebuild that the command starts.  The
write is then checked against the refusal rules (Hornblende-LPM interface,
section 6), and a refused write is answered with ``apb_slverr`` and issues no
CFG_WRITE.  The top's copy of the group's configuration changes with the
CFG_WRITE's idle slot, and a command for the group that arrives in the
meantime starts once the copy has changed.  Every configuration write also
waits for the end of the memory clear (section 5.4), and its APB access keeps
``apb_ready`` low until the CFG_WRITE has been issued.

4.3 Degree-one insert
---------------------

With n entries in a group, each lane holds about n/4 keys over 128 cells per
table, so a cell's degree is close to Poisson with mean n/512.  An insert finds
at least one free cell among its three with probability
P = 1 - (1 - e^(-n/512))^3.  It sets the first free cell so that the three
cells XOR to the slot and increments the three degrees.  No existing key is
disturbed, since no key used the free cell.

4.4 Rebuild phases
------------------

A rebuild replaces the index and seeds of one group while lookups go on.  Each
attempt draws three new seeds (section 4.7) and runs the four phases below.

1. Gather.  The three scratch SRAMs are zeroed (256 cycles).  Each word of the
   group's two filter SRAMs is then read by FLT_READ, one per idle slot (512
   slots).  Each non-empty entry is hashed with the new seeds and added to its
   three cells.  A cell holds a count, the XOR of its keys' slots and, for each
   of the other two tables, the XOR of the keys' word addresses there.  Each
   entry costs a read and a write of its cell in each scratch SRAM.  One
   FLT_READ is in flight at a time, and the next is issued only after the
   previous word's data has come back, about 12 cycles later.
2. Peel.  Scans of one table at a time, in address order, take each cell of
   count one that is not yet peeled.  The cell is tagged with the round (1 to
   15) and keeps its key's slot and partner addresses.  The key is XORed out of
   its two partner cells, whose counts are decremented.  A round is one scan
   of each table in turn.
3. Assign.  The peel is replayed in exactly the reverse order, rounds last to
   first, and within a round the tables and addresses in reverse scan order.
   Each tagged cell takes its slot XOR the values of its two partners, and
   the replay increments the degree of the key's three cells.  Each cell is
   written as {value, degree} with a (20,14) code at this point.
4. Write-back.  The new index words are built from the scratch cells and
   written by IDX_WRITE, while lookups of the group use the shadow slot of
   section 4.6.

Only gather and write-back need idle slots.  After a complete peel a cell that
owns no key holds zero, and each partner of a key owns a key peeled later or
none.  The reverse replay therefore finds all partner values final, and a cell
in the peel format is read only by the replay of the key it owns.  Replaying
by round alone is wrong, because one round can peel a key before another key
that sets one of its partners.  The scratch cell formats are given in the
following table.

================  ===================================================  ==========
Phase             Cell                                                 Bits
================  ===================================================  ==========
gather, peel      {round 4, count 4, slot 10, partner words 7 + 7}      32
assign, write     {value 10, degree 4} with 6 check bits                20
================  ===================================================  ==========

The cell of table t, index address w and lane L lies in scratch SRAM t at word
{w, L[1]}, half L[0].  A cell error during gather
or peel is not detected, and is listed as a known weakness in the Hornblende-LPM
design review.

4.5 Peel recurrence
-------------------

The scratch SRAMs are single-port, with read data 240 ps after the edge, so a
partner update is a read in one cycle and a write in the next.  The compare of
a new read address against the pending writes, the forwarding of the pending
data, the count decrement and the degree-one test of the scanned cell form a
one-cycle recurrence.  It is the SRAM-to-flop stage of section 3.2 and has
614 ps.  The scan stalls while a partner write is pending, so each peeled key
costs at least two cycles.  The replay in assign has the same structure.

4.6 Shadow slot and switch
--------------------------

During write-back the index of the group is partly old and partly new.  For
every lookup slot the top computes the slot under the new seeds from scratch
and sends it to the group's partition, which uses it in place of the XOR.
The timing is given in the following table.

====  ========================================================================
Edge  Shadow work for a lookup of group g
====  ========================================================================
E1    key masked by B(g), three hashes with the new seeds
E2    scratch addresses captured by the three scratch SRAMs
E3    three cells read and corrected
E4    XOR of the three values into the ``bc_sh_`` flops under partition g/3
E5    ``bc_sh_`` captured by the partition
E6    shadow slot used for local group g mod 3
====  ========================================================================

Lookups take the scratch SRAMs at E2, so the write-back reads scratch only in
idle slots.  Each idle slot reads one word from each scratch SRAM, two cells
per table.  Index address w is therefore read in two idle slots, and its
IDX_WRITE shares the first idle slot of address w+1 (258 idle slots with the
switch).  In the idle slot after the last IDX_WRITE, a CFG_WRITE gives the
partition the new seeds.  The top sends the shadow for each lookup before
that slot and for none after it.  A lookup before it uses the shadow at E6,
and a lookup after it hashes with the new seeds at E4 and finds all words
written, so the switch is hitless.  An uncorrectable shadow cell raises
``bc_sh_err`` and the lookup's ``rs_error``.

4.7 Seeds
---------

The seeds come from one 36-bit Galois LFSR in the setup unit.  Each step
multiplies the state by x modulo the primitive trinomial x^36 + x^11 + 1.
Seed t of an attempt (t = 0, 1, 2 in turn) is the state after 36 further
steps, and the state is 0x9E3779B97 after ``rst_n``.  The LFSR moves only
when seeds are drawn, so the reference model and the testbench predict the
seeds of each attempt from the command sequence.  The nonlinear rounds of the hash
make each new seed set a new hypergraph, not a relabelled one.

4.8 Failure rules
-----------------

The outcome of each failure is listed in the following table.

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
a gathered count would pass 15           attempt fails, next attempt
a round peels nothing while keys remain  attempt fails, next attempt
a key is still unpeeled after round 15   attempt fails, next attempt
the eighth attempt fails                 rebuild abandoned, old index and
                                         seeds stay, IRQ_STATUS bit 2
uncorrectable entry in the gather        rebuild abandoned at once, logged,
                                         IRQ_STATUS bits 0 and 2
uncorrectable scratch cell in the        index word written with codeword bits
write-back                               0 and 1 inverted, write-back
                                         finished, seeds switched, new
                                         rebuild started
rebuild started by an INSERT ends        entry emptied, degrees unchanged,
without a new index                      insert rejected, IRQ_STATUS bit 1
=======================================  =====================================

A count limit of 15 keeps a degree from wrapping from 16 to 0, which would free
a cell that keys still use.  While a rebuild started by an INSERT runs, its
entry is the only non-empty entry that the old degrees do not count.  Emptying
it restores the degree rule of section 4.2, so a later DELETE of the key finds
an empty entry and changes nothing.  After an
uncorrectable write-back cell, lookups that read the damaged word give
``rs_error`` until the new rebuild completes.

4.9 Rebuild time and insert rate
--------------------------------

Let I be the mean number of cycles per idle slot (64 at the least), n the
group's entries, R the peel rounds and w the scratch words that the peel
reads.  The seed draws and the scratch clear take 259 cycles.  The gather
issues each FLT_READ in the first idle slot at least 12 cycles after the one
before, so it takes 512 x I x ceil(12 / I) cycles, one idle slot per filter
word when I is 12 or more.  The scans stream four scratch reads in five
cycles, and the peel stops at the word of its last key, so w is at most
768 R.  Each key costs one cycle in the peel and four in the replay.  The
encode pass rewrites the three scratch SRAMs side by side in 514 cycles.  The
write-back reads the two scratch words of each index address in two idle
slots, and each IDX_WRITE goes out in the slot of the next read, so the 128
addresses and the seed switch take 258 slots.  One attempt then takes

    T = 259 + 512 x I x ceil(12 / I) + 1.25 x (w + 768 R) + 5 n + 519 + 258 I cycles.

At full load (n = 1,024), R = 7, w = 768 R and I = 64, this is 259 + 32,768 +
13,440 + 5,120 + 519 + 16,512 = 68,618 cycles.  An attempt fails mainly when
two keys of one lane share all three cells, expected 4 x (256 x 255 / 2) /
128^3 = 0.062 times, so about 6% of attempts fail.  A failed attempt costs its
clear, gather and peel, about 40,000 cycles, so a rebuild averages about
71,000 cycles (67 us), during which ``upd_ready`` stays low.  Eight failures in
a row occur about once in 6 x 10^9 rebuilds.

An INSERT with a free cell takes four idle slots, 256 cycles at I = 64.  The
sustained insert rate into one group at I = 64 follows in the table below,
which takes the full-load rebuild time at each fill and so is slightly low at
lower fill.

=========  =====================  ====================  =====================
Entries    Free cell (P)          Cycles per insert     Inserts per second
=========  =====================  ====================  =====================
512        0.75                   18,000                59,000
768        0.53                   33,600                32,000
896        0.44                   40,000                26,000
1,023      0.35                   46,400                23,000
=========  =====================  ====================  =====================

The reference model counts the same phases, with the peel and replay of the
keys that it draws, and measures the same quantities.  Its figures, printed
by the model's figure script, are entered in the following table beside the
estimates.

=====================================  ==========  ==================================
Quantity                               Estimate    Reference model
=====================================  ==========  ==================================
free cell at 1,023 entries             0.35        0.353
peel rounds at 1,024 entries           7           6.3 mean, 13 at most
failed attempts at 1,024 entries       6%          3.8% (10 of 260)
cycles per attempt, I = 64             68,618      66,952
cycles per rebuild, I = 64             71,000      68,624
inserts per second at 1,023, I = 64    23,000      23,705
=====================================  ==========  ==================================

The top's workload run (``+test=workload`` of the top's bench, the sign-off
figure ``bench_rebuild_cycles``) read a REBUILD_CYCLES of 52,083 for a
one-attempt rebuild of 108 entries at I = 64.  The model gives 52,257 cycles
per rebuild of 108 random keys at I = 64, within 0.4%.  The setup unit's own
bench measured 65,100 cycles for a one-attempt rebuild of 1,000 keys at I =
64, and 67,000 per rebuild on average.

5 Resets and clocks
===================

5.1 Clock domains
-----------------

``clk`` clocks the lookup pipeline, the setup unit, the registers, the
partitions and all SRAMs.  ``pclk`` clocks only the APB bridge.  The bridge
passes each access to the core by a request and acknowledge handshake through
two-flop synchronizers, and holds ``apb_ready`` low until the answer returns.
The core's reset state and ``apb_irq`` reach the bridge through two-flop
synchronizers as well.  ``rst_n`` and ``presetn`` are asserted asynchronously
and released through two-flop synchronizers in their domains.  The top drives
each partition's ``rst_n`` from its released core reset, and the partition
releases it through a synchronizer of its own.

5.2 Reset of one domain
-----------------------

A reset clears its domain and leaves the other running.  No port accepts
a transfer while the logic behind it is in reset.  The effect of each reset
alone, including what it does to a transfer in flight, is given in the
following table.

================  ===========================================  ===========================================
Item              ``rst_n`` low, ``presetn`` high              ``presetn`` low, ``rst_n`` high
================  ===========================================  ===========================================
Lookup port       lookups in flight and new ones get no        unaffected
                  result, ``rs_valid`` low
Update port       ``upd_ready`` low, a command in flight       unaffected
                  dropped with the beats already taken
Rebuild           abandoned                                    unaffected
Registers         zero, except ID                              kept
Tables            cleared after the release (section 5.4)      kept
APB port          every access, also one waiting for the       ``apb_ready``, ``apb_slverr`` and
                  core, completes at once with                 ``apb_irq`` low, nothing accepted, and
                  ``apb_slverr`` high and ``apb_rdata`` zero   a write that reached the core is done
                                                               once or not at all
``apb_irq``       falls within three ``pclk`` edges            follows the core again after release
================  ===========================================  ===========================================

The core is in reset from the assertion of ``rst_n`` until its synchronizer
releases, two or three ``clk`` edges after ``rst_n`` rises.  A lookup sampled
after that edge is answered.  The bridge counts the core as in reset until its
synchronizer shows the release, up to three ``pclk`` edges later, and
refuses accesses until then.  After ``presetn`` rises, an access waits with
``apb_ready`` low until the bridge's synchronizer releases, then proceeds.

5.3 Minimum reset lengths
-------------------------

Both clocks must run during either reset, because each synchronizer needs
edges to pass the change.  The minimum lengths are given in the following
table.

=============  ================================================
Reset          Minimum length
=============  ================================================
``rst_n``      64 ``clk`` cycles and 4 ``pclk`` cycles
``presetn``    4 ``pclk`` cycles
=============  ================================================

When ``rst_n`` falls during an access, the bridge needs up to three ``pclk``
edges (two in its synchronizer and one in its control) to see the core in
reset, answer with ``apb_slverr`` and drop its request.  The core's request
synchronizer then needs up to three ``clk`` edges to show the request low.  If
the core left reset before that, it would carry out an access that the bridge
has already refused.  Both steps take 3 x 10 ns + 3 x 0.943 ns = 32.8 ns in
func and 60 ns in shift, where ``clk`` runs at the ``pclk`` rate.  64 ``clk``
cycles, 60.4 ns in func and 640 ns in shift, cover both modes, and 4 ``pclk``
cycles (40 ns) cover func.  The rule is stated in both clocks so that it reads
the same in each mode.

When ``presetn`` falls, the bridge drops its request at once.  The core needs
up to three ``clk`` edges to see the request fall and drop its acknowledge,
2.8 ns in func and 30 ns in shift.  An acknowledge still high when the bridge
leaves reset would be taken as the answer to a new access.  4 ``pclk`` cycles
(40 ns) cover the three ``clk`` edges in both modes, and the bridge's
synchronizer adds two ``pclk`` edges after ``presetn`` rises.

5.4 Memory clear
----------------

After the core's release the top writes all-zero codewords to all leaf words
(2,048 cycles, the four leaf SRAMs in parallel) and scratch words.  Each
partition clears its index and filter SRAMs in 256 cycles, starting two or
three edges after the top.  For 2,048 cycles lookups are answered with
``rs_valid`` high and ``rs_hit`` and ``rs_error`` low, and ``upd_ready`` then
rises.

A partition drops every table operation while it clears, so the top sends
none until its own clear has ended, which is long after the partitions' clear.
Update commands wait behind ``upd_ready``.  The setup unit holds a
configuration write from APB until the clear ends, and the register block
keeps the access waiting with ``apb_ready`` low meanwhile.  A GROUP_CTRL or
seed write in the first access after the release of ``rst_n`` thus completes
about 2,100 cycles after the release and takes effect in its partition.
Reads, and writes to other registers, are answered during the clear.

5.5 Registers without reset
---------------------------

A register of the top keeps its asynchronous reset wherever its reset value
is observed.  These are the valid bits of every pipeline stage, state
machines, the counters and flags that decide a step from their reset value,
the memory-clear address, the seed generator (its reset state gives the
first seeds after every reset), the configuration, status, counter and
ECC-log registers (they read zero after reset), handshake and toggle flags,
synchronizers, the interrupt and the output port registers (``rs_*``,
``upd_ready``, ``apb_*``).  Every other register of the top loads without a
reset, and each of its readers qualifies it by a register with a reset (a
valid or a state) that keeps it unobserved until it has been written after
the release.  Data that travels with a valid, words read from an SRAM, keys,
hashes, slots and cells, and the addresses and counts that a state machine
sets when it enters a phase are of this kind.  The partition's registers
keep the reset of release 1.0.  Its port flops take the broadcast fields
without a reset, and the partition reads them only under ``bc_valid`` and
``bc_sel``, which keep theirs.

Both clocks run during either reset (section 5.3), so a register that loads
in every cycle is also rewritten while its domain is in reset.  The SRAMs'
chip and write enables and the clock gates' enables depend only on
registers with a reset.  The four-state reset simulation of the project
checks this (section 9).

The registers of the top are counted by module in the following table, in
bits of the RTL.  Synthesis removes 50 bits that nothing reads among those
without a reset, so 2,341 of the 6,153 flops with a reset of release 1.0
keep it and 3,812 lose it.

==================================  =====  =====  ================================================
Module                              Keep   Lose   Registers that keep the reset
==================================  =====  =====  ================================================
lookup port (``u_port``)            11     146    valids of E1 to E11
broadcast, four copies              8      1,028  ``bc_valid``, ``bc_sel``
result capture, four copies         4      276    ECC event valid
table reads and leaf writes         16     624    read and leaf-write valids
leaf bank                           13     41     clear address and flag, read valid
result port                         36     43     ``rs_*``, leaf ECC event valid
longest-hit select                  0      87
register block                      1,955  4      configuration, logs, counters, handshake
APB bridge and synchronizers        46     0      state, handshake, ``apb_rdata``, synchronizers
setup unit (``u_setup``)            1      148    error injection flag
update command sequence             145    444    state, beat valids, results, entry counts
operation register                  6      30     pending flag, configuration handshake
ECC event queue                     7      22     event valids
read-back register                  1      192    valid
shadow slot                         6      45     valids
rebuild sequence                    20     159    state, busy flag, group, phase pulses
seed generator                      36     0      LFSR state
scratch ports, three copies         12     6      operation and write-queue valids
gather                              8      192    state, read handshake, phase pulses
peel and replay scan                5      139    state, phase pulses
write-back                          5      236    state, phase pulses
total                               2,341  3,862
==================================  =====  =====  ================================================

6 Floorplan, power and clocking
===============================

6.1 Partition
-------------

The partition is near square, about 170 x 170 um, at a starting utilization of
52% counting cells and SRAMs over the core.  The area is derived in the
following table, with an average cell of 0.15 um2 (flops 0.29 um2, a NAND2
0.06 um2, XOR-heavy logic).

============================  ======  ===============  ============
Item                          Count   Size (um)        Area (um2)
============================  ======  ===============  ============
``fakeram7_128x64`` (index)   9       16.72 x 21.6     3,250
``fakeram_256x128`` (filter)  6       16.72 x 84.0     8,427
standard cells (estimate)     22,000  0.15 um2 each    3,300
total                                                  14,977
core                                  170 x 170        28,900
utilization                                            52%
============================  ======  ===============  ============

The SRAMs take 40% of the core, so their placement sets the floorplan.  Each
group has a column 43.5 um wide, with the outer columns flush with the west and
east core edges.  The group's two filter SRAMs stand as a mirrored pair along
the north edge (MY and R0) with a 10 um channel between them, and its three
index SRAMs sit below them, two under the west one and one under the east one.
The pins of all five SRAMs face the column's channel, where the group's read logic
sits.  The port flops, the hashes and the compare fill the strip between the
SRAMs and the south edge.  All 544 signal pins are on the south edge on M5, the
``bc_`` inputs in the west half, the ``gr_`` outputs in the east half, and the
clock, reset and test pins in the middle.  The partition routes on M1 to M6.

6.2 Top
-------

The top is a 2:1 rectangle of about 730 x 365 um, routed on M1 to M7.  The four
partitions stand in a row along the north edge, 4 x 170 + 3 x 12 = 716 um
wide, with 12 um plain channels between them.  The area is derived in the
following table.

=============================  ======  ===============  ============
Item                           Count   Size (um)        Area (um2)
=============================  ======  ===============  ============
partitions                     4       170 x 170        115,600
``fakeram7_2048x39`` (leaf)    4       20.33 x 166.6    13,548
``fakeram_256x64`` (scratch)   3       16.72 x 42.0     2,107
standard cells (T24)           66,810  0.137 um2 each   9,166
die                                    730 x 365        266,450
=============================  ======  ===============  ============

The width follows the partition row and the height the 2:1 ratio, so the band
of about 190 um below the partitions is about 40% filled and mostly serves the
broadcast, result and read-data wiring.  The ``lk_`` and ``rs_`` ports and their flops
are at the centre of the south edge.  The broadcast flops (E2, E4) and the
result-capture flops (E9) stand under each partition.  The four leaf SRAMs
stand in two mirrored pairs at the centre of the band, near the south edge,
with their read-data pins (the lower part of the pin edge) towards the ``rs_``
flops.  The scratch SRAMs and the setup unit sit beside them.

The channels between the partitions and the margins at the ends of their row
are plain: they hold wires only, and no row, cell, tap or filler.  The
``upd_``, ``apb_``, ``pclk`` and ``presetn`` pins are on the north edge over the
two middle partitions, either side of the central channel, 0.864 um apart.
The partitions stand 1.62 um below the north core edge, leaving a strip of
four rows there.  Each of these nets that is read or driven runs on M7 at
0.16 um straight over a partition, about 180 um, between a fixed buffer in
the strip below its pin and a fixed buffer in the band's top rows, which
serves the update flops and the APB bridge.  The wide wire has a fifth of the
narrow wire's resistance, so no repeater is needed between the ends.  The
transition at the far end must stay under 75 ps at SS already in A0, also
on an extraction that takes these wires at the layer's minimum width, as
the sign-off command's does.  On that reading a data wire driven by an RVT
BUFx12f read 75.8 ps in release 1.0, and the wire's own RC sets most of it,
so each data wire is driven by the strongest buffer, BUFx24 in SLVT.
``pclk``'s wire belongs to its clock tree and keeps the tree's LVT BUFx12f
root buffer.  With these drivers every far end passes the B0 top's
transition check, which holds every pin to 75 ps on the sign-off command's
parasitics (release 1.2, section 9.4).

6.3 Power
---------

Each level has M1 and M2 rails under M5 and M6 straps.  Over each SRAM, M5
straps join the macro's M4 supply bars to the M6 straps.  The partition's M6
straps are its supply pins, and the top's M7 straps cross each partition and
join them.  The M7 pitch divides the partitions' pitch of 180.48 um into 18
equal steps (10.026 um), with a VSS and VDD pair either side of each
partition's centre line and one in the middle of each channel, so every
partition sees the same straps.  One more M6 pair runs along the strip of
rows above the partitions, whose rails the periodic M6 pairs miss.

The static IR-drop limit of 3% is shared, 1.5% to the partition and 1.5% to
the top, because the drops add.  The SRAM powers used in the analysis are
listed in the following table.

======================  ========  =========================================
Macro                   Power     Total
======================  ========  =========================================
``fakeram7_128x64``     2 mW      18 mW per partition
``fakeram_256x128``     4 mW      24 mW per partition
``fakeram7_2048x39``    6 mW      24 mW in the top
``fakeram_256x64``      3 mW      9 mW in the top
======================  ========  =========================================

The cells' power is taken from the activity of the workload run.

6.4 Clocks
----------

``clk`` enters at the centre of the south edge.  The top's tree drives the
partitions' ``clk`` pins and the top's sinks, and is balanced against each
partition's inner insertion delay so that the registers on either side of the
``bc_`` and ``gr_`` ports differ by at most 30 ps.  ``pclk`` enters at the
north edge beside the APB pins and serves only the bridge.  Clock gates sit
behind a wrapper whose test enable is ``scan_en``.  The clock-net transition
limit of 75 ps holds at the slow corner.

6.5 Scan
--------

There are 20 chains.  Each partition has four ``clk`` chains, and the top has
three ``clk`` chains and one ``pclk`` chain (Hornblende-LPM interface,
section 2).  Chains are stitched by location within one clock domain, and no
chain ends on a synchronizer's first flop.

7 Modes, corners and revisions
==============================

The modes and corners are listed in the following table.

=================  ========================================================
Item               Value
=================  ========================================================
modes              func, and shift (``scan_en`` = 1, both clocks 100 MHz)
setup              SS, 0.63 V, 100 C, 5% OCV on cells and nets, 10% on
                   the typical-only SRAM models
hold               SS and FF
hold uncertainty   5 ps (A0), 10 ps (B0)
max transition     100 ps (A0), 75 ps (B0), clock nets 75 ps in both
SLVT cells         at most 35% of cells
hold buffers       at most 10% of cell area per level
=================  ========================================================

B0 adopts the library's revised aging guard band, which brings its hold
uncertainty and transition limit.  It is made as an ECO script on each level's
routed A0 database, with the clock tree, macros, pins and outlines frozen and
setup still met.  At most 3% of a level's instances may be added, resized or
moved.  The partition is fixed once, against the worst of the four placements'
port conditions taken from flat timing, and the result is checked flat in all
four.  The A0 RTL and scripts stay unchanged, and the ECO has a separate
sign-off configuration with the same limits.  A buffer that the repair adds
on a long net can read over 75 ps once routed and extracted, so the top's
ECO runs in passes, each from the last one's routed database and extracted
parasitics, until no pin is over the limit (at most four).  Between its
slew and hold repairs the top's ECO repairs setup, since a slew buffer can
land on a path with little setup slack left.  Hold is repaired to 5 ps
beyond the 10 ps uncertainty of B0 at the top, the margin of the A0 flow,
and to 3 ps in the partition, which keeps the partition's hold buffers
within the 600 of release 1.1 (592 where a 5 ps margin took 626).

Each mode's constraints hold the clock-domain crossings and the reset ports
as exceptions, and every one has its reason beside it.  The sign-off
command counts, for each exception, the endpoints of the paths that it
selects, and adds them up over both modes.  A ``set_max_delay`` and the
``set_false_path -hold`` beside it select the same endpoints, so each is
counted twice, and the case analyses of ``scan_en`` and ``test_mode`` count
as exceptions that cover none.  ``make report-exceptions`` gives the count
of each on a routed top, and the top's counts are given in the following
table, for release 1.0 (T24) and for the top without datapath resets
(T28).

====================================================  ======  ==========  ==========
Exception (both lines of a pair)                      Mode    T24         T28
====================================================  ======  ==========  ==========
``pclk`` to ``clk``, 943 ps, no hold                  func    2 x 44      2 x 44
``clk`` to ``pclk``, 943 ps, no hold                  func    2 x 36      2 x 36
``rst_n`` to its synchronizer, 943 ps, no hold        func    2 x 3       2 x 3
``presetn`` to its synchronizer, 10 ns, no hold       func    2 x 3       2 x 3
``pclk`` to ``clk``, 10 ns, no hold                   shift   2 x 44      2 x 44
``clk`` to ``pclk``, 10 ns, no hold                   shift   2 x 3       2 x 3
``rst_n`` to every flop with a reset, 10 ns, no hold  shift   2 x 6,142   2 x 2,324
``presetn`` to the bridge's flops, 10 ns, no hold     shift   2 x 44      2 x 44
case analyses of ``scan_en`` and ``test_mode``        both    4 x 0       4 x 0
total, 20 exceptions                                          12,638      5,002
====================================================  ======  ==========  ==========

In shift mode the reset bypass hands ``rst_n`` to the reset pin of every
core flop that has one, so that exception follows the count of section 5.5.

8 Sizes
=======

The planned sizes are given in the following table.  The first estimates
counted the top's synthesized logic alone.  The corrected plan counts the
routed standard cells without taps, endcaps and fillers, as measured on
the layouts P11 and T24, and for release 1.1 on P14 and T28 (the run
records of cell counts give each cell's origin).

======================  ============  ============  ==============  ===================
Level                   Cells         SRAMs         Groups          Source
======================  ============  ============  ==============  ===================
partition               22,000        15            3               first estimate
top                     18,000        7                             first estimate
all levels              106,000       67            12              first estimate
partition               14,000        15            3               synthesis (P11)
partition               22,100        15            3               routed (P11), plan
top                     34,500        7                             synthesis (T24)
top                     66,800        7                             routed (T24), plan
all levels              155,100       67            12              routed, plan
top                     61,500        7                             predicted, release 1.1
partition               21,400        15            3               routed (P14), plan 1.1
top                     57,900        7                             routed (T28), plan 1.1
all levels              143,500       67            12              routed, plan 1.1
======================  ============  ============  ==============  ===================

The partition's estimate held.  The top's routed count is 3.7 times the
first estimate for three reasons.  Its 6,153 datapath registers with an
asynchronous reset map to a flop without a scan twin, so each takes a scan
mux, and with the scan enable and reset trees and the tie cells of the set
pins they add about 8,700 cells (11% of the top's cell area).  Synthesis
leaves its nets unbuffered, and placement and the repairs add about 23,000
buffers, 3,500 of them on the four 192-bit read-data buses from the
partitions.  The rest is the clock tree (842 buffers), hold repair (575)
and the port and wire buffers (303).

Release 1.1 takes the reset from every register of the top whose reset
value is not observed (section 5.5), after the RTL freeze of section 9.1,
with the cell counts of release 1.0 as its reason.  A register without
reset maps to the scan flop SDFHx1 (0.365 um2) with no mux, where a
set/reset flop DFFASRHQNx1 (0.379 um2) took an AO22 scan mux (0.131 um2),
its share of the reset and scan-enable trees and a tie cell.  That is about
0.15 um2 and 1.4 cells for each register, so the 3,812 flops that lose
their reset were predicted to save about 570 um2 and 5,300 cells, for a
routed top of about 61,500 cells and 8,600 um2.  The routed top T28 holds
57,910 cells and 8,141 um2, with 2,308 scan muxes in place of 6,119, 333
tie cells in place of 808, 3,702 design repair buffers in place of 5,573
and 14,782 placement buffers in place of 16,303.  The
partition's minimum input delay of 15 ps (Hornblende-LPM partition
interface, section 4) and its hold repair limited to the ends that miss
take its hold buffers from 1,186 to 584 and its cells from 22,079 to
21,411 (P14).

Three groups per partition is planned, and 2 to 4 are acceptable after the
first synthesis.  Each group keeps 1,024 entries, so the lookup rate is
unchanged, and the SRAM count, floorplan and group count of the interface
follow the choice.  Three groups were kept, since the 22,000-cell estimate
is a placed figure and three groups placed at 20,556 cells where four would
place at about 26,500 (the run record of the first synthesis gives the
derivation).

9 Verification plan
===================

The specification and the reference model come before the RTL, and the
testbench is written from this specification and the interfaces.  The runs and
checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it shows
   * - ``+test=basic``
     - each command and register, the 12-cycle latency, result fields, ECC
       logs and ``apb_irq``
   * - ``+test=workload``
     - sustained random traffic with one idle slot in 64, printing lookups per
       1,000 cycles (at least 984), inserts per second and rebuild cycles, and
       the activity for power
   * - ``+test=rebuild``
     - directed and random full-group rebuilds with every key looked up
       during and after write-back, consecutive peels on one partner cell,
       a forced reseed, a gathered count of 16, REBUILD_CYCLES between the
       shortest rebuild of section 4.9 and the time its command took, and
       register writes made during a rebuild
   * - ``+test=review``
     - the failing cases of the design review: both halves of filter words,
       deletes of absent keys, back-to-back commands on one word,
       configuration writes to live groups, base and seed writes raced with
       an INSERT from before its first beat to after its end, a disable and
       an enable under lookups in 63 of 64 cycles, abandoned inserts
   * - ``+test=ecc``
     - single and double errors injected into each memory class, logs,
       interrupt, aborts, repair by ENTRY and LEAF, scratch errors in
       write-back, and ``rs_error`` of lookups that read an uncorrectable
       rebuild cell through the shadow slot
   * - ``+test=reset``
     - each reset alone and both together at the minimum lengths, from a
       random start state, in mid-traffic and in each cycle of an APB
       transfer, and an access in the first cycle after each reset
   * - ``+test=clear_config``
     - a GROUP_CTRL write in the first APB access after ``rst_n``, during
       the memory clear, and the group's routes all hit afterwards
   * - ``+test=fill``
     - all 8,192 leaves, one group of 1,024 entries, a stride-4 group of
       single-leaf entries, all keys checked
   * - reference model (``model/test_lpm_model.py``)
     - hash, code, insert, delete and rebuild rules, the reverse replay, the
       figures of section 4.9
   * - project scripts
     - scan shift through every chain, a four-state simulation of traffic
       through each reset alone and both together with no unknown output,
       SRAM enable or clock gate enable, flat timing across the hierarchy
       in all four placements, clock-tree slew at each clock pin at each
       corner and mode, SLVT and hold-buffer shares, the ECO's share of
       instances, and in CI the floorplan and scan targets (utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers) and
       the top's channels and end margins free of rows and cells
   * - sign-off command
     - the testbench on RTL and netlists with coverage and mutants,
       equivalence, clock-domain crossings, setup and hold in both modes at
       SS and FF with extracted parasitics, port budgets and port-register
       skew, slew, capacitance and fanout, placement, routing, antennas,
       power grid, static IR drop, DRC and LVS

9.1 RTL freeze
--------------

The RTL is frozen at commit 081e517.  The partition's RTL is the
same as at commit cba6867, on which the partition's whole sign-off run passed
its function, logic, timing, layout and deck checks.  The freeze commit
changes only the top's setup unit, which holds configuration writes until the
memory clear has ended (section 5.4), since ``+test=clear_config`` showed a
write made during the clear lost in its partition.  From then on a change to
the RTL needs a reason from a report, a review finding or a failing test.

The RTL of release 1.1 removes the reset of every register of the top whose
reset value is not observed (section 5.5).  Its reason is the cell-count
record of release 1.0, in which the set/reset flops with their scan muxes,
reset and scan-enable trees and tie cells took 11% of the top's cell area.
The partition's RTL is unchanged.

The RTL of release 1.2 changes the top's register block and setup unit
so that a configuration write takes effect in its idle slot, after any
command on its group (section 4.2).  Its reason is the review run's cases
of base and seed writes raced with an INSERT and of a disable under
lookups, which fail on the RTL of release 1.1.  The partition's RTL is
unchanged.

9.2 Release 1.0
---------------

Release 1.0 is commit d743251.  One ``make signoff`` on a clean checkout of
that commit rebuilt both levels of revisions A0 and B0 from the frozen RTL
to GDS, ECOs included, and ended SIGNOFF PASS for ``lpm_partition`` and
``lpm_top`` in both revisions, with every own check of section 9 passing
(run record Sign-off of both revisions, d743251).  The hand-off views of
both revisions are built by ``make handoff`` from that commit.

9.3 Release 1.1
---------------

Release 1.1 is commit b1f4e8b.  It takes the top's RTL without the resets
of section 5.5, the partition's minimum input delay of partition interface
section 4, hold repair limited to the ends that miss at both levels and
after routing, SLVT drivers on the wide M7 wires, and the B0 hold margins
of section 7.  One ``make signoff`` on a clean checkout of that commit
rebuilt both levels of revisions A0 and B0 to GDS, ECOs included, and
ended SIGNOFF PASS for ``lpm_partition`` and ``lpm_top`` in both
revisions, with every own check of section 9 passing
(run record Sign-off of both revisions, b1f4e8b).  The routed top holds
57,910 standard cells and 8,141 um2 of cell area, within the 61,500 cells
and 8,600 um2 that the keep list predicts (section 8), and each partition
584 hold buffers in A0 and 592 in B0, within 600.  The hand-off views of
both revisions, the top's own LEF and Liberty views among them, are built
by ``make handoff`` from that commit.

9.4 Release 1.2
---------------

Release 1.2 is commit 96046c5.  It takes the top's configuration writes in
their idle slot (section 4.2), keeps the placement in the partition's B0
frozen table, and runs each top's sign-off when its partition's run has
ended.  One ``make signoff`` on a clean checkout of that commit rebuilt
both levels of revisions A0 and B0 to GDS (layouts P14, T29, P14B0b and
T29B0) and ended SIGNOFF PASS for ``lpm_partition`` and ``lpm_top`` in
both revisions, with every own check of section 9 passing (run record
Sign-off of both revisions, 96046c5).  The routed top holds 57,405
standard cells and 8,126 um2 of cell area.  The hand-off views of both
revisions are built by ``make handoff`` from that commit.
