Lane port budgets against flat timing
=====================================

Every lane port has a budget in the lane constraint set (``constraints/cte_lane_func.sdc``),
the delay allowed outside the lane from the mean clock arrival at the lane's registers,
given here as -max / -min in ns. Against it stands the worst slack of any path through the
port, in each of the four instances, from flat timing of the top with all four lanes in one
session (``scripts/flat_timing.tcl``). Bus bits are grouped by port, so a figure is the worst
bit. Setup is taken in func mode at the slow corner, and hold in func mode at the fast corner.
The before columns hold the first budget set and its flat timing, the after columns the set
moved once from that timing.
"no path" marks a port of an instance that no timed path passes.

Before rebudget
---------------

The before columns were made by make budget-table at afe51e7, top afe51e7 and lane e270551
on their sign-off views and parasitics. Their budgets were read from
``build/timing/cte_lane_func_1f640e8.sdc`` (md5 ``f639631bd14aa667f9cdf4c8a4f5a984``) and
their slacks from ``runs/budget_table_first_set.csv`` (md5
``22e4ab0c8c9b9dd65acac6ed4f903acc``).

After rebudget
--------------

The after columns were made by ``make budget-table`` at commit ``46df718``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/timing/flat/func-slow/lane_pins.csv`` (md5 ``484711823e9811461a551f777c1e5ab1``)
* ``build/timing/flat/func-fast/lane_pins.csv`` (md5 ``0f25c794547974755eb28f00a9785cb8``)
* ``build/signoff/cte_lane/layout/final.v`` (md5 ``355158bc5c8a9dee2c79a23b566eebd7``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``3de52bedddaeab8ee2bf91ec302be025``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``08b100f3e724463298f136f7e7c283ed``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``ded37b74e5ceb4caf2018ae440c34266``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``06adfe96c36fb322119ae085210613f3``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``254f1db118bfaf1e8a44ddf352f0ca99``)
* ``constraints/cte_top_func.sdc`` (md5 ``7b4dc186f447782c2513f3dd64ac46a1``)
* ``constraints/cte_lane_func.sdc`` (md5 ``0abf7d88edeef4382e657ef3361c8c9f``)

