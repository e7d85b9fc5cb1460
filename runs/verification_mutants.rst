Surviving mutants: late synchronizers and proofs
================================================

The whole sign-off runs left four mutants that no bench run caught: two
guards of the bus crossing's reset handling and tile 3's shadow enable at
the top, and the coefficient unit's reset copy in the tile. Each had been
argued unreachable from the ports. This run gave the bench a way to show a
synchronizer that resolves late, added a bench run of the crossing under
both resets, and wrote proofs for the two coefficient mutants.

Late synchronizer model
-----------------------

Ideal flops never show the extra cycle that a metastable first stage can
cost, so ``mec_sync`` holds a simulation model behind the define
``MEC_SYNC_JITTER``. With it, each change at a synchronizer's output is
shown one cycle late when the bench draws so, and the plusarg
``+sync_late`` turns the draws on in one run. The define was first set for
sign-off's whole bench, but sign-off's coverage check builds the RTL alone,
without the bench package that the model draws from, and stopped there
(found by the clean sign-off run). Sign-off's bench now runs ``crossing``
without the model, with ideal synchronizers, and the project's own bench
build (``tests/run_bench.sh``, ``make check-top-bench-late``, part of
``make check-top``) sets the define and runs it with ``+sync_late``. That
run fails when ``+sync_late`` meets a build without the model, which a
build without the define showed once (``+sync_late given, but no
synchronizer change was late``). The model has no
system task and no tool switch, which the design check forbids in RTL, and
takes its draws from the bench package. Without the define the file reads
exactly as before: its preprocessed text and Yosys's netlist of it are
identical to those of the frozen file. Synthesis and sign-off's RTL and
equivalence checks set no define. The top was not synthesized again.

The run ``crossing`` (``+test=crossing +seed=1``, with ``+sync_late`` in the
project's own build) puts a transfer
in flight when a compute or fabric reset of minimum length comes, in each
cycle of it, then issues COEF writes and reads back to back from the first
cycle after the reset. Every OKAY write must read back and every OKAY read
must return its own word. In seed 1 the run takes 1.2 s, and 1,588 of its
3,225 synchronizer changes were shown late. All twelve runs took 11.2 s at
the top and 10.0 s at the tile level in this work; the clean sign-off run's
figures are in the verification record. The existing ``resets`` runs also pass with
the model on (seeds 1 to 4).

Outcome per mutant
------------------

Each guard mutant was also written into a copy of the RTL by hand and run
with the model, outside sign-off:

========================================== =================== ===================
mutant                                     ``crossing`` seeds  ``resets`` seeds
                                           caught              caught
========================================== =================== ===================
``u_regs.armed`` stuck at one in capture   2 of 40 (21, 25)    0 of 4
``u_ahb.cleared`` inverted                 0 of 24             0 of 4
========================================== =================== ===================

In both caught runs a stale STATUS or ID read, captured after a compute
reset, acknowledged the next transfer, so a COEF write ended OKAY without
being carried out::

  error: 2123.931 ns: read of 0x500 returned 0x00000000, expected 0x000000b4

The fabric reset guard is not reachable with one lost cycle, since the
``hclk`` side stays in reset for at least 5 of the 8 minimum cycles and
the round trip takes fewer.

``make formal`` ran both proofs in 352 s with four jobs:

======================== ======================= ========= ======== ==========
proof                    variant                 engine    result   time
======================== ======================= ========= ======== ==========
``coef_reset``           pin low 8 cycles or     abc pdr   PASS     351 s
                         more
``coef_reset``           one-cycle pin reset     smtbmc z3 FAIL,    25 s
                                                           step 35
``shadow_order``         tile 3                  abc pdr   PASS     30 s
``shadow_order``         tile 0                  abc bmc3  FAIL,    13 s
                                                           step 461
======================== ======================= ========= ======== ==========

The failing variants are the expected ones: a one-cycle reset lets the
reset copy matter, and tile 0's word at key 12 is followed by those of
tiles 1 to 3.

Sign-off figures
----------------

``signoff run --only bench,mutants`` at both levels, before (the whole
sign-off runs) and after:

===================== ================= ================= =================
level, draw           before            after             survivors after
===================== ================= ================= =================
top, all              29 of 30          29 of 30          tile 3's shadow
                                                          enable
top, control          18 of 20          18 of 20          ``cleared``,
                                                          ``armed``
tile, all             29 of 30          29 of 30          ``control_reset_n_q``
tile, control         20 of 20          20 of 20          none
===================== ================= ================= =================

Both bench checks pass, 16 of 16 items at the top and 15 of 15 at the tile.
The report's lines at the top::

  PASS  mutants      2 of 2 items passed, 628 s
        note: survivor 15 (all): rtl/mec_coef_regs.sv:77: u_tile3.coefficients.write_q stuck at 1 ...
        note: survivor 101 (control): rtl/mec_ahb.sv:107: u_ahb.cleared inverted
        note: survivor 110 (control): rtl/mec_regs.sv:100: u_regs.armed stuck at 1 in 'state == IDLE && armed' ...

The draw is the same as before, so the figures do not move. The proofs and
the hand-made mutant runs are the only evidence beyond them.

What was not checked
--------------------

Sign-off's mutant runs simulate the design as Yosys reads it, flattened and
without the bench's define, so the model is absent there and the guard
mutants cannot be caught in sign-off's count. The netlist runs of the bench
also run ``crossing`` without the model, and were not run here. The RTL
built without the define passes ``crossing`` in seeds 1 to 3, as those runs
will see it. The step from the coefficient bus
to tile 3's shadow register is argued, not proved. The top was not
synthesized before and after the change.
