Grackle-DPD plan
================

Grackle-DPD is the adaptation engine of one transmit chain's subband predistorter. It captures 1,024 samples of
the transmit reference and of the observation-receiver feedback, splits both into four critically sampled
subbands, forms 20 basis terms per subband from the feedback, and builds each subband's Hermitian Gram matrix and
cross-correlation vector. A conjugate-gradient solve, warm-started from the current coefficients, then gives 20
complex coefficients per subband, and the 80 coefficients leave on the coefficient port. The predistorter itself
is outside the block. Learning is indirect: the basis comes from the feedback and the target is the reference
subband sample at the same time index.

The block is one flat level, ``grackle_dpd``, in ASAP7, with about 50,000 cells and nine SRAMs. This page is the
specification of its structure, floorplan and clocking. :doc:`interface` gives what is seen at the ports,
:doc:`numerics` and :doc:`solver` the arithmetic, :doc:`units` the unit boundaries, and :doc:`design_review` the
faults found in the plan and the tests that cover them.

Data flow
---------

An adaptation runs in steps, each owned by one unit, and only one step uses a memory at a time.

=====================  ===================================================================  ============
step                   work                                                                 cycles
=====================  ===================================================================  ============
clear (after reset)    zero the four Gram memories and the vector memory                    256
capture                512 valid cycles a stream into ``u_raw_ref`` and ``u_raw_fb``        about 1,100
analysis               one raw word in and one subband word out every 8 cycles, per stream  2 x 2,048
build, per subband     115 passes of 246 samples on 8 lanes, write-back overlapped          about 29,000
solve, per subband     warm start, n iterations of at most 300 cycles, final x update       about 1,600
write-out              20 coefficients per subband on the coefficient port                  20
=====================  ===================================================================  ============

At 8 lanes and 4 iterations one adaptation takes about 125,000 cycles (127 us at 983.04 MHz).

Units and size
--------------

===================  ================================================================  =================
unit                 contents                                                          cells (estimate)
===================  ================================================================  =================
``ctl_link``         packet port, skid buffers, framing, packet FIFOs, parser,         3,500
                     register file, status, debug reads
``ref_capture``,     port registers, feedback FIFO, drop counter, pair packing,        3,000
``fb_capture``       capture offset
``analysis_bank``    polyphase bank, 8 real 16x16 multipliers, DFT                     9,000
``basis_gen``        three terms a cycle, delay line, envelope multipliers, clamp      10,000
``mac_array``        8 lanes of 16x16 multiply and 40-bit accumulate, recirculation    12,500
                     store
``cg_solver``        sequencer, r and p files, two multipliers, reciprocal, scales     9,000
``adapt_seq``        sequencing, clear, bounded waits, write-back, pass table          2,500
``coef_port``        coefficient registers                                             1,000
===================  ================================================================  =================

The first synthesis decides the real count, which is recorded in ``runs/``. It came out three times the plan,
and the planned size is corrected here from the two placed runs, with nothing padded or cut:

=====================================  ===============  =================  =================
figure                                 plan             r04                r05 (pipelined)
=====================================  ===============  =================  =================
cells after synthesis                  about 50,500     171,651            158,359
logic cells, buffers and ties aside    \                158,614            146,502
scan flip-flops                        \                20,392             20,340
standard-cell area after repair (um2)  \                23,130             21,989
die (um)                               \                272.700 x 218.160  268.002 x 214.380
=====================================  ===============  =================  =================

Most of the count is in the 16 x 16 multipliers and squarers (about 1,400 cells a multiplier after the carry-save
rewrite), the solver's register files and shifters, and the lanes' recirculation store. The size check allows
1.5 times the 100,000 cells of the locked limits, buffers and ties aside. The synthesis that ``make test`` ran at
commit f142b15 gave 153,009 cells, of which 141,129 are logic cells, so the margin is 8,871 logic cells (5.9%).

