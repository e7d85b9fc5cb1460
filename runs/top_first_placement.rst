First top placements
====================

The top was taken through synthesis, floorplan, scan insertion and
placement at 1.0 GHz, with the tiles as black boxes. Their views were
written from the tile's own databases, first from its global routing at
``TAPS`` = 3 (43.74 x 87.48 um), then from its placement at ``TAPS`` = 4
(48.87 x 97.74 um), in one session per corner, and last the tile flow's
own views of the routed tile. The SRAM has a typical view
only. Slack is at the slow corner with placement parasitics and ideal
clocks, so every figure here is an estimate.

Scan enable
-----------

The first placement missed by 45 ps. All 19 failing ends were paths from
``scan_en``: the scan flops' ``SE`` pins in the output stage and the feeder,
and the tiles' ``scan_en`` pins::

  worst slack max -45.18
  tns max -556.85
       13 u_outstage.ddc_data[*]$_DFF_P_/SE
        3 u_tileN/scan_en
        3 u_feeder.{smp,capture}_data[*]$_DFF_P_/SE

The flow leaves ``scan_en`` free so that the shift paths get hold repair,
and it had timed it as a 1.0 GHz input with 400 ps of outside delay across
the whole die. In test the tester drives it at the shift clock, and
sign-off holds it constant in both modes. The constraints now give
``scan_en`` ten ``clk`` cycles in the flow only. Sign-off never reads that
branch.

Top scan ports
--------------

With the tile-pitched M7 grid the placement moved, and the worst path
became ``scan_out[37]``: chain 37 ended in the north strip about 340 um east
of its port over the control block. The ports of the top's chains were then
placed by where the stitcher's stripes fall. At ``TAPS`` = 4 the power
accumulators move into flops, five sixths of the ``clk`` flops stand in the
control block, and only chain 37 reaches the strips, so its ports sit at
the middle of the tile row.

Results
-------

======================= ========= ========= ========= ========= ========= =========
run                     TAPS 3    scan_en   grid in   chain     TAPS 4,   tile's
                        first     10 cycles step      ports     ports     own views
======================= ========= ========= ========= ========= ========= =========
worst setup slack, SS   -45.2 ps  +81.7 ps  +23.5 ps  +87.0 ps  +94.5 ps  +112.7 ps
total negative slack    -556.9 ps 0         0         0         0         0
worst end               ``SE``    add       port      add       add       add
======================= ========= ========= ========= ========= ========= =========

"add" is the accumulator's 48-bit read-modify-write add, and "port" is
``scan_out[37]``. The last run is the current floorplan of 489.294 x
112.86 um:

=================================== =============================
figure                              value
=================================== =============================
cells after synthesis               16,970
cells placed, taps aside            19,494 (1,904 taps)
flops                               7,539
cell area                           3,840 um2
SLVT share                          0.6%
global routing overflow             4 tracks on 4 gcell edges
top floorplan check                 pass
early sign-off (lock, sdc,          pass, with the proposed port
constrained, exceptions, taps)      entries and a [[macro]] for the
                                    tile (on the ``TAPS`` = 4 placement
                                    views, since the tile flow writes no
                                    typical view yet)
=================================== =============================

The worst path is the 48-bit read-modify-write add of the accumulator
(``u_acc.g_group[0].write_value[47]``), with 113 ps to spare::

  u_acc.g_group[0].write_value[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.33  834.59  112.74 (MET)

Failed or not checked
---------------------

At ``TAPS`` = 4 the top's six ``clk`` chains hold 1,243 flops each, over
the flow's limit of 1,050 and the specification's "about 1,000", so this
run was made with the limit raised to 1,300 on the command line. Hold, the
fast corner, the clock tree and detailed routing were not run. The
remaining overflow lies in the control block beside the snapshot SRAMs'
pins. The common scan swap stopped on the SRAMs, which it counts as
registers without a scan twin, so these runs used a copy that skips
macros.
