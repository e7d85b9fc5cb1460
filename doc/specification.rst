MEC specification
=================

The memory-effect canceller (MEC) removes the sample-and-hold kickback and
memory effect of eight four-way time-interleaved ADCs in a direct-RF
receiver. Each channel delivers four 12-bit samples per cycle of the 1.0 GHz
compute clock, 32 GS/s in all. One tile per channel subtracts a short
correction, built from the samples just before it in time, from every sample
and measures how well the correction works. The top feeds the tiles, sums their
measurements in four SRAMs, steps the coefficients and commits the new set to
all tiles on one cycle.

The block is one hierarchical hard macro in ASAP7 at 1.0 GHz: eight copies of
the hardened partition ``mec_tile`` in one row under ``mec_top``, and the
top's own logic around them. Ports and registers are listed in the interface
document (*MEC interface*), which is the reference for verification.

Levels and names
----------------

========================== ==================================================
item                       name
========================== ==================================================
top module                 ``mec_top``
hardened partition         ``mec_tile``, instances ``u_tile0`` to ``u_tile7``,
                           channel c in ``u_tile<c>``, west to east
compute clock              ``clk``, 1.0 GHz
fabric clock               ``hclk``, 400 MHz, asynchronous to ``clk``
resets                     ``rst_n`` (compute, asynchronous at the pin),
                           ``ahb_hresetn`` (fabric, AHB HRESETn)
modes                      ``func``, and ``shift`` (scan shift, both clocks
                           at 100 MHz)
sizing parameter           ``TAPS``, taps per phase, 2 to 4, set to 4
SRAM macro                 ``fakeregfile_64x64`` behind ``mec_sram_64x64``
========================== ==================================================

Size
----

The planned sizes are about 15,500 cells per tile and about 17,000 cells in
the top's own logic, so about 141,000 synthesized cells in all. These figures
replace the first estimate of 24,000 per tile and 14,000 in the top (about
206,000 in all), which came before TAPS was set. Trial synthesis at SS with
LVT cells gave 9,033 cells per tile at TAPS = 2, 11,983 at TAPS = 3 (2,616
flops) and 15,273 at TAPS = 4 (3,218 flops), and TAPS = 4 came nearest the
first estimate. Nothing is added to reach a size. At TAPS = 4 the top holds
1,536 master coefficient bits, and a commit reaches as many active
coefficient registers in the tiles. The top's own logic came to 16,974 cells
(7,539 registers) at TAPS = 4, because the power accumulators and their
snapshot move into flops at that setting.

The outlines are fixed at RTL freeze: the tile's die is at most 4,777 um2
(1:2, 58% utilization) and the top's at most 55,222 um2.

Number formats
--------------

========================== ======== ============ =============================
quantity                   bits     fraction     range
========================== ======== ============ =============================
ADC sample x               12       0            -2048 to 2047
coefficient c              12       14           -2048 to 2047 (x 2^-14)
corrected sample y         14       2            -8192 to 8191 (x 2^-2)
residual operand r         9        see below    odd values -255 to 255
regressor operand g        8        see below    -128 to 127
partial sum                24       0            never overflows
accumulator                48       0            never overflows
========================== ======== ============ =============================

All values are two's complement.

Correction
----------

Within a cycle, phase 0 is the earliest sample and phase 3 the latest. Sample
k of phase p has the predecessors k-1 to k-TAPS across phase and cycle
boundaries. Only valid cycles enter the sample history, so the predecessors
of the first sample of a valid cycle are taken from the last valid cycle
before it. After a compute reset the history holds zeros.

With c[p][j] the coefficient of phase p and tap j (j = 1 to TAPS), the
corrected sample is::

    acc  = x[k]*2^14 - sum_j c[p][j]*x[k-j] + 2^11
    y[k] = sat14( floor(acc / 2^12) )

where sat14 limits to -8192 and 8191. With all coefficients zero, y = 4x.

A cycle whose input is not valid gives an output cycle with valid low and all
data bits zero.

Estimator
---------

For each phase p and tap j, the tile multiplies a residual operand by a
regressor operand and sums the products over a block of 256 cycles:

* r[k] = 2*y[k][13:6] + 1, the residual's top 8 bits taken at the centre of
  their step (the 9-bit value {y[13:6], 1}).
* g[k] = x[k][11:4] + (1 if x[k] < 0 and x[k][3:0] != 0, else 0), the
  sample's top 8 bits truncated toward zero.
* corr[p][j] = sum over valid samples k of phase p in the block of
  r[k] * g[k-j].
