Integration notes
=================

``mec_top`` is delivered as one hard macro in ASAP7. It holds the eight
tiles, the four SRAMs and the top's own logic, and the chip sees it only
through its pins, its M9 supply straps and the M7 bands that it leaves
open. ``make handoff`` writes the hand-off set of release 2.3 into
``build/mec_lp/handoff`` and ``make eco2-handoff`` that of release 2.2
into ``build/mec_top_eco2/handoff``, and ``make handoff-check`` loads that
set as a chip would and holds its port timing to flat timing of the block.
``make signoff`` writes release 1.0's set into ``build/handoff``.
``make handoff-pins`` prints the outline, pins, straps and bands given
below from the abstract and the router's DEF.

The figures come from the clean sign-off run (run record *Clean sign-off
run*), which rebuilt both levels from a clean checkout of commit
``2c7e806`` with ``make signoff`` on 2026-12-25 and wrote the hand-off set
and its chip load check. The routed layouts, the sign-off reports and the
views given below are all of that run.

Hand-off set
------------

=================================== =================================================
file                                content
=================================== =================================================
``mec_top.gds``                     layout, with the tile's layout in each of its
                                    8 placements (the SRAM cells are empty)
``mec_top.lef``                     abstract with pins, M9 supply straps and
                                    obstructions on M1 to M9, the M7 bands open
``mec_top.v``                       routed netlist of the top with the tile's module
``mec_top_slow.lib``,               timing models at SS and FF
``mec_top_fast.lib``
``mec_top_func_slow.sdc`` and       constraints of each mode at each corner, port
three more                          budgets as numbers
``mec_top_slow.spef``,              the top's parasitics
``mec_top_fast.spef``
``mec_tile_slow.spef``,             the tile's parasitics, read once for each copy
``mec_tile_fast.spef``              (``read_spef -path u_tile0`` and so on)
=================================== =================================================

ASAP7 has one set of extraction rules, so both corners' parasitics are the
same extraction. The netlist, parasitics and constraints together time the
block flat. The abstract, the timing models and the constraints are what a
chip that treats the block as a macro needs.

Outline
-------

================================ ===========================================
figure                           value
================================ ===========================================
size                             489.294 x 112.86 um
origin                           lower left corner, at 0, 0
class                            ``BLOCK``, no symmetry declared
orientation                      upright (R0), as the pin sides below assume
signal routing inside            M2 to M7, with M7 only outside the bands
supply pins                      M9
================================ ===========================================

Pins
----

Every signal pin is a single shape on the die edge, 0.024 x 0.084 um on M5
and 0.084 x 0.024 um on M4.

====== ===== ===== ====================================== ====================== ==============
edge   layer pins  ports                                  span                   pin step
====== ===== ===== ====================================== ====================== ==============
south  M5    435   ``adc_data`` (384), ``adc_valid`` (8), x 6.012 to 486.828 um  0.624 um
                   ``scan_in`` (41), ``clk``, ``scan_en``
north  M5    497   ``ddc_data`` (448), ``ddc_valid`` (8), x 6.012 to 486.876 um  0.528 or
                   ``scan_out`` (41)                                             0.480 um
west   M4    89    ``ahb_*`` (87), ``hclk``, ``rst_n``    y 14.172 to 98.652 um  0.960 um
east   --    0
====== ===== ===== ====================================== ====================== ==============

The step is that between neighbouring pins within a group. Channel c's
ADC pins lie from x = 75.468 + 52.272c to 120.300 + 52.272c um, under its
tile, and its DDC pins over about the same span on the north edge. ``clk`` is at
x = 280.812 um, the middle of the tile row, and ``scan_en`` 0.192 um east
of it. The top's own chains 32 to 38 and chain 40 enter and leave over the
control block (x 6 to 20 um), and chain 39 at x = 278.844 um. On the west
edge ``rst_n`` is lowest (y = 14.172 um) and ``hclk`` is at y = 35.292 um.
The order of every port is given in the top floorplan (*Top floorplan*,
section *Pins*).

Supplies
--------

