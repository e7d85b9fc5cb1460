Hand-off views and their chip load
==================================

The hand-off set was written with ``make handoff`` from the routed top of
commit ``15a9dfe`` and the routed tile of commit ``8704194``, with sign-off's
extraction of each level, and then loaded as the chip would load it with
``make handoff-check``. That target reads the technology LEF, the block's
abstract and its timing model under a wrapper netlist that takes every pin
of ``mec_top`` to a port of the same name, applies the block's functional
constraints to those ports, and writes the worst slack and arrival at each
port. The flat-timing session of the same mode and corner writes the same
figures for the block's own ports, and ``tests/handoff_compare.py`` holds
the two to 3 ps.

The compared figures are the times that the block presents at a port,
counted from the clock edge at its clock pin: for an input the latest and
earliest arrival that meet setup and hold (arrival plus or minus slack), for
an output the latest and earliest arrival. Slack itself is listed but not
bounded, since it also carries the port budgets, which differ between the
two loads (see below). The 3 ps bound lies well under the 8 ps hold
uncertainty and under the smallest hold slack at a port (+3.5 ps, flat, FF).

Timing models from the top with the tiles by their views
--------------------------------------------------------

The first models were written as before, from the top's database with each
tile bound to the tile's own timing view. Against flat timing the ports
that reach into the tiles (``scan_in[0:31]`` and ``scan_out[0:31]``) were
off by up to 5.3 ps, all other ports by less than 1 ps::

  slow  setup requirement  +3.72 ps  scan_in[16]
  slow  hold requirement   +4.14 ps  scan_in[16]
  slow  latest arrival     +5.34 ps  scan_out[18]
  slow  earliest arrival   +3.87 ps  scan_out[18]

Through these ports the chip load saw the tiles' registers 2 to 5 ps late.
The worst path, to ``scan_out[18]``, shows where. Its part inside the tile is within 0.3 ps
in both sessions (226.14 ps from the tile's ``clk`` pin through
``scan_out[2]`` in the view, 225.84 ps flat), but the top's tree reaches
``u_tile4/clk`` at 179.00 ps in the view session and at 174.37 ps in flat
timing (late arrivals, SS). The view gives the tile's clock input as one
load of 10.17 fF, where flat timing sees the tile's clock net (6.39 fF of
wire in its extraction) with its resistance in front of the first buffer.
That is the likely cause of the later arrival, and it was not pursued
further. A tile view written from sign-off's extraction instead of the
flow's moved the delay arcs of ``clk``, ``scan_out`` and ``out_data`` by
less than 0.8 ps, so the extraction is not the cause.

The timing models are now written from the netlists of both levels, every
tile copy with the tile's sign-off parasitics, as flat timing reads them.
The abstract still comes from the top's database.

================= ====== ======================== ==========================
figure            corner before                   after
================= ====== ======================== ==========================
setup requirement SS     +3.72 (``scan_in[16]``)  -1.71 (``scan_in[35]``)
hold requirement  SS     +4.14 (``scan_in[16]``)  -1.31 (``scan_in[35]``)
latest arrival    SS     +5.34 (``scan_out[18]``) +0.94 (``ddc_data[23]``)
earliest arrival  SS     +3.87 (``scan_out[18]``) +0.42 (``ahb_hrdata[13]``)
setup requirement FF     +2.72 (``scan_in[16]``)  -1.62 (``scan_in[37]``)
hold requirement  FF     +3.45 (``scan_in[18]``)  -1.31 (``scan_in[37]``)
latest arrival    FF     +3.48 (``scan_out[18]``) +0.55 (``scan_out[20]``)
earliest arrival  FF     +2.31 (``scan_out[18]``) +0.35 (``ahb_hrdata[14]``)
================= ====== ======================== ==========================

Each entry is the largest difference over all ports in ps, chip load less
flat, and the port where it occurs. ``make handoff-check`` now ends::

  largest bounded difference: -1.71 ps, scan_in[35] setup requirement at slow (bound 3.0 ps)
  PASS chip load within 3.0 ps of flat timing at every port, see build/handoff_check/comparison.txt

Constraints
-----------

The constraint files that the router wrote gave every port budget against
a register inside the block, chosen by a procedure of the constraints as the one
nearest the mean clock arrival::

  set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_acc.g_group[0].g_power.g_word[10].power_value[34]$_DFF_P_/CLK}] [get_ports {adc_data[0]}]

