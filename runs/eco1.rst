Release 1.1 ECO
===============

Release 1.1 adds the register ``HOLD`` (offset 0x018), which keeps a
channel's coefficients still while its ADC is calibrated, and ``ID[7:0]``
reads 1. The change lives in the top's register file and update unit. It
was made as an ECO on the routed top of release 1.0: 1.0's RTL and scripts
are unchanged, and the RTL, model, bench and test changes are patches in
``eco/eco1/`` that make applies to a copy in ``build/mec_top_eco1/src``.
The tile, the ports, the pin map and the outline are 1.0's, and 1.1's top
uses 1.0's tile layout and views.

Stages
------

Each stage is a script on the database that the one before it saved
(``eco/eco1.mk``, ``flow/mec_top_eco1/``). Wall times are those of the
stage's own work in the run below, without loading the database.

========================= ========================================== ========
stage                     what it does                               wall
========================= ========================================== ========
synthesis                 the patched copy, as 1.0's top was         1 min
                          synthesized
cones                     every register, macro and port input of    8 s
(``cones.py``)            the patched netlist and of the routed top
                          is written into one network over the
                          registers, ports and constants, and the
                          logic optimizer merges the nets that are
                          equal (proved by SAT); inputs whose
                          function differs get the patched cone,
                          reusing routed nets of equal function, and
                          cells left without a load are swept
patch (``patch.tcl``)     fill out, edits, new cells placed at the   2 s
                          mean place of their pins with every other
                          cell locked, clocks from the nearest leaf
                          of the ``clk`` tree, the 25 new flops in
                          one hop of chain 32, incremental global
                          route, reroute of the nets whose pins
                          changed
repair (``repair.tcl``)   the whole top extracted and timed at SS    7 s
                          and FF, every hold end under the flow's
                          5 ps margin repaired (the flow's own
                          repair), the new buffers legalized with
                          every other cell locked, and rerouted
fill (``fill.tcl``)       1.0's fill back under its own names where  under 1 s
                          no new cell stands, new fill in the gaps
finish                    the flow's final report and GDS merge      1 min
========================= ========================================== ========

The cone comparison found 127 endpoints: the 30 ``step_base`` inputs of
the update unit, 8 bits of the read holding register, the 32 response
bits, the response error, the acknowledge and 2 state bits of the register
file (the error decode and read mux change), and the pins of 26 new
registers (``hold``, ``write_hold``, ``hold_seen``, ``update_hold`` and the
``HOLD`` clock gate). A first comparison by structure alone found 864, since
synthesis of the patched RTL had restructured unchanged logic; only the
functional comparison is used.

Targets
-------

The ECO's targets are goals in ``signoff/mec_top_eco1.toml`` on the
figures of sign-off's ``frozen`` check. They were written into the
configuration after the ECO's first layout pass and before its first
sign-off run, from the cone counts and 1.0's rates below, and not changed
after it.

================ ======= ======================================================
figure           max     derivation
================ ======= ======================================================
cells_added      237     217 cells of the patch (191 logic, 26 registers)
                         plus hold buffers: 26 new scan hops, all taken as
                         between leaves, at 1.0's 0.29 buffers a hop (236 on
                         803 hops) give 7.5; 101 new or changed data and
                         enable inputs at 1.0's 0.025 a register input (176 on
                         about 7,150) give 2.5; the 5 ends of 1.0 under the
                         5 ps margin at FF in the flow's own timing
                         (``make build/mec_top_eco1/baseline.txt``), at two
                         buffers each, give 10. 1.0's top has no antenna
                         diode, so none is allowed for.
cells_removed    181     the cells that the sweep leaves without a load
                         (exact, from ``cones.py``); each is named in the
                         frozen table's except list
cells_resized    0       the hold repair inserts buffers, and setup needs no
                         repair, so no cell changes size
cells_moved      0       every cell of 1.0 stays locked while new cells are
                         legalized
