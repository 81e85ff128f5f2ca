Rebuild of the Icarus rewrite, and the router's memory
=======================================================

Run r13 is one ``make signoff`` from an empty build folder at commit c09c03a, with eight flow threads on cores 0
to 7 (``FLOW_CPUS=0-7``, ``NUM_CORES=8``). Its sources differ from those of r12 (commit 4fa7306) only in three RTL
files, rewritten so that Icarus 13 compiles ``rtl/``. The run was to sign off the rewritten RTL. Its clock tree
failed the own check, and the rewrite was taken back into a patch for the four-state reset simulation (commit
14cf7a4), so the signed-off block stays that of r12. Beside the run, the memory of detailed routing was measured
on r12's database.

The rewrite
-----------

Icarus 13 stopped on three constructs of ``rtl/``: the constant function ``make_seed_table`` in ``cg_solver``,
which returns an unpacked array into the ``SEED`` localparam; the assignment pattern and whole-array copies of the
reduction rows in ``pipelined_multiplier``; and ``selector_same[o][p]`` in ``basis_gen``, a packed select with loop
indices in both dimensions. The rewrite makes ``SEED`` a packed vector that the same function fills, clears and
copies the rows a row at a time, and makes ``selector_same`` one vector indexed by ``4 * o + p``.

``scripts/rtl_equiv.sh --base ad316b5`` elaborated both versions with the synthesis front end and compared them
module by module: 83 modules gave the same text, ``pipelined_multiplier`` among them, and the two others were
proven sequentially equivalent with registers paired by name::

   rtl_equiv: \basis_gen$grackle_dpd.u_basis_gen proven equivalent (Of those cells 4787 are proven and 0 are unproven.)
   rtl_equiv: \cg_solver$grackle_dpd.u_cg_solver proven equivalent (Of those cells 6890 are proven and 0 are unproven.)
   PASS rtl_equiv: 83 modules unchanged, 2 changed and proven equivalent to ad316b5

With one seed divisor changed in a copy, the same script failed with 14 points of ``cg_solver`` unproven. On the
rewritten RTL the unit benches passed, ``signoff run --only lock,design,bench,coverage,mutants`` passed (bench 18
of 18 items; mutants with the same seven survivors as r12), and the four-state reset simulation passed with
Icarus compiling ``rtl/`` (1,979 samples, no unknown control output).

Synthesis maps the rewritten lookups differently: 153,228 cells without the SRAMs against r12's 153,009, and
28,224.4 um2 against 28,207.4.

Placement and clock tree
------------------------

Placement met as r12's did (``grackle_place.rpt``, ideal clocks)::

   r13  cells 150925, cell area 21102 um2   slow clk_tx setup WNS 21.3 ps   fast clk_tx hold WNS -14.7 ps
   r12  cells 150755, cell area 21088 um2   slow clk_tx setup WNS 22.4 ps   fast clk_tx hold WNS -14.7 ps

The own clock-tree check on r13's ``4_cts.odb``, run as soon as the tree stage ended::

   clock_tree: clk_tx   18724 sinks  insertion  375.8 ps  skew  105.8 ps insertion over skew over
   clock_tree:         latest u_ref_capture.raw_wdata[3]$_SDFF_PN0_/CLK, earliest u_gram3.req_q$_SDFF_PN0_/CLK
   clock_tree: clk_orx   1176 sinks  insertion  219.9 ps  skew   37.3 ps
   FAIL clock_tree: clk_tx insertion, clk_tx skew; clk_tx 376/106, clk_orx 220/37, clk_ctl 173/11, SRAM lead 24 ps

The SRAM leads met (at most 23.9 ps, ``u_sub_fb``). The latest register's clock path at SS runs through the
builder's balancing buffer at the root and four tree levels, and then a wire of 64 ps with a slew of 214 ps from
the fourth-level buffer ``clkbuf_4_1_0_clk_tx_root_regs`` (17 loads, 52.5 fF) to the leaf buffer of the reference
capture's registers. On r12's placement the same tree step gave 336/61 ps.

