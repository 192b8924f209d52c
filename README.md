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
from; figures from placement or an interim abstract are estimates. Both levels give
**SIGNOFF PASS** in their release runs (`signoff run signoff/NAME.toml --release`,
`runs/release.rst`), on the lane's budgets as set once more from flat timing of the first
set (`runs/rebudget.rst`), and flat timing across both levels passes in all four contexts.
`signoff/pending` is empty. Open outside sign-off: three gates inside the lane over a
ratio of 220 in the stricter antenna deck, metal and active fill (sign-off notes that
density was not checked), and a hold margin of 4 ps at one top input; see Open items below.
`make signoff` from a clean checkout of f0fd13c passes every step on this machine, and a
clean checkout of e8cc41d (the same design files) at another path with seven cores visible
rebuilt every stage database byte for byte. On another machine the top's build parted from
this one's after global placement and failed sign-off's `record` check alone; the cause was
not found (`runs/make_signoff.rst`).

Release 1.1 adds spare cells for metal-only fixes in both levels, antenna values in the
hand-off LEFs, diodes for the lane's SRAM inputs that the stricter antenna deck flagged, and
a hold margin at the top's inputs. Spare cells are built by default (`SPARES=1`); `make
SPARES=0` rebuilds release 1.0's databases with the same scripts (`runs/cte_top_route.rst`).
See Release 1.1 below.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| make signoff from a clean checkout | SIGNOFF PASS both levels, every own check | SIGNOFF PASS lane and top, every own check PASS, exit code 0, 3 h 15 min | f0fd13c clean clone (`runs/make_signoff.rst`) | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, release run: 30 checks passed (die-area goal and record included), second budget set | 5480195 database, `signoff run signoff/cte_lane.toml --release` at f0fd13c (`runs/release.rst`); first whole run 5480195 (`runs/lane_route.rst`) | met |
| core clock, lane, slow corner with OCV | 10 ns, slack >= 0 | setup +0.064 ns, hold +0.042 ns (second set; +0.233 / +0.063 ns on the first) | 5480195, same run | met at the lane |
| lane budgets | set once more from flat timing, one set for four instances | second set: each port group moved once (`runs/rebudget.rst`, design plan section Port budgets) | 5014210 from flat timing at afe51e7 | done |
| core clock, top | 10 ns, slack >= 0 | setup +0.112 ns (func, slow), hold +0.004 ns (fast, at the top's input `bin_data[626]`); every mode and corner met | top database of the gate copies (530fe28), release run at f0fd13c (`runs/release.rst`, `runs/cte_top_route.rst`) | met; hold margin thin |
| flat timing, four contexts | slack >= 0 | func/slow setup +0.112 ns, hold +0.004 ns (fast); shift/slow +1.895 ns, shift/fast +6.571 ns; across the lanes' pins hold at least +0.164 ns; before and after per port and instance in `runs/budget_table.rst` | f0fd13c, final views from sign-off (`runs/flat_timing.rst`, Final views after the gate copies) | met on the second budget set |
| sustained rate | 512 cycles a cube | 512 | 0820c82, bench `+test=workload` through `signoff --only bench` | met |
| column-read latency | at most 7 cycles | 4 | 0820c82, same run | met |
| clock insertion, pin to any flop or SRAM, derated | 5.1 ns | 3.896 ns latest (u_lane1/u_read.capture_data[118]); the top's flops 3.873 ns at most; slow corner, both levels flat | f0fd13c, `make clock-insertion` (`runs/flat_timing.rst`) | met |
| idle standard-cell power | at most 15% of sustained | 3.6% (8.894 of 243.812 mW, typical corner); 3.6% at slow (7.385 of 205.036 mW) by `make power-report` (`runs/power.rst`) | f0fd13c databases, `make idle-power` (`runs/checks.rst`) | met |
| lane outline | at most 2:1, 53% starting utilization | 1701.12 x 1065.96 um die (1,813,326 um2), 1.60:1, 52.5%, now fixed in `flow/cte_lane/config.mk` | 900ecf4 RTL, e270551 flow, `scripts/check_floorplan.tcl`; die-area goal of the limits passed at e270551 | met, frozen |
| top outline | 1.3:1, channels at most 50 um | 3642.72 x 2801.92 um die (10,206,610 um2), 1.300:1, channels 49.92 and 50.00 um, strips 360 um north and 260 um south | 4c99e18, `scripts/check_floorplan.tcl` on the placed top (`runs/cte_top_place.rst`) | met, frozen |
| strip routing | no overflow | 0 on every layer at global route, north strip 360 um; detailed route 0 violations | ce5b3ec to f55e862, top global and detailed route (`runs/cte_top_route.rst`) | met |
| static IR drop | 1.5% a level | lane 0.057% (VDD), 0.040% (VSS); top 0.240% (2.9 mV), worst rail | 5480195 lane sign-off; top release run at f0fd13c | met |
| lane DRC, LVS, antennas | clean | 0, clean, 0 | 5480195, lane sign-off | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, release run: 31 checks passed; the whole run before it passed every check but the two stale port-skew rows, which were removed | top database of the gate copies, `signoff run signoff/cte_top.toml --release` at f0fd13c (`runs/release.rst`) | met |
| top DRC, LVS, antennas | clean | DRC clean (kit deck with its extra rules in the whole run, 2,746 s), LVS clean, antenna 0 nets; density not checked by sign-off and no fill drawn; the stricter antenna deck finds no gate over 220 at a lane's pin edge or in the top's logic, and 3 gates inside the lane (263.9 at most) from the lane's own wiring (`runs/checks.rst`) | top database of the gate copies, sign-off runs at a5f67b3 and f0fd13c | met in sign-off; 3 lane gates and fill open outside it |
| top clocks | port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps | clk port skew 0.235 ns slow, 0.140 ns typical, 0.099 ns fast (0 of 1,304 over); pclk 0.330 ns (limit 0.6); slew 92.9 ps; 1.021 ns before the gate copies (c517296) | 530fe28 flow, top sign-off (`runs/cte_top_route.rst`, Rebuild on the gate copies) | met |
| lane cells | about 15,000 | 19,443 logic cells at 8 CORDIC iterations (no value in 8 to 14 comes nearer) | 311d7cb, `runs/cells_cte_lane.rst` | over the estimate |
| top's own cells | about 15,000 | 15,692 logic cells at first synthesis (area script); 10,400 on the frozen netlist (speed script) | 311d7cb and 900ecf4, `runs/cells_cte_top.rst` | met |
| coverage | 90% lines and branches | lane 100% / 100%, top 100% / 99.4% | acd0262, `signoff --only coverage` | met |
| mutants | 85% all, 70% control | lane 100% / 85%, top 93.3% / 100% | a22019d, `runs/mutants.rst` | met |

### Release 1.1

Figures from the work tree's builds with `SPARES=1` (flow files of the commit that records
them; not yet from a clean checkout).

| item | target | measured | run | status |
|---|---|---|---|---|
| spare cells, lane | about 1 to 2% of logic cells, by region, tied, unloaded, flops on the clock tree | 29 groups, 290 spares (1.49% of 19,443), band 21, north corridor 3, south corridor 5; farthest logic cell 161.9, 218.8 and 163.5 um from a group (limits 200, 250, 200 um); `SPARE-CHECK PASS` | lane ECO database, `scripts/spare_check.tcl` (`runs/lane_route.rst`, Rebuild with spare cells) | met |
| lane sign-off with spares | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +0.049 ns, hold +0.034 ns; cell area 410,865 um2 (+9,888 um2), utilization 83.7% (83.1%) | `signoff run signoff/cte_lane.toml` on that database | met, not yet a release run |
| stricter antenna deck, lane | no gate over 220 | no gate over 200 (release 1.0: 6 polygons over 220, 263.9 at most); 8 diodes at SRAM inputs in the lane's ECO | KLayout, edited kit deck (`runs/checks.rst`) | met on the lane; top GDS not yet run |
| spare cells, top | as for the lane | 20 groups, 200 spares (1.92% of 10,400), north strip 16, south strip 4; farthest logic cell 484.3 and 460.8 um from a group (limit 500 um); `SPARE-CHECK FAIL` on 2 ties 26 to 33 um from their spares (limit 25 um) after the ECO moved 42 ties back | second top with spares (`runs/cte_top_route.rst`) | open |
| top hold margin | no top port or lane register within 20 ps of the limit | worst hold +0.050 ns at fast (`bin_data[66]`), output hold +0.077 ns; release 1.0: +0.004 ns | first top with spares, sign-off run | met on that build |
| top sign-off with spares | SIGNOFF PASS | first build: FAIL on port skew alone (0.914 ns slow, 0.576 ns typical); second build, spare flops on their own branch: port skew 0.588 ns slow (typical passes), and LVS in error because the lane's GDS was rewritten after its sign-off | first and second top with spares (`runs/cte_top_route.rst`) | open |
| release 1.0 rebuilt with the changed scripts | `SPARES=0` gives release 1.0 | lane ECO `9a2f9c21`, top `4_cts` `970df2b6`, ECO DEF `be3d821f`, netlist `81417b13`: equal to release 1.0 | clean clone of e8cc41d with the scripts of 8d6e5e0 (`runs/cte_top_route.rst`) | met |
| hand-off LEF antenna values | ANTENNAGATEAREA on every signal input, ANTENNADIFFAREA on every output | lane 316 of 316 inputs, 221 of 221 outputs; top 1,229 of 1,229 and 697 of 697; `HANDOFF-CHECK PASS: 47 files` | `make handoff` in the clean clone of e8cc41d (`runs/handoff.rst`) | met |
| clean checkout of release 1.1 | `make signoff` at another path and core count, `record` and spare check included | not run | | open |

### Open items

`signoff/pending` is empty. Outside sign-off, these stay open:

- Three gates inside the lane over an antenna ratio of 220 (263.9, 233.1, 224.5) in the
  stricter antenna deck of the sign-off tool's notes, from the lane's own wiring; sign-off's
  antenna check passes them (`runs/checks.rst`).
- No metal or active fill is drawn, and sign-off notes that density was not checked: fill
  and its density check are left to the chip (`runs/release.rst`).
- Hold at the top's inputs `bin_data[626]`, `[615]` and `[620]` into `u_bins` is met by
  +0.004, +0.026 and +0.045 ns at fast: met, with no margin beyond the limit
  (`runs/cte_top_route.rst`).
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
| `make ... SPARES=1` | any flow target with spare cells in both levels and the ECO steps that came with them (release 1.1 in progress); the default `SPARES=0` builds release 1.0 |
| `make spare-check`, `make spare-check-bad-input`, `make spare-images` | every planned spare in both final databases, the check once on a removed and on a moved spare, and pictures with the spare groups marked |
| `make db-sums` | md5 of every stage database of both levels and of the lane's views, in `build/db_sums.txt`, to compare two builds stage by stage |

`build/` holds every result and is never committed; `make` rebuilds it from the committed files.
`make signoff` ran from a clean checkout of f0fd13c, the release's design files (3 h 15 min
at the default 4 threads, exit code 0, `runs/make_signoff.rst`): SIGNOFF PASS for `cte_lane`
(29 checks) and `cte_top` (30 checks; `lock` is not applicable outside the work tree), with
`record` passing at both levels, and four-state reset, scan flush through all 21 chains,
idle power (3.6%), flat timing in all four contexts, the budget table, clock insertion and
the floorplan checks all passing. Its lane views and the top's ECO DEF and netlist are byte
for byte those of the work tree. `make handoff` then built all 47 views from that clean
build (`runs/handoff.rst`). The lane's sign-off runs beside the top's flow in that target.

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
