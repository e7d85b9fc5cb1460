Design review
=============

The plan was reviewed before design work by readers who had no part in it
and got only the requirements and the plan. Each finding below was shown with
a failing case and led to a change of the plan, now part of the
specification. A second reading of the plan added D1 to D5. The last column
names the bench run (``+test=NAME``), model test or flow check that covers
the case.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Both estimator operands floored to 8 bits add +1/4 to every product.
       A quiet channel (x uniform over -8 to 7, c = 0) sums about +64 per
       block and drives every coefficient to +2047.
     - Residual taken at the centre of its step, {y[13:6], 1}.
     - ``quiet``; model test of the estimator mean
   * - R2
     - high
     - The SRAMs have no reset. The first accumulation adds partial sums to
       unknown words and the first update steps every coefficient to X.
     - Zero sweep of all four macros after every compute reset. The first
       accumulation of a period writes without reading.
     - ``snapshot`` (zero before the first update), ``resets``
       (mid-period compute reset), gate-level runs from random states
   * - R3
     - high
     - Clock gates closed during reset leave about 8,450 gated flops
       unreset, and outputs unknown until the first commit.
     - Every gate's enable includes its domain's reset.
     - gate-level runs from random start states, ``resets``; the
       four-state run does not show it, because an unknown gate enable
       still loads the known reset value
   * - R4
     - high
     - With a synchronizer on the AHB reset, the slave is still in reset two
       cycles after the bus leaves it, and drops a first-cycle write.
     - ``ahb_hresetn`` released directly, and only its assertion
       synchronized.
     - ``resets`` (first-cycle access after each reset)
   * - R5
     - medium
     - A 48-bit snapshot word read in two halves across a sweep mixes two
       periods (0x0001_FFFF_FFF0 for 0x0000_FFFF_FFF0).
     - A low-half read latches bits 47:32, and a snapshot freeze bit and
       counter were added.
     - ``snapshot``
   * - R6
     - medium
     - An AHB coefficient write in the cycles where the sweep steps that
       register is lost after an OKAY.
     - Coefficient writes wait while a sweep runs, and a load command
       commits the master set without a step.
     - ``load``
   * - R7
     - medium
     - Booth rows and all seven carry-save levels in one stage took about
       855 ps of cells at SS, leaving too little for wires.
     - Stage 4 ends after about five carry-save levels. Stage 5 takes the
       rest and the carry-propagate add, stage 6 rounds and saturates.
     - placed timing of the tile at SS, by stage
   * - R8
     - medium
     - Regressor flops drive 32 sinks and one block-strobe flop clears 384
       accumulator bits, against the 20-sink rule.
     - One regressor copy per tap, an estimator copy of the residual bits,
       and a replicated block strobe.
     - fanout script on the routed tile and top
   * - R9
     - medium
     - TAPS = 4 gives 20 partial sums per tile, beyond a 4-bit address and
       64 words per bank.
     - ``psum_addr`` is five bits, and at TAPS = 4 the power accumulators
       move into flops.
     - ``taps_sweep.sh``: elaboration and four bench runs at TAPS = 2, 3
       and 4
   * - R10
     - medium
     - Sizing the tile from the netlist before the scan swap puts it at 62%
       instead of 58% utilization.
     - Outlines are sized with every flop at its scan flop's footprint.
     - floorplan check in CI
   * - D1
     - medium
     - The floored update shift gives -1 for every negative sum and 0 for
       every positive one, so a converged tap falls by half an LSB per
       update, and a weakly driven tap reaches -2048.
     - The step is rounded half up: 2^(s-1) is added before the shift.
     - model test of the rounded step, ``quiet``
   * - D2
     - medium
     - With only the residual centred, a quiet channel of -1, 0 and +1 has
       a residual mean of +1/3 and a floored regressor mean of -1/3, so
       each product averages -1/9 and the coefficients go to the rail.
     - The regressor's top bits are truncated toward zero.
     - ``quiet``; model test of the estimator mean
   * - D3
     - medium
     - A software coefficient set takes about 960 ns to write, during which
       several update sweeps commit a mixture of old and new values.
     - A control bit ADAPT, sampled at block boundaries, stops every sweep.
       A load is accepted only while it is clear.
     - ``load``, ``regs``
   * - D4
     - medium
     - A fabric reset in the middle of a crossing can reset address and
       data on a different edge from the request, so a mixed word is
       written.
     - Crossing payloads have no reset and load only while the handshake is
       idle. The assertion of ``ahb_hresetn`` is synchronized, and after a
       fabric reset no transfer starts until the compute side has seen it.
       This left the edges before the synchronized reset acts, at which the
       slave could still launch a write with the bits that the bus held
       (releases 1.0 to 2.2). From release 2.3 the pin itself bars the
       slave from taking a transfer or launching a request at every edge
       that samples it low.
     - ``resets`` (fabric reset in each cycle of a transfer); 2.3's
       ``cut_write``
   * - D5
     - medium
     - A freeze set in the middle of an update sweep leaves a snapshot mixed
       from two periods under one counter value.
     - Freeze writes wait until the sweep has ended, and the counter
       advances only for a complete snapshot.
     - ``snapshot``
   * - P1
     - medium
     - Found by a bench test after the review. An ID read acknowledged just
       before a compute reset ends OKAY with zero data, because the reset
       clears the held response while the fabric side has already seen the
       acknowledge. A refused write cut the same way ends OKAY.
     - The held response, like the request payload, has no reset.
     - ``resets`` (a read cut by a compute reset in each ``clk`` cycle)

