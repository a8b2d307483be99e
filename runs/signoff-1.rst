First whole sign-off run
========================

``make signoff`` on a clean checkout of the frozen RTL ran the flow to GDS (runs place-5, cts-2 and route-2), the
target check and the scan shift simulation on the routed database, and then ``signoff run signoff/rcu.toml`` in full,
both modes at SS, TT and FF with parasitics that sign-off extracts itself.

The project's own checks on the routed database::

    PASS  utilisation: 48.4% (14614 um2 of cells and taps over 35238 um2 of core less 5062 um2 of macros), planned 50%, limit 70%
    PASS  slvt_share: 1330 of 105790 standard cells are SLVT (1.3%), limit 35%
    PASS  keepout: 0 cells and 0 M1 to M4 shapes in the keep-out (34.0, 71.8) to (46.0, 83.8) um
    PASS  pins: 875 ports on their planned edges, 32 buses in index order, ig0 and ig1 in one order
    FAIL  cell_count: 88821 logic cells, planned about 50000, limit 60000
    PASS  clock_tree: clk insertion 356.6 ps (limit 450), skew 79.3 ps (limit 100); ring_clk insertion 58.6 ps (limit 1000), skew 3.2 ps (limit 200)
    SCAN SHIFT PASS    (9 chains, 8 x 1823 and 45 flip-flops, no mismatch)

Sign-off ended ``SIGNOFF FAIL rcu-base (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks,
electrical, record; open: goals``. Check by check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, structure, size, placement, grid, macros, crossings, equiv, rtl,
       gatesim, power, parasitics, corners, exceptions, constrained, sdc
     - pass
   * - antenna, frozen, rebuilt
     - not applicable (no antenna rules in the kit, nothing frozen, no committed views)
   * - lvs
     - 950 shorts, VDD to VSS among them
   * - electrical
     - slew over 320 ps at 1,583 pins at SS, worst 610 ps, in both modes
   * - slack
     - setup in func at SS -94.8 ps, 907 of 30,416 endpoints, TNS -24.0 ns; hold passes at every corner
   * - clocks
     - clock slew 68.5 ps against 60 ps at two flip-flops at TT
   * - ir
     - static drop 20.6% on VDD and 19.8% on VSS against 3%, worst at the two-port macros
   * - routing
     - the router's own check finds markers in 29 rules (6,609 end-of-line keep-outs on M2 the most), and the trace
       of wires finds 2,134 shorts and no open
   * - goals
     - open: results_per_cycle 1.8855, groups_per_cycle 1.9961, result_to_issue_max 19, as listed
   * - record
     - runs/signoff.csv does not exist yet
   * - drc
     - 507 markers in 9 rules that stock blocks do not break, in 77 of the die's 384 windows, most of them on M4 to V5
       just north of the keep-out; 54,254 markers in 19 rules that stock blocks break too are not judged

The shorts are the router's: detailed routing stops after three passes with 17,591 markers, 1,163 of them M2 shorts.
Setup and slew moved from the global-routing estimate (+4.2 ps, no slew miss) to the extracted figures because no
repair runs after detailed routing yet. The drop is far above what the M8/M9 mesh alone would give and is worst at
the macros, so the path from the M9 sources down to the macros' supply pins is the first suspect. Power passed its
check with the macros' fixed figures, which makes power and drop estimates.

The whole sign-off took 39 minutes on 8 jobs, the flow from the sources to GDS about five hours, of which detailed
routing took two. Every failing item is listed in signoff/pending with its figure.
