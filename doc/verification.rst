MEC verification record
=======================

``mec_top`` is tested at its ports by the self-checking testbench
``mec_tb``, which was written from the specification and the interface
document (*MEC interface*). In every cycle after a reset it compares all
eight ``ddc_valid`` bits and all 448 ``ddc_data`` bits with the expected
outputs, so an invalid cycle must also give zero data. It checks every bus
response and every read value against its own model of the registers. The
seven generated cases in ``tests/cases`` carry expected outputs that the
reference model computed. The latency, register, reset and crossing runs
drive random traffic and predict the outputs with the testbench's own model
of the specification. A run passes when its last line is ``BENCH PASS``.
The tile has no testbench of its own and is tested in place, in all eight
copies.

Runs of record
--------------

The figures below come from the clean sign-off run (run record *Clean
sign-off run*), which rebuilt both levels from a clean checkout of commit
``2c7e806`` with ``make signoff`` on 2026-12-25 between 07:33 and 08:29
UTC. Within it, sign-off (version 1.6d) ran all its checks at each level,
and the project's own checks followed each level::

    signoff run signoff/mec_tile.toml -j 4 --record
    make -k check-tile
    signoff run signoff/mec_top.toml -j 4 --record
    make -k check-top

Both sign-off runs ended ``SIGNOFF PASS``, with 27 checks passed for the
tile and 29 for the top. ``make check-top`` includes the scan shift check,
the four-state reset run and the project's own bench build
(``make check-top-bench-late``). The only figures from elsewhere are those
of the reference model's tests (*Reference model*) and of the testbench
copies named under *Latency*.

The RTL of commit ``2c7e806`` is that of the RTL freeze (``de741d4``) with
the synchronizer's simulation model added behind the define
``MEC_SYNC_JITTER`` (*Surviving mutants: late synchronizers and proofs*).
Sign-off's bench is built without the define, so its ``crossing`` run
(``+test=crossing +seed=1``) sees ideal synchronizers. The project's own
bench build sets the define and runs all twelve runs again, ``crossing``
with ``+sync_late``, which turns the late changes on. The cases are those
of the RTL freeze. The logs are in ``build/signoff/mec_top``,
``build/signoff/mec_tile`` and ``build/checks`` of that checkout. To
refresh this record after a rebuild, take the same logs from the next
``make signoff`` and replace the figures in the tables.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - stimulus and checks
     - review findings
   * - ``workload``
     - 12 blocks with every channel valid in every cycle, nine updates and
       a load. It measures the throughput and gives the activity for power.
     -
   * - ``adapt``
     - adaptation periods of 1 to 4 blocks with shifts of 5 to 9, and one
       period abandoned
     -
   * - ``gaps``
     - random gaps in each channel's valid, with an update every two blocks
     -
   * - ``saturate``
     - coefficients loaded at both rails, then one period at shift 0 that
       drives the updated coefficients and the outputs to both rails
     -
   * - ``quiet``
     - a quiet channel, a low-level channel and six channels of kickback
       traffic, three of them with a memory term, over twelve updates
     - R1, D1, D2
   * - ``load``
     - coefficient writes through the busy window, a load refused while
       ADAPT is set, and a new set loaded
     - R6, D3
   * - ``snapshot``
     - snapshot reads before the first update, across updates and under
       freeze, and the latched high half
     - R2, R5, D5
   * - ``latency``, seed 1
     - one marker on each channel and phase, then random traffic with gaps
       before and after a loaded coefficient set
     -
   * - ``regs``, seed 1
     - reset values, reads and writes, each kind of bus error, IDLE and BUSY
       transfers, pipelined transfers, waits while busy, loads, periods
       with freeze and an abandoned period
     - R2, D3
   * - ``resets``, seeds 1 and 2
     - the reset sequences given under *Resets*
     - R2, R3, R4, D4, P1
   * - ``crossing``, seed 1
     - A transfer is in flight when a compute reset comes in each of its
       first 24 ``clk`` cycles, or a fabric reset in each of its first 14
       ``hclk`` cycles, both at their minimum length. COEF writes and reads
       then follow back to back from the first cycle after the reset until
       eight end OKAY. Every OKAY write must read back, every OKAY read must
       return its own word, and a write cut by a fabric reset must leave the
       old or the new word. In the project's own bench build,
       ``+sync_late`` has the synchronizer model show changes a cycle late
       at random.
     - R4, D4, surviving mutant ``u_regs.armed`` (partly)

Each run prints the output cycles that it compared, those that
mismatched and its bus transfers, then the cycles, samples and valid
samples that it compared, and the synchronizer changes that it saw with
those shown late::

    3074 output cycles compared, 0 mismatched, 13 bus transfers
    compared 3074 cycles, 98368 samples, 98304 valid samples
    0 synchronizer changes, 0 of them late

A compared cycle holds 32 samples (eight channels, four phases), valid or
not. A sample counts as valid when the expected output has its channel's
valid bit set. Cycles during and just after a compute reset, in which the
outputs are only checked to be idle, are not counted. A case of n lines
gives n + 2 compared cycles, because the two cycles after its last output
are compared as idle. For the cases, the valid samples equal those counted
from the valid bits of each case's stimulus.