Tree trials on r13's placement, each the tree builder alone with the arguments shown, as in r12's trials (clock
gates at their registers' bounding-box centre, wires estimated on M5, register arrivals without derates at SS):

================================================================  ==============  =========  ============
builder arguments (changes from the committed ones)               clk_tx latest   clk_tx     tree buffers
                                                                  (ps)            skew (ps)
================================================================  ==============  =========  ============
as committed (clusters 30 um, 20 sinks, a buffer every 80 um)     400.5           130.8      1,181
buffers at branch points 40 um apart                              471.6           132.1      1,279
clusters of 12 sinks                                              354.2           68.2       1,990
a buffer every 60 um                                              405.5           128.9      1,184
clusters of 16 sinks                                              378.3           99.4       1,455
clusters 20 um across                                             367.1           97.7       1,197
``-balance_levels``                                               400.5           130.8      1,181
``-sink_clustering_levels 2``                                     400.5           130.8      1,181
================================================================  ==============  =========  ============

The trial figures are latest arrivals without derates, not the check's figures: the committed arguments read
400.5/130.8 ps here where the check read 375.8/105.8 on the built tree. On r12's placement the same trial of the
committed arguments read 327.0/49.3 ps; clusters of 12 sinks were tried there only with the clock gates at their
registers' mean position (359.3/50.7 ps). No argument set tried brings r13's clk_tx tree near r12's. The tree
step is sensitive to placement: the long fourth-level wire above points to buffering long tree wires after the
builder rather than to its arguments.

Buffering long tree wires after the builder
-------------------------------------------

``runs/r13_tree_trial.tcl`` runs the builder as above, then measures, for each tree buffer, the wire delay from
its output to each of its loads; where the longest exceeds a limit, the loads whose wire delay is over half of
it get a BUFx16f of their own at their centroid, and the cells are legalized. The same trial on both placements
(latest arrival and skew in ps, without derates, as in the table above):

=========  ===========  ============  ===============  ===============
placement  wire limit   wire buffers  clk_tx           clk_orx
=========  ===========  ============  ===============  ===============
r13        none         0             400.5 / 130.8    219.9 / 37.5
r13        40 ps        2             334.6 / 64.6     199.3 / 42.0
r13        25 ps        5             347.1 / 84.0     199.3 / 42.0
r13        18 ps        9             366.4 / 103.2    199.3 / 43.1
r12        none         0             327.0 / 49.3     216.6 / 39.1
r12        40 ps        1             326.3 / 51.1     192.9 / 40.3
r12        25 ps        4             328.7 / 53.5     192.9 / 40.3
r12        18 ps        11            336.8 / 66.2     192.9 / 42.5
=========  ===========  ============  ===============  ===============

At 40 ps the trial buffers only the extreme wires: on r13 the fourth-level wire above (107.6 ps) and the wire
from the clk_orx root buffer (53.9 ps), on r12 that clk_orx wire alone (55.0 ps). In this trial it brings r13's
clk_tx tree near r12's and leaves r12's as it was, and clk_orx gains on both. A lower limit buffers wires that the builder
had balanced and makes the skew worse.

These are trials of the builder alone. The same buffering at 40 ps, put at the start of the tree step's post
hook (``clock_repair.tcl``, before the SRAM taps) in an uncommitted copy of the flow, ran the whole tree stage
on r13's placement in a copy of its build folder. It inserted the same two buffers, and the own check read::

   clock_tree: clk_tx   18724 sinks  insertion  369.4 ps  skew   99.4 ps insertion over skew over
   clock_tree: clk_orx   1176 sinks  insertion  199.3 ps  skew   42.0 ps

against 375.8/105.8 without it. The latest register is now behind another long wire, 61 ps with a slew of 205 ps,
from the second-level buffer ``clkbuf_2_1_0_clk_tx_root_regs`` (6 loads, 45.9 fF), on which the SRAM taps
afterwards hung ``u_gram0`` and ``u_gram1`` with their branches. The SRAM taps lengthen upper tree nets after the
builder, so a wire repair before them does not hold, and the builder-alone trials overstate the gain. The
buffering is not a fix as it stands.

Put after the SRAM taps instead, in the same copy, it buffered three wires (82.0 ps from
``clkbuf_2_1_0_clk_tx_root_regs``, 85.1 ps from ``clkbuf_4_1_0_clk_tx_root_regs``, 56.8 ps from the clk_orx root
buffer), and the own check read clk_tx 372.8/102.8 ps: the latest sink is then ``u_raw_ref``'s clock pin, 35.9 ps
after its latest register, because its tap was chosen before the buffering, and the earliest register
(``u_gram3.req_q``) stays at 270 ps. A repair has to alternate with the SRAM taps, measuring both, and was not
written.

Decision
--------

A new clean rebuild with a changed tree step takes over four hours and did not fit in the time left. The rewrite
left ``rtl/`` (commit 14cf7a4), so that the RTL, flow and constraints are again those of r12 and the block stays
signed off by r12. The rewrite is kept as ``tests/xcheck/icarus_rewrite.patch``: the direct four-state reset
simulation applies it to a copy of ``rtl/``, proves the copy equivalent with ``rtl_equiv.sh``, and simulates it.

The run went on to global routing while the trials ran, and was stopped through its process group id as
detailed routing began, since a tree that fails the own check fails sign-off whatever follows. Global routing
had no overflow (1,260,437 um of wire); its repair left setup at +7.8 ps against its 30 ps margin (r12: +25.4
ps) and inserted 1,679 hold buffers without meeting the 15 ps hold margin on every endpoint (RSZ-0064), both
worse than r12 for the larger clk_tx skew.

Own-check self-test
-------------------

The TT hold check's damaged database stops it at its extraction test (r12's record), so the check had not been
seen to fail on a hold violation. ``tests/cases/hold_spef_damage.py`` adds 0.2 pF to each of the 15
even-numbered ``clk_ctl`` leaf nets in a copy of the TT SPEF. ``scripts/own_checks_selftest.sh`` on r12's results,
with r12's TT SPEF, now runs nine damaged cases; eight failed for the reason that it expects, the new one with::

   FAIL tt_hold func: worst hold slack -36.6 ps, total -1174.0 ps, 79 violating endpoints

