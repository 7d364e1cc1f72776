.. ==========================================================================
.. interface.rst   VSA ports, formats and registers
.. ==========================================================================

=============
VSA Interface
=============

1. Ports
========

The VSA takes database residues on a 64-bit valid/ready stream, scores them
against the model held in its parameter memory and sends a 64-bit record for
every sequence that scores at or above the threshold on a second stream. A
register port on its own clock loads the model and reads the status. All
ports sit on the west edge. Every input except ``hit_ready`` is registered
before use, and every output is driven by a flip-flop. ``hit_ready`` selects
the next hit record in the cycle it is sampled. The following table lists the ports of
``vsa_top``.

==============  =====  =====  ===========  ======================================================
Port            Dir    Width  Clock        Function
==============  =====  =====  ===========  ======================================================
``clk``         in     1                   Core clock, 117.5 MHz
``rst_n``       in     1                   Core reset, active low, asserted asynchronously
``res_valid``   in     1      ``clk``      Residue word valid
``res_ready``   out    1      ``clk``      Residue word ready
``res_last``    in     1      ``clk``      Last word of a batch
``res_data``    in     64     ``clk``      Eight residue slots, slot 0 in bits 7:0
``hit_valid``   out    1      ``clk``      Hit record valid
``hit_ready``   in     1      ``clk``      Hit record ready
``hit_data``    out    64     ``clk``      Hit record
``reg_clk``     in     1                   Register-port clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``   in     1                   Register-port reset, active low, asserted
                                           asynchronously
``reg_req``     in     1      ``reg_clk``  Request
``reg_ack``     out    1      ``reg_clk``  Acknowledge
``reg_write``   in     1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``    in     8      ``reg_clk``  Register index (not a byte address)
``reg_wdata``   in     32     ``reg_clk``  Write data
``reg_rdata``   out    32     ``reg_clk``  Read data
``scan_en``     in     1                   Scan enable, 0 in normal operation
``test_mode``   in     1                   Test mode, 0 in normal operation
``scan_in``     in     8                   Scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on
                                           ``reg_clk``)
``scan_out``    out    8                   Scan chain outputs
==============  =====  =====  ===========  ======================================================

Every synchronous input is sampled at the rising edge of its clock and every
synchronous output changes after it. The timing budgets of the ports are
given in the VSA Specification, section 8.2.

2. Residue stream
=================

2.1 Transfers
-------------

A word is accepted in a cycle in which ``res_valid`` and ``res_ready`` are
both high. ``res_data`` and ``res_last`` are sampled in that cycle and
ignored in every other. ``res_ready`` does not depend on ``res_valid`` in the
same cycle, and it may fall in any cycle, for example when both batch
buffers are full, while sequences wait for hit credits or while a register
access is performed (section 5.2). It is low during the core reset, until
the whole array has left reset, and while MODEL_LEN is 0.

2.2 Residue slot
----------------

Each of the eight bytes of a word is a slot, with slot 0 in bits 7:0 and
slot 7 in bits 63:56. Slots are taken in order from slot 0. The fields of a
slot are given in the following table.

======  ==========  ============================================================
Bits    Field       Meaning
======  ==========  ============================================================
7       present     1 for a residue. A slot with 0 is absent and is removed,
                    together with its other bits.
6       start       1 for the first residue of a sequence
5       reserved    Ignored
4:0     code        Residue code. Codes 0 to 19 have emission scores, and codes
                    20 to 31 score an emission of 0.
======  ==========  ============================================================

2.3 Batches
-----------

A batch is the run of accepted words up to and including the word with
``res_last`` set, whose present slots belong to the batch. Only present
residues count, and a batch holds at most 1,024 of them. Offsets in a batch
count present residues from 0. A sequence is a start-flagged residue and
the residues that follow it up to the next start flag or the end of the
batch, so a sequence never spans two batches. The following table gives the
rules at the limits.

============================================  =======================================================
Case                                          Result
============================================  =======================================================
First present residue without start flag      The start flag is set on it.
More than 1,024 present residues              Residues past the 1,024th are dropped and
                                              STATUS.overflow is set. The batch still ends at its
                                              ``res_last`` word, and the kept residues are scored as
                                              usual, the last sequence on its kept residues.
No present residue                            The batch is dropped. It gives no hit, takes no batch
                                              number and is not counted in BATCH_COUNT.
Words after a core reset                      The first word accepted after the reset starts a new
                                              batch.
============================================  =======================================================

Batches are scored in the order of their ``res_last`` words. A batch starts
scoring only when all of its words have been accepted. The scores and hits
of a batch follow from the model and the threshold in force when its first
word is accepted, because writes that could change them are refused while
any batch is in progress (section 5.4).

3. Hit stream
=============

