.. ==========================================================================
.. spec.rst   VSA specification and floorplan
.. ==========================================================================

=================
VSA Specification
=================

1. Design
=========

The VSA scores protein database residues against a profile hidden Markov
model with the Viterbi recurrences. It is built on IHP SG13G2 as a two-level
hard macro. A systolic array of processing elements (PEs), one per model
position, holds 36 PEs in six identical tiles (``vsa_tile``, instances
``u_tile_0`` to ``u_tile_5``) of six PEs each. Residues enter the first PE
and advance one PE per cycle. A model of up to 512 positions runs in folds of
36 positions, with the last PE's scores for every residue kept in a fold
buffer and fed back into the first PE for the next fold. The peak rate is one
cell update per PE and cycle, 36 per cycle.

The top level (``vsa_top``) holds five units and ten SRAMs. The following
table lists them.

==============  ===================================  ====================================================
Unit            SRAMs                                Function
==============  ===================================  ====================================================
``vsa_feeder``  2 x RM_IHPSG13_1P_512x16_c2_bm_bist  Two ping-pong batch buffers of 1,024 residues. Feeds
                                                     the array once per fold and inserts bubbles.
``vsa_loader``  4 x RM_IHPSG13_1P_512x64_c2_bm_bist  Parameters of 512 positions. Broadcasts one position
                                                     per cycle at each fold switch.
``vsa_fold``    4 x RM_IHPSG13_2P_512x32_c2_bm_bist  Last PE's M, I, D and R for 1,024 residues.
``vsa_score``   none                                 Sequence scores, threshold and the hit stream.
``vsa_regs``    none                                 Register port in the ``reg_clk`` domain.
==============  ===================================  ====================================================

The core clock ``clk`` runs at 117.5 MHz (8.51 ns) at the slow corner (1.08
V, 125 C). The register port runs on ``reg_clk`` at 50 MHz, asynchronous to
``clk``. The ports and registers are specified in the VSA Interface
document. The size of a tile is set by ``PES_PER_TILE`` in ``vsa_pkg``
(section 11).

2. Function
===========

2.1 Arithmetic
--------------

Scores are 16-bit signed and parameters 8-bit signed. The value -32768
means impossible. Every add in the array is a saturating add of a score ``a``
and a sign-extended parameter ``b``, written ``a (+) b``, with the following
rules.

=========================  ==============================================
Case                       Result of ``a (+) b``
=========================  ==============================================
``a`` = -32768             -32768, for every ``b``
``a + b`` above +32767     +32767
``a + b`` below -32767     -32767
otherwise                  ``a + b``
=========================  ==============================================

A finite sum therefore never becomes -32768, and -32768 stays -32768 under
any add. The maximum is the signed maximum, and needs no special case because
-32768 is the smallest value. The emission score e_k(c) of position k is the
stored byte for code c when c is 0 to 19 and 0 when c is 20 to 31.

2.2 Recurrences
---------------

For model position k (1 to L) and residue i of a batch, each PE computes the
four values in the following table. The eight transitions belong to position
k.

=======================  ====================================================================================
State                    Recurrence
=======================  ====================================================================================
Match M(k,i)             max(M(k-1,i-1) (+) tMM, I(k-1,i-1) (+) tIM, D(k-1,i-1) (+) tDM, tBM) (+) e_k(x_i)
Insert I(k,i)            max(M(k,i-1) (+) tMI, I(k,i-1) (+) tII)
Delete D(k,i)            max(M(k-1,i) (+) tMD, D(k-1,i) (+) tDD)
Running maximum R(k,i)   max(R(k-1,i), M(k,i))
=======================  ====================================================================================

The candidate tBM is finite, so the maximum in M is finite and the emission
add is an ordinary saturating add. Every value of position 0 is -32768. When
residue i carries the start flag, every value of residue i-1 is taken as
-32768, so no state crosses from one sequence to the next.

2.3 Sequence score and hits
---------------------------

A sequence is a start-flagged residue and the residues that follow it up to
the next start flag or the end of the batch. Its score is the largest
R(L,i) over its residues. A sequence is a hit when its score is at or above
the signed 16-bit threshold. Each hit leaves on the hit stream as a 64-bit
record with the score, the sequence index, the offset and length of the
sequence, the offset of the first residue at which R(L,i) equals the score,
and the batch number modulo 128. Hits leave in batch order and, within a
batch, in sequence order.

The Python reference model in ``model/vsa_model.py`` computes exactly these
values. It is the reference for scores and hits in every test, and it does
not model the cycle timing.

3. Processing element
=====================

3.1 Pipeline
------------

The feeder issues one slot per cycle, which is either a residue or a bubble.
PE 0 is the top level's boundary stage beside ``u_tile_0``, and PEs 1 to 36
are the array. PE k's code register (valid, start and code) holds slot s in
cycle s+k, and its state registers (M, I, D and R) hold the results for slot
s in cycle s+k+1. The code therefore leads the state by one cycle.

Match has two cycles from its inputs and is split into two stages. The
following table shows what PE k does for slot s in each cycle.

=========  ==========================================================================================
Cycle      PE k
=========  ==========================================================================================
s+k-1      Stage one. Reads PE k-1's state (results of the last valid slot before s) and PE k-1's
           code register (slot s). Forms the three candidate sums and tBM, takes their maximum and
           selects e_k of the code. All four are registered.
s+k        Stage two. The code register holds slot s. Adds the emission to the registered maximum,
           forms I from the PE's own state, D from PE k-1's state (slot s) and R from PE k-1's R.
s+k+1      The state registers hold M, I, D and R of slot s.
=========  ==========================================================================================

When slot s carries the start flag, stage one replaces the three inputs from
PE k-1 by -32768, so the maximum is tBM, and stage two replaces the PE's own
M and I by -32768. D and R use values of the same residue and are not
masked. Delete, insert and R each have one period for an add, a saturation
and a compare, including the hop between tiles when PE k-1 sits in the tile
to the west.

3.2 Bubbles and clock gating
----------------------------

Each slot carries a valid bit. A bubble moves through the array like a
residue, and a PE that holds a bubble in its code register keeps its state.
The state registers are clock-gated by that valid bit, and the parameter
registers by their load strobe. Every stall is a bubble inserted by the
feeder, so no enable signal spans the array.

3.3 Parameters and the active bit
---------------------------------

A PE holds 224 parameter bits and an active bit. An inactive PE forces M, I
and D to -32768 and passes R unchanged from PE k-1, so the R that leaves the
last PE is R(L,i) whatever the number of inactive PEs behind position L.
The last PE of each tile drives its valid and start bits delayed by one
cycle beside its state, so that the values leaving the array carry the flags
of their own residue. A PE holds about 330 flip-flops.

4. Folds
========

4.1 Fold schedule
-----------------

A model of L positions runs in ceil(L/36) folds. Fold f (from 0) covers
positions 36f+1 to 36f+36. In fold 0, PE 0 presents -32768 for M, I, D and
R. In every later fold it presents the values that the last PE produced for
the same residue in the previous fold, read from the fold buffer. The loader
drives the active bit clear for positions above L and never reads the
parameter SRAMs at or past position L, so parameters left in the SRAMs past
the model's end have no effect. In the last fold the R values that leave the
last PE go to the scoring unit.

4.2 Parameter broadcast and fold gap
------------------------------------

The loader reads one position per cycle from its SRAMs and broadcasts the
224 parameter bits with a 6-bit index, a load strobe and the active bit.
Each tile registers the broadcast once and passes it east with the index
decreased by ``PES_PER_TILE`` (modulo 64), so the six tiles are identical
and need no tie-off pins. PE p of a tile (from 0) loads the data and the
active bit at the end of a cycle in which the load strobe is set and the
tile's incoming index equals p. Broadcast position j (from 0) therefore
loads into tile t one cycle later than into tile t-1.

