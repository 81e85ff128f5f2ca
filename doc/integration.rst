Integration notes
=================

Grackle-DPD is delivered as one hard block, ``grackle_dpd``, of 266.652 x 213.300 um in ASAP7. Its signal pins
lie on all four edges, its supplies are M8 and M9 straps, and one M7 track in three is left free over the whole
block for your buses. This page is for you as the chip team that places the block in a transmit chain. What the
block does at its ports is specified in :doc:`interface`, and its structure and floorplan in :doc:`plan`.

Every figure on this page names the run that produced it. The hand-off views of each run are built by
``make views`` into ``build/flow/views``.

Connections
-----------

* Tap ``ref_data`` at the predistorter output, which is the amplifier input. A tap ahead of the predistorter
  makes successive adaptations undo their own correction.
* Drive ``clk_tx`` and ``clk_orx`` from the same reference at 983.04 MHz. Their phase may be anything and may
  drift, because every path between them goes through a dual-clock FIFO.
* Feed ``coef_data``, ``coef_addr`` and ``coef_strobe`` to the predistorter's coefficient memory. A strobe may
  come in any ``clk_tx`` cycle during the write-out of a subband, and the port never waits.
* Connect the packet link to the control fabric on ``clk_ctl``.
* Tie ``test_mode`` and ``scan_en`` low in functional operation.

Pin map
-------

Every signal pin is registered right at its pin inside the block, except ``pkt_out_ready``, which enables the
output registers, and ``pkt_in_ready``, which leaves its register through one AND gate with a reset register. The
flow places each group of pins within a
fixed span of its edge, so positions can move within that span from one run to the next. Take the exact
positions from ``grackle_dpd.lef``. The positions below are the pin centres of run r12, measured along the edge
from the block's south-west corner.

=====  =====  ====================================================  =================
edge   layer  pins                                                  position (um)
=====  =====  ====================================================  =================
west   M4     ``ref_data[63:0]``, ``ref_valid``                     51.0 to 78.4
west   M4     ``clk_tx``                                            106.8
west   M4     ``rst_tx_n``                                          106.7
west   M4     ``coef_addr[6:0]``, ``coef_data[63:0]``,              170.0 to 201.8
              ``coef_strobe``
east   M4     ``fb_data[63:0]``, ``fb_valid``                       93.9 to 106.6
east   M4     ``rst_orx_n``, ``clk_orx``                            106.7, 106.8
north  M5     ``pkt_in_data[31:0]``, ``pkt_in_valid``,              146.7 to 153.3
              ``pkt_in_ready``
north  M5     ``rst_ctl_n``, ``clk_ctl``                            153.2, 147.7
north  M5     ``pkt_out_data[31:0]``, ``pkt_out_valid``,            150.0 to 153.1
              ``pkt_out_ready``
south  M5     ``scan_out[15:0]``, ``scan_en``, ``scan_in[15:0]``    80.1 to 83.1
south  M5     ``test_mode``, ``scan_clk``                           118.5, 121.9
=====  =====  ====================================================  =================

Port timing
-----------

The block was closed against the budgets below, which are the specification's. A budget is the delay that
your side may take outside the block, counted from the mean clock arrival at the block's port registers.
Every input is assumed to be driven by BUFx2_ASAP7_75t_R, and every output to drive 10 fF.

Functional mode (``test_mode`` and ``scan_en`` low):

===============================================  =========  ==============  ==============
ports                                            clock      outside, max    outside, min
===============================================  =========  ==============  ==============
``ref_data``, ``ref_valid`` (in)                 clk_tx     460 ps          0 ps
``coef_data``, ``coef_addr``, ``coef_strobe``    clk_tx     410 ps          0 ps
(out)
``fb_data``, ``fb_valid`` (in)                   clk_orx    510 ps          0 ps
``pkt_in_data``, ``pkt_in_valid``,               clk_ctl    1,350 ps        0 ps
``pkt_out_ready`` (in)
``pkt_in_ready``, ``pkt_out_data``,              clk_ctl    1,350 ps        0 ps
``pkt_out_valid`` (out)
``scan_in`` (in, held still)                     clk_tx     250 ps          0 ps
``rst_tx_n``, ``rst_orx_n``, ``rst_ctl_n``       none       1,000 ps to     no hold check
                                                            every domain
===============================================  =========  ==============  ==============

``scan_out`` has no function in this mode and is not timed.

Scan shift mode (``test_mode`` and ``scan_en`` high, ``scan_clk`` at 100 MHz): every input other than the
clocks has a budget of 2,500 ps against ``scan_clk``, and so has every output, with 0 ps as the minimum.

