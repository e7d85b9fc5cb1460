Release 1.0
===========

After the clean sign-off run (record *Clean sign-off run*), the whole
sign-off was run again at each level with the release bars,
``signoff run signoff/<level>.toml --release``, on the same clone of commit
``2c7e806`` and its build, each into a folder of its own. A release run
passes only with nothing open, and it also holds the figures to those that
the clean run recorded in ``runs/signoff.csv`` (the ``record`` check). Both
passed. The two ran side by side, four cores each, for 13 minutes (tile)
and 38 minutes (top).

Tile::

  PASS  slack        30 of 30 items passed, 214 s
  PASS  coverage     3 of 3 items passed, 434 s
  PASS  bench        15 of 15 items passed, 514 s
  PASS  drc          3 of 3 items passed, 698 s
  PASS  gatesim      24 of 24 items passed, 699 s
  PASS  mutants      2 of 2 items passed, 746 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

  PASS  slack        36 of 36 items passed, 137 s
  PASS  clocks       16 of 16 items passed, 431 s
  PASS  bench        16 of 16 items passed, 498 s
  PASS  coverage     3 of 3 items passed, 506 s
  PASS  ir           2 of 2 items passed, 511 s
  PASS  drc          3 of 3 items passed, 1782 s
  PASS  mutants      2 of 2 items passed, 1901 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are those of the clean run: setup +79.8 and +158.8 ps at SS,
hold +9.4 and +4.1 ps at FF, drop 0.13% and 1.58%, power 9.46 and 114.8
mW. No pending item stands in ``signoff/``.

What the release leaves as it was: the four mutant survivors that
sign-off's bars allow (two with committed proofs), the SRAM's typical-only
view behind every SRAM path, power and drop figure, and the hand-off files'
``generated-by`` lines. The README lists them under *Open items*.

Release 1.1
===========

Release 1.1 (the channel hold, run record *Release 1.1 ECO*) was built and
signed off in the fifth clean sign-off run: ``make signoff`` in a fresh
clone of commit ``1f72cfc`` with an empty build folder, from 12:45 to
14:35 UTC on 2026-12-25 (110 minutes). It rebuilt 1.0's tile and top, which
gave SIGNOFF PASS with 27 and 29 checks and the figures of 1.0's record
unchanged, made the ECO on the rebuilt top, and ran its whole sign-off,
which gave SIGNOFF PASS with 30 checks (the lines are in
``runs/signoff/mec_top_eco1.txt``). In the same run 1.0's twelve bench runs
passed on 1.1's RTL and netlists, and every own check of both releases
passed: ``check-tile``, ``check-top``, ``check-eco1`` (SLVT share 2.67%,
fanout 11, clock tree, 41 chains flushed, four-state reset run, the bench
with late synchronizers, 1,282 hold buffers), flat timing and the chip load
of both hand-off sets, 1.1's abstract against 1.0's, and the TAPS sweep.

The release bars were then run on that clone and its build,
``signoff run signoff/mec_top_eco1.toml --release -j 4``, into a folder of
its own. It passed in 36 minutes::

  PASS  frozen       6 of 6 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  slack        36 of 36 items passed, 190 s
  PASS  clocks       16 of 16 items passed, 454 s
  PASS  rtl          6 of 6 items passed, 514 s
  PASS  bench        16 of 16 items passed, 568 s
  PASS  coverage     3 of 3 items passed, 690 s
  PASS  ir           2 of 2 items passed, 704 s
  PASS  drc          3 of 3 items passed, 2056 s
  PASS  mutants      2 of 2 items passed, 2151 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mec_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

1.0's two configurations still pass ``--only lock`` on the same clone, so
1.0's RTL is the locked one. The figures: setup +145.7 ps at SS, hold
+4.6 ps at FF, drop 1.58%, power 114.8 mW, 24,207 placed cells; the ECO's
targets met with 228 cells added, 181 removed, none resized or moved and
810 nets rerouted. No pending item stands in ``signoff/``.

What the release leaves as it was: the survivors that sign-off's mutant
bars allow, the SRAM's typical-only view behind every SRAM path, power and
drop figure, the hand-off files' ``generated-by`` lines, and the later
clock of the ``HOLD`` flops behind their new clock gate. The README lists
them under *Open items*.

Release 2.0
===========

