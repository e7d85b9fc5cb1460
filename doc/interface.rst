MEC interface
=============

This is what is seen at the ports and registers of ``mec_top``. Cycle
numbers (R, S, block cycles) are those of the specification's section
*Cycle numbering*.

Ports
-----

=================== ====== ===== ===== =========================================
port                width  dir   edge  function
=================== ====== ===== ===== =========================================
``clk``             1      in    S     compute clock, 1.0 GHz
``rst_n``           1      in    W     compute reset, active low, asynchronous
``adc_data``        384    in    S     channel c phase p at bits 48c+12p+11 to
                                       48c+12p, sampled on ``clk``
``adc_valid``       8      in    S     bit c qualifies channel c's four samples
``ddc_data``        448    out   N     channel c phase p at bits 56c+14p+13 to
                                       56c+14p
``ddc_valid``       8      out   N     bit c qualifies channel c's output
``hclk``            1      in    W     fabric clock, 400 MHz
``ahb_hresetn``     1      in    W     AHB HRESETn, active low
``ahb_hsel``        1      in    W     AHB-Lite slave select
``ahb_haddr``       12     in    W     byte address within the block
``ahb_htrans``      2      in    W     transfer type
``ahb_hwrite``      1      in    W     write
``ahb_hsize``       3      in    W     transfer size, only 3'b010 is legal
``ahb_hwdata``      32     in    W     write data
``ahb_hready``      1      in    W     bus ready from the interconnect
``ahb_hrdata``      32     out   W     read data
``ahb_hreadyout``   1      out   W     slave ready
``ahb_hresp``       1      out   W     0 OKAY, 1 ERROR
``scan_en``         1      in    S     scan shift enable
``scan_in``         41     in    S     chains: 4c+k tile c chain k, 32 to 39
                                       top ``clk`` chains, 40 top ``hclk`` chain
``scan_out``        41     out   N     as ``scan_in``
=================== ====== ===== ===== =========================================

All inputs are sampled on the rising edge of their clock. ``adc_``,
``ddc_`` and ``scan_`` belong to ``clk``, except ``scan_in[40]`` and
``scan_out[40]``, which belong to ``hclk`` like the ``ahb_`` ports. In functional mode
``scan_en`` is low. In the RTL the scan outputs are tied low and the chains
exist only after the flow has stitched them.

ADC to DDC
----------

A sample set taken at edge n with ``adc_valid[c]`` high appears on channel c
of ``ddc_data`` after edge n + 7, with ``ddc_valid[c]`` high. With
``adc_valid[c]`` low, ``ddc_valid[c]`` is low and the channel's 56 data bits
are zero after edge n + 7. The latency is the same on every channel and
phase, and there is no back-pressure.

Samples taken from the edge at which a compute reset reaches the feeder
until edge S - 1 are dropped. With A the first edge at which ``rst_n`` is
sampled low, ``ddc_valid`` is low and ``ddc_data`` is zero from edge A + 8
at the latest. ``ddc_valid`` is low while the compute domain
is in reset and until edge S + 7. The first output that can be valid is
sampled downstream at edge S + 8.

Bus protocol
------------

The slave follows AHB-Lite. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. IDLE and BUSY transfers get a
zero-wait OKAY. A transfer with a bad size or alignment, or taken while the
compute domain is in reset, ends with ERROR at once. Every other taken
transfer is carried across to the ``clk`` domain and completes with wait
states, at least about four ``hclk`` cycles, longer
while ``STATUS.BUSY`` is set. An ERROR takes the usual two cycles, with
``ahb_hreadyout`` low in the first. Read data is valid only with OKAY; with
ERROR it is zero.

A transfer ends with ERROR and has no effect when:

* ``ahb_hsize`` is not a word or ``ahb_haddr[1:0]`` is not zero,
* the address is not in the register map, or the register is read-only and
  the transfer writes it,
* a write of ``CMD`` sets ``LOAD`` while ``CTRL.ADAPT`` is set,
* the compute domain is in reset when the transfer is taken, or before the
  ``clk`` side has carried it out.

A transfer that the ``clk`` side carried out just before a compute reset
ends with OKAY and its own result or with ERROR.

Registers
---------

All registers are 32 bits wide and live in the ``clk`` domain. Unused bits
read as zero and ignore writes. Reset values apply after a compute reset,
except that ``STATUS.BUSY`` reads 1 until the zero sweep ends (1).

====== ================= ==== ============ ======================================
offset name              type reset        fields
====== ================= ==== ============ ======================================
0x000  ``ID``            RO   0x4D45_0402  [31:16] 0x4D45, [15:8] TAPS, [7:0]
                                           release: 0 in 1.0, 1 from 1.1, 2
                                           from 2.2
