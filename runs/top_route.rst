Top routing and sign-off
========================

The top was taken from its clock tree through global and detailed routing,
filler cells, extraction and the GDS merge (``make top-final``), and
sign-off's logic, timing, layout and deck checks were run on the result.
The tile's GDS is merged into the top's, and the SRAM cell, whose kit
abstract has no layout, stays empty in it. The first routed layout met
timing and routed clean, but failed four sign-off checks. The second run,
with the fixes below, passed every check that was run.

Routing
-------

Global routing starts with 10,754 tracks of overflow on 4,291 gcell edges
and ends with none after two of the router's congestion iterations. The
fullest place is the north-west corner of the tile row, where the
partial-sum wires turn into the control block (80% of what detailed
routing can fill). Beside the SRAM pins it stays under that. The 4 tracks
reported beside the snapshot SRAMs at placement were the count before
those iterations, which end at none there as well. Detailed routing went
from 1,693 violations in its first pass to none in its sixth.

Sign-off failures of the first layout
-------------------------------------

::

  FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.068786 ns (at most 0.05), u_regs.snap_read_enable[1]$_DFF_P_/CLK at 0.362, mean 0.2932
          fail slew/func/TT: 130.28 ps (at most 60), u_regs.snap_read_enable[1]$_DFF_P_/CLK; 49 of 7539 pins over
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.0217 % (at most 2), 14.2 mV at u_bank_b_snapshot.u_macro (21.46, 80.88)
  FAIL  structure    5 of 6 items passed
          fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[16], ...
  FAIL  crossings    5 of 7 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.u_fabric_reset_sync.chain[1] (clk) to u_ahb.u_reset_seen_sync.chain[0] (hclk)
          fail synchroniser/u_regs.acknowledge: u_regs.fabric_seen: matches no crossing

Clock slew and port skew had one cause. Each SRAM's two clock pins had
been joined straight to the nearest leaf net of the register tree, and for
bank B's snapshot macro that leaf lay 15 um away. Its buffer then drove the
SRAM's pins over a long wire as well as its 48 flops, whose edges slowed to
130 ps and which were clocked 70 ps after the mean. Each SRAM now gets a
buffer of its own beside its clock pins, of the same cell as that leaf
buffer and driven by the same net.

The drop was at the snapshot macros. Each macro draws its 2 mW through 19
M4 lines of each supply, which meet the M5 straps at a pitch of 4.32 um for
each net. With the pairs at 17.28 um, the snapshot macros' supply lines
spanned only one VDD strap, and the active macros two. Denser M5 straps in
a macro grid were tried first, but they removed the core's M5 straps along
the whole height of the pairs' columns. The pairs are now placed on the
first grid point where every macro spans two straps of each net, which
moved them 0.864 um east.

The unread inputs are ``ahb_htrans[0]``, since the slave treats NONSEQ and
SEQ alike, and ``ahb_hwdata[31:16]``, since no writable field lies above
bit 15. They are now listed under ``[[allow]]`` with that reason. The
crossing entry named the synchronized fabric reset state by its output
net, ``u_regs.fabric_seen``. It now names the synchronizer's last flop,
which is the register that crosses to ``hclk``.

Results
-------

Slack and rule figures are sign-off's, with extracted parasitics, except
the global routing estimate. The SRAM has a typical view only, and the
SRAM and tile power are what their views and the limits state, so paths
through the SRAMs and the drop are estimates.

======================================= ============ ============ =========
figure                                  first run    second run   limit
======================================= ============ ============ =========
setup slack, global route estimate, SS  +110.7 ps    +152.7 ps
hold slack, global route estimate       +6.4 ps      +9.1 ps
global route overflow                   0            0            0
router violations, first and last pass  1,677 and 0  1,693 and 0  0
worst setup slack, SS                   +146.9 ps    +183.8 ps    0
total negative slack                    0            0            0
worst hold slack, FF                    +8.0 ps      +5.0 ps      0
clock slew at registers, TT             130.3 ps     23.5 ps      60 ps
port register skew, SS                  68.8 ps      14.9 ps      50 ps
static drop, VDD and VSS                2.02%, --    1.52%, 1.58% 2.0%
power on the workload, TT               40.5 mW      40.3 mW
cell area                               4,880 um2    4,904 um2
cells placed, fill and taps aside       --           31,878
utilization of the core                 --           81.8%
wire length                             185,181 um   173,454 um
DRC markers judged                      not run      0
======================================= ============ ============ =========

The worst setup path is the coefficient step, and the worst hold path a
scan input that goes straight into a tile::

  setup/func/SS 0.18377 ns, u_update.coef_current[12]$_DFF_P_/QN to u_update.coef_data_launch[12]$_DFFE_PP_/D
  hold/func/FF 0.004982 ns, scan_in[3] to u_tile0/scan_in[3]

``signoff run signoff/mec_top.toml --only logic,timing,layout`` passed
19 checks on the second layout: placement, grid, size, structure, macros,
equiv, rtl, crossings, parasitics, electrical, slack, corners, routing,
power, ir, clocks, exceptions, constrained and sdc. Frozen and antenna had
nothing to judge. ``--only drc,lvs`` passed both::

  PASS  drc          3 of 3 items passed, 888 s
          note: the deck ran on 118 of the die's 588 windows; --seed draws others
          note: 98074 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 203 s

After routing, no flop of the top drives more than 11 data or enable pins
(``u_acc.running_group[0]``, limit 20), and the routed top passes the
floorplan check, with no M7 metal in the bands. The finish step takes
routing blockages out of the final DEF, so that check reads the detailed
router's DEF (``make top-route-check``). On the final DEF it fails, as it
should, since the bands are gone.

The routed top holds 9,184 hold buffers (see *Top clock tree*), far more
than the 1,200 at the SRAM inputs that the plan allowed for, and they are
most of the growth from 3,896 um2 of cells at placement. They sit on scan
hops and short register-to-register paths. Only six SRAM inputs and no tile
input are driven by one.

Not checked
-----------

The function group (bench, gate simulation, coverage, mutants), the
``levels`` check, which needs a whole sign-off run of the tile, the
project's record and goals, and flat timing through the tiles were not
run. The deck checked a fifth of the die's windows. The drop and the power
leave out what the tiles draw beyond their views.