A record is accepted in a cycle in which ``hit_valid`` and ``hit_ready`` are
both high. Once raised, ``hit_valid`` stays high and ``hit_data`` stays
unchanged until the record is accepted or a core reset clears it. ``hit_data`` has no meaning while
``hit_valid`` is low. ``hit_valid`` is low during the core reset and until
the whole array has left reset. No hit is lost when ``hit_ready`` is held
low. The block then stops taking residues, by bubbles and finally by
``res_ready``, as section 5.2 gives.

A sequence is a hit when its score is at or above THRESHOLD, compared as
16-bit signed values. Records leave in batch order and, within a batch, in
sequence order. The record of a batch's last sequence is sent without
waiting for a later batch. The fields of a record are given in the following
table.

======  ==============  ===================================================================
Bits    Field           Meaning
======  ==============  ===================================================================
15:0    score           Sequence score, two's complement, -32767 to +32767
25:16   sequence        Index of the sequence in its batch, from 0, counting every sequence
35:26   first           Offset in the batch of the sequence's first residue
46:36   length          Sequence length in residues, 1 to 1,024
56:47   peak            Offset in the batch of the first residue at which R(L,i) equals the
                        score
63:57   batch           Batch number modulo 128. The first batch after a core reset is 0,
                        and every batch with at least one present residue takes a number.
======  ==============  ===================================================================

The score is the largest R(L,i) over the residues of the sequence, as the
VSA Specification, section 2, defines it. The reference model
``model/vsa_model.py`` gives the bit-exact record of every sequence.

4. Register port
================

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake in the
``reg_clk`` domain. A transfer runs through the four phases of the following
table.

=====  ======================================================  ======================================================
Phase  Host                                                    Block
=====  ======================================================  ======================================================
1      Drives ``reg_addr``, ``reg_write`` and ``reg_wdata``,   Takes the request and performs the access in the core
       then raises ``reg_req``. Holds all four stable while    domain.
       ``reg_req`` is high.
2                                                              Raises ``reg_ack``. For a read, ``reg_rdata`` holds
                                                               the data from that edge while ``reg_ack`` is high.
3      Lowers ``reg_req``.
4                                                              Lowers ``reg_ack``.
=====  ======================================================  ======================================================

The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.
The request crosses into the core domain and the acknowledge crosses back,
each through a two-stage synchronizer. With the core out of reset,
``reg_ack`` rises at the sixth or seventh rising edge of ``reg_clk``,
counted from the first edge that samples ``reg_req`` high, or, for a request
raised in the first three ``reg_clk`` cycles after ``reg_rst_n`` rises, at
the sixth to tenth (VSA Specification, section 4.4). The host needs no fixed
count, because it waits for ``reg_ack``. ``reg_rdata`` is defined only while
``reg_ack`` is high in a read, and it is undefined before the first read
completes and during writes. A write takes effect in the core before
``reg_ack`` rises, and a read samples the core in one core cycle before
``reg_ack`` rises.

4.2 Register map
----------------

Registers are 32 bits wide and are addressed by their index on
``reg_addr``. Bits that a register does not define read 0 and are ignored on
writes. The following table gives the map. The reset values apply after the
core reset, since the registers belong to the core domain.

=======  ==============  ===========  =================================  ==============================================
Index    Name            Access       Reset value                        Function
=======  ==============  ===========  =================================  ==============================================
0x00     ID              RO           0x5653_0124 (36 PEs)               Bits 31:16 0x5653, bits 15:8 version 0x01,
                                                                         bits 7:0 the number of PEs
0x01     STATUS          RO, W1C      0                                  Busy, refusal, overflow, hit FIFO occupancy
0x02     MODEL_LEN       RW           0                                  Bits 9:0 model length L, 1 to 512. 0 means no
                                                                         model.
0x03     THRESHOLD       RW           0                                  Bits 15:0 hit threshold, signed
0x04     PARAM_ADDR      RW           0                                  Bits 11:0 position x 8 + word
0x05     PARAM_DATA      WO           none                               Parameter word at PARAM_ADDR. Reads return 0.
0x06     BATCH_COUNT     RO           0                                  Batches fully scored since the core reset
0x07     HIT_COUNT       RO           0                                  Hits accepted at the hit port since the core
                                                                         reset
others   none            none         none                               Reads return 0, writes have no effect
=======  ==============  ===========  =================================  ==============================================

The ID value ends in the PE count, 0x24 for 36 PEs. BATCH_COUNT and
HIT_COUNT are 32-bit counters that wrap. A write to a read-only register or
to an unused index is acknowledged and has no effect, and it does not set
STATUS.refused. The fields of STATUS are given in the following table.