Let S be the first slot of the new fold. The feeder places G bubbles
(slots S-G to S-1) between the last slot of the old fold and S. The
broadcast register of ``u_tile_0`` holds position j in cycle S-6+j. The
window in which PE k can load is derived in the following table.

====================================================  =============================
Event at PE k                                         Cycle
====================================================  =============================
Last use of old parameters (stage two of slot S-G-1)  S-G-1+k
First use of new parameters (stage one of slot S)     S+k-1
Loads that take effect in time                        end of S-G-1+k to end of S+k-2
Load in tile t (t = 0 to 5)                           end of S-7+k+t
====================================================  =============================

The window holds G cycles, and the six tiles load in six successive cycles,
so G must be at least the broadcast spread over the tiles (five cycles) plus
one. The extra cycle is due to stage one, which uses the new parameters one
cycle before stage two stops using the old ones. The design uses G = 6,
which fills the window exactly. The same gap precedes the first fold of
every batch.

4.3 Fold buffer and minimum fold length
---------------------------------------

The last PE's M, I, D and R of every valid slot return westbound through the
tiles, one register per tile, to the fold buffer. The array keeps residue
order, so the fold buffer writes each valid return at the count of valid
returns since the fold began, and the feeder reads it at the count of
residues issued in the fold. The read and write ports never address the
same word in one cycle.

The return of residue i must be written before PE 0's read of residue i for
the next fold starts. A fold of F slots followed by its gap of G bubbles
therefore obeys the rule below, and the feeder pads a shorter batch with
bubbles up to that length.

    F + G >= A + T_ret + T_read

Here A is the array length, from PE 0's code register to the last PE's state
registers, which is P + 1 cycles for P PEs (37 with 36). T_ret is the return
latency from the last PE's state registers to the cycle in which the fold
buffer's write inputs hold the value (it is written at the end of that
cycle). T_read is the fold buffer's read latency, from the cycle in which
its read inputs hold the address to PE 0's state register, which includes
the SRAM access and the capture flip-flops at its pins. With 41 slots the
read and the write meet on one word in one cycle, and the next fold starts
from stale scores, which the testbench's folds run shows at every batch
length from 1 to 60.

4.4 Top-level latencies
-----------------------

The latencies in the following table are set by the RTL of the top level.
P is the number of PEs (section 11), and the cycle counts are for P = 36.
The figures were measured on the RTL with probes at the units' registers and
are confirmed at the ports by the testbench.

==========================================================  ==================================  ==========
Latency                                                     Formula or condition                Cycles
==========================================================  ==================================  ==========
Array length A, PE 0 code register to last PE state         P + 1                               37
Return latency T_ret, last PE state to fold buffer write                                        8
Fold buffer read latency T_read, address to PE 0 state                                          3
Minimum fold length F_min, gap excluded                     A + T_ret + T_read - G = P + 6      42
Fold gap G                                                  NUM_TILES                           6
Broadcast, loader SRAM read to ``u_tile_0`` register                                            4
Last word of a batch accepted to its first residue at PE 0  Idle array; 20 for a last word of   15 to 20
                                                            eight present residues
Hit credit round trip T_hit, issue to reuse of a credit     P + 21, ``hit_ready`` high          57
Last residue of a sequence at PE 0 to ``hit_valid``         P + 13, empty FIFO                  49
``rst_n`` rising to ``res_ready`` allowed                   MODEL_LEN not 0                     11
Register access, ``reg_req`` rising to ``reg_ack`` rising   ``reg_clk`` cycles; 6 to 10 for a   6 to 7
                                                            request raised in the first three
                                                            ``reg_clk`` cycles after
                                                            ``reg_rst_n`` rises
==========================================================  ==================================  ==========

4.5 Throughput
--------------

A batch of N residues in a model of L positions takes ceil(L/36) folds of
max(N, F_min) slots plus G bubbles each, when no sequence waits for a hit
credit. For the reference workload (1,024 residues, 180 positions) this is
five folds of 1,030 cycles, and the sustained rate is
100 x 180 x 1,024 / (36 x 5 x 1,030) = 99.4% of peak against the
specification's limit of 85%. The testbench's workload run measures it at
the ports (section 5.3).

5. Batches, sequences and hits
==============================

5.1 Batches
-----------

A residue word carries eight slots. The feeder removes absent slots before
the batch buffer, so only present residues count toward the batch limit of
1,024. The feeder writes two present residues per cycle, so the stream takes
a word of eight present residues every four cycles. The word that carries
``res_last`` ends the batch, and its own present slots belong to it. A
sequence never spans two batches. The feeder sets the start flag on the
first present residue of every batch, whether or not the stream carried it,
so no state crosses a batch boundary. Residues past the 1,024th are dropped,
and a batch without a present residue is dropped whole. The rules at these
limits are given in the VSA Interface, section 2.3.

A batch is scored only once all of its words have been accepted. While one
buffer is scored the other can be filled, so the stream is idle only when
both buffers hold batches.

5.2 Hit credits
---------------

The hit FIFO has 16 entries. In the last fold the feeder reserves a FIFO
entry for a sequence when it issues the residue that closes it. A
start-flagged residue closes the sequence before it, and the last residue of
a batch closes its own. Residues are read from the batch buffer a few
cycles ahead of issue, so the start flag of a residue is known when it is
issued, and it is issued only when the credits for the sequences that it
closes are free. The array therefore never stalls on the hit stream, no hit
is lost, and all 16 entries can fill while ``hit_ready`` is low. A
reservation is released when the sequence is scored below the threshold or
its hit is accepted. A credit taken by a residue issued in cycle N can be
taken again by a residue issued in cycle N + T_hit at the earliest, with
T_hit = P + 21 (57 with 36 PEs, section 4.4).

With ``hit_ready`` high, the array runs at full rate while every 16
consecutive sequences hold at least max(64, T_hit) residues: 64 for 24 to
36 PEs, which means sequences that average four residues or more, and 69 for
48. Shorter sequences are throttled by bubbles and are never lost. Earlier
folds take no credits.

5.3 Throughput measurement
--------------------------

The workload run streams four batches of exactly 1,024 residues against a
180-position model with ``hit_ready`` held high and a threshold low enough
that every sequence is a hit. Sequence lengths follow protein databases
(30 to 600 residues). The batch period is half the number of cycles between
the acceptance of the last hit of batch 2 and that of batch 4, and the run
prints ``FIGURE sustained_pct`` with the value
100 x 180 x 1,024 / (36 x batch period).

6. Resets
=========

6.1 Reset behaviour
-------------------

Each reset is asserted asynchronously and released through a two-stage
``vsa_reset_sync`` in its own domain. The core reset's release then runs
east through the tiles, one stage per tile. No port accepts a transfer while
the logic behind it is in reset. The following table gives what each reset
does alone.

===================  ===========================================================================
Reset                Effect
===================  ===========================================================================
``rst_n`` alone      Empties both batch buffers (batches in progress are discarded), fills the
                     array with bubbles, empties the hit FIFO and returns every reservation.
                     Clears MODEL_LEN, THRESHOLD, PARAM_ADDR, the STATUS flags, BATCH_COUNT,
                     HIT_COUNT and the batch number. The parameter staging register becomes
                     undefined. The parameter SRAMs keep their contents, except a position whose
                     commit meets the reset, which becomes undefined. ``res_ready`` and
                     ``hit_valid`` are low from the assertion until the whole array has left
                     reset, and ``res_ready`` stays low while MODEL_LEN is 0. A register transfer
                     in flight ends as section 6.2 gives.
