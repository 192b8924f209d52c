Hand-off views
==============

The hand-off folder ``build/handoff`` holds the views of both levels, each made from its
level's final database (the ECO's ``6_final.odb``), the four flat timing reports and a
manifest. ``make handoff`` first copies each database together with the files made from it
(for the lane its layout, netlist and the abstract the top reads) into a work folder, so
that every view of a level comes from one database even while a flow rewrites
``build/cte_top``. A missing, empty or freshly written source is waited for, up to
``HANDOFF_WAIT`` seconds (3600 by default), before the target fails. Each extraction then
runs in its own OpenROAD session for one corner, with two threads and at most two sessions
at once.

The run
-------

We ran the target once on the databases of the work tree at commit ``8370673``, which had
uncommitted changes of other work (``flow/cte_lane/config.mk``,
``flow/cte_lane/floorplan.tcl``, ``scripts/idle_power.sh``) and the hand-off files
themselves, so the manifest records the commit as ``8370673-dirty``.

.. code-block:: sh

   make handoff HANDOFF_REBUILD=0 HANDOFF_WORK=/var/cache/fennimore-cte/h2/work

It ran from 21:17:24 to 21:18:37 UTC on 2026-12-24 (1 min 12 s) and ended with
``HANDOFF-CHECK PASS: 47 files, 294899432 bytes``. The summary was regenerated once more
after a change to its header line, so the manifest now lists 294,899,417 bytes. A second
call found both snapshots unchanged, rebuilt nothing and passed the check again.

``HANDOFF_REBUILD=0`` takes the databases as they stand. With the default, make would
first rebuild both levels from synthesis, because the RTL files are newer than the
synthesized databases (``make -n handoff-views`` lists every stage of both flows). That
path was not run.

.. list-table::
   :header-rows: 1

   * - database
     - md5
   * - ``build/cte_lane/eco/6_final.odb``
     - ``cfcdb823334ef01afa7637d80f021f0e``
   * - ``build/cte_top/eco/6_final.odb``
     - ``67a9701a8a2355e96cef0d220a33de0a``

Contents
--------

.. list-table::
   :header-rows: 1

   * - view
     - ``cte_lane``
     - ``cte_top``
     - made by
   * - GDS
     - 27,490,528 bytes
     - 74,775,594 bytes
     - copy of the ECO's ``6_final.gds`` (the top's has the lane merged)
   * - LEF
     - 90,026 bytes
     - 310,332 bytes
     - lane: ``make lane-abstract``; top: ``write_abstract_lef``
   * - Liberty, slow, typ and fast
     - 3 files, 1,240,311 bytes
     - 3 files, 4,166,009 bytes
     - lane: ``make lane-abstract``; top: ``write_timing_model`` with the functional SDC
   * - netlist
     - 3,074,419 bytes
     - 3,817,833 bytes
     - copy of the ECO's ``6_final.v``
   * - SPEF, slow, typ and fast
     - 3 files, 67,844,088 bytes
     - 3 files, 108,350,234 bytes
     - ``extract_parasitics`` as for the lane's views
   * - SDC, func and shift
     - 2 files, 480,188 bytes
     - 2 files, 1,718,176 bytes
     - ``write_sdc`` after the mode's constraint file
   * - flat timing
     - 
     - 
     - 24 reports of ``make flat-timing`` (1,534,411 bytes) and their summary

The lane's abstract folder already held the typical view, so no view was made for it here.
The lane's extracted SPEFs are the same as those in ``build/cte_lane/abstract`` apart from
the ``*DATE`` line, which shows that the abstract was written from this database. The top's
typical SPEF is likewise the same as the flow's own ``6_final.spef``.

The first lines of ``MANIFEST.csv`` are:

.. code-block:: text

   file,bytes,md5,level,view,corner_or_mode,made_by,stage,database,database_md5,commit
   cte_lane/cte_lane.gds,27490528,e69fcce911691ececebf9b35bd2122ba,cte_lane,GDS,,copy of build/cte_lane/eco/6_final.gds,6_final (eco),build/cte_lane/eco/6_final.odb,cfcdb823334ef01afa7637d80f021f0e,8370673-dirty
   cte_lane/cte_lane.lef,90026,ecea023e5458c57f5bffcde2c074ea56,cte_lane,LEF,,copy of build/cte_lane/abstract/cte_lane.lef (make lane-abstract),6_final (eco),build/cte_lane/eco/6_final.odb,cfcdb823334ef01afa7637d80f021f0e,8370673-dirty

The flat timing reports were not run again. They are the reports of 18:55 to 19:00 UTC,
described in the flat timing record (Flat timing across both levels, section Final views,
on the final views of ``4322c94``), and their summary is the Flat timing summary. The
manifest notes that the sign-off layouts they were timed on are byte for byte the hand-off
databases and older than the reports.

The top's timing view
---------------------

