Runs
====

Every layout run that decided something, in order, with its record. Setup
slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold at
FF with 8 ps. Placement figures use placement parasitics and ideal clocks,
global route figures the router's estimate, and routed figures sign-off's
extraction. Figures that rest on the SRAM's typical-only view or on a
stand-in tile abstract are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, TAPS = 3
     - tile
     - synthesis
     - -8 (estimate)
     - --
     - --
     - --
     - --
     - 1,879
     - *Tile trial synthesis*
   * - trial synthesis, TAPS = 4
     - tile
     - synthesis
     - -3 (estimate)
     - --
     - --
     - --
     - --
     - 2,356
     - *Tile trial synthesis*
   * - place, TAPS = 3
     - tile
     - global route
     - +58
     - 0
     - +10
     - 0
     - not run
     - 2,165
     - *First tile placement, TAPS = 3*
   * - place, TAPS = 4
     - tile
     - global route
     - +67
     - 0
     - +10
     - 0
     - not run
     - 2,719
     - *Tile placement, TAPS = 4*
   * - route, first grid
     - tile
     - GDS, sign-off
     - +77
     - 0
     - +8.5
     - 0
     - 0
     - 2,693
     - *Tile routing and sign-off*
   * - route, dense grid
     - tile
     - GDS, sign-off
     - +80
     - 0
     - +9.4
     - 0
     - 0
     - 2,692
     - *Tile routing and sign-off*
   * - first placements
     - top
     - placement
     - -45, then +113
     - -557, then 0
     - --
     - 4
     - not run
     - --
     - *First top placements*
   * - north strip drafts
     - top
     - global route
     - +58 / +65
     - 0
     - --
     - 0
     - not run
     - --
     - *Top north strip*
   * - grid drafts
     - top
     - placement
     - --
     - --
     - --
     - --
     - --
     - --
     - *Top power grid*
   * - clock tree, first and final
     - top
     - clock tree
     - -43, then +108
     - -3,247, then 0
     - +2.0, then +3.3
     - --
     - --
     - 3,896 (placed)
     - *Top clock tree*
   * - route, first and final
     - top
     - GDS, sign-off
     - +147, then +184
     - 0
     - +8.0, then +5.0
     - 0
     - 0
     - 4,880, then 4,904
     - *Top routing and sign-off*
   * - flat timing, both levels
     - block
     - sign-off extraction
     - +79.5
     - 0
     - +6.7
     - --
     - --
     - --
     - *Flat timing and hand-off views*
   * - whole sign-off, first
     - tile, top
     - sign-off
     - +79.8, +183.8
     - 0
     - +9.4, +5.0
     - 0
     - 0
     - 2,692, 4,904
     - *Whole sign-off runs*
   * - top rebuilt, whole sign-off
     - tile, top
     - SIGNOFF PASS
     - +79.8, +138.1
     - 0
     - +9.4, +5.5
     - 0
     - 0
     - 2,692, 4,930
     - *Whole sign-off runs*
   * - top hold repair at its causes
     - top
     - GDS, sign-off slack
     - +140.4
     - 0
     - +4.0
     - 0
     - --
     - 4,311 (flow)
     - *Top hold repair*
   * - clean sign-off, runs 1 to 4
     - tile, top
     - SIGNOFF PASS (run 4)
     - +79.8, +158.8
     - 0
     - +9.4, +4.1
     - 0
     - 0
     - 2,691, 4,252
     - *Clean sign-off run*
   * - release runs, commit 2c7e806
     - tile, top
     - SIGNOFF PASS with the release bars
     - +79.8, +158.8
     - 0
     - +9.4, +4.1
     - 0
     - 0
     - 2,691, 4,252
     - *Release 1.0*
   * - flat timing and chip load, run 4
     - block
     - sign-off extraction
     - +79.5
     - 0
     - +4.1
     - --
     - --
     - --
     - *Hand-off views and their chip load*, *Worst paths*
   * - 1.1 ECO on 1.0's routed top, work build
     - top 1.1
     - GDS, sign-off (all but ``record``)
     - +145.7
     - 0
     - +4.6
     - 0
     - 0
     - 4,265
     - *Release 1.1 ECO*
   * - clean sign-off, run 5, commit 1f72cfc
     - tile, top 1.0, top 1.1
     - SIGNOFF PASS at each
     - +79.8, +158.8, +145.7
     - 0
     - +9.4, +4.1, +4.6
     - 0
     - 0
     - 2,691, 4,252, 4,265
     - *Clean sign-off run*, *Release 1.1*
   * - 2.0 tile, first routed (SLVT flops allowed)
     - tile 2.0
     - GDS, sign-off ``slack``
     - +23.0
     - 0
     - +8.7
     - 0
     - not run
     - --
     - *Release 2.0 layout*
   * - 2.0 tile, registers on LVT, work build
     - tile 2.0
     - GDS, sign-off (all but ``record``)
     - +22.7
     - 0
     - +9.2
     - 0
     - 0
     - 2,719
     - *Release 2.0 layout*
   * - 2.0 top, first routed, 1.1's grid
     - top 2.0
     - GDS, sign-off ``slack``, ``ir``
     - +51.9
     - 0
     - +2.7
     - 0
     - not run
     - --
     - *Release 2.0 layout* (drop 1.74% and 1.81% at an SRAM, tiles without
       power, 2,304 hold buffers)
   * - 2.0 top, grade grid and late leaves, work build
     - top 2.0
     - GDS, sign-off (all but ``levels``, ``record``)
     - +78.9
     - 0
     - +3.1
     - 0
     - 0
     - 4,317
     - *Release 2.0 layout* (drop 0.87% and 0.85%, 1,652 hold buffers)
   * - clean sign-off, run 6, commit 607105e (1.0 and 1.1 as in run 5)
     - tile 2.0, top 2.0
     - SIGNOFF PASS at all five levels, ``--release`` PASS at 2.0's
     - +22.7, +78.9
     - 0
     - +9.2, +3.1
     - 0
     - 0
     - 2,719, 4,317
     - *Release 2.0*, *Release 2.0 layout*
   * - 2.1 tile, spare islands, work build
     - tile 2.1
     - GDS, sign-off (all but ``record``)
     - +42.6
     - 0
     - +8.6
     - 0
     - 0
     - 2,743
     - *Release 2.1 spare cells*
   * - 2.1 top, first run, islands on wrong rows
     - top 2.1
     - clock tree (stopped in the late-leaf step)
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 2.1 spare cells*
   * - 2.1 top, islands by row segment, work build
     - top 2.1
     - GDS, sign-off stopped after ``slack`` and ``lvs``
     - PASS (``slack``)
     - 0
     - PASS
     - 0
     - not run
     - 4,362
     - *Release 2.1 spare cells* (1,191 hold buffers)
   * - clean sign-off, run 7, commit 2493e8e
     - all seven levels
     - SIGNOFF PASS at all seven levels; the last compare of 1.1's abstract
       looked in 2.1's folder and failed (fixed in ``ac5177f``)
     - +42.6, +84.2 (2.1)
     - 0
     - +8.6, +4.0 (2.1)
     - 0
     - 0
     - 2,743, 4,362 (2.1)
     - *Release 2.1 spare cells*, *Release 2.1*
   * - clean sign-off, run 8, commit ac5177f
     - all seven levels
     - SIGNOFF PASS at all seven levels, ``make signoff`` exit 0
     - as run 7
     - 0
     - as run 7
     - 0
     - 0
     - as run 7
     - *Release 2.1*
   * - 2.2 ECO, nearest spares, work build
     - top 2.2
     - rewired and routed, own timing
     - -181.9
     - --
     - -14.7
     - 0
     - 0
     - 4,362
     - *Release 2.2 metal-only ECO*
   * - 2.2 ECO, by cone, short paths padded, work build
     - top 2.2
     - rewired and routed; sign-off found undriven pins, then the flags'
       clock slew (149 ps at TT)
     - +15.0
     - 0
     - +4.4
     - 0
     - 0
     - 4,362
     - *Release 2.2 metal-only ECO*
   * - 2.2 ECO, a gate copy in each flag's island, work build
     - top 2.2
     - GDS; sign-off groups frozen, equiv, rtl, slack, electrical,
       clocks, routing, lvs pass
     - +44.4 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 4,362
     - *Release 2.2 metal-only ECO*
   * - clean sign-off, run 9, commit c3e9c53
     - all eight levels
     - SIGNOFF PASS at all eight levels; stopped on 2.1's bench on 2.2's
       RTL (fixed in ``5f21f5d``), whose remaining steps then passed on
       the same build at ``116bdb3``
     - +42.6, +84.2 (2.1), +44.4 (2.2)
     - 0
     - +8.6, +4.0 (2.1), +1.8 (2.2)
     - 0
     - 0
     - 2,743, 4,362 (2.1, 2.2)
     - *Release 2.2 metal-only ECO*, *Release 2.2*
   * - 2.3 tile, attempt a: cell recovery, shared residual
     - tile 2.3
     - GDS; sign-off power only: 10.827 mW
     - +17.8 (the flow's routed timing)
     - 0
     - +10.0 (the flow's)
     - 0
     - 0
     - 2,694
     - *Release 2.3 power recovery*
   * - 2.3 tile, attempt b: a, strobe gate, repair aimed at 50 ps (kept)
     - tile 2.3
     - GDS; SIGNOFF OPEN, 26 checks pass, power 10.799 mW pending
     - +67.9 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 2,694
     - *Release 2.3 power recovery*
   * - 2.3 tile, attempt c: b, repair without buffers
     - tile 2.3
     - GDS; sign-off power only: 10.981 mW
     - +49.7 (the flow's)
     - 0
     - +10.0 (the flow's)
     - 0
     - 0
     - --
     - *Release 2.3 power recovery*
   * - 2.3 tile, attempt d: b, repair aimed at 35 ps, no guard
     - tile 2.3
     - GDS; sign-off power and slack: 10.829 mW
     - +55.3 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - --
     - *Release 2.3 power recovery*
   * - 2.3 tile, attempt e: b, shared regressor copies, gated upper bits
       of the sums
     - tile 2.3
     - GDS; SIGNOFF OPEN, 26 checks pass, power 10.303 mW pending; two
       registers at 24 sinks (own fanout check)
     - +59.5 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 2,686
     - *Release 2.3 power recovery*
   * - 2.3 tile, attempt e2: e, one residual register for each phase
     - tile 2.3
     - GDS; sign-off power only: 10.309 mW
     - +62.2 (the flow's)
     - 0
     - +10.0 (the flow's)
     - 0
     - 0
     - --
     - *Release 2.3 power recovery*
   * - 2.3 tile, attempt f: e, a buffer on register outputs over 20 loads
     - tile 2.3
     - GDS; SIGNOFF OPEN, 26 checks pass, power 10.369 mW pending
     - +78.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,697
     - *Release 2.3 power recovery*
   * - 2.3 top, first build: SRAM clock gates, 2.1's repair margins
     - top 2.3
     - GDS; SIGNOFF OPEN (``levels``), 28 checks pass, 113.7 mW
     - +51.2 (sign-off); ``u_acc`` group +34.3
     - 0
     - +0.01 (sign-off)
     - 0
     - 0
     - 4,377
     - *Release 2.3 power recovery*
   * - 2.3 top, repair aimed at 55 ps, hold at 10 ps (kept)
     - top 2.3
     - GDS; SIGNOFF OPEN (``levels``), 28 checks pass, 113.9 mW
     - +77.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 4,420
     - *Release 2.3 power recovery*
   * - 2.3 top with tile f (dropped)
     - top 2.3
     - GDS; SIGNOFF OPEN (``levels``), 28 checks pass, 110.46 mW; 2,114
       hold buffers over the limit, ``u_acc`` under its floor
     - +57.9 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 4,444
     - *Release 2.3 power recovery*
   * - clean 2.3 alone (``make lp-signoff``), run 10, commit 9f3d5c1
     - tile 2.3, top 2.3
     - SIGNOFF OPEN at both levels as on the work build, DEFs equal to it;
       own checks, proofs, flat timing, hand-off, drop and slack groups
       pass; stopped at the abstract compare without 2.2's abstracts
     - +67.9, +77.1 (sign-off)
     - 0
     - +8.1, +5.1 (sign-off)
     - 0
     - 0
     - 2,694, 4,420
     - *Release 2.3 power recovery*
   * - clean sign-off, run 11, commit a6ce227
     - all ten levels
     - SIGNOFF PASS at the eight levels of 1.0 to 2.2, SIGNOFF OPEN at
       both 2.3 levels as in run 10; stopped after 2.1's verdicts, and
       2.2, 2.3, the compares and the TAPS sweep then ran on the same
       build; every DEF equal to run 9's and run 10's
     - as runs 9 and 10
     - 0
     - as runs 9 and 10
     - 0
     - 0
     - as runs 9 and 10
     - *Release 2.3 power recovery*
   * - clean sign-off, run 12, commit 535b72c
     - all ten levels
     - one go, no stop: SIGNOFF PASS at the eight levels of 1.0 to 2.2 with
       every own check, SIGNOFF OPEN at both 2.3 levels as in run 11;
       every DEF and figure equal to run 11's
     - as run 11
     - 0
     - as run 11
     - 0
     - 0
     - as run 11
     - *Release 2.3 power recovery*
   * - 2.3 top with the register fixes, first layout
     - top 2.3
     - GDS; sign-off on the work build: every limit met, ``u_acc`` at
       +49.4 ps under its 61 ps floor, 1,902 hold buffers
     - +49.4 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0
     - 4,421
     - *Release 2.3 bus and register fixes*
   * - 2.3 top, setup repaired to the margin at global routing
     - top 2.3
     - GDS; SIGNOFF OPEN (``levels``) on the work build, every group over
       its floor, 1,902 hold buffers
     - +92.2 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 4,420
     - *Release 2.3 bus and register fixes*
   * - clean sign-off, run 13, commit f93b7d8
     - all ten levels
     - stopped by hand after ``mec_tile`` and ``mec_tile_1200`` had passed
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 2.3 bus and register fixes*
   * - clean 2.3 with 2.2's abstracts, run 14, commit ccd6eb3
     - tile 2.3, top 2.3
     - SIGNOFF OPEN at both levels (tile ``goals``, top ``levels``), every
       other check passed; own checks, proofs, flat timing, hand-off, drop
       and slack groups pass; abstract compare fails as listed; 118
       minutes, 2.2's abstracts included
     - +67.9, +92.2 (sign-off)
     - 0
     - +8.1, +3.4 (sign-off)
     - 0
     - 0
     - 2,694, 4,420
     - *Release 2.3 bus and register fixes*

Records of work other than layout runs: *Surviving mutants: late
synchronizers and proofs* (the bench run with late synchronizers and the
proofs of three survivors).