``reg_rst_n`` alone  Clears the register-port handshake only. ``reg_ack`` is low. Every core
                     register, the streams and the scoring continue unchanged.
Both                 The union of the two. A register transfer in flight is not
                     acknowledged, and its effect on the core is cleared.
===================  ===========================================================================

After a core reset the next accepted word starts a new batch, and its first
present residue takes the start flag, so a source that resumes in mid-batch
gives a short batch that is scored correctly.

6.2 Register transfers met by a reset
-------------------------------------

Only the request and acknowledge levels of the crossing between the domains
are reset. The address, write-data and read-data holding registers have no
reset and change only when a new transfer starts, so neither reset can
present mixed data to the other domain. The register domain watches the core
reset through a two-stage synchronizer. While it sees the core in reset it
holds its request level low, and it raises the level again for a pending
transfer once the core has left reset. The outcome of a transfer therefore
depends on the phase in which the reset meets it. A transfer whose
acknowledge has not reached the register domain is performed after the core
reset ends, and one whose acknowledge has is completed with the data from
before the reset. A transfer met by a register reset is performed whole or
not at all. The outcome of every case at the ports is given in the VSA
Interface, section 5.3.

6.3 Minimum reset lengths
-------------------------

A reset must last long enough for every clock, pipeline and handshake that it
clears. A level that a two-stage synchronizer samples is certain to be
captured at two successive edges when it lasts three periods of the sampling
clock, whatever its phase. The minimum lengths in the following table follow
from that rule and from the register handshake.

=====================  ==================  =================================================================
Reset                  Minimum low time    Reason
=====================  ==================  =================================================================
``rst_n``              4 ``clk`` cycles    Two edges load zeros into the core's reset synchronizer, one edge
                                           lets every clock-gate latch and SRAM enable take its cleared value,
                                           and one more covers the phase of the assertion. The tile release
                                           stages clear asynchronously, one after the other, and an
                                           assertion reaches every register within two periods.
``rst_n``              3 ``reg_clk``       The register domain must see the core reset through its
                       cycles              synchronizer and lower its request level before the core's
                                           request synchronizer is released.
``reg_rst_n``          4 ``reg_clk``       Same rule as for the core, in the register domain.
                       cycles
``reg_rst_n``          5 ``clk`` cycles    An access that the core's request synchronizer has already taken
                                           is performed and acknowledged within five ``clk`` cycles, before
                                           the register domain leaves reset, which then waits for that
                                           acknowledge to fall.
=====================  ==================  =================================================================

In mode func this gives at least 60 ns for ``rst_n`` (three ``reg_clk``
cycles exceed four ``clk`` cycles) and 80 ns for ``reg_rst_n`` (four
``reg_clk`` cycles exceed five ``clk`` cycles). Both clocks must run during
a reset. Both resets may be asserted together, and either may be asserted in
any cycle of a transfer. ``res_ready`` can rise at most 16 ``clk`` cycles
after ``rst_n`` rises, which covers the two synchronizer stages, the six
tile release stages and the cycles the feeder needs before it can take a
word.

6.4 Test mode
-------------

With ``test_mode`` at 1, every asynchronous reset is taken straight from its
port (``rst_n`` or ``reg_rst_n``), bypassing the reset synchronizers and the
tile release stages. A pattern shifted through a release flip-flop therefore
never resets the next tile. The port reset, ``scan_en`` and ``test_mode``
pass through each tile as buffered feedthroughs for this purpose.

7. Modes and test
=================

The block has two modes, given in the following table. The sign-off and the
constraints use the same names.

========  ===========  =============  ===================  ==================================
Mode      ``scan_en``  ``test_mode``  Clocks               Use
========  ===========  =============  ===================  ==================================
func      0            0              117.5 MHz, 50 MHz    Normal operation
shift     1            1              25 MHz, 25 MHz       Scan load and unload
========  ===========  =============  ===================  ==================================

Scan is full, and every flip-flop is on a chain. Every clock gate is a
``vsa_clock_gate`` around sg13g2_slgcp_1 with its test enable on
``scan_en``, so every gated register shifts. Each chain keeps to one clock
domain. Chains 0 to 6 hold the ``clk`` flip-flops. Chain k enters
``u_tile_0`` straight from ``scan_in[k]``, as the RTL joins them, and runs
east through the eastbound segments of the six tiles. It turns in the east
margin, comes back west through their westbound segments and then passes a
band of the top's ``clk`` flip-flops to ``scan_out[k]``. Chain 7 holds the
``reg_clk`` flip-flops. ``scan_out`` is tied to 0 in the RTL, and the flow
stitches the chains (flow/tile/place.tcl, flow/top/place.tcl). In the
stitching of run top-r8 a tile segment holds 165 or 166 flip-flops and each
top band 457. Chain k therefore holds 12 tile segments and one band, about
2,450 flip-flops, and chain 7 holds 125. No chain ends on the first stage of
a synchronizer.

8. Clocks and constraints
=========================

8.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods and
uncertainties are given in the following table.

===========  ============  ============  =================  =================
Clock        Mode func     Mode shift    Setup uncertainty  Hold uncertainty
===========  ============  ============  =================  =================
``clk``      8.51 ns       40 ns         0.25 ns            0.05 ns
``reg_clk``  20 ns         40 ns         0.6 ns             0.05 ns
===========  ============  ============  =================  =================

Either clock may run below its func rate, at any ratio to the other. The
reset lengths of section 6.3 then apply in cycles of each clock, and the
cycle counts of section 4.4 and of the VSA Interface, section 4.1, are those
at the func rates.

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% on-chip variation. Paths between the two clocks pass
only through ``vsa_sync`` synchronizers or from holding registers that the
handshake keeps stable. Those paths are limited to one ``clk`` period of
data-path delay, which is far less than the two synchronizer cycles that
separate a write of a holding register from its use. The reset ports are
limited from the port to every register to two ``clk`` periods (17.02 ns) in
mode func, half the four ``clk`` cycles of the shortest core reset, and to
one period in mode shift, with no hold check, and their release is timed at
the synchronizers. A tile's reset inputs ``rst_n_in`` and ``rst_port_n_in``
are limited to the tile's input budget, 2.0 ns in mode func and 30% of the
period in mode shift, with no hold check, because at the tile's own level
they come from another tile or the top without a common launch edge. In the
assembled block a tile's ``rst_n_in`` comes from the previous tile's release
flip-flop, a path between two ``clk`` registers, and the flat timing of both
levels times it with neither exception. These are the only timing exceptions
of modes func and shift.

8.2 Port budgets
----------------

All ports sit on the west edge. The budgets count from the mean arrival of
the clock at the block's registers, so the insertion delay does not enter
them. Every input except ``hit_ready`` is registered before use, and every
output is driven by a flip-flop. ``hit_ready`` selects the next value of the
hit output register directly, because a held hit must be replaced in the
cycle it is accepted. The following table gives the budgets in mode func and
the time left inside the block.

=================================  ===========  ================  ===================
Interface                          Clock        Outside, in/out   Inside, after setup
                                                                  uncertainty
=================================  ===========  ================  ===================
Residue stream (``res_*``)         ``clk``      3.8 ns            4.46 ns
Hit stream (``hit_*``)             ``clk``      3.4 ns            4.86 ns
Register port (``reg_*``)          ``reg_clk``  10 ns             9.4 ns
Test (``scan_*``, ``test_*``)      both         30% of period     70% of period less
                                                                  uncertainty
=================================  ===========  ================  ===================

In mode shift every port has 30% of the 40 ns period (12 ns). The outside
minimum delay is 0 ns for every port. The outside driver is sg13g2_buf_4 and
the load on every output is 20 fF.

8.3 Tile budgets
----------------

Every tile input and output is budgeted against the tile's mean clock
arrival, as the following table gives.

