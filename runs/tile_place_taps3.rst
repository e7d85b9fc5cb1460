First tile placement, TAPS = 3
==============================

The first complete tile RTL was taken through floorplan, scan insertion,
placement, clock tree and global routing at ``TAPS`` = 3, in the first
outline of 43.74 x 87.48 um. The run proved the flow and its checks, and
showed where the timing margin lies. Its outline was dropped when ``TAPS``
was set to 4.

The flow repairs the slow corner (SS, 0.63 V, 100 C) and the fast corner
together, with 5% derates, 30 ps setup and 8 ps hold uncertainty, the port
budgets of 350 ps, and ``scan_en`` left free so that the shift paths are
timed too. Synthesis used LVT cells, and repair could change cells to SLVT.

Results
-------

===================== ============ ============ ============ ============
figure                placed       clock tree   global route limit
===================== ============ ============ ============ ============
worst setup slack     +82.8 ps     +61.7 ps     +58.2 ps     -50 ps
total negative slack  0            0            0
worst hold slack      -10.3 ps     +10.0 ps                  0
cells                 12,406       12,910
cell area             2,106 um2    2,125 um2    2,165 um2
utilization           59.4%        60%          61%
SLVT share            2.7%         2.6%                      35%
routing overflow                                0
===================== ============ ============ ============ ============

The placed figures use ideal clocks. The hold miss there is the path from
``scan_in`` straight to the first flop of a chain, which the clock tree
step repairs with the other hold paths (387 hold buffers). The tree has a
latency of 135 to 152 ps and a skew of 17 ps at the registers::

  [INFO CTS-0901]  Latency 134.7 - 152.0 ps, skew 17.3 ps, largest slew at a register 38.3 ps
  [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
  Total           448013         84960           18.96%             0 /  0 /  0

Worst paths by stage
--------------------

With the tree built, the tightest registers of each stage are:

=========================================== ========= =========================
endpoint                                    slack     stage
=========================================== ========= =========================
``estimator...correlation.product_q[15]``   +61.7 ps  estimator product, the
                                                      cycle after stage 7
``correction.lane[0].total_q[13]``          +74.7 ps  5, carry-propagate add
``correction.lane[0].tier[5]...bit_q``      +212.3 ps 4, Booth rows and five
                                                      carry-save levels
``coefficients.phases[1].open_q``           +399.3 ps coefficient commit
``taps[3].phases[0]...reset_n_copy_q``      +412.4 ps 3, sample history
``correction.corrected[22]``                +605.6 ps 6, round and saturate
=========================================== ========= =========================

The worst path runs from the estimator's regressor copy, which drives ten
loads, through an 8 x 9 bit product and its final carry chain of nine full
adders into ``product_q``. It has 62 ps to spare, so nothing in the RTL
needs to change for it. If a later change eats that margin, a second
regressor copy for the upper partial products, or a carry-save product
that is completed in the accumulating cycle, would shorten it. Stage 4,
which ends after five carry-save levels so that the last levels fall into
stage 5, has 212 ps to spare.

Checks
------

``make tile-check`` passed all 364 of its checks: utilization 57.8% at the
floorplan and 59.4% placed, every port on its edge, four chains of 654
flops each from ``scan_in[k]`` to ``scan_out[k]``, 2.7% SLVT. The
equivalence check proved the placed netlist, with scan flops, chains and
repair buffers, equal to the RTL with ``scan_en`` at 0.

Each check was seen to fail once on a bad input:

* A constraint naming ports that do not exist stopped the flow at global
  placement::

    FAULT the SDC matches nothing with get_ports smp_dta*
    Error: global_place.tcl, 78 1 faults before the clock tree

* Constraints without output delays stopped it at the same step::

    FAULT check_setup:
    Warning: There are 91 output ports missing set_output_delay.
    Warning: There are 91 unconstrained endpoints.

* The floorplan check, given a placement with ``clk`` moved to the north
  edge and settings that route to M7, failed both::

    FAIL routing stops at M7, not M6
    FAIL clk is not on the south edge
    362 passed, 2 failed

Not checked
-----------

Detailed routing, extraction, IR drop and sign-off timing were not run, so
the slack above rests on estimated wires. The macro checks of the flow have
nothing to judge in the tile, which holds no macro. The early sign-off run
passed its lock, placement, exceptions and constrained groups, and failed
``sdc`` only because the tile's sign-off configuration does not yet state
the port budgets, drivers and loads that the constraints apply.
