Release runs
============

``signoff run signoff/cte_lane.toml --release -j 4`` and then ``signoff run
signoff/cte_top.toml --release -j 8``, one after the other, in the work tree at ``f0fd13c``
(10:04 to 10:28 UTC on 2026-12-25), on the lane's ECO database of ``5480195`` and the top's
ECO database rebuilt with the gate copies of ``530fe28`` (``runs/cte_top_route.rst``,
Rebuild on the gate copies), with ``signoff/pending`` empty. Both ``report.json`` files say
``"release": true`` and ``"verdict": "PASS"``.

Notes that the tool printed about what a release run leaves out, and what stands for them:

* ``drc``: "the kit's extra rules were not run: this is a release of over 10,000 cells"
  (both levels). The whole runs on the same databases ran them: the top's at 09:06 UTC
  (``runs/cte_top_route.rst``, drc PASS in 2,746 s) and the lane's in ``make signoff``
  from a clean clone of ``a5f67b3`` (drc PASS in 819 s, the same lane database), with no
  such note.
* ``drc``: "density was not checked" (both levels, in every run). The layouts carry filler
  cells but no metal or active fill shapes (no fill datatype in the lane's GDS, read with
  KLayout); fill and its density check are left to the chip.
* ``drc`` and ``lvs``: the top takes the lanes as black boxes, which passed in the lane's
  own run; the lane takes the kit's SRAMs as black boxes.

Lane::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  placement    3 of 3 items passed, 184 s
   PASS  grid         7 of 7 items passed, 365 s
   PASS  crossings    2 of 2 items passed, 413 s
   PASS  lvs          10 of 10 items passed, 466 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  power        3 of 3 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 519 s
   PASS  drc          3 of 3 items passed, 526 s
   PASS  parasitics   3 of 3 items passed, 528 s
   PASS  bench        14 of 14 items passed, 528 s
   PASS  corners      12 of 12 items passed, 528 s
   PASS  electrical   19 of 19 items passed, 528 s
   PASS  slack        42 of 42 items passed, 528 s
   PASS  macros       7 of 7 items passed, 529 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  ir           2 of 2 items passed, 579 s
   PASS  rtl          6 of 6 items passed, 579 s
   PASS  exceptions   3 of 3 items passed, 581 s
   PASS  clocks       10 of 10 items passed, 581 s
   PASS  constrained  19 of 19 items passed, 581 s
   PASS  sdc          20 of 20 items passed, 581 s
   PASS  gatesim      22 of 22 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 669 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  crossings    8 of 8 items passed, 39 s
   PASS  placement    3 of 3 items passed, 181 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  corners      12 of 12 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  macros       7 of 7 items passed, 297 s
   PASS  bench        15 of 15 items passed, 366 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  power        4 of 4 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 473 s
   PASS  constrained  19 of 19 items passed, 473 s
   PASS  exceptions   3 of 3 items passed, 473 s
   PASS  sdc          21 of 21 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 483 s
   PASS  gatesim      22 of 22 items passed, 507 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  lvs          10 of 10 items passed, 632 s
   PASS  drc          3 of 3 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cte_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1
-----------

``signoff run signoff/cte_lane.toml --release -j 3`` (01:52 to 02:04 UTC on 2026-12-26) and
then ``signoff run signoff/cte_top.toml --release -j 7`` (02:04 to 02:16 UTC), one after the
other since the top's ``levels`` and ``lvs`` checks read the lane's report, in the work tree
at ``b90fc70`` (spare cells on by default), with only records and documents edited in the
tree, on cores 8 to 14 beside the clean clone's ``make signoff`` on cores 0 to 7. The
databases are the lane's ECO database with spares (``runs/lane_route.rst``, Rebuild with
spare cells) and the top's of ``f8f98df`` (``runs/cte_top_route.rst``, Late gates counted
from the strip's median), with ``signoff/pending`` empty. Both ``report.json`` files say
``"release": true`` and ``"verdict": "PASS"``; ``record`` compared every figure with
``runs/signoff.csv`` as written by the whole runs before them. The tool's notes on what a
release run leaves out are those of release 1.0 above: the kit's extra DRC rules were not
run at this size (the whole runs on the same databases ran them and passed: the lane's at
23:58 UTC, the top's at 01:08 UTC, 2,473 s), density was not checked, and each level takes
the one below as a black box.

Lane::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  crossings    2 of 2 items passed, 187 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  lvs          10 of 10 items passed, 474 s
   PASS  bench        14 of 14 items passed, 510 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  macros       7 of 7 items passed, 527 s
   PASS  parasitics   3 of 3 items passed, 529 s
   PASS  corners      12 of 12 items passed, 529 s
   PASS  electrical   19 of 19 items passed, 529 s
   PASS  slack        42 of 42 items passed, 529 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  antenna      1 of 1 items passed, 585 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 617 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  clocks       10 of 10 items passed, 639 s
   PASS  exceptions   3 of 3 items passed, 639 s
   PASS  constrained  19 of 19 items passed, 639 s
   PASS  sdc          20 of 20 items passed, 640 s
   PASS  gatesim      22 of 22 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 739 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    8 of 8 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  corners      12 of 12 items passed, 122 s
   PASS  bench        15 of 15 items passed, 170 s
   PASS  macros       7 of 7 items passed, 171 s
   PASS  placement    3 of 3 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 366 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 366 s
   PASS  sdc          21 of 21 items passed, 368 s
   PASS  power        4 of 4 items passed, 448 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  lvs          10 of 10 items passed, 536 s
   PASS  gatesim      22 of 22 items passed, 545 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cte_top: 31 passed; not applicable: frozen, rebuilt, faults