The first twelve rows are sign-off's bench runs. The last row is the
``crossing`` run of the project's own build with ``+sync_late``.

============================ ====== ======== ========= ========= ========== =========
run                          result cycles   samples   valid     mismatched bus
                                    compared compared  samples   cycles     transfers
============================ ====== ======== ========= ========= ========== =========
workload                     pass   3,074    98,368    98,304    0          13
adapt                        pass   4,610    147,520   147,456   0          40
gaps                         pass   2,562    81,984    53,632    0          22
saturate                     pass   3,586    114,752   114,688   0          50
quiet                        pass   5,634    180,288   180,224   0          46
load                         pass   5,634    180,288   180,224   0          53
snapshot                     pass   4,866    155,712   155,648   0          52
latency, seed 1              pass   4,625    148,000   106,764   0          129
regs, seed 1                 pass   26,816   858,112   751,828   0          1,029
resets, seed 1               pass   21,797   697,504   417,900   0          592
resets, seed 2               pass   22,002   704,064   441,492   0          598
crossing, seed 1             pass   19,830   634,560   462,576   0          782
crossing, seed 1, late sync  pass   20,747   663,904   484,808   0          786
============================ ====== ======== ========= ========= ========== =========

Every output bit of every compared cycle matched in all thirteen runs.
Sign-off's runs printed the same figures at both levels. Its build holds
no synchronizer model, so every run there printed no synchronizer change.
The project's own build printed the same figures as sign-off for the other
eleven runs, and showed none of their synchronizer changes late. In its
``crossing`` run 1,588 of the 3,225 synchronizer changes were shown late.
Sign-off counts 7.3 s of RTL simulation for the twelve runs at the top and
9.4 s at the tile level. The project's own build took 16.2 s for its
twelve runs.

Latency
-------

The latency from the ``adc_`` ports to the ``ddc_`` ports must be eight
cycles on every channel and phase. The latency run puts a marker on one
lane at a time, four cycles apart, with every channel valid and all other
samples zero. It records the first edge at which each lane of ``ddc_data``
is not zero and prints a line with the lane's latency, which is that edge
less the edge at which the marker was taken at the ``adc_`` port. It fails
with the lane's channel, phase and edges unless the latency is exactly
eight and the value is four times the marker. When all 32 lanes pass it
closes with a summary line::

    latency channel 3 phase 2: 8 cycles
    latency 8 cycles on every channel and phase

The 32 printed lines of sign-off's latency run, the same at both levels,
give this table in cycles:

======= ======= ======= ======= =======
channel phase 0 phase 1 phase 2 phase 3
======= ======= ======= ======= =======
0       8       8       8       8
1       8       8       8       8
2       8       8       8       8
3       8       8       8       8
4       8       8       8       8
5       8       8       8       8
6       8       8       8       8
7       8       8       8       8
======= ======= ======= ======= =======

Outside the runs of record, a copy of the testbench that drove the marker
of channel 3 phase 2 one edge late printed 9 cycles for that lane and failed on it, and a copy that asked
9 cycles of that lane failed on the measured 8. Neither copy was kept.
Every other run places each expected output exactly eight edges after its
input, so a different latency on any lane would also show there as a
mismatch.

Throughput
----------

The workload run counts the valid channels of every output cycle from the
first valid output to the last, and prints the sample rate::

    FIGURE gsps 32.000

This is the 32 GS/s of the specification (four samples per cycle on each
of eight channels at 1.0 GHz). Sign-off takes it as its figure
``bench_gsps`` (32), and every gate-level run of the workload printed the
same line.

Resets
------

