Fennimore-CTE release 1.0
=========================

Release 1.1, which adds spare cells, follows this one (*Fennimore-CTE release 1.1*);
``make SPARES=0`` at its commit rebuilds the databases described here.

Fennimore-CTE is the range-Doppler corner-turn engine of an in-cabin radar processor, in
IHP SG13G2 at 100 MHz: four copies of the hardened lane ``cte_lane`` inside the top
``cte_top``, with 16 two-port SRAMs. Release 1.0 is the whole implementation repository,
from which both levels are built to GDS with the installed tools. This note describes the
repository whose design, constraint and flow files are those of commit ``f0fd13c`` (the
second budget set, with the top's clock-gate copies of ``530fe28``); later commits change
only records and documents. Every figure below names the commit and the run that made it.

Both levels are signed off: ``signoff run signoff/NAME.toml --release`` gives SIGNOFF PASS
for ``cte_lane`` and ``cte_top`` (run record *Release runs*), with no pending item. Flat
timing across both levels passes in all four contexts. ``make signoff`` from a clean
checkout of ``f0fd13c`` passes every step, and ``make handoff`` built every view from that
clean build (run records *make signoff from a clean checkout* and *Hand-off views*). What stays open outside sign-off
is listed at the end.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - part
     - folder
     - content
   * - RTL
     - ``rtl/``
     - 19 SystemVerilog modules, one a file: the lane (control, write path, read path,
       magnitude with its CORDIC), the top (row fan-out, column and bin stages, magnitude
       adders, noise floor, detector, APB, run control), and the wrappers of the SRAM
       banks, clock gates, synchronizers and reset synchronizers. Frozen at ``900ecf4``.
   * - reference model
     - ``model/``
     - bit-true model of the data path and its self-test
   * - testbench
     - ``tb/``
     - self-checking top-level testbench with its idle and sustained workload runs, and its
       run script
   * - constraints
     - ``constraints/``
     - SDC of both levels for the ``func`` and ``shift`` modes
   * - flow scripts
     - ``flow/``
     - ORFS configurations and hooks of both levels: synthesis, scan insertion and
       stitching, floorplan and pins, power grid, placement, clock tree, routing, ECO, and
       the lane's abstract
   * - sign-off
     - ``signoff/``
     - sign-off configurations of both levels, the specification's limits, and the list of
       pending items
   * - project checks
     - ``scripts/``
     - four-state reset, scan flush, idle power, power report, flat timing, clock insertion,
       budget table, floorplan targets, and the hand-off views
   * - documents
     - ``doc/``
     - the design plan (the specification), the interface specification, the design
       review, the integration notes and this note
   * - run records
     - ``runs/``
     - the table of runs and a record of each run that decided something
   * - test inputs
     - ``tests/cases/``
     - reference vectors of the testbench and the bad inputs of the project's checks

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - what it does
   * - ``make test``
     - the CI checks: lock, design and bench checks of both levels with mutants and
       coverage, the model's self-test, the lane flow through placement, the early
       sign-off checks and the floorplan targets
   * - ``make bench``
     - the testbench on the RTL through sign-off, both levels
   * - ``make lane-eco``, ``make lane-abstract``
     - the lane to GDS with its ECO, and its LEF and timing views for the top
   * - ``make top-place`` to ``make top-eco``
     - the top through placement, clock tree, routing and its ECO
   * - ``make signoff``
     - both levels from a clean checkout to GDS with their ECOs, the sign-off of each, and
       the project's own checks
   * - ``make handoff``
     - the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) and the
       flat timing reports, with a manifest
   * - ``make power-report``
     - power by part from the testbench's idle and sustained runs, at the slow corner,
       written into the integration notes
   * - ``make four-state``, ``make scan-flush``, ``make idle-power``
     - the four-state reset simulation, the scan flush of every chain, and the idle share
       at the typical corner
   * - ``make flat-timing``, ``make clock-insertion``, ``make budget-table``
     - flat timing of both levels in the four contexts, clock insertion, and the lane's
       budget table
   * - ``make check-bad-inputs``, ``make power-report-bad-inputs``
     - each project check once on a bad input, where it must fail

The views that the chip team receives, and how the block is placed, supplied, clocked and
tested, are given in the integration notes (*Fennimore-CTE integration notes*).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 36 24

   * - target
     - limit
     - figure
     - commit, run
   * - lane sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, release run, 30 checks
     - ``f0fd13c``, ``signoff run signoff/cte_lane.toml --release`` (lane database of
       ``5480195``)
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, release run, 31 checks; setup +0.112 ns, hold +0.004 ns, port skew
       0.235 ns (clk, slow), DRC, LVS, routing, antennas and IR met
     - ``f0fd13c``, ``signoff run signoff/cte_top.toml --release``
   * - flat timing, four contexts
     - slack of at least 0
     - pass in all four contexts; ``func`` slow setup +0.112 ns, fast hold +0.004 ns
     - ``f0fd13c``, ``make flat-timing``
   * - clock insertion
     - 5.1 ns
     - 3.896 ns
     - ``f0fd13c``, ``make clock-insertion``
   * - sustained rate
     - 512 cycles a cube
     - 512
     - ``0820c82``, bench ``+test=workload``
   * - column-read latency
     - 7 cycles
     - 4
     - ``0820c82``, bench ``+test=workload``
   * - idle standard-cell power
     - 15% of sustained
     - 3.6% at slow (7.385 of 205.036 mW), 3.6% at typical
     - ``f0fd13c``, ``make power-report`` and ``make idle-power``
   * - static IR drop
     - 1.5% a level
     - top 0.240%, lane 0.057%
     - ``f0fd13c`` top release run, ``5480195`` lane sign-off
   * - outlines
     - top 1.3:1, lane at most 2:1
     - top 3642.72 x 2801.92 um (1.300:1), lane 1701.12 x 1065.96 um (1.60:1)
     - ``4c99e18`` (top) and ``be3211b`` (lane), ``scripts/check_floorplan.tcl``

Open items
----------

No sign-off item is pending. Outside sign-off:

* The stricter antenna deck of the sign-off tool's notes finds three gates inside the lane
  over a ratio of 220 (263.9 at most), from the lane's own wiring; sign-off's antenna
  check passes them. No gate at a lane's pin edge or in the top's logic is over 220.
* Neither level carries metal or active fill, and sign-off notes that density was not
  checked: fill and its density check are left to the chip.
* Hold at three top inputs (``bin_data[626]``, ``[615]``, ``[620]`` into ``u_bins``) is met
  by 4 to 45 ps at the fast corner, with no margin beyond the limit.
* The lane's pin-buffer rule in its ECO (a span of 50 um, a slack of 1.2 ns) was judged on
  one lane build.
