Atomic end of an adaptation and port resets
===========================================

The RTL of commit 29b2dcb changes three things at the block's ports. ``ctl_regfile`` holds ``BUSY`` and ``STEP``
for the one cycle in which the sequencer's event pulses reach the outcome flags, so ``STATUS`` changes in one
cycle at the end of an adaptation, and an abort executed in the last cycle of the last solve now ends it with
``ABORTED``. The registers that drive output ports (the coefficient port, ``pkt_in_ready`` and
``pkt_out_valid``) take reset copies that assert at a clock edge instead of at the reset pin's own time. The
clk_tx reset copy for the coefficient port moved out of the per-unit copies, and the solver's coefficient index
and value lost their reset. Nothing else changed in ``rtl/``, ``flow/``, ``constraints/`` or the outline.

Runs r16 and r17 built this RTL with ``make signoff`` from an empty build folder, eight flow threads on cores 0
to 7. Run r16 (commit 86e917e, detailed routing on the global router's gcells) stopped when the machine was
restarted during its post-route stage, and its build folder was lost with it. Run r17 is the same flow at commit
1650d8c, whose only change to the flow is ``DETAIL_ROUTE_GCELLS=2`` by default. Both runs gave the same figures
from synthesis to global routing, stage by stage, as the flow repeats exactly at a fixed thread count.

Tests of the change
-------------------

=========================================  ==================================  ===============================
test                                       RTL of d44177f (before)             RTL of 29b2dcb
=========================================  ==================================  ===============================
bench ``status_end``                       fails, 22 errors                    passes
bench ``abort_end``                        fails, 16 errors                    passes
``make reset-ports`` on ``1_2_yosys.v``    fails, 74 paths                     passes, 106 output registers
=========================================  ==================================  ===============================

On the old netlist the reset check found ``rst_tx_n`` at the D pins of the 72 coefficient port registers
through ``g_tx_copy[8].stage``, and ``rst_ctl_n`` at those of ``pkt_in_ready`` and ``pkt_out_valid`` through
``u_rst_ctl.second_stage``. It found no path to ``pkt_out_data``. On r17's synthesized netlist::

   PASS reset_ports: no path from rst_tx_n, rst_orx_n, rst_ctl_n to the 106 D pins of the 106 output registers (coef_addr 7, coef_data 64, coef_strobe 1, pkt_in_ready 1, pkt_out_data 32, pkt_out_valid 1) among 20499 sequential cells, functional mode test_mode = 0, scan_en = 0

Stages
------

==============================  ===========================================================================
stage                           result (r17; r16 the same through global route)
==============================  ===========================================================================
synthesis                       28,189 um2 (r12 28,207 um2), 4 min 10 s
placement                       151,104 cells, 21,132 um2; clk_tx setup -14.1 ps at SS (TNS -47.9 ps, 8
                                endpoints), hold with ideal clocks -14.8 ps at FF (``grackle_place.rpt``);
                                r12 +22.4 ps. Global placement 16 min 45 s, repair 21 min 36 s
clock tree and its repair       own check fails on ``4_cts.odb``: clk_tx 360.9/110.6 ps against 350/80;
                                clk_orx 172.2/18.3 ps, SRAM leads 5.9 to 30.6 ps. Setup repair stopped at
                                -69.3 ps against the 30 ps margin, hold at -29.9 ps on input-port registers
                                (RSZ-0064) with 13,751 hold buffers; 12 min 55 s
shift-mode hold                 -70.1 ps, then +15.0 ps with 721 buffers
global route                    no overflow; setup repair ended at -75.0 ps against the 30 ps margin
                                (``u_mac_array.pair_sum[2][31]``), 94 buffers, 715 hold buffers, hold met
                                with the margin; 22 min 41 s
detailed route, r16             global router's gcells: 0 violations after 1 h 23 min 55 s (38,341, 4,267,
                                2,745, 50, 2 and 2 violations after its passes), router's peak 47.8 GB, up to
                                5.3 GB of swap with tree trials running beside it on cores 8 to 14
detailed route, r17             0 violations after 1 h 3 min 21 s on gcells of 1.14 um (26,609, 4,560, 4,032, 78, 6 and 6
                                violations after its passes), router's peak 27.9 GB, stage 28.6 GB
post-route stage                extracted setup -45.8 ps at SS (total -368.2 ps, 18 endpoints), hold -1.8 ps at FF (4
                                endpoints); no cell on a failing path could become SLVT, so none was swapped
views                           every view read back (functional netlist: setup -45.8 ps, hold +8.2 ps at SS); hold-fix
                                area 1,107.1 um2, 4.89% of 22,656 um2
==============================  ===========================================================================

