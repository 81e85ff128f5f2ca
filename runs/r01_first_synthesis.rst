First synthesis
===============

The RTL was synthesized at the slow corner with LVT and RVT cells, flat, with DFFHQx4 and every SLVT cell kept
out, first with an empty adder map, ``-noabc`` and the ABC speed script. The floorplan stage then turned every
flop into a scan flop, removed ABC's buffers and sized the core at 53%.

==================================  ==============  ======================
figure                              plan            measured
==================================  ==============  ======================
cells after synthesis               about 50,500    171,651
of which buffers and ties                           13,037
flops (all become scan flops)                       20,392 and 17 with asynchronous reset
standard-cell area after the swap   about 7,000     21,659 um2
macro area                          8,788 um2       8,788 um2
core at 53%                         193 x 154 um    268.4 x 213.8 um
die                                                 272.700 x 218.160 um
==================================  ==============  ======================

Flops by unit, from the flop names of the flat netlist::

   5673 u_cg_solver       3667 u_mac_array      3555 u_analysis_bank   2603 u_basis_gen
   1581 u_fb_capture      1398 u_ctl_link        698 u_adapt_seq        280 u_ref_capture

The tool's own lines::

   scan swap: 20392 flops replaced by scan flops
   outline: cells 21659 um2, macros 8788 um2, core 268.4 x 213.8 um, die 272.700 x 218.160 um (1.2500:1)

Two other settings were tried on the same RTL, each in a build folder of its own:

================================================  ========  =========  ===========  ===========
settings                                          cells     buffers    logic cells  area (Yosys)
================================================  ========  =========  ===========  ===========
empty adder map, ``-noabc``, ABC speed script     171,335   12,988     158,347      29,726
stock adder map (FAx1, HAxp5)                     162,167   10,513     151,654      27,590
empty adder map, ``-noabc``, ``ABC_AREA = 1``     161,989   10,428     151,561      28,605
================================================  ========  =========  ===========  ===========

Diagnosis: the block is more than three times its planned size in cells and area, whatever the settings. Every
variant holds more than the 150,000 logic cells (buffers and ties aside) that the sign-off size check allows
against the locked ceiling of 100,000 cells, so the size check will fail until the RTL gets smaller. The
settings move the count by 5%, far less than the plan's "by half". The first settings stay, because the closing
notes found them fastest on this kit. Their timing against the other two after placement was not compared.

The macros keep their places relative to the core edges, so the floorplan grows with the core, and the band
over the south macros widens from 28 um to 88 um.
