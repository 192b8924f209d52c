Lane cell count by CORDIC_ITERATIONS
====================================

The lane is synthesized with Yosys (slang frontend, ABC area script) for the
slow corner at a 10 ns clock. Logic cells leave out the buffers that ABC adds
(the flow removes them at the floorplan) and the tie cells. Area is the
Liberty area of those cells, before scan replacement. The four SRAMs come on
top of every figure. Each row was made with

.. code-block:: sh

   make lane-synth CORDIC_ITERATIONS=N LANE_BUILD=$PWD/build/cte_lane/cells/nN

which prints the counts of ``scripts/lane_cells.sh`` on the synthesized
netlist (``LANE_BUILD`` only keeps the runs apart).

First synthesis
---------------

The lane RTL as it first synthesized, at the default of 12, and the bounds of
the allowed range:

.. list-table::
   :header-rows: 1

   * - CORDIC_ITERATIONS
     - logic cells
     - logic area (um2)
     - flops
     - ABC buffers
   * - 12
     - 25,643
     - 374,345
     - 3,382
     - 7,464
   * - 8
     - 19,510
     - 278,498
     - 2,658
     - 1,158
   * - 10
     - 22,505
     - 321,738
     - 3,020
     - 1,407
   * - 14
     - 28,538
     - 411,704
     - 3,744
     - 8,236

Complete lane RTL
-----------------

The same counts once the lane's units were all in place:

.. list-table::
   :header-rows: 1

   * - CORDIC_ITERATIONS
     - logic cells
     - logic area (um2)
     - flops
     - ABC buffers
   * - 8
     - 19,443
     - 278,285
     - 2,658
     - 1,149
   * - 9
     - 21,251
     - 302,088
     - 2,839
     - 1,311
   * - 10
     - 22,712
     - 321,694
     - 3,020
     - 1,432
   * - 12
     - 25,814
     - 370,880
     - 3,382
     - 7,441
   * - 14
     - 28,563
     - 413,597
     - 3,744
     - 8,207

Each iteration adds about 1,500 cells and 181 flops (one more add/subtract
stage for x and y, with its registers, in each of the four pipelines). The
rest of the lane (write and read paths, rotations, output FIFO, control) is
about 7,300 cells. No value in the allowed range of 8 to 14 reaches the
15,000 cells of the estimate. 8 comes nearest, at 19,443 cells, and is the
recommended value.

At 8 iterations, scan replacement and one tie cell for each tied pin bring the
standard-cell area to 343,219 um2. At 53% starting utilization and with the
corridor held at 290 um for the pins, that gives a core of 1680.96 by
1043.28 um (die 1701.12 by 1065.96 um).
