Top floorplan
=============

The top ``mec_top`` is a hard macro of 427.572 x 102.6 um. The eight tiles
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
tile outline                    43.74 x 87.48 um
tile pitch                      47.088 um (109 steps of 0.432 um)
channel between tiles           3.348 um
tile row                        373.356 um wide, x 53.136 to 426.492 um
control block                   52.056 um wide, full core height
south strip                     4.32 um (16 rows)
north strip                     8.64 um (32 rows)
margin, core to die             1.08 um on each side
core                            425.412 x 100.44 um, 372 rows of 7,878 sites
die                             427.572 x 102.6 um
=============================== =============================================

The die width is the sum of the margins, the control block and the tile
row. The row is seven tile pitches plus one tile, and it ends flush with
the core's east edge. The height is the sum of the margins, the two strips
and the tile. The tiles stand on a 0.432 um grid, the common multiple of
the site (0.054 um) and the M5 track (0.048 um), so that the tiles' M5 pins
fall on the top's own tracks. A pitch of 109 grid steps is the least that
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
46% utilization, and the 2.16 um between the rows and the tiles is left to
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
``u_bank_a_snapshot.u_macro`` R0       17.28, 15.12      west, registers
``u_bank_a_active.u_macro``   MY       25.64, 15.12      east, engines
``u_bank_b_snapshot.u_macro`` R0       17.28, 60.48      west, registers
``u_bank_b_active.u_macro``   MY       25.64, 60.48      east, engines
============================= ======== ================= ================

A pair is 16.72 um wide. The rows beside a pair must be at least 14 um long,
or they get no tap, and a 2 um halo is kept around each macro and the tile
row. The block is therefore at least 14 + 2 + 16.72 + 2 + 14 + 2 = 50.72 um
wide, and 52.056 um once the row starts on its grid. Bank A is the southern
pair and bank B the northern one. The three gaps of about 14.8 um above,
between and below the pairs take the logic that serves both banks.

Each macro has 62 live inputs, which need about five hold buffers each at
the fast corner. These 310 buffers per macro take about 23 um2 within 5 um
of the pin edge. The block's placed cells fill about a third of its free
rows, which leaves that room and more for the clock tree.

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
``scan_in[32:34]``,        south over the control block, x 6 to 12 um
``scan_in[38]``
``scan_out[32:34]``,       north over the control block, x 6 to 12 um
``scan_out[38]``
``scan_in[35:37]``         south middle of the west, centre and east third
                                 of the tile row
``scan_out[35:37]``        north as ``scan_in[35:37]``
``rst_n``, ``hclk``,       west  south to north: ``rst_n``, ``ahb_hresetn``,
``ahb_*``                        the AHB controls and address, ``hclk``,
                                 write data, read data, ``ahb_hreadyout``,
                                 ``ahb_hresp``, at 0.96 um
========================== ===== ============================================

The stitcher splits the top's ``clk`` flops into six stripes of equal count
from west to east. About two thirds of them stand in the control block, so
chains 32 to 34 lie over it and chains 35 to 37 each take about a third of
the strips.

M7 reservation
--------------

One third of the M7 tracks over the whole block belong to the chip's
transmit buses. They are kept as eight full-height bands of M7 routing
blockage, one centred over each tile, since the top routes no bus over the
tiles.

=============================== =============================================
figure                          value
=============================== =============================================
M7 tracks over the die          6,681 (pitch 0.064 um)
one third                       2,227 tracks
band per tile                   279 tracks, 17.856 um
reserved in all                 2,232 tracks (33.4%)
free M7 over each tile          12.94 um on either side of its band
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
M7           0.544 um  7.848 um  up       six pairs per tile pitch, in step with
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
lines.

The top's share of the static drop is 2.0% of the supply, and the tile's
1.0%. With the supplies fed over the M9 straps, 2 mW per SRAM, the top's
cells at an activity of 0.2 and each tile at 8.3 mW, the drop estimated on
the placed top is 0.74% on VDD and 0.47% on VSS, at the snapshot SRAMs. At
20 mW per tile it is 1.13%, at the tiles. The tile's power is that of its
own placed netlist at the same activity. Both figures are estimates from
the tile's abstract and the SRAM's typical view. The run record
*Top power grid* gives the comparison with a grid whose M7 pitch ignored
the tiles.

Clock tree
----------

The clock tree is built in a later step of the flow. ``clk`` enters at
the middle of the south edge, so the trunk runs along the south strip, 187
um east to ``u_tile7`` and 240 um west to the far side of the control block.
The tree will treat each tile's ``clk`` pin as a sink that carries the
tile's own insertion delay, which the tile's timing view gives
(``max_clock_tree_path``), so that the tiles' registers line up with the
strips' registers. The SRAMs' clock pins will be taken off the tree before
it is built and joined to the register tree afterwards, so that the macros
are clocked with the flops beside them. ``hclk`` reaches only the AHB slave
and its synchronizers, at the west end. The port budgets count from the
mean clock arrival at the top's own registers, so the constraints are read
again once the tree is built.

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
placement, and it works on a routed DEF as well.
