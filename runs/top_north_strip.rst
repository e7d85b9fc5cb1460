Top north strip
===============

The north strip carries the 192 partial-sum wires (24 bits from each of
eight tiles) west into the control block, on top of the output and capture
registers. Its height was chosen between two drafts of the floorplan that
differed only in the north strip, 8.64 um against 4.32 um, both placed
from the same netlist and routed globally on M2 to M7 with the flow's
layer adjustment of 0.25.

This run used the first top RTL, a stand-in abstract of the tile
(43.74 x 87.48 um, pins spread along its edges as the tile places them)
and the SRAM's typical view, so its figures are estimates. The routes
counted are the horizontal global routes that cross the north strip at
x = 60 um, the west end of ``u_tile0``, where all partial sums pass.

======================================= ============ ============
figure                                  8.64 um      4.32 um
======================================= ============ ============
overflow of the first routes            7,578 tracks 12,207 tracks
overflow at the end                     0            0
wire length                             120,653 um   132,949 um
horizontal routes across the strip      105          137
share of the M2, M4 and M6 tracks       about 22%    about 52%
worst setup slack, placed, SS           +57.6 ps     +65.1 ps
======================================= ============ ============

Both drafts routed without overflow, and the tightest place in either was
the control block beside the snapshot SRAMs (77% and 78%), not the strip.
The lower strip, however, took half of the horizontal tracks at the west
end of the row before the clock tree, the hold buffers and the detailed
router's own losses, and it lengthened the wires by 10%. The strip was
kept at 8.64 um, which adds 4.32 um (4%) to the die height.

Not checked: detailed routing of either draft, and the same comparison with
the tile's own views, whose north pins are the ones used here.