* pow[p] = sum over valid samples k of phase p in the block of g[k]^2.

Both operands are symmetric about zero (g = -128 only for x = -2048), so
uncorrelated input gives a zero mean. Flooring the residual, or flooring the
regressor, adds a bias that drives a quiet channel's coefficients to the
rail. The bounds 255 x 128 x 256 and 128^2 x 256 are both below 2^23, so the
24-bit partial sums cannot overflow. The top adds each partial sum, sign-extended, into a
48-bit accumulator. A period of at most 256 blocks gives at most 2^31, so
the accumulators cannot overflow either.

Coefficient update
------------------

At the end of an adaptation period, every coefficient is stepped by its
accumulated correlation A::

    step  = (A + 2^(s-1)) >>> s     (s > 0)
    step  = A                       (s = 0)
    c_new = sat12(c + step)

where s is the period's shift (0 to 31), >>> is an arithmetic shift and sat12
limits to -2048 and 2047. The step is rounded half up, so a converged tap
whose correlation is zero-mean noise is not pulled downwards. The sum is
formed without overflow (49 bits for A plus the rounding term).

Cycle numbering
---------------

Cycles are counted in rising edges of ``clk``. An input sampled at edge n
belongs to cycle n. R is the first edge at which ``rst_n`` is sampled high
after a compute reset. S = R + 5 is the first edge at which ADC samples are
accepted, and it starts block 0. Block b then holds the samples taken at
edges S + 256b to S + 256b + 255, and an ADC sample taken at edge n has the
block cycle (n - S) mod 256.

Pipeline and latency
--------------------

The latency from the ``adc_`` ports to the ``ddc_`` ports is eight cycles on
every channel and phase: a sample taken at edge n appears on ``ddc_data``
after edge n + 7 and is sampled downstream at edge n + 8.

===== ======================= =============================================
stage place                   register
===== ======================= =============================================
1     top, south strip, pins  ``adc_`` capture
2     top, south strip, tile  alignment, same depth on every channel
3     tile                    input register and sample history
4     tile                    Booth rows and the first carry-save levels
5     tile                    last carry-save levels and carry-propagate add
6     tile                    round and saturate
7     tile, north edge        output register, estimator's residual copy
8     top, north strip, pins  ``ddc_`` output register
===== ======================= =============================================

The history advances on valid cycles only. The estimator takes its own copy
of the residual's top bits at stage 7, delays the regressors to match (one
copy per tap), forms the products in the following cycle and adds them to
the block accumulators in the cycle after that.

Blocks, periods and sweeps
--------------------------

The top counts block cycles from S and marks each block to every tile by
``blk_start``. Every exchange between top and tiles has a fixed time
relative to the block, given in the tile interface below, so the whole
schedule is fixed in cycles.

At each block boundary b (b >= 1), the top samples ``CTRL.ADAPT`` and
``CTRL.FREEZE``, at the last edge of block b-1 (block cycle 255), and a
pending load with them:

1. ADAPT clear: any period in progress is abandoned. Nothing is accumulated
   or stepped, and no period starts.
2. ADAPT set, a period in progress, block b-1 its block i: the partial sums
   of block b-1 are added into the active bank (written without reading the
   old word when i = 0). If i is the period's last block, the update sweep
   runs in block b and a new period starts with block b as its block 0.
   Otherwise block b is block i+1.
3. ADAPT set, no period in progress: a period starts with block b as its
   block 0.

A period latches its length N = ``CONFIG.BLOCKS`` + 1 and its shift
s = ``CONFIG.SHIFT`` at its start, so writes to ``CONFIG`` take effect at the
next period. Block 0 after reset never starts a period, since ADAPT resets
to zero.

In the block after a period's last block the top runs, at fixed block
cycles:

* the accumulation sweep: one read-modify-write per bank and cycle, tile m
  of each group in the m-th cycle of each four-cycle slot, ending before
  block cycle 104;
* the update sweep: each active word is read, copied to the snapshot bank
  unless FREEZE was set at the boundary, and for a correlation word the
  master coefficient is stepped, written back and sent on the group's
  coefficient bus to the tile's shadow register;
* the commit: one strobe reaches all eight tiles on the same cycle.

**New coefficients apply from block cycle 192.** The first sample corrected
with the new set is the one taken at edge S + 256b + 192. Every earlier
sample of block b uses the old set. The snapshot counter ``SNAP_COUNT``
advances by one when the sweep has written the whole snapshot.

