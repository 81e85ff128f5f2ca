First full pass to GDS
======================

Run r07 takes the r06 placement (RTL of commit 2832fd0) through the clock trees, global and detailed routing,
fill and GDS, then runs ``signoff run signoff/grackle_dpd.toml`` complete and the project's own checks. The
placement, clock-tree and global-route stages ran on eight threads, detailed routing on fourteen
(``make route NUM_CORES=14 FLOW_CPUS=0-13``).

The clock-tree stage ran with an earlier ``flow/clock_repair.tcl`` whose search for an SRAM's tree net also
followed the new SRAM buffers, so ``u_gram3`` hangs behind ``u_gram2``'s buffer in this run (its lead is
-18.6 ps at SS, so timing is not affected). The committed script skips those buffers, so a rebuild from the
committed files hangs ``u_gram3`` on a register-tree net of its own.

Clock trees
-----------

``scripts/check_clock_tree.tcl`` on ``4_cts.odb`` (SS, propagated clocks, placement parasitics, no derates):

==========  =======  ===============  ==========  ===========================
clock       sinks    insertion        skew        limit
==========  =======  ===============  ==========  ===========================
clk_tx      18,718   412.0 ps         65.7 ps     350 ps, 80 ps (insertion missed)
clk_orx     1,176    235.9 ps         30.9 ps     350 ps, 80 ps
clk_ctl     544      211.3 ps         36.0 ps     reported only
==========  =======  ===============  ==========  ===========================

The clk_tx insertion misses by 62 ps (R14). The path runs from the port on the west edge through the SLVT
mux, a trunk to the clock gates near the middle of the die, the gate and six buffer levels below it, where one
gate (``u_gate_solver``) drives about 5,700 sinks. The SRAM clock pins lead the registers that feed them by
-46.7 to 57.0 ps. Seven memories stay within 40 ps at every register, and ``u_sub_ref`` (53.8 ps) and ``u_vec``
(57.0 ps) exceed it at some registers while their mean leads are 37.6 and 33.2 ps.

Hold repair after the tree inserted 11,641 buffers for 8,632 endpoints, most of them scan inputs where a chain
passes from one clock-gate branch to another, and 205 more after global routing. Setup after the tree's repair
was -10.2 ps at SS with placement parasitics.

Global route
------------

No overflow (``Max H / Max V / Total Overflow`` 0 on every layer), 1,241,666 um of wire, 164,702 cells.
The M7 reservation kept 1,389 of 4,166 tracks free, and M7 carried 0.1% of the routing. After the repair at
global route, setup was -18.4 ps with 8 failing endpoints (TNS -0.05 ns) and hold met with its 15 ps margin.

Detailed route
--------------

Detailed routing needed 47.8 GB at its peak, the whole of this machine's memory, and ran with a swap file
beside it (about 5 GB of it was used). The first iteration left 24,068 violations and the second 3,704, and the
router ended with none::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 07:42:11, elapsed time = 00:38:11, memory = 42526.75 (MB), peak = 47801.96 (MB)

The whole route stage, pin access included, took 44 minutes on fourteen threads.

Sign-off
--------

``signoff run signoff/grackle_dpd.toml``, complete, in both modes at SS, TT and FF, on ``6_final.odb`` and
``6_final.gds``. The pending list of that run still held rows from before routing, and a check with nothing
to fail under its row fails for that alone, so the run ended with ``SIGNOFF FAIL`` and 11 checks passed by its
verdict line. The table gives the result of each check's own items, by which 24 passed. The pending list now
holds only the checks that missed on their own items.

