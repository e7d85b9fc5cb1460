Release 2.1 spare cells
=======================

Release 2.1 is release 2.0 built again with islands of spare cells in the
base layers of both levels, as ``mec_tile_spares`` and ``mec_top_spares``
(``flow/mec_tile_spares/``, ``flow/mec_top_spares/``, ``grade/spares.mk``).
The islands are placed by ``flow/common/spares.tcl`` after global placement
and scan stitching (floorplans, section *Spare cells*). Setup is at SS and
hold at FF, from sign-off's extraction.

First runs
----------

The tile's first run placed its twelve islands as planned and passed its
floorplan check, the spare check and, later, sign-off with every check.

The top's first run placed its islands on wrong rows. Its rows are cut at
the tiles and the SRAMs, so the row list holds several segments for one
row, and the step took an island's place in that list for its row number.
24 of the 36 islands landed on lower rows (the north strip's inside the
tile row, control islands over the SRAMs), and
the grid check after detailed placement listed their cells as unconnected::

    [WARNING PSM-0039] Unconnected instance spare_control_c1_r2_flop0/VDD at location (27.189um, 35.370um).

The step now keeps the row segments by row index and takes an island's
cells into the segment that holds them. The second run stopped in the
tree step's late-leaf script, which walks from every clock gate's output
and found the spare gate's output open::

    The error arose in /work/main/flow/mec_top_1200/post_cts.tcl, line 60.
    Error: cts.tcl, 90 invalid command name "NULL": a call before this one found nothing

That script now leaves out clock gates whose output is open. It is 2.0's
own script, and the change leaves 2.0's layout as it was (the clean run
below rebuilt 2.0 with it, with the same figures). The third run reached
GDS, and a sign-off run of it was stopped after ``slack``, ``electrical``,
``equiv`` and ``lvs`` had passed, to free the machine for the clean run.

Rewriting the tile's views, unchanged, made the top synthesize and lay out
again by date alone. The netlist and the final DEF came out equal to the
earlier ones, and views are now replaced only when their content changes.

Results
-------

The clean sign-off run of commit ``2493e8e`` (run 7) built 2.1 after 2.0
and gave SIGNOFF PASS for ``mec_tile_spares`` (27 checks) and
``mec_top_spares`` (29). Its routed DEFs, netlists and views equal the
work build's byte for byte, and the base-layer compare of each level against the
work build passed. Both levels against 2.0 beside it:

=============================== ================ ================ ================ ================
figure                          2.0 tile         2.1 tile         2.0 top          2.1 top
=============================== ================ ================ ================ ================
setup at SS                     +22.7 ps         +42.6 ps         +78.9 ps         +84.2 ps
hold at FF                      +9.2 ps          +8.6 ps          +3.1 ps          +4.0 ps
placed cells                    16,712           16,827           24,698           24,992
utilization                     61.5%            62.0%            80.7%            80.8%
SLVT share, highest stage       8.6% (placed)    8.5% (placed)    3.5% (synth.)    3.5% (synth.)
hold buffers at the top         --               --               1,652            1,191
drop, VDD and VSS               0.15%, 0.11%     0.14%, 0.16%     0.87%, 0.85%     0.86%, 0.87%
power on the workload, TT       11.4 mW          11.4 mW          136.9 mW         136.6 mW
clock slew at registers, TT     27.6 ps          27.9 ps          28.4 ps          28.5 ps
port register skew              7.1 ps           5.3 ps           25.1 ps          20.7 ps
=============================== ================ ================ ================ ================

Flat timing of 2.1 gave setup +42.5 ps and hold +4.1 ps (2.0: +22.7 and
+3.1 ps), and the hand-off set loaded as a macro stayed within 1.42 ps of
it. The drop of both levels added is 1.01% on VDD and 1.03% on VSS, within
1.1's 1.65% and 1.70%. Synthesis of the tile gave 2.0's netlist, and that
of the top 17,093 cells against 17,088, since it reads the tile's new
views. The islands moved the other cells of each level, so the placement
and the tree differ from 2.0's, and the figures moved with them. The tile
gained setup margin at the estimator and the top lost 461 hold buffers,
but neither move was aimed at, and none follows from the spares
themselves.