The supply pins are the block's M9 straps, which run nearly the full
height of the die.

====== ====== ======= ======== ======== ============================= ===================
net    layer  straps  width    pitch    centres                       height
====== ====== ======= ======== ======== ============================= ===================
VDD    M9     45      1.6 um   10.8 um  x 9.180 to 484.380 um         y 1.071 to 111.789
VSS    M9     45      1.6 um   10.8 um  x 3.780 to 478.980 um         y 1.071 to 112.580
====== ====== ======= ======== ======== ============================= ===================

VDD and VSS alternate, 5.4 um apart. The abstract blocks M8 and M9 over
the whole die, so the chip's supply lands on the straps from above, through
V9 from the kit's pad layer. The straps stop 1.071 um short of the south
edge and up to 1.071 um short of the north edge, so an M9 connection
across the edge would have to cross the obstruction. The chip must reach
every strap of each net. The sign-off drop analysis fed each net over all
45 straps along their length, and a supply that feeds fewer straps, or
feeds them at a few points only, has not been analysed.

Static drop inside the block, at TT (0.7 V) with the workload's activity:

======== ================== ================================ ======================
level    net                worst drop                       limit
======== ================== ================================ ======================
top      VDD                1.52% (10.7 mV), at an SRAM      2.0%
top      VSS                1.58% (11.0 mV), at an SRAM      2.0%
tile     VDD                0.13% (0.92 mV)                  1.0%
tile     VSS                0.12% (0.84 mV)                  1.0%
======== ================== ================================ ======================

The specification's limit is 3% per rail for the whole path from the chip's
supply to a cell. Taking the worst point of both levels together, although
the top's lies at the SRAMs and not under a tile, the block uses 1.65% on
VDD and 1.70% on VSS, which leaves 1.35% and 1.30% (9.4 and 9.1 mV) to the
chip's own grid up to the straps. The levels' own limits, 2.0% and 1.0%,
would leave the chip nothing, so it is held to the measured figures. The
drop counts each SRAM with its view's power on the workload and the
specification's 2 mW added (7.5 mW at 1.0 GHz), and each tile with the
power of its own workload run, and is an estimate because of the SRAM's
typical-only view.

Reserved M7 bands
-----------------

One third of the M7 tracks over the block are left to the chip's transmit
buses. They form eight bands of full height, one centred over each tile,
in which the block has no metal and the abstract has no obstruction and no
pin on M7. The rest of M7 is blocked. Every other layer is blocked over
the bands too, so the buses must cross the block on M7 alone, from the
south edge to the north edge.

======= ======================= ======== =======
band    x                       width    tracks
======= ======================= ======== =======
1       87.728 to 108.144 um    20.416   319
2       139.952 to 160.368 um   20.416   319
3       192.240 to 212.656 um   20.416   319
4       244.528 to 264.944 um   20.416   319
5       296.816 to 317.232 um   20.416   319
6       349.040 to 369.456 um   20.416   319
7       401.328 to 421.744 um   20.416   319
8       453.616 to 474.032 um   20.416   319
======= ======================= ======== =======

The M7 track pitch is 0.064 um, and the bands hold 2,552 of the 7,645 M7
tracks over the die (33.4%). ``make handoff`` fails when an M7 obstruction
or pin lies in a band, when the bands hold less than a third of the tracks
or are not full height, or when M7 outside them is not fully blocked.

Clocks
------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other,
and every crossing between them lies inside the block. Each has a tree of
its own inside the block, which the timing models give as the clock tree
path from the pin to the earliest and the latest register, with the early
and late derate:

====== ====== ========================= =========================
clock  corner earliest register, early   latest register, late
====== ====== ========================= =========================
clk    SS     229.8 ps                  317.6 ps
clk    FF     143.9 ps                  196.5 ps
hclk   SS     48.1 ps                   53.6 ps
hclk   FF     30.8 ps                   34.2 ps
====== ====== ========================= =========================

The figures are for a rising edge of 20 ps at the pin. The models hold
them for transitions from 0 to 319 ps.

