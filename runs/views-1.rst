Hand-off views on the clock-tree database
=========================================

The views were written by ``views/write.sh`` from a copy of the base's clock-tree database at 8d14073, with the
parasitics estimated from placement and the GDS streamed from that database by the flow's own GDS step. The set was
then read back by ``checks/views_check.py`` in both modes at SS, TT and FF, and the check was run once more on a copy
of the set with a LEF pin removed and a Liberty setup arc moved 25 ps (``tests/cases/views_faults.py``). Writing took
5.4 minutes on four threads and the check 4.2 minutes, each session under 1.2 GB.

Every item but the parasitics passed. The SPEF reader left out the scan-enable tree::

    [WARNING STA-1652] build/views_cts/rcu_SS.spef line 2037585, pin scan_enable_tile_3_2_7:0 not found.
    FAIL  spef/SS: 15558 drivers without parasitics, 15490 of them with a load scan_enable_column_0/Y,...;
          80371 nodes not found in the netlist on 419 nets (scan_enable_column_0, scan_enable_column_1, ...)

The scan stitch names each buffer of the tree and the net that it drives alike (``scan_enable_tile_3_2_7``). A SPEF
node of that net, ``scan_enable_tile_3_2_7:0``, then reads as pin 0 of the buffer, which does not exist, and the
reader drops the net's parasitics. The 419 nets of the tree and their 15,490 loads are then timed without wires. An
extracted SPEF names its nodes the same way and should meet the same fault, which is not yet seen on a routed
database. With the nets renamed in a
further copy of the database (the buffer's name and ``_net``), the same set had no node left unfound and passed every
item in mode ``func``. The stitch has since given each of those nets a name of its own in the same way (3cd2f39).

.. list-table::
   :header-rows: 1

   * - figure
     - views-1
     - views-1, nets renamed
   * - SPEF nodes not found
     - 80,371 on 419 nets
     - 0
   * - drivers without parasitics and with a load
     - 15,490
     - 0
   * - check
     - VIEWS FAIL (spef at each corner)
     - VIEWS PASS (mode func)

The model writer sets the SDC's derates aside while it times the block, so each model was compared with the block
timed from the netlist and the SPEF without them. The input checks then agreed to 0.002 ps. The output arcs read 3.7
to 9.1 ps late at the 5 fF load, and output hold 7.0 to 40.6 ps optimistic, because a model has one clock-to-output
arc, the latest. These fix the check's bounds of 2 ps, 15 ps of output pessimism and 50 ps of output hold optimism.
Against the block's timing with its derates the models are optimistic, which the integration notes give by corner.

.. list-table::
   :header-rows: 1

   * - model minus block, without derates (ps)
     - SS
     - TT
     - FF
   * - input setup and hold
     - 0.0
     - 0.0
     - 0.0
   * - output setup
     - -9.1 to -7.4
     - -6.0 to -5.1
     - -4.2 to -3.7
   * - output hold
     - +14.5 to +40.6
     - +9.7 to +29.3
     - +7.0 to +22.4

Shift mode gave the same differences as functional mode. The fault run failed ``lef/pins``, ``gds/labels`` and
``timing/func/SS`` (``cr1_valid setup: block 1172.1 ps, model 1197.1 ps``), as it must.

Run views-2 is ``make views`` on the clock-tree database of 3cd2f39, whose scan-enable nets have names of their own,
with the base's inputs pointed at that database and its placement estimate. Every item passed at each corner in both
modes (``VIEWS PASS``), with no SPEF node left unfound and the same port differences as views-1. The fault run failed
as before, and the ECO revision failed for want of its database (``views: no input file 'build/eco/route.odb'``).
The ECO revision's constraint files, written on the same database, gave an SDC with the ECO budgets (586.7 ps on
``cr0_valid``, 533.3 ps on ``ig0_valid``) and models that passed the check at SS in both modes.
Nothing was run on a routed database, so the extracted SPEF, the routed abstract and the ECO revision's views are
untested.

Run views-3 is ``make views-base`` and the fault test on the routed database of :doc:`route-4`, with the parasitics
extracted from its routes and its GDS. Every item passes in both modes at each corner (VIEWS PASS), and the check
fails on the faulty set, as it must. The model against the block's own timing without derates, and with them (not
judged)::

    PASS  timing/func/SS: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +14.6 to +37.8 ps, output setup -9.3 to -7.4 ps
    NOTE  timing/func/SS: against the block's timing with its derates, 873 ports, model minus block: input hold +0.0 to +23.3 ps, input setup +0.0 to +34.7 ps, output hold +23.0 to +63.8 ps, output setup +0.7 to +23.5 ps
    PASS  timing/func/FF: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +7.0 to +20.3 ps, output setup -4.3 to -3.7 ps

The ECO revision's views were not written, since its routed database does not exist yet.