The lane count is 8. One CG iteration on a 20-term block may take at most 1,600/LANES + 100 cycles (300 at 8
lanes), and the schedule in :doc:`solver` takes fewer. Above 8 lanes the 210 triangle reads bind: 12 lanes would
need about 282 cycles against a bound of 233. Four lanes would loosen the bound to 500 cycles and make the
block smaller, but not by much. Synthesized alone with the flow's settings at the same commit, ``mac_array`` has
this size:

=====================  ===========  ===========  ===========
figure                 4 lanes      8 lanes      difference
=====================  ===========  ===========  ===========
cells                  21,369       32,709       11,340
logic cells            19,481       30,378       10,897
area (um2, Yosys)      2,766        4,151        1,385
=====================  ===========  ===========  ===========

At 4 lanes the block would still hold about 130,000 logic cells, far above its estimate of 50,000. The solver's
schedule is built around 8 lanes, so the lane count stays at the planned 8.

Memories
--------

============================  ================  ==========================================================
instances                     master            use
============================  ================  ==========================================================
``u_raw_ref``, ``u_raw_fb``   fakeram_256x128   raw capture, word w holds samples 4w to 4w + 3
``u_sub_ref``, ``u_sub_fb``   fakeram_256x128   subband samples, word m holds subbands 0 to 3 at index m
``u_gram0`` to ``u_gram3``    fakeram_256x64    Gram triangle, c, x, scales of one subband each
``u_vec``                     fakeram7_128x64   solver working vectors
============================  ================  ==========================================================

Every memory is single-port, with 218 ps from clock to data and 50 ps of setup and hold. Only a typical view
exists, so a 10% derate is applied to the macros at every corner, and every figure that rests on it is an
estimate. The kit ships no simulation model of fakeram7_128x64, and its models of the other two OR the write
data into the word, so the project keeps its own models of all three in ``sim/``.

Clocks
------

==========  ============  ==================================================================================
clock       period        contents
==========  ============  ==================================================================================
clk_tx      1,017.25 ps   the core: capture, bank, basis, lanes, solver, register file, coefficient port,
                          every SRAM
clk_orx     1,017.25 ps   feedback port register, FIFO write side, drop counter
clk_ctl     2,500 ps      packet port registers, skid buffers, framing, one side of each packet FIFO
scan_clk    10,000 ps     every register in shift mode
==========  ============  ==================================================================================

Each functional clock enters through a ``clock_mux`` next to its port, which selects ``scan_clk`` in test mode.
Four clock gates stop the bank, basis generator, lanes and solver outside their steps.

Each tree is built from its mux output with SLVT buffers, and clock wiring on M5 and M6, because an LVT tree
across this die leaves no margin under the 350 ps insertion limit. SRAM clock pins are taken off the macro tree
and hung on the register tree. The 80 ps skew limit counts every sink, SRAM clock pins included.

An SRAM's clock lead is the clock arrival at the latest register that launches a path into any of its inputs,
less the arrival at its clock pin, and it must be at most 40 ps at SS (about 24 ps at FF). Both arrivals are
those of the rising edge at SS with the constraints' derates, taken midway between early and late, as for the
port budgets. A lead adds hold margin to every path into the SRAM and takes the same time from its setup, so the
latest of those registers bounds it. The registers that capture the read data do not count, because a lead only
adds setup time to the read path, and the 218 ps from clock to data covers its hold. The rest of each SRAM
input's hold need comes from one or two hold buffers an input (about 1,400 cells), so the halos on the pin side
leave room for them.