From release 1.1 the update skips held channels. The top keeps a held
mask of eight bits, cleared at the boundary that starts a period and set at
every edge of the period's blocks for each channel whose ``HOLD`` bit is
set. At the boundary that ends the period, the mask, with ``HOLD`` at that
last edge, is taken for the update sweep. In the sweep, each word of a
channel in that mask gets a step of zero, so its master coefficient is
written back and sent on the bus unchanged, and the commit reaches the
channel as usual. Accumulation, the snapshot copy and ``SNAP_COUNT`` do not
depend on the mask. A compute reset clears ``HOLD`` and both masks.

A ``CMD.LOAD`` accepted in block b sends the master set unchanged to the
tiles in block b+1, in the update sweep's slots, and commits it so that it
applies from block cycle 192 of block b+1. A load is accepted only while
ADAPT is clear.

Busy window and waits
---------------------

``STATUS.BUSY`` is set from a block boundary that starts an update sweep
(from release 2.3, from the cycle that ends with that boundary), or from
the acceptance of a load, until the commit at block cycle 192. It is
also set from the end of a compute reset until the zero sweep (below) ends.
While it is set, every register access but ``ID`` and ``STATUS`` waits,
with wait states on the bus, and completes after it clears. This includes
accesses that the ``clk`` side ends with ERROR, and the check of ``CTRL.ADAPT`` for a load is
made when the access is carried out. So a coefficient
write never meets the sweep that steps the same register, a freeze set
during a sweep takes effect at the next boundary, and a snapshot read never
returns a half-written set.

Memories
--------

Four ``fakeregfile_64x64`` macros (1R1W, 64 words of 64 bits, one cycle read
latency) hold the accumulators. Bank A serves tiles 0-3, bank B tiles 4-7,
and each bank has an active and a snapshot macro. A word holds one 48-bit
accumulator in bits 47:0. Bits 63:48 are written zero.

The word address is 16*(tile mod 4) + 4*phase + slot, with slots 0 to TAPS-1
for the taps and slot 3 for the power. At TAPS = 2 slot 2 is unused, and it
stays zero. At TAPS = 4 the 20 partial sums of a tile do not fit: the taps
fill slots 0 to 3 and the power accumulators and their snapshot move into
flops in ``mec_acc``, read through a window of their own (*MEC interface*,
``SNAPPOW``).

The macros have no reset. After every compute reset a zero sweep writes zero
to all 64 words of all four macros in block cycles 0 to 63 of block 0. The
snapshot therefore reads zero until the first update, and unused words stay
zero. In shift mode the macros' enables are held low by ``scan_en``.

Tile interface timing
---------------------

The tile is a hardened partition, so its port timing is part of this
specification. Tile edges are the same clock edges, and a sample taken at
the ADC pins at edge n is on ``smp_data`` at the tile's edge n + 2.

================== =========================================================
port               rule
================== =========================================================
``smp_data``,      sampled every cycle at stage 3
``smp_valid``
``blk_start``      high for one cycle, sampled with the first sample of a
                   block (edge S + 256b + 2), in every block including 0
``psum_*``         for a ``blk_start`` sampled at edge t, partial sum i of the
                   block that just ended is loaded into the output register
                   at edge t + 8 + 4i and held until edge t + 12 + 4i, with
                   ``psum_valid`` high, i = 0 to
                   4*(TAPS+1) - 1; ``psum_addr`` = (TAPS+1)*phase + slot,
                   with slot TAPS for the power
``coef_wr``        writes ``coef_data`` into shadow register ``coef_addr``
                   (4*phase + j - 1); at least four cycles before any commit
                   that is to carry it
``coef_commit``    high for one cycle; sampled at edge t, the shadow set
                   applies to the sample taken at the tile at edge t + 2
                   and later
``out_*``          a sample taken at the tile at edge t leaves the tile's
                   output register after edge t + 4
================== =========================================================

Partial sum i has ``psum_addr`` = i. Outside these cycles ``psum_valid`` is
low and ``psum_data`` and ``psum_addr`` are zero.

The tile's reset port ``rst_n`` is synchronous, and the tile registers it
once before use. The block sums and active coefficients clear through their
data paths, so the tile needs at least six cycles of reset, which the minimum
length at ``rst_n`` covers. ``coef_wr`` and ``coef_commit`` are ignored while the tile's
``rst_n`` is low and at the first edge at which it is sampled high. The top
holds them low over those edges but one: at the tile's second reset edge the
update unit, whose running state lags the reset by one cycle, can still
drive them high, and the tile ignores them there.

