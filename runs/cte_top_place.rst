Top floorplan, placement and global route
=========================================

These runs took the top through ``make top-place`` and ``make top-grt``, first
on interim lane views while the lane's abstract did not exist yet, then on the
lane's own abstract. Figures on interim views are estimates, and every lane
view is an abstract. Timing is at the slow corner in the functional mode, with
parasitics from placement and ideal clocks, as
``build/cte_top/reports/place_slow.rpt`` gives it.

Lane views
----------

The first abstract was drawn from the planned outline (1681 by 1076 um core
with 10 um margins, 537 pins on Metal2 and Metal4 over a 290 um corridor) with
every arc at its budget: a lane output appears 10 - budget - 0.3 ns after the
clock, and an input needs as much setup. With the magnitudes at 5.7 ns, the
first adder level missed by 5.7 ns before repair::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -6.994 | -243.1 | -581.0 | 390 | u_adder_south.sum\[61\]$_DFF_P_/D

The budget leaves the top 4.0 ns for a wire of up to 0.9 mm and a 21-bit add,
which a budget-only view cannot show to be met or not, so the runs moved to
views written by the lane's own abstract script from its placed database
(outline 1679.04 by 1077.30 um). Those views came without a clock tree, and
their clock-tree path was the delay of the unbuffered clock net::

   timing_type : max_clock_tree_path;  values("20.14215");

The top's tree builder balanced its flops to that and stacked about 20 ns of
delay buffers. The views were then moved as if the lane tree had the planned
2.25 ns (clock-to-output up, setup down and the clock-tree path at 2.25 ns,
0.5 times that at the fast corner).

Placement
---------

Three faults of the placement came out in turn.

* The placer starts every cell at the die centre, where the lanes meet, so
  large units split between the strips: 418 of the noise floor's flops and 42
  of the north adder's ended in the south strip, and the north adder missed by
  4.15 ns. Cells of each unit (registers by name and the logic in front of
  them, and the logic in front of each output port) that land in the wrong
  strip are now mirrored across the die's middle and the strips spread again.
  The channels and the margins beside the lanes are hard blockages for global
  placement and soft afterwards, for repeaters.
* The ABC area script built ripple adders; the speed script cut the north
  adder's miss from 4.15 to 1.42 ns with the same placement, and has 10,056
  logic cells against 15,692.
* The AND of the four ``in_ready`` sat in the south strip, and a lane pin drove
  0.35 pF with a 2.1 ns edge, since the lane's view gives its outputs no
  capacitance limit. The logic in front of output ports now joins the port's
  strip, and the flow's constraints limit slew to 1.0 ns.

Global route
------------

With the units in their strips, the router still sent nets that have pins in
both strips straight over the lanes, where the abstract leaves no track, and
the middle of the north strip overflowed on Metal3. Each net between the
strips now gets a buffer in the nearest channel or margin, and Metal3 keeps 70%
of its tracks (0.3 adjustment) instead of the lane's 50%. A global route of the
placed database alone (10 congestion iterations, no clock tree) gave:

.. list-table::
   :header-rows: 1

   * - change
     - north strip cells / tracks over
     - over a lane
     - south strip
   * - units mirrored, stock adjustments
     - 4,841 / 7,617
     - 14,730 / 15,117
     - 68 / 233
   * - Metal3 at 0.3
     - 843 / 1,038
     - 10,155 / 10,157
     - 31 / 108
   * - and buffers between the strips
     - 1,120 / 1,439
     - 85 / 92
     - 39 / 102