=====================  ==============  ================
Tile pin               Earliest        Latest
=====================  ==============  ================
Input arrival          -0.2 ns         2.0 ns
Output change          0.0 ns          1.5 ns
=====================  ==============  ================

A tile output that changes between 0.0 and 1.5 ns after its own tile's mean
reaches the neighbour through a 10 um channel. With the tile taps within 0.1
ns of each other, it arrives between -0.1 ns and about 1.7 ns after the
neighbour's mean, inside its input budget with 0.1 ns of early margin and
about 0.3 ns of late margin. The same holds westbound. Every top-level input
of ``u_tile_0`` and the fold return that leaves it pass through one register
stage at the east end of the channel beside the tile, clocked from the tile
taps, so those paths have the same budget as the paths between tiles. Long
runs across the top region use Metal5 and Metal3 and have a full cycle.

Each clocked tile output is launched by a register near its pin. Every net
between the launching register and the pin, the register's own output net
included, must have all its pins within 300 um of the pin. At the slow
corner the 1.5 ns output budget holds about 0.05 ns of launch clock after the
mean, a clock-to-output of about 0.45 ns into a short net and a port buffer
of about 0.45 ns, which leaves about 0.5 ns for wire. In release 1.3 a
register 600 um from its pin spent 0.79 ns in its own output (178 fF) and
kept 0.014 ns of the budget with grounded fill, while an output launched
272 um from its pin kept 0.24 ns (run clean-6). The limit of 300 um keeps
about 0.2 ns for fill and for the gap between the flow's estimate and
sign-off. A register whose value also feeds logic beyond that distance
drives that logic through a branch buffer placed beside it, so that the far
loads stay off the launch net. Each scan chain ends on the flip-flop
nearest its scan output whose output net stays within half the limit of the
pin. The floorplan check holds the placed tile to these rules.

8.4 Clock tree
--------------

The core clock enters at the west edge. The top tree is a trunk through the
top region's channel into the clock lane, with taps of equal delay to the
six tile clock pins at the middle of each tile's south edge. The top's own
registers are delayed to the same latency with buffers, not delay cells,
because buffer delay tracks the trunk across corners. Trunk nets use double
width and spacing.

Below the trunk and the taps, each level's trees are sized for their loads.
A leaf buffer is a ``sg13g2_buf_4`` driving up to eight clock pins, the
library's fanout limit, and the branches and the root of each tree are
``sg13g2_buf_8``. The trees carry no dummy loads. A flip-flop that the tree
builder leaves alone in a cluster hangs directly on a branch buffer, a leaf
stage (about 0.2 ns at the slow corner) ahead of the rest, so after the tree
is built every flip-flop group more than 60 ps (tile) or 80 ps (top) ahead
of the median gets a buffer stage of its own, and a leaf more than that
behind it gets the next larger buffer. At the top, each clock gate's branch
is built on its own and arrives later than the ungated registers by the
gate and the branch. Every gated group and the ungated tree are therefore
delayed to the latest group's mean by ``sg13g2_buf_2`` stages ahead of the
gate or of the ungated tree's root. The insertion delay and skew limits are
shared out as the following table gives. Each skew figure holds at every
corner.

================================================  ===================  ===========================================
Figure                                            Limit                Share
================================================  ===================  ===========================================
Insertion delay, block-wide                       5.1 ns               about 2.3 ns of trunk and 1.5 ns in a tile
Skew over all register clock pins of both levels  0.7 ns               0.1 ns over the six tile taps, 0.3 ns inside
                                                                       a tile, 0.45 ns inside the top, top mean
                                                                       within 0.1 ns of the tiles' mean
Hold buffers                                      8% of cell area at   tile inputs about 4%, SRAM inputs about 2%
                                                  each level           of the top
================================================  ===================  ===========================================

The skew shares add up as follows. Tile registers lie within 0.05 + 0.15 =
0.2 ns of the tiles' mean, and top registers within 0.1 + 0.225 = 0.325 ns
of it on one side, so the block-wide spread is at most 0.525 ns, 0.175 ns
inside the limit. The insertion delay of 3.8 ns leaves 1.3 ns. The SRAM
clock pins are reported beside the register skew. The block-wide limits of
0.7 ns and 5.1 ns are checked on their own as well, over all register clock
pins. The top's mean is aimed 0.044 ns after the tiles' mean at the slow
corner and 0.014 ns at the fast corner on the unfilled layout, half of the
shift that grounded fill gives (section 9.8).

Release 1.2 re-derived the top's two shares from the block-wide 0.7 ns.
Until release 1.1 they were 0.2 ns inside the top and 0.2 ns between the
means. With clock gating throughout the top, each gated branch is padded to
the latest group's mean, and the spread of the groups around that mean
stays: run top-r17 measured 0.413 ns inside the top at the slow corner
(0.226 ns at fast) and 0.076 ns between the means, with 0.464 ns
block-wide, and release 1.2 (run clean-4) 0.382 ns inside the top at the
slow corner (0.261 ns at fast) and 0.025 ns between the means, with
0.382 ns block-wide. The top's share was widened to 0.45 ns and the
share between the means narrowed to 0.1 ns, so that the sum above stays
well inside the limit.

8.5 SRAM paths and hold
-----------------------

The SRAMs give read data 6.2 to 6.6 ns after their clock at the slow corner.
Every SRAM output is captured in flip-flops placed at its pins with no logic
between, which leaves about 1.1 ns of slack, the tightest path of the block.
The SRAM inputs need about 1.0 ns of hold on data and bit mask and 0.85 ns
on address at the slow corner, so every SRAM input path needs about 0.65 ns
of padding. Writes use whole words with the bit masks tied, and the four
parameter SRAMs share their address and data nets, which keeps that padding
near 2% of the top's cell area. These figures are estimates from the kit's
Liberty models of the SRAMs. The BIST inputs are tied inactive and A_DLY and
B_DLY are tied to 1.

8.6 Clock gating
----------------

A register group that holds its value in most cycles of the workload is
clocked through a ``vsa_clock_gate`` whose enable is the group's load
condition. The gate opens in exactly the cycles in which the registers took
a new value before gating, so the cycle behaviour is that of ungated
registers with a load enable. In the tile, the state registers of each PE
are gated by the slot's valid bit and the parameter registers by their load
strobe (section 3.2). The top's gates are given in the following table,
with the share of cycles in which each opens over the workload run of the
testbench (57,194 ``clk`` cycles, about 62% of them spent loading the model
through the register port).

=====================  ===========================================  ==========  =====  ====================================  ============
Unit                   Registers                                    Flip-flops  Gates  Gate enable                           Open
=====================  ===========================================  ==========  =====  ====================================  ============
``vsa_loader``         parameter words                              224         7      write of that word                    not measured
``vsa_loader``         read capture at the SRAM pins                224         4      read one cycle earlier                1.3%
``vsa_loader``         SRAM write data                              64          1      commit                                1.3%
``vsa_top``            broadcast data at the tile boundary          224         1      capture one cycle earlier             1.3%
``vsa_top``            slot registers at the tile boundary          64          1      slot valid                            not measured
``vsa_fold``           read data, one gate per bank                 128         2      read one cycle earlier                14.3%
``vsa_feeder``         residue head and next registers              98          2      head free, residue accepted           not measured
``vsa_feeder``         buffer count and SRAM write data             46          2      commit, pair write                    3.6%
``vsa_score``          hit FIFO, one gate per entry                 1,024       16     hit written to that entry             not measured
``vsa_score``          sequence state, record                       132         2      input valid, record open              7.2%
``vsa_score``          hit output data                              64          1      FIFO not empty                        below 0.1%
``vsa_score``          batch and hit totals                         64          2      batch end, hit transfer               below 0.1%
``vsa_regs``           parameters, threshold, access registers      115         1      register access performed             2.2%
``vsa_regs``           ``reg_clk`` holding and read data            73          2      transfer start, read return           5.2%
=====================  ===========================================  ==========  =====  ====================================  ============

