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

The figures were made by ``make budget-table`` at commit ``4322c94``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263febb5bf5caa7d25a711b6ea9``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``211a380c4cade60c9814ae892f528de8``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``8b85a4cf8ad75cc8bda782a8c7d130b2``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``7f5fa76a510ef3ab6d8a5de357142ec5``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``77c569d2e33494cad0e33876bfec0ecc``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``652bdad70feb9689321174875847d3aa``)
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
     - 2.010
     - 0.673
     - 0.339
     - -0.173
     - 0.446
   * - ``in_data``
     - input
     - 128
     - 6.5
     - 2.992
     - 2.047
     - 2.876
     - 2.311
     - 0.366
   * - ``in_ready``
     - output
     - 1
     - 6.5
     - 2.145
     - 0.188
     - 0.184
     - 0.326
     - 0.614
   * - ``out_valid``
     - output
     - 1
     - 4.0
     - 1.451
     - 3.286
     - -0.476
     - 1.287
     - 0.469
   * - ``out_data``
     - output
     - 128
     - 4.0
     - 5.873
     - 6.808
     - 5.866
     - 6.393
     - 0.076
   * - ``out_ready``
     - input
     - 1
     - 4.0
     - 2.745
     - 4.108
     - 0.462
     - 1.984
     - 0.581
   * - ``bin_valid``
     - input
     - 1
     - 4.0
     - 2.806
     - 4.170
     - 0.946
     - 2.324
     - 0.522
   * - ``bin_data``
     - input
     - 160
     - 4.0
     - 4.666
     - 5.453
     - 5.329
     - 5.439
     - 0.431
   * - ``mag_valid``
     - output
     - 1
     - 4.0
     - 5.295
     - no path
     - 6.701
     - no path
     - 0.470
   * - ``mag_data``
     - output
     - 84
     - 4.0
     - 6.515
     - 7.445
     - 6.726
     - 6.820
     - 0.074
   * - ``ctl_start``
     - input
     - 1
     - 5.0
     - 4.285
     - 4.881
     - 2.686
     - 0.781
     - 0.944
   * - ``ctl_stop``
     - input
     - 1
     - 5.0
     - 4.912
     - 5.825
     - 1.113
     - 1.743
     - 0.720
   * - ``ctl_frames``
     - input
     - 16
     - 5.0
     - 4.007
     - 5.171
     - 0.825
     - 1.367
     - 0.321
   * - ``ctl_busy``
     - output
     - 1
     - 5.0
     - 5.103
     - 6.748
     - 4.155
     - 4.621
     - 0.360
   * - ``ctl_done``
     - output
     - 1
     - 5.0
     - 4.540
     - 6.335
     - 3.671
     - 4.064
     - 0.525
   * - ``rst_n``
     - input
     - 1
     - 5.0
     - 2.217
     - 2.968
     - 5.122
     - 5.676
     - 0.685

The same figures, with hold for each instance, are in ``budget_table.csv``.
