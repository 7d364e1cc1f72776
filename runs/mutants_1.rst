.. ==========================================================================
.. mutants_1.rst   Top mutant survivors and requests that meet
.. ==========================================================================

=====================================================
bench-m1: top mutant survivors and requests that meet
=====================================================

Run top-r10 left six survivors in the top's mutant draw of 30, two short of
the bar of 26. Its report reads::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Each survivor was traced through the RTL against the VSA Specification and
the VSA Interface, to find a legal input sequence (parameters of 8 bits,
model lengths 1 to 512, batches as the interface gives them) that shows the
change at a port or in a register. None was found. The reasons are given in
the following table, with PE numbers as the specification counts them
(``u_tile_t.g_pe[p]`` is PE 6t+p+1). They are reasoning on the RTL and not
a proof.

======  ============================================  ==========================================================
Number  Change                                        Reason no input exposes it
======  ============================================  ==========================================================
1       Bit 1 of ``side_sum`` inverted at the         A 17-bit signed sum is above +32767 exactly when bit 16
        positive clamp compare, PE 17                 is 0 and bit 15 is 1, so bit 1 never changes the result.
                                                      The mutant is equivalent for every sum, including one
                                                      that lands on +32767 or +32768.
9       ``A_REN`` high during a parameter write       The kit model then writes through to ``A_DOUT`` of the
        (shared by the four parameter SRAMs)          written bank. A PE loads the broadcast only three cycles
                                                      after a read, and no read is in flight during a commit,
                                                      since writes are refused while STATUS.busy is 1 and the
                                                      feeder starts no batch while the loader writes. Every
                                                      broadcast begins with a read of position 36f, below L,
                                                      which refreshes all four banks. Positions at or past L
                                                      are not read and load into inactive PEs only.
15      ``match_live`` stuck at 1 in the diagonal     It differs only when M of PE 22 is -32768 while its I is
        choice, PE 23                                 finite. An active PE's M is a clamped finite sum, never
                                                      -32768, and an inactive PE forces M and I both to -32768,
                                                      where the diagonal is not live anyway. Active PEs are
                                                      positions 1 to L of a fold, so PE 22 is active whenever
                                                      PE 23 is. State left from an earlier fold or before a
                                                      reset meets stage one only with a start-flagged residue,
                                                      which masks the diagonal.
26      Negative clamp of the diagonal sum stuck at   A finite M is at least tBM + e >= -256, and a finite I
        0, PE 9                                       or D is at least one transition below an M, >= -384. A
                                                      diagonal sum therefore stays at or above -512 and never
                                                      reaches -32767.
28      Bit 12 of -32768 inverted on the M of an      An inactive PE 15 gives M = -28672 instead of -32768.
        inactive PE, PE 15                            That M reaches only PE 16, which is then inactive too and
                                                      forces its M, I and D while passing R, and PE 15's own
                                                      I, which is forced while inactive. When PE 15 turns
                                                      active at a fold switch, its old M is read only for the
                                                      fold's first residue, which carries the start flag.
29      ``sequence_index`` not reset                  ``open`` is reset, and the first valid return after any
                                                      core reset is the first residue of a batch, which always
                                                      carries the start flag, so the index is loaded with 0
                                                      before a record uses it. The resets run already resets
                                                      the core in mid-batch and checks every later record.
======  ============================================  ==========================================================

The bounds behind survivors 15 and 26 are checked in the reference model's
unit test ``test_finite_scores_stay_far_from_the_negative_clamp`` over random
positions with extreme bytes. The reasons given for survivors 15 (position 0)
and 28 (R above -300) in the list of open items do not hold as written, and
the reasons above replace them. The control draw's survivor 102
(``capture_load`` not reset) is unreachable in the same way, because the
tiles hold their load strobe in reset until that register has taken its
cleared input, and the control bar is met.