Spare check, at both levels on the finished layouts (``make
check-tilesp-spares check-topsp-spares``)::

    region   grid  islands  of  cells  logic  flops  clock gates  row sites  worst um
    core    2 x 6       12  12    216    192     24           12     306210     17.39
    control  4 x 5       20  20    360    320     40           20     442636     17.98
    south    8 x 1        8   8    144    128     16            8      61448     26.08
    north    8 x 1        8   8    144    128     16            8     184344     28.67

The spares of a level are 1.3% of the tile's placed cells (216 of 16,827)
and 2.6% of the top's (648 of 24,992).

``make spare-pictures`` draws the routed tile with its islands marked
(``runs/mec_tile_spares_layout.png``) and the top's control block with its
20 islands between and around the SRAM pairs
(``runs/mec_top_spares_control.png``).

Supported fix
-------------

A fix in metal needs spares near its cone. ``make spare-reach`` counts the
spares within reach: 20 um in the tile and 35 um at the top, Manhattan,
with logic meaning the 13 gates of an island (NAND, NOR, inverters, AOI,
OAI, XOR, buffers), apart from its two flops and its clock gate.

In the control block the cone of 1.1's change, taken as the 100 registers
and clock gates of that change found by name in 2.1's top (its 74
endpoints and its 26 new registers and clock gate; its gates have other
names in 2.1), spans 40.3 x 64.5 um. Within 35 um of it stand 13 of the 20
islands: 169 logic cells, 26 flops and 13 clock gates. 2.1 therefore
supports a fix of about half of 1.1's change there (about 100 logic cells,
13 flops and one clock gate), as planned. Every row site of the strips
reaches one island (13 logic cells, 2 flops, 1 clock gate).

In the tile, 75.1% of the row sites reach at least 20 logic cells and 4
flops within 20 um, the fix that the plan gives for a tile region. The
rest lie within 8 um of the core's edge, where a site sees one island in
full and reaches at least 9 logic cells and 2 flops:

=================== ========== ========== =======
distance from edge  row sites  short      share
=================== ========== ========== =======
0 to 2 um           37,270     33,034     88.6%
2 to 4 um           36,632     25,468     69.5%
4 to 6 um           32,978     14,472     43.9%
6 to 8 um           32,044     3,361      10.5%
8 um and over       167,286    0          0%
=================== ========== ========== =======

So 2.1 supports a tile fix of about 20 logic cells and 4 flops away from
the core's edge, and of about 9 logic cells and 2 flops within 8 um of it,
where the input and output registers stand. 24 sites at the east edge
have no clock gate within 20 um.

A metal fix costs one spare gate and two wires, about 40 to 50 ps at SS,
so a path group with less setup slack cannot take one. ``make
spares-slack-groups``, with sign-off's extraction, lists three in the
tile and none at the top:

================================ ========= ========= ========
group                            endpoints under     worst
                                           50 ps
================================ ========= ========= ========
tile, estimator accumulator      952       8         +42.5 ps
tile, estimator product          628       4         +44.0 ps
tile, correction lane sums       120       1         +47.6 ps
tile, correction tiers           596       0         +58.5 ps
top, DDC output ports            531       0         +79.8 ps
top, accumulator (``u_acc``)     7,862     0         +83.8 ps
================================ ========= ========= ========

The correction's lane sum (``correction.lane[2].total_q``) joins the two
estimator groups that the plan named. Its control, the coefficient load
and the strobes keep over 120 ps.

Base-layer compare
------------------

``make base-compare`` against the work build's 2.1 tile passed on 19
layers and 34,971 components in 10 s, and ``make base-compare-top`` on
the top (20 layers, 63,227 components) in 28 s::

    19/0    M1 drawing             334113       334113         0.0000               0  equal
    19/251  M1 pin                 120632       120632         0.0000               0  equal
    19 base layers compared, 15 upper layers left out
    PASS every base layer and component placement is equal

Against 2.0 both levels fail, on 12 layers and 15,288 moved components in
the tile (81 s) and 13 layers at the top (296 s).

Not checked
-----------

No fix was made on 2.1, so the timing of a real metal fix and the routing
of spare connections through the dense tile are untried. The spares'
leakage is in sign-off's power. The spares in reach were counted by
place, not by the function a fix needs.