Clocks and resets
-----------------

Every flop that holds state resets synchronously, because ASAP7's scan flops
have no asynchronous reset, and both clocks run during reset. The streaming
data registers (compressor tree, products, output data) have no reset. The
sample history is cleared through its data path during reset, and the valid
flags that qualify the data are reset, so the data outputs are zero within
eight cycles of the reset reaching the pin (*MEC interface*, section *ADC to
DDC*).

``rst_n`` enters a two-flop synchronizer in the west control block and
reaches every unit through a pipelined tree of equal depth. Every unit leaves
reset at the same edge, and S = R + 5. It must be held low for at least 8
``clk`` cycles. A compute reset alone clears the tiles, the strips, the
accumulator and update engines, all registers that software sees (they live
in the ``clk`` domain), and the ``clk`` side of the bus crossing. ADC samples
are dropped from the edge at which the reset reaches the feeder until S.
``ddc_valid`` is low during reset. An AHB access while the compute domain is
in reset ends with ERROR and has no effect.

``ahb_hresetn`` follows the AHB rule: its release is synchronous to ``hclk``
and takes effect directly. AHB lets it assert asynchronously, so the
slave's registers take the assertion through a two-flop synchronizer, and
from release 2.3 the pin itself also bars the slave from taking a transfer
or starting a request at every ``hclk`` edge that samples it low. It must be held low
for at least 8 ``hclk`` cycles. A fabric reset alone clears the AHB slave
and the ``hclk`` side of the crossing, and leaves the compute domain running.
An access in the first cycle after the fabric reset ends is accepted and
completes after a short settling time with wait states.

Bus crossing
------------

Every register that software sees lives in the ``clk`` domain. ``mec_ahb``
in the ``hclk`` domain holds the address, direction and write data in
registers that have no reset and load only while the handshake is idle, then
raises a request. The ``clk`` side synchronizes the request, copies the
payload, performs the access when ``STATUS.BUSY`` allows, holds the read data
and response in registers that have no reset, and raises an acknowledge. A
transfer acknowledged just before a compute reset can therefore complete
with its own result. ``hclk`` synchronizes the
acknowledge, completes the transfer and drops the request, and the ``clk``
side then drops the acknowledge (a four-phase handshake).

Each side also sees the other's reset through a synchronizer:

* The ``clk`` side abandons a request that it has not yet carried out when it
  sees the fabric reset, so a transfer that the reset cuts short either
  completes intact or does not happen. After its own reset it ignores the
  request until the request has been seen low, so nothing is replayed.
* After a fabric reset the ``hclk`` side starts no transfer until the
  ``clk`` side has seen that reset and the acknowledge is low.
* The ``hclk`` side ends a transfer in progress with ERROR when it sees the
  compute reset, and answers ERROR to every access until the reset is over.

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period with ``set_false_path -hold``.

Scan and clock gating
---------------------

Full scan with separate chains for ``clk`` and ``hclk``. Each tile has four
chains, and the top's own flops form eight ``clk`` chains (about 7,500 flops
at TAPS = 4) and one ``hclk`` chain, none over about 1,000 flops and none ending on a synchronizer's first
stage. The scan ports stand in the RTL of both levels with the outputs tied
low. The flow swaps flops after the floorplan and stitches by location after
global placement. The top's chains are then taken again by clock leaf once
the tree is built, each with the same flops. ``scan_en`` drives every clock gate's test enable.

Clock gates (``mec_clock_gate`` on the ASAP7 ICG) hold the shadow and active
coefficient registers, the estimator's holding register, the master
coefficients and the configuration registers. Every gate's enable includes
its domain's reset, so gated registers see the reset. The streaming datapath
is not gated.

Saturation flags
----------------

From release 2.2 the top keeps one saturation flag per channel, read as
``STATUS.SAT`` (interface, *Registers*). Each group's stepper compares its
unsaturated sum, the coefficient plus the rounded step, with the 12-bit
range. The result is registered beside the stepper, qualified by the
update's coefficient write-back, because the stepper's write-back paths keep
no room for more gates in the cycle of the sum. On the next edge the flag of
channel c is set when that register is set and the update's per-tile write
strobe of channel c is set, which is the edge that writes the saturated word
back into the master set. ``SAT[c]`` reads 1 from the cycle after that edge,
the second cycle after the sum. A held channel takes a zero step, whose sum
is the coefficient itself and never lies outside the range. A load and a
``COEF`` write use no update strobe, so they never set a flag.