and the old TT hold case still failed on partial parasitics, which the self-test counts as a miss
(``FAIL own_checks_selftest: 1 expected failures not seen``). That case stays in as it is.

Detailed routing memory
-----------------------

``scripts/drt_memory_probe.tcl`` runs the router's first pass on a copy of r12's ``5_1_grt.odb`` and leaves its
memory figures in the log. Each probe was stopped once it had reported the tenth or fifth of the pass wanted.
The probes at eight threads ran alone on cores 0 to 7; those at four threads ran side by side on cores 8 to 14
while r13 placed on cores 0 to 7. Figures are the router's own (``memory =``), in GB:

====================================================  =======  ============  =========  =========
probe                                                 threads  after         10% of     20% of
                                                               preparation   pass 0     pass 0
====================================================  =======  ============  =========  =========
r12's flow (``5_2_route.log``)                        8        5.4           15.3       31.1
the default allocator                                 4        3.8           13.2
M7 reservation obstructions removed (all 1,389)       4        3.9           13.1
jemalloc (``LD_PRELOAD``)                             8        2.3           13.4       28.3
glibc with ``MALLOC_ARENA_MAX=2``                     8        (stopped)
====================================================  =======  ============  =========  =========

The probe with ``MALLOC_ARENA_MAX=2`` was stopped in pin access after more than 10 minutes.

Each tenth of the first pass adds 9 to 11 GB whatever the thread count, the M7 obstructions and the allocator,
so the memory is live data, not the allocator's waste. It rises to 31 GB by a fifth of the pass and slows after a
quarter. That fits a router that makes one worker for each tile of 7 x 7 gcells (467 x 374 gcells of 0.57 um
here, so 3,618 tiles), runs them in four interleaved batches of about 905, and keeps every finished worker of a
batch until the whole batch is committed: about 26 MB a worker, or 24 GB a batch, on top of the design. This is
inferred from the figures and the log; the router's source was not read. On that reading the peak follows the
die's area, not the thread count, and none of the router's options (``help detailed_route``) sets the batch
size. Four threads saved about 1.6 GB and jemalloc about 3 GB at the same point, so neither would bring r12's
48.9 GB under 40 GB. A 48 GB machine needs swap for ``make route`` (r12 used at most 1.7 GB of it), and the aim
stays open.

Icarus forms inside ``rtl/``
----------------------------