The flow places each clock mux at its port and fixes it there before the tree is built, because the placer and
the tree builder both pull a mux towards the middle of its sinks, which left the port driving a long wire ahead
of the tree. Each SRAM clock pin gets an SLVT buffer of its own, since its 25 fF pin would slow a shared leaf,
and the buffer is first hung on the net of the ungated register tree, within 80 um of the pin, that brings the
lead closest to 20 ps. The tree's levels lie 40 to 60 ps apart at one pin, so a choice of net alone cannot hold
every lead in the window; the flow then measures every lead at SS in rounds and corrects each branch. A pin
more than 10 ps early gets delay buffers (SLVT BUFx4, about 22 ps each) in a chain beside it, a pin more than
10 ps late loses them, and a pin with none left that is later than its latest register by more than 10 ps moves
to the net that drives its own. No branch is tried twice, and each pin keeps the branch measured closest to
20 ps within -10 to 40 ps. A pin up to 10 ps after its latest register stays where it is: moving it up a level
hangs its long wire on a net that drives a whole region of the tree, and every register below gets later, which
costs insertion delay and skew. Hold repair covers the hold that a late SRAM clock takes from the paths into it.
Far more hold buffers are needed than the estimate above, most of them on scan inputs where a chain passes from
one clock-gate branch to another, so the hold-fix area is reported by clock domain after every full run.

The tree builder's result moves with the placement, so the flow corrects three things on the built tree before
it times it. Registers and lockup latches that the builder left on a net that also drives tree buffers get a
leaf buffer for each group within 30 um, since they are a whole level early. A tree buffer whose wire to a load
takes more than 40 ps at SS gets a BUFx16f at the centre of its far loads, which is kept only where the latest
registers below those loads get earlier. An SRAM branch that hangs on a net above the leaves starts at a BUFx4 tap
beside that net's driver, so its long wire does not load the net.

``scan_clk`` and ``test_mode`` run from the south edge to the three muxes, and each scan port to the head or
tail of its chain anywhere in the core. The functional mode holds ``test_mode`` constant and gives ``scan_clk``
no clock, so timing repair passes over these nets. Before the tree is built, the flow gives each port a chain of
buffers to every group of its loads, one buffer every 45 um, moves each mux's select inverter beside the mux,
and runs one round of design repair with ``test_mode`` released, which buffers the reset bypass behind it. Each
lockup latch is moved beside the flip-flop that drives it, so that it joins that flip-flop's leaf of the tree.

Setup uncertainty is 30 ps on clk_tx and clk_orx and 75 ps on clk_ctl, hold uncertainty 10 ps. Port budgets
count from the mean clock arrival at the port registers.

Crossings
---------

===================================  ==============================================  =======
crossing                             scheme                                          bound
===================================  ==============================================  =======
feedback, clk_orx to clk_tx          dual-clock FIFO, 16 x 65 bits, Gray pointers    1.0 ns
command packets, clk_ctl to clk_tx   dual-clock FIFO, 8 x 33 bits                    1.0 ns
response packets, clk_tx to clk_ctl  dual-clock FIFO, 8 x 33 bits                    1.0 ns
dropped-sample count                 Gray-coded counter, two-flop synchronizer       1.0 ns
each reset into each domain          reset synchronizer                              1.0 ns
===================================  ==============================================  =======

Every pointer and counter bus is bounded by ``set_max_delay`` of 1.0 ns, the shorter period of its two clocks,
with ``set_false_path -hold``, so no two bits of a Gray code can arrive a source period apart. The register file
lives in clk_tx, so no configuration bit crosses as a quasi-static signal.

Floorplan
---------

The outline is 1.25:1 (width to height) at 53% starting utilization, counting cells and macros over the core.
The flow sizes it from the synthesized cell area and the 8,788 um2 of macros (four 16.72 x 84 um, four
16.72 x 42 um and one 16.72 x 21.6 um), and the outline frozen with the RTL in run r06 is 266.652 x 213.300 um
(1.2501:1). Inside the 2.16 um ring between die and core, the core is 262.332 x 208.980 um, or 54,822 um2. At
53% it holds 29,056 um2, which leaves 20,268 um2 for cells beside the macros. Run r12 measured 22,556 um2 of
standard cells in the routed block, so the finished block fills (22,556 + 8,788) / 54,822 = 57.2% of the core.

