Engine region and the mended link reset
=======================================

Run r21 is ``make signoff`` at commit b7c6351, from an empty build folder, eight flow threads on cores 0 to 7.
It builds the RTL of commit 36ac55a, where ``pkt_in_ready`` is gated after its register by the ``clk_ctl`` edge
copy of ``rst_ctl_n``, with three flow changes: the engine region for global placement
(``flow/place_region.tcl``), the clock gates held open in every shift-mode timing session
(``flow/shift_gates.tcl``, used by the tree step's shift-mode hold repair and by the post-route ECO), and slew
repair in the ECO's skew session. The commits after b7c6351 change documents, checks that run outside the flow,
and CI, and none of the flow's stage inputs.

Cause and fix
-------------

In runs r17 to r20 the global placer put the lanes in two groups, one of them beside G0 on the west side, and the
lanes' pair sums and the solver's last reduction stage missed setup at SS by 70.6 ps with ideal clocks (r19).
No later stage recovered that. The engine region holds the lanes, the solver and every cell whose loads all lie in
them inside a box in the north centre while global placement runs, and is removed before repair (``doc/plan.rst``,
Floorplan).

==================================  ============  ============  ==============================================
placement, clk_tx setup at SS,      r19           r21           note
ideal clocks
==================================  ============  ============  ==============================================
after global placement's repair     -68.6 ps      +16.3 ps      ``3_4_place_resized.log``, final line
after legalization                  -70.6 ps      +12.9 ps      ``grackle_place.rpt``
==================================  ============  ============  ==============================================

Run r21
-------

==============================  ===========================================================================
stage                           result (r21)
==============================  ===========================================================================
synthesis                       153,367 cells; 4 min 30 s
placement                       engine region: 73,891 cells and 10,195 um2 in the 20,524 um2 beside G1, G2
                                and the vector memory. clk_tx setup +12.9 ps at SS, hold with ideal clocks
                                -14.5 ps at FF (``grackle_place.rpt``). Global placement 22 min 6 s, repair
                                16 min 30 s
clock tree and its repair       setup repair ended at +2.3 ps (against the 30 ps margin), hold at -13.7 ps
                                with 11,923 hold buffers; 25 min 49 s. Own clock-tree check on
                                ``4_cts.odb``: clk_tx 339/72 ps, clk_orx 174/30 ps
shift-mode hold, gates open     -16.9 ps before, +14.6 ps after, 396 buffers
global route                    no overflow; setup repair ended at +10.1 ps, 723 hold buffers; 16 min 18 s
detailed route                  0 violations after 1 h 11 min 20 s (5,687, 4,926, 58, 7, 7 and 0 violations
                                after its optimization passes), router's peak 28.4 GB
post-route stage                extracted setup +30.2 ps at SS, hold +1.8 ps at FF; no SLVT swap needed
ECO, skew session               one net within 5% of a slew limit, no register to delay; 14 hold buffers
                                (hold at FF +1.8 to +8.0 ps)
ECO, hold sessions              func at FF -12.5 ps before (the reference register of one corner), 5 cells;
                                shift at FF +1.4 ps before, 1 cell; TT and SS none
ECO routing                     0 violations after 16 min 56 s of routing (72, 68, 68 and 0 after its
                                passes), router's peak 26.9 GB; the ECO took 41 minutes in all
final report                    setup +30.1 ps at SS, hold +8.0 ps at FF (``6_grackle_timing.rpt``)
==============================  ===========================================================================

The flow ran from 03:23 to 07:08. The lanes (green) and the solver (red) stand together between the Gram
memories, with the solver's vector files to the west and the lanes to the east of the north centre.

.. image:: r21_route_layout.png

r21's routed layout, drawn from its ``6_final.odb`` by ``scripts/layout_picture.py`` (colours as in the
README's picture).


Trials on the way
-----------------

==================================================  ==========================================================
trial                                               result
==================================================  ==========================================================
untimed global placement of r19's netlist with the  6,062 of 9,398 engine registers in the box: the placer
region as a plain region (instances added to a      honours only power-domain groups
dbRegion)
the same as a power-domain group, 62 to 192 um      every engine cell in the box, but the placer raised the
across                                              region's density to 0.78
first make signoff (commit 32c5db3)                 stopped in global placement: ORFS sources the hook inside
                                                    a procedure, so the region's settings were local there
second make signoff (commit 2040222), box 40 to     repair ended at +16.6 ps, but the placer had put engine
226 um, stopped after placement                     cells over G1, G2 and the vector memory
the same with a box of 30 to 236 um and 100 um up,  +30.0 ps after repair, -66.4 ps after legalization, which
four threads                                        moved cells up to 16.6 um
the macros in the box joined to the group (commit   every macro clear
b7c6351), untimed
commit b7c6351 with a box of 30 to 224 um and 100   -119.9 ps after legalization (52 endpoints), on lane 2's
um up, four threads                                 accumulator, whose operand came through two repeaters
==================================================  ==========================================================

The last trial shows that the region does not fix the placement inside it: a box 10 um wider to the west and 10
um shorter at the bottom, placed with four threads instead of eight, left lane 2's accumulator 120 ps short. The
box of the flow is the one that r21 placed; no other box was carried through to routing.

Sign-off
--------

The sign-off run of ``make signoff`` failed two checks, electrical and slack, each only on the rows that
``signoff/pending`` still held for r20's misses ("nothing fails under the pending row: remove the row"), and the
thirteen other checks that had finished by then passed. The run was stopped there, the rows were removed
(commit 2512f41, which changes nothing else),
and the rest of the ``make signoff`` recipe ran again on the same build: ``make gds views`` found every stage up
to date and ran nothing, then ``signoff run signoff/grackle_dpd.toml --record -j 14`` and ``make own-checks``::

   PASS  electrical   13 of 13 items passed, 511 s
   PASS  slack        45 of 45 items passed, 530 s
   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.5336e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22553 wire_length_um=1.0709e+06 power_mw=95.602 period_ns=1.0172 setup_slack_ns=0.030132 hold_slack_ns=0.008038 timed_endpoints=83969 exceptions=17 excepted_endpoints=2297 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF PASS grackle_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks``, the last step of the recipe::

   PASS clock_tree: clk_tx 339/72, clk_orx 174/30, clk_ctl 227/50, SRAM lead 33 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.5% of cells (5899 of 166949), limit 25%
   PASS hold_fix_area: hold-fix cells 952.3 um2, 4.22% of 22552.5 um2 standard-cell area, limit 10%
   PASS tt_hold: func worst hold slack +15.5 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack +15.5 ps, total 0.0 ps, 0 violating endpoints
   PASS outline: die 266.652 x 213.300 um, aspect and RTL freeze outline met
   PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete
   PASS reset_xcheck (odb)
   PASS scan_shift
   own checks: 0 of 8 did not pass

The TT hold check found a clock and both edges at all 20,497 register clock pins in each mode, with the four
clock gates held open in shift mode.

Every check of the sign-off passed: bench 18 of 18, gatesim 24 of 24, equiv 6 of 6, crossings 8 of 8, coverage
(99.9% of lines, 99.7% of branches), mutants (29 of 30, 14 of 20 in control logic), rtl, clocks 16 of 16,
routing, drc, lvs, power and ir (1.38%). Setup at SS is +30.1 ps, on lane 3's accumulator; hold is +8.0 ps at FF
in both modes. The worst slew is 318.8 ps at SS against 320 ps, on a placement buffer's input. The record item
wrote r21's figures over ``runs/signoff.csv``; they are kept as ``runs/r21_signoff.csv``, and ``signoff.csv``
was restored to release 1.0's figures.


Checks outside the flow
-----------------------

The own TT hold check now holds the clock gates' SE at 0 in shift mode and requires a clock and both edge
arrivals at every register clock pin. On r20's routed block it passes at +12.7 ps in both modes with all 20,497
register clock pins clocked; the same check without SE held at 0 fails in shift mode with 15,609 register clock
pins without both clock edges, and on a copy with one lane register taken off its clock net it fails in both
modes. The floorplan check holds the band between the macro rows to 83 um; it passes on r20's placement (82.94
um on the row grid) and in CI at commit edb4393, and rejects CI's damaged layout with a band of 40.9 um, which the
former 28 um limit passed.