Surviving mutants
-----------------

Sign-off's mutant check leaves three mutants at the top and one in the tile
that the bench does not catch. The table gives what covers each now. The
proofs run with ``make formal``, outside CI, in SBY with z3 for
counterexamples. Each proof also runs at least one variant that must fail,
and the target fails if it passes. The figures of ``coef_reset`` and
``shadow_order`` cited below are from a run of 352 s with four jobs, those
of ``fabric_guard`` from a run of all seven jobs that took 539 s with four
jobs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - mutant
     - outcome
     - covered by
   * - ``u_regs.armed`` stuck at one where the request is captured (top)
     - With the synchronizer model on, a stale ID or STATUS read is
       captured after a compute reset, and its acknowledge can complete the
       next transfer. With ``+sync_late``, ``crossing`` aims the late
       changes at this case whenever a compute reset cuts an ID or STATUS
       read, and caught a copy of the RTL with this change in seed 1, which
       the bench runs, and in each of seeds 1 to 40 (2 of 40 with random
       draws alone). It stays a survivor in sign-off's count, because the
       mutant runs simulate the design as Yosys reads it, without the
       model, and sign-off's bench runs ``crossing`` without it too.
     - ``crossing`` with the model, ``make check-top-bench-late``
   * - ``u_ahb.cleared`` inverted (top)
     - Survives. Sign-off inverts the flag at both readers, its own hold
       path included, so it toggles on every ``hclk`` cycle and every second
       transfer launches a cycle later. That changes only the number of
       wait states (ID and STATUS reads up to 9 cycles instead of 8), which
       the interface leaves open, so no bench check can catch it. The guard
       itself acts only after a fabric reset shorter than 8 cycles or one
       asserted within two ``hclk`` cycles of the last release, which
       reaches the slave as a one-cycle reset. The proof ``fabric_guard``
       compares ``mec_ahb`` with a copy whose launch ignores the flag, with
       a free late change at every synchronizer and any phase of the two
       clocks. Resets of at least 8 cycles and at least 3 apart give no
       difference (abc pdr, PASS in 7 s). A 7-cycle reset gives one at step
       77 and a reset 2 cycles after the last at step 49 (abc bmc3, FAIL in
       328 s and 13 s).
     - proof ``fabric_guard`` for the guard, none for the wait states
   * - ``write_q`` stuck at one in the shadow enable of phase 3, tap 1 of
       tile 3 (top)
     - Survives, because no port shows it. The proof ``shadow_order`` takes
       the update unit with the top's reset tree and any register traffic,
       and shows that no commit reaches tile 3 while the last word on its
       group's bus with key 12 belonged to another tile (abc pdr, PASS in
       30 s). A shadow register that loads on its key alone therefore holds
       the right word at every commit. The same check for tile 0, whose word
       goes first, fails at step 461 (abc bmc3, 13 s). The step from the bus
       to the shadow register, and a compute reset in the middle of a sweep,
       where the active register can take the wrong word for one cycle while
       the valid flags are in reset, are argued and not proved.
     - proof ``shadow_order``
   * - ``control_reset_n_q`` stuck at one (tile)
     - Proved harmless. The coefficient unit and a copy with the register
       stuck at one stand behind the top's reset tree and the update unit's
       strobe and bus registers, with their reset and any values at their
       inputs. Every output is compared in every cycle after a first reset.
       With the pin held low for at least 8 ``clk`` cycles no difference is
       reachable (abc pdr, PASS in 351 s). With a one-cycle pin reset the
       copy differs after 17 cycles (smtbmc with z3, FAIL in 25 s). Sign-off
       still counts it as a survivor.
     - proof ``coef_reset``