::

            north: pkt_in_*, pkt_out_*, clk_ctl, rst_ctl_n (over ctl_link)
   +--------------------------------------------------------------------------+
   | coef | G0 >|ch| G1 >|  lanes, solver  |< G2 |ch|< G3 |     ctl_link       |
   | port |     |  |     |                 |< vec|  |     |                    |
   |  ...............................................................83 um    |
   |             lanes, solver, sequencer, register file                       |
   | ref  |< RR | RS >|   basis generator, analysis bank     |< FS | FR >|  fb  |
   | capt |     |     |                                      |     |     | FIFO |
   +--------------------------------------------------------------------------+
     west: ref_*, coef_*,         south: scan_*, test_mode          east: fb_*,
     clk_tx, rst_tx_n                                               clk_orx, rst_orx_n

Every fakeram pin lies on the macro's long west edge, so every macro stands upright, in R0 (pins west) or MY
(pins east), facing the logic that it serves. The four 256x128 memories stand on the south edge (84 um tall) as
two back-to-back pairs. Each raw memory faces its capture strip, so the capture bus into it is one register and a
short wire. Each subband memory faces the south centre, where the bank writes it and the basis generator reads
both in every cycle. The bank's raw reads, one word every 8 cycles, are registered at the raw memory and cross
the pair on M6, the only horizontal layer free over a macro. The four Gram memories stand on the north edge
(42 um tall) with channels of about 12 um for the outer pair's pins, all facing the lanes. The vector memory
stands 2 um under G2, and that column (42 + 2 + 21.6 = 65.6 um) is placed over the south centre, clear of FS, so
the band between the rows is 208.98 - 84 - 42 = 83.0 um wide wherever a south macro lies below. The free area
splits about evenly between the two halves of the core: 21,790 um2 in the south half and 24,240 um2 in the
north, where the vector memory stands. The 22,556 um2 of standard cells of run r12 fill 49% of the free area.

The lanes and the solver hold the paths that set the clock, the lane-pair sums and the solver's reduction, and
they read the Gram memories. Left alone, the global placer spreads them differently with each small change of the
netlist. The flow therefore keeps them in the north centre while global placement runs, in a region from 40 to
224 um across and from 90 um to the top of the core, which takes the lanes, the solver and every cell whose loads
all lie in them (73,891 cells and 10,195 um2 in the 20,524 um2 of the region beside its memories, on the
netlist of run r21). The global placer honours a region only as a power-domain group, which keeps every
other cell out of it and counts only the group's own macros as obstacles inside it, so the three memories that
stand in the region (G1, G2 and the vector memory) join the group, and the region must hold each macro whole. The
flow removes the region as soon as global placement ends, and repair, legalization and the tree work on the whole
core.

Routing uses M2 to M7. One M7 track in three is left free over the whole block for buses that cross it, kept by
obstructions that the flow adds before routing and leaves out of the LEF abstract. Power uses M1 and M2
follow-pins, M5 and M6 straps over cells and macros, and M8 and M9 straps as the block's supply pins, with M6 to
M8 via stacks placed off the reserved M7 tracks. Static drop must stay within 3% per rail with 5 mW per
256x128, 3 mW per 256x64 and 2 mW for the 128x64 memory.

Test
----

Full scan uses mux-D scan flip-flops on 16 chains, balanced by length and stitched by placement, with lockup
latches where a chain changes clock domain and no chain ending on a synchronizer's first stage. The reset
synchronizers' own-domain flip-flops, and the registered reset copy of each unit behind them, have asynchronous
resets, which no ASAP7 scan flip-flop has, so they are left out of the chains, and in test mode every synchronized reset is taken from its pin. In shift mode
(``test_mode`` = 1, ``scan_en`` = 1) ``scan_clk`` drives all three trees through the clock muxes. Clock gates are
ICGs with their test enable tied to ``scan_en``. The scan ports stand in the RTL with their outputs tied low,
and are listed as inserted.