Both ``resets`` runs drive random ADC traffic throughout and compare every
output cycle, so ``ddc_valid`` must be low and ``ddc_data`` zero from
eight edges after a compute reset is asserted until the first output after
S. Every reset in the sequences below is held for exactly its minimum
length (8 ``clk`` or 8 ``hclk`` cycles), except the long compute reset.
``hclk`` is moved to a new random phase against ``clk`` before every step
of the first seven sequences. The two seeds take
alternate steps of each sweep, so together they take every step. The
testbench prints no line for a step, and the counts below are those of its
schedule.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - sequence
     - reset
     - steps, seed 1 + 2
     - checked
   * - reset asserted in each ``hclk`` cycle 0 to 13 of a transfer
     - ``ahb_hresetn``
     - 7 + 7
     - The cut transfer never ends with ERROR, a write lands whole or not
       at all, and a read leaves the word unchanged. A read or write of
       another word in the first cycle after the reset is taken then and
       ends OKAY.
   * - reset while a write waits behind a load
     - ``ahb_hresetn``
     - 2 + 2
     - The write is cut off and never carried out.
   * - reset at 25 points 0.8 ``clk`` cycles apart across a coefficient
       write
     - ``rst_n``
     - 12 + 13
     - The write ends OKAY or ERROR within 12 ``hclk`` cycles of the end of
       the reset. An access in
       the first ``hclk`` cycle after R is taken then, and ends with ERROR
       or after the zero sweep. BUSY is set during the sweep, and the
       registers read their reset values.
   * - reset at the same points across an ``ID`` read
     - ``rst_n``
     - 12 + 13
     - The read ends OKAY with the ``ID`` value, or ERROR.
   * - a second reset while a write waits for the zero sweep
     - ``rst_n``, twice
     - 5 + 5
     - The write ends with ERROR and is never carried out.
   * - reset held for 60 cycles with three accesses during it
     - ``rst_n``
     - 1 + 1
     - Each access ends with ERROR before the reset ends, and none has an
       effect.
   * - both resets, either one first
     - both
     - 4 + 4
     - An access in the first cycle after both is taken then. It ends
       with ERROR, or a ``CONFIG`` write lands, or a read returns zero.
   * - reset with every coefficient at half scale or more
     - ``rst_n``
     - 1 + 1
     - The first samples after the reset are corrected against a history
       of zeros.
   * - reset in the middle of an adaptation period
     - ``rst_n``
     - 1 + 1
     - The snapshot and ``SNAP_COUNT`` read zero, and the first period
       after it sums only new samples.

Both runs passed with no error. The testbench applies every reset from the
state that the traffic left, and the gate-level runs below repeat both runs
from random start states.

Gate-level simulation
---------------------

Sign-off ran its twelve runs on the synthesized netlist and on the
netlist of the final layout, each from three random start states and from
all ones, which gives 96 simulations at each level. Cells are simulated from their Liberty functions without delays, and
``scan_en`` and the scan inputs are held at zero. In the top's simulations
the top's own logic is the netlist and the tiles are RTL. In the tile's simulations every copy of the
tile is the tile's netlist and the rest of the block is RTL.

===== ============ =========== ======
level netlist      simulations result
===== ============ =========== ======
top   synthesized  48          pass
top   final layout 48          pass
tile  synthesized  48          pass
tile  final layout 48          pass
===== ============ =========== ======

Every simulation printed the compared cycles, samples and valid samples
of its RTL run with none mismatched, the workload printed 32.000 GS/s and
the latency run printed 8 cycles for each of the 32 lanes and its summary
line. The netlists hold no synchronizer model, so ``crossing`` ran there
with ideal synchronizers.

Coverage and mutants
--------------------

Coverage counts sign-off's twelve runs together, ``crossing`` without the
synchronizer model. Points in constant functions or in code that ``TAPS``
switches off are not counted (20 at the top, 17 in the tile).

===== ================== ================== =====
level lines              branches           limit
===== ================== ================== =====
top   99.4% (702 of 706) 99.0% (196 of 198) 90%
tile  100% (198 of 198)  100% (48 of 48)    90%
===== ================== ================== =====

The four lines and two branches not reached at the top are the default arm
of the state machine on the ``clk`` side of the bus crossing, which no
legal state reaches, and the guard of the assertion that a snapshot read
and a snapshot write never meet on one edge. No run enabled a snapshot
read and a snapshot write on the same edge, so the assertion itself was
never evaluated.

Sign-off's mutant check simulates the RTL without the synchronizer model.
A mutant proved equivalent, or set aside because it changes only an SRAM's
idle pins, unused reads or scan mode, is replaced by another.

===== ============ ============ ================== =====================
level group        caught       limit              replaced
===== ============ ============ ================== =====================
top   all          29 of 30     85%                2 proved, 2 set aside
top   control      18 of 20     70%                1 proved
tile  all          29 of 30     85%                2 proved
tile  control      20 of 20     70%                1 proved
===== ============ ============ ================== =====================

No bench run catches the four survivors. The design review (*Design
review*) gives the reason why each one cannot change the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - level
     - mutant
     - change
     - reason in the design review
   * - top
     - 15
     - ``u_tile3.coefficients.write_q`` stuck at 1 in the shadow enable of
       phase 3, tap 1
     - Tile 3's own word, which the sweep order sends last in its group,
       overwrites the shadow register.
   * - top
     - 101
     - ``u_ahb.cleared`` inverted (the fabric side's wait for the compute
       side to see its reset)
     - It changes no result at the minimum reset lengths and clock rates.
       The guard serves a synchronizer that loses a cycle, which ideal
       flops cannot show.
   * - top
     - 110
     - ``u_regs.armed`` stuck at 1 (the compute side's wait for the
       request to fall)
     - as for mutant 101
   * - tile
     - 17
     - ``coefficients.control_reset_n_q`` stuck at 1
     - The top holds the strobes that it clears low over the same edges
       but the tile's second reset edge, where the tile ignores them. A
       proof of the coefficient unit with a reset of at least 8 cycles
       shows no difference.

Scan shift
----------