A taken ``CMD`` write clears, at the edge at which the write is carried out,
every flag whose bit 8+c it sets. When a set and a clear of one flag fall on
one edge, the set wins. A compute reset clears every flag, and the fabric
reset leaves them. The flags sit behind a clock gate that opens while a
registered saturation is set, on a ``CMD`` write and during a compute reset.
They are scan flops on a ``clk`` chain.

RTL freeze
----------

The RTL is frozen at commit ``de741d4``, the RTL with which both levels
passed their whole sign-off runs. A later change is made as an ECO on the
routed databases, with any RTL or bench change kept as a patch that the
build applies to a copy, so that the frozen design can still be rebuilt.

Release 1.1 adds the register ``HOLD`` and the held mask as such an ECO on
the routed top. Its RTL differs from 1.0 in the register file and the update
unit only, and the tile does not change.

Release 2.0 is a second implementation of release 1.1's function with
``clk`` at 0.833 ns (1.2 GHz), for ADCs at 4.8 GS/s, 38.4 GS/s in all. Its
RTL is 1.1's, built again at both levels as ``mec_tile_1200`` and
``mec_top_1200`` with the same modules, instances, ports, outline and pin
map. Every figure in cycles in this specification holds unchanged at the
grade: the latency of 8 cycles (6.66 ns), the schedule, the sweeps and the
minimum reset lengths (8 ``clk`` cycles and 8 ``hclk`` cycles, with at
least 3 ``hclk`` cycles between fabric resets). ``hclk`` stays at 400 MHz,
so a ``hclk`` period holds three or four ``clk`` rises, and the crossings
are bounded to one ``clk`` period of 0.833 ns.

Release 2.1 is release 2.0 with islands of spare cells in the base layers
of both levels (``mec_tile_spares`` and ``mec_top_spares``), so that a
later fix can be made by changing metal and vias alone. Its RTL, bench,
constraints, outline, pin map and abstract are 2.0's, and everything in
this specification holds for it unchanged. The spares take no part in the
function: every input is tied low, every output is open, no clock reaches
them and no scan chain passes through them.

Release 2.2 adds the saturation flags to release 2.1 as a metal-only ECO on
2.1's routed top: the change uses 2.1's spare cells and changes metal and
vias alone, and the tile is 2.1's. Its RTL differs from 2.1 in the register
file, the update unit and the top's wiring between them. 2.1's read mux is
kept whole in the RTL and the flags and the new ``ID`` value join it at its
output, so that the patch changes the read register's inputs alone.

Release 2.3 is release 2.2's function built again at both levels for less
power on the workload, and ``ID[7:0]`` stays 2. Its RTL is 2.2's with three
power patches, none of which changes a port, a register read, a latency or
any output bit in any cycle, and two fixes of the bus and register timing,
which change outputs only in the cases that they mend (all in
``lp/*.patch``). The fixes:

- The AHB slave takes no transfer and starts no request at an ``hclk``
  edge that samples ``ahb_hresetn`` low (see *Clocks and resets*). In
  releases 1.0 to 2.2 its registers, which take the assertion two edges
  late, could still start a request there, and a write cut by the fabric
  reset was carried out with write data that the master in reset no longer
  drove.
- ``STATUS.BUSY`` is also set in the cycle that ends with the block
  boundary starting an update sweep (*Busy window and waits*), so that no
  access is carried out on that edge. A write is carried out on one edge
  and takes effect on the next, so in releases 1.1 to 2.2 a write carried
  out on that edge completed without waiting but took effect one edge into
  the period that started, so the ``HOLD`` bits that it cleared still held
  that period.

The power patches:

- Each SRAM wrapper gates the macro's clock with a ``mec_clock_gate``
  whose enable is the OR of the macro's own read and write enables (both
  held low while ``scan_en`` is set) and whose test enable is
  ``scan_en``. The macro model acts only on an edge with an enable set, so
  the edges that the gate removes changed nothing. In the layout the gate
  heads the macro's early clock branch (see *Clocks and resets*), ahead of the
  buffer that drives ``rclk`` and ``wclk``.
- The estimator holds one residual register for each two correlation
  slots of a phase, where 2.2 held one for each slot; the copies were
  equal registers.
- The estimator's block strobe copies (``block7_q``) and the sums' load
  copies (``load_q``) share one clock gate. Its enable is set in every
  cycle in which one of them can change: while the strobe stands in
  ``block6_q`` or ``block7_q``, while the load copies are set (a register
  ``strobe_q`` follows them), and while either reset is asserted.
