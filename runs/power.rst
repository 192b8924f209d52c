Power by part on the final databases
====================================

``make power-report NUM_CORES=2`` ran at commit ``9d48578`` with the new power-report
scripts and the changes to the idle-power scripts not yet committed, on the ECO databases
of both levels (``build/cte_top/eco/6_final.odb``, md5 ``67a9701a``, and
``build/cte_lane/eco/6_final.odb``, md5 ``cfcdb823``) and the ``6_final.spef`` extracted
beside each (md5 ``418f03c7`` and ``ab22dadb``). The target runs the idle-power check for
the netlists and the activity of both windows, and then ``scripts/power_report.sh`` at the
slow corner, which wrote the tables into the integration notes (section Power).

Corner
------

The specification sets its targets at the slow corner (1.08 V, 125 C), and the idle limit
is one of them. The design plan names no other corner for power, while the idle-power
check has always been run at typical. The report therefore takes slow, and the same
activity was also run through it at typical (``POWER_CORNER=typ``) to hold it against the
idle-power check.

No slow extraction stands beside the databases, so the report writes one from the typical
``6_final.spef`` with ``*C_UNIT`` scaled by 1.12. ``diff`` against sign-off's own
``slow_1p08V_125C.spef`` of the same databases shows only the ``*DATE`` line, for both
levels.

Results
-------

.. list-table:: Standard cells and SRAMs by corner, mW
   :header-rows: 1

   * - part
     - typical, idle
     - typical, sustained
     - slow, idle
     - slow, sustained
   * - internal
     - 5.711
     - 148.618
     - 4.556
     - 123.428
   * - switching
     - 2.649
     - 91.938
     - 2.266
     - 78.732
   * - leakage
     - 0.032
     - 0.032
     - 0.147
     - 0.145
   * - standard cells
     - 8.393
     - 240.588
     - 6.970
     - 202.305
   * - of which clock tree
     - 6.558
     - 75.493
     - 5.395
     - 60.742
   * - SRAMs (16)
     - 0.010
     - 148.127
     - 0.061
     - 113.126
   * - idle share of the standard cells
     - 3.5%
     -
     - 3.4%
     -

The idle share is 3.4% at slow against the limit of 15%, and almost the same as at
typical, because the lower supply takes 17% off the idle figure and 16% off the sustained
one, while leakage, which grows almost fivefold at 125 C, is still only 2% of the idle
figure. At idle 77% of the standard-cell power is
in the clock trees, and the top's own tree alone takes 3.055 mW of the 6.970 mW. Each lane
takes 0.844 mW idle, 0.585 mW of it in its tree, and 35.28 to 35.37 mW under load, the
spread coming from the data each lane carries. The sustained window runs from 10,885 to
46,725 ns (3,584 ``clk`` cycles, seven cubes) and the idle window from 3,645 to 33,645 ns
(3,000 cycles).

Lines from the run::

   IDLE-POWER PASS: idle 8.393 mW is 3.5% of the workload's 240.578 mW (limit 15%, typical corner, ...)
   parasitics: 131386 of 132971 drivers fully annotated (98.8%)
   idle: 7.031 mW in all, 0.061 mW of it in the SRAMs, 5.395 mW in the clock tree, 100.0% of the pins annotated
   load: 315.431 mW in all, 113.126 mW of it in the SRAMs, 60.742 mW in the clock tree, 100.0% of the pins annotated
   POWER-REPORT PASS: idle standard cells 6.970 mW are 3.4% of the sustained 202.305 mW (limit 15%, slow corner (1.08 V, 125 C))

At typical the report gives 240.588 mW where the idle-power check gives 240.578 mW for the
same activity. The check takes report_power's Total less its Macro group, and that Total is
0.009 mW below the sum of report_power's own groups. The report sums every cell's power and
holds its clock-tree, SRAM and total figures to report_power's groups within 0.1%.

The run took 530 s when the testbench had to be built again for the netlists (310 s of it
the Verilator build) and 231 s with the build kept. The testbench in the work tree had
uncommitted changes from other work during the last runs. Earlier runs at commit
``8370673``, one of them on the committed testbench, gave the same windows and the same
figures to the last digit.

Bad inputs
----------

``make power-report-bad-inputs`` runs the report once on each case below, on the activity and
netlists of the last run, and every case failed with its line.