In release 2.0 at 0.833 ns the same four survive: the tile's reset copy,
the tile 3 shadow enable, ``u_regs.armed``, which the grade's bench with
late synchronizers catches at 0.833 ns, and ``u_ahb.cleared``, which
1.1's ``regs`` run had caught by its bus timing and the grade's does not.
``fabric_guard`` runs again at the grade's three or four ``clk`` rises per
``hclk`` period (verification record, *Release 2.0*).

Release 1.1: channel hold
-------------------------

The channel hold of release 1.1 (``HOLD``, specification *Blocks, periods
and sweeps*) was read against the specification, the interface, the
register and update RTL, the scan chains and the sign-off configuration
before it was built as an ECO. Each finding below came with its failing
case and changed the plan of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - A period of 8 blocks, channel 2 held in blocks 0 to 2 while its ADC
       is calibrated and released in block 3. Its accumulation goes on, so
       an update that read the bit only at its end would step channel 2 by
       sums that hold three blocks of calibration samples.
     - A held mask collects ``HOLD`` at every edge of the period's blocks
       and is taken at the boundary that ends the period; the sweep gives
       each word of a channel in it a zero step.
     - ``gaps`` (bit set and cleared in block 3 of an eight-block period,
       no step at that update, a step at the next); model tests of the
       hold
   * - E2
     - medium
     - 1.0's ``regs`` run lists 0x018 as unmapped and expects ERROR on a
       read and on a write of all ones. On 1.1 both end OKAY, the write
       holds all eight channels, and the run's later coefficient checks
       fail. "Every output equals 1.0's with HOLD at zero" is false for
       accesses to 0x018.
     - The expected differences are ``ID`` and every access to 0x018. 1.1's
       ``regs`` run takes 0x020 as its unmapped address, the one changed
       check.
     - 1.0's twelve runs on 1.1's RTL and final netlist with only those
       differences expected (sign-off's ``bench`` and ``gatesim`` with
       ``-D description=design_compat``)
   * - E3
     - medium
     - The top's worst hold ends stood at +4.1 to +5.2 ps and lie outside
       the patch. A new sink on a clock leaf moves its other sinks, and the
       router moves neighbouring wires, so repair of the touched paths
       alone leaves a negative end at FF.
     - After the ECO route the whole top is extracted and timed at SS and
       FF, and every end under the flow's 5 ps margin is repaired, touched
       or not.
     - The ECO's repair stage (5 ends outside the patch repaired), its
       whole sign-off (``slack``), flat timing
   * - E4
     - medium
     - Targets from the patch's cones alone leave out the hold buffers on
       new scan hops between leaves and on new short paths, antenna diodes,
       resized cells that move, and nets that the router touches, so the
       goals fail and cannot be refitted.
     - Each target is the cone count plus what the ECO's own steps add at
       1.0's rates, with a stated allowance for the router's neighbours.
     - The ECO's ``frozen`` and ``goals`` checks, with the derivation in
       the run record *Release 1.1 ECO*