Budgets and slacks
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - budget before (ns)
     - budget after (ns)
     - setup u_lane0 before (ns)
     - setup u_lane1 before (ns)
     - setup u_lane2 before (ns)
     - setup u_lane3 before (ns)
     - setup u_lane0 after (ns)
     - setup u_lane1 after (ns)
     - setup u_lane2 after (ns)
     - setup u_lane3 after (ns)
     - hold u_lane0 before (ns)
     - hold u_lane1 before (ns)
     - hold u_lane2 before (ns)
     - hold u_lane3 before (ns)
     - hold u_lane0 after (ns)
     - hold u_lane1 after (ns)
     - hold u_lane2 after (ns)
     - hold u_lane3 after (ns)
   * - ``in_valid``
     - input
     - 1
     - 6.50 / 0.00
     - 6.70 / 0.00
     - 1.456
     - 0.278
     - 0.738
     - 0.035
     - 2.297
     - 1.079
     - 0.992
     - 0.453
     - 0.577
     - 0.980
     - 0.933
     - 1.227
     - 0.335
     - 0.682
     - 0.940
     - 1.175
   * - ``in_data``
     - input
     - 128
     - 6.50 / 0.00
     - 6.70 / 0.00
     - 2.731
     - 1.966
     - 2.577
     - 1.857
     - 3.246
     - 2.631
     - 3.006
     - 2.322
     - 0.444
     - 0.686
     - 0.479
     - 0.705
     - 0.239
     - 0.454
     - 0.321
     - 0.533
   * - ``in_ready``
     - output
     - 1
     - 6.50 / 0.00
     - 8.05 / 0.00
     - 2.818
     - 1.042
     - 0.678
     - 0.943
     - 2.888
     - 1.150
     - 1.143
     - 1.348
     - 0.571
     - 1.124
     - 1.299
     - 1.463
     - 0.692
     - 1.215
     - 1.309
     - 1.437
   * - ``out_valid``
     - output
     - 1
     - 4.00 / 0.00
     - 8.85 / 0.00
     - 1.957
     - 3.448
     - 0.139
     - 1.166
     - 3.236
     - 4.056
     - 1.172
     - 2.043
     - 1.103
     - 0.496
     - 1.859
     - 1.489
     - 0.955
     - 0.652
     - 1.633
     - 1.327
   * - ``out_data``
     - output
     - 128
     - 4.00 / 0.00
     - 5.90 / -0.25
     - 6.057
     - 6.774
     - 5.540
     - 6.450
     - 4.273
     - 5.124
     - 5.045
     - 5.677
     - 0.055
     - 0.159
     - 0.162
     - 0.229
     - 0.569
     - 0.551
     - 0.400
     - 0.474
   * - ``out_ready``
     - input
     - 1
     - 4.00 / 0.00
     - 4.80 / -0.15
     - 2.870
     - 4.179
     - 0.408
     - 1.956
     - 2.741
     - 4.399
     - 0.855
     - 1.921
     - 0.979
     - 0.555
     - 1.839
     - 1.348
     - 1.173
     - 0.635
     - 1.921
     - 1.560
   * - ``bin_valid``
     - input
     - 1
     - 4.00 / 0.00
     - 4.85 / 0.00
     - 2.758
     - 4.218
     - 0.776
     - 2.098
     - 3.788
     - 5.189
     - 1.312
     - 2.571
     - 1.019
     - 0.505
     - 1.743
     - 1.279
     - 0.691
     - 0.169
     - 1.578
     - 1.147
   * - ``bin_data``
     - input
     - 160
     - 4.00 / 0.00
     - 4.85 / 0.00
     - 4.239
     - 5.370
     - 5.867
     - 6.062
     - 5.069
     - 5.742
     - 6.388
     - 6.457
     - 0.434
     - 0.583
     - 0.374
     - 0.488
     - 0.288
     - 0.181
     - 0.373
     - 0.350
   * - ``mag_valid``
     - output
     - 1
     - 4.00 / 0.00
     - 6.35 / 0.00
     - 5.281
     - no path
     - 6.476
     - no path
     - 4.825
     - no path
     - 6.622
     - no path
     - 0.489
     - no path
     - 0.538
     - no path
     - 0.398
     - no path
     - 0.506
     - no path
   * - ``mag_data``
     - output
     - 84
     - 4.00 / 0.00
     - 5.15 / -0.15
     - 6.721
     - 7.383
     - 6.617
     - 6.634
     - 6.195
     - 6.807
     - 6.353
     - 6.776
     - 0.098
     - 0.061
     - 0.357
     - 0.210
     - 0.257
     - 0.392
     - 0.287
     - 0.186
   * - ``ctl_start``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 4.467
     - 5.186
     - 2.704
     - 1.291
     - 5.413
     - 5.136
     - 3.256
     - 2.654
     - 1.026
     - 0.843
     - 1.653
     - 2.093
     - 0.690
     - 0.724
     - 1.459
     - 1.668
   * - ``ctl_stop``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 5.077
     - 5.920
     - 1.489
     - 2.215
     - 4.489
     - 6.163
     - 1.251
     - 2.236
     - 0.995
     - 0.677
     - 2.322
     - 2.076
     - 1.127
     - 0.506
     - 2.269
     - 1.981
   * - ``ctl_frames``
     - input
     - 16
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 3.945
     - 5.277
     - 0.690
     - 1.404
     - 4.695
     - 5.867
     - 1.426
     - 2.277
     - 0.754
     - 0.314
     - 1.662
     - 1.198
     - 0.640
     - 0.223
     - 1.583
     - 1.109
   * - ``ctl_busy``
     - output
     - 1
     - 5.00 / 0.00
     - 7.10 / 0.00
     - 5.493
     - 6.774
     - 3.851
     - 4.485
     - 5.359
     - 6.771
     - 3.752
     - 4.700
     - 0.895
     - 0.387
     - 1.686
     - 1.289
     - 1.071
     - 0.570
     - 1.661
     - 1.367
   * - ``ctl_done``
     - output
     - 1
     - 5.00 / 0.00
     - 7.10 / 0.00
     - 4.752
     - 6.409
     - 3.347
     - 3.916
     - 4.625
     - 6.282
     - 2.903
     - 4.115
     - 1.007
     - 0.541
     - 1.657
     - 1.398
     - 1.109
     - 0.675
     - 1.773
     - 1.385
   * - ``rst_n``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 2.281
     - 3.059
     - 5.228
     - 5.791
     - 1.782
     - 3.400
     - 5.546
     - 6.064
     - 1.987
     - 1.640
     - 0.785
     - 0.641
     - 2.302
     - 1.673
     - 0.832
     - 0.698

The same figures are in ``budget_table.csv``.
