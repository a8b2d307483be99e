Hand-off views of route-5
=========================

``make views-base`` wrote the base revision's hand-off views from the routed database of route-5 (RTL of 9cbef51)
into build/views/base (GDS, LEF abstract, Verilog netlist with and without physical cells, SPEF at SS, TT and FF, the
SDC of both modes, and Liberty models at SS, TT and FF, each written in a session that loads its corner alone), and
checks/views_check.py read the set back. It took 15.7 minutes. Every item passes (29 of 29)::

    PASS  timing/func/SS: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +13.2 to +37.8 ps, output setup -9.0 to -7.3 ps
    PASS  timing/func/FF: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +6.5 to +19.1 ps, output setup -4.3 to -3.6 ps
    VIEWS PASS /var/cache/rcu-wt-gate/views/base

The check's fault test (tests/cases/views_faults.py, run by ``make views``) was not run on this set; it failed as it
must on the frozen base's set (run views-3). The ECO revision's views were not written, since the ECO has no routed
database of this RTL.
