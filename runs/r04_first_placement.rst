First placement
===============

The synthesized RTL of r01 went through the whole flow to detailed placement with ``make place``: floorplan
from utilization and aspect ratio, macros and pins by query, taps, the power grid, wire-length driven global
placement, chain stitching, port buffering, design repair and detailed placement. It took 30.5 minutes on
eight threads: synthesis 6, floorplan 3, global placement 5, resize 9 and detailed placement with the flow's
checks and report 7.

Slack with ideal clocks and placement parasitics, before any timing repair (``grackle_place.rpt``):

=======  =========  ===========  ============  =====================  ===========
corner   clock      setup WNS    setup TNS     failing endpoints      hold WNS
=======  =========  ===========  ============  =====================  ===========
slow     clk_tx     -799 ps      -946.4 ns     4,694                  +10.6 ps
slow     clk_orx    -61 ps       -1.1 ns       52                     +10.4 ps
slow     clk_ctl    +655 ps      0             0                      +21.8 ps
fast     clk_tx     +19 ps       0             0                      -14.8 ps (631)
fast     clk_orx    +429 ps      0             0                      -1.7 ps (6)
fast     clk_ctl    +875 ps      0             0                      +4.7 ps
=======  =========  ===========  ============  =====================  ===========

Other figures: 165,556 placed cells (taps and macros aside) with 23,130 um2, 56% utilization after repair,
0.1% SLVT, global placement overflow 29 tiles (0.02%), 5,312 buffers from ``repair_design``. Scan: 20,392 scan
flops in 16 chains of 1,274 or 1,275, two lockup latches, 46 synchronizer first stages kept ahead of their
second stage, and ``scan_en`` through 54 branch and 1,275 leaf buffers.

The worst clk_tx path starts at a solver control flop that selects a wide operand::

   u_cg_solver.at_beta_norm$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_R)       92   fanout 6
   load_slew3804/Y, load_slew3803/Y (BUFx16f)                        226
   _265550_/Y (NAND2x2)                                              340   fanout 37
   ... 28 more levels of OR5, MAJ, AO and OA cells ...
   u_cg_solver.eb[10]$_DFFE_PP_/D                                   1764   required 964, slack -799

Its first 900 ps go to decoding and fanning out one control bit, and the rest to an exponent adder, so the
fix lies in the RTL (a registered, duplicated select, or a stage in the exponent logic) rather than in repair.
The worst clk_orx path runs from ``orx_stage``, the clk_orx reset copy, through 1,000 FIFO word enables
(1,020 ps against 964 ps), which buffering during timing repair should recover.

The flow's own checks passed: the placement check (every endpoint constrained, the four reset synchronizer
inputs bounded by their ``set_max_delay``, VDD and VSS reaching every cell) and ``scripts/check_floorplan.py``
with 0 failures. The same script reported seven failures on a copy in which ``u_gram2`` was turned to MX and
moved over ``u_sub_fb`` and ``coef_strobe`` was moved to the east edge (``tests/cases/floorplan_damage.tcl``).

Not done: clock tree, timing repair, routing, and the timing of the two other synthesis settings of r01. The
design changed in the RTL during the run, so this placement is of the working tree at 22:42, not of a commit.
