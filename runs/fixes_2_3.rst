Release 2.3 bus and register fixes
==================================

Three faults at the top were mended in release 2.3, and 2.3's top was laid
out again with all of them. The tile does not change. The RTL fixes are
patches of 2.3's copy (``lp/fabric_reset_cut.patch``,
``lp/sweep_boundary_busy.patch``) and the two bench runs that cover them a
patch of 2.3's bench copy (``lp/bench_fixes.patch``). The frozen 1.0
sources, the patches of 1.1 and 2.2 and the earlier releases' scripts are
unchanged, so releases 1.0 to 2.2 still carry the first fault and 1.1 to
2.2 the second.

Write cut by the fabric reset
-----------------------------

The slave's registers take the assertion of ``ahb_hresetn`` through a
two-flop synchronizer. At the edges that sample the pin low before the
synchronized reset acts, the slave could still take a transfer and launch a
request, and the payload register then took ``ahb_hwdata`` from a master
in reset. A write of 0x0000_0005 to ``CONFIG`` cut by a reset 0.16 ns after
its address phase read back 0x0000_ED01, the bits left on the bus. ``taken``
and ``launch`` are now qualified by the pin, which the constraints already
time as an AHB input. The synchronized copy still resets the slave and the
release still acts at once.

HOLD write on the boundary edge
-------------------------------

The register file checks ``BUSY`` on the edge at which it carries out an
access, and the written register loads on the next edge. ``BUSY`` rose on
the boundary edge that starts an update sweep, so a write carried out on
that edge passed the check and took effect inside the sweep. A ``HOLD``
write of 0x91 after 0x98 then took effect one edge into the period that
started, so the bit that it cleared still held that period: the new
period's held mask took 0x99, and channel 3 was written back unstepped in
the next update. ``BUSY`` now also covers the cycle that ends with that edge
(``decision && adapt && period_end``), so no access is carried out there.
The writes of ``CTRL``, ``CONFIG``, ``COEF`` and ``CMD`` had the same
one-edge lag and are covered by the same term. A ``STATUS`` read now
shows ``BUSY`` one cycle earlier at such a boundary; the bench checks
``BUSY`` only where its value is fixed.

Bench runs
----------

``cut_write`` cuts writes to ``CONFIG``, a ``COEF`` word, ``HOLD`` and
``CTRL`` with a reset that falls 0.1 to 2.0 ns after the address phase (24
steps), with other bits on ``ahb_hwdata`` from the fall on, and requires the
register to read its old or its written value, twice. ``hold_boundary``
places a ``HOLD`` write at four edges around the boundary and judges the
update of channel 3 by whether the transfer waited for the commit. Both run
with seeds 1 and 2, in the project's own bench build at 0.833 ns. They were
first added to the design description's list of runs too, where sign-off's
design check stopped them (``bench/runs: 16 runs (at most 12)``), so they
stand in the bench's own list alone (``make check-toplp-bench-late``).

.. list-table::
   :header-rows: 1

   * - run
     - 2.3 without the fixes
     - 2.3 with the fixes
   * - ``cut_write``, seeds 1 and 2
     - fail, 24 errors each: ``write of 0x00000005 to 0x008 cut by a fabric
       reset 0.16 ns after it was taken left 0x0000ed01``
     - pass
   * - ``hold_boundary``, seeds 1 and 2
     - fail, 19 and 16 errors: ``output at edge S+6344 (block 24 cycle
       200), channel 3 phase 1: expected valid 1 data -2210, got valid 1
       data -2623``
     - pass

With only one of the two fixes applied, each run fails on the other fault
alone. Seeds 3 to 8 behave as seeds 1 and 2. ``hold_boundary`` places its
write by the bench's crossing latency, which it takes from the RTL, and so
tries four edges; with the late-synchronizer model the landing can move,
and two seeds then missed the fault. The listed runs use ideal
synchronizers. ``cut_write`` on the fixed RTL only ever sees the write not
happen, so its branch for a write that completes intact has not run.

Scan guard
----------

2.1's top setting, which 2.3 inherited, gave ``*_sync.chain\[0\]*``
unbraced. The stitch reads it as a Tcl list, which drops the backslashes,
and ``[0]`` then became a character class, so the pattern matched none of
the netlist's first stages (``u_ahb.u_acknowledge_sync.chain\[0\]$_DFF_P_``
and the like). 2.3's top gives each pattern in braces, in both name forms
and with the suffix of synthesis, and ``flow/mec_top_lp/scan_ends.tcl``
finds each chain's last flop from its scan output after the stitch and
again after the reorder by clock leaf, and stops the flow on a match. On
the laid-out top it reports 9 chains, none ending on a first stage. ``make
check-toplp-scan-end-fault`` moves ``u_regs.u_fabric_reset_sync.chain[0]``
to the end of chain 32 on the placed top and sees the guard stop::

  PASS the guard stopped: scan chain 32 ends on u_regs.u_fabric_reset_sync.chain\[0\]$_DFF_P_, a synchronizer's first stage