Release 2.0 (the 1.2 GHz grade, run record *Release 2.0 layout*) was built
and signed off in the sixth clean sign-off run: ``make signoff`` in a fresh
clone of commit ``607105e`` with an empty build folder, started at 17:36
UTC on 2026-12-25. ``make`` ran release 2.0 beside releases 1.0 and 1.1,
each in a log of its own. The grade's part ended at 18:30 (54 minutes):
SIGNOFF PASS for ``mec_tile_1200`` with 27 checks and for ``mec_top_1200``
with 29 (the lines are in ``runs/signoff/mec_tile_1200.txt`` and
``mec_top_1200.txt``), and every own check of the grade passed:
``check-tile1200`` and ``check-top1200`` (SLVT share 6.6% and 3.2%,
fanout 17 and 7, clock trees, 4 and 41 chains flushed, the four-state
reset run, the bench with late synchronizers at 0.833 ns, 1,652 hold
buffers under 2,000), flat timing in both modes and corners (setup
+22.7 ps, hold +3.1 ps), the chip load of the hand-off set (within
2.47 ps) and the drop of both levels added (1.01% on VDD, 0.96% on VSS).
The routed DEFs and netlists equal the work build's byte for byte (the
GDS files differ in the time stamp that the merge writes). The
other part rebuilt 1.0 and made 1.1 on it, with SIGNOFF PASS for
``mec_tile`` (27 checks), ``mec_top`` (29) and ``mec_top_eco1`` (30), 1.0's
bench on 1.1's RTL and netlists, every own check of both releases and the
same figures in ``runs/signoff.csv`` as run 5. The whole run, with the
comparison of 2.0's abstract with 1.1's (equal line for line, 1,023 pins)
and the TAPS sweep, ended at 19:16 after 100 minutes.

The floorplan rules of both grade levels and the SLVT share after every
stage were added to ``make grade-signoff`` after that commit. They were
run on the same build by hand with the later scripts, and passed: the
tile's placed checks (364 items), the top's rules on the router's DEF, and
an SLVT share of 5.3%, 8.6%, 6.7%, 6.6% and 6.6% in the tile and 3.5%,
0.9%, 2.5%, 3.2% and 3.2% at the top after synthesis, placement, the
tree, routing and the finish.

The release bars were then run on that clone and its build, beside the
rest of the run, into folders of their own:
``signoff run signoff/mec_tile_1200.toml --release -j 3`` passed in 16
minutes with 28 checks, and ``signoff run signoff/mec_top_1200.toml
--release -j 4`` in 32 minutes::

  PASS  equiv        6 of 6 items passed, 133 s
  PASS  slack        36 of 36 items passed, 220 s
  PASS  rtl          6 of 6 items passed, 536 s
  PASS  coverage     3 of 3 items passed, 541 s
  PASS  ir           2 of 2 items passed, 583 s
  PASS  bench        16 of 16 items passed, 598 s
  PASS  clocks       16 of 16 items passed, 626 s
  PASS  gatesim      24 of 24 items passed, 779 s
  PASS  drc          3 of 3 items passed, 1776 s
  PASS  mutants      2 of 2 items passed, 1912 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mec_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures: tile setup +22.7 ps at SS and hold +9.2 ps at FF; top setup
+78.9 ps and hold +3.1 ps; 38.415 GS/s; drop 0.15% (tile) and 0.87%
(top); power 11.4 mW per tile and 136.9 mW for the block on the workload
at TT. ``tb/pending`` holds no row, since nothing of the grade is open.

What the release leaves as it was: the thin hold at the top, the
survivors that sign-off's mutant bars allow (``u_ahb.cleared`` among them
again), the SRAM's typical-only view behind every SRAM path, power and
drop figure, and the hand-off files' ``generated-by`` lines. The README
lists them under *Open items*.

Release 2.1
===========

Release 2.1 (release 2.0 with spare cells, run record *Release 2.1 spare
cells*) was built and signed off in the seventh clean sign-off run: ``make
signoff`` in a fresh clone of commit ``2493e8e`` with an empty build
folder, started at 20:28 UTC on 2026-12-25. ``make`` ran 1.0 and 1.1 in one
log and 2.0 and then 2.1 in two more. The 2.0 part gave the figures of run
6 again. The 2.1 part ran from 21:24 to 22:13: SIGNOFF PASS for
``mec_tile_spares`` with 27 checks and for ``mec_top_spares`` with 29
(``runs/signoff/mec_tile_spares.txt`` and ``mec_top_spares.txt``), and
every own check of 2.1 passed: ``check-tilesp`` and ``check-topsp`` (SLVT
share 7.1% and 3.2%, fanout 17 and 7, clock trees, 4 and 41 chains
flushed, 1,191 hold buffers under 2,000, the spare check at both levels),
the tile's placed floorplan checks, the top's rules on the router's DEF,
the SLVT share after every stage (at most 8.5% and 3.5%), flat timing in
both modes and corners (setup +42.5 ps, hold +4.1 ps), the chip load of
the hand-off set (within 1.42 ps) and the drop of both levels added (1.01%
on VDD, 1.03% on VSS). Its routed DEFs, netlists and views equal the work
build's byte for byte. The 1.0 and 1.1 part gave SIGNOFF PASS for
``mec_tile``, ``mec_top`` and ``mec_top_eco1`` and passed every own check,
but its last step, the compare of 1.1's abstract with 1.0's, looked for
1.0's abstract in 2.1's hand-off folder, since ``make handoff`` had moved
to 2.1, and failed::

    FAIL missing build/mec_spares/handoff/mec_top.lef, which the flow has not made yet
    make[2]: *** [eco/eco1.mk:205: eco1-lef-compare] Error 1

