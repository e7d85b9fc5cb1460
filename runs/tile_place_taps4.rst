Tile placement, TAPS = 4
========================

With ``TAPS`` set to 4 the outline was drawn again from the trial
synthesis, at 48.87 x 97.74 um, and the tile was taken through floorplan,
scan insertion, placement, clock tree and global routing. The settings are
those of the first placement at ``TAPS`` = 3, which had placed and timed
with 60 ps or more to spare, so none was changed. The figures are of the
latest RTL revision, which synthesizes to 15,338 cells and 3,218 flops.

===================== ============ ============ ============ ============
figure                placed       clock tree   global route limit
===================== ============ ============ ============ ============
worst setup slack     +87.1 ps     +69.9 ps     +66.5 ps     -50 ps
total negative slack  0            0            0
worst hold slack      -9.5 ps      +10.0 ps                  0
cells                 15,819       16,378
cell area             2,654 um2    2,678 um2    2,719 um2
utilization           59.5%        60%          61%
SLVT share            2.8%         2.7%                      35%
routing overflow                                0
===================== ============ ============ ============ ============

The placed figures use ideal clocks, and the placed hold miss is again the
path from ``scan_in`` to the first flop of a chain, which the clock tree
step repairs (382 hold buffers). Global routing repairs 79 more hold ends
at the fast corner. The figure at global routing comes from the router's
estimate of the routed wires, the others from the placement::

  [INFO CTS-0901]  Latency 145.2 - 162.2 ps, skew 17.0 ps, largest slew at a register 39.1 ps
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
  Total           558903        112055           20.05%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 91486 um

Worst paths by stage, with the tree built:

============================================== ========= ======================
endpoint                                       slack     stage
============================================== ========= ======================
``estimator...slots[1].correlation.product_q`` +69.9 ps  estimator product, the
                                                         cycle after stage 7
``correction.lane[2].total_q[14]``             +80.2 ps  5, carry-propagate add
``correction.lane[2].tier[5]...bit_q``         +184.6 ps 4, Booth rows and five
                                                         carry-save levels
``coefficients.phases[2].sum_q[11]``           +264.5 ps coefficient commit
``taps[3].phases[2]...reset_n_copy_q``         +386.2 ps 3, sample history
``correction.corrected[23]``                   +587.7 ps 6, round and saturate
============================================== ========= ======================

The estimator's product and the correction's final add bind, as at
``TAPS`` = 3, and the fourth tap cost stage 4 about 28 ps. No RTL change is
needed at this margin. The product starts at a regressor copy that drives
ten loads, and a second copy for the upper partial products would be the
first step if the margin were lost.

``make tile-check`` passed all 364 checks: 58.0% at the floorplan, 59.5%
placed, four chains of 805, 805, 805 and 803 flops, 2.8% SLVT. The placed
netlist is equivalent to the RTL with ``scan_en`` at 0. Timing views of the
tile for the level above were written from the clock tree step.

Not run: detailed routing, extraction, IR drop and sign-off timing, so the
slack rests on estimated wires.