======  ==========  ======  ====================================================================
Bits    Field       Access  Meaning
======  ==========  ======  ====================================================================
0       busy        RO      1 while any batch is in progress, from the cycle after its first
                            word is accepted until its last sequence is scored
1       refused     W1C     Set when a write is refused. Cleared by writing 1.
2       overflow    W1C     Set in the cycle in which a residue past the 1,024th of a batch
                            is dropped, before the batch ends. Cleared by writing 1.
8:4     occupancy   RO      Records in the hit FIFO, 0 to 16
======  ==========  ======  ====================================================================

4.3 Parameter load
------------------

A model position holds 20 emission scores and 8 transition scores, each
8-bit signed, in seven 32-bit words. The fields are given in the following
table, lowest byte first.

======  ===================================
Word    Bytes, bits 7:0 to 31:24
======  ===================================
0       e(0), e(1), e(2), e(3)
1       e(4), e(5), e(6), e(7)
2       e(8), e(9), e(10), e(11)
3       e(12), e(13), e(14), e(15)
4       e(16), e(17), e(18), e(19)
5       tMM, tIM, tDM, tBM
6       tMI, tII, tMD, tDD
======  ===================================

PARAM_ADDR holds the position (0 to 511) in bits 11:3 and the word in bits
2:0. Position p holds model position p+1. A write of PARAM_DATA stores the
word in a staging register at the word given by PARAM_ADDR, and the write of
word 6 commits all seven staged words to the position given by PARAM_ADDR.
After each accepted PARAM_DATA write PARAM_ADDR advances by one word, from
word 6 to word 0 of the next position, and from position 511 word 6 to 0. A
model is therefore loaded by writing PARAM_ADDR once and then PARAM_DATA
seven times per position. The staging register is undefined after a core
reset, so a position is always written with all seven words. Parameter
memory contents are kept through a core reset, except a position whose
commit meets the reset, which becomes undefined. Positions at or past L are
never read, and their contents have no effect.

4.4 Normal use
--------------

The host writes THRESHOLD and the parameters, then MODEL_LEN, while
STATUS.busy is 0, and then streams batches. Before it loads the next model it
waits until STATUS.busy reads 0. It reads STATUS.refused to confirm that no write was
refused, and clears it by writing 1.

5. Conflicts and special cases
==============================

5.1 Refused writes
------------------

A refused write is acknowledged normally, has no effect and sets
STATUS.refused. PARAM_ADDR does not advance on a refused PARAM_DATA write.
The following table gives every refused case.

==================================================  ==========================================
Write                                               Refused when
==================================================  ==========================================
MODEL_LEN                                           STATUS.busy is 1, or the write data, taken
                                                    as a 32-bit unsigned value, is above 512
THRESHOLD                                           STATUS.busy is 1
PARAM_DATA                                          STATUS.busy is 1, or PARAM_ADDR bits 2:0
                                                    are 7
==================================================  ==========================================

Writes of PARAM_ADDR and STATUS are never refused. A write of MODEL_LEN
with 0 is accepted and leaves the block without a model, so ``res_ready``
stays low. PARAM_ADDR stores word 7 as written and reads it back.

5.2 Requests that meet
----------------------

The core performs a register access in one ``clk`` cycle. Every access,
read or write and at any index, holds ``res_ready`` low in that cycle and
the next, so a word accepted at the residue port is either part of a batch
in progress when the access is performed or accepted after it. STATUS.busy
is already 1 in the cycle of the access for a word accepted before it.

The following table gives the outcome wherever two requests meet on one
register or resource. Where the table says the order is free, a test must
accept both outcomes.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
A write of MODEL_LEN, THRESHOLD or PARAM_DATA      The order is free. A word accepted before the access makes the
meets the first word of a batch                    write refused, as in section 5.1, and the batch uses the values
                                                   from before. A word accepted after it gives a batch that uses
                                                   the written value. STATUS.refused tells the two apart.
A write is performed in any later cycle of a       Refused as in section 5.1.
batch in progress
A word waits at the port while MODEL_LEN is 0      ``res_ready`` stays low. A write of MODEL_LEN other than 0 lets
                                                   the word in as the first of a batch, so THRESHOLD and
                                                   parameter writes after it are refused until the batch ends.
                                                   The host writes them before MODEL_LEN.
A batch's words are all accepted while a           The batch starts after the commit, so its first fold uses the
parameter commit is in progress                    committed position.
A PARAM_DATA write follows the write of word 6     The commit ends before the next access is performed, because a
                                                   transfer takes longer than a commit.
STATUS.overflow is set by a dropped residue in     The bit stays set. A residue dropped after the clear sets it
the cycle in which a write of 1 clears it          again.
STATUS.refused is set by a write                   Cannot meet a clearing write, since one transfer runs at a
                                                   time.
