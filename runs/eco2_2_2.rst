Release 2.2 metal-only ECO
==========================

Release 2.2 adds the per-channel saturation flags (``STATUS[15:8]``,
cleared by ``CMD[15:8]``, ``ID[7:0]`` = 2) to release 2.1 as an ECO on 2.1's
routed top that uses 2.1's spare cells and changes metal and vias alone
(``eco/eco2.mk``, ``eco/eco2/``, ``flow/mec_top_eco2/``). The tile is 2.1's.
Setup is at SS and hold at FF and SS, from the ECO's own extraction unless
a line names sign-off.

Stages
------

Each stage saves its result and is redone when its inputs change in
content:

1. Cones (``cones.py``): the patched RTL is synthesized as 2.1's top was,
   and its netlist and 2.1's routed netlist are written into one network
   and merged by SAT, as 1.1's ECO did. 33 register inputs change: the read
   register's bits 15:8, 1 and 0, and every input of the ten new registers
   and the clock gate. Each changed input's cone is taken from the patched
   netlist back to the first nets that the routed top already has, in
   either polarity. 2.1's read mux, kept whole in the RTL, is found this
   way at the read register's inputs, as are the status and ID decodes,
   the per-tile write strobes, the running state and the bus write data.
2. Map (``tools/patch_synth.tcl``): synthesis maps the patch onto the
   islands' masters alone. ``patch_cells.v`` holds a hand-mapped part for
   the read register, the flags, the clear strobe and the gate enable; the
   mapped cones of the two steppers' limits complete it. ``merge.py`` joins
   them and a proof holds the result equal to the patch's function. The
   proof ran in an open SAT solver for the release, and fails on a
   hand-mapped part with one input swapped; it now runs in the equivalence
   checker (``tools/``), which must also find the difference when channels
   0 and 1 take each other's clear.
3. Bind (``bind.py``): each new cell takes the nearest free spare of its
   master within reach of the patch (35 um of a routed cell that the patch
   joins), the gates of a small cone all in one island where they fit, and
   each register beside the cell that drives it. A master needed more often
   than it stands in reach stops the step. The step also picks the clock
   leaves, the scan enables and the chain hop.
4. Rewire (``rewire.tcl``): the edits on 2.1's ``6_final.odb``, with the
   spares' ``dont_touch`` lifted for the edit and set again after it, and
   the touched nets routed again incrementally from M2 to M7 outside the M7
   bands. No cell is added, removed, moved or resized.
5. Timing (``timing.tcl``): both corners on extracted wiring, the slack at
   every patch point, the slew and capacitance limits and every end that
   misses. The repairs below were made in the bind step and the hand-mapped
   part, with spares, other bindings and other routes only.

Finding: no saturation net in 2.1
---------------------------------

