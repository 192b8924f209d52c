Fennimore-CTE release 1.1
=========================

Release 1.1 of the range-Doppler corner-turn engine (``cte_top`` with four copies of the
hardened lane ``cte_lane``, IHP SG13G2, 100 MHz) adds spare cells for metal-only fixes to
both levels, writes antenna values into the hand-off LEFs, and takes up the thin items of
release 1.0. This note describes the repository whose design, constraint and flow files are
those of commit ``b90fc70``, where spare cells are built by default (``SPARES=1``); later
commits change records and documents, and in ``7fc62d0`` the flat timing script, which now
writes a line into an electrical report that has no violators. Every figure below names the commit and the run
that made it. The RTL is unchanged (frozen at ``900ecf4``), and so are the outlines and the
lane's port budgets (the second set).

Release 1.0 stays rebuildable: ``make SPARES=0`` at this commit rebuilds release 1.0's
databases exactly (run record of the top's route, *First top with spare cells* and
*Late gates counted from the strip's median*), and commit ``f0fd13c`` is the one that
release 1.0 names (*Fennimore-CTE release 1.0*).

Both levels are signed off with spares: ``signoff run signoff/NAME.toml --release`` gives
SIGNOFF PASS for ``cte_lane`` (30 checks) and ``cte_top`` (31 checks) at ``b90fc70`` (run
record *Release runs*, section Release 1.1), with no pending item. Flat timing across both
levels passes in all four contexts. ``make signoff`` from a clean checkout of ``b90fc70`` at another path,
with eight cores visible, passes every step, ``record`` and the spare check included, and
rebuilds every stage database of the work tree byte for byte; ``make handoff`` there passes
its check (47 files) once flat timing writes an empty electrical report as "no violators"
(``7fc62d0``, a check script; run record *make signoff from a clean checkout*, section
Release 1.1 at another path with eight cores visible).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - change
     - what it gives
   * - spare cells
     - 29 groups of ten in the lane (290 spares, 1.49% of its logic cells: band 21, north
       corridor 3, south corridor 5) and 20 in the top (200, 1.92%: north strip 16, south
       strip 4), each an inverter pair, NAND2, NOR2, AOI21, OAI21, 2-input mux, XOR and two
       scan flops, every one with its own tie cell; inputs tied low, outputs open, flops on
       the clock tree and on no scan chain; names start with ``spare_``. Planned in the
       design plan (section Spare cells), listed by region in the integration notes
       (section Spare cells), checked by ``make spare-check`` (run by ``make signoff``),
       which fails on a removed or moved spare (``make spare-check-bad-input``)
   * - hand-off LEF antenna values
     - ``ANTENNAGATEAREA`` on every signal input and ``ANTENNADIFFAREA`` on every output of
       both levels' LEFs, from the layout; the hand-off check fails without them
       (``make handoff-bad-antenna``)
   * - lane SRAM-input diodes
     - the lane's ECO puts a diode beside each SRAM input whose ratio, with the SRAM's own
       metal counted, comes within 5% of 200; the stricter antenna deck of the sign-off
       notes finds no gate over 200 in the lane (release 1.0: three gates over 220, 263.9 at
       most)
   * - top hold margin
     - the top's ECO repairs hold until its extracted slack is 0.04 ns; no register at a
       top port or a lane pin is within 20 ps of the hold limit (release 1.0: +0.004 ns at
       ``bin_data[626]``)
   * - top clock tree
     - spare flops on a branch of their own in each strip; a late gate counts its lateness
       from the strip's median where the strip's entry will be delayed, which keeps the bin
       stage within the port-skew limit with the lane's later registers
   * - spare ties in the top's ECO
     - a tie that placement moved from its spare goes back to a free site within 24 um, or
       takes the place of a nearby tie or logic cell
   * - project checks
     - the floorplan check counts spare flops apart from the chains, and fails on a spare
       flop in a chain (``make check-floorplan-bad-input``); ``make signoff`` ends with the
       md5 sums of every stage's database (``make db-sums``)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 16 38 24

   * - target
     - limit
     - release 1.1 (release 1.0)
     - commit, run
   * - lane sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, release run, 30 checks; setup +0.049 ns, hold +0.034 ns (+0.064,
       +0.042)
     - ``b90fc70``, lane release run
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, release run, 31 checks; setup +0.384 ns (+0.112), hold +0.051 ns
       (+0.004), port skew 0.216 ns at slow (0.235)
     - ``b90fc70``, top release run; whole run before it on the top of ``f8f98df``
   * - hold at top ports and lane pins
     - none within 20 ps of the limit
     - top: worst hold +0.051 ns anywhere, output hold +0.120 ns; lane pins in flat timing
       at least +0.169 ns (+0.004 ns at ``bin_data[626]``)
     - top sign-off and ``make flat-timing``, databases of ``f8f98df``
   * - flat timing, four contexts
     - slack of at least 0
     - pass in all four; func/slow setup +0.384 ns, hold +0.034 ns at fast, inside the
       lanes (+0.112, +0.004)
     - ``make flat-timing``, databases of ``f8f98df``
   * - clock insertion
     - 5.1 ns
     - 4.071 ns (3.896)
     - ``make clock-insertion``, same databases
   * - idle standard-cell power
     - 15% of sustained
     - 5.6% at typical, 5.3% at slow (3.6%, 3.6%)
     - ``make idle-power``, same databases; ``make power-report`` at ``b90fc70``
   * - static IR drop
     - 1.5% a level
     - top 0.224% (0.240%), lane 0.057% (0.057%)
     - whole sign-off runs
   * - spare cells
     - about 1 to 2% of logic cells
     - lane 290 (1.49%), top 200 (1.92%); cell area +9,888 um2 in the lane (410,865
       um2), +12,520 um2 in the top (664,555 um2)
     - ``make spare-check``, sign-off's cell area
   * - stricter antenna deck
     - no gate over 220
     - none over 220 in either GDS; lane none over 200; top 4 polygons over 200 (203.8)
       (release 1.0: 6 over 220, 263.9 in the lane)
     - KLayout on both ECO GDS files (run record *Project checks on the final netlists*)
   * - outlines
     - top 1.3:1, lane at most 2:1
     - unchanged: top 3642.72 x 2801.92 um, lane 1701.12 x 1065.96 um; die-area goals pass
     - release runs

Reproducibility on another machine
----------------------------------

A ``make signoff`` of release 1.0's records commit on another machine rebuilt the lane
exactly but not the top: its sums match this machine's through the top's global placement
and part at its placement, and sign-off failed there on ``record`` alone (excepted endpoints
4,242 against 4,228). On this machine the top's placement stages repeat exactly at other
paths, core counts, loads and environments, and the cause elsewhere was not found (run record
*make signoff from a clean checkout*). ``make signoff`` now ends with ``make db-sums``, so
that a rebuild elsewhere can name the first stage that differs. The README's claim about
clean checkouts is kept to what was shown on this machine.

Open items
----------

No sign-off item is pending. Outside sign-off:

* Neither level carries metal or active fill, and sign-off notes that density was not
  checked: fill and its density check are left to the chip.
* Two gates of the top's logic near its north edge reach antenna ratios of 200.8 and 203.8
  in the stricter deck; its notes let up to 220 stand. Not mended.
* The idle share rose from 3.6% to 5.6% at typical and 5.3% at slow (limit 15%): the 272
  spare flops are clocked in idle, as are the 129 delay cells that the top's tree now puts
  on its branches (18 at release 1.0, where one delay at the north strip's entry served
  several). At slow each lane's idle power rose by 0.683 mW (spare flops its only change)
  and the top's own by 1.035 mW; the top's split between its spare flops and its delay
  cells was not measured, and the tree's delay cells were not reduced.
* Release 1.0's top built on another machine parted from this machine's build; the cause was
  not found, so the claim about clean checkouts covers this machine only.
* The lane's pin-buffer rule (a span of 50 um and a slack of 1.2 ns) was judged on one lane
  build.