The stitch of this layout with patterns that matched no first stage gave
the same hops between leaf nets (4,345 before the reorder, 858 after) as
with the corrected patterns, so no chain of it had come to end on a first
stage.

Layout runs
-----------

The fixes change a few gates in the control block, and the top was laid
out again from synthesis. The first layout met every sign-off limit in the
slack check, but the accumulator group fell to +49.4 ps at SS, under its
61 ps floor for a metal fix. Its worst path (``u_acc.g_group[1].lower[24]``
to ``write_value[46]``) is the 48-bit sum's carry chain, launched 49 ps
after its capture flop's clock. 2.3's ``SETUP_SLACK_MARGIN`` of 55 ps
reached only the repair on the unplaced netlist at the floorplan. The top's
own repair helper (``tools/``), which serves after the tree and at global
routing, fixed setup to a margin of zero, so once placed and routed the
group kept what placement gave it, +62.6 ps in run 12. 2.3's top now
repairs setup at global routing to the level's margin: the repair resized
1,187 cells and the flow's worst slack rose from +43.4 to +66.8 ps.

.. list-table::
   :header-rows: 1

   * - top 2.3
     - run 12
     - fixes, first layout
     - fixes, setup margin at global routing
   * - setup at SS, sign-off
     - +77.1 ps
     - +49.4 ps (``u_acc``)
     - +92.2 ps
   * - hold at FF, sign-off
     - +5.1 ps
     - +2.5 ps
     - +3.4 ps
   * - hold buffers
     - 1,697
     - 1,902
     - 1,902

The first two columns after run 12 come from the work build, the first
with the whole sign-off, the second with its ``slack`` check alone.

A ``make signoff`` of ``f93b7d8`` (run 13) was started next and stopped by
hand after ``mec_tile`` and ``mec_tile_1200`` had passed. Meanwhile
sign-off's design check had stopped the first bench patch on the work build
(``bench/runs: 16 runs (at most 12)``), which ``ccd6eb3`` mends.

Clean run 14
------------

Run 14 built 2.2's abstracts (``make eco2-final eco2-handoff``) and then
ran ``make lp-signoff`` from a clean checkout of ``ccd6eb3``, in 118
minutes. The routed DEFs of both 2.3 levels and of 2.2 equal the work
build's, and the tile's sign-off figures equal run 12's. The checkout stood
where no locked limits were at hand, so sign-off's ``lock`` check was not
applicable there; ``signoff run ... --only lock`` passed for both levels
on the work build.

.. list-table::
   :header-rows: 1

   * - item
     - tile 2.3
     - top 2.3
   * - sign-off
     - OPEN, 25 checks pass, ``goals`` open (10.799 mW)
     - OPEN, 27 checks pass, ``levels`` open
   * - power on the workload
     - 10.80 mW
     - 114.1 mW (113.9 mW in run 12)
   * - setup at SS, hold at FF
     - +67.9 ps, +8.1 ps
     - +92.2 ps, +3.4 ps
   * - worst group against its floor
     - +66.3 ps (floor 50 ps)
     - +75.1 ps, output ports; ``u_acc`` +91.2 ps (floor 61 ps)
   * - flat timing, both modes
     - --
     - setup +66.3 ps, hold +3.3 ps
   * - chip load against flat timing
     - --
     - within 2.11 ps (``scan_in[37]``, setup at FF)
   * - hold buffers
     - --
     - 1,902 (limit 2,000)
   * - SLVT share, worst stage
     - 14.5%
     - 5.4% (3.5% in run 12; global routing's setup repair added it)
   * - drop of both levels added
     - --
     - 0.93% (VDD), 0.94% (VSS)
   * - abstract against 2.2's
     - RVTN and RVTP obstructions alone differ (listed in ``tb/pending``)
     - the same

The own checks all passed but the abstract compare, among them the bench
with all 16 runs, the four-state reset run, the scan shift simulation
through 41 chains, the scan guard's fault case, the spare checks and their
bad layouts, and the proofs of the power patches (the estimator's in 1,353
s, with two other runs sharing the machine). No script or patch of an ECO
or metal change belongs to 2.3, so none is left behind by the new layout.

Routed tops of 1.0 and 2.0 (from run 13's build), 2.1 and 2.2 (from the
work build) were read once with the guard of 2.3 and its patterns: every
chain of each ends on a flop that is not a synchronizer's first stage. 1.1's
top was not read.