Requests that meet. Section 5.2 of the VSA Interface said that a write
performed in the cycle in which a batch's first word is accepted applies to
that batch. The RTL holds ``res_ready`` low in the cycle in which the core
performs any register access and in the next, so no word is accepted in that
cycle. A word accepted before the access makes a model write refused, and
one accepted after it sees the write. The section was rewritten from the
RTL, and the following table gives the rules added and the check of each in
the new run ``+test=collisions``.

===================================================  ===========  =====================================================
Rule                                                 Section      Check
===================================================  ===========  =====================================================
Every access holds ``res_ready`` low two cycles      2.1, 5.2     One low stretch of exactly two cycles for a read and a
                                                                  write at eight mapped and two unmapped indexes
``reg_ack`` at the sixth or seventh ``reg_clk``      4.1          Edge count of the same 20 transfers
edge
STATUS.overflow set at the drop, set again after a   4.2, 5.2     Set before the batch ends, cleared, set again by
clear                                                             residues dropped after a clear met by the stream
Word waiting while MODEL_LEN is 0                    5.2          No acceptance in 100 cycles, then a THRESHOLD write
                                                                  after the word is refused and the hits use the old one
Batch accepted during a commit                       5.2          One-word batch released in each of 16 cycles around
                                                                  the write of word 6, both outcomes seen, hits scored
                                                                  with the position that STATUS.refused implies
``hit_ready`` low with a stalled batch               5.2          5 + 13 + 2 words taken, ``res_ready`` low 300 cycles,
                                                                  occupancy 16 and busy, then every hit in order
Busy falls with records waiting                      5.2          Busy 0 with 10 records held, BATCH_COUNT and
                                                                  HIT_COUNT, a new model accepted and applied to the
                                                                  next batch only
Register reset in a PARAM_DATA write                 5.3          14 reset times, PARAM_ADDR at the word or the next
                                                                  position (4 and 10 times), scored after each
Empty batch not busy from the third cycle            5.4          STATUS read raised as its last word is accepted
===================================================  ===========  =====================================================

Each new check was seen to fail once, in a local build with its expected
value changed (two cycles to three, 6 to 7 edges to 7 alone, 20 words to
21, 10 records to 11, busy after the empty batch, the PARAM_ADDR outcome, the
overflow flag, and the batch scored again after a refusal left out). The
register rules and the held-hit word count are also in the reference model
(``Registers``, ``credit_stall``, ``words_taken_with_hits_held``) with their
own unit tests.

Run. ``signoff run signoff/vsa_top.toml --only bench,coverage,mutants -j 3
--out build/bench_h1/mut1`` read::

    PASS  coverage     3 of 3 items passed, 154 s
    PASS  bench        14 of 14 items passed, 155 s
    OPEN  mutants      1 of 2 items passed, 891 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The same six survivors remain. The mutant list names the new run as the
catching run of 32 of the 43 caught mutants, since it is the shortest. ``signoff run
signoff/vsa_top.toml --only gatesim -j 3 --out build/bench_h1/gates1`` then
passed all ten runs on both netlists (20 of 20 items).

================================  ====================  ====================
Figure                            top-r10               bench-m1
================================  ====================  ====================
Bench runs                        9                     10
RTL simulation, all runs          21.3 s                28.2 s
Lines and branches covered        100% and 100%         100% and 100%
Mutants, all draw                 24 of 30 (80%)        24 of 30 (80%)
Mutants, control draw             19 of 20 (95%)        19 of 20 (95%)
================================  ====================  ====================

Open. The all draw stays under its bar of 85%, and no test can close it,
because all six survivors are unreachable from the ports. The one-minute
proof of the sign-off did not settle them. Two rules are stated but cannot
be isolated at the ports. The overflow set and clear in one cycle is only
checked together with a drop after the clear, and the feeder's interlock
that holds a batch start during a commit never decides. A probe in a local
simulation (not part of the testbench) showed the batch start at least six
cycles after the write of word 6, when the commit has already ended, so a
mutant of that interlock would survive.