The placement repair left eight clk_tx endpoints failing, where r12's placement had 22 ps to spare on the
same paths. They are the carry chains of the lanes' pair sums and accumulators and of the solver's last
reduction stage (``u_cg_solver.stage_sum_imag[39]`` -14.1 ps, ``u_mac_array.pair_sum[2][31]`` -10.8 ps).
Their cells were already SLVT after the repair, so the post-route stage, which swaps flavors only, cannot
mend them. The RTL change touched none of these paths; the placement moved with the changed reset copies.

.. image:: r17_route_layout.png

r17's routed layout, drawn from its ``6_final.odb`` by ``scripts/layout_picture.py`` (colours as in the README's
picture of r12). The lanes (green) spread from the east half to a group at x = 25 to 45 um on the west side,
further than in r12, and that west group holds the launching registers of the failing pair-sum paths, whose
pair sums lie in the east.

Clock tree
----------

The own check on r17's ``4_cts.odb``::

   clock_tree: clk_tx   18778 sinks  insertion  360.9 ps  skew  110.6 ps insertion over skew over
   clock_tree:         latest u_gram1.req_q$_SDFF_PN0_/CLK, earliest u_ref_capture.pair_count[3]$_SDFFE_PP0P_/CLK
   FAIL clock_tree: clk_tx insertion, clk_tx skew; clk_tx 361/111, clk_orx 172/18, clk_ctl 164/30, SRAM lead 30 ps (insertion/skew limits 350.0/80.0, lead 40.0)

The tree runs from the clk_tx mux driver at the west edge (2.7, 106.7 um) through ``delaybuf_1`` to the register
tree's root near the middle of the die (133.6, 126.1 um), then down four levels to the leaves. Three things made
it late or uneven on this placement. ``u_gram0`` and ``u_gram1`` hung their SRAM buffers straight on a
second-level net (``clknet_2_0_0``) through wires of about 100 um, which made the west fourth-level buffers 20
to 39 ps later and gave the latest sinks. Four registers or latches hung directly on fourth-level nets, a level
ahead of the leaves, and the earliest of them (``u_ref_capture.pair_count[3]``, 250 ps) set the skew. And some
fourth-level buffers drove leaves 40 to 60 um away: ``clkbuf_4_10_0`` in the south-east corner through wires of
28 to 46 ps, and ``clkbuf_4_5__f_clk_lanes`` lanes leaves at x = 25 to 42 um through 49 to 52 ps.

Trials of the tree step on r17's placement, cores 8 to 14, the own check's clk_tx figures (insertion/skew in ps,
the tree without its timing repair unless stated):

==================================================================  ==============
trial                                                               clk_tx
==================================================================  ==============
flow of 1650d8c                                                     361/111
leaf buffer for registers on upper nets, SRAM taps beside drivers  351.3/80.5
the same and buffers on tree wires over 40 ps, before the SDC       351.3/80.5
the same at 30 ps, no test of the result                            410.8/140.2
late leaves moved beside the next driver up                         stopped, both moves rejected
leaf buffers, SRAM taps, tree wires over 40 ps, kept where better   343.2/72.4
the same, whole tree stage with timing repair (seven threads)       343/72, passes
==================================================================  ==============

The last row is the tree step of commit 16a2a41, which run r18 took through the rest of the flow.

Sign-off
--------