The gates hold 2,544 of the top's 3,329 flip-flops. The remaining 733
``clk`` flip-flops sample an input or advance a pipeline in most cycles,
and 52 more are on ``reg_clk``. "Not measured" marks gates whose share of
open cycles was not counted.

The read capture in the loader and the fold relies on the SRAM's read data
changing only after a clock edge with a read, which holds for the kit's
SRAM models because the wrappers drive the read enable low during writes.
The broadcast register loads the cycle after the capture changes. In mode
shift ``scan_en`` holds every gate open (section 7).

8.7 Proof of the gating
-----------------------

The gating of release 1.2 is proved against release 1.1 unit by unit, for
the five gated units and the top's boundary stage. Each proof compares
every output and every SRAM pin of both releases in every cycle from
reset. The clock gates are modelled with their latches, and each SRAM by
an output register that changes only at a clock edge with a read enabled,
which is the property that the read captures rely on. Signal
correspondence closes each proof by induction, so it holds at any depth.
In the top's proof the tiles and the other units are black boxes with free
outputs. Scan enable is held low, and registers without a reset start at
zero in both releases. ``make formal`` runs the proofs, and run formal-g1
gives the method and results.

9. Floorplan
============

9.1 Outline
-----------

The outline is a strip of 8:1 with the companion engine to the north and the
host interface to the south. All ports sit on the west edge, the top region
is at the west end and the six tiles run east in one row. Utilization is
standard-cell area after scan insertion and placement repair, plus macro
area, over the region's area. The sizes are derived from 16,500 cells per
tile and 12,000 cells at the top, at 18 um2 per cell on average, as the
following table gives.

=====================  =====================================================  ========================
Region                 Derivation                                             Size
=====================  =====================================================  ========================
Tile                   16,500 x 18 um2 = 297,000 um2 at 58% is 512,100 um2,   600 x 855 um, 57.9%
                       over a height of 855 um
Top region             12,000 x 18 um2 = 216,000 um2 plus 1,293,600 um2 of    3,274 um wide at 53%
                       SRAM, at 53% is 2,848,400 um2, over 870 um
Channels               one west of each tile                                  6 x 10 um (20 um at most)
Clock lane             south edge of the tile row                             15 um high
East margin            turn of the fold return and the scan chains            15 um
Die                    3,274 + 6 x 600 + 60 + 15 = 6,949 um, rounded to 8:1   6,960 x 870 um
Top region, final      6,960 - 3,600 - 60 - 15                                3,285 x 870 um, 52.8%
=====================  =====================================================  ========================

9.2 Outline at RTL freeze
-------------------------

The RTL was frozen at commit e88f33d. The outline was then fixed from the
placed areas of both levels, with scan flip-flops, tie cells and placement
repair in and before the clock tree, by ``scripts/outline.py``. The placed
tile held 307,512 um2 of cells and the placed top 307,964 um2 of cells and
1,293,629 um2 of SRAM. The following table gives the derivation.

=====================  =====================================================  ========================
Region                 Derivation                                             Size
=====================  =====================================================  ========================
Tile core              307,512 um2 at 58% is 530,193 um2                      607.20 x 873.18 um
Tile                   core plus 4.80 um at each side and one row at each     616.80 x 880.74 um
                       end (233 rows of 3.78 um)
Clock lane             four rows under the tile row                           15.12 um high
Die height             880.74 + 15.12                                         895.86 um
Top region             (307,964 + 1,293,629) um2 at 53% is 3,021,872 um2,     3,373.44 x 895.86 um
                       over 895.86 um
Channels               one west of each tile                                  6 x 10.08 um
East margin            turn of the fold return and the scan chains            15.00 um
Die                    3,373.44 + 6 x (616.80 + 10.08) + 15.00                7,149.72 x 895.86 um
=====================  =====================================================  ========================

The die is 7,149.72 x 895.86 um, 6.405 mm2, at an aspect ratio of 7.98. The
two SRAM rows of 3,216.74 um leave 156.70 um of the top region's width, and
the logic channel between them is 895.86 - 2 x 219.77 = 456.32 um high.
Section 9.5 divides the 15.12 um under the tiles anew, once the top's core
is inset from the outline; the outline itself is unchanged.

9.3 SRAM placement
------------------

The SRAM sizes are taken from the kit's LEF views and listed in the
following table.

=====================================  ==================  =========  ============
Macro                                  Size                Count      Area
=====================================  ==================  =========  ============
RM_IHPSG13_1P_512x16_c2_bm_bist        236.80 x 191.34 um  2          90,619 um2
RM_IHPSG13_1P_512x64_c2_bm_bist        784.48 x 191.34 um  4          600,410 um2
RM_IHPSG13_2P_512x32_c2_bm_bist        685.49 x 219.77 um  4          602,601 um2
Total                                                      10         1,293,629 um2
=====================================  ==================  =========  ============

The top region holds two rows of SRAMs flush with the north and south edges
of its core, one row inside the outline (section 9.5).
The north row is placed R0 with its pins facing south and the south row MX
with its pins facing north. No macro is rotated. From west to east each row
holds one feeder buffer, two fold buffers and two parameter buffers, so the
224-bit broadcast has the shortest way to ``u_tile_0``. A row takes 236.80 +
2 x 685.49 + 2 x 784.48 = 3,176.74 um of macros and four gaps of 10 um
between them, 3,216.74 um in all. Both rows start at the west edge, so the
top region's 3,285 um leave a margin of 68 um between the parameter buffers
and the channel of ``u_tile_0``. The fit is checked at the first placement
and again when the outline is fixed. The rows are at most 219.77 um high,
which leaves a logic channel of 870 - 2 x 219.77 = 430 um between them. In
the fixed outline with its core inset, the channel is 888.30 - 2 x 219.77 =
448.76 um high, and the rows start at the core's west edge, 0.96 um inside
the outline, with a margin of 155.74 um.

The ports, the register block, the stream interfaces and the feeder logic
sit at the west end of the channel, the fold logic along the fold buffers
and the loader's capture registers along the parameter buffers. The west
edge carries 230 signal ports, which fit in the channel's 430 um at a pitch
of about 1.9 um on Metal3 and Metal5.

9.4 Tiles
---------

Inside a tile the PEs are vertical slices in chain order from west to east.
The broadcast and the fold return run horizontally on Metal3 and Metal5
across the tile. Each feedthrough register sits by the pin that it drives,
the broadcast registers at the east side and the fold return registers at
the west side, so the path to the next tile spans a whole tile and carries
its own hold margin. Eastbound signals enter on the west edge and leave on the east edge
at the same height and layer, so that a net between tiles crosses its
channel straight. Westbound signals run the other way at matching heights.
The tile pins are counted in the following table.

=========  =========================================================================  ======
Edge       Pins                                                                       Count
=========  =========================================================================  ======
West       reset and test 4, residues 7, scores 64, broadcast 232 and scan 7 in,      387
           fold return 66 and scan 7 out
East       reset and test 4, residues 7, scores 64, state flags 2, broadcast 232      389
           and scan 7 out, fold return 66 and scan 7 in
South      ``clk`` at the middle                                                      1
=========  =========================================================================  ======

The 855 um edge has 1,781 tracks on Metal3 alone at 0.48 um, so the pins
take about one track in four on one layer. Every tile output is driven
directly by a flip-flop, except the three test feedthroughs, which are
static in each mode. Past the east edge of ``u_tile_5`` top-level wires turn
the last PE's outputs into the fold return and the eastbound scan chains
into the westbound ones.

