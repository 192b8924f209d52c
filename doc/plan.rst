Fennimore-CTE design plan
=========================

Fennimore-CTE is the corner-turn engine between the range FFT and the Doppler FFT of a
four-channel in-cabin radar, built in IHP SG13G2 with a 100 MHz core clock. Each receive
channel has a lane, one hardened partition (``cte_lane``) placed four times. A lane writes
range rows into four skewed SRAM banks, reads them back as chirp columns, and takes the
magnitude of the Doppler bins that come back. The top (``cte_top``) fans rows out to the
lanes, forwards columns east, sums the four lanes' magnitudes per cell, keeps a noise floor
per range bin and streams the result north to the detector. What is seen at the ports and
registers is given in the interface specification. This document gives the structure, the
floorplan, the clocking, the power grid and the budgets, with the arithmetic behind them.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``cte_top``
   * - lane module and sign-off level
     - ``cte_lane``, instances ``u_lane0`` to ``u_lane3``
   * - core clock and reset
     - ``clk`` (10 ns), ``rst_n``
   * - APB clock and reset
     - ``pclk`` (20 ns, asynchronous to ``clk``), ``presetn``
   * - modes
     - ``func``, and ``shift`` (both clocks at 40 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - sizing parameter
     - ``CORDIC_ITERATIONS`` of ``cte_lane``, 8 to 14, set to 8 after the first synthesis
       by the macro ``CTE_CORDIC_ITERATIONS``
   * - SRAM
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, four a lane, sixteen in all

Structure
---------

Each lane carries its own sequencer, after the logically and physically localized model
of control (Controller and Datapath Trade-offs in Hierarchical RT-Level Synthesis,
Section 4, Figure 5(b)). The control signals of a lane's datapath then stay inside the lane,
and the top's only control is a start, a stop and the collection of done.

.. list-table:: Lane units
   :header-rows: 1
   :widths: 20 80

   * - unit
     - content
   * - lane control
     - takes ``ctl_frames`` at ``ctl_start``, counts cubes, owns the two half-buffer flags,
       ends a run at a cube boundary after ``ctl_stop``, raises ``ctl_done`` when the last
       column of the last cube has been handed to the top
   * - write path
     - input registers at the pins, write sequencer (beat counter and bank address), write
       rotation, SRAM port A
   * - banks
     - four ``cte_sram_bank`` wrappers, port A writes and port B reads, ``A_DLY`` and
       ``B_DLY`` tied to 1 and BIST inputs tied off inside the wrapper
   * - read path
     - read sequencer, SRAM port B, DOUT capture registers, read rotation, output FIFO with
       credit-based prefetch
   * - magnitude
     - input registers for the bin beat, four CORDIC vectoring pipelines (one iteration a
       stage, gain left in), output registers for ``mag_valid`` and ``mag_data``

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 80

   * - unit
     - content
   * - row fan-out
     - buffered wires from the west pins to each lane, ``rfft_ready`` as the AND of the four
       ``in_ready``, ``in_valid`` of every lane as ``rfft_valid & rfft_ready``
   * - column stage
     - a two-entry skid buffer, the only top stage between a lane and the east edge, taking
       a beat when all four ``out_valid`` are 1 and giving every lane a registered
       ``out_ready``
   * - bin stage
     - one register stage at the east pins, with the counter of column beats sent less bin
       beats passed that drops bins with no column outstanding
   * - magnitude adder
     - first level (lanes 0 and 1, lanes 2 and 3) registered in each strip, second level
       registered in the north strip, with an assertion that the four ``mag_valid`` are equal
   * - noise floor and detector
     - 64 noise-floor registers of 28 bits in flops, the beat index counted from
       ``u_lane0``'s ``mag_valid`` at the adder input, detector output registers
   * - APB and run control
     - register file on ``pclk``, four-phase request and acknowledge levels for start, stop,
       done and noise-floor reads, the done condition
   * - resets
     - one ``cte_reset_sync`` per domain, bypassed by ``test_mode``, with the synchronized
       core reset driving every lane's ``rst_n``

Sizes
-----

The cell estimate is about 15,000 cells per lane and 15,000 of the top's own, 75,000 in
all with 16 SRAMs. The CORDIC moves the lane's size most, about four pipelines of N stages
with two 23-bit adders each. N may be set anywhere from 8 to 14 with the throughput
unchanged. The first synthesis gave about 1,500 cells an iteration on top of about 7,300
for the rest of the lane, so no value in the range reaches 15,000 cells: 8 gives 19,443
logic cells and 12 gives 25,814 (counts by value in the run record of lane cell counts).
The plan uses 8, the value nearest the estimate. The residual angle after 8 iterations is under
0.45 degrees, which costs at most 0.003% of the magnitude, besides a few LSBs of
truncation in the shifts.
The top's own first synthesis gave 15,692 logic cells.

The lane's core is sized from the synthesized area of the frozen RTL, and the top's strips
are checked against the top's own area. The floorplan removes the buffers that ABC added,
replaces every flop by its scan flop and gives every tied pin a tie cell of its own, and the
area after these steps is the one that counts. Areas are those of the cells' LEF views,
without the SRAMs and the lanes.

.. list-table:: Standard-cell area (um2)
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - ``cte_lane``
     - ``cte_top``
   * - synthesized netlist
     - 290,551
     - 340,262
   * - ABC buffers removed
     - -12,244 (1,149 cells)
     - -8,588 (1,121 cells)
   * - scan replacement, 14.52 um2 a flop
     - +38,581 (2,658 flops)
     - +69,862 (4,813 flops)
   * - one tie cell a tied pin
     - +26,331 (3,630 cells)
     - +20,728 (2,858 cells)
   * - after scan replacement
     - 343,219
     - 422,264

SRAM
----

The figures below were read from the kit's LEF and its slow and fast Liberty views of
``RM_IHPSG13_2P_1024x32_c2_bm_bist``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -55 C)
   * - size
     - 685.49 x 385.37 um (0.264 mm2)
     -
   * - signal pins
     - 380, all on Metal2 along the bottom edge
     -
   * - supply pins
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` as upright Metal4 stripes
     -
   * - DOUT after the clock (rise, fall)
     - 7.41 to 7.71 ns, 7.30 to 7.58 ns
     - 2.72 to 2.84 ns, 2.68 to 2.79 ns
   * - address hold
     - 0.85 to 1.38 ns
     - 0.34 to 0.64 ns
   * - data and byte-mask hold
     - up to 1.20 ns
     - up to 0.46 ns
   * - enable hold (MEN, WEN, REN)
     - up to 0.94 ns
     - up to 0.49 ns
   * - address setup
     - at most -0.07 ns
     - at most 0.12 ns
   * - minimum clock pulse
     - 0.40 ns
     - 0.12 ns

The address hold runs from 0.85 ns at a sharp clock to 1.38 ns at a 0.6 ns clock slew. Of
the ``VDD!`` stripes, 8 run the full height and 32 stop 47.0 um above the pin edge, and the
32 ``VDDARRAY!`` stripes start 53.41 um above it, so the SRAM's grid must reach both
regions. The macro obstructs Metal1 to Metal4 over its whole area, and Metal5 and above are
free over it.

In a lane the wrapper drives port A's address, data, MEN and WEN (44 pins) and port B's
address, MEN and REN (12 pins). The other inputs are constants, so 56 pins an SRAM and 224
a lane switch and need hold.

Lane floorplan
--------------

The four SRAMs of a lane form a 2 by 2 array at the core's outer corners. The upper pair
is placed at R0 and the lower pair at MX, so every SRAM's pin edge faces a horizontal band
across the middle. A vertical corridor between the two columns joins the band to the north
edge. Standard cells fill the band and the corridor, a cross-shaped region, and every lane
pin sits on the north edge over the corridor. The DOUT capture registers and the write
registers sit in the band at the SRAM pins.

Starting utilization is the standard-cell area of the netlist after scan replacement,
over the placeable area. The placeable area is the core less the SRAMs and the parts of
their 10 um halos that lie inside it. Because the SRAMs sit at the core's edges, only their
inner two sides carry a halo inside the core.

The band and corridor widths are the two free variables. The corridor is set by the pins.
The north edge over it carries 537 pins on Metal2 and Metal4: rows in (130) on its west
part, columns out (130) and bins in (161) on its east part, and magnitudes (85), control
(20), clock, reset and scan (11) in the middle. At one pin per two tracks of 0.48 um on each
of the two layers they would fit in 258 um, but global routing overflowed a 268 um corridor
(run table, corridor 268 um), so the corridor is given 0.54 um a pin. The band then follows
from the 53% target with the halo rule above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - placeable area at 53%
     - 343,219 / 0.53 = 647,583 um2
   * - SRAMs with inner halos
     - 2 x (685.49 + 10) by 2 x (385.37 + 10) = 1390.98 x 790.74 um, 1,099,904 um2
   * - corridor
     - 537 x 0.54 = 289.98 um
   * - core width
     - 1390.98 + 289.98 = 1680.96 um (3502 sites)
   * - core height
     - (647,583 + 1,099,904) / 1680.96 = 1039.58 um, rounded up to 276 rows of 3.78 um,
       1043.28 um (band 252.54 um)
   * - placeable area
     - 1680.96 x 1043.28 - 1,099,904 = 653,808 um2
   * - starting utilization
     - 343,219 / 653,808 = 52.5%, against 53%
   * - die
     - (1680.96 + 2 x 10.08) x (1043.28 + 2 x 11.34) = 1701.12 x 1065.96 um
   * - die area
     - 1,813,326 um2
   * - aspect ratio
     - 1701.12 / 1065.96 = 1.60, against at most 2

Rounding the core up to whole rows costs 0.5 points of utilization. The margin of 21 sites
(10.08 um) east and west and 3 rows (11.34 um) north and south holds the outer halos and the
pin shapes. The top's channels are measured between lane dies, not cores. The pins span
x = 707.57 to 993.55 um of the north edge. The south lanes, placed at MX by the top, show
the same edge to the south strip.

Top floorplan
-------------

The lanes stand in a 2 by 2 array with plain 50 um channels between them. ``u_lane0`` is
north-west and ``u_lane1`` north-east at R0, ``u_lane2`` south-west and ``u_lane3``
south-east at MX, so each lane's pin edge faces a strip of top logic. The north strip holds
the second adder level, the noise floor, the detector stream, the APB logic and the north
lanes' share of the column and bin stages. The south strip holds the south lanes' share of
those stages, the first adder level of the south pair and the reset synchronizers. Row
buses for the east lanes and column and bin buses for the west lanes run along the strips.
Top signals never cross a lane.

The strips are first sized by their worst bus cut. East of the east lane's pins each strip
carries two lanes' columns and bins, 2 x (128 + 2 + 160 + 1) = 582 nets, and only Metal3
and Metal5 run horizontally. The top grid's via stacks from Metal1 to TopMetal1 take about
a quarter of the tracks where they stand, and the plan counts on 70% use of the rest. This sets
the south strip at 260 um.

The north strip carries the same cut and about two thirds of the top's cells as well: the
noise floor, the detector, the APB logic, the second adder level and the north lanes'
column and bin stages. Their own wiring and clock tree overflowed Metal3 in the middle of
the strip, between the lane corridors and not at the bus cut, at 260 um and again at
320 um on the lane's own abstract. At 360 um, with the tree's buffers kept off the lanes,
global route ends without overflow (run record of the top's placement).

The die height is the sum of the strips, the lanes and the channel between the lane rows.
The width follows from the 1.3:1 aspect ratio, and the west and east margins take what is
left over.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - tracks needed per layer
     - 582 / (0.70 x 0.75 x 2) = 554, which is 266 um at 0.48 um
   * - south strip
     - 260 um, 2 x 541 = 1,082 tracks, 812 after the via stacks, 72% use
   * - reserve in the real pitch
     - the horizontal layers' pitch is 0.42 um, giving 928 usable tracks and 63% use
   * - north strip
     - 360 um, for its own logic and clock tree
   * - channels
     - 50.00 um between the lane rows, 49.92 um between the lane columns (50 um rounded
       down to the 0.48 um grid)
   * - die height
     - 360 + 1065.96 + 50 + 1065.96 + 260 = 2801.92 um
   * - die width
     - 1.3 x 2801.92 = 3642.50 um, to the 0.48 um grid 3642.72 um
   * - side margins
     - 3642.72 - 2 x 1701.12 - 49.92 = 190.56 um, 95.52 um west and 95.04 um east
   * - aspect ratio
     - 3642.72 / 2801.92 = 1.300
   * - die area
     - 10,206,610 um2

The plan sizes with 0.48 um, the pitch of the upright layers, so the real 0.42 um pitch of Metal3
and Metal5 is kept as reserve. The margins give room for the pins and the bus turns. The
top's own 422,264 um2 of cells fill 18.7% of the two strips (3642.72 x 620 um =
2,258,486 um2). Every lane has a 10 um keep-out inside the channels and margins.

The vertical channel carries the clock trunk, both resets after their synchronizers,
``pclk``, the south pair's partial sums (89 nets), the south lanes' control (22) and the
north lanes' scan chains (8), about 125 nets and at most 150. Metal2 and Metal4 give
2 x 104 = 208 tracks, 60% to 72% used. Two of the top grid's TopMetal1 straps run up the
channel, and their via stacks take some of those tracks. Its rows take only repeaters and
buffers. Nets with pins in both strips get a buffer in the vertical channel or in a
margin. The channel takes at most 70 of them and each margin 150, because 110 of them
turning at the channel's mouth overflowed the north strip by a track. If global route shows
overflow in the channel, the south lanes' control moves to the west margin. The horizontal
channel between the lane rows carries no signal.

Top pins are placed by edge and by strip. The row pins of the north lanes sit on the north
strip's stretch of the west edge and those of the south lanes on the south strip's, on
Metal3 and Metal5. Each strip's column and bin pins sit on its own stretch of the east edge,
about 580 pins on Metal3 and Metal5 in 260 um of the south strip, which is one pin per
0.9 um on each layer, and in 360 um of the north strip. Detector and APB pins are on the
north edge and clocks, resets, test and scan pins on the south edge, on Metal2 and Metal4.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, at the slow corner, with
0.3 ns setup uncertainty on ``clk``, 0.6 ns on ``pclk`` and 5% OCV. The lane's budgets are
set by the lane farthest from each edge, and one constraint set serves all four instances.
The farthest paths are the row buses from the west pins to an east lane's pins and the
column buses from a west lane's pins to the east edge, both about 2.7 mm (96 + 1701 + 50 +
851 um).

.. list-table:: First lane budget set (ns, delay outside the lane)
   :header-rows: 1
   :widths: 22 10 10 42 16

   * - lane port
     - dir
     - outside
     - made of
     - left in the lane
   * - ``in_valid``, ``in_data``
     - in
     - 6.5
     - 3.5 range FFT + 3.0 top fan-out to the far lane
     - 3.2
   * - ``in_ready``
     - out
     - 6.5
     - 3.0 top AND and wire to the west pin + 3.5 range FFT
     - 3.2
   * - ``out_valid``, ``out_data``
     - out
     - 4.0
     - wire of up to 2.7 mm to the column stage and its setup
     - 5.7
   * - ``out_ready``
     - in
     - 4.0
     - column stage register and wire
     - 5.7
   * - ``bin_valid``, ``bin_data``
     - in
     - 4.0
     - bin stage register and wire of up to 2.7 mm
     - 5.7
   * - ``mag_valid``, ``mag_data``
     - out
     - 4.0
     - wire to the strip's first adder level and its setup
     - 5.7
   * - ``ctl_*``
     - both
     - 5.0
     - north strip, through the channel for the south lanes
     - 4.7
   * - ``rst_n``
     - in
     - 5.0
     - reset tree from the core synchronizer (recovery)
     - 4.7
   * - ``scan_in``, ``scan_out`` (``shift``, 40 ns)
     - both
     - 10.0
     - scan routing from the south pins
     - 29.7

The lane's share is the period less the outside delay and the uncertainty, and covers the
register's clock-to-output or setup, the wire to the pin and the derate. ``in_valid`` is
formed next to each lane from ``rfft_valid`` and a local copy of the AND of the four
``in_ready``. The path from an ``in_ready`` register to every lane's ``in_valid`` then has
the same 3.0 ns top share as the row data (``in_ready`` at the pin by 3.5 ns, ``in_valid``
needed by 6.5 ns).

.. list-table:: Top port budgets (ns, outside the block)
   :header-rows: 1
   :widths: 34 10 12 44

   * - top port
     - dir
     - outside
     - inside
   * - ``rfft_valid``, ``rfft_data``
     - in
     - 3.5
     - 3.0 to the far lane's pins, then the lane's 3.2
   * - ``rfft_ready``
     - out
     - 3.5
     - lane's 3.2, then 3.0 for the AND and the wire
   * - ``col_valid``, ``col_data``
     - out
     - 4.0
     - 5.7 from the column stage registers to the pins
   * - ``col_ready``
     - in
     - 4.0
     - 5.7 into the column stage
   * - ``bin_valid``, ``bin_data``
     - in
     - 4.0
     - 5.7 into the bin stage registers at the pins
   * - ``det_*``
     - out
     - 5.5
     - 4.2 from the detector registers in the north strip
   * - ``apb_*`` (``pclk``, 20 ns)
     - both
     - 9.0
     - 10.4 to or from the APB registers

This is the first budget set. Once both levels close against it, flat timing with
extracted parasitics is run across both levels in all four contexts, the budgets are set
again once from that result, and both levels close again. The run record keeps each port's
budget and its worst flat slack per instance, before and after.

The second set was moved once from the flat timing of the first (afe51e7 top, e270551
lane, all four contexts; ``runs/rebudget.rst``, written by ``scripts/rebudget.py``). Every
path through a lane pin was split at the pin into the top's side and the lane's side, and
each port group moved on a 0.05 ns grid so that the worse of the two sides, over the four
instances, is as large as it can be. ``out_valid`` and ``mag_valid`` got budgets apart from
their data first (same values), because ``out_valid`` also feeds the top's clock-gate
enables. Hold budgets (``-min``) move only below 0.0 ns. The scan budgets did not move.

.. list-table:: Second lane budget set (ns, delay outside the lane)
   :header-rows: 1
   :widths: 26 8 12 12 42

   * - lane port
     - dir
     - setup, first -> second
     - hold, first -> second
     - reason (worst side before the move)
   * - ``in_valid``, ``in_data``
     - in
     - 6.5 -> 6.7
     - 0.0
     - top 0.199 ns short at ``u_lane3``, lane 0.234 ns to spare
   * - ``in_ready``
     - out
     - 6.5 -> 8.05
     - 0.0
     - the top's part of ``u_lane2`` ``in_ready`` to ``u_lane3`` ``in_valid`` was 1.71 ns
       over the two budgets; the lane had 1.98 ns to spare
   * - ``out_valid``
     - out
     - 4.0 -> 8.85
     - 0.0
     - top 4.79 ns short at ``u_lane2`` (the clock-gate enables), lane 4.89 ns to spare
   * - ``out_data``
     - out
     - 4.0 -> 5.9
     - 0.0 -> -0.25
     - setup: both sides to spare, shared; hold: top 0.31 ns short, so the lane holds
       its outputs longer
   * - ``out_ready``
     - in
     - 4.0 -> 4.8
     - 0.0 -> -0.15
     - setup: top 0.593 ns short at ``u_lane2``, lane 1.00 ns to spare; hold shared
   * - ``bin_valid``, ``bin_data``
     - in
     - 4.0 -> 4.85
     - 0.0
     - top 0.643 ns short at ``u_lane2``, lane 1.08 ns to spare
   * - ``mag_valid``
     - out
     - 4.0 -> 6.35
     - 0.0
     - both sides to spare, shared
   * - ``mag_data``
     - out
     - 4.0 -> 5.15
     - 0.0 -> -0.15
     - setup shared; hold: top 0.200 ns short at ``u_lane1``
   * - ``ctl_*`` inputs, ``rst_n``
     - in
     - 5.0 -> 6.65
     - 0.0
     - top 1.63 ns short at ``u_lane2`` (through the channel), lane 1.70 ns to spare
   * - ``ctl_busy``, ``ctl_done``
     - out
     - 5.0 -> 7.1
     - 0.0
     - top 0.492 ns short at ``u_lane2``, lane 3.70 ns to spare

Clocks
------

``clk`` enters at the south edge at the foot of the vertical channel. The top tree runs a
trunk up the channel to the crossing of the channels, where it splits into two equal halves,
one up to a node in the north strip and one back down to a node in the south strip, so that
all four lane clock pins (in the middle of each lane's pin edge) see the same trunk. From
each node the tree branches along its strip to the lane clock pins and to the top's own
flops, whose branches are delayed to the lane pins' arrival plus the clock-tree path that
the lane's slow view gives. The lane tree starts at
the clock pin over the corridor and runs down the corridor to the band. The kit's fanout
limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.

The requirement limits insertion to 5.1 ns from the block pin to any flop or SRAM through
both levels, with the 5% late derate on the clock path.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - part
     - slow corner
   * - top tree, ``clk`` pin to a lane clock pin
     - 2.35 ns
   * - lane tree, lane clock pin to the latest flop
     - 2.25 ns
   * - sum
     - 4.60 ns
   * - with 5% late derate
     - 4.60 x 1.05 = 4.83 ns
   * - margin to 5.1 ns
     - 0.27 ns

The top's own flops are balanced to the lanes' flops, at 4.6 ns nominal, using the clock
latency that the lane's timing views give. The insertion script reports the derated
arrival at every flop and SRAM clock pin at the slow corner, in all four contexts.
``pclk`` has a small tree of its own in the north strip.

The SRAM clock pins are on their own branch of the lane tree, taken from near the root and
never gated (the macro draws no clock power while MEN is low). They run at least 1.0 ns
ahead of the flops at the slow corner.

SRAM read margin
~~~~~~~~~~~~~~~~

DOUT is at most 7.71 ns after the SRAM clock at slow, or 7.71 x 1.05 = 8.10 ns with the
derate. That leaves 10 - 8.10 - 0.3 = 1.6 ns for a short wire and the capture register's
setup, and the SRAM clock's 1.0 ns advance adds to it (2.6 ns in all). The capture registers
therefore sit at the SRAM pins in the band.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM inputs need long hold times, and the clock's 1.0 ns advance over the launching
flops is what covers them. It costs the address and data setup paths 1.0 ns, which they can
spare since the SRAM's setup is under 0.12 ns at both corners. With a flop's clock-to-output of at least
0.21 ns at slow, the hold margin before repair is 1.0 + 0.21 - 0.85 = 0.36 ns at a
sharp clock and 1.0 + 0.21 - 1.38 = -0.17 ns at a 0.6 ns clock slew. At the clock slews we
expect it is about 0.1 ns once the derates on the diverging clock branches are counted. At fast the advance shrinks with the buffer delays to about 0.48 ns
(buffer delay ratio 0.044 / 0.092), the clock-to-output is 0.09 ns and the hold is 0.34 to
0.64 ns, so the margin lies between 0.23 and -0.07 ns. Hold buffers are therefore planned
on the address, data and enable nets of all 224 switching inputs a lane, with room left
for them at the band's edges, and the hold margin at both corners is reported before
repair.

Clock gating
~~~~~~~~~~~~

Idle standard-cell power, with no frame in flight and both clocks running, must stay under
15% of the sustained figure. Most flops are data flops, so clock gates (``cte_clock_gate``,
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable) are placed high in the tree.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - level
     - gate
     - open while
   * - lane
     - write path
     - a row beat is taken or waits in the input register
   * - lane
     - read path
     - the read sequencer or read pipeline is active
   * - lane
     - CORDIC
     - any valid is in the CORDIC pipeline or arriving
   * - top
     - column stage, bin stage
     - their enables
   * - top
     - detector registers
     - a beat is loaded
   * - top
     - each noise-floor register
     - its update enable

The lane gates sit one level below the lane root. Sequencer state, valid bits,
synchronizers and the APB logic stay on the free clock. A gate adds its delay to the
gated branch, which the tree builder balances under the 2.25 ns lane budget, and it adds
hold exposure at the boundary that the port-register skew check covers. Idle and full-load
power come from the testbench's idle and sustained runs.

Resets
------

Each domain has one ``cte_reset_sync`` in the south strip, next to the pins. The
synchronized core reset is buffered as a tree to every lane's ``rst_n`` and the top's core
flops, so all lanes leave reset in the same cycle, and it is timed for recovery and removal
(5.0 ns outside each lane). In the ``shift`` mode ``test_mode`` bypasses both synchronizers.
The behaviour and the minimum lengths of both resets are in the interface specification.

Power grid and IR drop
----------------------

The static IR drop is limited to 3% per rail. Because the levels' drops add, the limit is
split as 1.5% in the lane and 1.5% at the top, 18 mV each at the 1.2 V typical supply.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - grid
   * - lane
     - Metal1 rails on every row (0.44 um). TopMetal1 upright straps in VDD and VSS pairs,
       2.2 um wide at 75.6 um pitch, which are also the lane's supply pins. Via stacks from
       Metal1 to TopMetal1 only over the band and corridor. Over each SRAM, Metal5
       horizontal straps crossing its Metal4 stripes, one pair within 47 um of the pin edge
       for the short ``VDD!`` stripes and pairs about 50 um apart over the array for
       ``VDDARRAY!`` and ``VSS!``, joined to TopMetal1. ``VDD!`` and ``VDDARRAY!`` both go
       to VDD.
   * - top
     - Metal1 rails in the strips and margins, TopMetal1 upright straps there (2.2 um at
       75.6 um), and TopMetal2 horizontal straps (2.2 um at 75.6 um) across the whole die,
       which join the lanes' TopMetal1 straps where they cross and are the top's supply
       pins.

A hand estimate puts both levels far inside their share. At the sustained load each SRAM
draws 10.7 mW (59 pJ a write and 48 pJ a read at typical), 43 mW a lane, and the plan assumes
about 20 mW of standard cells a lane. A Metal1 rail segment between two TopMetal1 straps
then carries about 7 uA, and even an 84 ohm via stack with one cut a level drops 0.6 mV. The
straps themselves drop well under 1 mV. These figures rest on estimated power, and the
sign-off IR check on the routed layouts decides.

Scan
----

Muxed scan flops are inserted by the flow, 21 chains in all. Each lane has four chains,
connected to the top's ``scan_in`` and ``scan_out`` bits ``4*i+3`` to ``4*i`` for lane
``i``. The top has four chains on ``clk`` (bits 19 to 16) and one on ``pclk`` (bit 20). No
chain crosses clock domains or ends on a synchronizer's first stage. The chains of a level
are balanced in length. In the ``shift`` mode both clocks run at 40 ns, ``scan_en`` and
``test_mode`` are 1, and ``test_mode`` bypasses both reset synchronizers. The project's scan
shift simulation flushes every chain.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after the base layers are made can be
mended with a metal-only change. Spares come in groups of ten cells, and every spare has its
own ``sg13g2_tielo`` beside it that holds all its inputs low. Outputs stay open.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - inputs tied low
   * - two inverters
     - ``sg13g2_inv_2``
     - A
   * - NAND2 and NOR2
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - A, B
   * - AOI21 and OAI21
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - A1, A2, B1
   * - 2-input mux
     - ``sg13g2_mux2_2``
     - A0, A1, S
   * - XOR2
     - ``sg13g2_xor2_1``
     - A, B
   * - two flip-flops
     - ``sg13g2_sdfrbpq_1``, the design's own register
     - D, SCD, SCE, RESET_B

The gates are the drive-2 versions where the kit has one, so that a spare can drive a
repaired net of a few hundred microns. The flops are held in reset by their tie, so their
outputs never toggle, and their clock pins hang on ``clk`` before the clock tree is built,
so the tree builder makes them sinks of its tree. In the lane they join the other flops'
tree. In the top they get a branch of their own in each strip, because on the free flops'
branch they spread that tree over the whole strip and made the bin registers late. Each
group covers 221 um2 of cells and 73 um2 of ties. A tie counts as beside its spare within
25 um (x plus y, centre to centre). Legalization can push a tie further in a crowded row,
so the top's ECO puts any tie more than 10 um from its spare back at the spare's side.

The count is 1.5% of each level's logic cells (buffers and ties aside), rounded to whole
groups. The top gets 20 groups rather than 16 so that its south strip, whose 1,968 cells are
spread along 3.6 mm, gets four groups instead of three. The groups of a level are shared
among its regions in proportion to the logic cells that each held at global placement.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - region
     - cells there
     - groups
     - spares
     - distance
   * - lane
     - 19,443
     - central band
     - 13,825
     - 21
     - 210
     - 200 um
   * - lane
     -
     - corridor north of the band
     - 2,104
     - 3
     - 30
     - 250 um
   * - lane
     -
     - corridor south of the band
     - 3,513
     - 5
     - 50
     - 200 um
   * - top
     - 10,400
     - north strip
     - 8,421
     - 16
     - 160
     - 500 um
   * - top
     -
     - south strip
     - 1,968
     - 4
     - 40
     - 500 um

That is 290 spares in a lane (1.49% of its logic cells, 8,525 um2 with ties, 1.3 points of its
653,808 um2 placeable area) and 200 in the top (1.92%, 5,879 um2, 0.26 points of its strips).
The regions and counts are kept in ``flow/cte_lane/spares.txt`` and ``flow/cte_top/spares.txt``.

Within a region the logic cells are split into as many parts of equal count as there are
groups, each cut across the longer side, and each group is placed at the median of its part,
with the flops in one row and the gates in the next. Detailed placement then legalizes them.
The distance in the table is the most that any logic cell of the region may lie from the
centre of its nearest group, measured in x plus y. Trial placements on the release 1.0
databases measured 177, 222 and 166 um in the lane and 439 and 443 um in the top.

Spares are added after the scan chains are stitched and stay out of them. A flop on a chain
would have to be cut out of it by the same metal change that puts it to use, and the chain
lengths and the scan flush stay as they are. The gates and ties are marked ``dont_touch``,
so repair, resizing and buffer removal leave them alone. The flops are not, because the
clock tree builder moves their clock pins. Every spare's name starts with ``spare``, for
example ``spare_band_04_nand`` and its tie ``spare_band_04_nand_tie``.

Since spares are added after synthesis, the synthesized netlist does not contain them.
They reach no output and no register, so sign-off's ``equiv`` and ``rtl`` checks match the
design's registers without them. A trial on the lane's release 1.0 database with all its
spares added passed ``structure``, ``equiv`` and ``rtl`` with no ``[[allow]]`` entry. The
spares are built by default from release 1.1 (``SPARES=1``; ``SPARES=0`` leaves them out
and rebuilds release 1.0), and ``make spare-check`` finds each
planned spare in the final database of both levels, placed in its region, with its inputs
on its own tie cell, its outputs unloaded and its flops on the clock tree.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - grid
     - supply pins
   * - lane
     - Metal1 to Metal5
     - Metal5 and TopMetal1
     - TopMetal1
   * - top
     - Metal1 to Metal5
     - TopMetal1 and TopMetal2
     - TopMetal2

Metal3 and Metal5 run horizontally and Metal2 and Metal4 upright. The lanes use TopMetal1
for their grid, so no top signal can cross a lane, and top signals stay in the strips,
channels and margins.

Sign-off
--------

Each level has its own sign-off configuration, which includes the level's locked limits.
The lane is signed off first, and then the top, which reads the lane's LEF, GDS and
Liberty. The project's own scripts cover flat timing across both levels, clock insertion,
starting utilization, channel and strip widths, idle power, the scan flush and the
four-state reset check. The testbench reports ``FIGURE cube_cycles`` (at most 512) and
``FIGURE col_latency`` (at most 7).

RTL freeze
----------

The RTL is frozen at commit 900ecf4, the last change to ``rtl/``, which registers the
lanes' magnitudes at the strip before the first add. The outlines derived above from the
netlists of this RTL are fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - level
     - die (um)
     - die area (um2)
     - targets as built
   * - ``cte_lane``
     - 1701.12 x 1065.96
     - 1,813,326
     - 1.60:1 (at most 2:1), 52.5% starting utilization (53%)
   * - ``cte_top``
     - 3642.72 x 2801.92
     - 10,206,610
     - 1.300:1, channels 49.92 and 50.00 um (at most 50), north strip 360 um, south strip
       260 um, lane keep-out 10 um

After the freeze an RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason. The outlines stay as they are. The floorplan check
(``scripts/check_floorplan.tcl``) holds the placed levels to the utilization, aspect,
channel and strip figures above.