The plan took the stepper's saturation as a net of the second stage, one
short wire from a spare flop. In 2.1's netlist synthesis merged the clamp
into the adder, and no net has the limit's function in either polarity
(nor the sum's bits 13 and 14). The limit is rebuilt from the adder's
carries and propagates: 25 spare gates for the first stepper and 16 for
the second, in the islands beside each. Their paths meet setup because the
saturation is registered (finding M2); the worst patch point after the ECO
has +32.0 ps.

Map and bind
------------

The patch as synthesis maps it for the fewest cells needs 105 to 125 cells,
with NOR2 and INV over what stands in reach, and the bind step stops on it::

    bind: INVx1_ASAP7_75t_L needed 28 times, 27 free in reach; NOR2x1_ASAP7_75t_L needed 53 times, 40 free in reach

``make check-eco2-bind-stop`` repeats that stop on every build. The
hand-mapped part uses the complements that the routed top already holds
(the base of bits 8 and 9, the status decode, the write strobes, the write
data, the running state), an OAI22 per flag and per read bit where that
saves cells. The patch binds 118 spares:

=========== ==== ================================================
master      used what
=========== ==== ================================================
NAND2x1     33   flags' clear and hold terms, clear strobe, limits
NOR2x1      32   read register, ID, limits, clear strobe, enable
INVx1       14   read register, ID, limits
OAI22x1     11   eight flags, read bits 8 and 9, gate enable
AOI22x1     5    limits
BUFx4       5    status decode, the two registered saturations, the
                 clear strobe, the gate enable
SDFHx1      10   eight flags, two registered saturations
ICGx1       8    the flags' clock gate and its seven copies
=========== ==== ================================================

They stand in 14 of the 20 control islands, none in the top row
(``make eco2-spare-list`` regenerates the integration notes' list with the
spare that each holds; ``runs/mec_top_eco2_control.png`` marks them). No
island outside the control block is used. Every old cell keeps its loads:
the patch reads the old read-mux nets rather than replacing them, so the
ECO leaves no dead cell.

Timing attempts
---------------

============================================ ========= ============ ====================================
binding                                      setup SS  hold FF, SS  cause and next step
============================================ ========= ============ ====================================
nearest free spare to each cell's place,     -181.9 ps -14.7,       limit path across six islands; bind
fewest candidates first                                -28.7 ps     by cone, the steppers' first
by cone, saturation flops beside their       -34.2 ps  -29.1,       enable through four gates on a long
stepper, on their cones' own leaf                      -56.3 ps     strobe; flags' clock 80 ps late
enable in two gates, chain ordered, buffers  +15.0 ps  +4.4,        sign-off: clock slew 149 ps at the
on the short paths into the flags                      +5.5 ps      flags (TT, limit 60); 379 ps slew
                                                                    on the status decode
a gate copy in each flag's island, no        +19.2 ps  +1.8,        sign-off: slew 326 ps at the flags'
buffers on short paths, decode and enable              +8.4 ps      saturation inputs
buffered
buffers on the two registered saturations    +32.0 ps  +1.8,        passes; sign-off setup +44.4 ps,
                                                       +8.5 ps      hold +1.8 ps
============================================ ========= ============ ====================================

The buffers on the short paths were three on each registered saturation,
two on each write strobe and three in the scan hop into the flags. One
layout between the second and third rows bound the complement inputs of the
hand-mapped part to new nets that nothing drove; its timing looked met, and
sign-off's ``structure`` check listed 21 undriven pins. The bind step now
stops on an input of the patch that stands for no routed net.

One spare clock gate on the input of a leaf buffer, as planned, drove all
eight flags across four islands: its output came 80 ps after the leaf at FF
(180 ps at SS) and its slew was 149 ps at TT. Taking its clock two stages
up did not help. A copy of the gate in each island that holds a flag, on
the input of the nearest leaf buffer and with its enable buffered, clocks
each flag within its island near the leaves' arrival, so no hold pad is
left. Equivalence proves the copies as one enable.

Slack at the patch points
-------------------------

The lowest setup slack through a patch point, before and after:

=============================== ============= ============= ========================
point                           2.1 setup SS  2.2 setup SS  what
=============================== ============= ============= ========================
``_26896_/Y``, ``_19142_/Y``    +271.1,       +32.0 ps      bus write decode, into
                                +113.9 ps                   the clear strobe
``_20568_/Y``, ``_23650_/Y``    +97.2 ps      +61.4 ps      stepper adder, into the
                                                            limit
``read_hold[15]/D``             +247.3 ps     +65.0 ps      read register bit 15
``_21478_/Y``                   +158.8 ps     +74.0 ps      running state (27 loads)
``read_hold[8]/D``              +217.9 ps     +122.4 ps     read register bit 8
=============================== ============= ============= ========================

``build/mec_top_eco2/baseline.txt`` and ``eco_1_timing.txt`` list all 68
points. Hold at the points stays at +29 ps or more at FF.

Layers and frozen checks
------------------------

The patch changes 208 nets by the DEF's wiring: 207 that the edits touch
and one clock net that the router moved (sign-off counts 216). The goal ``nets_rerouted`` is set at 250, the 207 touched
nets with a fifth more for the router's neighbours, before the first
sign-off run. Sign-off's ``frozen`` check (ports, pins, pin order, outline,
placement, base layers) passes with zero cells added, removed, moved or
resized. The base-layer compare against 2.1's GDS and DEF passes::

    19/0    M1 drawing            6346273      6346585         0.0000               0  equal
    PASS every base layer and component placement is equal

M1 holds 312 more shapes, the enclosures of the new VIA12s, which lie
inside the cells' pins and add no area. ``make eco2-upper-layers`` counts
the signal wiring by layer: M2 to M7 and VIA12 to VIA67 differ, with 76
segments added on M7, all outside the bands (``make eco2-route-check``:
8 bands hold 2,552 of 7,645 tracks).

Checks of 2.2
-------------

Clean sign-off run 9 (run record *Release 2.2*) gave SIGNOFF PASS for
``mec_top_eco2`` with 30 checks (``runs/signoff/mec_top_eco2.txt``), on a
routed DEF equal to the work build's:

========================================= ===========================================
check                                     result
========================================= ===========================================
sign-off, 30 checks                       PASS; setup +44.4 ps at SS, hold +1.8 ps
                                          at FF; clock slew 38.7 ps at TT; 216 nets
                                          rerouted (goal 250); zero cells added,
                                          removed, moved or resized
sign-off ``ir`` and ``power``             0.86% VDD, 0.87% VSS; 136.7 mW on the
                                          workload at TT
2.1's bench on 2.2's RTL and netlist      bench 16 of 16, gatesim 24 of 24
flat timing with 2.1's tile               setup +42.5 ps SS, hold +1.7 ps FF, both
                                          modes; 254 spare flop pins left out, 10
                                          spare flops in use timed
hand-off check                            chip load within 1.42 ps of flat timing
drop of both levels added                 1.01% VDD, 1.03% VSS (limits 1.65, 1.70)
abstract against 2.1's                    equal, 1,023 pins, outline, obstructions,
                                          bands
base layers against 2.1's                 equal
spare check on the spares left            pass, 118 in use not judged
scan shift                                41 chains, the lengthened one with 10 more
four-state reset, late synchronizers      pass (3 seeds), pass (12 runs)
hold buffers, SLVT, flop fanout           1,191; 3.22%; 7
========================================= ===========================================

Not run or weak
---------------

The hold at FF fell from +4.4 to +1.8 ps on a scan hop in ``u_acc`` that
the patch does not touch: the gate copies load the tree's trunk nets and
move that hop's leaves apart. It meets the target but leaves little room.
The ECO uses 118 spares against the plan's 40 to 70 logic cells, 10 flops
and one gate, because the limit had to be rebuilt and the gate copied.
The flow's own check counts (``check_setup`` on the spare prefix, the
stitch count) are not run again on the ECO, which reruns no flow step;
flat timing and the chain file count used and unused spare flops apart.
