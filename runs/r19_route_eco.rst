Mended reset copies rebuilt, and a post-route ECO
==================================================

Run r19 is ``make signoff`` at commit b4e91f4, from an empty build folder, eight flow threads on cores 0 to 7:
the RTL of commit 54425aa (the clk_ctl port reset copy taken from the synchronizer's second stage) with the
clock-tree step of commit 16a2a41. Run r20 took r19's build up to detailed routing (copied with its stage
stamps, so nothing before the post-route stage ran again) through the flow of commit be4861e, which adds an ECO
stage after the post-route repair (``flow/route_eco.tcl``), eight flow threads on cores 8 to 14. The ECO was
first tried on run r18's routed block.

Run r19
-------

==============================  ===========================================================================
stage                           result (r19)
==============================  ===========================================================================
synthesis                       152,530 cells; 4 min 53 s
placement                       clk_tx setup -70.6 ps at SS (TNS -1,510.2 ps, 56 endpoints), hold with ideal
                                clocks -14.8 ps at FF (``grackle_place.rpt``); r17 -14.1 ps, r12 +22.4 ps.
                                Global placement 16 min 24 s, repair 26 min 0 s
clock tree and its repair       setup repair stopped at -102.5 ps against the 30 ps margin, hold at -4.0 ps
                                with 13,550 hold buffers; 16 min 57 s
shift-mode hold                 +15.0 ps with 483 buffers
global route                    no overflow; setup repair ended at -108.6 ps against the 30 ps margin
                                (``u_mac_array.pair_sum[2][31]``), 58 buffers, 645 hold buffers; 23 min 20 s
detailed route                  0 violations after 1 h 14 min 49 s (47,720, 5,228, 4,450, 91, 10, 10, 6 and 0
                                violations after its passes), router's peak 27.3 GB
post-route stage                extracted setup -98.7 ps at SS (total -2,518.0 ps, 77 endpoints), hold +2.0 ps
                                at FF; 8 cells swapped to SLVT, setup unchanged
==============================  ===========================================================================

The mended reset copy changed a handful of cells in the control domain, and the placement moved again: the
lanes (green) lie in two groups, as in r17, one of them at x = 25 to 45 um on the west side, and the worst
endpoints are the lanes' pair sums (launched from lane 4's products in the west group) and the solver's last
reduction stage (``u_cg_solver.stage_sum_real[40]``, ``stage_sum_imag[38..40]``).

.. image:: r19_route_layout.png

r19's routed layout, drawn from its ``6_final.odb`` by ``scripts/layout_picture.py`` (colours as in the
README's picture of r12).

``make signoff`` ran the sign-off command with ``-j 7`` and then the own checks::

   PASS  crossings    8 of 8 items passed, 162 s
   FAIL  electrical   11 of 13 items passed, 953 s
           fail slew/func/FF: 4 pins over; worst _172787_/A 0.3208 ns (at most 0.32), _172764_/A 0.3207 ns (at most 0.32)
           fail slew/shift/FF: 4 pins over; worst _172787_/A 0.3208 ns (at most 0.32), _172764_/A 0.3207 ns (at most 0.32)
           fail setup/func/SS: -0.098743 ns (at least 0), u_mac_array.g_lane[4].u_multiply.product[1]$_DFF_P_/QN to u_mac_array.pair_sum[2][31]$_DFF_P_/D; 76 of 41858 endpoints miss, by 2.483 ns in all [open: ...]
           fail hold/shift/FF: -0.005289 ns (at least 0), scan_in[1] to u_analysis_bank.g_multiplier[1].u_multiplier_i.low_part[1]$_DFF_P_/SI; 1 of 41806 endpoints miss, by 0.005289 ns in all [open: ...]
   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.5253e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22633 wire_length_um=9.7069e+05 power_mw=94.956 period_ns=1.0172 setup_slack_ns=-0.098743 hold_slack_ns=-0.005289 timed_endpoints=83970 exceptions=17 excepted_endpoints=2299 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF FAIL grackle_dpd (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL clock_tree: clk_tx insertion, clk_tx skew; clk_tx 354/88, clk_orx 181/42, clk_ctl 146/9, SRAM lead 15 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.2% of cells (5318 of 167307), limit 25%
   PASS hold_fix_area: hold-fix cells 1070.0 um2, 4.73% of 22632.7 um2 standard-cell area, limit 10%
   PASS tt_hold: func worst hold slack +10.9 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack +3.7 ps, total 0.0 ps, 0 violating endpoints
   PASS outline: die 266.652 x 213.300 um, aspect and RTL freeze outline met
   PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete
   PASS reset_xcheck (odb)
   PASS scan_shift
   own checks: 1 of 8 did not pass

(The two ``[open: ...]`` tails, which repeat the pending rows of r18, are cut here.) Every other check passed:
bench 18 of 18, gatesim 24 of 24, equiv 6 of 6, rtl, coverage, mutants, crossings 8 of 8, clocks 16 of 16,
routing, drc, lvs, power and ir. The crossings check, which failed in r17 and r18, passes on the mended RTL. The
four slew misses are the loads of one net, ``net18761``, which a BUFx10 placement buffer drives to 110 pins;
they exceed the fast corner's 320 ps limit by under 1 ps. The record item wrote r19's figures over
``runs/signoff.csv``, which was restored to release 1.0's figures.

The ECO, tried on run r18's block
---------------------------------

The post-route stage can only swap cells between flavours, and the failing paths were SLVT throughout. The ECO
added after it delays the clocks of registers whose data arrive late (useful skew), repairs hold, and routes
the nets that it changes (``doc/plan.rst``). It was developed on r18's routed block (its build
folder, cores 8 to 14, beside r19), with ``signoff run --only slack,clocks,routing`` into a scratch folder as
the judge:

=====================================================  ==================================================
trial on r18's ``5_2_route.odb``                       result
=====================================================  ==================================================
three corners in one session, both modes                setup at SS -48.6 to +0.9 ps (17 buffers on the
                                                       pair sums' clocks); 30 hold buffers in the
                                                       functional session, 75 in shift mode; router 0
                                                       violations, 28 min, 26.7 GB. Sign-off: setup +1.3
                                                       ps, functional hold at FF +0.3 ps, shift hold at
                                                       FF -6.5 ps, clocks and routing pass
the same with hold repaired one mode and corner at a   every hold session found nothing in shift mode,
time                                                   where sign-off had found -6.5 ps
clock gates passing the clock in shift mode            the shift session at FF gave sign-off's reference
                                                       register and its -6.5 ps path exactly
=====================================================  ==================================================

Two faults of the flow's own timing came out of these trials, and the ECO avoids both. The port delays refer
to the register whose clock arrives nearest the mean over the corners loaded, so a session with three corners
chose another register than sign-off, which loads one, and read hold at FF 8 to 15 ps better; the ECO repairs
hold one mode and corner at a time. In shift mode ``scan_en`` holds each clock gate's SE pin at 1, and OpenSTA
then passes no clock through the gate, so every register behind a gate was unclocked; the ECO holds SE at 0
with the enable free before the constraints are read. The clock-tree step's shift-mode repair
(``flow/shift_hold.tcl``) and the own TT hold check (``scripts/check_tt_hold.tcl``) read the shift constraints
without that, so they time no register behind a clock gate in shift mode; sign-off does. Neither was changed
here.

Run r20
-------

The first attempt (commit be4861e, from 22:31) ran the post-route repair and the ECO's editing sessions, and its
router stopped in the third pass with DRT-1231 on the scan input of
``u_ctl_link.u_response_fifo.write_hold[12]``, a register that the edits did not touch. Commits 1b25afa and
065b4d9 make the routing step remove the wires of such a pin's net and the Makefile try again. Their editing
sessions are unchanged, so the edited block of the first attempt was kept, and the routing step and the rest
were run by hand with the Makefile's commands at commit 065b4d9: routing with that pin's net unrouted, fill,
then ``make gds views``, ``signoff run --record -j 12`` and ``make own-checks``.

==============================  ===========================================================================
session                         result (r20, the flow's extraction)
==============================  ===========================================================================
post-route repair               setup -98.7 ps at SS, 77 endpoints; 8 cells swapped to SLVT
skew, three corners             -98.7 to -88.6 ps with 59 buffers in six passes (26 leaf nets in the
                                first); 168 times a register was left alone, nearly all for want of hold
                                slack at its D input (``u_cg_solver.stage_sum_real[40]`` needs 94 ps and
                                has 13 ps to spare); then 53 hold buffers
hold, func at FF, TT, SS        -14.6 ps at FF before, 18 buffers; TT +12.6 ps and SS +23.2 ps, none
hold, shift at FF, TT, SS       -5.0 ps at FF before, 4 buffers; TT +12.6 ps and SS +23.2 ps, none
routing                         0 violations after 19 min 20 s of routing (366, 187, 99 and 0 violations
                                after its passes), router's peak 27.1 GB
final report                    setup -88.7 ps at SS (total -737.3 ps), hold +1.9 ps at FF
==============================  ===========================================================================

``signoff run signoff/grackle_dpd.toml --record -j 12`` on r20's build::

   FAIL  electrical   11 of 13 items passed, 915 s
           fail slew/func/FF: 5 pins over; worst _172787_/A 0.3208 ns (at most 0.32), _172764_/A 0.3208 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst _172787_/A 0.3208 ns (at most 0.32), _172764_/A 0.3208 ns (at most 0.32)
   FAIL  slack        44 of 46 items passed, 921 s
           fail pending/hold/shift/FF: nothing fails under the pending row grackle_dpd:slack:hold/shift/FF: remove the row
           fail setup/func/SS: -0.088654 ns (at least 0), u_cg_solver.stage_ta_real[0]$_DFF_P_/QN to u_cg_solver.stage_sum_real[40]$_DFF_P_/D; 25 of 41858 endpoints miss, by 0.7373 ns in all [open: ...]
   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.5253e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22642 wire_length_um=9.7087e+05 power_mw=95.014 period_ns=1.0172 setup_slack_ns=-0.088654 hold_slack_ns=0.001917 timed_endpoints=83970 exceptions=17 excepted_endpoints=2299 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF FAIL grackle_dpd (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, crossings, clocks (16 of 16, with the skew buffers on the tree), routing, drc and lvs
among them. The first slack failure is the pending row of r19's shift-mode hold miss, which r20 no longer
has. Worst hold over all modes and corners is +1.9 ps.

``make own-checks`` on r20's build::

   FAIL clock_tree: clk_tx insertion, clk_tx skew; clk_tx 354/88, clk_orx 181/42, clk_ctl 146/9, SRAM lead 15 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.2% of cells (5318 of 167441), limit 25%
   PASS hold_fix_area: hold-fix cells 1075.5 um2, 4.75% of 22642.5 um2 standard-cell area, limit 10%
   PASS tt_hold: func worst hold slack +12.7 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack +3.6 ps, total 0.0 ps, 0 violating endpoints
   PASS outline: die 266.652 x 213.300 um, aspect and RTL freeze outline met
   PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete
   PASS reset_xcheck (odb)
   PASS scan_shift
   own checks: 1 of 8 did not pass

The clock-tree check reads the tree as built, before the ECO, so it gives r19's figures: on r19's placement the
tree step left clk_tx 4 ps over the insertion limit and 8 ps over the skew limit (r18's placement: 343/72).

The ECO took the setup miss from -98.7 to -88.7 ps and from 76 endpoints to 25, and every hold check now
passes, shift mode at FF included. The worst endpoints are the solver's last reduction stage, whose registers
cannot wait for their data without breaking hold at their own inputs; they need a shorter path from
``stage_ta_real``, or a placement that keeps the solver's reduction together, which takes a new run from
placement. The slew miss is one placement buffer's net, which no stage after placement repairs.

Outcome
-------

The RTL of the port mends (commits 29b2dcb and 54425aa) passes the sign-off's logic checks on a routed layout:
bench 18 of 18, gatesim 24 of 24, equivalence 6 of 6, crossings 8 of 8, coverage and mutants, in both r19 and
r20. The layout misses setup at SS by 88.7 ps and one net's slew at FF by under 1 ps; ``signoff/pending`` holds
both with r20's figures.

Not run: ``signoff run --release`` (nothing here is released), the own-check self-test, and a clean
``make signoff`` of commit 065b4d9 from an empty build folder (r20 reused r19's build up to detailed routing,
whose inputs the later commits did not change).