Release 2.0: 1.2 GHz grade
--------------------------

The plan of the 1.2 GHz grade was read against the released
specification, the integration notes, the worst-path and sign-off records,
the constraints, the bench and the RTL before the grade was built. Each
finding below came with its failing case and changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The integration notes leave the chip 1.35% (VDD) and 1.30% (VSS) of
       the 3% after the block's 1.65% and 1.70%. At 1.2 times the power the
       top reaches about 1.9%, so a chip grid built to 1.1's share sees up
       to about 3.4% at a cell. Raising the levels' limits would hide it,
       and more M9 straps would change the supply pins.
     - The levels keep 2.0% and 1.0%, and the block's total per rail stays
       within 1.65% and 1.70%. The M9 straps and pins stay as in 1.1. M8
       gains straps; where the drop builds up below M8, the SRAMs' macro
       grid gains M5, M6 and M7 straps (run record *Release 2.0 layout*).
     - Sign-off ``ir`` at both levels; ``make grade-drop`` (the worst
       points of both levels added per rail); ``make grade-lef-compare``
   * - G2
     - high
     - From 1.0's slack scaled to 0.833 ns, the estimator's product and
       block accumulator both miss by about 85 ps, so moving logic between
       them gains nothing, and the accumulator is a one-cycle loop.
       Correction stage 5 misses by 75 to 85 ps.
     - The starting point counts stage 5. If synthesis and SLVT on the
       critical cones do not close the tile, the upper carry-propagate
       bits move into stage 6, the regressor's recoding moves ahead of the
       product and the accumulator gets a faster adder, with no output or
       cycle changed. Synthesis at 0.833 ns closed the tile without them.
     - Sign-off ``slack`` of ``mec_tile_1200``; the worst paths of the
       grade (``make grade-worst-paths``) beside 1.0's
   * - G3
     - medium
     - The bench runs at 1.0 ns by default and places ``hclk`` edges
       between whole nanoseconds, which fails at 0.833 ns, since 2.5 ns is
       three periods and 1 ps. Its late-synchronizer plan for
       ``u_regs.armed`` counts on 2.5 ``clk`` cycles per ``hclk`` cycle,
       and the fabric guard proof on two or three ``clk`` rises per
       ``hclk`` period.
     - Every bench run of the grade gets ``+period_ns=0.833``. The grade's
       bench, a patch on the copy that removes no check
       (``grade/1200/bench.patch``), derives the ``hclk`` phases and the
       late-synchronizer plan from the period. The proof runs again with
       three or four rises per ``hclk`` period.
     - The grade's twelve bench runs and gate-level runs; the
       late-synchronizer ``crossing`` run catching ``u_regs.armed``;
       ``make formal`` (the proof at the grade's ratio and its variants
       that must fail)
   * - G4
     - low
     - The chip was told to keep its ``rst_n`` wire under 940 ps, one
       period less the block's 55 ps. At 0.833 ns only about 778 ps is
       left.
     - The grade's integration notes give the chip's bound, with every
       other figure that changes for the chip.
     - Flat timing of ``rst_n`` at SS; the integration notes, section
       *Release 2.0*

Release 2.1: spare cells
------------------------