==================  =======================================================================================
check               result in r07
==================  =======================================================================================
lock, design        passed
bench, coverage     passed (12 runs; 99.9% lines, 99.6% branches)
mutants             passed (10 survivors listed in the run)
gatesim             passed, every run on the synthesized and the final netlist from four starts
size, structure     passed
crossings           passed
equiv               passed
rtl                 open: 4,541 of 20,122 registers and 219 of 930 macro inputs not matched to the RTL
placement, macros   passed
routing             passed (the router's checker afresh, opens, shorts)
grid, antenna       passed (the kit has no antenna rules)
power, ir           passed: 99.7 mW at TT, drop 1.18% on VDD and 1.24% on VSS
parasitics          passed
corners             passed
slack               open: 11 of 45 items missed, all on scan and test paths (below)
clocks              open: one lockup latch's clock pin at 83 ps of slew at TT (limit 60)
electrical          open: slew on 133 pins at SS, worst 1.10 ns on the unbuffered scan_clk net at the clock
                    muxes; three scan ports reach logic without a buffer
sdc, constrained    passed
exceptions          passed, with a note that the false paths inside scan_clk need the project's proof
drc                 open: 16 markers of M6.AUX.3 near (260.6, 89.0), in 119 of 594 windows
lvs                 passed (SRAMs as black boxes)
goals               passed (CG iteration against its bound, lane count)
record              open: no runs/signoff.csv yet
==================  =======================================================================================

The slack misses::

   setup/func/SS        -2.018 ns  scan_in[0] to u_ctl_link.u_command_fifo.store[4][6]/SI, 54 endpoints
   hold/shift/SS        -0.093 ns  u_fb_capture.u_fifo.store[3][64] to u_fb_capture.word_valid/D, 87 endpoints
   output_hold/shift/SS -0.058 ns  u_ctl_link.u_responder.pkt_out_data[31] to pkt_out_data[31], 34 endpoints
   removal/shift/FF     -0.015 ns  rst_tx_n to g_tx_copy[0].stage/RESETN, 8 endpoints

The shift-mode hold misses at the FIFO words' readers are paths whose capture does not happen in that mode: every
scan flop loads SI while the chains shift. After the run the shift constraints dropped the D hold checks of
those readers, with the reason beside the exception and the proof in the plan's Test section. Two more
exceptions were tried and taken out again, because the constrained check requires a clocked port to keep its
hold check: a false path from ``scan_in`` in the functional mode, which also removed the bound on the chain's
crossing into clk_ctl, and a hold false path on the functional outputs in shift mode. A maximum delay on the
reset pins in shift mode was also taken out, since in test mode the reset pins drive the whole reset tree
through the bypass and not only the synchronizers. The scan_in setup miss in the functional mode, the shift
output hold and the shift removal from ``rst_tx_n`` stay open. They need the scan inputs timed against their
own shift budget in the functional mode and hold buffers on the test-mode paths, which the flow does not repair
because it times the functional mode only.

With the committed constraints, ``signoff run --only slack,sdc,constrained,exceptions`` on the same database
gives::

   setup/func/SS        -2.018 ns  scan_in[0] to u_ctl_link.u_command_fifo.store[4][6]/SI, 54 endpoints
   output_hold/shift/SS -0.058 ns  u_ctl_link.u_responder.pkt_out_data[31] to pkt_out_data[31], 34 endpoints
   hold/shift/SS        -0.044 ns  scan_in[6] to u_raw_ref.wdata_q[126]/SI, 7 endpoints
   removal/shift/FF     -0.015 ns  rst_tx_n to g_tx_copy[0].stage/RESETN, 8 endpoints

A run with the scan_in paths cut showed the rest of clk_tx at -26.7 ps on 38 endpoints at SS
(``u_cg_solver.lane_group[2]`` to ``u_mac_array.group_real[3][27]``), clk_orx and clk_ctl met, and functional
hold met at SS, TT and FF. In the rerun with the committed constraints, sdc, constrained and exceptions passed
(SIGNOFF PARTIAL, slack open).

The own-check self-test on damaged copies of these results saw every check fail as intended except TT hold,
which failed on the damaged copy because the swapped cells were left without parasitics, and not on a hold miss.

Own checks
----------

``make own-checks`` on the same results:

===============  ======  ============================================================================
check            result  figure
===============  ======  ============================================================================
clock_tree       FAIL    clk_tx insertion 412 ps, skew 66 ps; clk_orx 236 ps, 31 ps; SRAM lead up to 57 ps
slvt_share       PASS    4.8% of cells (7,868 of 164,943)
hold_fix_area    PASS    864 um2, 3.72% of 23,238 um2 (clk_tx 778, clk_orx 63, clk_ctl 23 um2)
tt_hold          FAIL    func +2.3 ps; shift -74.8 ps on 142 endpoints (the paths above)
outline          PASS    266.652 x 213.300 um, 1.2501:1, equal to the RTL freeze
routing_layers   PASS    kept M7 tracks free and obstructed, nothing above M7 but supply
reset_xcheck     PASS    no control output unknown after reset, on the final netlist
scan_shift       PASS    16 chains on the final netlist
===============  ======  ============================================================================

Not done in this run: a repair step after detailed routing, buffering of the scan_clk net ahead of the clock
muxes, and a cure for the clk_tx insertion delay, which needs the clock gates nearer their sinks or fewer
levels below them.