The chip's tree should take the block's clock pins as sinks that carry
this insertion delay, as the top's own tree does with its tiles, so that
the registers on the chip side of a port are clocked together with the
block's registers. The port budgets count from one register of the block
near the mean arrival, whose arrival the constraint files hold as numbers:

====== ====== ============== ==============
clock  corner early          late
====== ====== ============== ==============
clk    SS     272.4 ps       320.8 ps
clk    FF     166.2 ps       197.5 ps
hclk   SS     51.5 ps        61.9 ps
hclk   FF     31.4 ps        37.0 ps
====== ====== ============== ==============

An input budget of 400 ps on ``adc_data`` at SS thus reads as 720.8 ps
after the edge at ``clk``. The input and output budgets themselves are the
specification's.

Resets
------

Both resets are active low and must be held for the specification's
minimum length. The specification (*MEC specification*, section *Clocks
and resets*) and the interface (*MEC interface*, section *Resets*) give
what is seen at the ports during and after each.

================ ============== ============================== =========================================
reset            minimum        assertion and release          clears alone
================ ============== ============================== =========================================
``rst_n``        8 ``clk``      asynchronous at the pin, then  the compute domain (tiles, strips,
                 cycles         a two-flop synchronizer and a  accumulator and update engines, every
                                tree of equal depth, so every  register that software sees) and the
                                unit leaves reset at the same  ``clk`` side of the bus crossing
                                edge (S = R + 5)
``ahb_hresetn``  8 ``hclk``     assertion through a two-flop   the AHB slave and the ``hclk`` side of
                 cycles         synchronizer, release          the crossing, while the compute domain
                                synchronous to ``hclk``        runs on
================ ============== ============================== =========================================

``ahb_hresetn`` is timed as an AHB input, with the 1.1 ns budget of the
bus. ``rst_n`` has no budget of its own. Its path to the synchronizer is
bounded to one ``clk`` period, of which the block takes 55 ps at SS (flat
timing). The timing model cannot hold that bound, since it keeps the
synchronizer's clock latency inside the pin's check and so reads the pin
about 270 ps late at SS. The chip should therefore bound its own wire to
``rst_n`` to 940 ps. The release may come at any phase of ``clk``, so R is
known only to within one cycle.

Scan
----

The block has 41 chains: four in each tile, eight of the top's ``clk``
flops and one of its ``hclk`` flops. Both clocks run at 100 MHz while the
chains shift, and ``scan_en`` holds every clock gate open.

======== =============== ======== =============================
chains   place           clock    flops per chain
======== =============== ======== =============================
0 to 31  tile c, chain k ``clk``  805 (k = 0 to 2), 803 (k = 3)
         (chain 4c + k)
32 to 38 top             ``clk``  932
39       top             ``clk``  930
40       top, AHB slave  ``hclk`` 85
======== =============== ======== =============================

These are the counts of the flow's scan report for the routed top and
tile. The top's chains are taken again by clock leaf once its clock tree
is built, with the same flops, lengths and end flops, so their order is
that of the report written after the tree. The longest chain takes 932
shift cycles (9.32 us at 100 MHz). A chain may return its pattern
inverted, since the scan flop drives the chain from an inverted output,
and the project's scan shift check (``make check-top``) prints which
chains do.

``scan_in`` and ``scan_out`` have the budgets of the ADC and DDC ports
(400 ps in, 500 ps out), on ``hclk`` for chain 40 and on ``clk`` for the
rest. ``scan_en`` is held low in functional mode and high in shift mode, so
neither mode's constraints time it. Where the tester switches it between
shift and capture, it must settle at every scan flop and clock gate before
the next edge. The SS model gives it a setup of 876 to 886 ps before the
edge at ``clk`` and a hold of 186 to 197 ps (467 to 486 ps and 121 to
125 ps at FF), and a setup of 532 to 540 ps against ``hclk`` at SS.

Timing views
------------

============== ============================================================
item           views
============== ============================================================
corners        SS and FF of the kit, one corner a file
modes          constraints for ``func`` and ``shift``, and one timing model
               a corner for both