0x004  ``CTRL``          RW   0            [0] ADAPT, [1] FREEZE
0x008  ``CONFIG``        RW   0            [4:0] SHIFT, [15:8] BLOCKS
0x00C  ``CMD``           WO   --           [0] LOAD, [15:8] CLEAR_SAT (from
                                           2.2), reads as zero
0x010  ``STATUS``        RO   0 (1)        [0] BUSY, [1] PERIOD (a period is
                                           in progress), [2] FROZEN (the last
                                           update skipped the snapshot),
                                           [15:8] SAT (from 2.2)
0x014  ``SNAP_COUNT``    RO   0            complete snapshots since reset
0x018  ``HOLD``          RW   0            [7:0] one bit per channel: the
                                           update does not step a channel
                                           held in its period (from release
                                           1.1; outside the map in 1.0)
0x400  ``COEF[i]``       RW   0            [11:0] coefficient, read
to                                         sign-extended, i = 16*tile +
0x5FC                                      4*phase + (j - 1) for tap j; words
                                           with j > TAPS are outside the map
0x800  ``SNAP[w]``       RO   0            w = 16*tile + 4*phase + slot,
to                                         address 0x800 + 8w + 4h, h = 0 for
0xBFC                                      bits 31:0, h = 1 for bits 47:32
                                           sign-extended
0xC00  ``SNAPPOW[v]``    RO   0            TAPS = 4 only: power snapshot,
to                                         v = 4*tile + phase, address
0xCFC                                      0xC00 + 8v + 4h, halves as ``SNAP``;
                                           outside the map at TAPS 2 and 3
====== ================= ==== ============ ======================================

``COEF`` holds the master coefficients. The tiles use them only after an
update sweep or a load has sent them and committed them.

``HOLD`` lets software keep one channel's coefficients still while that
channel's ADC is calibrated and the other channels go on adapting. The top
samples ``HOLD`` at every edge. An update steps channel c only if
``HOLD[c]`` was clear at every edge of the period whose sums it uses, that
is every block cycle of the period's blocks. A channel held at any edge of
that span has its master coefficients written back unchanged and sent
unchanged with the commit, even if the bit was cleared before the period
ended. Its accumulation, its snapshot words and ``SNAP_COUNT`` go on as for
the other channels. A block's sums cover the samples taken at its own edges
and, as predecessors, those of the edge before it, so a bit set before the
first calibration sample and cleared at least one cycle after the last keeps
every sum with a calibration sample out of the coefficients. ``ID[7:0]`` reads 1
from release 1.1, so that software can tell that ``HOLD`` exists. With
``HOLD`` at zero, release 1.1 behaves as 1.0 in every cycle, except for
reads of ``ID`` and accesses to 0x018, which ended with ERROR in 1.0.

``STATUS.SAT`` tells software that adaptation has driven a coefficient into
its 12-bit limit, where the loop no longer converges for that channel and
its step size or block count must be changed. ``SAT[c]`` is set when an
update sweep writes back a coefficient word of channel c whose unsaturated
sum (specification, *Coefficient update*) lies outside the 12-bit range, so
that the word is written as 0x7FF or 0x800 by saturation. A word already at
the limit and stepped further outward sets the bit again. A word stepped
inward, or a sum that lands exactly on 0x7FF or 0x800, does not. A held
channel takes a zero step and never sets its bit, and neither a load nor a
``COEF`` write sets one. The bit stays set until a ``CMD`` write clears it:
a taken ``CMD`` write clears ``SAT[c]`` for every bit 8+c that its data
sets and leaves the others. Software reads ``STATUS``, adjusts the channels
whose bits are set and writes their bits back to ``CMD``, so a channel that
saturates between the read and the write keeps its bit. With bit 0 set
while ``CTRL.ADAPT`` is set, a ``CMD`` write ends with ERROR and clears
nothing. With bit 0 clear it is accepted at any time, after the wait for
``STATUS.BUSY``. ``ID[7:0]`` reads 2 from release 2.2. Release 2.2 behaves
as 2.1 in every cycle except for ``ID[7:0]``, ``STATUS[15:8]`` and the
clearing of ``SAT`` by ``CMD[15:8]``.

``SNAP`` words hold the accumulators of the last period whose update wrote
the snapshot. Slots 0 to TAPS-1 are the correlations of taps 1 to TAPS. At
TAPS 2 and 3 slot 3 is the power, and at TAPS 2 slot 2 reads zero. At
TAPS = 4 slot 3 is tap 4 and the power is read from ``SNAPPOW``.

