Clean build of the RTL of 6b8b970 with the corner relief
========================================================

The clean build of the RTL of 6b8b970 with the floorplan and padding of 4b3be4c (run place-18, floorplan B), from
synthesis, eight threads a stage and twelve for detailed routing. Synthesis gave 136,314 cells, as in signoff-15.
The floorplan and padding comments were reworded after their stages had run, and those two stamps were renewed with
the new hashes and their old dates; no stage input changed otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS, func
     - TNS
     - hold at FF
     - cells
     - flow's utilization
   * - global placement
     - -333.3 ps
     - -2,247.9 ns
     - -13.9 ps
     - 154,652
     - 73.8%
   * - placement (ideal clock)
     - -91.2 ps
     - -459.5 ns
     - -13.9 ps
     - 155,749
     - 74.1%
   * - tree
     - -135.9 ps
     - -202.0 ns
     - -12.2 ps
     - 161,653
     - 77.0%
   * - global routing
     - -111.2 ps
     - -173.3 ns
     - +9.9 ps
     - 161,751
     - 77.0%

The tree stage inserted 2,740 hold buffers for 2,503 endpoints and left no slew violation, with 30,955 SLVT cells
(19.1%). Global routing ended with no edge over in 9.3 minutes of routing, against 6,972 edges over in signoff-15::

    M2              395317        290164           73.40%             0 /  0 /  0
    M3              977313        620198           63.46%             0 /  0 /  0
    M4              910362        558721           61.37%             0 /  0 /  0
    M5              912704        394801           43.26%             0 /  0 /  0
    M6              658557        289973           44.03%             0 /  0 /  0
    M7              640552        124002           19.36%             0 /  0 /  0

Its worst paths run from half 0's wait masks and held top mask into the held split depth and the heads' top PCs.

Detailed routing took 68.3 minutes on twelve threads and peaked at 45.4 GB, 44.0 GB in its first pass. Its eight
passes left 76,517, 23,547, 21,900, 1,720, 375, 92, 41 and 41 violations, against 133,715 after the first pass of
signoff-14. The 41 left are 13 metal spacing, 11 shorts, 9 end-of-line keep-outs, 4 cut spacing, 3 end-of-line
spacing and one to check again. On the extracted routes setup read -313.4 ps (TNS -1,678.4 ns) and hold -18.1 ps at
FF, with the worst path from ``half_in_warp[5]`` to a level PC of half 1's heads.

The swap stage moved 19,191 cells to another threshold voltage in three rounds, up to 30.0% SL cells (50,147 of
167,161, fill included), for -292.3 ps and -1,411.4 ns, and left 216 slew violations. The size stage reads -240.7 ps
and -1,140.4 ns with the wires as routed.

The route stage's hold sessions put 150 delay cells on 149 endpoints at FF and left 167 endpoints below zero, worst
-18.30 ps, 321 of them held short by the SS setup guard. Its routing session (six threads, the C library's allocator)
took the wires off the 2,188 nets of 966 resized cells, 697 cells moved in legalisation and the delay cells, and its
first pass went over the whole die. It was killed by the kernel's out-of-memory handler at 70% of that pass, with
58,897 violations and 46.7 GB::

    Completing 70% with 58897 violations.
    elapsed time = 00:27:01, memory = 46670.06 (MB).
    hold_route: attempt 1 failed
    Out of memory: Killed process 29061 (openroad.bin) total-vm:49739920kB, anon-rss:48982232kB

The route stage therefore has no database, and the build has no GDS and no sign-off. Its last routed database is
that of detailed routing, with 41 markers, before the swaps, the sizing and the hold repair.

Sign-off's timing, electrical and placement groups were run on the detailed-routing database as a measurement
(``signoff run`` with ``--only timing,placement`` and a copy of the configuration, uncommitted, whose ``odb`` names
detail_route.odb). This is not a sign-off of the block: the database lacks the swaps, the sizing, the hold repair and
the fill. It gave::

    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 235 pins over; worst u_half1.side_level_pc[8]$_DFFE_PP_/SI 0.6091 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _207376_/Y 31.01 fF (at most 23.04)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.31343 ns (at least 0), half_in_warp[5]$_DFFE_PP_/QN to u_half1.head_level_pc[51]$_DFFE_PP_/D;
             13689 of 46330 endpoints miss, by 1678 ns in all
        fail hold/func/SS: -0.012579 ns, spill_in_barrier[0] to half_in_barrier[0]$_DFFE_PP_/D; 4 endpoints
        fail hold/func/TT: -0.011163 ns, the same path; 37 endpoints
        fail hold/func/FF: -0.018124 ns, u_half0.u_heads.g_warp[10].run_barriers[5]$_DFF_P_/QN to
             u_half0.held_run_barriers[5]$_DFFE_PP_/D; 223 endpoints
    PASS  corners      11 of 11 items passed
    PASS  placement    4 of 4 items passed

Setup in mode shift passes, and its report times ``scan_en`` through its tree (``scan_enable_root``,
``scan_enable_column_0``, ``scan_enable_region_0_1_0``) with 5.18 ns of setup slack at SS on the worst such path.
The slew misses are scan inputs (SI) and a few gate inputs at every corner, 235 pins at SS; the swap and size stages'
own count after them was 216.
