Tile floorplan
==============

The tile ``mec_tile`` is a hard macro of 48.87 x 97.74 um, twice as tall as
wide. Samples, coefficients and strobes enter on the south edge, corrected
samples and partial sums leave on the north edge, and the logic is placed
so that data flows from south to north: input and coefficient registers
near the south edge, the multiplier array in the middle, and the output
register, the estimator's accumulators and the holding register near the
north edge. Signals are routed on M2 to M6, and the supply pins are the M6
straps, on which the level above lands its vias.

Outline
-------

The outline was sized from the trial synthesis at ``TAPS`` = 4, at the slow
corner, with every flop counted at the size of the scan flop that replaces
it after the floorplan (a ``DFFHQNx1`` of 0.2916 um2 becomes an ``SDFHx1``
of 0.3645 um2).

=================================== ===================
figure                              value
=================================== ===================
cells of the trial synthesis        15,346
flops                               3,218
cell area as synthesized            2,356.0 um2
cell area with scan flops           2,590.5 um2
core at 58% utilization             4,466 um2
core as drawn                       46.71 x 95.58 um
utilization of the core as drawn    58.0%
margin, core to die, each side      1.08 um
die                                 48.87 x 97.74 um
=================================== ===================

With a margin m on each side and a core width w, a die of ratio 1:2 has a
core height of 2w + 2m. Solving w (2w + 2m) = 4,466 um2 for m = 1.08 um
gives w = 46.72 um, which is rounded to 46.71 um, a whole number of row
heights (0.27 um). The core width then falls on the site grid (0.054 um),
the core height on the row grid, and the die is exactly 1:2. The core holds
354 rows of 865 sites. ``make tile-outline`` repeats this calculation on the
current netlist.

The margin of 1.08 um (4 rows, 20 sites) holds no cells. It takes the pin
shapes and lets the router leave each pin before it meets the first row.

Pins
----

Signal pins are on M5 and spread evenly along their edge, between points
1.08 um in from each corner, in the order below from west to east. Each
phase's samples lie under its corrected outputs, phase 0 to the west.

===== ===== ======== =============================================================
edge  pins  pitch    order, west to east
===== ===== ======== =============================================================
south 75    0.623 um ``scan_in[0]``, ``smp_data[11:0]``, ``scan_in[1]``,
                     ``smp_data[23:12]``, ``smp_valid``, ``blk_start``,
                     ``coef_wr``, ``coef_addr[3:0]``, ``coef_data[3:0]``,
                     ``clk``, ``rst_n``, ``coef_data[11:4]``, ``coef_commit``,
                     ``scan_en``, ``smp_data[35:24]``, ``scan_in[2]``,
                     ``smp_data[47:36]``, ``scan_in[3]``
north 91    0.513 um ``scan_out[0]``, ``out_data[13:0]``, ``scan_out[1]``,
                     ``out_data[27:14]``, ``out_valid``, ``psum_valid``,
                     ``psum_addr[4:0]``, ``psum_data[23:0]``,
                     ``out_data[41:28]``, ``scan_out[2]``,
                     ``out_data[55:42]``, ``scan_out[3]``
===== ===== ======== =============================================================

Within a bus the lowest bit lies furthest west. The pitch is 46.71 um over
the pin count, about 13 M5 tracks (0.048 um) on the south edge and 10 on
the north edge. ``clk`` and ``rst_n`` sit at the middle of the south edge, so
the clock tree starts at the centre of the tile, and the coefficient bus and
the strobes, which reach all four phases, sit beside them. The partial sums
take the middle of the north edge for the same reason.

Power grid
----------

================== ======== ======== ========== ============================
layer              width    pitch    direction  use
================== ======== ======== ========== ============================
M1, M2             0.018 um 0.27 um  across     rails along the cell rows
M5                 0.216 um 2.16 um  up         straps, VDD and VSS 1.08 um
                                                apart
M6                 0.16 um  2.16 um  across     straps and supply pins, VDD
                                                and VSS 1.08 um apart
================== ======== ======== ========== ============================

Vias join M1 to M2, M2 to M5 and M5 to M6. A pitch of 2.16 um is 8 rows and
40 sites. Each pair of straps blocks about 27% of the M5 tracks and 24% of
the M6 tracks. With straps at 4.32 um the via stacks from the rails and the
M5 straps dropped about 1.6% at 60 mW, so the pitch was halved and the M5
straps widened. The tile's share of the static drop is 1.0% of the supply.
The drop is measured at sign-off with the supplies fed at the M6 pins.

Taps
----

Tap cells close every row at both ends and stand every 25 um along the rows
in a checkerboard, so that no cell lies more than about 13 um from a tap on
either well.

Scan
----

After the floorplan every flop is replaced by its scan twin of the same
drive and threshold voltage, with ``SE`` on ``scan_en``. After global
placement the flops are split into four stripes of equal count, west to
east, and chain k is stitched through stripe k from ``scan_in[k]`` at the
south edge to ``scan_out[k]`` at the north edge, in bands of four rows
that run alternately east and west. A buffer beside the last flop drives
the scan output. Each chain holds about 805 flops, under the limit of
about 1,000.

Placement
---------

Global placement aims at a density of 0.65, a little above the 58% of the
floorplan, and spreads the rest. Cells added by timing repair and the
clock tree come on top of the 58%.

Checks
------

``make tile-check`` holds the placed tile to this plan: the outline and its
ratio, a utilization of 56 to 60% at the floorplan and at most 75% once
placed, no cell in the margin, every port on its edge and layer, ``clk``
and ``rst_n`` within a tenth of the width from the middle, phases in order,
four complete chains of at most 1,050 flops, grid and signal layers within
the limits, and at most 35% of the cells on SLVT. The flow itself stops at
global placement on an unconstrained endpoint, a constraint that matches
nothing, a macro that is loose, off the grid, outside the core or on
another, and a supply pin on no supply net or a grid in pieces.

Spare cells (release 2.1)
-------------------------

Release 2.1 places twelve islands of spare cells over the tile's core, on
a grid of two columns and six rows (cells of about 23.4 x 15.9 um), each
at the free place nearest to its cell's centre. Each island holds 18 cells
in three rows, about 3.4 x 0.81 um:

============ ===================== =====
row          cells                 width
============ ===================== =====
south        two ``SDFHx1`` scan   2.70
             flops
middle       ``ICGx1``, three      3.40
             ``NAND2x1``, the
             ``TIELOx1`` and
             ``TIEHIx1``, three
             ``NOR2x1``, one
             ``INVx1``
north        one ``INVx1``,        2.65
             ``AOI22x1``,
             ``OAI22x1``,
             ``XOR2x1``, two
             ``BUFx4``
============ ===================== =====

All are LVT. Every input of an island is on its ``TIELOx1`` (data, scan,
enable and clock pins alike), and every output is open, so a spare has a
known state and draws no clock power. The 216 spares are 1.3% of the
tile's placed cells and take 0.6% of its core area (28.3 um2). A row site is
at most 17.4 um (Manhattan) from the nearest island, within the plan's
20 um.

The step that places them (``flow/common/spares.tcl``) runs after global
placement and scan stitching and before detailed placement, which moves
the movable cells off the islands. The islands are fixed, and the gates
and the tie nets are marked dont_touch, so repair, the tree and fill leave
them alone. The flops are not marked, since the tree builder stops at a
dont_touch flop; their clock pins are on the tie, which no tree reaches.

