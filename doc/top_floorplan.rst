Top floorplan
=============

The top ``mec_top`` is a hard macro of 489.294 x 112.86 um. The eight tiles
``u_tile0`` to ``u_tile7`` stand in one row from west to east, with the
top's own logic in three places around them: a south strip under the row,
a north strip over it and a control block at the west end. Samples enter
on the south edge below their tiles and corrected samples leave on the
north edge above them, so every channel's data path is a straight column.
Signals are routed on M2 to M7. The supply grid reaches from the cell rails
up to M9, whose straps are the supply pins of the macro.

Outline
-------

=============================== =============================================
figure                          value
=============================== =============================================
tile outline                    48.87 x 97.74 um
tile pitch                      52.272 um (121 steps of 0.432 um)
channel between tiles           3.402 um
tile row                        414.774 um wide, x 73.44 to 488.214 um
control block                   72.36 um wide, full core height
south strip                     4.32 um (16 rows)
north strip                     8.64 um (32 rows)
margin, core to die             1.08 um on each side
core                            487.134 x 110.7 um, 410 rows of 9,021 sites
die                             489.294 x 112.86 um
=============================== =============================================

The die width is the sum of the margins, the control block and the tile
row. The row is seven tile pitches plus one tile, and it ends flush with
the core's east edge. The height is the sum of the margins, the two strips
and the tile. The tiles stand on a 0.432 um grid, the common multiple of
the site (0.054 um) and the M5 track (0.048 um), so that the tiles' M5 pins
fall on the top's own tracks. A pitch of 121 grid steps is the least that
leaves a channel of 3 um or more.

The outline follows the tile. If the tile outline changes, ``DIE_AREA``
and ``CORE_AREA`` must be derived again, and the macro placement stops with
an error until they agree.

Tile row and channels
---------------------

Every tile is placed upright (R0), at the same height, 5.4 um above the die
edge. Each channel is blocked for placement over the full height of the
tile row, and rows within 2 um of a tile are cut, so no cell stands in a
channel. The channels carry only the M7 and upper supply straps and the few
wires that pass between the strips.

Strips
------

The south strip holds the feeder, whose capture and alignment registers are
785 flops, the last stages of the two coefficient buses and the strobe
pipelines. Its eight rows under the tile row (2.16 um) hold these at about
44% utilization, and the 2.16 um between the rows and the tiles is left to
the wires that enter the tiles' south pins.

The north strip holds the output registers (464 flops) and the partial-sum
capture (192 flops). Its height is set by wiring rather than by cells. All
192 partial-sum wires run west along it into the control block, and at the
west end of ``u_tile0`` they cross the strip on M2, M4 and M6. With a strip
of 4.32 um these crossings took about half of the tracks there. At 8.64 um
they take a quarter, which leaves room for the clock tree and hold buffers.
The run record *Top north strip* gives the comparison.

Control block
-------------

The control block holds the four SRAMs, the accumulator and update engines,
the registers, the AHB slave and the reset synchronizer. Each bank's two
macros stand upright and back to back, so that both face their logic.

============================= ======== ================= ================
macro                         orient   lower left (um)   pins face
============================= ======== ================= ================
``u_bank_a_snapshot.u_macro`` R0       18.144, 17.28     west, registers
``u_bank_a_active.u_macro``   MY       26.504, 17.28     east, engines
``u_bank_b_snapshot.u_macro`` R0       18.144, 66.96     west, registers
``u_bank_b_active.u_macro``   MY       26.504, 66.96     east, engines
============================= ======== ================= ================

