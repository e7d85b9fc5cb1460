Whole sign-off runs
===================

The tile and the top were each given a whole sign-off run (``signoff run
signoff/<level>.toml --record``), the tile first, since the top's
``levels`` check reads the tile's passing run.

First runs
----------

The tile passed every check (26 passed, the rest not applicable). The top
passed 28 checks and stayed open on ``levels`` alone::

  OPEN  levels       0 of 1 items passed, 0 s
          fail mec_tile: build/signoff/mec_tile/report.json says PASS, but changed since: rtl/mec_regs.sv

Between the two runs a bench test had found a fault in the bus crossing
(review table, P1): the held response was cleared by a compute reset after
the fabric side had seen the acknowledge, so a read cut that way ended OKAY
with zero data. The response registers lost their reset. That changed the
RTL that the tile's run had been judged with, since the tile is tested in
place by the top's bench.

Rebuild of the top
------------------

The top was rebuilt from synthesis with the new RTL. Its clock-tree step
then stopped::

  Error: cts.tcl, 90 no register tree found for u_bank_a_active.u_macro

The new tree had a ``CKINVDCx16`` clock inverter under its root inverter,
and the walk that finds the leaf next to each SRAM knew only ``BUF`` and
``INV`` cells, so it found no leaf. It now follows the ``CKINVDC`` cells
too. The rest of the flow ran unchanged.

Second runs
-----------

The tile was run again on the same layout, with the same figures, and
passed. The top's run on its rebuilt layout gave SIGNOFF PASS with 29
checks::

  PASS  levels       1 of 1 items passed, 0 s
  figures: bench_gsps=32 synth_cells=16957 die_area_um2=55222 core_area_um2=53926 cell_area_um2=4930.3 wire_length_um=1.7597e+05 power_mw=116 period_ns=1 setup_slack_ns=0.13814 hold_slack_ns=0.005506
  SIGNOFF PASS mec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================== =========== =========== =========
top figure               first       rebuilt     limit
======================== =========== =========== =========
setup slack, SS          +183.8 ps   +138.1 ps   0
hold slack, FF           +5.0 ps     +5.5 ps     0
static drop              1.58%       1.58%       2.0%
cell area                4,904 um2   4,930 um2
hold buffers             9,184       9,480
verdict                  OPEN        PASS
======================== =========== =========== =========

The excerpts of both runs are in ``runs/signoff/``, and
``runs/signoff.csv`` holds both levels' recorded figures.

Flat timing of the rebuilt top with the tile's netlist and parasitics in
each copy passed in both modes: setup +79.5 ps at SS (inside the tiles),
hold +3.5 ps at FF (``scan_in`` into a tile). The project's own checks on
the rebuilt top passed: SLVT 2.2%, largest flop fanout 7, all 41 scan
chains, the four-state reset run, and the clock check (insertion 146 to
268 ps, skew 108 ps at SS when the tiles' early clock pins are counted as
sinks).

Hold buffers
------------

The rebuilt top carries 9,480 hold buffers (4,400 after the clock tree and
5,080 after global routing). A count of what each one drives on the routed
database gives::

  chained behind another hold buffer   4,372
  SI of a scan flop                    3,121
  D of a flop                          1,359
  buffers and inverters                  972
  SRAM data and address pins              36

So most scan hops between neighbouring flops get two or three buffers. The
tile, with the same hold margin and flop type, needed 382 for 3,218 flops.
Whether the chain order (stitched by location before the tree exists)
joins flops whose clocks part near the root, so that the 5% derate acts on
most of the tree, or the margin itself, is the cause was not settled in
this run.