In shift mode the SE pin of every scan flip-flop is on the scan enable tree, which the shift constraints hold
at 1, and the kit's Liberty gives the mux-D flip-flop the next state SE ? SI : D. No D pin is captured while
the chains shift, so the shift constraints drop the hold checks at the D pins of the synchronizers' first stages
and of the registers that read FIFO words, which lie on a different tree from their sources in that mode. The
SI paths keep every check in both modes, and the scan shift simulation shifts each chain through its lockup
latches on the routed netlist.

The flow repairs hold in shift mode in a session of its own after the tree, with the shift constraints alone,
because the functional constraints time neither the scan inputs against ``scan_clk`` nor the outputs and resets
in test mode. In shift mode ``scan_en`` holds every clock gate's SE pin at 1, through which OpenSTA passes no
rising edge, so every timing session of shift mode holds SE at 0 with the enable free before it reads the
constraints, and the registers behind the gates are clocked. After detailed routing, the flow writes the routed database first and then extracts and times
it at both corners, because extraction rebuilds every wire in order and drops the router's patch shapes. Where
setup still fails, the stage swaps cells on the failing paths to SLVT, which keeps every pin and wire where it
is, and skips cells whose output has less than the hold margin. It fails when any signal net has no wires.

An ECO on the routed block follows (``flow/route_eco.tcl``), in sessions of its own. It extracts the block and
times it at the slow, typical and fast corners with the flow constraints. It first repairs slew and load to 5%
inside their limits on the routed parasitics, since routed slews come out above the placement's estimate. A
register whose data still arrive
less than 5 ps before the setup limit gets its clock through an inserted BUFx2 (about 18 ps at SS), when its own
outputs keep 10 ps of setup slack and its D input 25 ps of hold slack beyond that delay; registers of one leaf
net share the buffer, and a register still short of the target gets another one behind it. Hold is then
repaired to 8 ps at the three corners. The block is extracted again, and hold is repaired to the same margin in
each mode at each corner in a session of its own, with the parasitics read before the constraints: the port
delays refer to the register whose clock arrives nearest the mean, which the constraints choose from the
corners loaded, and sign-off times each corner alone. No earlier step repairs the typical corner, and the tree
step's shift-mode repair times estimated wires. Extraction gives each cut layer the platform's via resistance, which the
technology LEF leaves out. The editing sessions legalize their new cells with every routed
cell locked, take the wires off the nets that they change, and give those nets new global routes; the last
session routes them, and the stage fails when the router leaves a violation or a signal net has no wires. The
router can stop on a pin without an access point (DRT-1231) on a net that the edits did not touch, and the
routing is then tried again with the wires of that pin's net removed, up to four times. Each detailed-routing
iteration still walks the whole die, so the ECO's routing takes a large part of the first routing's time.
Every repair from placement on
aims 30 ps past the setup limit, the loss that routing caused in runs r07 and r08, and keeps 20% of slew and
load in hand, since extraction puts more resistance on long two-pin nets than the estimates do.

Margins
-------

================================  ========================================================================
item                              derivation
================================  ========================================================================
SRAM read path                    218 ps x 1.1 (typical-only derate) = 240 ps to the capturing register,
                                  leaving about 700 ps for wire and setup at 1,017 ps
port input budget (ref\_, fb\_)   460 ps and 510 ps of outside delay leave 557 ps and 507 ps to a register
                                  a few microns from its pin
coefficient output                410 ps outside leaves 607 ps from the clock to the pin
packet link                       1,350 ps each way of 2,500 ps, across the die
hold-fix area                     10% of run r12's 22,556 um2 of standard cells is 2,256 um2. Hold repair
                                  in r12 added 14,533 cells of 1,059.5 um2 (4.70%), which leaves 1,196 um2
SLVT share                        tree and repair only, at most 25% of cells
================================  ========================================================================
