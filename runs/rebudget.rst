Lane port budgets from flat timing
==================================

Each port group of the lane's constraint set has a setup budget (-max) and a hold budget
(-min), the delay outside the lane counted from the mean clock arrival at the lane's
registers. Every path through a lane pin is split at the pin into the top's side (outside)
and the lane's side (inside), each against the budget, with the clock uncertainty inside. A
path that leaves one lane and enters another is split three ways, and its top part (between)
has both budgets. A figure is the worst over the bits of the group, the four instances and
the contexts read, with the instance or pair and the context that gave it. Each group moves
so that the worst of its sides becomes as large as it can, on a 0.05 ns grid, with -min at
most 0.0 ns. Setup is read in the func mode only, because the other modes keep its budgets
at their own periods, and hold in every mode.

Flat timing: the first budget set, afe51e7 top and e270551 lane on their sign-off views and
parasitics, make flat-timing (runs/flat_timing.rst). Written by ``scripts/rebudget.py
propose`` from the pin files of flat timing
(func-slow=build/timing/flat_first/func-slow/lane_pins.csv,
func-fast=build/timing/flat_first/func-fast/lane_pins.csv,
shift-slow=build/timing/flat_first/shift-slow/lane_pins.csv,
shift-fast=build/timing/flat_first/shift-fast/lane_pins.csv).

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - budget before (ns)
     - budget after (ns)
     - outside before (ns)
     - inside before (ns)
     - between before (ns)
     - outside after (ns)
     - inside after (ns)
     - between after (ns)
     - reason
   * - ``in_valid in_data`` (input)
     - setup
     - 6.5
     - 6.7
     - -0.199 (u_lane3, func-slow)
     - 0.234 (u_lane3, func-slow)
     - -1.706 (u_lane2 in_ready to u_lane3 in_valid, func-slow)
     - 0.001
     - 0.034
     - 0.044
     - 0.20 ns from the lane's side to the top's
   * - ``in_valid in_data`` (input)
     - hold
     - 0.0
     - 0.0
     - 0.131 (u_lane0, func-fast)
     - 0.170 (u_lane2, func-fast)
     - 0.796 (u_lane0 in_ready to u_lane2 in_valid, func-fast)
     - 0.131
     - 0.170
     - 0.796
     - no move, the slack is already shared
   * - ``in_ready`` (output)
     - setup
     - 6.5
     - 8.05
     - -0.057 (u_lane2, func-slow)
     - 1.979 (u_lane1, func-slow)
     - -1.706 (u_lane2 in_ready to u_lane3 in_valid, func-slow)
     - 1.493
     - 0.429
     - 0.044
     - 1.55 ns from the lane's side to the top's
   * - ``in_ready`` (output)
     - hold
     - 0.0
     - 0.0
     - 0.329 (u_lane0, func-fast)
     - 0.242 (u_lane0, func-fast)
     - 0.796 (u_lane0 in_ready to u_lane2 in_valid, func-fast)
     - 0.329
     - 0.242
     - 0.796
     - no move, the slack is already shared
   * - ``out_valid`` (output)
     - setup
     - 4.0
     - 8.85
     - -4.793 (u_lane2, func-slow)
     - 4.892 (u_lane0, func-slow)
     - no path
     - 0.057
     - 0.042
     - no path
     - 4.85 ns from the lane's side to the top's
   * - ``out_valid`` (output)
     - hold
     - 0.0
     - 0.0
     - 0.296 (u_lane1, func-fast)
     - 0.200 (u_lane1, func-fast)
     - no path
     - 0.296
     - 0.200
     - no path
     - no move, the slack is already shared
   * - ``out_data`` (output)
     - setup
     - 4.0
     - 5.9
     - 0.573 (u_lane2, func-slow)
     - 4.356 (u_lane0, func-slow)
     - no path
     - 2.473
     - 2.456
     - no path
     - 1.90 ns from the lane's side to the top's
   * - ``out_data`` (output)
     - hold
     - 0.0
     - -0.25
     - -0.310 (u_lane0, func-slow)
     - 0.141 (u_lane3, func-fast)
     - no path
     - -0.060
     - -0.109
     - no path
     - 0.25 ns from the lane's side to the top's; no one budget keeps every side non-negative, the worst is 0.109 ns short after the move and needs repair
   * - ``out_ready`` (input)
     - setup
     - 4.0
     - 4.8
     - -0.593 (u_lane2, func-slow)
     - 1.002 (u_lane2, func-slow)
     - no path
     - 0.207
     - 0.202
     - no path
     - 0.80 ns from the lane's side to the top's
   * - ``out_ready`` (input)
     - hold
     - 0.0
     - -0.15
     - 0.137 (u_lane1, func-fast)
     - 0.403 (u_lane3, func-fast)
     - no path
     - 0.287
     - 0.253
     - no path
     - 0.15 ns from the lane's side to the top's
   * - ``bin_valid bin_data`` (input)
     - setup
     - 4.0
     - 4.85
     - -0.643 (u_lane2, func-slow)
     - 1.076 (u_lane2, func-slow)
     - no path
     - 0.207
     - 0.226
     - no path
     - 0.85 ns from the lane's side to the top's
   * - ``bin_valid bin_data`` (input)
     - hold
     - 0.0
     - 0.0
     - 0.114 (u_lane2, func-fast)
     - 0.134 (u_lane0, func-fast)
     - no path
     - 0.114
     - 0.134
     - no path
     - no move, the slack is already shared
   * - ``mag_valid`` (output)
     - setup
     - 4.0
     - 6.35
     - 0.285 (u_lane0, func-slow)
     - 4.996 (u_lane0, func-slow)
     - no path
     - 2.635
     - 2.646
     - no path
     - 2.35 ns from the lane's side to the top's
   * - ``mag_valid`` (output)
     - hold
     - 0.0
     - 0.0
     - 0.303 (u_lane0, func-fast)
     - 0.153 (u_lane2, func-fast)
     - no path
     - 0.303
     - 0.153
     - no path
     - no move, the slack is already shared
   * - ``mag_data`` (output)
     - setup
     - 4.0
     - 5.15
     - 1.890 (u_lane2, func-slow)
     - 4.155 (u_lane3, func-slow)
     - no path
     - 3.040
     - 3.005
     - no path
     - 1.15 ns from the lane's side to the top's
   * - ``mag_data`` (output)
     - hold
     - 0.0
     - -0.15
     - -0.200 (u_lane1, func-slow)
     - 0.112 (u_lane0, func-fast)
     - no path
     - -0.050
     - -0.038
     - no path
     - 0.15 ns from the lane's side to the top's; no one budget keeps every side non-negative, the worst is 0.050 ns short after the move and needs repair
   * - ``ctl_start ctl_stop ctl_frames rst_n`` (input)
     - setup
     - 5.0
     - 6.65
     - -1.631 (u_lane2, func-slow)
     - 1.701 (u_lane0, func-slow)
     - no path
     - 0.019
     - 0.051
     - no path
     - 1.65 ns from the lane's side to the top's
   * - ``ctl_start ctl_stop ctl_frames rst_n`` (input)
     - hold
     - 0.0
     - 0.0
     - 0.164 (u_lane1, func-fast)
     - 0.105 (u_lane3, func-fast)
     - no path
     - 0.164
     - 0.105
     - no path
     - no move, the slack is already shared
   * - ``ctl_busy ctl_done`` (output)
     - setup
     - 5.0
     - 7.1
     - -0.492 (u_lane2, func-slow)
     - 3.698 (u_lane0, func-slow)
     - no path
     - 1.608
     - 1.598
     - no path
     - 2.10 ns from the lane's side to the top's
   * - ``ctl_busy ctl_done`` (output)
     - hold
     - 0.0
     - 0.0
     - 0.226 (u_lane1, func-fast)
     - 0.151 (u_lane1, shift-fast)
     - no path
     - 0.226
     - 0.151
     - no path
     - no move, the slack is already shared