The scan check traces every chain from ``scan_in`` to ``scan_out`` in the
netlist of the final layout, the top's with the tile's netlist in each
copy, and compares it with the flow's chain report, which for the top is
written again when the chains are taken by clock leaf after the tree. It
then shifts a pattern through all chains at once in a four-state
simulation with ``scan_en`` high, both clocks at 100 MHz and no cell
delays. Each chain must return its
pattern, which carries the chain's number, after exactly as many cycles as
it has flops and with the inversion of its stages. All 41 chains of the
top and the 4 chains of the tile alone passed.

========= ================= ======== ============================== ======
chains    place             clock    flops                          result
========= ================= ======== ============================== ======
0 to 31   chain 4c + k is   ``clk``  805, 805, 805 and 803 in each  pass
          chain k of tile c          tile
32 to 38  top               ``clk``  932                            pass
39        top               ``clk``  930                            pass
40        top, AHB slave    ``hclk`` 85                             pass
========= ================= ======== ============================== ======

Four-state reset run
--------------------

The four-state check simulates the RTL of ``mec_top`` with both resets at
their minimum length from time zero, ``rst_n`` released at a random point
of the cycle, ``hclk`` at a random phase and known samples on every channel
from S. Every output (``ddc_valid``, ``ddc_data``, ``ahb_hreadyout``,
``ahb_hresp``, ``ahb_hrdata`` and ``scan_out``) must be known in every
cycle for 600 cycles from S.

==== ========== ========================== == == ======
seed hclk phase ``rst_n`` released after   R  S  result
                edge 7
==== ========== ========================== == == ======
1    6 ps       233 ps                     8  13 pass
2    191 ps     732 ps                     8  13 pass
3    1275 ps    614 ps                     8  13 pass
==== ========== ========================== == == ======

An unknown clock gate enable still loads a known reset value in this
simulation, so the run cannot show gated flops left unreset (review R3).
The review names the gate-level runs from random start states as the
test of that case.

Reference model
---------------

The model's tests are not part of ``make signoff`` and did not run in the
clean sign-off run. They last ran on 2026-12-25 at commit ``79b378c``
(``python3 -m pytest tests/test_model.py``), where all 45 passed. The
model and the cases have not changed since. Among the tests, the
generated cases are built again from the model and compared with the files
in ``tests/cases``, so the expected outputs above are those of the current
model.

Release 1.1
-----------

Release 1.1 adds the register ``HOLD`` (interface, *Registers*). Its bench
is 1.0's with the patch ``eco/eco1/bench.patch``, its generator and model
tests carry ``eco/eco1/cases.patch``, and both run in the patched copy
``build/mec_top_eco1/src``, where make writes the cases afresh. The bench
keeps 1.0's twelve runs, and the new cases are folded into them:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - added for 1.1
   * - ``adapt``
     - 20 blocks (was 18). Channels 2 and 5 are held over the updates in
       blocks 8, 9, 10 and 14 and stepped in block 19. Their ``COEF`` words
       read back unchanged while the other channels step, and channel 5's
       snapshot words and ``HOLD`` are read back.
   * - ``gaps``
     - 19 blocks (was 10). An eight-block period starts at boundary 9, and
       ``HOLD[3]`` is set and cleared in block 12, its block 3, so that
       update leaves channel 3 alone and the next period steps it
       (finding E1).
   * - ``load``
     - A ``HOLD`` write in each of nine sweep blocks, at block cycles 64 to
       196, some of which wait for the commit. Every channel held over a
       load, and a ``HOLD`` write during the load waits for its commit.
   * - ``snapshot``
     - The unmapped read moves from 0x018 to 0x020.
   * - ``regs``
     - ``HOLD``'s reset value, writes of 0xFFFF_FFFF, 0x5A5A_A5C3 and
       0xFFFF_FF00 that read back 0xFF, 0xC3 and 0, a load with ``HOLD`` at
       0xFF and a ``HOLD`` write during it, the two-block periods with
       ``HOLD`` at 0x66 (channels 1, 2, 5 and 6 unchanged), and a ``HOLD``
       write during an update sweep that waits for the commit.
   * - ``resets``
     - Five ``HOLD`` writes each cut by a fabric reset in one of its
       ``hclk`` cycles (1, 4, 7, 10, 13 for seed 1, 0, 3, 6, 9, 12 for
       seed 2), after which ``HOLD`` reads the old or the new value; a
       ``HOLD`` write cut by a compute reset, after which it reads 0; the
       mid-period reset starts with ``HOLD`` at 0x24 and reads 0 after it.

The checks changed against 1.0 are these: ``ID`` reads 0x4D45_0401 in every
run that reads it; in ``regs`` 0x020 stands for 0x018 among the unmapped
addresses and in the pipelined unmapped read; ``regs`` reads seven reset
values, ``HOLD`` among them. The case generator records which channels each
update holds, so a case cannot drift from the model. ``gaps`` has new
random stimulus, since its length changed.

