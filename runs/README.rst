Flow runs
=========

Each row is one run of the flow on the committed RTL, with the stage that it reached. Slack is at the slow
corner for setup and the fast corner for hold, with ideal clocks before the clock tree, taken from
``grackle_place.rpt`` in the run's report folder. Overflow is global routing overflow and DRC the detailed
router's count, both blank until a run reaches those stages. Area is standard-cell area without macros. A
record of each run that decided something is kept beside this table.

=====================================  ==============  ==========  ============  ==========  ========  =====  ==========
run                                    stage reached   WNS (ps)    TNS (ns)      hold (ps)   overflow  DRC    area (um2)
=====================================  ==============  ==========  ============  ==========  ========  =====  ==========
:doc:`r01_first_synthesis`             floorplan                                                              20,353
:doc:`r02_timing_driven_placement`     stopped in GP                                                          20,353
:doc:`r03_power_grid_stacks`           floorplan                                                              20,353
=====================================  ==============  ==========  ============  ==========  ========  =====  ==========