nets_rerouted    1,226   twice 613: the 573 nets whose pins the patch changes
                         (counted by the patch stage from the edits before it
                         routes) and two nets for each of the 20 allowed hold
                         buffers, doubled because the router moves
                         neighbouring wires, for which 1.0 gave no rate
================ ======= ======================================================

Results
-------

The figures are those of the clean sign-off run of commit ``1f72cfc``
(run record *Release 1.1*), in which ``make signoff`` made the ECO on the
rebuilt 1.0 top and its sign-off gave SIGNOFF PASS with 30 checks. The same
ECO made earlier in the work build, at commit ``5d27785``, gave the same
layout and the same figures.

=============== ========= ========
figure          target    measured
=============== ========= ========
cells_added     237       228
cells_removed   181       181
cells_resized   0         0
cells_moved     0         0
nets_rerouted   1,226     810
=============== ========= ========

The 228 added cells are the patch's 217 and 11 hold buffers: 3 on the new
registers (two data inputs of ``HOLD`` and one new scan hop), and 8 on ends
outside the patch (the scan input of ``u_tile7``, two scan hops and five
power registers of the accumulator engine). 1.0 had 5 ends under the margin
in the same timing, so the patch and its route moved three more under it,
as finding E3 of the design review foresaw. The repair found 9 ends under
the margin after the patch (worst -14.5 ps at FF, ``u_regs.hold[6]``) and
none after it.

Sign-off's timing of the top, 1.0 (clean sign-off run) against 1.1:

==================== ========= =========
check                1.0       1.1
==================== ========= =========
setup, func, SS      +158.8 ps +145.7 ps
hold, func, SS       +16.5 ps  +16.5 ps
setup, func, FF      +429.8 ps +431.6 ps
hold, func, FF       +4.1 ps   +4.6 ps
setup, shift, SS     +8,473 ps +8,473 ps
hold, shift, FF      +4.1 ps   +4.6 ps
==================== ========= =========

Setup lost 13.1 ps on a path that the patch did not change, from the
register file's ``access_address`` to the update unit's ``coef_current``.
The ``HOLD`` clock gate and ``write_hold`` joined the clock leaf of the
launching register, whose clock slew rose from 38 to 48 ps at SS, so the
launch is later. The path still has 145.7 ps. Power on the workload is
114.8 mW, as in 1.0, and the hold buffers of the top number 1,282 (1.0:
1,271).

Flat timing of 1.1, with each tile copy linked to the tile's routed
netlist and parasitics and sign-off's extraction of the top
(``make eco1-flat-timing``): setup +79.5 ps at SS, hold +4.6 ps at FF, in
both modes (1.0: +79.5 and +4.1 ps). The hand-off set of 1.1 loaded as the
chip loads it stood within 2.81 ps of flat timing at every port
(``make eco1-handoff-check``), and its abstract equals 1.0's
(``make eco1-lef-compare``).

1.0's twelve bench runs, with only ``ID`` and the accesses to 0x018
expected otherwise, pass on 1.1's RTL and its final netlist
(``signoff run signoff/mec_top_eco1.toml -D description=design_compat
--only bench,gatesim``: bench 16 of 16, gatesim 24 of 24). 1.1's own bench
passes all twelve runs, and its mutant draw leaves two survivors, the tile
3 shadow enable and ``u_regs.armed``, both known from 1.0.

.. image:: eco1_region.png

The control block of the routed 1.1 top (``make eco1-picture``): 1.0's
cells grey, the cells that the ECO added red, the four SRAMs and the first
tile outlined. The new cells gather between the two SRAM pairs, where the
register file stands, and along the active bank of group A, beside the
update unit's step registers.

Not checked
-----------

- The router's moves of wires that the ECO did not touch are counted
  (``nets_rerouted``) but were not held as fixed wiring.
- The ECO was judged at one seed and one thread count, as the flow is.