The block is sized by its cells. At ``TAPS`` = 4 they take about
2,980 um2 with every flop at scan size, most of them the master
coefficients and the power accumulators and their snapshot, which live in
flops at this setting. A block of 72.36 um by the core height, less the two
pairs and their 2 um halos (1,326 um2), leaves 6,684 um2, so the cells fill
about 45% of it before the clock tree and hold repair. The rows beside a
pair must also be at least 14 um long, or they get no tap. The pairs stand
at least 16 um in from the west edge, on the first 0.432 um grid point
where both macros of a pair are crossed by two M5 straps of each supply
(see Power grid). That point is 17.064 um from the core edge, which leaves
15.06 um of rows to the west for the registers and the AHB slave and
34.58 um to the east for the engines.
Bank A is the southern pair and bank B the northern one. The three gaps of
about 18.2 um above, between and below the pairs take the logic that serves
both banks.

Each macro has 62 live inputs, which were planned at about five hold
buffers each at the fast corner, 310 buffers or about 23 um2 within 5 um
of the pin edge per macro. With the macros clocked ahead of their flops
(Clock tree, below) they need about 15 each. The placed block fills
about 45% of its free rows, which leaves that room.

Pins
----

Signal pins are on M5 on the south and north edges and on M4 on the west
edge. The east edge has none.

========================== ===== ============================================
ports                      edge  place
========================== ===== ============================================
``adc_data``,              south under the tile pin that the bit feeds,
``adc_valid``                    channel c under ``u_tile<c>``
``ddc_data``,              north over the tile pin that drives the bit,
``ddc_valid``                    channel c over ``u_tile<c>``
``scan_in[4c+k]``          south under pin ``scan_in[k]`` of ``u_tile<c>``
``scan_out[4c+k]``         north over pin ``scan_out[k]`` of ``u_tile<c>``
``clk``                    south middle of the tile row, between ``u_tile3``
                                 and ``u_tile4``
``scan_en``                south four M5 tracks east of ``clk``
``scan_in[32:38]``,        south over the control block, x 6 to 20 um
``scan_in[40]``
``scan_out[32:38]``,       north over the control block, x 6 to 20 um
``scan_out[40]``
``scan_in[39]``            south 2 um west of the middle of the tile row
``scan_out[39]``           north 2 um west of the middle of the tile row
``rst_n``, ``hclk``,       west  south to north: ``rst_n``, ``ahb_hresetn``,
``ahb_*``                        the AHB controls and address, ``hclk``,
                                 write data, read data, ``ahb_hreadyout``,
                                 ``ahb_hresp``, at 0.96 um
========================== ===== ============================================

The stitcher splits the top's ``clk`` flops into eight stripes of equal
count from west to east. About seven eighths of them stand in the control
block, so chains 32 to 38 lie over it and chain 39 takes both strips. Each
chain holds about 930 flops at ``TAPS`` = 4, within the specification's
limit of about 1,000.
Once the tree stands, each chain is taken again leaf buffer by leaf
buffer, with the same flops and the same first and last flop, so that most
hops join two flops on one leaf and need no hold buffer (run record *Top
hold repair*).

M7 reservation
--------------

One third of the M7 tracks over the whole block belong to the chip's
transmit buses. They are kept as eight full-height bands of M7 routing
blockage, one centred over each tile, since the top routes no bus over the
tiles.

=============================== =============================================
figure                          value
=============================== =============================================
M7 tracks over the die          7,645 (pitch 0.064 um)
one third                       2,549 tracks
band per tile                   319 tracks, 20.416 um
reserved in all                 2,552 tracks (33.4%)
free M7 over each tile          14.23 um on either side of its band
=============================== =============================================

The top puts no M7 wire and no via pad with M7 metal in a band, and its
grid connects to the tiles outside the bands. The block's LEF must leave
the bands open on M7. Because the router's abstract writer turns routing
blockages into obstructions, the band blockages are removed from the
database before the abstract is written.

Power grid
----------

============ ========= ========= ======== =========================================
layer        width     pitch     runs     use
============ ========= ========= ======== =========================================
M1, M2       0.018 um  0.27 um   across   rails along the cell rows
M5           0.12 um   4.32 um   up       straps, VDD and VSS 2.16 um apart
M6           0.288 um  about     across   straps, VDD and VSS 1.056 um apart,
                       4.32 um            one pair in the middle of each strip