The top's Liberty is written like the lane's. The SDC's driving cells are left out because
the model would count the clock port's driver into every arc, and the source latency is set
to zero. Across its 691 outputs, the fast view's clock-to-output is at most 0.45 of the slow
one (``scan_out[16]``, 2.403 against 5.355 ns) and the typical one at most 0.65. That
comparison was made by hand for this record and is no part of the target. The SDC files
keep the constraint files' reference pins (``-reference_pin``), picked on the final
database with its slow-corner SPEF. They are therefore tied to this layout.

Read back
---------

The functional SDC of each level was read back once, by hand and outside the target, into a
fresh session with the final database and the hand-off's slow SPEF. The top's worst setup
path is the spare clock gate ``u_column.u_gate_spare.u_cell_south_west`` at -0.46 ns, as in
the top's sign-off on this database (-0.460 ns), and the lane's is ``u_read.credit_count[2]``
at +0.23 ns.

Manifest check
--------------

``make handoff`` ends with ``scripts/handoff.py check``. The check fails when a listed file
is missing or empty, when its size or md5 differs from the manifest, or when a view of the
hand-off is not listed. ``make handoff-bad-input`` runs it on ``tests/cases/handoff_bad``,
a manifest whose GDS is gone, whose slow Liberty is empty and which leaves out the netlist.
The target passes only when the check fails on exactly those three problems:

.. code-block:: text

   handoff-check: cte_lane/cte_lane.gds: missing
   handoff-check: cte_lane/cte_lane_slow.lib: empty
   handoff-check: cte_lane/cte_lane.v: not listed
   HANDOFF-CHECK FAIL: 3 problems in tests/cases/handoff_bad/MANIFEST.csv

The check also failed on a copy of this hand-off in which the top's GDS was deleted, the
lane's typical SPEF emptied and a line added to the top's functional SDC. It reported each
of the three problems, including ``859076 bytes, listed 859067`` for the SDC.

Not done
--------

- The default path, which rebuilds both levels before the hand-off, was not run.
- The shift SDC files, the typical and fast views and the top's Liberty were not timed
  again, and the top's Liberty was not compared with flat timing.
- The flat timing reports are older than this commit. Flat timing itself still fails in
  three contexts (Flat timing summary, section Contexts).
- At that time the design was not signed off, so these were views of the best routed databases.

Second budget set
-----------------

``make handoff HANDOFF_REBUILD=0 HANDOFF_WORK=/var/cache/fennimore-cte/h3work`` ran again on
the ECO databases of the lane and the top rebuilt on the second budget set (work tree at
``c517296`` with this session's records not yet committed, so the manifest records
``c517296-dirty``; the flow and constraint files were those of the commit). It took
1 min 1 s and ended with ``HANDOFF-CHECK PASS: 47 files, 300201718 bytes, as listed in
build/handoff/MANIFEST.csv``. Databases: ``build/cte_lane/eco/6_final.odb`` md5
``9a2f9c215f8662d4baa881cf38d46a75``, ``build/cte_top/eco/6_final.odb`` md5
``2fbfaa8c2c1efc9fb612e745fc8eecc4``. The lane's SDCs in the folder are the second set.
Manifest excerpt (file, bytes, md5, stage, database md5, commit)::

   cte_lane/cte_lane_func.sdc, 240470 bytes, md5 d885e21e72f77ed53ed0e5575e0c82bd, 6_final (eco), database md5 9a2f9c215f8662d4baa881cf38d46a75, c517296-dirty
   cte_lane/cte_lane_slow.lib, 413441 bytes, md5 f279ba0368a4c6c845086a4da1729600, 6_final (eco), database md5 9a2f9c215f8662d4baa881cf38d46a75, c517296-dirty
   cte_top/cte_top.gds, 75692030 bytes, md5 73b79909d1c9fc03eff7570d78c71c7d, 6_final (eco), database md5 2fbfaa8c2c1efc9fb612e745fc8eecc4, c517296-dirty
   cte_top/cte_top_slow.lib, 1388667 bytes, md5 e0e454d6843aaa9ee75c68e5b9f19c6f, 6_final (eco), database md5 2fbfaa8c2c1efc9fb612e745fc8eecc4, c517296-dirty
   flat_timing/summary.rst, 7994 bytes, md5 68ad2a9d640fd6d9c9479a07bb42a390, final views from signoff, database md5 9a2f9c215f8662d4baa881cf38d46a75 2fbfaa8c2c1efc9fb612e745fc8eecc4, c517296-dirty

Release: from the clean build of make signoff
---------------------------------------------