.. list-table::
   :header-rows: 1

   * - case
     - line printed
   * - the sustained SAIF with every toggle count cleared
       (``tests/cases/power_report_frozen_load.sed``)
     - ``POWER-REPORT FAIL: switching power of the logic of u_lane0 reads 0.000000 mW in
       the load run``
   * - a copy of the lane's SPEF given as the top's
     - ``POWER-REPORT FAIL: parasitics cover only 77.9% of the drivers``
   * - a top SPEF that does not exist
     - ``POWER-REPORT FAIL: missing build/power/cases/none.spef``

The first version of the zero check judged every part's switching power in both runs, and
its case cleared the toggle counts of the idle SAIF. That case passed with the figures
unchanged, which shows that OpenSTA takes the activity of clock pins from the clocks and
not from the SAIF, while at idle the logic barely switches (0.016 mW of combinational power
at typical). The check now judges the
logic's internal and switching power in the sustained run only, and the case clears the
sustained SAIF.

The idle-power check was run once more on its own bad input after its session moved into
``scripts/idle_power_session.tcl``, with the sustained SAIF as the idle one. It failed with
``IDLE-POWER FAIL: idle 240.578 mW is 100.0% of the workload's 240.578 mW``.

Not checked
-----------

* The fast corner was not run.
* The simulation has no delays, so glitch power is not in any figure.
* SRAM power is the kit's Liberty model. At idle it gives leakage alone, with MEN low,
  although the SRAM clock branch is never gated.
* Drivers that no parasitics cover (1,585 of 132,971) are the clock trees' dummy loads, the
  SRAMs' unused outputs and the top's unread inputs, as in the idle-power check. This was not
  traced again.
* ``duplicates --change`` leaves two rows on the new scripts, both the shell preamble and
  option loop that every project script shares. The session that the two power scripts
  shared now stands once, in ``scripts/idle_power_session.tcl``.

Second budget set
-----------------

``make power-report`` ran again at commit ``c517296`` (06:35 to 06:41 UTC on 2026-12-25,
358 s) on the ECO databases of the lane and the top rebuilt on the second budget set, and
rewrote the integration notes' Power section. At the slow corner: standard cells 7.088 mW
idle and 205.407 mW sustained (clock tree 5.512 and 62.394 mW), SRAMs 0.061 and 113.126 mW,
total 7.149 and 318.533 mW; each lane 35.97 to 36.10 mW of standard cells sustained, the
top's own logic 61.256 mW. ``POWER-REPORT PASS: idle standard cells 7.088 mW are 3.5% of the
sustained 205.407 mW (limit 15%, slow corner (1.08 V, 125 C))``. The sections above hold the
first set's run.

After the gate copies
---------------------

``make power-report`` ran again in the work tree at ``f0fd13c`` (10:05 to 10:12 UTC on
2026-12-25) on the ECO databases of the lane (``5480195``) and of the top rebuilt from its
clock tree with the gate copies of ``530fe28``, and rewrote the integration notes' Power
section. At the slow corner: standard cells 7.385 mW idle and 205.036 mW sustained (clock
tree 5.810 and 62.414 mW), SRAMs 0.061 and 113.126 mW, total 7.446 and 318.161 mW; each
lane 35.97 to 36.11 mW of standard cells sustained, the top's own logic 60.868 mW.
``POWER-REPORT PASS: idle standard cells 7.385 mW are 3.6% of the sustained 205.036 mW
(limit 15%, slow corner (1.08 V, 125 C))``. The idle figure rose by 0.3 mW, all of it in the
clock tree (5.512 to 5.810 mW); the tree step made 57 gate copies against 50, and the rise
was not traced further. The sections above hold the earlier runs.

Release 1.1, with spares
------------------------

``make power-report`` at ``b90fc70`` on the databases of ``f8f98df`` (02:33 to 02:39 UTC on
2026-12-26, 337 s), slow corner: ``POWER-REPORT PASS: idle standard cells 11.155 mW are 5.3%
of the sustained 209.188 mW``; the tables in the integration notes were rewritten from it.
By part, against release 1.0 (idle standard cells, mW, of which the clock tree):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0 idle
     - release 1.1 idle
   * - each lane
     - 0.861 (clock 0.602)
     - 1.544 (clock 1.147)
   * - top's own logic
     - 3.943 (clock 3.403)
     - 4.978 (clock 4.343)

Most of the rise is in the lanes (+2.73 mW for the four), whose only change is their 58
spare flops each on the free branch of their tree; the top's own logic rose by 1.035 mW with
its 40 spare flops and the 129 clock delay cells of its tree (18 at release 1.0). How the
top's share divides between the two was not measured.
