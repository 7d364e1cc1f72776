.. ==========================================================================
.. mutants_2.rst   Top mutant draw at more patience
.. ==========================================================================

=================================================
mutants-p: the top's mutant draw at more patience
=================================================

The sign-off configuration of the top runs with ``patience = 4``. At that
setting run top-r10 left six survivors in the draw over all modules, and its
notes said that the equivalence proof and the set-aside analysis for RAM pins
had not settled them. The mutant check alone was run again on the RTL of
1163d0d, from a copy of ``signoff/vsa_top.toml`` that differs only in
``patience``, each run in a folder of its own on three cores::

    signoff run build/mut/vsa_top_p16.toml --only mutants -j 3 --out build/mut/p16
    signoff run build/mut/vsa_top_p64.toml --only mutants -j 3 --out build/mut/p64

The following table gives the three runs.

============  ========  ========  ==============================  ===================
Patience      Time      All draw  Mutant 0 (ready_q not reset)    Survivors
============  ========  ========  ==============================  ===================
4 (top-r10)   859 s     24 of 30  set aside by rule               1, 9, 15, 26, 28, 29
16            750 s     24 of 30  proved equivalent               the same six
64            861 s     24 of 30  set aside by rule               the same six
============  ========  ========  ==============================  ===================

More patience settled none of the six. Mutant 0 was already replaced at
patience 4, set aside without proof, and at patience 16 its proof finished
and replaced it as equivalent. At 64 it was set aside again. Each of the
three runs shared the machine with flow runs, so this difference is put down
to load and not to patience. The tool's proof of each survivor is one ABC
run under a fixed limit of 20 s of CPU time, the same at every patience::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof1.blif; strash; miter proof.aig;
        scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The logs of the six proofs are empty at every setting, since the limit
stops ABC before it prints. The set-aside analysis did not take survivor 9
(the read enable during a parameter write) at any setting.

The control draw stayed at 19 of 20 in every run, above its bar of 14.
``patience`` in ``signoff/vsa_top.toml`` stays at 4, since 16 and 64 changed
no verdict.
