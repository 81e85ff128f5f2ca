Flow runs
=========

Each row is one run of the flow, with the stage that it reached. WNS and TNS are setup slack at the slow corner
and hold the worst hold slack at the fast corner, over all clocks, with ideal clocks before the clock tree, as
``grackle_place.rpt`` in the run's report folder gives them, and from the flow's extracted final report
(``6_grackle_timing.rpt``) for a run that reaches GDS. Overflow is global routing overflow and DRC the detailed
router's count, both blank until a run reaches those stages. Area is standard-cell area without macros. A
record of each run that decided something is kept beside this table.

==================================  =============  ========  ========  =========  ========  ===  ==========
run                                 stage reached  WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC  area (um2)
==================================  =============  ========  ========  =========  ========  ===  ==========
:doc:`r01_first_synthesis`          floorplan                                                    21,659
:doc:`r02_timing_driven_placement`  stopped in GP                                                20,353
:doc:`r03_power_grid_stacks`        floorplan                                                    20,353
:doc:`r04_first_placement`          placement      -799      -947.5    -14.8                     23,130
:doc:`r05_placement_pipelined`      placement      -670      -543.0    -14.7                     21,989
:doc:`r06_placement_repaired`       placement      -9.1      -0.12     -14.8                     21,609
:doc:`r07_first_full_pass`          GDS            -26.7     -0.46     +1.5       0         0    23,238
:doc:`r08_clean_backend`            GDS            -40.6     -0.88     +7.7       0         0    23,091
:doc:`r09_register_names`           placement      -10.9     -0.13     -14.7                     21,590
:doc:`r10_placement_margins`        placement      +22.6     0.00      -14.5                     21,803
:doc:`r11_routed_margins`           GDS            +21.4     0.00      +3.3       0         0    22,531
:doc:`r12_clean_signoff`            signed off     +30.5     0.00      +8.7       0         0    22,556
:doc:`r13_icarus_rewrite`           global route   +21.3     0.00      -14.7      0              21,102
:doc:`r14_reproduction`             signed off     +30.5     0.00      +8.7       0         0    22,556
:doc:`r15_router_memory`            signed off     +25.7     0.00      +8.6       0         0    22,556
:doc:`r17_port_resets` (r16)        routed         -14.1     -0.05     -14.8      0         0
:doc:`r17_port_resets`              sign-off run   -45.8     -0.37     -1.8       0         0    22,656
:doc:`r17_port_resets` (r18)        sign-off run   -48.6     -0.38     +4.1       0         0    22,563
:doc:`r19_route_eco`                sign-off run   -98.7     -2.48     +2.0       0         0    22,633
:doc:`r19_route_eco` (r20)          sign-off run   -88.7     -0.74     +1.9       0         0    22,643
:doc:`r21_engine_region`            signed off     +30.1     0.00      +8.0       0         0    22,553
==================================  =============  ========  ========  =========  ========  ===  ==========

``signoff.csv`` holds the figures of r12's sign-off run (``signoff run --record`` from ``make signoff``, sources
of commit 4fa7306). Run r14, the same at commit 9128427, rewrote it unchanged. Run r15 routed r12's global-routed
block on coarser gcells and did not write it.
Runs r17 to r20 wrote their figures over it with ``--record``, and each time it was restored to r12's; their
figures are in their records. Run r21 signed off, and its ``--record`` output is kept as ``r21_signoff.csv``,
while ``signoff.csv`` stays release 1.0's.
