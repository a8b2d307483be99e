Tree stage with the swaps at placement (c39f1b5)
================================================

``make -f flow/Makefile cts global_route`` ran in a clean clone of c39f1b5 with an empty build folder, the first
build with the scan-enable regions of at most 32 tiles and with the swaps at placement in the tree stage
(flow/place_swap.tcl). Synthesis to placement took 27 minutes and the tree stage 5. The swaps repeated probe cts-9::

    place swap: setup -110.1 ps at SS before the swaps, ideal clock
    place swap: 60658 L cells below 100 ps, the worst 20470 swapped to SL; setup -33.7 ps
    place swap: 9976 L cells below 100 ps, the worst 9976 swapped to SL; setup 35.6 ps
    place swap: 32445 of 144454 standard cells are SL (22.5%)

After the tree (report of the stage, SS, propagated clock, wires estimated from placement)::

    setup_wns_slow_ps -123.4     setup_tns_slow_ps -270723.4
    hold_wns_fast_ps -10.6       2,210 hold buffers inserted
    setup_path_1_slow_ps -123.4 u_half0.c1_bmov_out$_SDFF_PN0_/QN u_half0.head_wait_mask[308]$_DFF_P_/D

That is the probe's -123.3 ps, against -215.2 ps without the swaps (cts-8). Global routing was under way when the
session ended, so no routed figure of this build exists.