A later attempt kept the synthesized logic of r12 and gave Icarus its own forms of the two constructs under
```ifdef __ICARUS__`` (commit 4df0f4c). Synthesis read the same logic: every module elaborated to the same text
as at 4fa7306, ``1_synth.odb`` was byte-identical to r12's (sha1 ``c805487f40f9``), and a clean ``make signoff``
at that commit reproduced r12's stage hashes through resized placement (``743b2c74``) before it was stopped.
Icarus then compiled ``rtl/`` itself, and the direct and elaborated reset simulations passed. The sign-off
command refuses such code. ``signoff run --release`` on a build of that commit gave::

   FAIL  design       13 of 14 items passed
           fail rtl/tool_switches: 3 places where one tool reads other code than another, assertions aside:
           rtl/basis_gen.sv:40 `ifdef __ICARUS__, rtl/cg_solver.sv:95 `ifdef __ICARUS__, rtl/cg_solver.sv:1669 `ifdef __ICARUS__

so the commit was taken back and ``rtl/`` is r12's again. Forms that both tools read were then tried against
the RTL of 4fa7306 with ``scripts/rtl_equiv.sh`` (elaborated text compared module by module):

=============================================================  ==================================================
form                                                           elaborated by the synthesis front end
=============================================================  ==================================================
``basis_gen``: each row written through a 4-bit variable        same text as 4fa7306 (Icarus compiles it)
local to the loop, and read through another
``basis_gen``: rows written from a ``generate`` loop            changed: processes reordered
``basis_gen``: read through a module-level variable             changed: one extra wire
``cg_solver``: table filled in a 32-entry array local to the     changed: 32 connections in another order, no
``always_ff`` that reads it, by the formula or a function       cell changed (Icarus compiles it)
``cg_solver``: table as a variable with ``generate`` drivers    changed: cells reordered
``cg_solver``: table type ``logic [0:31][15:0]`` (packed)      same text as 4fa7306 (all 85 modules, with the
                                                                same-text form of ``basis_gen``); Icarus 13
                                                                aborts on it (``netmisc.cc:1860: failed
                                                                assertion packed_dims.size() == 1``), as on any
                                                                read of a packed parameter with two dimensions
``cg_solver``: the packed table as a ``const`` variable         changed: one wire more that holds the table
                                                                (Icarus compiles it)
=============================================================  ==================================================

The local-array form of ``cg_solver``, with the same-text form of ``basis_gen`` and the row-by-row copies of
``pipelined_multiplier``, does not synthesize to r12's database: ``make synth`` gave 153,369 cells with the
formula and 153,224 with the function, against r12's 153,018, so a small change of order in the elaborated
design already moves synthesis. The ``const`` form, with the same-text forms of ``basis_gen`` and
``pipelined_multiplier``, gave 152,797 cell instances in ``1_2_yosys.v`` against 153,009 in r12's, counted
alike; its canonicalized design already differs from r12's. Such a form needs a new placement on which the
clock-tree step meets, which r13 showed it may not.

The ``const`` form was built through the clock-tree step (``make cts`` at commit 9128427 with the three files
replaced, seven threads on cores 8 to 14). Placement ended at +18.3 ps of setup slack at SS (r12: +22.4 ps), and
the own clock-tree check on its ``4_cts.odb`` failed on insertion alone::

   clock_tree: clk_tx   18710 sinks  insertion  352.2 ps  skew   71.7 ps insertion over
   clock_tree:         latest u_ref_capture.raw_wdata[13]$_SDFF_PN0_/CLK, earliest u_sub_ref.u_macro/clk
   FAIL clock_tree: clk_tx insertion; clk_tx 352/72, clk_orx 213/40, clk_ctl 170/33, SRAM lead 30 ps (insertion/skew limits 350.0/80.0, lead 40.0)

That is 2.2 ps over the limit, against r13's 26 ps. The latest sink hangs on leaf buffer
``clkbuf_leaf_168_clk_tx_root_regs``, whose input wire from the level above takes 62.4 ps at SS with a slew of
191 ps (``report_checks -format full_clock_expanded``), the same kind of long tree wire that r13's trials of
wire buffering addressed. The build was not routed, and ``rtl/`` stays that of r12.