The plan of the spare cells was read against the requirements, the
released floorplans and flow scripts, the project's own checks, the
worst-path records and the sign-off command's notes before the spares were
built. Each finding below came with its failing case and changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Spare scan flops created before global placement have their clock
       tied low, so the stitch step, which takes the flops clocked by
       ``clk``, misses the tile's 24 and stops on its count of every scan
       flop. Created later, the floorplan check's chain trace still finds
       24 scan flops on no chain (72 at the top).
     - The spares are created after global placement and stitching, under
       the prefix ``spare_``. The stitch count and the chain trace leave
       out exactly that prefix and print how many they left out. Spare
       gates are dont_touch, spare flops are not, since a dont_touch flop
       stops the tree builder.
     - CI's flow of the 2.1 tile through placement and its floorplan
       check (``make tilesp-check``); the spare check, seen to fail on a
       layout without one island (``make check-spares-faults``)
   * - S2
     - high
     - A flop whose clock pin is tied low is an unclocked register. The
       flow's timing-setup check fails on the 24 spare clock pins, in CI
       too, and flat timing and the hand-off check list 8 x 24 + 72 = 264
       registers without a clock.
     - The flow's timing-setup check and flat timing drop pins of
       instances named with the spare prefix from the unclocked list and
       print the count. Any other unclocked register still fails.
     - CI's flow through global placement; ``make spares-flat-timing``
       and ``make spares-handoff-check``
   * - S3
     - medium
     - Islands within 35 um of the control logic held 154 logic cells and
       28 flops, against 202 logic cells and 25 flops for 1.1's change made
       again in metal. The plan did not say what fix the mix supports.
     - The control block gets a 4 x 5 grid (20 islands). Release 2.1
       supports a fix of about half of 1.1's change there, and of about 20
       logic cells and 4 flops in each tile region, as its record states.
     - The spare check's per-region inventory and ``make spare-reach``;
       the run record *Release 2.1 spare cells*
   * - S4
     - medium
     - A spare gate 20 um away costs about 34 ps of gate and 5 to 18 ps of
       extra load at the old driver, 40 to 50 ps in all, not 5 to 10 ps. A
       gating fix on the tile's estimator accumulator (+22.7 ps) would end
       at about -20 ps.
     - A metal fix is budgeted as one gate and two wires. Paths with less
       than about 50 ps of setup slack, among them the estimator's product
       and block accumulator, cannot take one.
     - The run record *Release 2.1 spare cells* lists the path groups
       under 50 ps
   * - S5
     - low
     - The mix summed to 16 cells with its tie pair while the totals used
       18, so the cell counts and shares were wrong.
     - The mix is 18 cells, 16 logic cells and a tie pair. Shares of cells
       and of area are given apart.
     - The spare check's inventory

Release 2.2: saturation flags
-----------------------------

The plan of the saturation flags, made in metal on 2.1's routed top, was
read against the requirements and the plan's sections that it builds on
before the ECO was built. Each finding below came with its failing case and
changed the plan. The last column names the run or check that covers it;
the run record *Release 2.2 metal-only ECO* gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - A set term built from the sweep word and the stepper's saturation
       alone is not tied to a write-back, so other traffic through the
       stepper sets a bit, and a saturation still high after a sweep meets
       every clear, which then never wins.
     - The saturation is registered per stepper and qualified by the
       update's write-back, and the set term is that register and the
       update's registered per-tile write strobe. A held channel takes a
       zero step.
     - Bench run ``saturation``; sign-off ``equiv`` and ``rtl`` of the
       routed netlist against the patched RTL
   * - M2
     - high
     - Three to five spare gates of 40 to 50 ps each after the stepper's
       adder would miss setup at 0.833 ns by about 70 ps.
     - The saturation goes into a spare flop beside the stepper, and the
       flags are set one cycle later. In 2.1's netlist the clamp is merged
       into the adder, so no net carries the saturation: the limit is
       rebuilt from the adder's carries in 25 and 16 spare gates, in the
       islands next to each stepper.
     - Sign-off ``slack`` of ``mec_top_eco2``; flat timing; the record's
       slack at the patch points
   * - M3
     - medium
     - Synthesizing the changed cones again takes the whole read mux, more
       cells than stand in reach.
     - The patch is made at the read register's inputs as a function of the
       old nets: 2.1's read mux stays whole in the RTL and is found in the
       routed top by functional comparison. Bind stops when a master is
       needed more often than it stands in reach.
     - ``make check-eco2-bind-stop`` (the patch as mapped by synthesis
       alone stops on NOR2); sign-off ``frozen`` with zero cells added
   * - M4
     - medium
     - Flags behind one gate on a leaf arrive late at FF and miss hold on a
       bare scan hop; a gate whose test enable stays low stops the chain in
       shift mode.
     - The gate takes the input of a ``clk`` leaf buffer, its test enable
       is on ``scan_en`` and the ten flops join a ``clk`` chain. One spare
       gate for all eight flags still came 80 ps late at FF and broke the
       clock slew limit, so the gate has a copy in each island that holds
       a flag.
     - Hold at FF and SS by sign-off; ``make check-eco2-scan`` through the
       lengthened chain
   * - M5
     - low
     - One clear bit for all channels erases a saturation that happens
       between software's read of ``STATUS`` and its clear.
     - The clear is per channel: ``CMD[8+c]`` clears ``SAT[c]``.
     - Bench run ``saturation`` (a clear of one bit while another stays
       set)

