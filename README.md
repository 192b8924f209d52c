# Fennimore-CTE

Fennimore-CTE is the range-Doppler corner-turn engine of an in-cabin radar processor, in IHP
SG13G2 at 100 MHz. Four receive channels each get a lane, one hardened partition (`cte_lane`)
placed four times. A lane writes range rows into four skewed 1024x32 two-port SRAMs, reads them
back as chirp columns for the Doppler FFT, and takes the magnitude of the Doppler bins that come
back with a pipelined CORDIC. The top (`cte_top`) fans rows out to the lanes, forwards columns
east, sums the four lanes' magnitudes per cell, keeps a recursively averaged noise floor per range
bin and streams the magnitude map to the detector. Control is a 32-bit APB register file on its
own clock.

![routed lane](runs/cte_lane_routed.png)

The routed lane (1701 x 1066 um): four SRAMs in the corners facing a central band of standard
cells, and the corridor that joins the band to the pins on the north edge. The top places four of
these in a 2 x 2 array with 50 um channels and strips of top logic north and south
(`runs/cte_top_placed.png`; routed with its ECO in `runs/cte_top_routed.png`).

## Targets and results

Every figure names the commit whose files made it and the run or record it comes
from; figures from placement or an interim abstract are estimates. The design is
**not signed off**. The lane's whole sign-off run on its ECO database gives SIGNOFF
PASS. The top, rebuilt at afe51e7 with an ECO timed on extracted parasitics, meets setup
and hold at every corner, and flat timing across both levels passes in all four contexts.
Its whole sign-off run still fails: routing and DRC on min-area errors that the ECO made
itself (its extraction dropped the router's patches; fixed in the flow since, not yet
rerun), antennas at five lane inputs, and port skew (0.790 ns). Each miss stands under a
row of `signoff/pending` (figures in `runs/signoff.csv`). The budgets have not been set
again.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (die-area goal included) | e270551, lane rebuilt from synthesis, `signoff run signoff/cte_lane.toml -j 4` (`runs/lane_route.rst`) | met at the lane |
| core clock, lane, slow corner with OCV | 10 ns, slack >= 0 | setup +0.233 ns, hold +0.063 ns (fast) | 28d05dc, lane sign-off after ECO (`runs/lane_route.rst`) | met at the lane |
| core clock, top | 10 ns, slack >= 0 | setup +0.151 ns (func, slow), hold +0.037 ns (fast); every mode and corner met. Before: -0.460 ns at 4322c94 | afe51e7, top sign-off after the rebuild (`runs/cte_top_route.rst`, Closing the first budget set) | met |
| flat timing, four contexts | slack >= 0 | func/slow setup +0.035 ns (rfft_valid into u_lane3), hold +0.037 ns (fast); shift/slow and shift/fast met; the top's budget reference now taken over the top's own registers | afe51e7 top, e270551 lane, final views from sign-off (`runs/flat_timing.rst`, `runs/budget_table.rst`) | met on the first budget set; budgets not set again |
| sustained rate | 512 cycles a cube | 512 | 0820c82, bench `+test=workload` through `signoff --only bench` | met |
| column-read latency | at most 7 cycles | 4 | 0820c82, same run | met |
| clock insertion, pin to any flop or SRAM, derated | 5.1 ns | 4.741 ns latest (the top's u_bins.lane_bin_data[130]), slow corner, both levels flat | afe51e7 top, e270551 lane, `make clock-insertion` (`runs/flat_timing.rst`) | met |
| idle standard-cell power | at most 15% of sustained | 3.5% (8.388 of 240.676 mW, typical corner); 3.4% at slow by `make power-report` on the 4322c94 databases (`runs/power.rst`) | afe51e7 top, e270551 lane, `make idle-power` (`runs/checks.rst`) | met |
| lane outline | at most 2:1, 53% starting utilization | 1701.12 x 1065.96 um die (1,813,326 um2), 1.60:1, 52.5%, now fixed in `flow/cte_lane/config.mk` | 900ecf4 RTL, e270551 flow, `scripts/check_floorplan.tcl`; die-area goal of the limits passed at e270551 | met, frozen |
| top outline | 1.3:1, channels at most 50 um | 3642.72 x 2801.92 um die (10,206,610 um2), 1.300:1, channels 49.92 and 50.00 um, strips 360 um north and 260 um south | 4c99e18, `scripts/check_floorplan.tcl` on the placed top (`runs/cte_top_place.rst`) | met, frozen |
| strip routing | no overflow | 0 on every layer at global route, north strip 360 um; detailed route 0 violations | ce5b3ec to f55e862, top global and detailed route (`runs/cte_top_route.rst`) | met |
| static IR drop | 1.5% a level | lane 0.062% (VDD), 0.045% (VSS); top 0.239% (2.87 mV), worst rail | e270551 lane sign-off; afe51e7 top sign-off | met |
| lane DRC, LVS, antennas | clean | 0, clean, 0 | 28d05dc, lane sign-off | met |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed; routing, drc and antenna failed, clocks open (port skew); slack failed only on its stale pending row | afe51e7, `signoff run signoff/cte_top.toml -j 6 --record` (`runs/cte_top_route.rst`) | open: routing, DRC, antenna, port skew |
| top DRC, LVS, antennas | clean | DRC: min-area M2.d 19,378, M3.d 4,942, M4.d 2,829, M3.a 4, all from the router's patches dropped by the ECO's extraction (no M2.b left); LVS clean; antenna 5 nets at lane inputs | afe51e7, top sign-off | open |
| top clocks | port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps | 0.790 ns slow, 0.556 ns typical (21 and 10 of 1,305 registers over, u_bins.lane_bin_data on 1 mm leaf wires); a further step in the tree script, committed after, is not yet signed off | afe51e7, top sign-off | open: port skew |
| lane cells | about 15,000 | 19,443 logic cells at 8 CORDIC iterations (no value in 8 to 14 comes nearer) | 311d7cb, `runs/cells_cte_lane.rst` | over the estimate |
| top's own cells | about 15,000 | 15,692 logic cells at first synthesis (area script); 10,400 on the frozen netlist (speed script) | 311d7cb and 900ecf4, `runs/cells_cte_top.rst` | met |
| coverage | 90% lines and branches | lane 100% / 100%, top 100% / 99.4% | acd0262, `signoff --only coverage` | met |
| mutants | 85% all, 70% control | lane 100% / 85%, top 93.3% / 100% | a22019d, `runs/mutants.rst` | met |

Open items with their figures stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 900ecf4. The outlines of both levels are derived from its
synthesized area in `doc/plan.rst` (sections Sizes, Lane floorplan and Top floorplan) and
are fixed with it. After the freeze, an RTL change needs a reason from a report, a review or
a failing test, and its commit names that reason.

| level | die | die area | derived from |
|---|---|---|---|
| `cte_lane` | 1701.12 x 1065.96 um | 1,813,326 um2 | 343,219 um2 of cells after scan replacement at 53% of the placeable area, a corridor of 0.54 um a pin, the core rounded up to whole rows (52.5%) |
| `cte_top` | 3642.72 x 2801.92 um | 10,206,610 um2 | two lane rows, a 50 um channel, a 360 um north strip and a 260 um south strip, the width at 1.3:1 |

The north strip is wider than its bus cut needs (260 um), because its own logic and clock
tree overflowed Metal3 at 260 and 320 um (`runs/cte_top_place.rst`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with its built-in slang frontend), Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Running

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: lock, design and bench checks of both levels with mutants and coverage, the model's self-test, the lane flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan and scan target check |
| `make bench` | the bench on the RTL through `signoff`, both levels |
| `make lane-place`, `make top-place` | each level through detailed placement, under `build/` |
| `make top-cts`, `make top-grt`, `make top-final` | the top through its own clock tree, global route, and detailed route to GDS |
| `make top-eco` | the top's ECO on its routed database, under `build/cte_top/eco` (the database that sign-off reads) |
| `make lane-eco`, `make lane-abstract` | the lane to GDS with its ECO, and its LEF and Liberty for the top |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC by mode of both levels from their ECO databases, the flat timing reports and a checked manifest, under `build/handoff` (`runs/handoff.rst`) |
| `make power-report` | idle and sustained power by part at the slow corner, written into `doc/integration.rst` (`runs/power.rst`) |
| `make formal` | equivalence proofs of the surviving mutants (`runs/mutants.rst`) |
| `make signoff` | both levels to GDS with their ECOs, the whole sign-off of each, and the project's own checks (four-state reset, scan flush, idle power, flat timing, budget table, clock insertion, floorplan) |

`build/` holds every result and is never committed; `make` rebuilds it from the committed files.
`make signoff` ran once from a clean checkout of 4322c94 (2 h 51 min, `runs/make_signoff.rst`):
the lane signs off, the top fails drc, clocks and record with slack open, and flat timing
fails; every other own check passes. The top's routed database it built is the same as the
work tree's, whose sign-off is recorded in `runs/cte_top_route.rst`. The lane's sign-off
runs beside the top's flow in that target. It has not been run since; the levels of
afe51e7 and e270551 were built and signed off in the work tree.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-true reference model and its self-test |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts and make rules for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table and integration notes |
| `runs/` | the run table, run records and report excerpts |
| `tests/cases/` | test inputs that the project writes |