timing models  written from the netlists of both levels with sign-off's
               extraction of each, as flat timing reads them
included       the 5% derate on cells and wires, each clock tree as clock
               tree paths, the SRAMs' typical view with a 10% derate
left out       port drivers (the chip's own drivers count), and the path
               exceptions with ``-through`` or ``-to``, which bound the
               crossings between the clocks inside the block
============== ============================================================

The models are written with ``scan_en`` free, so they hold the scan ports'
arcs as well as those of ``scan_en``. A shift-mode model written once for
comparison had the same arcs within 0.01 ps, so no separate one is
delivered. The derate is inside every arc, so a chip timer that also
derates the block's arcs counts it twice.

``make handoff-check`` found the chip's load within 2.8 ps of flat timing
at every port and both corners, in functional mode, for the setup and hold
requirements at the inputs and the arrivals at the outputs, with
``rst_n`` as the one exception above. Slack differs by more, because flat
timing picks its budget reference over the tiles' registers as well, and
because numbers cannot carry the reconvergence credit between a port's
register and the reference. Output budgets as numbers are therefore up to
35 ps stricter on hold than flat timing's.

Paths through the SRAMs, the block's power and its static drop rest on the
SRAM's typical-only view, and are estimates.

Power
-----

On the testbench's workload run at TT, with ``clk`` at 1 ns and ``hclk`` at
2.5 ns, sign-off reads 114.8 mW for the block:

============================= ==========
part                          power
============================= ==========
tiles and SRAMs               105.7 mW
top's own cells               9.1 mW
block                         114.8 mW
============================= ==========

Each tile counts with the 9.456 mW of its own workload run, and each SRAM
only with what its Liberty view and the limit of 2 mW give, so the figure
is an estimate. The activity comes from a run without cell delays, which
leaves glitch power out.

Release 1.1
-----------

Release 1.1 adds the register ``HOLD`` and reads 1 in ``ID[7:0]``. It is
an ECO of the routed top (run record *Release 1.1 ECO*), with 1.0's tile
layout and views. Its figures come from the clean sign-off run of commit
``1f72cfc``, which rebuilt 1.0 with the figures above and made 1.1 on it. ``make eco1-handoff`` writes its hand-off set, with the
same files as above, into ``build/mec_top_eco1/handoff``, and
``make eco1-handoff-check`` loads it as the chip would. Its abstract equals
1.0's line for line but for the writer's comment
(``make eco1-lef-compare``: the 1,023 pins, the outline, the obstructions,
the supply pins and the M7 bands), so the chip's floorplan and pin plan
need no change. What differs for the chip:

=============================== ======================== ====================
item                            1.0                      1.1
=============================== ======================== ====================
``clk`` tree path, latest       317.6 ps SS, 196.5 ps FF 365.3 ps SS,
register                                                 222.2 ps FF
``clk`` tree path, earliest     229.8 ps SS, 143.9 ps FF unchanged
register
budget reference, ``clk``, late 320.8 ps SS, 197.5 ps FF 322.5 ps SS,
                                                         197.5 ps FF
chain 32                        932 flops                957 flops
chip load against flat timing   within 2.81 ps           within 2.81 ps
power on the workload, TT       114.8 mW                 114.8 mW
=============================== ======================== ====================

The latest ``clk`` registers of 1.1 are the eight flops of ``HOLD``, which
sit behind a clock gate of their own at the end of a clock leaf. They are
clocked about 49 ps after the latest register of 1.0 at SS, and no port
register is among them. The port budgets count from a register near the
mean arrival over all registers, which the new registers moved by 1.6 ps
at SS. The longest chain now takes 957 shift cycles (9.57 us at
100 MHz).

Release 2.0
-----------

Release 2.0 is release 1.1's function with ``clk`` at 0.833 ns (1.2 GHz),
built again at both levels. ``make grade-handoff`` writes its hand-off set,
with the same files as above and the constraints at 0.833 ns, into
``build/mec_1200/handoff``, and ``make grade-handoff-check`` loads it as
the chip would. Its abstract equals 1.1's line for line but for the
writer's comment (``make grade-lef-compare``), so the chip's floorplan,
pin plan, supply straps and transmit buses do not change. What differs for
the chip:

=============================== ======================== ========================
item                            1.1                      2.0
=============================== ======================== ========================
``clk`` period                  1.0 ns                   0.833 ns, uncertainty
                                                         30 and 8 ps as before
``clk`` tree path, latest       365.3 ps SS, 222.2 ps FF 329.0 ps SS,
register                        (1.0: 317.6 and 196.5)   206.3 ps FF
``clk`` tree path, earliest     229.8 ps SS, 143.9 ps FF 220.3 ps SS,
register                        (1.0 the same)           139.4 ps FF
``hclk`` tree paths             48.1 to 53.6 ps SS,      57.4 to 61.8 ps SS,
                                30.8 to 34.2 ps FF       37.9 to 41.4 ps FF
budget reference, ``clk``       271.0 and 322.5 ps SS,   284.1 and 332.6 ps SS,
(early and late)                166.3 and 197.5 ps FF    174.7 and 202.5 ps FF
budget reference, ``hclk``      51.5 and 61.9 ps SS,     58.9 and 70.1 ps SS,
(early and late)                31.4 and 37.0 ps FF      37.0 and 43.8 ps FF
the chip's ``rst_n`` wire       at most 940 ps           at most 780 ps
top's chains 32 to 38           957 (chain 32), 932      935 flops each (chain
                                                         39: 934)