9.5 Core inset
--------------

Every shape of both levels lies inside the outline that the level's abstract
declares, so that the outline is the only keep-out for the chip. The tile
has a core inset by 4.80 um at each side and one row at each end (section
9.2). The top's core is inset by whole sites at the west and east (0.96 um
and 1.08 um) and by one row of 3.78 um at the south and north, so that the
Metal1 rails, the supply straps and their vias (which reach 0.63 um past a
rail's centre), and the wells and implants of the cells in the edge rows
(up to 0.39 um past a cell) all end inside the outline. The following table
gives the heights in the outline of 895.86 um.

=====================  ===============================  ========================================
Item                   Height                           Reason
=====================  ===============================  ========================================
South inset            y = 0 to 3.78 um                 one row; no rail on the outline
Clock lane             y = 3.78 to 7.56 um, one row     trunk and tap buffers, 26 cells in the
                                                        layout of release 1.0
Lane supply            y = 7.56 to 13.86 um             TopMetal2 pair of the lane (section 10)
Tile row               y = 13.86 to 894.60 um           880.74 um tiles
North clearance        y = 894.60 to 895.86 um          1.26 um, three Metal3 tracks
Top region core        y = 3.78 to 892.08 um            235 rows
=====================  ===============================  ========================================

The clock lane keeps one row. The TopMetal1 stubs that feed it from the
lane's TopMetal2 pair stop below the tiles' abstracts and reach the rails of
one row only; a second row's upper rail was fed from its west end alone.
The rows between the lane and the tiles are removed.

The tile row stands 1.26 um below the north edge, more than half of the
largest spacing of the layers that reach the tiles' edges (TopMetal1, 1.64
um). Every top-level shape ends at least 3.15 um inside the south and north
edges, the TopMetal2 supply straps excepted, which end on the west and east
edges where the chip connects them (section 10.2). Two instances may
therefore abut along their south and north edges, in either orientation.

9.6 Spare cells
---------------

Both levels carry groups of spare cells, so that a logic fix can be made in
the metal layers alone. A group holds one cell of each kind that a small fix
needs and the tie cells that hold its inputs. Every input is tied, every
output is left unconnected, and every cell is ``dont_touch`` in the
database. The following table gives the contents of a group, whose cells are
named ``spare_gNN_CELL`` with NN the group's number.

==============  ====================  ============================  ======================
Cell            Library cell          Inputs                        Tie net
==============  ====================  ============================  ======================
``nand2``       sg13g2_nand2_1        A, B                          ``spare_gNN_high``
``o21ai``       sg13g2_o21ai_1        A1, A2, B1                    ``spare_gNN_high``
``nor2``        sg13g2_nor2_1         A, B                          ``spare_gNN_low_0``
``inv``         sg13g2_inv_1          A                             ``spare_gNN_low_0``
``a21oi``       sg13g2_a21oi_1        A1, A2, B1                    ``spare_gNN_low_0``
``mux2``        sg13g2_mux2_1         A0, A1, S                     ``spare_gNN_low_1``
``flop``        sg13g2_sdfrbpq_1      RESET_B                       ``spare_gNN_high``
                                      D, SCD, SCE                   ``spare_gNN_low_1``
``tie_high``    sg13g2_tiehi          none                          drives ``spare_gNN_high``
``tie_low_0``   sg13g2_tielo          none                          drives ``spare_gNN_low_0``
``tie_low_1``   sg13g2_tielo          none                          drives ``spare_gNN_low_1``
==============  ====================  ============================  ======================

The flip-flop is the scan flip-flop that both levels are built from. A group
has 18 inputs and the library allows a fanout of 8, so each of three tie
cells drives six pins. A group takes 141.5 um2.

The groups stand at the centres of a grid, and after legalization every
spare cell lies within 30 um of its grid point, along x plus y. The tile's grid covers its core east of the
middle of the band that holds the fold return registers and port buffers
at the west side (section 9.4). No group then stands among them, and the
band's cells stay within reach. The top's grid covers the logic band west
of ``u_tile_0`` and between the SRAM rows, found from the macros'
positions, so that no group stands over an SRAM or a tile. The following table gives the grids, at about 1% of each level's
placed cells.

=========  ==============================  =======  ===============  =======  =======  ===========  =========
Level      Area                            Grid     Pitch            Groups   Cells    Share        Reach
=========  ==============================  =======  ===============  =======  =======  ===========  =========
Tile       core from x = 30.00 um,         4 x 5    145.5 x 174.6    20       200      1.0% of      200 um
           582.00 x 873.18 um                       um                                 20,074
Top        band, 3,382.56 x 448.76 um      7 x 2    483.2 x 224.4    14       140      1.0% of      400 um
           (y = 223.55 to 672.31 um)                um                                 13,464
=========  ==============================  =======  ===============  =======  =======  ===========  =========

The reach is the largest distance, measured along x plus y from a logic
cell's centre to the mean centre of a group, that each level allows. It is
set by the wire that a fix adds: a spare cell is joined to a logic cell and
back, so the wire is twice the distance. The following table gives the delay
and output slew of one spare cell driving that wire at the slow corner,
from OpenSTA with the platform's signal wire estimate of 0.173 fF/um and an
input slew of 0.3 ns.

==========  ==========  ===============  ===============  ===============  ===============
Distance    Wire load   sg13g2_inv_1     sg13g2_nand2_1   sg13g2_a21oi_1   sg13g2_mux2_1
==========  ==========  ===============  ===============  ===============  ===============
150 um      55 fF       0.43 / 0.38 ns   0.57 / 0.53 ns   0.70 / 0.74 ns   0.55 / 0.30 ns
200 um      72 fF       0.50 / 0.48 ns   0.68 / 0.68 ns   0.86 / 0.95 ns   0.61 / 0.38 ns
300 um      107 fF      0.65 / 0.68 ns   0.92 / 0.98 ns   1.17 / 1.38 ns   0.76 / 0.68 ns
400 um      141 fF      0.80 / 0.89 ns   1.15 / 1.29 ns   1.48 / 1.81 ns   0.91 / 0.90 ns
==========  ==========  ===============  ===============  ===============  ===============

The wire's own resistance on Metal2 to Metal4 adds under 0.03 ns at 200 um
and about 0.12 ns at 400 um. In the tile, whose worst setup slack is a few
tens of picoseconds, a fix at the reach costs at most 0.86 ns and a slew
under 1 ns, about a tenth of the period. The top's logic spreads along
3.4 mm, so 1% of its cells gives a coarser grid. A fix at its reach costs up
to 1.5 ns and a slew of 1.8 ns, under the library's limit of 2.51 ns, and
is meant for paths with that much slack. The grids put every logic cell of
release 1.2 within 183 um of a group in the tile and 370 um in the top.

The spare flip-flop is clocked from the level's tree of ``clk``, so that a
fix finds it clocked. In the tile its clock pin is put on ``clk`` with the
group, and the tree builder serves it as any other sink. In the top the pin
stays open until the tree is built and then joins the nearest leaf net of
``clk`` that drives fewer than 8 pins, gated or not. As sinks of the top's
tree builder, the spare flip-flops far from the top's ungated registers got
leaf buffers and pads of their own. A fix that needs the ungated clock
moves the pin to an ungated leaf. Each spare flip-flop costs one sink and
its clock power. A flip-flop
with a tied clock pin would cost nothing, but the tile's placement check
stops the flow on an unclocked register, and a fix would then also have to
reach a clock leaf. The flip-flop gets ``dont_touch`` only at the end of the
clock tree stage, because the tree builder, the leaf balance and the step
that hangs the top's spare flip-flops reconnect clock pins, and the
database refuses that on a ``dont_touch`` cell (ODB-0370).

