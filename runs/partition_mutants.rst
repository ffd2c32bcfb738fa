.. ============================================================================
.. partition_mutants.rst : partition mutant survivors and their tests
.. ============================================================================

=================================
Partition mutant survivors
=================================

1 Survivors
===========

The partition's last whole sign-off run left four survivors among the 30
mutants drawn over all modules.  Three sit in index tables 1 and 2, which
ECC_INJECT cannot reach, since it flips bit 0 (and bit 1) of the first
codeword of a table write.  The fourth lets table operations through during
the partition's memory clear.  The survivors are listed in the following
table.

======  ==============================================  ===========================================
Number  Change                                          Effect
======  ==============================================  ===========================================
10      word address bit 1 of table 1 stuck at 0,       wrong word in the logged index error
        local group 0                                   address
13      code bit 21 left out of the overall parity,     a single error that leaves bit 21 high
        table 2, local group 2                          reads as uncorrectable
21      the flip of data bit 10 inverted, table 1,      any other single error also flips bit 10,
        local group 2                                   slot bit 6 of lane 0
24      operations no longer dropped during the clear   a configuration write in the clear is kept
======  ==============================================  ===========================================

2 Tests in tables 1 and 2
=========================

The index SRAM model now has a back-door for the bench.  The bench cannot
name the memories, so it posts the request in a package of the model file,
with three parts of the instance name (partition, group, table), a word and
a mask.  The one instance whose name holds all three parts returns the
stored word and inverts the masked bits on the next clock edge.  The bench
fails when no instance or more than one takes a request, which holds for the
RTL, the flattened netlist of the mutation check and the synthesized netlist,
since each keeps the generate names.

The ECC test now ends with eight cases, tables 1 and 2 of local groups 0 and
2 (groups 0 and 2), each with a single and a double error.  For each case
the bench inserts an entry in lane 0 whose word in the table has address bit
1 set, reads the stored word through the back-door and checks that the
entry's cell is in use.  It then inverts bit 21, or bit 22 when bit 21 is
already high, and for a double error also bit 0.  Eight lookups of the key
must return the route and move the index log as the Hornblende-LPM interface,
section 4.7, requires.

* Single error: corrected count +8, no uncorrectable count, syndrome {1, s}
  with s the bit's code position (0x5B for bit 21), no ``rs_error`` and no
  IRQ_STATUS.ecc.
* Double error: uncorrectable count +8, syndrome {0, s1 ^ s2} (0x18 for bits
  21 and 0), ``rs_error`` on every lookup of the key and IRQ_STATUS.ecc.
* The logged address is exactly {partition, group, table, word}.
* Once the word is put back, eight more lookups log nothing.

The mutation check now catches the three survivors in ``+test=ecc``, with
these first lines of their runs::

   10: ERROR cycle 133106: index table 1 single error in group 0: error address 124, expected 126, 126 or 126
   13: ERROR cycle 143874: rs_error for key 32878c4c0, which reads no damaged word
   21: ERROR cycle 140166: key 3fbe9b000: miss, expected hit /26 nh 700a

3 Operations during the clear
=============================

Mutant 24 is reachable from the top's ports, and it shows a fault in the
RTL.  A GROUP_CTRL write in the first APB access after ``rst_n`` completes
without ``apb_slverr`` about 83 cycles after the release, and GROUP_CTRL
reads it back.  The setup unit sends the configuration to the partition at
once, while the partition still clears its tables (256 cycles after its own
release), and the partition drops it.  The group stays disabled in the
partition, and none of its routes ever hits.  The bench's
``+test=clear_config`` shows this::

   NOTE cycle 193: GROUP_CTRL(1) written 83 cycles after the release of rst_n
   ERROR cycle 5673: key 020f31c17: miss, expected hit /16 nh af81

With the mutant in place of the RTL the same test passes, and the same write
after the clear passes on the RTL.  The test is kept out of the sign-off runs
until the RTL keeps a configuration written during the clear, either in the
partition or by holding it in the top until the clear ends.  The partition's
unit bench checks the present behaviour, that operations during the clear are
ignored, so it is not entered as an extra bench against mutant 24.

The top now holds the write.  The setup unit keeps every configuration push
waiting until the top's memory clear has ended, and the register block keeps
the APB access waiting with ``apb_ready`` low meanwhile.  The top's clear
takes 2,048 cycles and the partitions' clear 256, starting two or three edges
later, and update commands already wait for ``upd_ready``, which rises only
after the top's clear.  No operation therefore reaches a partition during
its clear, and mutant 24 can no longer be reached from the top's ports.  It
stays a survivor of the partition's bench, which is the top's.  The same
test, now in the sign-off runs of both benches, shows the write taking
effect::

   NOTE cycle 2206: GROUP_CTRL(1) written 2096 cycles after the release of rst_n
   BENCH PASS

4 Results
=========

The mutation check of the partition, before and after, is compared in the
following table.

=========================  ==================  ==================
Item                       Last whole run      With the new tests
=========================  ==================  ==================
all modules                26 of 30 (86.7%)    29 of 30 (96.7%)
control logic              17 of 20 (85%)      17 of 20 (85%)
survivors (all)            10, 13, 21, 24      24
survivors (control)        96, 105, 108        96, 105, 108
=========================  ==================  ==================

The control survivors 96, 105 and 108 were not worked on.  The bench's
gate-level runs (gatesim) with the back-door were not run.