M7           0.544 um  8.712 um  up       six pairs per tile pitch, in step with
                                          the tile row, none in the bands
M8           1.6 um    10.8 um   across   straps
M9           1.6 um    10.8 um   up       straps and supply pins
============ ========= ========= ======== =========================================

The M6 pitch is stretched from 4.32 um so that one pair falls in the middle
of each strip, since the strips are too low to be sure of a pair at a fixed
pitch. The M7 pitch is one sixth of the tile pitch, so that every tile gets
the same straps. The band removes those over its middle, and three straps
on each side land on the tile's M6 supply pins, three of each net per tile.
The cuts between M6 and M7 stand at 0.08 um and those between M8 and M9 at
0.114 um, since the default via arrays break the spacing rules of those cut
layers. The M5 straps pass over the SRAMs and land on their M4 supply
lines. Each macro draws its power through 19 M4 lines of each supply, and
with one VDD strap across it a snapshot macro dropped 2.02% at sign-off.
The pairs are therefore placed where every macro spans two straps of each
net, which brought the drop to 1.52% on VDD and 1.58% on VSS.

The top's share of the static drop is 2.0% of the supply, and the tile's
1.0%. With the supplies fed over the M9 straps, 2 mW per SRAM, each tile at
8.3 mW (its own placed netlist at an activity of 0.2) and the top's cells
at the same activity, the drop estimated on the placed top is 0.27% at
the tiles (0.66% at 20 mW per tile), 1.5% in the control block, and 2.04%
at one cell, the clock gate of the power snapshot. The estimate clocks
that gate's 768 flops every cycle, where in operation it opens once a
period. These are estimates from the tile's views and the SRAM's typical
view. On the routed top and the workload's activity (40.3 mW at TT),
sign-off reads 1.52% on VDD and 1.58% on VSS, both at the SRAMs. That
figure counts the SRAMs and the tiles only with the power that their
Liberty views and the limits state, so it is an estimate too. The run
record *Top power grid* gives the comparison with a grid whose M7 pitch
ignored the tiles.

Clock tree
----------

``clk`` enters at the middle of the south edge, so the trunk runs along
the south strip, 207 um east to ``u_tile7`` and 281 um west to the far side
of the control block. Each tile's ``clk`` pin is a sink that carries the
tile's own insertion delay, which its timing view gives
(``max_clock_tree_path``, about 130 to 160 ps at SS), so the tree reaches
the tile pins about that much earlier than the top's own registers, and
the tiles' registers line up with the strips' registers.

The SRAMs' clock pins are taken off the net before the tree is built,
since the tree builder would otherwise put them on the tiles' early
branches. Once the tree stands, each macro gets a buffer of its own beside
its clock pins. It is fed from the tree net nearest the macro's leaf whose
driver is at least 110 ps (``SRAM_CLOCK_LEAD``, at SS) ahead of that leaf
buffer's input, through a tap buffer beside that driver, so that the
branch's wire stays off the tree's own net. The macro asks about 50 ps of
hold on every input at FF, and its paths have over 500 ps of setup slack,
so it is clocked ahead of the flops that drive it. Joined to a leaf net
directly, the pins and their wire slowed that leaf's edges to 130 ps at TT,
over the 60 ps limit. ``hclk`` reaches only
the AHB slave and its synchronizers, at the west end.

=========================================== ========= ========= =========
figure, routed top (clean sign-off run)     SS        TT        FF
=========================================== ========= ========= =========
mean arrival at the top's ``clk`` registers 297 ps    223 ps    182 ps
largest offset of a ``clk`` port register   11 ps     10 ps     12 ps
from that mean
largest clock slew at a register                      27 ps
SRAM clock pins, earliest arrival           142 ps              81 ps
=========================================== ========= ========= =========

The port budgets count from the mean clock arrival at the top's own
registers, so the constraints are read again once the tree is built, and
timing is repaired after that at the slow and the fast corner.

Checks
------

