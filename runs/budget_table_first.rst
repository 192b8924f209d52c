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

The figures were made by ``make budget-table`` at commit ``b09dc06``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263febb5bf5caa7d25a711b6ea9``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``e9c3c7797e29674ce17bdf92d416641f``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``8b85a4cf8ad75cc8bda782a8c7d130b2``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``7f5fa76a510ef3ab6d8a5de357142ec5``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``2cbb052fe60cf2de0cc62a5d84780283``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``086d2e8038674f70b4b4bc21eb273a0a``)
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
     - 1.336
     - -1.116
     - -0.512
     - -0.816
     - 0.289
   * - ``in_data``
     - input
     - 128
     - 6.5
     - 2.494
     - 0.276
     - 2.486
     - 0.058
     - 0.314
   * - ``in_ready``
     - output
     - 1
     - 6.5
     - 2.155
     - 0.066
     - 0.240
     - -1.116
     - 0.703
   * - ``out_valid``
     - output
     - 1
     - 4.0
     - 0.807
     - 2.985
     - -0.581
     - 1.234
     - 0.693
   * - ``out_data``
     - output
     - 128
     - 4.0
     - 4.962
     - 6.133
     - 5.614
     - 6.159
     - 0.350
   * - ``out_ready``
     - input
     - 1
     - 4.0
     - 2.046
     - 3.964
     - -0.997
     - 1.788
     - 0.490
   * - ``bin_valid``
     - input
     - 1
     - 4.0
     - 1.954
     - 4.324
     - 0.269
     - 2.334
     - 0.391
   * - ``bin_data``
     - input
     - 160
     - 4.0
     - 5.494
     - 6.421
     - 3.967
     - 5.874
     - 0.085
   * - ``mag_valid``
     - output
     - 1
     - 4.0
     - 4.639
     - no path
     - 6.644
     - no path
     - 0.680
   * - ``mag_data``
     - output
     - 84
     - 4.0
     - 6.213
     - 6.772
     - 6.098
     - 6.178
     - 0.362
   * - ``ctl_start``
     - input
     - 1
     - 5.0
     - 5.899
     - 5.356
     - 4.281
     - 0.838
     - 0.585
   * - ``ctl_stop``
     - input
     - 1
     - 5.0
     - 3.522
     - 6.517
     - 0.901
     - 3.140
     - 0.295
   * - ``ctl_frames``
     - input
     - 16
     - 5.0
     - 3.266
     - 5.727
     - 0.765
     - 3.546
     - 0.241
   * - ``ctl_busy``
     - output
     - 1
     - 5.0
     - 4.986
     - 6.496
     - 3.124
     - 4.371
     - 0.665
   * - ``ctl_done``
     - output
     - 1
     - 5.0
     - 4.004
     - 5.964
     - 3.503
     - 3.859
     - 0.773
   * - ``rst_n``
     - input
     - 1
     - 5.0
     - 0.640
     - 2.757
     - 4.657
     - 6.085
     - 0.503

The same figures, with hold for each instance, are in ``budget_table.csv``.