That 1.1 behaves as 1.0 with ``HOLD`` at zero rests on 1.0's own twelve
runs, with only ``ID`` and the accesses to 0x018 expected otherwise
(``eco/eco1/compat/tb.patch``: ``ID``'s low byte, 0x018 out of the unmapped
list, 0x01C in the pipelined check, and the response at 0x018 in 1.0's
cases not judged). In the clean sign-off run of commit ``1f72cfc`` (run
record *Release 1.1*) they passed on 1.1's RTL and
on its synthesized and final netlists (``signoff run
signoff/mec_top_eco1.toml -D description=design_compat --only
bench,gatesim``: bench 16 of 16, gatesim 24 of 24).

1.1's figures in that run, from sign-off's run of
``signoff/mec_top_eco1.toml`` and ``make check-eco1``:

======================================= =============================
figure                                  1.1
======================================= =============================
bench runs                              12 of 12 pass, 32.0 GS/s
gate-level runs (synthesized and final  24 of 24 pass
netlists, four starts each)
lines, branches covered                 99.45%, 99.03%
mutants caught, all and control         29 of 30, 19 of 20
scan chains flushed                     41, chain 32 of 957 flops
                                        (was 932)
four-state reset run                    3 of 3 seeds, every output
                                        known from edge S
the project's bench with late           12 of 12 pass
synchronizers
reference model tests (patched copy,    50 pass
by hand after the run)
======================================= =============================

The two mutant survivors are the tile 3 shadow enable (proof
``shadow_order``) and ``u_regs.armed``, which the crossing run with late
synchronizers catches (*Surviving mutants*). ``u_ahb.cleared`` was caught
in 1.1's draw, by the ``regs`` run, in which an ``ID`` read during a busy
window took the mutant's extra wait states (``error: 17381.841 ns: ID read
waited while busy``).

Not checked for 1.1: ``HOLD`` writes at a period's first or last edge,
since the cases keep bus writes within block cycles 16 to 200; whether a
compute reset clears the sweep's copy of the mask, which no port shows;
``TAPS`` other than 4.

Release 2.0
-----------

Release 2.0 runs release 1.1's RTL with ``clk`` at 0.833 ns. Its bench is
1.1's with the patch ``grade/1200/bench.patch``, in the grade's copy
``build/mec_1200/src``, and every run of it, in sign-off and in the
project's own builds, gets ``+period_ns=0.833``. The patch removes no check.
It changes the bench in three ways:

* ``hclk`` phases are worked out from both periods so that every ``hclk``
  rise, its sampling strobe and its fall stay 40 ps clear of every ``clk``
  edge. At 0.833 ns ``hclk`` drifts 1 ps a cycle against ``clk``, and a
  rise that has drifted within 20 ps of a ``clk`` edge is moved on to the
  next clear phase. A new check fails the run if any ``hclk`` event comes
  within 10 ps of a ``clk`` edge. With a 1.0 ns ``clk`` the draws and
  phases are those of 1.1's bench, and every run but ``regs`` gives the
  same output.
* The late-synchronizer plan for a compute reset that cuts an ``ID`` or
  ``STATUS`` read predicts each synchronizer change from both periods. At
  1.0 ns it is 1.1's plan. At 0.833 ns two ``hclk`` cycles span six ``clk``
  cycles, longer than the stale answer lasts, so the plan shows the reset
  to ``hclk`` one cycle late and issues a ``COEF`` read in the second
  cycle of the ERROR response that ends the cut read, checked against the
  model.
* ``regs`` (seed 1) gains the ``HOLD`` cases that 1.1's bench lacks
  (finding of 1.1's record, *Not checked for 1.1*): in two-block periods,
  ``HOLD[2]`` first sampled by the top at a period's first edge (block
  cycle 0) counts in that period only, so the update at that boundary
  steps channel 2 and the next one does not, and ``HOLD[5]`` first sampled
  at the period's last edge (block cycle 255) counts in that period, so
  its update leaves channel 5 unchanged. Both are checked on every output
  cycle and by ``COEF`` and ``HOLD`` reads, and the run fails if the model
  would not have moved those channels. Planned one edge early or late,
  the writes make ``regs`` fail.

Release 1.1's released bench stays as it was, without these cases.

Figures of the sign-off runs of ``signoff/mec_tile_1200.toml`` and
``signoff/mec_top_1200.toml`` and of ``make check-tile1200 check-top1200``
in the clean sign-off run of commit ``607105e`` (run record *Release 2.0*),
whose routed DEFs and netlists equal the work build's byte for byte:

======================================= ============== ==============
figure                                  tile           top
======================================= ============== ==============
bench runs at 0.833 ns                  12 of 12 pass  12 of 12 pass,
                                                       38.415 GS/s
gate-level runs (synthesized and final  --             24 of 24 pass
netlists, four starts each)
lines, branches covered                 100%, 100%     99.45%, 99.03%
mutants caught, all and control         29 of 30,      29 of 30,
                                        20 of 20       18 of 20
scan chains flushed                     4              41, chains 32 to
                                                       38 of 935 flops
four-state reset run                    --             3 of 3 seeds
the project's bench with late           --             12 of 12 pass
synchronizers, at 0.833 ns
======================================= ============== ==============