chip load against flat timing   within 2.81 ps           within 2.47 ps
power on the workload, TT       114.8 mW                 136.9 mW
=============================== ======================== ========================

The figures come from the clean sign-off run of commit ``607105e``, in
which make built release 2.0 beside 1.0 and 1.1 (run record *Release
2.0*). The latest ``clk`` tree path is 36 ps shorter at SS than 1.1's,
whose latest registers were the ``HOLD`` flops behind their clock gate at
a leaf's end; the grade's tree was built with that gate in place.

The port budgets themselves are unchanged: 400 ps on ``adc_``, 500 ps on
``ddc_`` and 1.1 ns on ``ahb_``, now in a period of 0.833 ns for ``clk``.
``rst_n`` is bounded to one period, of which the block takes 48.5 ps at SS
(flat timing), so the chip's wire gets 780 ps.

The static drop at TT with the workload's activity in the same run, the
worst point of each level and their sum:

======== ========================= ========================= ===========
net      top (limit 2.0%)          tile (limit 1.0%)         block
======== ========================= ========================= ===========
VDD      0.87% (6.05 mV), at a     0.15% (1.04 mV)           1.01%
         tile
VSS      0.85% (5.98 mV), at a     0.11% (0.76 mV)           0.96%
         tile
======== ========================= ========================= ===========

The block stays within 1.1's share of 1.65% (VDD) and 1.70% (VSS), so the
chip keeps at least its 1.35% and 1.30%. The grade's grid has more metal
under the M9 straps (M8 at half pitch, and M5 to M7 straps over the SRAMs),
and the straps that the chip reaches are 1.1's. Sign-off counts each SRAM
with its view's power on the workload and the specification's 2 mW added,
8.6 mW at 1.2 GHz, and each tile with the power of its own workload run
(11.4 mW), so these figures are estimates on the SRAM's typical view. The
power of 136.9 mW splits into 125.7 mW for the tiles and SRAMs and 11.2 mW
in the top's own cells.

Release 2.1
-----------

Release 2.1 is release 2.0 with islands of spare cells in the base layers
of both levels, so that a later fix can change metal and vias alone.
``make spares-handoff`` writes its hand-off set into ``build/mec_spares/handoff``,
with the same files as 2.0, and ``make spares-handoff-check`` loads it as the
chip would. Both abstracts, the tile's and the block's, equal 2.0's line
for line but for the writer's comment (``make spares-lef-compare``), so
the chip's floorplan, pin plan, supply straps and transmit buses do not
change. The function, the ports and the registers are 2.0's, and the
spares take no part in them. What differs for the chip:

