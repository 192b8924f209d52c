Runs
====

One row for each run that decided something. Timing is at the slow corner in
the functional mode unless the row says otherwise; hold is the worst hold slack
at either corner. Figures marked "estimate" rest on placement parasitics, an
ideal or planned clock, or an interim lane abstract. The records beside this
table give the tool's own lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1
   :widths: 9 22 12 11 8 7 12 10 6 12

   * - level
     - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - lane
     - first synthesis, 8 to 14 CORDIC iterations (``cells_cte_lane.rst``)
     - 311d7cb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 278,498 logic at 8
   * - top
     - first synthesis (``cells_cte_top.rst``)
     - 311d7cb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 322,220 logic
   * - lane
     - corridor 268 um (``lane_route.rst``)
     - be3211b
     - placement, trial global route
     - +0.161
     - 0
     - +0.050 (estimate)
     - 1,243
     - 
     - 
   * - lane
     - corridor 290 um
     - be3211b
     - detailed placement
     - +0.156
     - 0
     - +0.055 (estimate)
     - 0
     - 
     - 357,252 cells
   * - top
     - interim abstracts, units mirrored into their strips (``cte_top_place.rst``)
     - 900ecf4
     - placement, global route
     - +0.017 (estimate)
     - 0
     - -0.182 (ideal)
     - 1,120 gcells, north strip
     - 
     - 
   * - both
     - flat timing on placed levels (``flat_timing.rst``)
     - fecc016
     - placement
     - -4.362 (estimate)
     - -262.4
     - -0.601
     - 
     - 
     - 
   * - lane
     - own trunk and SRAM branch, final tree (``lane_route.rst``)
     - 28d05dc
     - clock tree
     - +0.042
     - 0
     - +0.048
     - 
     - 
     - 388,225 cells
   * - lane
     - Metal2 adjustment 0.65 (two runs)
     - 28d05dc
     - global route, stopped
     - 
     - 
     - 
     - 410 to 452
     - 
     - 
   * - lane
     - Metal2 adjustment 0.5
     - 28d05dc
     - global route
     - +0.113
     - 0
     - +0.079
     - 0
     - 
     - 395,167 cells
   * - lane
     - detailed route and final
     - 28d05dc
     - GDS
     - +0.340
     - 0
     - +0.057
     - 0
     - 0
     - 395,243 cells
   * - lane
     - first whole sign-off
     - 28d05dc
     - sign-off, FAIL (electrical, gatesim, record)
     - +0.223
     - 0
     - +0.061
     - 
     - 0
     - 395,240 cells
   * - lane
     - ECO and second whole sign-off
     - 28d05dc
     - sign-off, FAIL (gatesim, record)
     - +0.233
     - 0
     - +0.063
     - 
     - 0
     - 396,970 cells
   * - lane
     - bench power-on fix, whole sign-off with ``--record``, then without pending rows
     - 70b31c5
     - SIGNOFF PASS
     - +0.233
     - 0
     - +0.063
     - 
     - 0
     - 396,967 cells
   * - top
     - north strip 320 um, pins on every other track, channel at 70 nets (``cte_top_place.rst``)
     - 141bb58
     - clock tree, global route
     - +0.048 placed, -0.082 after the tree (estimate)
     - 0
     - +0.044 after the tree
     - 0
     - 
     - 
   * - top
     - lane's own abstract, north strip 360 um (``cte_top_place.rst``)
     - 4c99e18
     - clock tree, global route
     - +0.005 placed
     - 0
     - +0.050 after the tree
     - 0
     - 
     - 
   * - top
     - own clock tree, grid without halos, antenna cells (``cte_top_route.rst``)
     - ce5b3ec to f55e862
     - detailed route
     - +0.007 after the tree (estimate)
     - 0
     - +0.050 after the tree
     - 0
     - 0
     - 
   * - top
     - ECO and whole sign-off (``cte_top_route.rst``)
     - fb294ea
     - sign-off, FAIL (antenna, 1 net)
     - +0.155
     - 0
     - +0.029
     - 0
     - 0
     - 627,082
   * - top
     - second ECO on the lane's views written with their wires, whole sign-off
       (``cte_top_route.rst``)
     - 37b2287
     - sign-off, FAIL (slack, 1 endpoint)
     - -0.114
     - -0.114
     - +0.030
     - 0
     - 0
     - 628,370
   * - top
     - rebuilt from synthesis on the lane's views with a 0.3 ns input-edge limit, ECO,
       whole sign-off (``cte_top_route.rst``)
     - 4322c94
     - sign-off, FAIL (drc 1, port skew 0.827 ns), slack open
     - -0.460
     - -0.793
     - +0.026
     - 0
     - 1
     - 656,218
   * - lane
     - rebuilt from synthesis with the outline fixed in its configuration, whole sign-off
       (``lane_route.rst``)
     - e270551
     - sign-off, PASS
     - +0.233
     - 0
     - +0.063
     - 0
     - 0
     - 396,967
   * - top
     - rebuilt from synthesis; ECO on extracted parasitics; whole sign-off
       (``cte_top_route.rst``, Closing the first budget set)
     - afe51e7
     - sign-off, FAIL (routing and DRC: patches dropped by the ECO's extraction; antenna
       5 nets; port skew 0.790 ns)
     - +0.151
     - 0
     - +0.037
     - 0
     - 27,153
     - 659,607
   * - top
     - trial on the first set in a clean copy at d825ede: ECO extraction in its own
       session, climbing leaf groups; ``--only routing,clocks,antenna``
       (``cte_top_route.rst``, Trial of the two fixes)
     - d825ede
     - partial sign-off: routing clean, port skew 0.539 ns, antenna 1 net
     - +0.104 (ECO, extracted)
     - 0
     - +0.050 (ECO)
     - 0
     - not run
     - not read
   * - lane
     - rebuilt from synthesis on the second budget set; ECO with pin buffers and a
       repair on extracted wires; whole sign-off (``lane_route.rst``, Rebuild on the
       second budget set)
     - 5480195
     - sign-off, PASS
     - +0.064
     - 0
     - +0.042
     - 0
     - 0
     - 400,977
   * - top
     - rebuilt from synthesis on the second set's lane; whole sign-off
       (``cte_top_route.rst``, Rebuild on the second budget set)
     - c517296
     - sign-off, FAIL only on port skew (1.021 ns); routing, antenna and DRC failed only
       on stale pending rows
     - +0.151
     - 0
     - +0.055
     - 0
     - 0
     - 657,510
   * - top
     - rebuilt from its clock tree with the gate copies of 530fe28; whole sign-off, then
       ``--only clocks`` with the port-skew rows removed (``cte_top_route.rst``, Rebuild
       on the gate copies)
     - a5f67b3 (figures committed as f0fd13c)
     - sign-off, FAIL only on the two stale port-skew rows; ``--only clocks`` PASS (port
       skew 0.235 ns)
     - +0.112
     - 0
     - +0.004
     - 0
     - 0
     - 652,035
   * - both
     - ``make signoff`` from a clean clone, then ``make handoff`` there
       (``make_signoff.rst``, last section)
     - f0fd13c
     - SIGNOFF PASS lane and top; every own check PASS
     - +0.112
     - 0
     - +0.004
     - 0
     - 0
     - 652,035 (top)
   * - lane
     - rebuild with spare cells, whole sign-off (``lane_route.rst``, Rebuild with spare cells)
     - 8d6e5e0
     - sign-off
     - +0.049
     - 0
     - +0.034
     - 0
     - 0
     - 410,865
   * - top
     - first top with spares (``cte_top_route.rst``)
     - 8d6e5e0
     - sign-off
     - +0.154
     - 0
     - +0.050
     - 0
     - 0
     - FAIL clocks: port skew 0.914 ns
   * - top
     - spare flops on their own branch (``cte_top_route.rst``)
     - a83c9dc
     - sign-off, stopped in DRC
     - +0.032 (ECO extraction)
     - 
     - +0.052 (ECO extraction)
     - 0
     - 
     - FAIL clocks: port skew 0.588 ns
   * - lane
     - sign-off rerun on the rewritten GDS, with record (``lane_route.rst``)
     - 95d294d
     - sign-off
     - +0.049
     - 0
     - +0.034
     - 0
     - 0
     - 410,865
   * - top
     - late gates counted from the strip's median, ties on free sites (``cte_top_route.rst``)
     - f8f98df
     - sign-off
     - +0.384
     - 0
     - +0.051
     - 0
     - 0
     - 664,555
   * - both
     - release runs of 1.1 (``release.rst``, Release 1.1)
     - b90fc70
     - sign-off
     - +0.384 (top)
     - 0
     - +0.034 (lane), +0.051 (top)
     - 0
     - 0
     - SIGNOFF PASS lane (30) and top (31)
   * - both
     - ``make signoff`` from a clean clone at another path, ``nproc`` 8 (``make_signoff.rst``)
     - b90fc70
     - sign-off and own checks
     - +0.384 (top)
     - 0
     - +0.034 (lane), +0.051 (top)
     - 0
     - 0
     - SIGNOFF PASS both; every database equal to the work tree's
