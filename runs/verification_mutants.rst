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
must return its own word. With the model aimed at the ``armed`` case
(below), the run in seed 1 took 3.6 s of the twelve runs' 20.1 s
(``make check-top-bench-late`` at commit ``8ea1dd8``), and 1,587 of its
3,245 synchronizer changes were shown late. The clean sign-off run's
figures are in the verification record. The existing ``resets`` runs also pass with
the model on (seeds 1 to 4).

Outcome per mutant
------------------

Each guard mutant was also written into a copy of the RTL by hand and run
with the model, outside sign-off. The first column is from the random draws
alone, the second from the bench in which ``crossing`` aims the late changes
at the stale read (below):

================================ ============== ============== ==========
mutant                           ``crossing``,  ``crossing``,  ``resets``
                                 random draws   aimed          seeds 1-4
================================ ============== ============== ==========
``u_regs.armed`` stuck at one    2 of 40        40 of 40       0 of 4
in capture                       (21, 25)       (1 to 40)
``u_ahb.cleared`` inverted       0 of 24        0 of 24        0 of 4
================================ ============== ============== ==========

The ``armed`` mutant shows when a compute reset cuts an ID or STATUS read:
the register unit leaves reset with the read's request still high, answers
it at once, and the acknowledge completes the next transfer, so a COEF
write ends OKAY without being carried out. With random draws this needs the
``hclk`` phase and five draws to line up, which happened in 2 of 40 seeds.
With ``+sync_late``, the 12 rounds of ``crossing`` whose compute reset cuts
an ID or STATUS read now start the read two ``hclk`` cycles late, assert the
reset at the first ``clk`` edge E that puts the first ``hclk`` rise after
E + 4 (where the reset reaches the register unit) 6 to 6.5 ``clk`` periods
after E, and plan four outcomes:
the ``hclk`` side sees the reset on time, the request's fall reaches ``clk``
late, the end of the reset is seen on time and the stale acknowledge late.
The acknowledge then arrives at the edge that launches the first transfer
after the reset. In seed 1 the copy gave five such errors, the first of
them::

  error: 3862.569 ns: read of 0x400 returned 0x00000000, expected 0x00000138

The unchanged RTL passes the aimed run in seeds 1 to 40. In seed 1 it
compares 20,891 output cycles instead of 20,747, and 1,587 of its 3,245
synchronizer changes are late. It took 2.9 to 4.5 s on this host with
other work running (load average 3 to 9), against 3.1 to 3.8 s before the
change. The aimed rounds no longer sweep the reset over the cycles of the
read, while the same rounds without the model, as sign-off's bench runs
them, still do.

The ``cleared`` mutant is not the guard turned around. Sign-off inverts the
register's output wherever it is read, its own hold path included, so the
flag toggles on every ``hclk`` cycle while the ``clk`` side is seen running,
and every second transfer launches one cycle later. ID and STATUS reads
that took 7 or 8 ``hclk`` cycles in ``regs`` and ``crossing`` (seed 1, no
model) took up to 9 with the change, and the transfers of the fabric reset
rounds up to 10 instead of 8. The outputs therefore differ after a reset of
minimum length, and with no second reset at all, but only in the number of
wait states, which the interface leaves open. No bench check was written,
since none can fail this copy without a stated bound on the wait states.

The guard itself is covered by the proof ``fabric_guard``. It takes
``mec_ahb``, a copy whose launch no longer waits for ``cleared``, and the
``clk`` side's synchronizer of the fabric reset. The copy reads the first
one's synchronizers, so that both resolve every change alike, and each of
the five synchronizers runs the bench's late-change model with the draw
left free at every change. Either clock may move at a step, every ``hclk``
period holds two or three ``clk`` rises, and the two never rise together (a
sample taken in the same instant is a late change). The pin may fall at any
step and is counted by the ``hclk`` rises that sample it, after a power-on
reset of 8. The rest of the ``clk`` side (acknowledge, compute reset and
response) is left free. All outputs are compared in every step after the
first reset, the payload while the request is high. The proof is of the
guard removed, not of sign-off's toggling flag.

``make formal`` ran the first two proofs in 352 s with four jobs. The run
with ``fabric_guard`` added took 539 s with four jobs and other work on the
host, and gave the same results for the others (``coef_reset`` 538 s and
29 s, ``shadow_order`` 37 s and 16 s):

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
``fabric_guard``         pin low 8 cycles or     abc pdr   PASS     7 s
                         more, high 3 or more
                         between resets
``fabric_guard``         7-cycle reset           abc bmc3  FAIL,    328 s
                                                           step 77
``fabric_guard``         reset 2 cycles after    abc bmc3  FAIL,    13 s
                         the last release                  step 49
======================== ======================= ========= ======== ==========

The failing variants are the expected ones: a one-cycle reset lets the
reset copy matter, and tile 0's word at key 12 is followed by those of
tiles 1 to 3. In the 7-cycle trace the pin's synchronizer and the ``hclk``
synchronizer of ``fabric_seen`` both show their change late, and
``seen_sync`` is still high at the release, so the 8-cycle minimum has no
cycle of margin. The reset 2 cycles after a
release finds the pin's synchronizer still showing the last reset, so the
slave is reset for one cycle and runs for two more before the new reset
takes hold, and the ``clk`` side has not seen it. The guard then holds back
the launch of a transfer taken in those cycles. The specification states no
gap between fabric resets, so the guard also acts there.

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