So ``make signoff`` ended with exit 2 after 105 minutes, and the steps
after the three parts (the abstract compares of 2.0 and 2.1, the spare
check's bad layouts and the TAPS sweep) did not run. On that build the
four abstracts were compared by hand, line for line but for the writer's
comment, and are equal: 1.0's, 1.1's, 2.0's and 2.1's top, and 2.0's and
2.1's tile. Commit ``ac5177f`` names 1.0's folder in that compare.

The release bars were then run on that clone and its build, beside the
eighth run: ``signoff run signoff/mec_tile_spares.toml --release -j 4``
passed in 13 minutes with 28 checks::

  PASS  equiv        5 of 5 items passed, 52 s
  PASS  bench        15 of 15 items passed, 500 s
  PASS  slack        30 of 30 items passed, 621 s
  PASS  drc          3 of 3 items passed, 699 s
  PASS  mutants      2 of 2 items passed, 746 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mec_tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/mec_top_spares.toml --release -j 4`` then passed in
31 minutes with 30 checks::

  PASS  slack        36 of 36 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 285 s
  PASS  ir           2 of 2 items passed, 539 s
  PASS  drc          3 of 3 items passed, 1754 s
  PASS  mutants      2 of 2 items passed, 1855 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mec_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures: tile setup +42.6 ps at SS and hold +8.6 ps at FF; top setup
+84.2 ps and hold +4.0 ps; 38.415 GS/s; drop 0.16% (tile) and 0.87%
(top); power 11.4 mW per tile and 136.6 mW for the block on the workload
at TT. ``tb/pending`` holds no row.

The eighth clean sign-off run, of commit ``ac5177f``, was started at 22:07
in another fresh clone beside the release bars above, and ended at 23:57
after 110 minutes with exit 0: SIGNOFF PASS at all seven levels, every own
check of every release, the abstracts of 1.1 (against 1.0), 2.0 (against
1.1) and 2.1 (against 2.0, tile and top) equal, the spare check rejecting
both bad layouts, and the TAPS sweep (12 runs). Every routed DEF equals run
7's, and its ``runs/signoff.csv`` equals the committed one.

Release 2.2
-----------

The ninth clean sign-off run, of commit ``c3e9c53``, started at 02:36 in a
fresh clone and its ``make signoff`` ended at 05:05 after 149 minutes. It
gave SIGNOFF PASS for all eight levels, with every own check of releases
1.0 to 2.1, and for ``mec_top_eco2``::

  PASS  frozen       6 of 6 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 201 s
  PASS  ir           2 of 2 items passed, 611 s
  PASS  drc          3 of 3 items passed, 1917 s
  PASS  mutants      2 of 2 items passed, 2099 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS mec_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Its next step, 2.1's bench on 2.2's RTL and netlist, failed at once::

  fail run/test=saturation,seed=1,period_ns=0.833: BENCH FAIL, after: error: 0.000 ns: unknown test saturation

The variant's design description had been written from 2.2's, whose list
of runs holds the saturation run that 2.1's bench does not know. So
``make signoff`` ended with exit 2, and the steps after it did not run.
Commit ``5f21f5d`` writes the variant from 2.1's description, and
``116bdb3`` makes the copy again when its make include changes. On the
same build, at ``116bdb3``, the steps that had not run then ran in 22
minutes and all passed: 2.1's 12 runs on 2.2's RTL and netlist (bench 16
of 16, gatesim 24 of 24), 2.2's own checks (``make check-eco2``: SLVT
3.22%, fanout 7, clock tree, 41 chains, four-state reset, the bench with
late synchronizers, 1,191 hold buffers, the spare check with 118 spares in
use), the bind step's stop, the bands, the base-layer compare against 2.1
(equal) and the layers that differ (M2 to M7, VIA12 to VIA67, M1 shapes of
no area), flat timing with 2.1's tile (setup +42.5 ps at SS, hold +1.7 ps
at FF), the hand-off set (chip load within 1.42 ps), the drop of both
levels (1.01% VDD, 1.03% VSS), 2.2's abstract against 2.1's (equal), 2.0's
against 1.1's and 2.1's against 2.0's (equal, tile and top), the spare
check's two bad layouts (rejected) and the TAPS sweep (12 runs). Run 9's
routed DEFs equal the work build's, and its ``runs/signoff.csv`` rows for
1.0 to 2.1 equal the committed ones.

The release bars were then run on that clone and its build, beside the
remaining steps: ``signoff run signoff/mec_top_eco2.toml --release -j 4``
passed in 38 minutes with 31 checks, its figures within 2% of the ones that
run 9 recorded::

  PASS  frozen       6 of 6 items passed, 57 s
  PASS  bench        16 of 16 items passed, 900 s
  PASS  drc          3 of 3 items passed, 2056 s
  PASS  mutants      2 of 2 items passed, 2226 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mec_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

No pending list exists: ``tb/pending`` and ``signoff/pending`` are absent.