A read of BATCH_COUNT, HIT_COUNT or                The order is free. The read returns the value before or after.
STATUS.occupancy in the cycle in which it changes
A read of STATUS.busy meets a batch's first word   The order is free. The read returns 0 or 1.
or the scoring of its last sequence
``hit_ready`` is low and the batch being scored    The batch stops before the residue that closes the sequence
needs a hit credit that no waiting record frees    (VSA Specification, section 5.2). STATUS.busy stays 1 and
                                                   STATUS.occupancy reads the records held, 16 when the FIFO is
                                                   full. The other batch buffer takes the next batch that holds a
                                                   residue. Empty batches before it are dropped. The word
                                                   registers take the next two words, of one batch or two, and
                                                   ``res_ready`` then stays low until a record is accepted.
``hit_ready`` is low and the last sequence of the  STATUS.busy falls and BATCH_COUNT counts the batch while its
last batch in progress is scored                   records wait in the hit FIFO. Writes are accepted again. They
                                                   change no waiting record, and the records leave ahead of those
                                                   of later batches.
A hit accepted in the cycle in which the hit FIFO  The record enters the FIFO and the accepted one leaves it,
takes a new record                                 with no loss.
=================================================  ==============================================================

The reference model gives the same outcomes for the register file
(``Registers``) and for the number of words taken while ``hit_ready`` is
low (``words_taken_with_hits_held``).

5.3 Resets
----------

Each reset is asserted asynchronously and may be asserted in any cycle. The
minimum low time of each reset and its derivation are given in the VSA
Specification, section 6.3. Both clocks must run during a reset, and both
resets may be asserted together. Outside a reset, either clock may be
stopped and restarted, and a register transfer waits for it. The following
table gives what is seen at the ports during and after each reset.

===================================================  ================================================================
Case                                                 Outcome
===================================================  ================================================================
``res_ready`` and ``hit_valid`` during ``rst_n``     Low from the assertion until the whole array has left reset,
                                                     at most 16 ``clk`` cycles after ``rst_n`` rises.
                                                     ``res_ready`` then stays low until MODEL_LEN is written.
Batches, hits and counters at ``rst_n``              Both batch buffers are emptied, the hit FIFO is emptied, the
                                                     registers return to their reset values and the batch number
                                                     restarts at 0. Hits still in the FIFO are lost.
``reg_ack`` during ``reg_rst_n``                     Low. No request is taken during the reset. A request held high
                                                     through the reset is taken after it as a new transfer.
Core state at ``reg_rst_n`` alone                    Unchanged. The streams continue.
Register request raised while only the core is in    Waits and is performed after the core reset ends. A read
reset                                                returns the value after the reset.
Core reset in a transfer, before the acknowledge     The access is performed after the core reset ends, with the
reaches the register domain                          data held by the host. A write that the core had already
                                                     performed is performed again.
Core reset in a transfer, after the acknowledge      The transfer completes with the read data from before the
has reached the register domain                      reset and is not repeated.
Register reset in a transfer before ``reg_ack``      The access is performed whole or not at all, and no
rises                                                acknowledge is given. The host repeats a read, or a write of
                                                     any register but PARAM_DATA. For PARAM_DATA it reads
                                                     PARAM_ADDR first, which holds the word's own address if the
                                                     write was not performed and the next word's if it was, and
                                                     repeats the write only in the first case.
Register reset after ``reg_ack`` has risen           The transfer is complete. ``reg_ack`` falls at the reset.
Both resets in a transfer                            No acknowledge is given, and the core returns to its reset
                                                     values. A parameter commit met by the reset leaves its
                                                     position undefined.
Request raised in the first ``reg_clk`` cycle after  Performed normally. A request raised while the core is still
either reset ends                                    leaving reset waits as above.
Residue word offered in the first cycle after        Accepted as soon as ``res_ready`` rises.
``rst_n`` ends
===================================================  ================================================================

The two core-reset cases of a transfer are told apart by which of the two
the register domain sees first, the acknowledge or the core reset. When the
two reach it within a few ``reg_clk`` cycles of each other, the order is
free and either outcome can occur. The address, write-data and read-data
holding registers have no reset and change only when a new transfer starts,
so a reset never presents mixed data from two transfers.

5.4 Busy and model changes
--------------------------

STATUS.busy rises in the cycle after the first word of a batch is accepted,
also for a batch that turns out to be empty, and falls when the last
sequence of the last batch in progress has been scored. For an empty batch
it is 0 from the third ``clk`` cycle after the cycle in which its
``res_last`` word is accepted, when no other batch is in progress. While it
is 1, MODEL_LEN, THRESHOLD and the parameters cannot change, so every batch
is scored with the model and threshold in force when its first word was
accepted.
