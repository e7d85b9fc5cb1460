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
