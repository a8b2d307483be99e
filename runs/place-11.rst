Placement with the transfer test and the copy's select taken off C0's path
=========================================================================

The RTL of commit cb5a2b3 adds three changes to place-10's, all formed for timing and each leaving every bench figure
as it was:

- the spill-in transfer's completion test is formed for every warp of the half and then selected by the transfer's
  warp, in place of a select of the masks ahead of one test;
- the held copy's select assumes that C1 keeps no result, and whether C1's warp stays is formed from select
  flip-flops, so that the select no longer waits on C1's stall (a kept result stays with its warp, and the copy then
  takes that warp's own next state, so the select is unused);
- each of the two forms of the level tests is formed for the chain with the top in place and moved down, and the
  push chooses after the barrier tests, so that the depth test no longer precedes the 32-bit tests. This part was
  proven equivalent to place-10's head update by yosys (2,877 of 2,877 points).

Setup improved by 44 ps::

    setup_wns_slow_ps -144.0
    setup_tns_slow_ps -971032.8
    buffer_cells 19188
    slvt_cells 1378
    cell_area_um2 19028.1
    utilisation_pct 68.8
    setup_path_1_slow_ps -144.0 half_in_mask[14]$_DFFE_PP_/QN u_half0.head_level_mask[676]$_DFFE_PP_/D
    setup_path_4_slow_ps -142.6 u_half1.c1_bssy$_SDFF_PN0_/QN u_half1.u_stack.requested[10]$_SDFF_PN0_/D

The worst path now runs from the spill-in mask register through the per-warp completion tests to the side port's
decision (590 ps), and that decision then drives the select of every side-written field of the half's twelve heads:
the placement's repair built a chain of four small buffers for it (330 ps). The second group is C1's own path to the
internal test request, about as long as C1's path to the head write. This placement went on to the clock tree (run cts-5), where the heads' gate enables failed first, and place-12 mends them.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8
     - place-9
     - place-10
     - place-11
   * - setup WNS at SS (ps)
     - -382.8
     - -267.6
     - -188.3
     - -144.0
   * - setup TNS (ns)
     - -3,036.7
     - -2,261.4
     - -1,484.2
     - -971.0
   * - buffers
     - 25,061
     - 20,460
     - 20,001
     - 19,188
   * - standard-cell area (um2)
     - 19,379
     - 19,474
     - 19,044
     - 19,028
   * - utilization after placement
     - 69.8%
     - 70.1%
     - 68.9%
     - 68.8%