``signoff run signoff/grackle_dpd.toml --record -j 7`` on r17's build, pinned to cores 0 to 7 while run r18 used
the others (``make signoff`` was stopped as it reached this step and the step was run by hand with fewer jobs;
the command and the build are those of ``make signoff``)::

   FAIL  crossings    6 of 8 items passed, 222 s
           fail reset/rst_tx_n: rst_ctl_n to u_rst_ctl.first_stage: stage 1 of 2 (u_rst_ctl.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_rst_ctl.edge_stage, u_rst_ctl.second_stage
           fail synchroniser/u_ctl_link.u_command_fifo.read_pointer[3]: u_ctl_link.u_response_fifo.write_pointer[3], u_fb_capture.u_fifo.write_pointer[4]: matches no crossing that an earlier entry has not taken
   FAIL  slack        42 of 45 items passed, 794 s
           fail setup/func/SS: -0.045841 ns (at least 0), u_mac_array.g_lane[4].u_multiply.product[1]$_DFF_P_/QN to u_mac_array.pair_sum[2][31]$_DFF_P_/D; 18 of 41858 endpoints miss, by 0.3682 ns in all
           fail hold/func/FF: -0.001805 ns (at least 0), u_coef_port.coef_data[40]$_SDFF_PN0_/QN to u_cg_solver.coef_value[2]$_DFF_P_/SI; 4 of 41803 endpoints miss, by 0.003698 ns in all
           fail hold/shift/FF: -0.003875 ns (at least 0), scan_in[4] to u_analysis_bank.g_multiplier[2].u_multiplier_q.carry[21]$_DFF_P_/SI; 6 of 41806 endpoints miss, by 0.007894 ns in all
   FAIL  clocks       14 of 16 items passed, 1404 s
           fail slew/func/TT: 92.033 ps (at most 60), u_gram0.addr_q[7]$_DFF_P_/CLK; 1 of 20488 pins over
           fail slew/shift/TT: 92.033 ps (at most 60), u_gram0.addr_q[7]$_DFF_P_/CLK; 1 of 20488 pins over
   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.527e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22656 wire_length_um=9.7444e+05 power_mw=95.276 period_ns=1.0172 setup_slack_ns=-0.045841 hold_slack_ns=-0.003875 timed_endpoints=83970 exceptions=17 excepted_endpoints=2299 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF FAIL grackle_dpd (not signed off): 25 passed; failed: crossings, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench (18 of 18), gatesim (24 of 24), equiv, coverage, mutants, routing,
drc, lvs, electrical, power and ir. The record item wrote r17's figures over ``runs/signoff.csv``; that file was
restored to release 1.0's figures, which ``--release`` compares against, and r17's stand in the line above.

The crossings failure is a fault of the RTL change. The new clk_ctl port copy sampled the synchronizer's first
stage, which must feed the second stage alone. Commit 54425aa takes the copy from the second stage. The copy
still falls at the first ``clk_ctl`` edge after ``rst_ctl_n`` falls, and now rises one edge after the second
stage, so the link's port registers leave reset one cycle later than the rest of the domain. The second failure
is the configuration's: synthesis of the new RTL kept two Gray pointer top bits under their Gray names, which an
earlier entry takes, and the entry that listed their binary names matched nothing; the entry now lists only the
one kept under its binary name. On a floorplan database of the mended RTL, ``signoff run --only crossings`` with
the database swapped in a scratch copy of the configuration passed both items. Its only failure there was the
entry for the scan chain that ends on a FIFO word, since the chains are stitched at placement::

   fail other/u_fb_capture.u_fifo.store*: u_fb_capture.u_fifo.store*, scan_out*: matches no crossing that an earlier entry has not taken

The setup failure is on the lanes' pair sums. The path is r12's 40-bit carry chain, in SLVT throughout, 947 ps
from clock to data, but the launching register's clock arrives 77 ps after the capturing register's (321.3 ps
through ``clkbuf_leaf_3_clk_lanes``, whose 74 ps includes the long wire from ``clkbuf_4_5__f_clk_lanes``,
against 243.8 ps at ``pair_sum[2][31]``). The same endpoints failed by 10 to 14 ps at placement with ideal
clocks, where r12 had 22 ps to spare, so the placement and the tree both cost slack here. The hold failures are
under 4 ps, on a coefficient port register into the solver's scan input and on a scan input in the bank.

The clock slew failure is one of the registers that the tree builder left on an upper tree net:
``u_gram0.addr_q[7]`` hangs on the fourth-level net ``clknet_4_13_0_clk_tx_root_regs`` beside its 18 leaf
buffers, 43 um west of the driver (read from r17's ``6_final.odb``).

Own checks
----------

``make own-checks`` on r17's build::

   FAIL clock_tree: clk_tx insertion, clk_tx skew; clk_tx 361/111, clk_orx 172/18, clk_ctl 164/30, SRAM lead 30 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.2% of cells (5341 of 167789), limit 25%
   PASS hold_fix_area: hold-fix cells 1107.1 um2, 4.89% of 22656.4 um2 standard-cell area, limit 10%
   PASS tt_hold: func worst hold slack +1.6 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack +4.8 ps, total 0.0 ps, 0 violating endpoints
   PASS outline: die 266.652 x 213.300 um, aspect and RTL freeze outline met
   PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete
   PASS reset_xcheck (odb)
   PASS scan_shift
   own checks: 1 of 8 did not pass

Run r18
-------

Run r18 took r17's synthesis, floorplan and placement (copied, with their stage stamps, so nothing before the
tree ran again) through the tree step of commit 16a2a41 and the rest of the flow, eight flow threads on cores 8
to 14, beside r17's sign-off run.

==============================  ===========================================================================
stage                           result (r18)
==============================  ===========================================================================
clock tree and its repair       own check passes on ``4_cts.odb``: clk_tx 343/72 ps, clk_orx 172/18 ps, SRAM
                                lead at most 29 ps. Setup repair stopped at -60.6 ps against the 30 ps margin
                                (r17 -69.3 ps), hold at -11.3 ps (r17 -29.9 ps) with 12,827 hold buffers
                                (r17 13,751); 18 min 44 s
shift-mode hold                 +15.0 ps with 385 buffers (r17 721)
global route                    no overflow; setup repair ended at -74.1 ps against the 30 ps margin
                                (``u_mac_array.pair_sum[2][31]``), 92 buffers, 667 hold buffers; 23 min 8 s
detailed route                  0 violations after 1 h 17 min 6 s (47,523, 5,239, 4,303, 99, 14, 4, 4 and 0
                                violations after its passes), router's peak 26.2 GB, stage 26.8 GB
post-route stage                extracted setup -48.6 ps at SS (total -379.1 ps, 18 endpoints), hold +4.1 ps
                                at FF, no endpoint failing hold; no cell swapped
==============================  ===========================================================================

The tree step gives the lanes' far leaves a buffer of their own (``clkbuf_wire_222047`` ahead of
``clkbuf_leaf_3_clk_lanes``), but on the placement estimate after the tree the launching register of the
failing pair-sum path still has its clock 81 ps after the capturing one (353.5 against 272.2 ps), so the setup
failure stays: -48.6 ps after routing, against r17's -45.8 ps. The path needs its launch and capture leaves
balanced, or useful skew, which neither step gives. Hold at FF met after routing (+4.1 ps, r17 -1.8 ps).

