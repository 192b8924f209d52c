Lane port budgets against flat timing
=====================================

Every lane port has a budget in the lane constraint set (``constraints/cte_lane_func.sdc``),
the delay allowed outside the lane from the mean clock arrival at the lane's registers.
Against it stands the worst slack of any path through the port, in each of the four
instances, from flat timing of the top with all four lanes in one session
(``scripts/flat_timing.tcl``). Bus bits are grouped by port, so a figure is the worst bit.
Setup is taken in func mode at the slow corner, and hold in func mode at the fast corner,
where the hold column gives the worst of the four instances.
"no path" marks a pin that no timed path passes (``u_lane1/mag_valid``,
``u_lane3/mag_valid``).

Before rebudget
---------------

The figures were made by ``make budget-table`` at commit ``be3211b``, with these design
files changed or new in the working tree: ``constraints/cte_top_func.sdc``,
``constraints/cte_top_shift.sdc``, ``flow/cte_lane/abstract_check.tcl``,
``flow/cte_lane/backend.mk``, ``flow/cte_lane/clock_tree.tcl``,
``flow/cte_lane/cts_post.tcl``, ``flow/cte_lane/cts_pre.tcl``,
``flow/cte_lane/report_cts.tcl``, ``flow/cte_lane/rules.mk``, ``flow/cte_top/``. The
netlists and parasitics were the estimate from placement, with ideal clocks.
The inputs were:

* ``build/cte_lane/results/3_place.odb`` (md5 ``ae036b4c877b195292bbe3d2fb0e937a``)
* ``build/cte_top/results/3_place.odb`` (md5 ``2a174978d94aa84275e70259205f27de``)
* ``build/timing/views/build.cte_lane.results.3_place/cte_lane.v`` (md5 ``bd2ef05fa057b81d744209b6cc551478``)
* ``build/timing/views/build.cte_top.results.3_place/cte_top.v`` (md5 ``26f72f49a0e0df462cda37472480886a``)
* ``build/timing/views/build.cte_lane.results.3_place/cte_lane.spef`` (md5 ``dbc2ca6e354f0eb3dfbf139e38cd100f``)
* ``build/timing/views/build.cte_top.results.3_place/cte_top.spef`` (md5 ``9f6bc629f06cc889f4ce75d625e24882``)
* ``constraints/cte_top_func.sdc`` (md5 ``7b4dc186f447782c2513f3dd64ac46a1``)
* ``constraints/cte_lane_func.sdc`` (md5 ``de8eb9150793d235a74296047e7ca5f5``)

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - budget (ns)
     - setup u_lane0 (ns)
     - setup u_lane1 (ns)
     - setup u_lane2 (ns)
     - setup u_lane3 (ns)
     - worst hold (ns)
   * - ``in_valid``
     - input
     - 1
     - 6.5
     - -1.162
     - -1.839
     - -1.532
     - -2.235
     - 1.144
   * - ``in_data``
     - input
     - 128
     - 6.5
     - 3.838
     - 0.865
     - 4.041
     - -0.787
     - 0.322
   * - ``in_ready``
     - output
     - 1
     - 6.5
     - 0.644
     - -1.066
     - -1.143
     - -2.235
     - 0.714
   * - ``out_valid``
     - output
     - 1
     - 4.0
     - 3.392
     - 4.968
     - 5.499
     - 7.206
     - 0.504
   * - ``out_data``
     - output
     - 128
     - 4.0
     - 5.258
     - 5.561
     - 5.513
     - 6.711
     - 0.313
   * - ``out_ready``
     - input
     - 1
     - 4.0
     - -0.396
     - 0.179
     - 1.656
     - 3.015
     - 0.941
   * - ``bin_valid``
     - input
     - 1
     - 4.0
     - 3.592
     - 4.132
     - 6.786
     - 8.069
     - 0.453
   * - ``bin_data``
     - input
     - 160
     - 4.0
     - 4.569
     - 5.004
     - 5.505
     - 6.048
     - 0.297
   * - ``mag_valid``
     - output
     - 1
     - 4.0
     - 2.591
     - no path
     - 8.390
     - no path
     - 0.318
   * - ``mag_data``
     - output
     - 84
     - 4.0
     - -3.822
     - -4.362
     - -0.390
     - -1.091
     - 0.532
   * - ``ctl_start``
     - input
     - 1
     - 5.0
     - 3.353
     - 3.966
     - 5.513
     - 6.233
     - 0.789
   * - ``ctl_stop``
     - input
     - 1
     - 5.0
     - 3.020
     - 3.567
     - 5.078
     - 6.133
     - 0.785
   * - ``ctl_frames``
     - input
     - 16
     - 5.0
     - 2.413
     - 2.946
     - 4.497
     - 5.388
     - 0.556
   * - ``ctl_busy``
     - output
     - 1
     - 5.0
     - 2.692
     - 3.689
     - 4.256
     - 5.547
     - 0.774
   * - ``ctl_done``
     - output
     - 1
     - 5.0
     - 2.863
     - 4.109
     - 4.484
     - 4.164
     - 1.160
   * - ``rst_n``
     - input
     - 1
     - 5.0
     - 2.393
     - 2.836
     - 4.245
     - 4.184
     - 1.412

The same figures, with hold for each instance, are in ``budget_table.csv``.
