Placement with setup repair
===========================

Two things changed after r05. First, ``repair_timing`` alone, run on the r05 placement outside the flow,
took clk_tx setup WNS from -670 to -58 ps (TNS -543 to -8.1 ns, 420 endpoints left) for 0.2% more area. The
synthesized netlist uses the smallest drives and ABC maps many adders as ripple chains of MAJ cells, so most of
r05's miss was sizing. The flow now repairs setup right after the placement resize step
(``flow/place_repair.tcl``, ``POST_RESIZE_TCL``). Second, the paths that sizing could not fix were shortened
in the RTL (commits 86d7f20, 98a0f54 and 2832fd0): the solver's exponent adds run a cycle after the
normalizer, its residual and element stages take their rounding bits in a carry-save row, the lane array
writes its recirculation store from the mirror accumulators, and the basis generator and sequencer read
registers only at their wide adders. The CG iteration stays at 280 cycles.

A clean ``make place`` on commit 44cab04 took 56 minutes on eight threads, 37 of them in the resize and repair
step, which shared the machine with other runs.

=================================  ==============  ==============
figure                             r05             r06
=================================  ==============  ==============
cells after synthesis              158,359         153,302
logic cells (buffers, ties aside)  146,502         141,408
flops before the scan swap         20,340          20,427
cells placed, taps aside           153,352         148,045
standard-cell area after repair    21,989 um2      21,609 um2
die                                268.002 x       266.652 x
                                   214.380 um      213.300 um
=================================  ==============  ==============

Slack with ideal clocks and placement parasitics (``grackle_place.rpt``). The r05 column is before any repair,
the r06 column after the repair in the placement stage. Before that repair, r06 read -409 ps with 915 failing
endpoints.

=======  =========  ======================  ======================  ==================
corner   clock      r05 setup WNS           r06 setup WNS (TNS)     r06 hold WNS
=======  =========  ======================  ======================  ==================
slow     clk_tx     -670 ps (3,517)         -9.1 ps (-0.12 ns, 47)  +0.4 ps
slow     clk_orx    +51 ps                  +2.3 ps                 +10.5 ps
slow     clk_ctl    +657 ps                 +708 ps                 +10.3 ps
fast     clk_tx     +179 ps                 +309 ps                 -14.8 ps (649)
fast     clk_orx    +435 ps                 +427 ps                 -1.7 ps (16)
fast     clk_ctl    +876 ps                 +904 ps                 -1.7 ps (30)
=======  =========  ======================  ======================  ==================

Placed setup is within the -51 ps target on every clock. Hold is repaired after the clock tree. The worst
clk_tx path is an exponent sum in the solver that ABC mapped as a ripple chain::

   u_cg_solver.direction_room[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)       58
   OR2, 11 x MAJx2, XNOR2 (carry chain of a 12-bit sum)               594
   INV, OA211, AO21, AO21, AOI21, AND2, AND3, AO21, AO22, NAND2,
   AND5, AO21, AOI21 (clip and select)                                 967
   u_cg_solver.stream_p_amount[4]$_DFFE_PP_/D     required 958, slack -9.1

Checks on this placement: ``scripts/check_floorplan.py`` passed all 108 items, ``signoff run --early`` gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed, and the scan shift simulation
passed on all 16 chains.

The placement, coloured by unit as in r05, is ``place_layout.png``.
