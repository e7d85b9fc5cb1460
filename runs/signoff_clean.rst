Clean sign-off run
==================

``make signoff`` rebuilds both levels from a clean checkout with an empty
build folder, runs the whole sign-off of each with ``--record``, then the
project's own checks, flat timing, the hand-off views with their chip load
and the TAPS sweep. It was run four times in fresh clones, with
``FLOW_THREADS=4``; the fourth, at commit ``2c7e806``, gave SIGNOFF PASS at
both levels and every own check passed. The README's figures come from it.

Runs
----

===== ========= ====================================== =============================
run   commit    outcome                                cause and fix
===== ========= ====================================== =============================
1     4040e9a   tile PASS; top stopped at ``ir``       The tap buffers that clock the
                                                       SRAMs and their nets had the
                                                       same names, which the drop
                                                       analysis's netlist reader
                                                       refused. The nets were renamed.
2     8143fc6   PASS at both levels, every own check   Before the larger SRAM clock
                                                       buffer and the bench changes;
                                                       1,474 hold buffers, top setup
                                                       +210.8 ps, hold +3.6 ps, flat
                                                       hold +3.6 ps.
3     a3d1a78   tile PASS; top ``coverage`` ERROR      The bench define of the
                                                       late-synchronizer model reached
                                                       the coverage check, which builds
                                                       the RTL alone, without the bench
                                                       package that the model draws
                                                       from. The define left sign-off's
                                                       bench; the project's own bench
                                                       build carries it. CI now runs
                                                       coverage too.
4     2c7e806   PASS at both levels, every own check   --
5     1f72cfc   PASS for the tile, 1.0's top and       Release 1.1 added to
                1.1's top, every own check of both     ``make signoff`` (record
                releases                               *Release 1.1*); 1.0 rebuilt
                                                       with the same figures
===== ========= ====================================== =============================

Runs 1 and 3 were stopped once their verdict was certain.

The fourth run
--------------

Wall time 56 minutes (3,365 s), peak memory 6.2 GB, on 15 cores shared
with a CI run for the first 13 minutes.

====================================== ========= =============================================
stage                                  minutes   result
====================================== ========= =============================================
tile: synthesis to GDS, views          1         3,218 flops in 4 chains, 482 hold buffers
tile: whole sign-off                   13        SIGNOFF PASS, 27 checks
tile: own checks                       1         SLVT 2.7%, flop fanout 18, clock tree, 4 chains
top: synthesis to GDS                  1         7,539 flops in 41 chains with the tiles',
                                                 1,271 hold buffers
top: whole sign-off                    29        SIGNOFF PASS, 29 checks (levels included)
top: own checks                        1         SLVT 2.7%, flop fanout 7, clock tree, 41
                                                 chains, four-state reset, late-synchronizer
                                                 bench (12 runs)
flat timing, four sessions             3         setup +79.5 ps at SS, hold +4.1 ps at FF
hand-off views and chip load           1         within 2.81 ps of flat timing at every port
TAPS sweep                             7         TAPS 2, 3 and 4 elaborate and pass 4 runs
====================================== ========= =============================================

Sign-off's lines, at the top (the whole summaries are in ``runs/signoff/``)::

  PASS  slack        36 of 36 items passed, 299 s
  PASS  clocks       16 of 16 items passed, 510 s
  PASS  ir           2 of 2 items passed, 692 s
  PASS  drc          3 of 3 items passed, 1637 s
  PASS  mutants      2 of 2 items passed, 1759 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... setup_slack_ns=0.15881 hold_slack_ns=0.004087 power_mw=114.79
  SIGNOFF PASS mec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ============ ============
figure                              tile         top
=================================== ============ ============
setup at SS                         +79.8 ps     +158.8 ps
hold at FF                          +9.4 ps      +4.1 ps
static drop, VDD and VSS            0.13%, 0.12% 1.52%, 1.58%
power on the workload, TT           9.46 mW      114.8 mW
placed cells                        16,456       24,160
cell area                           2,691 um2    4,252 um2
coverage, lines and branches        100%, 100%   99.4%, 99.0%
mutants caught, all and control     29/30, 20/20 29/30, 18/20
port register skew                  6.3 ps       11.9 ps
clock slew at registers, TT         28.1 ps     27.3 ps
=================================== ============ ============

The tile's layout and figures are those of the earlier whole runs: none of
its inputs changed, and the flow repeats exactly at a fixed thread count.
The top against the whole sign-off runs: hold buffers 9,480 to 1,271,
placed cells 32,324 to 24,160, cell area 4,930 to 4,252 um2, setup +138.1
to +158.8 ps, hold +5.5 to +4.1 ps, flat hold +3.5 to +4.1 ps.

Not checked
-----------

Every path through an SRAM, and the power and drop, rest on the SRAM's
typical-only view and are estimates. The DRC deck ran on 118 of the die's
588 windows, as sign-off draws them. Sign-off times the tiles in the top by
their views, and flat timing is the only check that times them with their
own netlists inside the top.
