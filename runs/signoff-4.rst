Fourth whole sign-off run
=========================

``signoff run signoff/rcu.toml --record`` judged the build of :doc:`route-4` (frozen RTL 3b15d10), in a checkout at
commit 85e3ed9 whose build folder holds that run's databases. The project's own checks ran on the same build: the
target check passes every item after failing each on its planted faults, the scan shift simulation passes through
all nine chains (14,629 flip-flops), and the swap-guard test stops on the resized and on the moved cell. Sign-off
ended::

    SIGNOFF FAIL rcu-base (not signed off): 21 passed; failed: routing, slack; open: bench, coverage, mutants, gatesim, goals

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, crossings, equiv, rtl, lvs, electrical, parasitics, corners,
       macros, power, ir, exceptions, constrained, clocks, sdc, drc
     - pass; DRC judged 77 of the die's 384 windows, and 80,043 markers lie in 18 rules that stock blocks break too
   * - slack
     - every timing item passes: setup +32.9 ps at SS and hold +6.1 ps, the worst of every corner and mode. It failed
       only on the two hold rows of signoff-3 (-1.5 ps at SS on ``scan_in[6]``), under which nothing fails any more;
       they are removed
   * - routing
     - fails on one marker, the M4 end-of-line keep-out that detailed routing left between
       ``u_half1.u_stack.u_wait_exit.read_data[30]`` and ``read_data[32]`` at (149.614, 72.516) um, at the pins of
       half 1's wait and exit file. Open
   * - bench, coverage, mutants, gatesim, goals
     - open, as listed for the frozen RTL: runs same_warp and worst_latency fail, so coverage and mutants cannot run,
       and the goals read 1.5138, 1.3934 and 22. The changed RTL on main passes them (bench-4)
   * - record
     - 20 figures written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack at SS (ps)
     - +32.9
     - +32.9
   * - hold slack, worst corner (ps)
     - -1.5 at SS
     - +6.1 at FF
   * - static IR drop
     - passes
     - 1.63% (10.3 mV)
   * - power on the workload at SS (mW, macros at their stated figures)
     - 99.3
     - 97.6
   * - wire length (um)
     - 867,700
     - 884,779
   * - routing markers
     - 0
     - 1

Still to do: the marker is mended by routing the two nets again in a scripted stage on the routed database, and the
sign-off run is repeated with the hold rows gone. Neither was done here.