The reset port check passes on r21's synthesized netlist with one note: the ``clk_ctl`` edge copy now drives
``pkt_in_ready`` through the AND gate, and its D pin copies the synchronizer's asynchronously cleared second
stage. The check passes a port register that holds nothing but a reset in this way, and still fails on
``tests/cases/reset_ports_async.v`` and the new ``reset_ports_data_copy.v``.

On a clean clone of commit edb4393 with an empty HOME, ``.ci/run`` passed 17 of 17 steps in 19 min 23 s (flow
threads on cores 8 to 14, beside r21). Its install step now takes NumPy and pytest from the distribution, since
the system's Python refuses pip.

Not run or open
---------------

* ``signoff run --release`` was not run, so r21 is not a release.
* The flow stages ran once, at commit b7c6351; the sign-off and own checks that count ran at commit 2512f41 on
  that build. No ``make signoff`` ran from an empty build folder at 2512f41 itself, whose flow inputs are those of
  b7c6351.
* One box was carried through to routing. A trial box 10 um wider to the west and 10 um shorter at the bottom
  missed setup by 119.9 ps at placement (four threads), so the region does not settle the placement inside it.
* The own-check self-test (``make own-checks-selftest``, on r20's results) saw every check fail on its damaged
  copy, the new unclocked-register case in both modes included, except the TT hold check on the damaged clock
  leaves, which still stops at its parasitics test (16 drivers with partial parasitics) before it times hold, as
  in r12.