The groups are placed after the scan chains are stitched, and the spare
flip-flop's scan enable and scan input are tied low, so it is on no chain.
The scan shift check and the floorplan check count spare flip-flops apart
and fail if one is on a chain. The placed-cell limit of 135,000 counts
cells without the spares, and the cell count reports the spares beside it.

A fix first clears ``dont_touch`` on the cells that it uses, since the
database refuses to reconnect (ODB-0370) or remove (ODB-0362) such a cell,
then moves
their inputs from the tie nets to the logic and routes incrementally. The
check ``make check-spares`` lists every spare cell with its group and place,
and fails if a group or a cell is missing or unplaced, an input is not on a
tie cell of its group, an output is connected, a cell lacks ``dont_touch``,
a cell lies over a macro, or a logic cell lies beyond the reach. It counts
as logic cells every standard cell except fill, decap, antenna diodes, tie
cells, spares and the cells that drive a clock net.

9.7 Metal fill
--------------

Both levels are filled and meet the kit's density rules on their own, so
that the chip needs no fill over the macro. Fill follows routing as a stage
of its own (``flow/fill``): metal fill on Metal1 to TopMetal2 goes into each
level's database as fill shapes, which the GDS takes on the kit's fill
datatype 22, and Activ fill goes into the GDS alone, since the database has
no Activ layer. Every fill shape stands in the design's top cell or in the
cell that holds the database's fill, inside the outline, and clear of every
cell on the device layers.

The fill shapes obey the kit's fill rules. The following table gives the
shapes and spacings.

==============  ====================  ==================  ===========================================
Layers          Shapes                Spacing to fill     Spacing to other metal
==============  ====================  ==================  ===========================================
Metal1-Metal5   squares and oblongs   0.42 um (MFil.b)    0.42 um (MFil.c), more round slow nets
                of 1 to 5 um
TopMetal1       5 to 10 um            3 um (TM1Fil.b)     3 um (TM1Fil.c)
TopMetal2       10 um squares (tile)  3 um (TM2Fil.b)     5 um from the top's straps (TM2Fil.c: 3)  
                5 to 10 um (top)
Activ           squares of 1 to 5 um  0.6 um (AFil.b)     1.1 um from a cell's extent, 1.5 um from a
                                                          macro's (AFil.c, AFil.d, AFil.i)
==============  ====================  ==================  ===========================================

Metal2 and Metal3 need fill at the rule's spacing of 0.42 um to reach the
minimum density of 35% in the tile, whose own wiring covers 10.6% and 12.7%
of them. A spacing of 1 um gave 18.8% and 21.2%. At 0.42 um everywhere,
fill added capacitance that cost the tile's worst path 0.29 ns at the slow
corner (timed with the fill grounded, section 9.8), because the emission
broadcast runs long Metal4 nets from small drivers through fill on Metal3
and Metal5. Fill therefore keeps clear of slow nets, as the following table
gives. A slow net is a data net of a path with less than 1.2 ns of setup
slack at the slow corner on the unfilled layout.

=====  =========================  ===========================================  ==========================
Level  Nets                       Beside the wire                              Over and under the wire
=====  =========================  ===========================================  ==========================
Tile   slow nets                  1.5 um on Metal5, the rule's 0.42 elsewhere  0.3 um off the footprint
                                                                               of Metal4 and Metal5 wires
Top    slow nets                  1.5 um on Metal5, the rule's 0.42 elsewhere  0.3 um off the footprint
                                                                               of Metal2 to Metal5 wires
Top    clock nets                 1.5 um on Metal2 to Metal5                   0.3 um off the footprint
                                                                               of Metal2 to Metal5 wires
=====  =========================  ===========================================  ==========================

The top keeps fill off its clock nets as well, since its port budgets count
from the clock arrival at the tiles, and fill by the clock trunk moved that
arrival 0.28 ns later than the top's own registers. Fill at the rule's
spacing beside a 2 mm leaf net on Metal3 still took the block's insertion
delay from 4.955 to 5.269 ns with the fill grounded (release 1.3), so the
top's clock nets keep 1.5 um on every signal layer. With these keep-outs
every density stays above its minimum. The tile's clocked outputs stand
within 300 um of their pins (section 8.3), and the tile flow keeps every
transition within 0.75 ns at the slow corner, since fill beside a long net
costs most behind a drive-1 cell (up to 0.31 ns on one path before the
limit).

The top's TopMetal2 straps run across the tiles, 10 um wide every 30 um,
from 11.92 um above a tile's origin. The tile fills TopMetal2 in the rows
between them, 5 um from each strap, and its abstract obstructs only those
rows, so that the top's straps and their vias reach the tile's TopMetal1
pins. The abstract gives each row as one long rectangle, whose spacing to
a 10 um strap is TopMetal2's 5 um for wide shapes over a long run: with
the lowest row 3.5 um under the first strap, the top's grid generator cut
that strap short of the tiles. The lowest row therefore starts 1.5 um
above the tile's south edge, to keep the fill rule's width of 5 um. The top fills
around the SRAMs, in the channels, the clock lane and the east margin, and
over the SRAMs on the layers that their abstracts leave free (Metal5 and
above), never over a tile.

The top's SRAM region falls short of the die-wide Activ rule of 35% with
fill cells alone (33.8% before fill), and its free area holds about
56,000 um2 of Activ fill. Every run of fill cells that no signal Metal1 or
Via1 and no supply via crosses therefore takes decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``), which carry 38% more Activ per
um of row than fill cells. Their Metal1 lies on their supply pins. They are
placed after routing, where the top routes no signal on Metal1, and the
sign-off's DRC holds them clean. Their leakage is under 0.1 mW.

9.8 Timing with fill
--------------------

Sign-off's extraction reads no fill: an extraction of a filled tile gives
the same capacitance on every net as one without (release 1.3, extraction
log and SPEF compared net by net). Sign-off's timing is therefore of the
unfilled layout. The effect of the fill is measured by the own check
``check-fill-timing`` (``scripts/fill_effect.py``). It extracts each level
with sign-off's rules twice, once as sign-off sees it and once with every
fill shape as a wire of a grounded net, and times every endpoint both ways
in both modes at the slow, typical and fast corners, with sign-off's
capacitance scaling. The top is also timed flat, with both levels' grounded
extractions, at the same three corners. On the flat extraction, unfilled
and grounded, the check also runs the clock checks of section 8.4 at the
slow and fast corners: insertion, skew over all register clock pins, the
taps, the shares of tile and top, and the top's mean against the tiles'.
Grounded fill bounds the capacitance that floating fill adds from above.
The unfilled figures must equal sign-off's within 2 ps, and the grounded
ones must meet setup, hold and every clock limit.

Grounded fill moves the tiles' register mean about 0.09 ns later against
the top's mean at the slow corner and 0.03 ns at the fast corner, since
the trunk to the tile taps gains more than the top's leaves. The top's tree
is therefore balanced to put its mean about half of that after the tiles'
mean on the unfilled layout (section 8.4), so that both layouts keep within
0.1 ns.
The flat checks read the same Liberty as sign-off, the platform's copy.

10. Power grid
==============

10.1 Straps
-----------

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power
only. A tile's grid uses Metal1 rails and vertical TopMetal1 straps, which
are its supply pins. The top uses Metal1 rails and TopMetal1 straps in the
top region, Metal5 straps over the SRAMs to reach their Metal4 supply pins,
and horizontal TopMetal2 straps from the west to the east edge. The
TopMetal2 straps are the block's supply pins and join the tiles' TopMetal1
straps through TopVia2.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. Each level may use 1.5% on each rail: 18 mV at the
typical corner's 1.20 V, at which sign-off takes the drop, or 16 mV at 1.08
V. The following table gives the straps of each level.