Constraint edits
----------------

.. code-block:: text

   constraints/cte_lane_func.sdc:31
   - set_input_delay {*}$outside -max 6.5 [get_ports {in_valid in_data[*]}]
   + set_input_delay {*}$outside -max 6.7 [get_ports {in_valid in_data[*]}]

   constraints/cte_lane_shift.sdc:35
   - set_input_delay {*}$outside -max 6.5 [get_ports {in_valid in_data[*]}]
   + set_input_delay {*}$outside -max 6.7 [get_ports {in_valid in_data[*]}]

   constraints/cte_lane_func.sdc:33
   - set_output_delay {*}$outside -max 6.5 [get_ports in_ready]
   + set_output_delay {*}$outside -max 8.05 [get_ports in_ready]

   constraints/cte_lane_shift.sdc:37
   - set_output_delay {*}$outside -max 6.5 [get_ports in_ready]
   + set_output_delay {*}$outside -max 8.05 [get_ports in_ready]

   constraints/cte_lane_func.sdc:39
   - set_output_delay {*}$outside -max 4.0 [get_ports out_valid]
   + set_output_delay {*}$outside -max 8.85 [get_ports out_valid]

   constraints/cte_lane_shift.sdc:40
   - set_output_delay {*}$outside -max 4.0 [get_ports out_valid]
   + set_output_delay {*}$outside -max 8.85 [get_ports out_valid]

   constraints/cte_lane_func.sdc:40
   - set_output_delay {*}$outside -max 4.0 [get_ports {out_data[*]}]
   + set_output_delay {*}$outside -max 5.9 [get_ports {out_data[*]}]

   constraints/cte_lane_shift.sdc:41
   - set_output_delay {*}$outside -max 4.0 [get_ports {out_data[*]}]
   + set_output_delay {*}$outside -max 5.9 [get_ports {out_data[*]}]

   constraints/cte_lane_func.sdc:43
   - set_input_delay {*}$outside -max 4.0 [get_ports out_ready]
   + set_input_delay {*}$outside -max 4.8 [get_ports out_ready]

   constraints/cte_lane_shift.sdc:44
   - set_input_delay {*}$outside -max 4.0 [get_ports out_ready]
   + set_input_delay {*}$outside -max 4.8 [get_ports out_ready]

   constraints/cte_lane_func.sdc:47
   - set_input_delay {*}$outside -max 4.0 [get_ports {bin_valid bin_data[*]}]
   + set_input_delay {*}$outside -max 4.85 [get_ports {bin_valid bin_data[*]}]

   constraints/cte_lane_shift.sdc:47
   - set_input_delay {*}$outside -max 4.0 [get_ports {bin_valid bin_data[*]}]
   + set_input_delay {*}$outside -max 4.85 [get_ports {bin_valid bin_data[*]}]

   constraints/cte_lane_func.sdc:52
   - set_output_delay {*}$outside -max 4.0 [get_ports mag_valid]
   + set_output_delay {*}$outside -max 6.35 [get_ports mag_valid]

   constraints/cte_lane_shift.sdc:50
   - set_output_delay {*}$outside -max 4.0 [get_ports mag_valid]
   + set_output_delay {*}$outside -max 6.35 [get_ports mag_valid]

   constraints/cte_lane_func.sdc:53
   - set_output_delay {*}$outside -max 4.0 [get_ports {mag_data[*]}]
   + set_output_delay {*}$outside -max 5.15 [get_ports {mag_data[*]}]

   constraints/cte_lane_shift.sdc:51
   - set_output_delay {*}$outside -max 4.0 [get_ports {mag_data[*]}]
   + set_output_delay {*}$outside -max 5.15 [get_ports {mag_data[*]}]

   constraints/cte_lane_func.sdc:58
   - set_input_delay {*}$outside -max 5.0 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]
   + set_input_delay {*}$outside -max 6.65 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]

   constraints/cte_lane_shift.sdc:55
   - set_input_delay {*}$outside -max 5.0 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]
   + set_input_delay {*}$outside -max 6.65 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]

   constraints/cte_lane_func.sdc:60
   - set_output_delay {*}$outside -max 5.0 [get_ports {ctl_busy ctl_done}]
   + set_output_delay {*}$outside -max 7.1 [get_ports {ctl_busy ctl_done}]

   constraints/cte_lane_shift.sdc:57
   - set_output_delay {*}$outside -max 5.0 [get_ports {ctl_busy ctl_done}]
   + set_output_delay {*}$outside -max 7.1 [get_ports {ctl_busy ctl_done}]

   constraints/cte_lane_func.sdc:42
   - set_output_delay {*}$outside -min 0.0 [get_ports {out_data[*]}]
   + set_output_delay {*}$outside -min -0.25 [get_ports {out_data[*]}]

   constraints/cte_lane_shift.sdc:43
   - set_output_delay {*}$outside -min 0.0 [get_ports {out_data[*]}]
   + set_output_delay {*}$outside -min -0.25 [get_ports {out_data[*]}]

   constraints/cte_lane_func.sdc:44
   - set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
   + set_input_delay {*}$outside -min -0.15 [get_ports out_ready]

   constraints/cte_lane_shift.sdc:45
   - set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
   + set_input_delay {*}$outside -min -0.15 [get_ports out_ready]

   constraints/cte_lane_func.sdc:55
   - set_output_delay {*}$outside -min 0.0 [get_ports {mag_data[*]}]
   + set_output_delay {*}$outside -min -0.15 [get_ports {mag_data[*]}]

   constraints/cte_lane_shift.sdc:53
   - set_output_delay {*}$outside -min 0.0 [get_ports {mag_data[*]}]
   + set_output_delay {*}$outside -min -0.15 [get_ports {mag_data[*]}]
