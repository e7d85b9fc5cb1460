Tile trial synthesis
====================

The tile RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) on LVT
cells, against the tile's constraints at 1.0 GHz, at each accepted value of
``TAPS``. The figures below are of the RTL revision that the outline was
drawn from, after ``TAPS`` was set to 4.

====== ======== ====== ============ ===========================================
TAPS   cells    flops  area (um2)   synthesis estimate of the layout
====== ======== ====== ============ ===========================================
2      8,733    2,004  1,357.6      met with 1 ps to spare
3      12,009   2,616  1,860.0      met with 4 ps to spare
4      15,346   3,218  2,356.0      missed by 3 ps (0.3%)
====== ======== ====== ============ ===========================================

At ``TAPS`` = 4 the flops are 3,213 ``DFFHQNx1`` and 5 ``DFFHQNx2``, with
2,022 full adders and 56 clock gates. Counted at scan size the cell area is
2,590.5 um2, which at 58% gives the outline of 48.87 x 97.74 um derived in
the tile floorplan document::

  [FLOW-040] 15346 cells, 3218 of them registers, area 2356.0; the clock of
  1000 ps is missed by 3 ps, by an estimate of the layout
  [FLOW-046] the latest path runs from
  correction.lane[2].tier[5].cut.rows[0].bits[6].held.bit_q to
  correction.lane[2].total_q[14]

The latest path is the carry-propagate add of stage 5. A miss of 0.3% lies
well inside the spread between the estimate and a placement, so the RTL was
placed as it is (see the record of the placement).

The first RTL revision, at ``TAPS`` = 3, gave 12,385 cells, 2,574 flops and
1,879.4 um2. It sized a first outline of 43.74 x 87.48 um, in which the
tile was placed, timed and routed globally. Once ``TAPS`` was set to 4 that
outline was dropped, since the area grows by 27%.

The tile comes out at about 36% under the planned 24,000 cells, and
nothing was added to reach that figure.

Not checked here: hold, which synthesis does not time, and the fast corner.