The timing models turn these budgets into requirements at the block's own pins. The table gives the worst
pin of each group in the functional mode, read back from the models of run r12 with the clocks arriving at the
block's clock pins without delay and no load beyond the output pin. Setup and hold count from the clock edge at the block's clock
pin, and already hold the block's clock insertion delay, which is why a setup time can be negative.

======  =========  ===============  ==============  ========================
corner  clock      input setup      input hold      clock to output
======  =========  ===============  ==============  ========================
SS      clk_tx     -6.8 ps          157.1 ps        376.3 to 456.8 ps
SS      clk_orx    34.0 ps          81.6 ps
SS      clk_ctl    266.9 ps         59.1 ps         429.8 to 506.3 ps
TT      clk_tx     -55.0 ps         135.9 ps        299.6 to 350.2 ps
TT      clk_orx    -8.9 ps          79.4 ps
TT      clk_ctl    160.9 ps         58.2 ps         308.3 to 356.7 ps
FF      clk_tx     -81.3 ps         129.3 ps        259.2 to 292.9 ps
FF      clk_orx    -31.7 ps         82.3 ps
FF      clk_ctl    102.8 ps         60.0 ps         240.4 to 274.4 ps
======  =========  ===============  ==============  ========================

Clocks and resets
-----------------

==========  ===========  ===========================================================================
clock       frequency    source and rule
==========  ===========  ===========================================================================
clk_tx      983.04 MHz   the transmit chain's clock generator (32 x 30.72 MHz), core clock
clk_orx     983.04 MHz   the observation receiver, same reference as clk_tx, any phase
clk_ctl     400 MHz      the control fabric, asynchronous to both
scan_clk    100 MHz      the tester, used only with ``test_mode`` high
==========  ===========  ===========================================================================

Inside the block each clock enters through a clock multiplexer next to its pin and drives its own tree. The
models give the insertion delay of each tree from the clock pin to the registers as clock-tree-path arcs, the
shortest and the longest with the block's derates. Run r12:

======  ==============  ==============  ==============
corner  clk_tx          clk_orx         clk_ctl
======  ==============  ==============  ==============
SS      226 to 295 ps   145 to 186 ps   114 to 148 ps
TT      183 to 242 ps   118 to 156 ps   94 to 120 ps
FF      161 to 219 ps   104 to 143 ps   84 to 106 ps
======  ==============  ==============  ==============

Each reset is asynchronous and active low. Hold it low for at least its minimum length with every clock that it
clears running. A shorter reset, or one given while one of those clocks is stopped, leaves the feedback or
packet FIFOs undefined until the next full reset.

==============  =========================================  ===============================================
reset           clears                                     minimum length
==============  =========================================  ===============================================
``rst_tx_n``    the clk_tx domain, both packet FIFOs,      24 ``clk_ctl`` cycles (60 ns)
                the feedback FIFO
``rst_orx_n``   the clk_orx domain, the feedback FIFO      24 ``clk_orx`` cycles (24.4 ns)
``rst_ctl_n``   the clk_ctl domain, both packet FIFOs      24 ``clk_ctl`` cycles (60 ns)
==============  =========================================  ===============================================

The resets may be asserted and released in any order, alone or together, because no FIFO release waits for
the other clock. The rules that remain are these:

* After restarting a stopped ``clk_orx``, apply ``rst_orx_n``, because a FIFO side whose clock was stopped
  during a reset has not cleared its pointers.
* After restarting a stopped ``clk_tx``, apply ``rst_orx_n`` too, because the feedback FIFO keeps the entries
  written while ``clk_tx`` stopped, which can delay the feedback without setting ``ALIGN_STALE``.
* After ``rst_ctl_n`` the first word sent on ``pkt_in`` must be a header.
* Commands in flight when ``rst_tx_n`` asserts get no response, so use a response time-out on the host and read
  ``STATUS.TX_RESET_SEEN``.
* After each ``rst_tx_n`` or ``rst_orx_n`` the feedback latency may change by one FIFO entry. Estimate the loop
  delay again from a capture (read the raw memories through ``DEBUG_SELECT`` and ``DEBUG_DATA0`` to
  ``DEBUG_DATA3``) and write ``CAPTURE_OFFSET``, which also clears ``ALIGN_STALE``. Start an adaptation only
  when ``ALIGN_STALE`` is clear.
* With ``test_mode`` high, every synchronized reset follows its pin directly.

Reserved M7 tracks
------------------

