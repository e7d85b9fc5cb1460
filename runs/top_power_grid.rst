Top power grid
==============

The first grid put its M7 straps at a fixed pitch of 8.64 um from the core
edge. Because that pitch has no relation to the tile pitch, each tile was
crossed by a different number of straps outside its reserved band, and the
estimated static drop differed from tile to tile. The M7 straps were then
set to one sixth of the tile pitch and started in step with the tile row,
so that every tile gets three VDD and three VSS straps on its M6 supply
pins.

Both grids were analysed on the same placed top, fed over all M9 straps,
with M8 and M9 given the extraction rules' resistance, 2 mW per SRAM, the
top's cells at an activity of 0.2, and each tile at a fixed power. The
tile's 8.3 mW is its own placed netlist at the typical corner and the same
activity; 20 mW shows the trend under a heavier load. This run used the
tile outline of 43.74 x 87.48 um and an abstract written from the tile's
globally routed database, so its figures are estimates::

  Worstcase IR drop: 6.19e-03 V   Percentage drop : 0.88 %   (fixed pitch, 8.3 mW)
  Worstcase IR drop: 5.18e-03 V   Percentage drop : 0.74 %   (tile pitch, 8.3 mW)

======================== =============== =============== ======
worst static drop        fixed 8.64 um   tile pitch / 6  budget
======================== =============== =============== ======
VDD, tiles at 8.3 mW     0.88%           0.74%           2.0%
VSS, tiles at 8.3 mW     0.87%           0.47%           2.0%
VDD, tiles at 20 mW      2.13%           1.13%           2.0%
worst place, 20 mW       ``u_tile5``     ``u_tile6``
spread between tiles     6 mV            under 0.2 mV
======================== =============== =============== ======

With the fixed pitch, ``u_tile5`` and ``u_tile7`` were crossed by fewer
straps than their neighbours and dropped 5 mV more at 20 mW. With the pitch
tied to the tiles every tile sees the same grid, and the worst place moved
into the control block. The placement at ``TAPS`` = 4 on the tile's own views,
with the power accumulators in flops, gave 0.27% at the tiles (0.66% at
20 mW), 1.5% in the control block and 2.04% at the clock gate of the power
snapshot, which this estimate clocks every cycle although it opens once a
period::

  u_acc.g_group\[0\].g_power.u_copy_gate.gate,VDD,M1,45.9540,75.3300,0.685717

Not checked: the drop on the workload's own activity, which sign-off
measures, and the tile's own share, which its flow measures from its M6
pins.
