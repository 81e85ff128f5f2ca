Reproduction of the signed-off block
====================================

Run r14 is one ``make signoff`` in a fresh checkout of commit 9128427 with an empty build folder, eight flow
threads on cores 0 to 7 (``FLOW_CPUS=0-7``, ``NUM_CORES=8``) and the sign-off on twelve. Its sources differ from
those of r12 (commit 4fa7306) in tests, check scripts, documents and the ``Makefile`` switch that lets CI place
without timing, whose default r14 used. The run was to show that the landed commit rebuilds the signed-off block.

The run took 4 h 14 min (15,261 s; r12: 3 h 57 min). Detailed routing took 89 minutes against r12's
74, because the machine swapped: the router peaked at 47.8 GB and the swap held up to 2.3 GB (r12: 1.7 GB).

Result
------

Every stage gave r12's result. The stage databases hashed alike through ``4_cts.odb``. From global routing on
the binary ``.odb`` files differ, but what they hold does not: the DEF and every net's routing guides written
from r14's and r12's ``5_1_grt.odb`` are byte-identical, detailed routing gave the same wire length
(981,093 um) and via count (1,650,103), and the final DEF, netlist and SPEF (apart from its date line) are
byte-identical. The GDS files differ only in the dates of their 227 library and cell headers. The views that
``make views`` wrote (LEF, Liberty, netlist, hold-fix report) are byte-identical to r12's.

The sign-off run ended as r12's did, with the same figures, so ``signoff run --record`` wrote ``signoff.csv``
unchanged::

   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.5301e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22556 wire_length_um=9.8109e+05 power_mw=95.192 period_ns=1.0172 setup_slack_ns=0.030511 hold_slack_ns=0.001801 timed_endpoints=83692 exceptions=17 excepted_endpoints=2297 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF PASS grackle_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed with r12's figures::

   PASS clock_tree: clk_tx 336/61, clk_orx 215/39, clk_ctl 164/23, SRAM lead 19 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.5% of cells (5888 of 166672), limit 25%
   PASS hold_fix_area: hold-fix cells 1059.5 um2, 4.70% of 22556.0 um2 standard-cell area, limit 10%
   PASS tt_hold: func worst hold slack +15.0 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack +6.4 ps, total 0.0 ps, 0 violating endpoints
   own checks: 0 of 8 did not pass

Not run on r14: ``signoff run --release`` (release 1.0 rests on r12's build), and the own-check self-test.