A read of the low half (h = 0) latches bits 47:32 of the same word, and a
read of a high half returns the bits latched by the most recent low-half
read, whatever its address. Before any low-half read since reset,
a high-half read returns zero.

Timing of register effects
--------------------------

``CTRL`` and ``CONFIG`` are sampled at block boundaries (specification,
*Blocks, periods and sweeps*). ``STATUS.PERIOD`` changes at the block
boundary, and ``STATUS.FROZEN`` with ``SNAP_COUNT`` at the commit. Every
access but ``ID``, ``STATUS`` and those with a bad size or alignment waits
while ``STATUS.BUSY`` is set. From release 2.3 ``STATUS.BUSY`` is also set
in the cycle that ends with the boundary edge starting an update sweep, so
that no access is carried out on that edge. Releases 1.1 to 2.2 can carry
out a write on that edge without a wait; it takes effect one edge into the
period that started, so the ``HOLD`` bits that it clears still hold that
period (specification, *RTL freeze*). The outcome wherever two requests meet
on one register or resource:

============================== ==============================================
meeting                        outcome
============================== ==============================================
``COEF`` write against the     the write waits until the commit; the sweep
update sweep                   steps the old value, and the written value is
                               stepped by the next update
``COEF`` write against a load  the write waits until the commit; the load
                               carries the values written before it
``CTRL.FREEZE`` write against  the write waits until the commit, and the
the update sweep               freeze applies from the next boundary
``CTRL.ADAPT`` clear against   the write waits; the next boundary sees ADAPT
a period in progress           clear and abandons the period
``SNAP`` read against the      the read waits, then returns the new snapshot
update sweep                   (or the old one if FREEZE was set)
``SNAP`` low and high reads    a sweep between them cannot change the
across an update               latched high half
``CMD.LOAD`` while ADAPT set   ERROR, nothing happens
``HOLD`` write against the     the write waits until the commit; the running
update sweep                   sweep uses the mask of the period that ended,
                               and the written bits count for the period
                               that started at the same boundary
``HOLD`` write against a load  the write waits until the commit; a load
                               sends the master set unchanged whatever
                               ``HOLD`` holds
``HOLD`` cleared within a      the channel was held at some edge of the
period                         period, so that period's update leaves it
                               unchanged; the next period steps it if the
                               bit stays clear
``CMD.LOAD`` while busy        waits, then is accepted
``CMD`` clear while busy       waits until the commit, then clears the bits
                               that it names, those set by the sweep included
``CMD`` with LOAD and          ERROR, no bit is cleared
``CLEAR_SAT`` while ADAPT set
set and clear of one ``SAT``   the set wins; since ``CMD`` waits while BUSY
bit on the same cycle          and bits are set only by an update sweep, the
                               two cannot meet through the bus
``STATUS`` read during an      completes without waiting; ``SAT`` shows the
update sweep                   bits of the words written back so far
accumulation against snapshot  independent: different macros and ports
read
============================== ==============================================

Resets
------

================ ============ ================================================
reset            minimum      effect of this reset alone
================ ============ ================================================
``rst_n``        8 ``clk``    clears the compute domain (tiles, strips,
                 cycles       engines, all registers with ``HOLD`` and the
                              held mask of the period, the ``clk`` side of the
                              crossing) and starts the zero sweep, BUSY for
                              64 cycles from S; bus accesses end with ERROR
                              meanwhile; clears ``STATUS.SAT``
``ahb_hresetn``  8 ``hclk``   clears the AHB slave and the ``hclk`` side of
                 cycles       the crossing; an access in flight completes
                              intact on the ``clk`` side or not at all, and
                              its bus transfer is cut off by the reset; the
                              compute domain runs on, ``HOLD`` and
                              ``STATUS.SAT`` included
================ ============ ================================================

At every ``hclk`` edge that samples ``ahb_hresetn`` low the slave takes no
transfer and starts no request, because the master in reset no longer
drives the bus. In releases 1.0 to 2.2 a write cut by the fabric reset can
be carried out with whatever bits the bus holds (specification, *RTL
freeze*).

Between two fabric resets ``ahb_hresetn`` stays high for at least 3
``hclk`` cycles. After a shorter gap the slave can run again for two
cycles before the ``clk`` side has seen the second reset (proof
``fabric_guard``).

While the slave is in reset, ``ahb_hreadyout`` is high and ``ahb_hresp``
is OKAY. After ``ahb_hresetn`` rises, the slave accepts a transfer in the first cycle
and completes it after about four ``hclk`` cycles of settling. After
``rst_n`` rises, a transfer may end with ERROR until the ``hclk`` side has
seen the end of the compute reset, at most 12 ``hclk`` cycles after R; from
then on it is carried out, after waiting for the zero sweep if needed.
