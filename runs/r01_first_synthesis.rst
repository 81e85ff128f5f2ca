First synthesis
===============

The RTL was synthesized at the slow corner with LVT and RVT cells, an empty adder map, ``-noabc`` and the ABC
speed script, flat, with DFFHQx4 and every SLVT cell kept out. The floorplan stage then turned every flop into
a scan flop, removed ABC's buffers and sized the core.

================================  ==============  ==============
figure                            plan            measured
================================  ==============  ==============
cells after synthesis             about 50,500    155,323
of which ABC buffers                              11,442
flops                                             19,048
scan flops after the swap                         19,460
standard-cell area                about 7,000     20,353 um2
macro area                        8,788 um2       8,788 um2
core at 53%                       193 x 154 um    262.7 x 209.2 um
die                                               266.976 x 213.570 um
================================  ==============  ==============

Flops by unit, from the flop names of the flat netlist::

   5566 u_cg_solver       3415 u_mac_array      3051 u_analysis_bank   2378 u_basis_gen
   1581 u_fb_capture      1399 u_ctl_link        590 u_adapt_seq        280 u_ref_capture

The tool's own lines::

   scan swap: 19460 flops replaced by scan flops
   [INFO RSZ-0026] Removed 12338 buffers.
   outline: cells 20353 um2, macros 8788 um2, core 262.7 x 209.2 um, die 266.976 x 213.570 um (1.2501:1)

The block is three times its planned size in cells and area. About 144,000 of the cells are logic cells
(buffers and ties aside), which is close to the 150,000 that the sign-off size check allows against the locked
ceiling of 100,000 cells. The macros keep their places relative to the core edges, so the floorplan scales with
the core and the 28 um band over the south macros widens to 83 um. The planned size in the specification and
the area figures of the plan need correcting from this synthesis, as the plan foresees, unless the RTL gets
smaller.

Not tried yet: the stock adder map, ``ABC_AREA``, and hierarchical synthesis, which would move the count.