``make top-floorplan-check`` holds the placed top to this plan. It fails
when a tile is missing, turned or out of the row, a channel is over 10 um or
holds a cell or lacks its blockage, an SRAM is not upright or a pair does
not face outwards, a port is on another edge than the table above or an
ADC or DDC bit lies outside its tile's span, ``clk`` is more than 5 um from
the middle of the row, the bands hold less than a third of the M7 tracks or
are not full height, any M7 metal lies in a band, or a signal is routed
above M7 or a supply above M9. It reads the DEF that the flow writes after
placement. ``make top-route-check`` runs the same rules on the detailed
router's DEF, since the finish step takes the routing blockages, and with
them the bands, out of the final DEF.

Release 2.0
-----------

The 1.2 GHz grade keeps this floorplan, the pin plan, the M7 bands and the
M9 straps, so its abstract equals 1.1's. Two things differ, both in the
grade's own scripts (``flow/mec_top_1200/``).

The grid gains metal where the drop builds up. At 1.2 GHz each SRAM counts
with 8.6 mW in sign-off's analysis (its view's power on the workload and
the specification's 2 mW), and with 1.1's grid the top dropped 1.74% on
VDD and 1.81% on VSS at the macros, which leaves the block over its share
once the tile's part is added. Most of that drop lies in the macros' M4
lines and the M5 and M6 straps over them, and even an M8 without
resistance left 1.56% and 1.64% (run record *Release 2.0 layout*). The
grade's grid therefore has:

============ ========= ========= ======== =========================================
layer        width     pitch     runs     change from 1.1
============ ========= ========= ======== =========================================
M5           0.12 um   1.08 um   up       added over each SRAM, in its macro grid
M6           0.288 um  2.16 um   across   added over each SRAM
M7           0.544 um  4.32 um   up       two pairs added over each SRAM
M8           1.6 um    5.4 um    across   half of 1.1's pitch over the whole die
============ ========= ========= ======== =========================================

The macros' own M7 pairs are needed because the core's M7 pitch leaves no
VDD strap over the two unmirrored macros, whose new straps then had no way
up to M8. In the clean sign-off run of commit ``607105e`` the top drops
0.87% on VDD and 0.85% on VSS, both at a tile's supply pin, and 0.62% on
VDD at the worst SRAM.

The tree is built as for 1.0, but two groups of registers came out well
before the mean arrival at FF: the DDC output registers, whose output
budgets count from that mean, and the 1,536 power accumulators, which the
snapshot registers copy. After the tree each leaf that clocks only
registers of one of these groups gets one more buffer of its own size
(113 leaves), which took the top from 2,707 to 1,652 hold buffers. The
``HOLD`` flops of release 1.1 and their clock gate are in the netlist from
synthesis on, so the tree is built with them.

Release 2.1
-----------

Release 2.1 keeps release 2.0's floorplan, grid, tree scripts and abstract
and adds 36 islands of spare cells, with the tile's island mix (section
*Spare cells* of the tile floorplan), placed by the same step after global
placement and stitching. Their regions are found by query from the placed
tiles and SRAMs:

============= =================================== ======= ===============
region        extent                              islands worst distance
============= =================================== ======= ===============
control block core's west edge to ``u_tile0``,    20      18.0 um
              full height, SRAMs and a 2 um halo
              left out, 4 x 5 grid (cells of
              18.1 x 22.1 um)
south strip   under the tile row, 4.32 um tall    8       26.1 um
north strip   over the tile row, 8.64 um tall     8       28.7 um
============= =================================== ======= ===============

The worst distance is the Manhattan distance from a row site of the
region to its nearest island, within the plan's 35 um. In the strips one
island stands under or over the middle of each tile, 52.27 um apart, and
none stands over a tile or in a channel. Two control islands whose grid
cells fall on an SRAM pair (column 1, rows 1 and 3) stand at the free
place nearest to their cell's centre, east of the pair's halo. The 648
spares are 2.6% of the top's placed cells.

The late-leaf step of the tree leaves out clock gates whose output is
open, which are the spare gates, since they clock nothing.