Release 2.3: power recovery
---------------------------

The plan of the power recovery was read against the requirements, the
released specification, the run records, the sign-off summaries and the
SRAM's timing view before the first implementation run. Each finding below
came with its failing case and changed the plan. The run record *Release
2.3 power recovery* gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A memory clock gate enabled from the accumulator's schedule alone
       stays closed for software's snapshot reads, which wait out ``BUSY``
       and meet no sweep; enabled a cycle ahead of the registered enables it
       closes on the access edge and loses the last access of a run.
     - The gate's enable is the OR of the macro's own read and write
       enables, which are registered terms (the snapshot read from
       ``u_regs`` included) and are sampled by the macro on the same edge.
     - Bench runs ``snapshot`` and every other run bit-exact on 2.3's RTL
       and netlist; ``make lp-proofs`` (the gated wrapper against 2.2's)
   * - P2
     - high
     - A gate inside the memory wrapper drives two 25 fF clock pins with an
       edge over 300 ps at TT and loses the macro's 110 ps clock lead, for
       which 1.0 took 560 hold buffers.
     - The gate stands at the head of the macro's early branch: the tree
       step connects it to the tap and puts the BUFx12f between the gate
       and the pins. The tap is taken 150 ps ahead of the leaf instead of
       110 ps, for the gate's own delay.
     - Sign-off ``clocks`` and ``slack`` at FF of ``mec_top_lp``; the
       top's hold-buffer count by input kind
   * - P3
     - medium
     - A floor of 50 ps for every group lets the cell step take groups with
       80 ps down to 50 ps, where a spare gate with 35 um of wire no longer
       fits.
     - Each level's floor is derived from a spare NAND2x1 with the level's
       reach of wire at SS (``make lp-fix-cost``): 50 ps at the tile (44 ps,
       raised to the least allowed) and 61 ps at the top (60 ps). Repair
       aims at the floor and the recovery keeps it.
     - ``make lp-slack-groups`` against 2.2's groups
   * - P4
     - medium
     - The proofs of added gates and enables were planned in the open
       prover, while equivalence belongs to the equivalence checker.
     - Each changed unit is proved sequentially equal to 2.2's in the
       equivalence checker, with its job files among the tool files.
     - ``make lp-proofs``; the tool notes
   * - P5
     - medium
     - A clock gate judged by its own power against its registers' leaves
       out the hold and leaf buffers that its late branch takes (2.0's
       snapshot registers took 823).
     - A gate is judged on a routed layout with its branch's hold at FF
       and the hold buffers counted: the SRAM gates took 68 hold buffers
       at the macro inputs (none in 2.2) for 17.9 mW; the strobe gate's
       buffers were not counted apart from the repair changed with it. The
       ADC-input buffers stay in the baseline.
     - The record's measure table; sign-off ``slack`` at FF; the top's
       hold-buffer count
