Flat timing and hand-off views
==============================

The whole block was timed flat (``make flat-timing``). The top's routed
netlist is linked with every tile copy bound to the tile's routed netlist,
not to its Liberty view, and each level's parasitics are sign-off's
extraction of its final layout, the tile's read once for each copy under
``u_tile0`` to ``u_tile7``. The top's constraints are read as sign-off
reads them, with the clock tree built and clocks propagated, in one session
for each mode and corner. ASAP7 has one set of extraction rules, so SS and
FF read the same parasitics. The SRAM is timed by its typical view with the
constraints' 10% derate, so paths through it are estimates. None of the
worst paths below passes through it. The design has 163,526 cells (31,878
in the top's own logic and 16,456 in each tile), and a session takes about
8 s.

Results
-------

All four sessions pass, with every loaded net annotated and no
unconstrained endpoint.

===== ====== ============ ========= =========== ========
mode  corner setup        setup TNS hold        hold TNS
===== ====== ============ ========= =========== ========
func  SS     +79.5 ps     0         +19.8 ps    0
func  FF     +334.8 ps    0         +6.7 ps     0
shift SS     +8,437.4 ps  0         +19.8 ps    0
shift FF     +8,631.1 ps  0         +6.7 ps     0
===== ====== ============ ========= =========== ========

Against each level's own sign-off, where the top reads the tiles by their
Liberty views:

============================================ ========== ========= =========
figure                                       tile alone top       flat
============================================ ========== ========= =========
worst setup, func, SS                        +79.8 ps   +183.8 ps +79.5 ps
worst hold, func, FF                         +9.4 ps    +5.0 ps   +6.7 ps
hold inside the tiles, FF                    +9.4 ps    --        +9.4 ps
hold from ``scan_in[3]`` into tile 0, FF     --         +5.0 ps   +6.7 ps
============================================ ========== ========= =========

The block's worst setup path is the tile's own estimator product, 0.3 ps
short of the tile alone and alike in every copy. Inside the tiles hold
stays within 0.1 ps of the tile's own figure, so the margin that a flat
run can take out of a block's hold was not needed here. The worst hold is
the scan input that the top's run also found, now timed to the tile's first
scan flop through its three hold buffers. The tile's view reads that path
1.7 ps pessimistic::

  func/SS  setup  79.48  u_tile4/estimator.phases[1].slots[1].correlation.product_q[15]$_DFF_P_/D
  func/FF  hold    6.72  scan_in[3] -> u_tile0/sample_q[40]$_DFF_P_/SI
  func/FF  hold    9.35  u_tile4/estimator.phases[3].slots[0].correlation.product_q[5]$_DFF_P_/SI

Across the tile edge the worst paths are:

====== ====== ===== ========== ====================================== ===============================================
check  corner way   slack      from                                   to
====== ====== ===== ========== ====================================== ===============================================
setup  SS     in    +274.9 ps  ``u_update.coef_data[18]``             ``u_tile7/coefficients.data_q[6]``
setup  SS     out   +221.8 ps  ``u_tile5/out_data[13]``               ``scan_out[20]``
setup  FF     in    +442.0 ps  ``scan_in[30]``                        ``u_tile7/coefficients.phases[3].sum_q[0]``
setup  FF     out   +334.8 ps  ``u_tile5/out_data[13]``               ``scan_out[20]``
hold   SS     in    +23.7 ps   ``scan_in[3]``                         ``u_tile0/sample_q[40]``
hold   SS     out   +39.8 ps   ``u_tile4/estimator.psum_data[7]``     ``u_acc.g_capture[4].captured[7]``
hold   FF     in    +6.7 ps    ``scan_in[3]``                         ``u_tile0/sample_q[40]``
hold   FF     out   +17.3 ps   ``u_tile4/estimator.psum_data[7]``     ``u_acc.g_capture[4].captured[7]``
====== ====== ===== ========== ====================================== ===============================================

Hold is the same in both modes, and shift setup is the functional figure
with the 10 ns period.

The constraints place the port budgets at the mean clock arrival over the
registers. Flat, that mean takes in the tiles' 25,744 registers as well as
the top's 7,454, and comes to 279.6 ps at SS and 176.2 ps at FF, against
277.6 ps and 176.5 ps over the top's own registers at its sign-off. The
port budgets therefore sit up to 2 ps later than there.

The check was run on three bad inputs, and each failed with a non-zero
exit:

============================================ ==========================================================
input                                        result
============================================ ==========================================================
clock period 880 ps in a copy of the SDC      ``FAIL setup slack -40.5 ps`` (TNS -11,354 ps)
tile SPEF cut after its first 999 nets        ``FAIL 140440 loaded drivers without parasitics``
``ddc_`` output delays left out               ``FAIL 456 unconstrained endpoints, first ddc_data[0]``
============================================ ==========================================================

Drivers with no load (the 17 unread AHB inputs, the 64 unused SRAM read
bits and three unused adder outputs) carry no wire and are not counted,
nor are those unread inputs as endpoints.

Hand-off views
--------------

``make handoff`` writes the block's views into ``build/handoff``:

====================================== =========================================================
file                                   content
====================================== =========================================================
``mec_top.gds``                        the top's final GDS with the tile merged in, 8 placements
``mec_top.lef``                        abstract, M1 to M9 blocked except the M7 bands
``mec_top.v``                          the top's final netlist with the tile's module
``mec_top_slow.lib``, ``_fast.lib``    timing models at SS and FF, one session a corner
``mec_top_slow.spef``, ``_fast.spef``  the top's parasitics
``mec_tile_slow.spef``, ``_fast.spef`` the tile's parasitics, read once for each copy
``mec_top_func.sdc``, ``_shift.sdc``   the constraints of each mode as read on the routed top
====================================== =========================================================

The timing models are written like the tile's, from the routed top with the
tiles by their views and from constraints without the port drivers. At SS
``clk`` to ``ddc_data[0]`` takes 340 ps at the least load, and
``adc_data[0]`` needs -65 ps of setup and 145 ps of hold (208, -55 and 104
ps at FF). The constraint files stand alone, with the mode's case analysis,
propagated clocks and each port budget's reference register written out.
Read with the hand-off netlist and parasitics, the functional file gives
the flat figures again (+79.5 ps setup and +19.8 ps hold at SS).
These files still named a register inside the block as each budget's
reference, which a chip that reads the block by its abstract cannot
resolve. They were later replaced by one file for each mode and corner with
the budgets as numbers (run record *Hand-off views*).

The abstract writer blocks every layer in use over the whole die, M7 too.
The eight bands are cut out of that obstruction again, taken from the
router's database, since the finish step drops routing blockages.
``tests/lef_bands.py check`` then finds the bands holding 2,552 of the
7,645 M7 tracks (2,549 needed), no obstruction or pin shape in them, and
the rest of M7 blocked (36,788.5 um2). On the abstract as written it fails
with an obstruction in each of the eight bands. The supply pins are on M9
and the signal pins on M4 and M5.

The views script takes other parasitics and writes constraints on request.
The tile's views written with it are byte for byte those of before.

Not checked
-----------

The typical corner was not run flat, nor slew, capacitance and fanout.
Crosstalk is not timed. The SRAM cell in the GDS is empty, since the kit
has only its abstract, and its LEF stays the kit's own. No router has read
the abstract at a chip level. Inside the timing models the tiles are their
own views. The top's parasitics come from a whole sign-off run of the top
that was still going on, after its extraction and timing had finished.