The tile's survivor is its reset copy (proof ``coef_reset``). The top's
are the tile 3 shadow enable (proof ``shadow_order``), ``u_regs.armed``
and ``u_ahb.cleared`` inverted. ``u_regs.armed`` was made by hand as
sign-off's mutant makes it (``capture`` no longer waits for ``armed``) and
run in the project's bench build with late synchronizers: at 0.833 ns the
``crossing`` run with seed 1 fails on it with five errors (seeds 1 to 8 all
fail) and passes without it, and the same run of 1.1's bench at 0.833 ns
does not catch it. ``u_ahb.cleared`` inverted is the survivor of 1.0,
which 1.1's ``regs`` run happened to catch through an ``ID`` read that
waited while busy; the grade's ``regs`` run has other bus timing and does
not. It changes only the wait states of the first transfer after a fabric
reset, which the interface does not bound, and the proof
``fabric_guard`` covers the guard at both clock ratios (below).

The proof ``fabric_guard`` (``make formal``) now takes the number of
``clk`` rises in a ``hclk`` period as a parameter, and runs again with
three or four rises, the grade's ratio. With the specification's minimum
fabric reset of 8 cycles and 3 cycles between resets the guard stays idle
(abc pdr, PASS in 12 s). A 6-cycle reset (FAIL at step 117) and a 2-cycle
gap (FAIL at step 76) break it, as they must; the tasks expect those
failures, so a pass fails the target. At this ratio a 7-cycle reset also
holds (abc pdr), so the grade's minimum keeps one cycle of margin.

Not checked for 2.0: fabric resets are still asserted at random times,
not kept clear of ``clk`` edges; the bench ran at ``TAPS`` = 4 only, and
the TAPS sweep at the end of ``make signoff`` runs at 1.0 ns.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells, and shares its RTL, bench,
descriptions and constraints (``build/mec_1200``), so the bench runs, the
four-state reset run and the bench with late synchronizers are 2.0's and
run once, in 2.0's part of ``make signoff``. Sign-off runs the bench, the
gate-level runs, coverage and mutants again for ``mec_tile_spares`` and
``mec_top_spares``, the gate-level runs on netlists that hold the spares.
The spares' inputs are tied low and their outputs are open, so they take
no part in any run. Equivalence holds with them in the netlist.

The spare check (``tests/check_spares.py``, ``make check-tilesp-spares``
and ``make check-topsp-spares``) reads a level's DEF and holds every
island to the plan: the 18 cells of the mix with their masters, every
input on the island's own tie net and nothing else on it, every output
open, every spare fixed and inside its region, clear of macros and
channels, and every row site of a region within reach of an island
(20 um in the tile, 35 um at the top, Manhattan). ``make
check-spares-faults`` writes two bad copies of the tile's DEF and passes
only if the check fails on each with the expected line:

========================================= =========================================
bad copy                                  the check's answer
========================================= =========================================
island ``spare_core_c1_r3`` removed       ``island spare_core_c1_r3 is missing``,
                                          and 2,082 row sites over 20 um (25.49 um)
input ``spare_core_c0_r2_nand1/B`` taken  ``input spare_core_c0_r2_nand1/B is open``
off its net
========================================= =========================================

The base-layer compare (``tests/base_layers.py``, ``make base-compare``
and ``make base-compare-top``) holds every GDS layer up to and including
M1, flattened, and the DEF's components of one layout to another's. Its
layers follow the kit's layer map and the technology LEF's layer order.
It was run on copies of the 2.1 tile made to differ: one M1 shape moved
(fails on M1), one active shape removed (fails on the active layer), one
component moved in the DEF (fails), one M2 shape moved (passes, since M2
is not a base layer), and on the 2.1 tile and top against 2.0's (both
fail).

Release 2.2
-----------

