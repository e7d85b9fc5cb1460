Release 2.3 power recovery
==========================

Release 2.3 is release 2.2's function built again at both levels at
0.833 ns for less power on the workload, with 2.1's outline, pins and spare
islands (``lp/lp.mk``, ``lp/*.patch``, ``flow/mec_tile_lp/``,
``flow/mec_top_lp/``). Power is sign-off's ``power_mw`` at TT on the bench's
``workload`` run, from a simulation without cell delays. The top counts each
tile with the tile's own run. Setup is at SS and hold at FF, by sign-off
unless a line names the flow.

Power split of 2.2
------------------

The split below was made before any change, from the instance tables of
clean run 9 (``make power-split SPLIT_RUN=...``, ``tests/power_split.py``).
A register's clock-pin part is its power with its data pins held quiet
(``tests/power_split.tcl``); the rest of its power is counted as data. Each
logic gate counts with the unit whose registers most of its fan-out reaches.

.. list-table:: Tile (``mec_tile_spares``, 11.417 mW)
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - register clock pins
     - 3,218
     - 2.765
     - 24.2%
   * - logic of the estimator (products, sums)
     - 6,143
     - 2.287
     - 20.0%
   * - logic of the correction (Booth rows, sums)
     - 4,882
     - 1.624
     - 14.2%
   * - register data, estimator
     - 1,905
     - 1.616
     - 14.2%
   * - clock tree
     - 141
     - 1.441
     - 12.6%
   * - register data, tap copies
     - 212
     - 0.491
     - 4.3%
   * - register data, correction
     - 423
     - 0.453
     - 4.0%
   * - repair and port buffers
     - 520
     - 0.300
     - 2.6%
   * - hold buffers
     - 444
     - 0.114
     - 1.0%
   * - the rest (coefficients, clock gates, top-level registers)
     - 1,800
     - 0.326
     - 2.9%
   * - leakage (LVT 0.019, SLVT 0.008)
     - --
     - 0.027
     - 0.2%

.. list-table:: Top (``mec_top_eco2``, 136.7 mW: 37.3 mW in its own table,
   8 x 11.42 mW of tiles, 4 x 2 mW added for the SRAMs)
   :header-rows: 1

   * - group
     - cells
     - mW
     - share of 136.7
   * - SRAM macros, internal (clock pins on every edge)
     - 4
     - 26.37
     - 19.3%
   * - SRAMs' fixed addition in the analysis
     - 4
     - 8.00
     - 5.9%
   * - tiles, their own runs
     - 8
     - 91.34
     - 66.8%
   * - register clock pins
     - 7,564
     - 3.299
     - 2.4%
   * - clock tree
     - 733
     - 3.091
     - 2.3%
   * - repair and port buffers
     - 2,102
     - 1.036
     - 0.8%
   * - register data (feeder 0.98, output stage 0.54, accumulators 0.37,
       update 0.31)
     - 7,564
     - 2.24
     - 1.6%
   * - logic (accumulators 0.21, output stage 0.20, update 0.18)
     - 12,000
     - 1.02
     - 0.7%
   * - hold buffers
     - 1,191
     - 0.217
     - 0.2%
   * - leakage (LVT 0.039, SLVT 0.011, SRAMs 0.516)
     - --
     - 0.566
     - 0.4%

The workload reads or writes each active bank in about 22% of the cycles
and each snapshot bank in 22% (writes only). The view charges a macro's
clock pins about 1.35 pJ on every edge whatever the enables do, so the
SRAMs' internal power is nearly all clock. The tile's data toggle on about
half of the cycles on every datapath register (the samples, products and
Booth rows), its leakage is 0.2% of its power, and its registers hold a
value only where 2.0 already gated them (coefficients, holding registers):
the tile's saving has to come from cell energy and from fewer or gated
registers.

Power split of 2.3
------------------

The same split on the final layouts (``make power-split`` on the sign-off
runs ``mec_tile_lp`` and ``mec_top_lp``):

.. list-table:: Tile
   :header-rows: 1

   * - group
     - 2.2 (mW)
     - 2.3 (mW)
   * - register clock pins
     - 2.765
     - 2.537
   * - logic of the estimator
     - 2.287
     - 2.202
   * - logic of the correction
     - 1.624
     - 1.377
   * - register data, estimator
     - 1.616
     - 1.405
   * - clock tree
     - 1.441
     - 1.471
   * - register data, tap copies
     - 0.491
     - 0.310
   * - register data, correction
     - 0.453
     - 0.438
   * - repair and port buffers
     - 0.300
     - 0.636
   * - hold buffers
     - 0.114 (444)
     - 0.132 (570)
   * - the rest
     - 0.326
     - 0.291
   * - leakage (LVT, SLVT, RVT)
     - 0.019, 0.008, --
     - 0.009, 0.019, 0.001
   * - total
     - 11.417
     - 10.799

.. list-table:: Top, its own instance table
   :header-rows: 1

   * - group
     - 2.2 (mW)
     - 2.3 (mW)
   * - the four SRAMs
     - 26.37
     - 8.51
   * - register clock pins
     - 3.299
     - 3.301
   * - clock tree
     - 3.091
     - 2.928
   * - register data
     - 2.24
     - 2.24
   * - repair and port buffers
     - 1.036
     - 1.040
   * - logic
     - 1.02
     - 1.00
   * - hold buffers
     - 0.217 (1,191)
     - 0.359 (1,697)
   * - clock gates
     - 0.094
     - 0.102
   * - total of the table
     - 37.35
     - 19.48
   * - with 8 tiles and the SRAMs' 8 mW
     - 136.7
     - 113.9

Measures
--------

Each measure was chosen from the split with its expected gain before the
first implementation run. The gains below are from the routed layouts, or
from a what-if on the final layout with the same parasitics and activity
(``runs`` named).

.. list-table::
   :header-rows: 1

   * - measure
     - level
     - expected
     - found
     - cost
   * - SRAM clocks gated (``lp/sram_clock.patch``, the gate at the head of
       each macro's early branch)
     - top
     - 20 mW (clock off in 78% of the cycles)
     - 17.86 mW: the four macros from 26.37 to 8.51 mW (the active banks'
       clocks run in 42% of the cycles, the snapshot banks' in 24%)
     - 4 gates; 61 hold buffers at the SRAM inputs in the first top
       build and 68 in the final one, where 2.2 had none (the gate takes
       part of the branch's lead), about 0.015 mW
   * - cells to the smaller sizes where every path keeps the floor
       (``flow/common/power_recovery.tcl``)
     - tile
     - 0.3 to 0.5 mW
     - 0.446 mW (what-if: the 4,868 smaller cells back at x1 or x2 gives
       11.245 mW)
     - none in the floor; a metal fix on a net driven by a smaller cell
       costs more than the floor's model
   * - cells to RVT where every path keeps the floor
     - tile
     - 0.3 to 0.5 mW
     - 0.212 mW (what-if: every RVT cell back at LVT gives 11.011 mW)
     - the abstract gains RVT implant obstructions (below)
   * - one residual register for each two correlation slots
       (``lp/estimator_residual.patch``)
     - tile
     - 0.2 mW
     - 0.235 mW on the residual registers (144 at 0.425 mW, now 72 at
       0.190 mW)
     - none: the estimator's product group kept 70.3 ps
   * - block strobe and load copies behind one gate
       (``lp/estimator_strobe.patch``)
     - tile
     - 0.15 mW
     - 0.118 mW on the load copies (0.123 mW, now 0.005 mW)
     - one gate, one register; its own hold buffers were not counted
       apart, since attempt b also aimed repair at the floor (the tile's
       hold buffers rose from 514 to 570)
   * - repair aimed at the floor (``SETUP_SLACK_MARGIN`` 50 ps)
     - tile
     - a cost
     - +0.34 mW of repair buffers (0.300 mW in 2.2, 0.636 mW)
     - needed for finding P3 on the flow's own timing, which reads 15 ps
       under sign-off's
   * - cell recovery at the top
     - top
     - 0.5 mW
     - left out
     - RVT cells would add RVT obstructions to the top's abstract, and
       the SRAM clocks meet the top's goal

The SRAMs' saving rests on the view's clock-pin energy on every edge,
whatever the enables do; a compiled memory that gates its own clock inside
would save less.

Measures tried and dropped, all on the tile:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - tile power
     - setup
   * - a
     - cell recovery (floor 50 ps, guard 15 ps) and the shared residual
     - 10.827 mW
     - 17.8 ps by the flow's timing, under the floor
   * - b (kept)
     - a, the strobe gate and repair aimed at 50 ps
     - 10.799 mW
     - +67.9 ps
   * - c
     - b with repair by sizing and Vt alone, no buffers
     - 10.981 mW
     - not judged
   * - d
     - b with repair aimed at 35 ps of the flow's timing and no guard
     - 10.829 mW
     - +55.3 ps
   * - e
     - b with both datapath patches (below)
     - 10.303 mW
     - +59.5 ps; two registers at 24 loads after routing
   * - e2
     - e with one residual register for each phase
     - 10.309 mW
     - not judged
   * - f
     - e with a buffer on each register output over 20 loads
     - 10.369 mW
     - +78.8 ps; the top with this tile missed two targets (below)

The sum of the four measures on the tile is about 1.0 mW, while the tile
fell 0.62 mW: the repair buffers (+0.34 mW), 126 more hold buffers and 11
more clock buffers take the rest, most of them from the 33 islands that
the tile's reach rule needs (12 in 2.1), which spread the placement
(utilization 60.9%). On the final layout, every cell at RVT and at its
smallest size, timing left aside, would give 10.12 mW, so the goal cannot
be reached by cell choice alone.

Datapath changes, tried and dropped
-----------------------------------

The split of attempt b shows the tile's largest register groups to be the
block sums (476 registers, 0.956 mW, of which bits 14 to 23 drew 1.46 to
1.58 uW each, about the clock pin's alone) and the regressor copies (160
registers, 0.466 mW, one for each slot). Two patches of the estimator
followed from it, at commit ``1854d36``:

- The slots that take one regressor (one sample delay) share a copy of it
  two at a time, 12 copies for the 20 slots at ``TAPS`` = 4. Expected
  0.2 mW.
- Each block sum's bits from 14 up sit behind a clock gate whose enable is
  a restart, or an addend whose upper bits and the carry out of the lower
  14 bits do not cancel. Expected 0.3 mW.

The bench passed bit-exact on the patched RTL, and the equivalence checker
proved the estimator equal to 2.2's (1,080 s), found a mutant without the
restart in the gate's enable unequal, and proved the two kinds of
sign-off's surviving mutants of the gate (the enable held at one, and the
zero-addend term left out) equal, since they only open the gate more
often. On the routed tile the patches gave what the split predicted:

.. list-table::
   :header-rows: 1

   * - group
     - attempt b (mW)
     - attempt e (mW)
   * - block sums, 476 registers
     - 0.956
     - 0.718 (a gated bit 0.14 to 0.41 uW; the 20 gates 0.018)
   * - regressor copies
     - 0.466 (160)
     - 0.267 (96)
   * - clock tree
     - 1.471
     - 1.395
   * - repair buffers
     - 0.455 (719)
     - 0.318 (628)
   * - tile
     - 10.799
     - 10.303

Attempt e left the sign bits of two shared copies at 24 loads after
routing, over the fanout rule. Attempt f puts a buffer on each register
output over 20 loads after the tree (five of them), ahead of the power
recovery and repair. Those two steps then took another course: f reads
10.369 mW, with 863 repair buffers at 0.566 mW, and setup at +78.8 ps
where e had +59.5 ps. Attempt e2, one residual register for each phase,
saved 0.10 mW on the residual registers and lost 0.28 mW in repair
buffers. Between the layouts e, e2 and f of nearly one design the repair
buffers spread over 0.32 to 0.60 mW, more than the 0.10 mW that f left to
the goal.

The top built with tile f (``mec_top_lp``, full sign-off run) took
110.46 mW, but missed two targets that it met with tile b, so f was
dropped and 2.3 keeps attempt b:

.. list-table::
   :header-rows: 1

   * - figure
     - top with tile b
     - top with tile f
   * - power on the workload
     - 113.9 mW
     - 110.46 mW
   * - setup at SS, the ``u_acc`` group (floor 61 ps)
     - +62.6 ps
     - **+57.9 ps**
   * - hold at FF
     - +5.1 ps
     - +6.7 ps
   * - hold buffers (limit under 2,000)
     - 1,697
     - **2,114**: 973 at the ADC inputs, 512 on scan hops, 337 on other
       flop inputs (105 at ``u_outstage.ddc_data``), 184 at output ports

With tile f the tree clocks the DDC output registers up to 36.6 ps ahead
of the port registers' mean at SS (32.0 ps with b). The late-leaf step
delays only leaves that clock its groups alone, and 188 registers of those
groups share a leaf with others, so the DDC outputs' budgets took 177 hold
buffers at the ``ddc_data`` ports. A trial of the top's flow (not signed
off, on the flow's own timing) moved those 188 registers to leaves of
their own at the same depth, which the late-leaf step then delayed: the
port hold buffers went, but the later DDC registers took 43 more at their
inputs from the tiles, and the top still held 2,018 hold buffers, with
setup at +31.9 ps by the flow's timing. That change was not kept.

Two further datapath steps were looked at and not made: holding the upper
bits' adder still while the gate is closed (the 912 cells only in those
bits' cones draw 0.096 mW, but the enable would then lead into the sum's
path, the tile's worst), and sharing the tap copies (192 registers, 0.52
mW), whose bits drive 10 to 17 Booth-row inputs each, so that a shared
copy needs buffers as the residual did in e2.

Floors for a metal fix
----------------------

A later metal fix takes a spare gate and the wire to it and back. Its cost
at SS is computed by ``make lp-fix-cost`` (``tests/fix_cost.py``, timed by
the router's timer) for a NAND2x1 spare taken into a net driven by an
INVx1, with 30 ps at the driver's input, a 0.6 fF sink, and the level's
reach of wire split between the tap and the return, priced by the
platform's signal RC:

.. list-table::
   :header-rows: 1

   * - level
     - reach
     - cost at SS
     - floor
   * - tile
     - 20 um
     - 44.1 ps
     - 50 ps (the least allowed)
   * - top
     - 35 um
     - 60.4 ps
     - 61 ps

OpenSTA gives 37.3 and 54.1 ps for the same model, and 2.2's patch points,
measured, cost 40 to 50 ps each; the floors take the higher figures. The
top's flow aims its repair at 55 ps of its own timing, set before the
model was timed by the router; sign-off's extraction holds every group of
the top above 61 ps.

Setup slack by group at SS (``make lp-slack-groups``):

.. list-table::
   :header-rows: 1

   * - level
     - group
     - 2.2
     - 2.3
     - floor or 2.2
   * - tile
     - estimator accumulators
     - 42.5 ps
     - 66.3 ps
     - 42.5 ps
   * - tile
     - estimator products
     - 44.0 ps
     - 70.3 ps
     - 44.0 ps
   * - tile
     - correction sums
     - 47.6 ps
     - 67.8 ps
     - 47.6 ps
   * - tile
     - correction Booth rows
     - 58.5 ps
     - 72.0 ps
     - 50 ps
   * - tile
     - coefficients
     - 120.6 ps
     - 112.7 ps
     - 50 ps
   * - top
     - ``u_acc``
     - 66.2 ps
     - 62.6 ps (34.3 ps in the first build, before repair aimed at the floor)
     - 61 ps
   * - top
     - output ports
     - 78.7 ps
     - 85.2 ps
     - 61 ps
   * - top
     - ``u_update``
     - 61.4 ps
     - 82.5 ps
     - 61 ps
   * - top
     - ``u_regs``
     - 65.0 ps
     - 145.8 ps
     - 61 ps
   * - top
     - tile inputs
     - 157.8 ps
     - 139.3 ps
     - 61 ps
   * - top
     - other (2.2: the ECO's saturation flops)
     - 32.0 ps
     - 394.2 ps
     - 32.0 ps

Every group of both levels keeps its floor, or its 2.2 slack where that is
lower. The 2.3 figures are those of runs 10 and 11 (``make
lp-slack-groups``); this table gave 94.6 and 153.0 ps for the top's output
ports and tile inputs until run 11, figures that no run of the final top
repeats. The 2.2 figures of the top come from the ECO's own extraction
(``6_final.spef`` of ``mec_top_eco2``), not sign-off's; the others from
sign-off's.

The top
-------

The top's flow is 2.1's with two changes. Before the tree is built, each
SRAM's clock gate leaves the clock net and the macro's clock pins leave the
gate's output (``flow/mec_top_lp/cts.tcl``). After it, the gate takes a
tap of the net that feeds the leaf buffer nearest to the macro, at least
150 ps ahead of that buffer's input at SS (110 ps in 2.1, for the gate's
own delay), and drives the pins through the BUFx12f beside them
(``flow/mec_top_lp/post_cts.tcl``); the tree step then goes on as in 2.1.
All four taps stand four levels above their leaves::

  u_bank_a_active.u_macro clocked by sram_clock_buffer0 behind u_bank_a_active.u_clock_gate.gate, 4 levels above the leaf clkbuf_leaf_60_clk, 7.1 um away

The first build met the top's power goal at once (113.7 mW) but left the
``u_acc`` group at 34.3 ps, under the floor, and hold at FF at 0.01 ps.
The final build aims repair at 55 ps of the flow's timing and hold repair
at 10 ps.
It takes 1,697 hold buffers (1,119 in the first build, 1,191 in 2.2):
970 at the ADC inputs, 495 on scan hops and 156 on other flop inputs;
they draw 0.359 mW (0.217 mW in 2.2).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 tile
     - 2.3 tile
     - 2.2 top
     - 2.3 top
   * - power on the workload
     - 11.42 mW
     - 10.80 mW (goal 10.27)
     - 136.7 mW
     - 113.9 mW (goal 123.0)
   * - setup at SS, hold at FF
     - +42.6, +8.6 ps
     - +67.9, +8.1 ps
     - +44.4, +1.8 ps
     - +77.1, +5.1 ps
   * - Vt of the routed cells
     - LVT 92.9%, SLVT 7.1%
     - LVT 40.1%, RVT 45.6%, SLVT 14.3%
     - SLVT 3.22%
     - SLVT 3.13%
   * - hold buffers
     - 444
     - 570
     - 1,191
     - 1,697
   * - spare islands
     - 12
     - 33
     - 36
     - 36
   * - cell area
     - --
     - 2,694 um2 (60.9%)
     - --
     - 4,420 um2

The tile's SLVT share rose from 7.1% to 14.3% (limit 35%): the floor repair
moved the cells of its worst paths to SLVT, while the recovery moved 45.6%
of the cells to RVT.

Clean run of 2.3 alone
----------------------

``make lp-signoff`` ran from a clean checkout of ``9f3d5c1`` (run 10) in 83
minutes. Both levels were rebuilt with DEFs equal to the work build's, and
the sign-off runs gave the same verdicts and figures::

  SIGNOFF OPEN mec_tile_lp (not signed off): 26 passed; open: goals
  SIGNOFF OPEN mec_top_lp (not signed off): 28 passed; open: levels
  lp_estimator: exit 0 after 1183 s, Verdict: EQUIVALENT
  PASS chip load within 3.0 ps of flat timing at every port
  PASS VDD: 0.9306 % of both levels, limit 1.65 %
  FAIL missing .../build/mec_tile_spares/views/mec_tile.lef, which the flow has not made yet

The last step, the abstract compare, needs 2.2's abstracts, which ``make
signoff`` builds before 2.3 and a 2.3-alone run does not.

Clean run 11
------------

``make signoff`` ran from a clean checkout of ``a6ce227`` (run 11, 11:40).
The releases 1.0 and 1.1 and the sequence of 2.0 and 2.1 passed::

  SIGNOFF PASS mec_tile: 27 passed
  SIGNOFF PASS mec_top: 29 passed
  SIGNOFF PASS mec_top_eco1: 30 passed
  SIGNOFF PASS mec_tile_1200: 27 passed
  SIGNOFF PASS mec_top_1200: 29 passed
  SIGNOFF PASS mec_tile_spares: 27 passed
  SIGNOFF PASS mec_top_spares: 29 passed

with every own check of those releases. At 13:40 the run's shell was
ended, together with its sequence of 2.0 to 2.3, by a process stop that
matched the command line of a run in the work build; the streams that
were already running (1.0 and 1.1, and 2.1) went on to their last step.
Release 2.2, release 2.3, the final abstract compares, the spare check's
bad layouts and the TAPS sweep then ran on the same build in 131
minutes (``make eco2-signoff``, ``make lp-signoff`` and the rest of the
``signoff`` target)::

  SIGNOFF PASS mec_top_eco2: 30 passed
  SIGNOFF OPEN mec_tile_lp (not signed off): 26 passed; open: goals
  SIGNOFF OPEN mec_top_lp (not signed off): 28 passed; open: levels
  lp_estimator: exit 0 after 1060 s, Verdict: EQUIVALENT
  PASS chip load within 3.0 ps of flat timing at every port
  PASS VDD: 0.9306 % of both levels, limit 1.65 %
  FAIL 2.3's tile abstract differs from 2.2's
    the difference is the RVTN and RVTP obstructions over the outline alone
  FAIL 2.3's abstract differs from 2.2's
    the difference is the RVTN and RVTP obstructions over the outline alone
  release 2.2: exit 0, release 2.3: exit 2, abstract compares and spare faults: exit 0, TAPS elaboration: exit 0

Every routed DEF equals run 9's (1.0 to 2.2) and run 10's (2.3), and every
figure of 2.3 equals the work build's at ``0fd02ec``. Release 2.3's only
misses are the two rows of ``tb/pending``.

Clean run 12
------------

``make signoff`` ran from a clean checkout of ``535b72c`` (run 12, 16:59)
in one go, without a stop, in 244 minutes. Its design is ``a6ce227``'s:
the commits between them change only the order of 2.3's own checks and
the documents. Every level and every step of 1.0 to 2.3 ran in the one
run, release 2.2's own checks, hand-off and compares included::

  SIGNOFF PASS mec_tile: 27 passed
  SIGNOFF PASS mec_top: 29 passed
  SIGNOFF PASS mec_top_eco1: 30 passed
  SIGNOFF PASS mec_tile_1200: 27 passed
  SIGNOFF PASS mec_top_1200: 29 passed
  SIGNOFF PASS mec_tile_spares: 27 passed
  SIGNOFF PASS mec_top_spares: 29 passed
  SIGNOFF PASS mec_top_eco2: 30 passed
  SIGNOFF OPEN mec_tile_lp (not signed off): 26 passed; open: goals
  SIGNOFF OPEN mec_top_lp (not signed off): 28 passed; open: levels
  lp_estimator: exit 0 after 1090 s, Verdict: EQUIVALENT
  PASS chip load within 3.0 ps of flat timing at every port
  PASS VDD: 0.9306 % of both levels, limit 1.65 %
  PASS VSS: 0.9360 % of both levels, limit 1.7 %
  FAIL 2.3's tile abstract differs from 2.2's
    the difference is the RVTN and RVTP obstructions over the outline alone
  FAIL 2.3's abstract differs from 2.2's
    the difference is the RVTN and RVTP obstructions over the outline alone
  releases 1.0 and 1.1: exit 0, release 2.0: exit 0, release 2.1: exit 0, release 2.2: exit 0, release 2.3: exit 2
  abstract compares and spare faults: exit 0, TAPS elaboration: exit 0

Every routed DEF equals run 11's, and the ``figures`` lines of both 2.3
levels equal run 11's (tile 10.799 mW, setup +67.9 ps, hold +8.1 ps; top
113.87 mW, setup +77.1 ps, hold +5.1 ps). Release 2.3's only misses are
still the two rows of ``tb/pending``, so ``make signoff`` ends with a
nonzero status on 2.3 alone, and neither 2.3 level was run with
``--release``.

Not done
--------

- The tile's power goal is missed (``tb/pending``).
- Neither 2.3 level was run with ``--release``: the release bars do not
  pass while a pending row stands.
- Both abstracts differ from 2.2's by the RVT implant obstructions.
- The cell recovery was not run at the top: the top's goal is met, and RVT
  cells there would change its abstract in the same way.
- The datapath patches were built, proved and routed, and dropped with the
  top that their tile gave; a top that clocks the DDC output registers
  later, with the hold of their inputs from the tiles mended another way,
  was not found.

