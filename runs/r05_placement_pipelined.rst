Placement after the datapath pipelining
=======================================

After r04 the solver and lane datapaths were pipelined in the RTL (commit 585914c). A clean ``make place`` on
that commit, with the functional SDC giving the scan ports their shift budget against clk_tx, took 29.9
minutes on eight threads.

=================================  ==============  ==============
figure                             r04             r05
=================================  ==============  ==============
cells after synthesis              171,651         158,359
logic cells (buffers, ties aside)  158,614         146,502
scan flops                         20,392          20,340
cells placed, taps aside           165,556         153,352
standard-cell area after repair    23,130 um2      21,989 um2
die                                272.700 x       268.002 x
                                   218.160 um      214.380 um
buffers from repair_design         5,312           5,201
=================================  ==============  ==============

Slack with ideal clocks and placement parasitics, before any timing repair (``grackle_place.rpt``):

=======  =========  ===========  ============  =====================  ==============
corner   clock      setup WNS    setup TNS     failing endpoints      hold WNS
=======  =========  ===========  ============  =====================  ==============
slow     clk_tx     -670 ps      -543.0 ns     3,517                  +0.1 ps
slow     clk_orx    +51 ps       0             0                      +10.3 ps
slow     clk_ctl    +657 ps      0             0                      +10.7 ps
fast     clk_tx     +179 ps      0             0                      -14.7 ps (627)
fast     clk_orx    +435 ps      0             0                      -1.8 ps (13)
fast     clk_ctl    +876 ps      0             0                      -1.6 ps (5)
=======  =========  ===========  ============  =====================  ==============

The failing clk_tx endpoints lie in ``u_cg_solver`` (2,039), ``u_mac_array`` (1,140), ``u_basis_gen`` (192),
``u_adapt_seq`` (73), ``u_analysis_bank`` (54), ``u_ctl_link`` (17) and ``u_fb_capture`` (2). Of the 3,517, 86
miss by more than 400 ps, 1,008 by 200 to 400 ps, 948 by 100 to 200 ps and 1,475 by less. The worst path is
still in the solver's exponent logic::

   u_cg_solver.at_product_norm$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_R)    161   fanout 22
   load_slew3924/Y (BUFx16f)                                          233
   INV, AND2, OR3, AND2, AND2, AND3, AND2, AND3, AND3 (fanout 11 to 17 each)  963
   OR5, AOI21, AO21, five MAJ, OR3, OR3, OR2, XOR2, OA21                     1629
   u_cg_solver.eb[11]$_DFFE_PP_/D                                           required 959, slack -670

Half of it decodes one control flop into a wide select, and the other half is a carry chain of an exponent
sum. The clk_orx miss of r04 is gone with the registered reset copies.

Checks: the placement check passed (every endpoint constrained, the four foreign reset synchronizer inputs
bounded by their ``set_max_delay``, VDD and VSS reaching every cell), ``scripts/check_floorplan.py`` passed
108 items with none failed (starting utilization 53.0%, outline 1.2501:1, 16 chains of 1,271 or 1,272 flops,
100 M7 stack positions all on free tracks), and ``signoff run --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passed.

Not done: clock tree, timing repair and routing. The placement-stage TNS is an upper bound, since no
``repair_timing`` has run yet, but the 86 paths beyond 400 ps need RTL changes.

The placement, coloured by unit: solver red, lanes green, bank blue, basis orange, feedback capture purple,
link magenta, sequencer yellow-green, reference capture cyan, and macro pin edges yellow. Cells whose name
carries no unit are grey, which after flat synthesis is most combinational cells.

.. image:: place_layout.png