Release 2.2's sources are 2.1's copy with ``eco/eco2/*.patch`` applied
(``build/mec_top_eco2/src``). The model keeps the eight saturation flags:
``update_saturates`` marks a coefficient whose sum with the rounded step
leaves the 12-bit range, a sweep sets the flag of each such word at its
block cycle (word w at block cycle 100 + w in both groups, read from
101 + w), held channels, loads and ``COEF`` writes set none, a taken
``CMD`` write clears its bits 8 + c, and ``ID[7:0]`` reads 2. Four model
tests cover the flags (exact rails, word timing, hold, load and ``COEF``,
clears); 54 model tests pass in the copy. The ``saturate`` case is two
blocks longer and reads ``STATUS`` during and after its sweep, with two
clears, the second with a load. ``adapt`` and ``snapshot`` saturate on
their own, so their ``STATUS`` reads expect 0xDB and 0xA0 in bits 15:8.
A ``STATUS`` read in flight across a flag's edge may see that flag either
way; every other bit must match exactly.

The new run ``saturation`` drives four sweeps of eight-block periods at
shift 11 and writes chosen words so that each channel gets one of eight
actions a sweep: across each rail, exactly onto each, held at a rail,
outward from a rail where it already is, inward from each, and left alone,
with both groups in every sweep and word 63 saturating last. The run fails
if its plan cannot be met or the model predicts other flags than the plan.
It clears during a sweep (the write waits for the commit), one bit while
others stay, with a refused ``CMD`` carrying ``LOAD`` and clear bits while
ADAPT is set (ERROR, nothing cleared) and with bit 0 clear (taken); reads
the other registers while flags are set; writes ``COEF`` to the rails and
loads without setting a flag; and ends with each reset alone and both
together in traffic, each followed by a ``STATUS`` read in the first cycle
after (``ahb_hresetn`` keeps the flags, ``rst_n`` clears them). Sign-off
allows 12 bench runs, so ``saturation`` takes the place of 2.1's second
``resets`` seed in 2.2's bench; 2.1's bench on 2.2's RTL and netlist
(``make eco2-compat``, the variant ``design_compat``) keeps all twelve of
2.1's runs, with ``ID[7:0]`` = 2 and ``STATUS[15:8]`` left out of its
compares.

All 12 runs of 2.2's bench pass bit-exact at 0.833 ns (38.415 GS/s), the
saturation run also with seeds 2 to 5, and 2.1's 12 runs pass on 2.2's
RTL. Broken copies of the RTL fail the saturation run: a set term that
ignores the write strobe (first line ``STATUS read during sweep 0 ended
OKAY with 0x00000f03, expected busy and 0x00000303``), a flag set on an
exact landing, a held channel at a rail that sets, ``rst_n`` that does not
clear, a refused ``CMD`` that clears, a ``CMD`` that clears every bit, and
flags that show in other registers. 2.1's bench without its patch fails on
2.2's RTL at the first ``ID`` read. A flag one cycle late passes: the bus
crossing hides single cycles, and a scratch probe, not part of the bench,
found 24 of 24 flags set at the model's edge. A set and a clear of one
flag on the same edge cannot be made at the ports (``CMD`` waits while
BUSY, and flags are set only in a sweep); the RTL gives the set priority,
and no test shows it. No compute reset falls during a sweep that sets
flags.

The proof ``saturation_flags`` (``make formal-eco2``, which makes the
patched copy first) shows the flag's cycle, which the bench cannot. It runs
on the update unit of 2.2's copy, the smallest unit that holds the
registered saturation, the per-tile write strobes and the flags, with every
input free but for two rules of the register file: a ``COEF`` write follows
a cycle without BUSY, and the clear mask is zero outside a ``CMD`` write.
The first compute reset lasts 8 cycles, and later ones may fall in any
cycle. A checker bound into the unit forms the unsaturated sum of the word
in the stepper's second stage again. Once the first reset has ended, it
asserts that an update sweep's coefficient word of channel c whose sum lies
outside the 12-bit range is followed by the write strobe of channel c in
the next cycle and by ``SAT[c]`` in the cycle after that, the second cycle
after the sum, and that ``SAT[c]`` rises in no other cycle. The task
``late`` runs a copy of the unit, made by ``sed`` in the build folder,
whose set term and gate enable take one more register, so that every flag
comes one cycle late. The task expects its failure, and the target fails
if it passes. Times are sby's process times. The whole target took 207 s.

========================== ===================== ========= ========= =======
proof                      variant               engine    result    time
========================== ===================== ========= ========= =======
``saturation_flags``       2.2's update unit     abc pdr   PASS      4 s
``saturation_flags``       flag one cycle late   abc bmc3  FAIL,     217 s
                                                           step 1243
========================== ===================== ========= ========= =======

The first update comes two blocks after the reset, so the late flag first
shows at step 1243, with two steps to a cycle. abc finds it in 88 s. z3 had
not replayed that trace after 25 minutes, so the late task replays it with
yices, which takes half a minute, and writing the trace takes the rest. In
the trace the flag of channel 0 is still clear in the second cycle after
its sum, while the copy's extra register holds its set.

Three more runs were made once outside make. A set term without the write
strobe fails the assertion that no flag rises without its word (step
1243). The unit without the ``COEF`` rule fails the same assertion: a
``COEF`` write to channel 1 stands in the unit's write register in the
cycle of a saturating sum of channel 0, raises the strobe of channel 1
beside the update's, and sets its flag. The register file never starts a
``COEF`` write while BUSY, so the top cannot make that case, and the proof
takes the rule as an assumption. The late task on the unmutated unit
passes to depth 1300 (166 s), which fails the target as intended. The
proof ends at the flags' register, and the read path to ``STATUS[15:8]``
rests on the bench.

The four-state reset run of 2.2's copy passes three seeds (``make
check-eco2-four-state``). The scan shift run passes all 41 chains, the one
through the ten new flops included (``make check-eco2-scan``).

Not run
-------

* The model's tests were not run with the clean sign-off run (see
  *Reference model*).
* Sign-off's other checks (equivalence, clock-domain crossings, timing,
  power, layout and decks) ran in the same run. Their results are in
  *Clean sign-off run*, and this record does not repeat them.
* No simulation had cell or wire delays. The gate-level, scan and
  four-state runs are all zero-delay, and timing rests on static timing
  alone.
* Scan was tested in shift only, without capture or test patterns.
* The four-state run is of the RTL alone, with both resets released at
  start. No netlist and no reset in mid-traffic was simulated in four
  states.
* The testbench prints no line for each reset step.
* Sign-off's bench, gate-level, coverage and mutant runs take ``crossing``
  with ideal synchronizers. Late changes were shown only in the project's
  own bench build, on the RTL.
* The throughput was measured in the workload run alone, with every
  channel valid.
* Each random run used one seed (two for ``resets``). The whole testbench
  ran at ``TAPS`` = 4 only. The sweep over ``TAPS`` 2 to 4 at the end of
  ``make signoff`` ran ``workload``, ``adapt``, ``latency`` and ``regs``
  at each setting on the RTL, and all twelve passed.

Release 2.3
-----------

Release 2.3's sources are 2.2's copy with ``lp/*.patch`` applied
(``build/mec_lp/src``). The model and cases are 2.2's. The bench is 2.2's
with two runs added for the two fixes of 2.3 (``lp/bench_fixes.patch``),
each with seeds 1 and 2:

========================= =====================================================
run                       checks
========================= =====================================================
``cut_write``             writes to ``CONFIG``, a ``COEF`` word, ``HOLD`` and
                          ``CTRL``, each cut by a fabric reset that falls 0.1 to
                          2.0 ns after the address phase (24 steps), with other
                          bits on ``ahb_hwdata`` from the fall on; the register
                          must read its old or its written value, twice
``hold_boundary``         one-block periods; a ``HOLD`` write of 0x91 after 0x98
                          placed at four edges around the boundary that starts
                          an update sweep; a write that ended before the commit
                          did not wait, so channel 3 must be stepped in the next
                          update, and one that waited holds it; outputs
                          bit-exact throughout
========================= =====================================================

Both runs fail on 2.3's RTL without the fixes and pass with them (run
record *Release 2.3 bus and register fixes*). They stand in the bench's own
list of runs (``tb/runs.txt`` of the copy), which ``make
check-toplp-bench-late`` runs in full on 2.3's RTL. Sign-off allows at
most 12 bench runs and 2.2's list holds 12, so sign-off's bench, gate-level
and mutant runs do not include them. The power patches must leave
every output bit of every cycle as in 2.2, and the fixes change outputs only
in the cases that these runs make.

All 12 runs of 2.2's bench pass bit-exact at 0.833 ns (38.415 GS/s) on
2.3's RTL, in the project's own build and in sign-off's ``bench`` at both
levels, and sign-off's ``gatesim`` passes them on the synthesized and
routed netlists of both levels. The bench with the synchronizers'
late-change model (``make check-toplp-bench-late``, all 16 runs) and the
four-state reset run (``make check-toplp-four-state``) pass on 2.3's RTL. The scan
shift simulation passes through all 41 chains of the top, the tile's
included, and the tile's four.

Each changed unit is proved sequentially equal to 2.2's unit in the
equivalence checker (``make lp-proofs``; the tool notes give the method).
A netlist of 2.3's unit, built by synthesis alone with every register kept,
is proved equal to 2.2's RTL and to 2.3's own, and a mutant with a wrong
enable must be found unequal. The times are those of clean run 14:

========================= =============================== ================== ========
job                       compared                        result             time
========================= =============================== ================== ========
SRAM wrapper              2.2's RTL, 2.3's netlist        equal              9 s
SRAM wrapper              2.3's RTL, 2.3's netlist        equal              3 s
SRAM wrapper, mutant      gate enabled by reads alone     differ at          11 s
                                                          ``read_data[10]``
estimator                 2.2's RTL, 2.3's netlist        equal              1,353 s
estimator                 2.3's RTL, 2.3's netlist        equal              3 s
estimator, mutant         ``strobe_q`` left out of the    differ at          11 s
                          strobe gate's enable            ``psum_data[2]``
========================= =============================== ================== ========

The SRAM wrapper is compared with the macro as its model and ``scan_en``
free, from any power-up. The estimator is compared from any power-up once
``rst_n`` has been low for 8 edges, with ``scan_en`` held at 0: with it
free the checker left 147 points open after 900 s, so the estimator's
shift mode rests on the scan shift simulation. The proofs cover the units
built on their own, not the tile's netlist, which sign-off's ``equiv``
and ``rtl`` checks compare with 2.3's RTL.

Sign-off's coverage and mutants ran on 2.3's RTL. Lines and branches
reach 100% and 100% at the tile and 99.5% and 99.1% at the top. Mutants
caught are 29 of 30 (control 20 of 20) at the tile and 29 of 30 (control
18 of 20) at the top. The survivors are 2.2's: at the top
``u_tile3.coefficients.write_q`` stuck at 1 in a shadow enable,
``u_ahb.cleared`` inverted and ``u_regs.armed`` stuck at 1 (section
*Surviving mutants*); at the tile ``coefficients.control_reset_n_q``
stuck at 1.