``make handoff`` ran in the fresh clone of ``f0fd13c`` right after its ``make signoff``
(``runs/make_signoff.rst``, last section), so every view comes from a clean build of the
release's design files: 1 min 5 s, ``HANDOFF-CHECK PASS: 47 files, 299343001 bytes, as
listed in build/handoff/MANIFEST.csv``. Databases: ``build/cte_lane/eco/6_final.odb`` md5
``9a2f9c215f8662d4baa881cf38d46a75`` (the same lane as before), ``build/cte_top/eco/6_final.odb``
md5 ``8c344f0586c7e504768f6fda837143cd``. The manifest records ``f0fd13c-dirty``: the
budget-table step of ``make signoff`` had rewritten ``runs/budget_table.*`` in the clone
(the table committed at ``f0fd13c`` was the earlier database's; the rewritten CSV equals the
one committed after it). Manifest excerpt (file, bytes, md5, ..., database md5, commit)::

   cte_lane/cte_lane_func.sdc, 240470 bytes, md5 d885e21e72f77ed53ed0e5575e0c82bd, 6_final (eco), database md5 9a2f9c215f8662d4baa881cf38d46a75, f0fd13c-dirty
   cte_lane/cte_lane_slow.lib, 413441 bytes, md5 f279ba0368a4c6c845086a4da1729600, 6_final (eco), database md5 9a2f9c215f8662d4baa881cf38d46a75, f0fd13c-dirty
   cte_top/cte_top.gds, 75505864 bytes, md5 80b6d6a3c3a5330ef6e32712b5af13e8, 6_final (eco), database md5 8c344f0586c7e504768f6fda837143cd, f0fd13c-dirty
   cte_top/cte_top_slow.lib, 1388670 bytes, md5 a29238749a5cab3c11282e4d82572f15, 6_final (eco), database md5 8c344f0586c7e504768f6fda837143cd, f0fd13c-dirty
   flat_timing/summary.rst, 7896 bytes, md5 b5251ae2af2bd699ce9a6618279f890d, final views from signoff, database md5 9a2f9c215f8662d4baa881cf38d46a75 8c344f0586c7e504768f6fda837143cd, f0fd13c-dirty

Antenna values in the hand-off LEFs
-----------------------------------

Neither hand-off LEF carried antenna values before: the lane's was a copy of its abstract
(537 signal pins) and the top's came from ``write_abstract_lef`` (1,926 signal pins), with no
``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on any pin. ``make handoff`` now writes both with
``scripts/handoff_antenna.tcl``, which works the values out as the top's own copy of the
lane abstract does (``flow/cte_top/lane_lef.tcl``) and writes an area of zero where a pin
reaches no gate or its diode joins above the pin's layer. The check fails on any signal
input without a gate area and any output without a diffusion area.

``make handoff`` in the clean clone of ``e8cc41d`` (release 1.0 design files), right after
its ``make signoff`` (``runs/make_signoff.rst``, Release 1.0 rebuilt at another path):

::

   handoff-check: antenna cte_lane/cte_lane.lef: 537 signal pins (316 input, 221 output, 0 inout), ANTENNAGATEAREA on 316 (0 zero), ANTENNADIFFAREA on 221 (176 zero)
   handoff-check: antenna cte_top/cte_top.lef: 1926 signal pins (1229 input, 697 output, 0 inout), ANTENNAGATEAREA on 1229 (19 zero), ANTENNADIFFAREA on 771 (204 zero)
   HANDOFF-CHECK PASS: 47 files, 300113804 bytes, as listed in build/handoff/MANIFEST.csv

The 19 top inputs with a gate area of zero are the unused APB bits (``apb_paddr[1:0]``,
``apb_penable``, ``apb_pwdata[31:16]``). The check on its bad inputs, in the work tree:

::

   $ make handoff-bad-antenna
   handoff-check: cte_top/cte_top.lef: cte_top pin apb_psel (INPUT): no ANTENNAGATEAREA
   HANDOFF-CHECK FAIL: 1 problem in tests/cases/handoff_bad_antenna/MANIFEST.csv
   $ make handoff-bad-input
   handoff-check: cte_lane/cte_lane.lef: no MACRO with pins
   HANDOFF-CHECK FAIL: 4 problems in tests/cases/handoff_bad/MANIFEST.csv

Both targets pass, since the check fails on each bad input as it should. The values were
read back by OpenROAD's LEF reader without warnings; no antenna checker at the chip level
has read them.

Release 1.1
-----------

``make handoff`` in the clean clone of ``b90fc70`` after its ``make signoff`` (run record
*make signoff from a clean checkout*, section Release 1.1 at another path with eight cores
visible), fast-forwarded to ``7fc62d0``, 04:36 to 04:40 UTC on 2026-12-26:

::

   handoff-check: antenna cte_lane/cte_lane.lef: 537 signal pins (316 input, 221 output, 0 inout), ANTENNAGATEAREA on 316 (0 zero), ANTENNADIFFAREA on 221 (169 zero)
   handoff-check: antenna cte_top/cte_top.lef: 1926 signal pins (1229 input, 697 output, 0 inout), ANTENNAGATEAREA on 1229 (19 zero), ANTENNADIFFAREA on 756 (205 zero)
   HANDOFF-CHECK PASS: 47 files, 304411929 bytes, as listed in build/handoff/MANIFEST.csv

The first attempt at ``b90fc70`` failed on the four flat timing electrical reports, which
were empty because no pin breaks an electrical limit in the build with spares;
``7fc62d0`` writes "no violators" into such a report. The top's LEF counts
``ANTENNADIFFAREA`` on 756 pins, more than its 697 outputs (771 in the clean clone of
``e8cc41d``, release 1.0's files); which pins beyond the outputs carry it was not looked
into.