The block routes its signals on M2 to M7 and keeps every third M7 track free over its whole height for buses
that cross it. The free tracks are vertical and lie at x = 0.016 + 0.192 k um from the block's west edge, for
k = 0 to 1,388 (1,389 tracks), each 32 nm wide on the kit's M7 grid (offset 0.016 um, pitch 0.064 um). The other
M7 tracks carry the block's own wiring and power vias, and the abstract obstructs exactly that metal on M7.

To keep the free tracks on your M7 grid, place the block in R0 or MX at an x that is a multiple of 0.064 um.
Mirrored about the y axis (MY or R180), the tracks fall between the grid's tracks.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on M8 and M9, and the block uses neither layer for signals.

=====  =====  ==========================================  ============
net    layer  straps                                      count
=====  =====  ==========================================  ============
VDD    M9     vertical, 1.6 um wide, every 21.504 um      12
VSS    M9     vertical, 1.6 um wide, every 21.504 um      13
VDD    M8     horizontal, 0.288 um wide, every 5.4 um     39
VSS    M8     horizontal, 0.288 um wide, every 5.4 um     39
=====  =====  ==========================================  ============

Connect your grid to the M9 straps. M8 and M9 over the block belong to its grid, so route nothing of your own
there.

Static IR drop is limited by the specification to 3% per rail, and the drops of the block and of your grid add.
Fed ideally at its M9 pins, the block drops 1.16% on VDD (8.11 mV) and 1.22% on VSS (8.52 mV) at 95.2 mW in
run r12's sign-off, with the SRAMs at 5 mW per 256x128, 3 mW per 256x64 and 2 mW for the 128x64. Your grid must therefore
deliver both rails to the block's M9 pins within the remaining 1.78%.

SRAM models
-----------