The flow's own global route comes after the clock tree and hold repair (1,200
to 3,300 hold buffers), which added most of the north strip's load: after five
iterations it had 3,629 cells and 12,990 tracks over there. The design review
sized both strips by the bus cut east of the east lanes' pins (about 580 nets),
but the north strip also holds about two thirds of the top's cells (noise
floor, detector, APB, second adder level, the north lanes' column and bin
stages), and their own wiring and clock tree overflowed it between the lane
corridors, not at the bus cut. The north strip is now 320 um and the south
strip keeps 260 um; the die grows to 3620.16 by 2784.60 um (still 1.300:1, side
margins 106 um). Then only the pin columns at the west and east edges
overflowed, where the pins stood on neighbouring tracks; with every other track
(the placer's default spacing) that went too:

.. list-table::
   :header-rows: 1

   * - run (flow's global route, 30 + 30 iterations)
     - north strip
     - north strip, east of the pins
     - south strip
     - south strip, east of the pins
     - over a lane
   * - north strip 320 um, pins on neighbouring tracks
     - 11 / 27
     - 37 / 140
     - 0
     - 18 / 89
     - 0
   * - pins on every other track
     - 22 / 22
     - 0
     - 0
     - 0
     - 0
   * - channel limited to 70 nets between the strips
     - 0
     - 0
     - 0
     - 0
     - 0

The 22 cells that the second run left, one track each, sat at the mouth of the
vertical channel in the north strip, where 110 buffered nets between the strips
turned into it. With the channel limited to 70 of them and the margins taking
the rest, the route ended with no overflow anywhere::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          380853        110374           28.98%             0 /  0 /  0
   Metal3          637244        334732           52.53%             0 /  0 /  0
   Metal4          655735        100753           15.36%             0 /  0 /  0
   Metal5          790463        320099           40.50%             0 /  0 /  0

The lane's own abstract
-----------------------

``make lane-abstract`` then wrote views from the lane with its clock tree
(outline 1701.12 by 1065.96 um, clock-tree path 0.27 to 1.65 ns at the slow
corner, and a typical view), and the flow switched to them. The die became
3590.40 by 2761.92 um with the 320 um north strip. Placement met timing
(+0.099 ns at slow, +3.31 ns at fast, TNS 0), and after the tree the flow read
-0.304 ns with hold at +0.050 ns (2,608 hold buffers). The global route did not
converge in three rounds of 30 iterations and was stopped::

   region                                    cells   overflow
   north strip                                 184        327
   north strip, east of the lane pins            0          0
   south strip                                   0          0
   south strip, east of the lane pins            0          0
   channels and margins                         41         41
   over a lane                                2756       2762

That is the end of the second round; ten iterations into the third it read 870
cells (1,083 tracks) in the north strip and 896 over the lanes, most of them
clock-tree nets between the strips.

With a 360 um north strip (die 3642.72 by 2801.92 um, 1.300:1, side margins
95 um) and the tree builder keeping its buffers off the lanes
(``-obstruction_aware``), the route converged in 20 iterations with no
overflow in any region::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          390079         95795           24.56%             0 /  0 /  0
   Metal3          643796        338772           52.62%             0 /  0 /  0
   Metal4          670989         92412           13.77%             0 /  0 /  0
   Metal5          796068        318514           40.01%             0 /  0 /  0

Placement met timing at +0.005 ns (slow, TNS 0) and +3.30 ns (fast); the
tightest endpoint groups were the top's registers (+0.005), the lanes' row
inputs (+0.108) and ``rfft_ready`` (+0.67). After the tree the flow read
+0.057 ns setup and +0.050 ns hold. Standard cells take 0.515 mm2 after
placement, 168 of them buffers between the strips.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - lane view
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
   * - outline abstract
     - budget arcs
     - placement repair, stopped
     - -5.74
     - -572
     - not run
     - not run
   * - placed lane, no tree
     - 20 ns tree path
     - clock tree, stopped
     - +0.007
     - 0
     - -0.147 (ideal)
     - not run
   * - tree at 2.25 ns
     - planned tree
     - clock tree, stopped at -2.9 ns on clock gates
     - -1.148
     - -7.14
     - -0.139 (ideal)
     - not run
   * - repair_design after the tree
     - planned tree
     - global route, stopped after 25 iterations
     - -4.153
     - -56.8
     - +0.046 after the tree
     - 22,506 over lanes
   * - units mirrored, speed script, density 0.7
     - planned tree
     - global route, stopped
     - +0.199
     - 0
     - -0.144 (ideal)
     - 10,701 north strip
   * - port logic, slew limit, buffers between strips
     - planned tree
     - global route, failed on congestion
     - +0.017
     - 0
     - +0.021 after the tree
     - 9,886 north strip after 15 iterations
   * - north strip 320 um
     - planned tree
     - global route, failed on congestion
     - +0.006
     - 0
     - +0.050 after the tree
     - 256, at the edge pins
   * - pins on every other track
     - planned tree
     - global route, failed on congestion
     - +0.042
     - 0
     - +0.046 after the tree
     - 22, channel mouth
   * - channel limited to 70
     - planned tree
     - global route
     - +0.048
     - 0
     - +0.044 after the tree
     - 0
   * - lane's own abstract, north strip 320 um
     - lane with its tree
     - global route, stopped
     - +0.099
     - 0
     - +0.050 after the tree
     - 3,130 (327 north strip, 2,762 over lanes)
   * - north strip 360 um, tree buffers off the lanes
     - lane with its tree
     - global route
     - +0.005
     - 0
     - +0.050 after the tree
     - 0

WNS and TNS are placed figures at the slow corner, with parasitics from
placement. The runs on interim views are estimates. Hold before the tree is
with ideal clocks and is repaired after it.

Not checked: timing after the tree against sign-off (only the flow's own
figures above), the clock insertion delay against its limit, detailed routing
and antennas.
