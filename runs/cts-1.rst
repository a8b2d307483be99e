Clock tree on the placed design
===============================

The placed database of run place-3 (RTL 42cf52b, LVT logic only) went through clock-tree synthesis, the SRAM clock
pins' move onto the register tree, the constraints read again with the tree built, and setup and hold repair with the
HB delay cells freed. The builder saw three kinds of clock net::

    [INFO CTS-0011]  Clock net "clk" for macros has 24 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 8335 sinks.
    [INFO CTS-0010]  Clock net "u_half1.u_heads.g_warp\[9\].gated_clk" has 244 sinks.

The 24 "macro" sinks are the head clock gates, which the builder puts on a tree of their own, with each gate's 244
head flip-flops on a tree below it. The SRAM clock pins were off the net during the build. Repair after the tree::

    final |  41 |  641 |  255 |  7 |  96 | +0.2% | -22.638 | -71.2 | -75.6 | 12 | u_half0.u_compact.stage1_moves\[144\]$_DFF_P_/D
    [INFO RSZ-0046] Found 6588 endpoints with hold violations.
    final |  21 | 3619 |   0 | +3.6% | 10.002 | 0.000 | u_half1.head_recon_mask[65]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - cts-1
   * - setup WNS at SS (ps)
     - -59.8 (ideal clock)
     - -22.0
   * - setup TNS at SS (ns)
     - -39.7
     - -0.12
   * - hold WNS at FF (ps)
     - -13.4 (not repaired)
     - +5.3
   * - cells
     - 97,553
     - 106,329
   * - utilization
     - 52.6%
     - 55.9%

Hold repair added 6,582 delay cells, most of them on scan paths between neighbouring flip-flops and at the SRAM inputs.
The target check (checks/target_check.py) read the tree at SS with parasitics estimated from placement: ``clk``
insertion 397.0 ps at a reconvergence-stack SRAM and the earliest flip-flop at 301.3 ps, so 95.7 ps of skew against the
plan's 100 ps. The SRAMs hang on the leaf nearest to them and arrive last. The ``ring_clk`` tree has 45 sinks, 61.8 ps
of insertion and 3.6 ps of skew.

Setup is better than at placement because the propagated tree gives the worst paths useful skew and repair ran again.

Run cts-2 is the same stage in ``make signoff`` on the frozen RTL of 3b15d10, after placement with SLVT repair
(place-5). Its report, read in a fresh session, gives setup -2.1 ps at SS (TNS -2.7 ps), hold -1.5 ps at FF, 105,172
cells of which 1,180 SLVT, 14,408 um2 of standard cells and 55.7% utilization. Repair itself ended at +0.6 ps of setup
and +9.0 ps of hold, so the fresh session's figures differ by a few picoseconds.
