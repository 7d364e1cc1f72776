.. ==========================================================================
.. design_review.rst   Design review findings and their coverage
.. ==========================================================================

=============
Design Review
=============

1. Findings
===========

The architecture was worked through concrete cases before design work
began, covering normal operation, limits, errors and mode changes, and the
timing, clock, area and power budgets. It was checked again once the fold,
register and batch rules were fixed. Every finding below was shown with a
failing case, and the architecture was changed for each. No target was
eased. The following table gives each finding with its fix and the test or
run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``), and script names are the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Positions past the model's end enter the score
     - L = 100 runs three folds over positions 1 to 108. PEs past position
       100 hold stale parameters and a finite M, so a sequence that scores
       -50 is reported as 0. L = 512 needs 15 folds, and addresses 512 to
       539 wrap onto positions 1 to 28.
     - High
     - Active bit with each broadcast position, clear at or past L. The
       loader never reads past L-1. An inactive PE forces M, I and D to
       -32768 and passes R.
     - ``+test=folds`` at L = 1, 35, 36, 37, 100, 180 and 512 with stale
       parameters past L
   * - R2 Pipelined reset release breaks scan shift
     - In shift a 0 shifted through ``u_tile_0``'s release flip-flop resets
       all of ``u_tile_1`` for a cycle and clears its chain segments, and the
       clear ripples east.
     - High
     - Under ``test_mode`` every tile takes the port reset through a
       buffered feedthrough. ``scan_en`` and ``test_mode`` pass the same way.
     - ``scripts/scan_shift`` through every chain of the routed top, with 0
       and 1 in each release flip-flop
   * - R3 A reset of one domain corrupts a register transfer
     - A core reset 2 ns after the core raises its acknowledge lets
       ``reg_ack`` rise 40 ns later with reset read data. A register reset
       0.1 ns before the core's capture edge writes a mixed address and data.
     - Medium
     - Only the request and acknowledge levels are reset. The holding
       registers have no reset. The outcome of every phase is specified.
     - ``+test=resets``, each reset alone at its minimum length in each
       cycle of a read and a write, and an access in the first cycle after
   * - R4 A batch whose first residue lacks the start flag
     - After a core reset in mid-traffic the source resumes mid-batch.
       Residue 0 of the next fold takes I from the previous fold, and in the
       last fold its residues hold no hit reservation.
     - Medium
     - The feeder sets the start flag on the first present residue of every
       batch.
     - ``+test=stream`` with a batch without a leading start flag,
       ``+test=resets`` with a core reset in mid-batch
   * - R5 Hit credits throttle short sequences
     - With 8 FIFO entries and a 45-cycle round trip, a batch of one-residue
       sequences runs at 52% of peak.
     - Medium
     - Hit FIFO of 16 entries. Full rate while sequences average four
       residues or more, shorter ones throttled without loss.
     - ``+test=credits`` with one-residue sequences and ``hit_ready`` held
       low and released, ``+test=workload`` for the rate
   * - R6 Fold gap one cycle short
     - Stage one uses the new fold's parameters a cycle early. With G = 5,
       PE 30 loads in the same cycle as its stage one for the new residue 0
       and uses the old tBM and emission.
     - Medium
     - G is the broadcast spread over the tiles plus one, six for six tiles.
     - ``+test=folds``, back-to-back folds at L = 180 and 512 with the first
       residue of each fold checked at every PE position
   * - R7 Residue code and state one residue apart
     - PE 6 at residue 10 selected e_6(x_9), and in the other reading the
       fold return of residue i carried the flags of residue i+1.
     - Medium
     - The code register leads the state by one cycle. Stage one reads PE
       k-1's code register. The last PE drives valid and start delayed by one
       cycle beside its state.
     - ``+test=scoring`` with sequences that start on a tile boundary and a
       fold boundary, ``+test=random``
   * - R8 Tile early-input budget smaller than the skew between tiles
     - With 0.3 ns between adjacent tile taps, a D, R or residue net changes
       0.26 ns before the receiving tile's mean (0.32 ns with derate), past
       its -0.2 ns budget. Westbound nets fail the other way.
     - High
     - Tile taps within 0.1 ns at every corner. Tile outputs change no
       earlier than 0.0 ns after the tile's mean.
     - ``scripts/flat_timing``, hold at the fast corner on every net between
       tiles
   * - R9 Block-wide skew not shared out
     - Tile means at 0, 0.3 and 0.6 ns with 0.2 ns inside each tile give 0.8
       ns. Taps balanced at the slow corner drift 0.15 to 0.3 ns apart at the
       fast corner when the top is padded with delay cells.
     - Medium
     - 0.1 ns over the taps, 0.3 ns in a tile, 0.2 ns in the top, top mean
       within 0.2 ns of the tiles'. Padding with buffers, not delay cells.
       Release 1.2 re-derives the top's shares for its gated branches:
       0.45 ns in the top, top mean within 0.1 ns of the tiles'
       (VSA Specification, section 8.4).
     - ``scripts/clock_tree`` on the flat routed design at every corner
   * - R10 Top-level routes into ``u_tile_0`` break the tile's input budget
     - Fold data from a capture flip-flop 3.2 mm west of ``u_tile_0``
       arrives about 2.4 ns after the tile's mean clock, against its 2.0 ns
       budget.
     - Medium
     - One register stage beside ``u_tile_0`` for all its top inputs and the
       fold return, clocked from the tile taps. Long runs on Metal5 and
       Metal3.
     - Placed timing at the top, slow corner (run top-p1)
   * - R11 SRAM input hold left out of the hold-buffer budget
     - The kit's slow-corner hold is about 1.0 ns on data and mask and 0.85
       ns on address. 968 SRAM inputs need about 15,800 um2 of padding, 7.3%
       of the top's cell area.
     - Medium
     - Whole-word writes with masks tied. The four parameter SRAMs share
       address and data nets. Padding counted in the budget, about 2%.
     - ``scripts/hold_area`` at each level
   * - D1 Minimum fold length omits the fold buffer's read latency
     - In a model of two or more folds, a batch shorter than the return and
       read path lets PE 0 read a residue's fold-buffer word before the
       previous fold has written it, and the next fold starts from stale
       scores.
     - High
     - A fold and its gap last at least the array length plus the return
       latency plus the fold buffer's read latency, 48 cycles, so a fold
       holds at least 42 slots. Shorter batches are padded with bubbles.
     - ``+test=folds`` with every batch length from 1 to 60 in models of
       two or more folds
   * - D2 The host cannot tell when it is safe to load the next model
     - A host that writes the next model while a batch is still scored
       changes its parameters or threshold in mid-batch, and nothing shows
       when the last batch is done.
     - Medium
     - STATUS.busy. Writes of the model, threshold and parameters are
       refused while busy and set STATUS.refused.
     - ``+test=regs`` with every refused write while busy and a write in the
       cycle of a batch's first word
   * - D3 Absent slots could overflow the batch buffer
     - A batch of 1,024 present residues spread over more than 128 words
       holds more than 1,024 slots, and stored absent slots overflow the
       buffer.
     - Medium
     - Absent slots are removed before the buffer, and only present
       residues count toward 1,024.
     - ``+test=stream`` with 1,024-residue batches and absent slots in every
       slot position

2. Further points
=================

Two further points came out of the same checks. Seven PEs per tile are
allowed but avoided, because the 42 PEs then need five folds for 180
positions. That gives about 85.2% on the reference workload. The workload
figure takes half the span from the last hit of the second batch to that of
the fourth, so that the fill of the first batch does not enter it.