That holds with the hand-off netlist, but not in a chip that reads the
block by its abstract and timing model, where the pin does not exist. The
views script now replaces the reference register by its clock arrival at
the corner, late for an input's maximum and an output's minimum, early for
the others, so every budget is a number from the clock edge at the block's
clock pin. Since the arrivals differ by corner, there is one file per mode
and corner (``mec_top_func_slow.sdc`` and so on). All 2,036 referenced
budgets in each file were converted::

  set_input_delay 724.4267 -clock [get_clocks {clk}] -max -add_delay [get_ports {adc_data[0]}]
  set_output_delay -324.4267 -clock [get_clocks {clk}] -min -add_delay [get_ports {ddc_data[0]}]

The numbers cannot carry the reconvergence credit that a reference register
shares with the register at the port. On an output's hold check flat timing
grants up to 37.2 ps of it at SS (``ddc_data[175]``) and 27.0 ps at FF
(``ddc_data[346]``), so output budgets as numbers are stricter by as much.
The four files read in the chip load without an error, and name no pin,
cell or net and call no procedure.

Differences over a few picoseconds
----------------------------------

========================== ============= ============= ===================================
figure                     SS            FF            cause
========================== ============= ============= ===================================
``rst_n`` setup            +272.2 ps     +169.0 ps     exception the model cannot carry
input slack, setup         -11.7 ps      -8.2 ps       budget reference
input slack, hold          +6.6 ps       +4.0 ps       budget reference
output slack, hold         -47.3 ps      -33.7 ps      budget reference and reconvergence
========================== ============= ============= ===================================

``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency`` to one clk
period up to its synchronizer. The timing model has no such exception. It
keeps the synchronizer's clock latency inside the port's setup check, so
the chip load reads the port later by that latency. ``rst_n`` is listed but
not bounded by the check, and the *Integration notes* give its bound as a
plain wire budget.

The slack differences come from the budgets, not from the model. Flat
timing picks its reference register over the tiles' registers as well as
the top's, and its late arrival is 10.0 ps earlier at SS (714.4 against
724.4 ps for the ``adc_`` inputs' maximum). The hand-off files keep the
reference of the top's own sign-off, which read the tiles by their views.
Outputs lose the reconvergence credit as well. The worst port figures of
the two loads:

====== ============ ================================ =================================
corner check        flat                             chip load
====== ============ ================================ =================================
SS     setup        +216.8 ps (``ddc_data[298]``)    +211.0 ps (``ddc_data[298]``)
SS     hold         +19.1 ps (``scan_in[30]``)       +24.2 ps (``scan_in[30]``)
FF     setup        +339.1 ps (``scan_out[38]``)     +335.2 ps (``scan_out[38]``)
FF     hold         +3.5 ps (``scan_in[20]``)        +6.0 ps (``scan_in[20]``)
====== ============ ================================ =================================

The chip load reads the worst port hold 2.5 ps better than flat timing at
FF, because its input budget sits 2.7 ps later there. For the same arrival
at ``scan_in[20]`` the two hold requirements differ by 0.2 ps.

The check on bad inputs
-----------------------

Each bad input was run once in a scratch folder, and each run ended with
exit 1:

* the SS model with the setup of ``adc_data[5]`` moved by +5 ps::

    FAIL slow: adc_data[5] setup requirement 1048.03 ps against 1052.93 ps flat, -4.90 ps

* the functional SS constraints with a ``source`` line put in front, which
  the rule of ``make handoff`` also finds::

    FAIL the constraints do not stand alone: source /opt/signoff/sdc.tcl

* the top's GDS with the tile's cell emptied::

    FAIL mec_tile spans () in build/handoff_check/scratch/tile_empty.gds, (0,0;48.87,97.74) in build/mec_tile/final/mec_tile.gds
    FAIL mec_tile holds 0 shapes, its own layout 140431
    FAIL mec_tile places other cell masters than its own layout

Other hand-off views
--------------------

The top's GDS from the flow already holds the tile's layout: the cell
``mec_tile`` is placed 8 times and holds 140,431 shapes on 11 layers and
106 cell masters, the same as the tile's own GDS, which ``make handoff``
now checks. The abstract passes the band check as before (2,552 of 7,645
M7 tracks in 8 bands, the rest of M7 blocked), with 45 VDD and 45 VSS pin
straps on M9.

No Liberty for shift mode is written. The models are written with
``scan_en`` free, so they hold the scan ports' arcs. A shift-mode model,
written once at SS with ``scan_en`` held at 1, had the same arcs on every
pin within 0.01 ps, less the setup and hold arcs of ``scan_en``, which the
case analysis removes.

Not checked
-----------

Only functional mode was compared. The shift files were read in the chip
load at both corners, but their figures were not compared with flat
timing. The wrapper joins each pin to its port without a wire or a driver
of its own, and no chip router has read the abstract. The typical corner,
crosstalk, slew and capacitance limits at the ports were not compared.
Paths through the SRAMs rest on its typical-only view in both loads.
