Top floorplan, placement and global route with an interim lane abstract
=======================================================================

These runs took the top through ``make top-place`` and ``make top-grt`` while
the lane's own abstract (``make lane-abstract``) did not exist yet. Every
figure rests on an interim abstract and is an estimate. Timing is at the slow
corner in the functional mode, with parasitics from placement and ideal clocks,
as ``build/cte_top/reports/place_slow.rpt`` gives it.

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
placed database (10 congestion iterations, no clock tree) gave:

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

The stretches east of the east lanes' pins, the bus cut that sized the strips,
had almost no overflow in any run (13 to 150 tracks at the very east edge, where
the pins stand on neighbouring tracks).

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
     - overflow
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
     - 18,737 gcells over lanes
   * - units mirrored, speed script
     - planned tree
     - placement
     - +0.199
     - 0
     - -0.144 (ideal)
     - see the table above
   * - port logic, slew limit
     - planned tree
     - placement and global route
     - +0.017
     - 0
     - -0.182 (ideal)
     - below

Not checked: timing after the tree against sign-off, detailed routing, and
the lane's real abstract, which will move the outline (the placed lane is now
1701.12 by 1065.96 um).