=============================== ======================== ========================
item                            2.0                      2.1
=============================== ======================== ========================
``clk`` tree path, latest       329.0 ps SS, 206.3 ps FF 318.3 ps SS,
register                                                 194.0 ps FF
``clk`` tree path, earliest     220.3 ps SS, 139.4 ps FF 214.4 ps SS,
register                                                 133.5 ps FF
``hclk`` tree paths             57.4 to 61.8 ps SS,      50.5 to 55.6 ps SS,
                                37.9 to 41.4 ps FF       32.6 to 36.2 ps FF
budget reference, ``clk``       284.1 and 332.6 ps SS,   274.2 and 321.9 ps SS,
(early and late)                174.7 and 202.5 ps FF    165.8 and 191.7 ps FF
budget reference, ``hclk``      58.9 and 70.1 ps SS,     52.7 and 63.4 ps SS,
(early and late)                37.0 and 43.8 ps FF      32.4 and 38.3 ps FF
the chip's ``rst_n`` wire       at most 780 ps           at most 780 ps (the
                                                         block takes 48.7 ps)
chip load against flat timing   within 2.47 ps           within 1.42 ps
power on the workload, TT       136.9 mW                 136.6 mW
static drop, top and tile       0.87% and 0.15% (VDD),   0.86% and 0.14% (VDD),
                                0.85% and 0.11% (VSS)    0.87% and 0.16% (VSS)
drop of both levels added       1.01% (VDD), 0.96% (VSS) 1.01% (VDD), 1.03% (VSS)
spare cells                     none                     216 in each tile, 648 in
                                                         the top, 2,376 in all
=============================== ======================== ========================

The figures come from the clean sign-off run of commit ``2493e8e`` (run
record *Release 2.1 spare cells*), the tree paths at a 20 ps edge from the
timing models, the budget references from the hand-off constraints. The
block stays within 1.1's share of the drop, so the chip keeps at least
1.35% (VDD) and 1.30% (VSS). The tree paths differ from 2.0's because
the placement, and with it the tree, changed around the islands, so the
chip's tree must take the new figures.

Release 2.2
-----------

Release 2.2 adds the per-channel saturation flags to release 2.1 as a
metal-only change on 2.1's routed top, with 2.1's tile unchanged.
``make eco2-handoff`` writes its hand-off set into
``build/mec_top_eco2/handoff``, with the same files as 2.1, and
``make eco2-handoff-check`` loads it as the chip would. Its abstract equals
2.1's line for line but for the writer's comment (``make eco2-lef-compare``),
so the chip's floorplan, pin plan, supply straps and transmit buses do not
change.

=============================== ======================== ========================
item                            2.1                      2.2
=============================== ======================== ========================
masks that change               --                       M2 to M7 and the vias
                                                         VIA12 to VIA67; every
                                                         base layer, M1 included,
                                                         stays as in 2.1
registers                       2.0's                    ``STATUS[15:8]`` SAT,
                                                         ``CMD[15:8]`` CLEAR_SAT,
                                                         ``ID[7:0]`` = 2
``clk`` and ``hclk`` tree paths see the table above      2.1's within 0.2 ps
hand-off port budgets           see the table above      2.1's within 0.6 ps
chip load against flat timing   within 1.42 ps           within 1.42 ps
power on the workload, TT       136.6 mW                 136.7 mW
static drop, top                0.86% (VDD), 0.87% (VSS) 0.86% (VDD), 0.87% (VSS)
drop of both levels added       1.01% (VDD), 1.03% (VSS) 1.01% (VDD), 1.03% (VSS)
spare cells in use              none                     118 of the top's 648
=============================== ======================== ========================

Software reads ``STATUS``, adjusts the step size or the block count of each
channel whose ``SAT`` bit is set, and writes those bits back to ``CMD`` with
``LOAD`` clear, which clears them and nothing else (interface, *Registers*).
A channel that saturates again after the read keeps its bit. The tree paths
and budgets come from the work build's hand-off set of 2.2 against 2.1's,
the other figures from clean sign-off run 9 (run record *Release 2.2*).

