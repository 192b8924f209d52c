Top cell count at first synthesis
=================================

The top was synthesized with Yosys (slang frontend, ABC area script) for the
slow corner at a 10 ns clock, with the four lanes as black boxes read from the
lane's Liberty. Logic cells leave out the buffers that ABC adds (the flow
removes them at the floorplan) and the tie cells. Area is the Liberty area of
those cells at the typical corner, before scan replacement.

The figures come from the first synthesis of the top RTL, with

.. code-block:: sh

   make top-synth
   scripts/lane_cells.sh build/cte_top/results/1_2_yosys.v

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells
     - 15,692
   * - logic area (um2)
     - 322,220
   * - flops
     - 4,475
   * - ABC buffers
     - 1,110
   * - tie cells
     - 2
   * - lane instances
     - 4

The estimate was 15,000 cells of the top's own, so the top is 5% over it.
Flops are 29% of the cells: 2,129 in the noise floor (64 entries of 28 bits
and its sum), 1,027 in the column skid buffer (two entries of 513 bits), 658
in the bin stage and 660 in the rest. Scan replacement turns all 4,475 into scan flops, and the flow
then gives every reset pin of a flop without a reset its own tie cell
(2,511 of them at the floorplan).

The flow later moved to the ABC speed script, after placement showed the area
script's ripple adders too slow between lanes 1.7 mm apart (see
``cte_top_place.rst``). With it, and the RTL as it stood then (4,813 flops),
``make top-synth`` gives 10,400 logic cells.