==========  ==============================================  ==============================
Level       Straps                                          Role
==========  ==============================================  ==============================
Tile        Metal1 rails of 0.44 um                         cell rails
Tile        TopMetal1 2.2 um, one pair every 75.6 um        supply pins of the tile
Top         Metal1 rails                                    cell rails
Top         TopMetal1 2.2 um every 75.6 um in the top       cells of the top region
            region, ending in the core
Top         Metal5 2.0 um every 20 um over the SRAMs        SRAM supply pins on Metal4
Top         TopMetal2 10.0 um, 15 VDD and 14 VSS, one       block supply pins, joined to
            every 30 um from y = 30.78 um (centres)         the tiles' TopMetal1 straps
Top         TopMetal2 2.0 um, VDD at y = 5.18 um and VSS    supply of the clock lane,
            at 9.18 um                                      through TopMetal1 stubs
==========  ==============================================  ==============================

10.2 Supply feed
----------------

TopMetal2 is the kit's top layer, so the chip cannot cross the block with a
higher one: it reaches each TopMetal2 strap only at its ends. The chip feeds
every strap, the lane pair included, at both ends, on the west and on the
east edge of the outline, for example by continuing each strap on TopMetal2
into its own vertical supply straps beside the block. Sign-off holds the
supply ideal only at those points, 1 um inside each end of each strap (32
points on VDD, 30 on VSS), and nowhere along the straps.

10.3 Strap sizing
-----------------

The width of the TopMetal2 straps follows from the drop along a strap fed
at both ends. The inputs are the workload's power at the typical corner,
77.91 mW in the sign-off run of release 1.0 (run top-r10), which is 64.9 mA
on each rail at 1.20 V, and the kit's 0.0145 ohm per square on TopMetal2.
The net with fewer straps, VSS with 14, sets the current per strap; the
lane pair is left out. A strap of width W and length L = 7,149.72 um has
R = 0.0145 L / W. Fed at both ends, a strap that carries I drops I R / 8 at
its middle when the load is spread evenly along it, and at most I R / 4
when the whole load sits at the middle. The tiles draw 43.1 of the 64.9 mA
in the east half, so the load is not even, and the bound I R / 4 is used.

=================================  ===================  ===================
Figure                             W = 4.0 um           W = 10.0 um
=================================  ===================  ===================
Current per strap, 64.9 / 14       4.64 mA              4.64 mA
Resistance of a strap              25.9 ohm             10.4 ohm
Drop, even load, both ends         15.0 mV (1.25%)      6.0 mV (0.50%)
Drop, bound, both ends             30.1 mV (2.51%)      12.0 mV (1.00%)
Drop, even load, west end only     60.1 mV (5.01%)      24.1 mV (2.00%)
Drop, bound, west end only         120 mV (10.0%)       48.1 mV (4.01%)
=================================  ===================  ===================

Below the straps, the top's grid took 1.1 mV with the straps held ideal in
release 1.0. The bound plus that must stay within 18 mV, so R <= 4 x (18 -
1.1) / 4.64 = 14.6 ohm and W >= 0.0145 x 7,149.72 / 14.6 = 7.1 um. The
straps are 10.0 um wide, at a bound of 13.1 mV (1.09%). The VDD and VSS
straps stand 20 um apart, and TopMetal2 then covers 33% of the block. The
current density is 0.46 mA per um of width against the kit's 16 mA. Fed
from the west end alone, the straps would exceed the level's share; the
chip must feed both ends (section 10.2).

The 4.0 um straps of release 1.0 passed sign-off only because it held them
ideal along their length.

10.4 Workload power
-------------------

The power target is the sign-off's figure for the testbench's workload run
(sustained scoring at 117.5 MHz, ``reg_clk`` at 50 MHz, mode func) at the
typical corner, for the top with its six tiles: at most 58.2 mW, 25% below
release 1.1. The clock trees sized by level (section 8.4) and the top's
clock gating (section 8.6) account for the saving. The following table
gives the figures by level and group.

==============================  =================  =================  ==========================
Group                           Release 1.1        Release 1.2        Source of the 1.2 figure
                                (run clean-3)      (run clean-4)
==============================  =================  =================  ==========================
Tile, clock network             4.78 mW            1.85 mW            clean-4, sign-off
Tile, sequential                2.61 mW            2.59 mW            clean-4, sign-off
Tile, combinational             1.23 mW            1.22 mW            clean-4, sign-off
Tile, total                     8.61 mW            5.66 mW            clean-4, sign-off
Six tiles                       51.67 mW           33.94 mW           clean-4, sign-off
Top, clock network              13.38 mW           5.24 mW            clean-4, sign-off
Top, sequential                 9.40 mW            4.72 mW            clean-4, sign-off
Top, combinational              0.59 mW            0.71 mW            clean-4, sign-off
Ten SRAMs                       2.57 mW            2.57 mW            clean-4, sign-off
Whole block                     77.59 mW           47.18 mW           clean-4, sign-off
==============================  =================  =================  ==========================

The SRAMs' figure is the top's macro power less the six tiles, each of
which counts with the figure of the tile's own sign-off.

The straps of section 10.3 were sized for the 77.91 mW of release 1.0 and
keep that margin.

11. Tile size
=============

``PES_PER_TILE`` may be 4, 5, 6 or 8, and the tile count stays six. The
value 7 is avoided, because 42 PEs need five folds for a 180-position model,
which gives 85.2% with the fold gap and leaves no margin against the limit.
The value is set in ``vsa_pkg`` only. The following table gives the
sustained rate for the reference workload at each value.

==============  ========  ===================  ==============  ========================
PES_PER_TILE    PEs       Folds, L = 180       Rate of peak    Cell updates per cycle
==============  ========  ===================  ==============  ========================
4               24        8                    93.2%           22.4
5               30        6                    99.4%           29.8
6               36        5                    99.4%           35.8
8               48        4                    93.2%           44.7
==============  ========  ===================  ==============  ========================

The tile area follows the cell count at first synthesis. The following
table gives the flow's synthesis of the tile at each value (slow corner,
ABC area script, commit 955399a of the RTL), with the width that the
synthesized area alone would need at 58% over a height of 855 um. Scan
flip-flops, tie cells, the clock tree and timing repair add about a fifth to
the area, which the outline at RTL freeze takes from the placed tile.

==============  ======================  ==================  ==================
PES_PER_TILE    Cells at synthesis      Area (um2)          Width at 58% (um)
==============  ======================  ==================  ==================
4               11,859                  171,959             347
5               14,732                  210,593             425
6               17,568                  250,476             505
8               23,017                  327,228             660
==============  ======================  ==================  ==================

Six PEs per tile give the count nearest the estimate of 16,500 cells, so
``PES_PER_TILE`` stays 6. The first synthesis, before the match pipeline was
rebalanced, gave 16,598 cells at this value.

12. Design decisions
====================

The following table gives the decisions that depart from the first form of
the architecture, each with its reason.

==============================================  =================================================================
Decision                                        Reason
==============================================  =================================================================
The fold return carries no residue index.       The array keeps residue order, so the count of valid returns since
                                                the fold began is the index. This saves ten flip-flops and pins per
                                                tile stage.
Absent slots are removed before the batch       Stored absent slots would overflow the buffer for a batch of 1,024
buffer.                                         present residues spread over more than 128 words.
Writes of the model, threshold and parameters   The host can tell from STATUS.busy when the next model can be
are refused while a batch is being scored.      loaded, and a write that would change a running batch has no
                                                effect and sets STATUS.refused.
The minimum fold length includes the fold       Without it a fold shorter than the return and read path reads a
buffer's read latency.                          word of the fold buffer before its new value is written.
==============================================  =================================================================
