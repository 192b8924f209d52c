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
from; figures from placement or an interim abstract are estimates. The table holds release
1.1, whose design and flow files are those of b90fc70 (spare cells built by default); the
columns name release 1.0's figures where they were the last ones measured. Both levels give
**SIGNOFF PASS** in their release runs of 1.1 (`signoff run signoff/NAME.toml --release`,
`runs/release.rst`), on the lane's second budget set (`runs/rebudget.rst`), and flat timing
across both levels passes in all four contexts. `signoff/pending` is empty. Open outside
sign-off: metal and active fill (sign-off notes that density was not checked), two gates of
the top's logic at antenna ratios of 200.8 and 203.8 in the stricter deck (up to 220 may
stand), and the idle share, which rose from 3.6% to 5.6% with the spare flops; see Open items
below. `make signoff` from a clean checkout of b90fc70 at another path, with eight cores visible, passes every step on this machine, `record` and the spare check included, and rebuilds every stage database of the work tree byte for byte; `make handoff` there passes after one fix to the flat timing report (7fc62d0). On another machine release 1.0's top parted from this machine's build after
global placement and failed sign-off's `record` check alone; the cause was not found
(`runs/make_signoff.rst`).

Release 1.1 adds spare cells for metal-only fixes in both levels, antenna values in the
hand-off LEFs, diodes for the lane's SRAM inputs that the stricter antenna deck flagged, and
a hold margin at the top's inputs. Spare cells are built by default (`SPARES=1`); `make
SPARES=0` rebuilds release 1.0's databases with the same scripts (`runs/cte_top_route.rst`).
See Release 1.1 below.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| make signoff from a clean checkout | SIGNOFF PASS both levels, every own check | SIGNOFF PASS lane and top with `record`, every own check PASS with the spare check, exit code 0, 2 h 43 min at `nproc` 8; every stage database equal to the work tree's (release 1.0: f0fd13c, 3 h 15 min) | b90fc70 clean clone at another path (`runs/make_signoff.rst`, Release 1.1 at another path with eight cores visible) | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, release run: 30 checks passed (die-area goal and record included), second budget set, with spares | lane ECO database with spares, `signoff run signoff/cte_lane.toml --release` at b90fc70 (`runs/release.rst`, Release 1.1); whole run with `--record` before it (`runs/lane_route.rst`) | met |
| core clock, lane, slow corner with OCV | 10 ns, slack >= 0 | setup +0.049 ns, hold +0.034 ns (release 1.0: +0.064 / +0.042 ns) | same runs | met at the lane |
| lane budgets | set once more from flat timing, one set for four instances | second set: each port group moved once (`runs/rebudget.rst`, design plan section Port budgets) | 5014210 from flat timing at afe51e7 | done |
| core clock, top | 10 ns, slack >= 0 | setup +0.384 ns (func, slow), hold +0.051 ns (fast, inside `u_noise_floor`), output hold +0.120 ns; no top port register within 20 ps of the hold limit (release 1.0: +0.112 / +0.004 ns at `bin_data[626]`) | top of f8f98df, whole run with `--record` and release run at b90fc70 (`runs/cte_top_route.rst`, Late gates counted from the strip's median; `runs/release.rst`) | met |
| flat timing, four contexts | slack >= 0 | func/slow setup +0.384 ns, hold +0.034 ns (fast, each lane's own scan path); shift/slow +1.404 ns, shift/fast +6.394 ns; across the lanes' pins hold at least +0.169 ns; before and after per port and instance in `runs/budget_table.rst` | f8f98df databases, final views from sign-off, `make flat-timing` (`runs/checks.rst`, Checks on the build with spares) | met on the second budget set |
| sustained rate | 512 cycles a cube | 512 | 0820c82, bench `+test=workload` through `signoff --only bench` | met |
| column-read latency | at most 7 cycles | 4 | 0820c82, same run | met |
| clock insertion, pin to any flop or SRAM, derated | 5.1 ns | 4.071 ns latest (`u_lane1/u_magnitude.g_word[1].u_cordic.sample_i[17]`); the top's flops 4.005 ns at most; slow corner, both levels flat (release 1.0: 3.896 ns) | f8f98df databases, `make clock-insertion` (`runs/checks.rst`) | met |
| idle standard-cell power | at most 15% of sustained | 5.6% (13.847 of 249.220 mW, typical corner; release 1.0 3.6%): the 272 spare flops and the top's 129 clock delay cells are clocked in idle; 5.3% at slow (11.155 of 209.188 mW) by `make power-report` (`runs/power.rst`) | f8f98df databases, `make idle-power` (`runs/checks.rst`) | met |
| lane outline | at most 2:1, 53% starting utilization | 1701.12 x 1065.96 um die (1,813,326 um2), 1.60:1, 52.5%, now fixed in `flow/cte_lane/config.mk` | 900ecf4 RTL, e270551 flow, `scripts/check_floorplan.tcl`; die-area goal of the limits passed at e270551 | met, frozen |
| top outline | 1.3:1, channels at most 50 um | 3642.72 x 2801.92 um die (10,206,610 um2), 1.300:1, channels 49.92 and 50.00 um, strips 360 um north and 260 um south | 4c99e18, `scripts/check_floorplan.tcl` on the placed top (`runs/cte_top_place.rst`) | met, frozen |
| strip routing | no overflow | 0 on every layer at global route, north strip 360 um; detailed route 0 violations | ce5b3ec to f55e862, top global and detailed route (`runs/cte_top_route.rst`) | met |
| static IR drop | 1.5% a level | lane 0.057% (VDD); top 0.224% (VSS, 2.7 mV), worst rail | lane and top sign-off runs with spares | met |
| lane DRC, LVS, antennas | clean | 0, clean, 0; stricter antenna deck: no gate over 200 (release 1.0: 263.9) | lane sign-off with spares (`runs/checks.rst`) | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, release run: 31 checks passed; the whole run with `--record` before it passed 30 | top of f8f98df, `signoff run signoff/cte_top.toml --release` at b90fc70 (`runs/release.rst`, Release 1.1) | met |
| top DRC, LVS, antennas | clean | DRC clean (kit deck with its extra rules in the whole run, 2,473 s), LVS clean, antenna 0 nets; density not checked by sign-off and no fill drawn; the stricter antenna deck finds no gate over 220 on the top's GDS, 4 polygons over 200 (two gates of the top's logic, 203.8 at most; release 1.0: 6 over 220, all the lane's) (`runs/checks.rst`) | top of f8f98df, whole sign-off run | met in sign-off; fill open outside it |
| top clocks | port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps | clk port skew 0.216 ns slow, 0.133 ns typical, 0.104 ns fast (0 of 1,304 over); pclk 0.352 ns (limit 0.6); slew 86.0 ps; the first tops with spares 0.914 and 0.588 ns | top of f8f98df, top sign-off (`runs/cte_top_route.rst`) | met |
| lane cells | about 15,000 | 19,443 logic cells at 8 CORDIC iterations (no value in 8 to 14 comes nearer) | 311d7cb, `runs/cells_cte_lane.rst` | over the estimate |
| top's own cells | about 15,000 | 15,692 logic cells at first synthesis (area script); 10,400 on the frozen netlist (speed script) | 311d7cb and 900ecf4, `runs/cells_cte_top.rst` | met |
| coverage | 90% lines and branches | lane 100% / 100%, top 100% / 99.4% | acd0262, `signoff --only coverage` | met |
| mutants | 85% all, 70% control | lane 100% / 85%, top 93.3% / 100% | a22019d, `runs/mutants.rst` | met |

### Release 1.1

Figures from the builds with spares (`SPARES=1`, the default since b90fc70); the release note
1.1 in `doc/` gathers them.

| item | target | measured | run | status |
|---|---|---|---|---|
| spare cells, lane | about 1 to 2% of logic cells, by region, tied, unloaded, flops on the clock tree | 29 groups, 290 spares (1.49% of 19,443), band 21, north corridor 3, south corridor 5; farthest logic cell 161.9, 218.8 and 163.5 um from a group (limits 200, 250, 200 um); cell area +9,888 um2 (410,865 um2), utilization 83.7% (83.1%); `SPARE-CHECK PASS` | lane ECO database, `make spare-check` (`runs/lane_route.rst`, Rebuild with spare cells) | met |
| spare cells, top | as for the lane | 20 groups, 200 spares (1.92% of 10,400), north strip 16, south strip 4; farthest logic cell 484.3 and 460.8 um from a group (limit 500 um); cell area 664,555 um2 (+12,520 um2, the spares and their ties about 5,880 um2), utilization 78.4% (78.2%), placed cells 29,019 (28,222); `SPARE-CHECK PASS` | top of f8f98df, `make spare-check` (`runs/cte_top_route.rst`) | met |
| lane sign-off with spares | SIGNOFF PASS | release run: SIGNOFF PASS, 30 checks; setup +0.049 ns, hold +0.034 ns | `signoff run signoff/cte_lane.toml --release` at b90fc70 (`runs/release.rst`) | met |
| top sign-off with spares | SIGNOFF PASS | release run: SIGNOFF PASS, 31 checks; port skew 0.216 ns slow (first tops with spares: 0.914 and 0.588 ns) | `signoff run signoff/cte_top.toml --release` at b90fc70 (`runs/release.rst`) | met |
| stricter antenna deck | no gate over 220 | lane: none over 200 (release 1.0: 6 polygons over 220, 263.9 at most); top's GDS: none over 220, 4 over 200 (203.8 at most, top logic) | KLayout, edited kit deck (`runs/checks.rst`) | met |
| top hold margin | no top port or lane register within 20 ps of the limit | top sign-off worst hold +0.051 ns, output hold +0.120 ns; flat timing: lane pins at least +0.169 ns (release 1.0: +0.004 ns at `bin_data[626]`) | top of f8f98df, sign-off and `make flat-timing` | met |
| release 1.0 rebuilt with the changed scripts | `SPARES=0` gives release 1.0 | lane ECO `9a2f9c21`, top `4_cts` `970df2b6` (again with the tree step of f8f98df), ECO DEF `be3d821f`, netlist `81417b13`: equal to release 1.0 | clean clone of e8cc41d (`runs/cte_top_route.rst`) | met |
| hand-off LEF antenna values | ANTENNAGATEAREA on every signal input, ANTENNADIFFAREA on every output | lane 316 of 316 inputs, 221 of 221 outputs; top 1,229 of 1,229 inputs and every output; `HANDOFF-CHECK PASS: 47 files` | `make handoff` in the clean clone of b90fc70 at 7fc62d0 (`runs/make_signoff.rst`) | met |
| clean checkout of release 1.1 | `make signoff` at another path and core count, `record` and spare check included | exit code 0 in 2 h 43 min under `taskset -c 0-7` (`nproc` 8) and `env -i`: SIGNOFF PASS at both levels with `record`, every own check and the spare check PASS; top ECO database `94444d7a`, DEF `91202c80`, netlist `6c06633f`, equal to the work tree's; `make handoff` there: `HANDOFF-CHECK PASS: 47 files` once flat timing wrote its empty electrical reports as "no violators" (7fc62d0) | clean clone of b90fc70, fast-forwarded to 7fc62d0 for the hand-off (`runs/make_signoff.rst`) | met |

### Open items

`signoff/pending` is empty. Outside sign-off, these stay open:

- No metal or active fill is drawn, and sign-off notes that density was not checked: fill
  and its density check are left to the chip (`runs/release.rst`).
- Two gates of the top's logic near its north edge reach antenna ratios of 200.8 and 203.8 in
  the stricter deck, under the 220 that may stand; not mended (`runs/checks.rst`).
- The idle share rose from 3.6% to 5.6% at typical and 5.3% at slow (limit 15%): the spare
  flops and the top's clock delay cells are clocked in idle. At slow each lane's idle power
  rose by 0.683 mW and the top's own by 1.035 mW (`runs/power.rst`); the top's share between
  its spare flops and its delay cells was not measured.
- The top's clock tree now gives early branches 129 delay cells of their own (18 at release
  1.0), where a delay at the north strip's entry would serve several; not optimized.
- The top's build on another machine parted from this one's at release 1.0, cause not found
  (`runs/make_signoff.rst`).
- The lane's pin-buffer rule (a span of 50 um and a slack of 1.2 ns) was judged on one lane
  build.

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
| `make signoff` | both levels to GDS with their ECOs, the whole sign-off of each, and the project's own checks (four-state reset, scan flush, idle power, flat timing, budget table, clock insertion, floorplan, and with `SPARES=1` the spare check), ending with `make db-sums` |
| `make ... SPARES=0` | any flow target without spare cells, which rebuilds release 1.0's databases; the default `SPARES=1` builds release 1.1 |
| `make spare-check`, `make spare-check-bad-input`, `make spare-images` | every planned spare in both final databases, the check once on a removed and on a moved spare, and pictures with the spare groups marked |
| `make check-floorplan`, `make check-floorplan-bad-input` | the floorplan and scan targets of both placed levels, and the scan item once on a spare flop stitched into a chain |
| `make db-sums` | md5 of every stage database of both levels and of the lane's views, in `build/db_sums.txt`, to compare two builds stage by stage |

`build/` holds every result and is never committed; `make` rebuilds it from the committed files.
`make signoff` ran from a clean checkout of b90fc70, release 1.1's design files, at another
path with eight cores visible (2 h 43 min, exit code 0, `runs/make_signoff.rst`): SIGNOFF PASS
for `cte_lane` (29 checks) and `cte_top` (30 checks; `lock` is not applicable outside the
work tree), with `record` passing at both levels, and four-state reset, scan flush through
all 21 chains, idle power (5.6%), flat timing in all four contexts, the budget table, clock
insertion, the floorplan checks and the spare check all passing. Every stage database
equals the work tree's. `make handoff` then built all 47 views in that clone, after the
flat timing report fix of 7fc62d0. Release 1.0's clean run (f0fd13c, 3 h 15 min) is
recorded in the same file. The lane's sign-off runs beside the top's flow in that target.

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