Release 2.3
-----------

Release 2.3 is release 2.2's function built again at both levels for less
power on the workload: the ports, registers and ``ID`` are 2.2's, and each
SRAM's clock now runs only in cycles with a read or a write. The function
is 2.2's but for two fixes at the top. A write cut by the fabric reset is
no longer carried out with the undefined data of a master in reset, and
no access is carried out on the boundary edge that starts an update sweep,
so ``STATUS.BUSY`` reads 1 one cycle earlier there (interface, *Resets*
and *Timing of register effects*). Releases 1.0 to 2.2 carry the first
fault, and 1.1 to 2.2 the second: on those releases software should not
write a register while the fabric reset may assert. ``make lp-handoff`` writes its hand-off set into
``build/mec_lp/handoff``, with the same files as 2.2, and
``make lp-handoff-check`` loads it as the chip would. The block's
abstract equals 2.2's in its outline, pins, metal obstructions and bands;
it also obstructs the RVTN and RVTP implant layers over the whole outline,
as 2.2's already does for LVTN, LVTP, SLVTN and SLVTP, because the tile now
holds RVT cells (``make lp-lef-compare``, which reports the difference).
The chip's floorplan, pin plan, supply straps and transmit buses do not
change.

=============================== ======================== ========================
item                            2.2                      2.3
=============================== ======================== ========================
budget reference, ``clk``       2.1's (see above)        271.5 and 321.3 ps SS,
(early and late)                                         168.0 and 196.0 ps FF
budget reference, ``hclk``      2.1's (see above)        42.7 and 52.9 ps SS,
(early and late)                                         25.2 and 30.2 ps FF
chip load against flat timing   within 1.42 ps           within 2.11 ps
power on the workload, TT       136.7 mW                 114.1 mW
tile, on the workload           11.42 mW                 10.80 mW
the four SRAMs (view power)     26.37 mW                 8.51 mW
static drop, top                0.86% (VDD), 0.87% (VSS) 0.82% (VDD), 0.81% (VSS)
drop of both levels added       1.01% (VDD), 1.03% (VSS) 0.93% (VDD), 0.94% (VSS)
spare cells                     216 in each tile, 648 in 594 in each tile (33
                                the top                  islands), 648 in the
                                                         top
=============================== ======================== ========================

The figures come from clean run 14 at commit ``ccd6eb3`` (run record
*Release 2.3 bus and register fixes*), whose tile equals run 12's, the
budget references from the hand-off constraints. The SRAMs' saving rests on the view's clock-pin energy on
every edge: a compiled memory that gates its own clock inside would save
less. The tree paths were not tabulated for 2.3; the hand-off timing
models carry them.

The tile's islands stand on a 3 x 11 grid in 2.3, so that every row site
has 20 spare gates, 4 spare flops and a spare clock gate within 20 um; the
top's are 2.1's. The list below gives 2.3's spares (``make
lp-spare-list``); the next section gives 2.2's.

.. include:: spare_cells_lp.rst

Spare cells
-----------

A fix after the masks can use the spares by changing metal and vias only.
Every base layer (each GDS layer up to and including M1, and every
component's master, place and orientation) then stays as in 2.1, which
``make base-compare`` and ``make base-compare-top`` check against 2.1's
layouts. A metal fix costs about one spare gate and two wires, 40 to 50 ps
at SS, so it suits paths with more setup slack than that. In the tile the
estimator's block accumulator (+42.5 ps), its product (+44.0 ps) and one
lane sum of the correction (+47.6 ps) have less, and at the top no group
has (``make spares-slack-groups``).

.. include:: spare_cells.rst

Ports and registers
-------------------

The function of every port, the bus protocol, the register map and the
outcome of requests that meet are given in the interface (*MEC interface*,
sections *Ports*, *ADC to DDC*, *Bus protocol*, *Registers* and *Timing of
register effects*). Cycle numbers there follow the specification (*MEC
specification*, section *Cycle numbering*).