The nine SRAMs (fakeram_256x128, fakeram_256x64 and fakeram7_128x64) have a typical view only. The block's
timing takes that view at every corner with a 10% derate, so every figure that rests on an SRAM path (internal
setup and hold, the block's sign-off slack and its power) is an estimate. The port timing does not pass
through an SRAM, since every port is registered at its pin, but the block's internal closure behind the
ports does.

Timing views
------------

``make views`` writes the following from the final database of a run:

======================================  ==================================================================
file                                    contents
======================================  ==================================================================
``grackle_dpd.gds``                     the layout
``grackle_dpd.lef``                     the abstract: outline, pins, supply pins and obstructions
``grackle_dpd_ss.lib``, ``_tt``,        timing models at SS (0.63 V, 100 C), TT and FF
``_ff``
``grackle_dpd.v``                       the netlist without physical cells (taps, fill, decaps)
``grackle_dpd.spef``                    the parasitics, one file for every corner since the kit has one set
                                        of extraction rules
``grackle_dpd_func.sdc``,               each mode's constraints, with the port budgets resolved to a
``grackle_dpd_shift.sdc``               reference register pin of this layout
``grackle_dpd_model.sdc``               the constraints that the timing models were written from
``hold_fix_area.csv``                   the hold-fix cell area by clock domain
======================================  ==================================================================

Each timing model is written by OpenROAD's ``write_timing_model`` in a session that loads its corner alone,
because with several corners loaded the fast model takes the slow clock-to-output delays. The session reads
the routed database and its SPEF, and the functional constraints without ``set_driving_cell`` and ``set_load``.
A driving cell on a clock port would be counted into every arc and make hold at your level look better than it
is, and the output tables carry their own loads. The clocks are propagated with a source latency of zero.

The models contain setup and hold at every data input against its clock, clock-to-output tables against load
at every output, setup arcs from the resets (their 1,000 ps bound), and the clock-tree-path arcs. The checks
and delays already hold the block's own derates (5% on cells and wires, 10% on the SRAMs), so leave the block
out of your own cell derates. The models leave out:

* the scan shift mode, and every scan port except ``scan_in``, which keeps the functional arcs of its 250 ps
  budget against ``clk_tx``. ``scan_out[15]`` keeps one clock-to-output arc from ``clk_orx`` despite the false
  path, and you can ignore it;
* hold and removal at the reset pins, which have no hold check;
* the dependence of setup and hold on the input slew, which are single values;
* power and leakage;
* supply pins, which appear as plain inputs ``VDD`` and ``VSS`` of zero capacitance.

Read the abstract after the kit's technology LEF, read each model into its own corner, and instantiate
``grackle_dpd``. Time the block with propagated clocks that reach its clock pins: the arcs count from those pins
and already contain the block's insertion delay, and timing does not add the clock-tree-path arcs again. A
clock tree builder that reads them balances the block's registers against yours. For flat timing, read
``grackle_dpd.v`` with ``read_spef -path`` of the block's instance and your own parasitics. The two mode SDCs
are the block's own constraints, for timing it alone.

``make views`` reads every view back before it ends, with ``scripts/check_views.sh``, and fails when one cannot
be read:

* the abstract and the three models in OpenROAD, with the block instantiated in a wrapper netlist: same pins
  and directions in both, every data port of the three clocks with a setup and a hold path at every corner;
* the abstract against the layout and the plan: the frozen outline, every pin on its planned edge, supply pins
  only on M8 and M9, obstructions on M1 to M7, every metal shape of the GDS inside the abstract's pins and
  obstructions on its layer, and no M7 shape of the abstract on a reserved track;
* the netlist with the SPEF and each mode's SDC in OpenSTA at SS, failing on any warning, such as a name that
  matches nothing, and on any net without parasitics.

The abstract is written twice and merged. OpenROAD's abstract writer merges shapes that lie close together,
which closes reserved M7 tracks between two of the block's wires, and draws clock wires of a non-default rule
a few nanometres short of their metal. The M7 obstructions are therefore taken from an exact abstract, and each
clock wire gets an obstruction of its own before the abstract is written.

Hold-fix area
-------------

The specification limits hold-fix cells to 10% of the standard-cell area. The report counts every buffer that
hold repair inserted under the clock domain of the endpoints that it serves. A cell on a scan input serves the
shift paths and counts under ``scan_clk``, and a cell whose endpoints lie in several domains is shared. Run
r12 (``hold_fix_area.csv`` of its views):

=======================  =======  ===========  ================  ======================
domain                   cells    area (um2)   of hold-fix area  of standard-cell area
=======================  =======  ===========  ================  ======================
clk_tx                   2,074    151.19       14.3%             0.67%
clk_orx                  263      19.17        1.8%              0.09%
clk_ctl                  347      25.30        2.4%              0.11%
scan_clk                 9,582    698.53       65.9%             3.10%
shared                   2,267    165.26       15.6%             0.73%
all                      14,533   1,059.46     100%              4.70%
=======================  =======  ===========  ================  ======================

Of the shared cells, 2,256 serve clk_tx and scan_clk together, mostly on SRAM write data whose register also
feeds the next scan flop. The standard-cell area is 22,556.0 um2.

Acceptance
----------

The requirements accept the block when sign-off passes, TT hold and the hold-fix area share meet their limits,
and the outline is unchanged from RTL freeze. Run r21 built the current sources with one ``make signoff`` from an
empty build folder (``runs/r21_engine_region.rst``):

==============================  ==========================================================================
item                            result in r21
==============================  ==========================================================================
sign-off                        SIGNOFF PASS, 28 checks passed, 6 not applicable (frozen, antenna, rebuilt,
                                levels, faults, record)
TT hold, functional mode        +15.5 ps, no violating endpoint, a clock and both edges at all 20,497
                                register clock pins (``make own-checks``, ``tt_hold``)
TT hold, shift mode             +15.5 ps, no violating endpoint, every register clocked, the clock gates
                                held open
hold-fix area                   952.3 um2, 4.22% of 22,552.5 um2 standard-cell area, limit 10%
outline                         266.652 x 213.300 um, the RTL freeze's outline (``outline``)
own checks                      8 of 8 passed
==============================  ==========================================================================

Release 1.0 (run r12) met the same items: SIGNOFF PASS with 28 checks, TT hold +15.0 and +6.4 ps, hold-fix area
4.70%, 8 of 8 own checks. The pin positions, port timing and hold-fix table above are r12's; r21's views are
built by ``make views`` from its build.

Open items
----------

Run r21 signed off the current sources, and ``signoff/pending`` is empty. No release was cut from r21, so release
1.0 (run r12) is still the released block. The items below stay open on the current sources.

==================================  ==========================================================================
item                                state
==================================  ==========================================================================
placement of the engine             a region keeps the lanes and the solver together during global
                                    placement; a trial with a slightly different box missed setup by
                                    119.9 ps at placement, so the margin rests on the box that r21 placed
four-state reset simulation         Icarus compiles a copy of ``rtl/`` with three constructs rewritten
                                    (``tests/xcheck/icarus_rewrite.patch``), proven equivalent first. Icarus
                                    forms under ```ifdef`` fail the sign-off's design check
                                    (``rtl/tool_switches``)
mutants                             seven survivors, each listed with its reason in :doc:`verification`
SRAM models                         typical view only: every figure that rests on an SRAM path is an estimate
timing models                       ``scan_out[15]`` keeps one clock-to-output arc from ``clk_orx``
==================================  ==========================================================================
