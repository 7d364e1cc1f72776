.. ==========================================================================
.. mutants_formal_1.rst   Proofs of two surviving mutants of the top
.. ==========================================================================

======================================================
mutants-f1: proofs of two surviving mutants of the top
======================================================

The top's mutant check (``signoff run signoff/vsa_top.toml --only
mutants``) draws 30 mutants over all modules and catches 24, against a bar
of 26. Two of the six survivors are of the kinds that the sign-off replaces
by its own analysis, an equivalent change and a read that no output uses,
but that analysis does not finish on the whole top within its limit. The
sign-off lists them as follows::

    1,all,survived,,"rtl/vsa_pe.sv:48: u_tile_2.g_pe[4].u_pe.side_sum[1] inverted in
      'sum > sum_t'(SCORE_MAX)', in the logic of u_tile_2.g_pe[4].u_pe.best_match
      (Yosys's $gt, pin A, bit 1 of 17)"
    9,all,survived,,"rtl/vsa_sram_sp512x64.sv:20: u_loader.g_bank[0].u_sram.write stuck
      at 0 in '!write', in the logic of u_loader.g_bank[3].u_sram.read_data"

Both are decided here on smaller pieces of the design by
``tests/formal/run.sh``, which builds every mutant from ``rtl/`` into
``build/formal`` and fails unless each proof passes and each check on a bad
input fails. The whole script took 14 min 37 s on two threads.

Mutant 1, side clamp
--------------------

In ``clamp(side_sum)`` of ``best_match`` the upper compare sees
``side_sum`` with bit 1 inverted. For a signed 17-bit sum, ``sum > 32767``
holds exactly when bit 16 is 0 and bit 15 is 1, so bit 1 cannot change it.

``tests/formal/pe_side_clamp.tcl`` reads ``vsa_pe`` with the slang front
end, names the one ``$gt`` cell whose pin A is ``side_sum`` (the script
stops unless exactly one matches), copies the module and inverts that pin's
bit with Yosys's ``mutate``. Every register and both clock gate cells are
then cut into ports matched by name, so the miter has no state and one SBY
step covers every input and every register value (engine smtbmc z3). Equal
next state and outputs from any equal state give equal behaviour from any
equal start. The same flow with bit 15 inverted must fail, and does::

    pe_side_clamp bit1   summary: successful proof by k-induction.   DONE (PASS, rc=0)
    pe_side_clamp bit15  summary: engine_0 (smtbmc z3) returned FAIL for basecase
                         DONE (FAIL, rc=2)

In the bit 15 counterexample ``side_q`` is 259 and ``emission_q`` is -122,
so ``side_sum`` is 137. The mutant reads it as 32905, clamps it, and
``m_next`` becomes 32767 where the original gives 137.

Mutant 9, bank 3 read enable
----------------------------

The sign-off's netlist of the mutant (``mutated.v``) shows that only bank
3's ``A_REN`` loses its inverter, so that bank reads on every access. In the
kit's behavioural model (``RM_IHPSG13_1P_core_behavioral_bm_bist``) a write
with ``A_REN`` high also loads the written word into ``A_DOUT``, while a
write with ``A_REN`` low leaves ``A_DOUT`` at the last read. The loader
captures ``A_DOUT`` every cycle, so the mutant changes ``par_data[223:192]``
from the cycle after a commit writes bank 3 until bank 3 is next read. A
load can only see that if a broadcast presents a position without reading
first (a base at or past the model length) or if a commit overlaps a
broadcast. The proof has three parts.

The loader part, ``tests/formal/loader_read.sby`` task ``proof``, runs
``vsa_loader`` against a copy made by ``tests/formal/mutate_loader.py``, in
which bank 3's wrapper holds the input of ``!write`` at 0. Both copies share
their inputs. Each macro is replaced by
``tests/formal/sram_512x64_model.sv``, which keeps the kit model's output
register and takes the addressed word from an input common to both copies.
That sharing is sound because the miter proves that both copies drive the
same enable, write, address, data and mask pins in every cycle. The clock
gates keep their latches (``multiclock on``), both copies start from zeros
as in the sign-off's proof, and reset and scan enable may change at any
time. The environment must keep three rules:

- A broadcast never starts while ``writing`` is high.
- A broadcast starts at a base below ``model_len``.
- No parameter write comes within 40 cycles after a broadcast start (36
  reads and the three capture stages).

Under these rules ``writing``, ``par_load``, ``par_index`` and
``par_active`` are always equal and ``par_data`` is equal whenever
``par_load`` is high, inactive positions included. The proof used abc ``scorr``
then ``pdr``, with aigsmt z3. Task ``reach`` covers a cycle in which the two
``A_DOUT`` differ and a later load of an active position, so the rules are
not vacuous. Task ``open_base`` drops the second rule and must fail. Its
counterexample writes word 6, commits bank 3, then starts a broadcast at
base 192 with a model length of 128, and the load that follows carries the
written word in the mutant only::

    loader_read proof      engine_0: Property proved.  Time =   111.20 sec
    loader_read reach      reached cover statement ... loader_miter.sv:185.5-185.21 step 13
                           reached cover statement ... loader_miter.sv:186.5-186.58 step 17
    loader_read open_base  failed assertion loader_miter._witness_.check_870
                           at loader_miter.sv:164.5-164.65 step 17

At the top, ``boundary_par_data`` and ``boundary_par_load`` register
``par_data`` and ``par_load`` in the same cycle, and nothing else reads
``par_data``. The first tile therefore sees other data only while
``par_load_in`` is low. This step was read from ``rtl/vsa_top.sv``, not
proved.

The tile part, ``tests/formal/tile_par.sby``, runs two whole ``vsa_tile``
copies with their six elements. One copy gets free other data whenever
``par_load_in`` is low, with ``scan_en_in`` low, and every tile output must
be equal in every cycle. ``scorr`` merges every register pair and ``pdr``
closes at once. With equal outputs the next tile sees equal inputs, so the
row is unchanged. Task ``scan_on`` raises scan enable, which opens the
broadcast register's clock gate, and fails at step 3::

    tile_par proof    engine_0: Property proved.  Time =     0.02 sec   DONE (PASS, rc=0)
    tile_par scan_on  failed assertion tile_par_miter._witness_.check_3630
                      at tile_par_miter.sv:178.5-178.35 step 3

Results
-------

The survivors and their proofs are listed below, with elapsed time from the
run of ``tests/formal/run.sh``.

========  ====================================  ===========================  ============  ========
Mutant    Proof                                 Engine                       Result        Time
========  ====================================  ===========================  ============  ========
1         element miter, bit 1                  smtbmc z3                    PASS          2 s
1         element miter, bit 15 (bad input)     smtbmc z3                    FAIL, cex     1 s
9         loader, par_data under loads          abc scorr, pdr, aigsmt z3    PASS          121 s
9         loader, cover of the difference       smtbmc z3                    reached       579 s
9         loader, base rule dropped (bad)       abc pdr, aigsmt z3           FAIL, cex     431 s
9         tile, all outputs                     abc scorr, pdr, aigsmt z3    PASS          173 s
9         tile, scan enable high (bad input)    abc pdr, aigsmt z3           FAIL, cex     44 s
========  ====================================  ===========================  ============  ========

Open
----

The three loader rules are not proved at the top. They rest on the RTL:
``broadcast_start`` is registered from ``start_batch``, which needs
``!loader_writing``, or from ``next_fold``, which needs the issue state
``ISSUE_RUN``. ``vsa_regs`` refuses parameter and model length writes while
busy, and busy holds from a broadcast start through the gap and at least
``FOLD_MIN`` slots, 48 cycles in all. A batch broadcast starts at base 0
only after a buffer filled, which needs ``model_len`` above 0, and a fold
broadcast starts at ``fold_base + NUM_PES`` only below ``model_len``.

With scan enable high the tile's broadcast register and the elements'
parameter gates clock every cycle, so the mutant's data does reach the
elements (task ``scan_on``). The sign-off holds ``scan_en`` at 0 outside
the netlist and sets aside what shows only then.

The loader and tile proofs start from zeros. The element proof holds from
any equal state. The SRAM model leaves out the array and the macro's timing.

These proofs leave the sign-off's verdicts as they were. Mutants 1 and 9
still count as survivors there, and the top's mutant check passes only when
the benches catch two more of the others (15, 26, 28 and 29) or the
sign-off decides these two itself.

A monitor of the three rules was tried in the testbench, as a checker bound
into ``vsa_loader``. It failed once on each forced violation (a start while
writing, a start at base ``model_len``, a parameter write 40 cycles after a
start) and passed every bench run. It did not land, because the sign-off's
``design`` check refuses a bench that reaches inside the design
(``bench/inside``), and the flattened netlists of the mutant and gate runs
have no ``u_loader`` scope. In those scratch runs the closest approach to
each rule was a start 2 cycles after ``writing`` fell, a start at base
``model_len - 1``, and a parameter write 80 cycles after a start. The rules
could be checked as assertions in the RTL, which is frozen.
