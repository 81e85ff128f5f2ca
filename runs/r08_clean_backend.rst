Test ports, new tree and shift-mode hold repair
===============================================

Run r08 rebuilds the block from synthesis with the flow of commit ee88905 and the changes that followed it in
``flow/route_repair.tcl`` and ``flow/final_prepare.tcl``. Synthesis and placement ran on eight threads, the
later stages on twelve. Placement came out as in r06 (clk_tx -9.1 ps on 47 endpoints at SS), since no
placement input changed its result.

What changed
------------

=============================  ============================================================================
change                         reason from r07
=============================  ============================================================================
test-port repeater chains      ``scan_clk``, ``test_mode`` and three scan ports ran unbuffered across the
                               die (slew up to 1.10 ns at the clock muxes)
design repair, test_mode free  the reset bypass behind ``test_mode`` is constant in the functional mode, so
                               no repair had reached it
lockup latch placement         ``scan_lockup_0_0`` sat 80 um from its clock leaf (83 ps clock slew at TT)
BUFx24 root driver, ICGx4      clk_tx insertion 412 ps against 350 ps (R14)
moved to its registers,
no dummy loads
shift-mode hold repair         shift output hold -58 ps, scan_in hold -44 ps, removal -15 ps
post-route stage               routed clk_tx setup -27 ps
via stacks on their rails      16 markers of M6.AUX.3 (312 over the whole die)
scan_in budget 0.25 ns         2.5 ns against one clk_tx period left -2.02 ns at SI pins
=============================  ============================================================================

Clock trees
-----------

``make own-checks`` (``scripts/check_clock_tree.tcl`` on ``4_cts.odb``, SS, placement parasitics):

==========  =======  ==========  ==========  ====================
clock       sinks    insertion   skew        r07
==========  =======  ==========  ==========  ====================
clk_tx      18,718   344.6 ps    74.2 ps     412.0 ps, 65.7 ps
clk_orx     1,176    205.6 ps    40.4 ps     235.9 ps, 30.9 ps
clk_ctl     544      141.9 ps    13.0 ps     211.3 ps, 36.0 ps
==========  =======  ==========  ==========  ====================

Insertion and skew now meet 350 ps and 80 ps on both fast clocks. The SRAM leads still miss at three memories
(``u_sub_fb`` 43.9 ps, ``u_sub_ref`` 54.4 ps, ``u_vec`` 54.4 ps at their earliest registers), while the
Gram memories are clocked up to 50 ps after their registers. The clock-tree step picks each SRAM's tree net
against the mean arrival of the registers whose paths end at the SRAM, and its own report gave leads of -35 to
+24 ps, so the pick and the check do not judge the same set of registers. That mismatch is open.

After the tree's repair, setup was -4.95 ps at SS and hold +12.2 ps with 12,182 hold buffers. The shift-mode
session then found 122 endpoints short of hold (worst -98.2 ps) and ended at +14.9 ps with 495 buffers.
Global routing had no overflow, and setup after its repair was -27.4 ps on 12 endpoints
(``u_mac_array.accumulator[3][37]``). Detailed routing ended with no violations in 42 minutes, with a peak of
47.7 GB and 4 GB of swap.

Post-route repair
-----------------

Extracted, the routed block read -40.6 ps setup (46 endpoints, ``u_mac_array.group_real[1][24]``) and +5.0
ps hold. The first form of the stage repaired on global-route parasitics with buffering and resizing, and then
routed the changed nets again. The detailed router took the block as unrouted (track assignment over all
1.2 million wires, 4.6 million violations in its first pass) and the session ended with a segmentation fault.
A form with threshold-voltage swaps alone ended with a segmentation fault at its first swap in the global
router's netlist callback, until the global router's incremental state was opened first. In its committed
form the stage swapped 3 cells and left setup at -40.6 ps, because the global-route estimate saw only 15
failing endpoints. That swap also dropped the wires of the swapped cells' 11 nets, which the own routing check
found (``11 not`` routed) on the first sign-off attempt. The stage now only extracts, reports and checks that
every signal net has wires, and setup at SS stays open at -40.6 ps.

Netlist names
-------------

The first sign-off run on this layout failed ``structure`` with 14 loops and 14 nets with fighting drivers:
each scan output chain left its old net under the port's name, which is the port in Verilog. The finish
stage now renames such nets (``flow/final_prepare.tcl``), and that stage alone was run again.

Own checks
----------

``make own-checks`` on the final database:

===============  =======  =================================================================================
check            result   figure
===============  =======  =================================================================================
clock_tree       FAIL     clk_tx 345/74 ps, clk_orx 206/40 ps; SRAM lead 54 ps at ``u_sub_ref`` and ``u_vec``
slvt_share       pass     3.0% of cells
hold_fix_area    pass     1,022.6 um2, 4.43% of standard-cell area
tt_hold          pass     func +20.9 ps, shift +15.2 ps
outline          pass     266.652 x 213.300 um
routing_layers   pass     M7 tracks kept, nothing above M7 but supply
reset_xcheck     pass     1,979 samples, no unknown control output
scan_shift       pass     16 chains shift their length and pattern
===============  =======  =================================================================================

On the layout with the port-named nets, ``reset_xcheck`` had failed with an unknown nibble on ``pkt_out_data``
and ``routing_layers`` with 11 unrouted nets. Both pass on the final layout.

Sign-off
--------

``signoff run signoff/grackle_dpd.toml --record``, complete, in both modes at SS, TT and FF, on the final
layout (after the rename)::

   SIGNOFF FAIL grackle_dpd (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: rtl,
   slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  =======================================================================================
check          result in r08
=============  =======================================================================================
structure      passed once the port-named nets were renamed
slack          open: clk_tx setup -40.6 ps at SS (46 endpoints); every hold item passed in both modes
clocks         passed (the lockup latch's clock slew of r07 is gone)
electrical     failed: 97 pins over 0.32 ns at SS, worst 0.366 ns; r07's 1.10 ns test-port nets are gone
routing        failed: the router's checker run afresh finds corner spacing on M2 to M6 (12,995 in all)
drc            failed: V1.M2.EN.2 (40,857), M3.S.6 (2,466), M2.S.6 (382) and 18 database shapes missing
               from the GDS; M6.AUX.3 is gone
lvs            failed on the same 18 missing shapes
rtl            open, as in r07 (runs/r09 for the cause)
other checks   passed (bench, coverage, mutants, gatesim, equiv, crossings, placement, macros, grid,
               power, ir, parasitics, corners, sdc, constrained, exceptions, goals)
=============  =======================================================================================

The routing, DRC and LVS failures are new against r07, whose detailed route was checked clean by the same
run. The flow's own detailed route of r08 ended with no violations, the marker locations lie on ordinary
logic cells (``_198690_``, ``u_basis_gen.ref_q[18]`` and others), not on the new tree or repeater cells, and
their cause was not found in this run. Not checked: whether ``5_2_route_drt.odb`` already carries them, and
whether the GDS of the first finish of r08 (before the rename) had them. ``runs/signoff.csv`` holds this run's
figures.