``signoff run signoff/grackle_dpd.toml --record -j 7`` on r18's build, from a checkout of 16a2a41 (the
configuration and RTL of r17)::

   FAIL  crossings    6 of 8 items passed, 205 s
   FAIL  slack        43 of 45 items passed, 756 s
           fail setup/func/SS: -0.048645 ns (at least 0), u_mac_array.g_lane[4].u_multiply.product[1]$_DFF_P_/QN to u_mac_array.pair_sum[2][31]$_DFF_P_/D; 18 of 41858 endpoints miss, by 0.3791 ns in all
           fail hold/shift/FF: -0.005926 ns (at least 0), scan_in[4] to u_analysis_bank.g_multiplier[2].u_multiplier_q.carry[21]$_DFF_P_/SI; 2 of 41806 endpoints miss, by 0.006193 ns in all
   PASS  clocks       16 of 16 items passed, 1408 s
   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.527e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22563 wire_length_um=9.7259e+05 power_mw=94.914 period_ns=1.0172 setup_slack_ns=-0.048645 hold_slack_ns=-0.005926 timed_endpoints=83970 exceptions=17 excepted_endpoints=2299 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF FAIL grackle_dpd (not signed off): 26 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings items failed as in r17, since the RTL is the same. The clock slew and functional hold at FF now
pass, and so does the own clock-tree check::

   PASS clock_tree: clk_tx 343/72, clk_orx 172/18, clk_ctl 164/30, SRAM lead 29 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.2% of cells (5257 of 166493), limit 25%
   PASS hold_fix_area: hold-fix cells 1011.8 um2, 4.48% of 22562.9 um2 standard-cell area, limit 10%
   FAIL tt_hold: func worst hold slack +13.6 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack -8.8 ps, total -8.8 ps, 1 violating endpoints
   PASS outline: die 266.652 x 213.300 um, aspect and RTL freeze outline met
   PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete
   PASS reset_xcheck (odb)
   PASS scan_shift
   own checks: 1 of 8 did not pass

The TT hold miss in shift mode is one endpoint, ``u_ref_capture.port_valid`` from ``rst_tx_n`` (r17 passed it
with +4.8 ps).

``signoff/pending`` holds r18's two slack misses and its TT hold miss, the last figures of the current flow;
r17's functional hold, clock slew and clock-tree misses passed in r18 and have no row.

Outcome
-------

The RTL change and its tests stand: the three new tests fail on the RTL before it and pass after, and the whole
bench, the unit tests, gate-level simulation and equivalence passed on r17's build. Its layout missed sign-off
on setup, hold by under 4 ps, one clock slew and the clock tree (r17), and with the corrected tree step on setup,
shift-mode hold and the TT hold check (r18), and the RTL itself missed the crossings check,
now mended in commit 54425aa. The mended RTL has been synthesized and floorplanned only, so no layout of the current
sources exists yet. On it the bench (14 runs), the unit tests, ``make xcheck`` and ``make reset-ports`` passed,
and ``signoff run --only design,bench,gatesim,equiv,rtl`` with the floorplan database in a scratch copy of the
configuration passed every item (bench 18 of 18, gatesim 24 of 24, equiv 6 of 6), besides the crossings run
above. The next rebuild starts from it with the tree step of 16a2a41, and has to balance the lanes' tree
or skew the pair-sum paths.

Not run: ``signoff run --release`` (nothing here is released), the own-check self-test, and a clean
``make signoff`` of the current sources.
