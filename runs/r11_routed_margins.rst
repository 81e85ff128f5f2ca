Routed block with margins, and the r08 routing regression
========================================================

Run r11 takes the timing-driven placement of r10's record to GDS, with eight threads from the clock tree on.
Its flow is commit 09ca466 with the post-route stage of commit 4a82454, so the tree step still picks SRAM
taps by the earlier rule (against the mean arrival of the feeding registers). The synthesis is that of commit
f142b15, without the lane-select copies.

Cause of the r08 routing, DRC and LVS failures
----------------------------------------------

``signoff run --only routing``, each with its own output folder, on the databases of r08:

==============================================  =======================================
database                                        routing
==============================================  =======================================
``5_2_route_drt.odb`` (detailed route)          passed
the same, read and written again                passed
``5_2_route.odb`` (post-route stage)            failed
``5_route.odb`` (after fill)                    failed
==============================================  =======================================

The post-route stage extracted parasitics and then wrote the database in the same session. Extraction
rebuilds each net's wire in path order, which drops the router's patch shapes and rewrites line ends. In the
DEF of ``net11857``, for example, ``NEW M2 ( 81009 31005 ) RECT ( -23 -9 0 9 )`` is gone after extraction, and
the segment ends become zero-extension points such as ``( 80937 * 0 )``. The lost M2 patches give the V1
enclosure markers (V1.M2.EN.2), the rewritten ends the corner-spacing and line-end markers, and the 18
shapes that the GDS lacks are such short patches. r07 had no post-route stage. The stage now writes the
database before it extracts.

Detailed routing memory
-----------------------

The router's own memory figure at the same points of its first pass, in r08 on twelve threads and r11 on
eight:

===========  ==========  ==========
pass share   r08 (12)    r11 (8)
===========  ==========  ==========
10%          15.8 GB     15.4 GB
20%          31.1 GB     31.0 GB
30%          35.3 GB     35.2 GB
===========  ==========  ==========

Memory grows with the share of the block that the first pass has routed and does not depend on the thread
count. The stage's peak resident memory was 48.5 GB (``5_2_route.log``), with up to 12 GB of it in swap. The memory is held by routed results kept across workers, not
by the threads, so fewer threads only made the pass slower (22 min 46 s against 13 min 12 s). A test with
glibc's arena count limited (``MALLOC_ARENA_MAX=2``) was started and stopped before its first pass, because
it starved the main run. The M7 reservation is 1,389 full-height obstructions and the grid has 158,185
special-wire shapes, neither of which grows during a pass. The cause is not settled, and a machine of 48 GB
still needs swap for this step.

Stages
------

==============================  ==========================================================================
stage                           result
==============================  ==========================================================================
placement                       clk_tx setup +22.4 ps at SS (r10's record), 150,755 cells
clock tree and its repair       setup met with the 30 ps margin; hold stopped at -11.5 ps (RSZ-0064) on
                                input-port registers (``u_ref_capture.port_data``), where the setup margin
                                leaves the hold buffers no room; 12,864 hold buffers; 14 min 51 s
shift-mode hold                 -81.1 ps, then +14.7 ps with 492 buffers
global route                    no overflow; after repair setup +28.2 ps and hold +15.0 ps (margins met),
                                638 more hold buffers; the port-register hold of the tree step is gone on
                                global-route parasitics; 22 min 35 s
detailed route                  0 violations after 1 h 14 min of routing on eight threads (1 h 24 min in all)
post-route stage                extracted setup +21.4 ps at SS, hold +3.3 ps at FF, no endpoint failing, so
                                no cell was swapped
==============================  ==========================================================================

Against r08 (same outline and clocks), routed setup at SS went from -40.6 ps to +21.4 ps. Routing cost 1 ps
against placement here, where it cost 31 ps in r08, since the margins left no path within 30 ps at any stage
before routing.

Post-route swaps
----------------

The post-route stage of commit 4a82454 was tried on a copy of r08's routed block, whose setup still failed.
It swapped, in passes, the cells on the worst path to each endpoint within 5 ps of failing to SLVT, skipping
cells whose output had less than the 15 ps hold margin at either corner::

   route repair: extracted, slow: setup -40.6 ps (total -883.4 ps), hold 29.9 ps
   route repair: pass 1 swapped 168 cells, setup -16.7 ps
   route repair: repaired, slow: setup -16.7 ps (total -56.2 ps), hold 29.9 ps

======  ============  ============  ========  ==========  ========
        SS setup WNS  SS setup TNS  SS hold   FF setup    FF hold
======  ============  ============  ========  ==========  ========
before  -40.6 ps      -883.4 ps     +29.9 ps  +234.3 ps   +5.0 ps
after   -16.7 ps      -56.2 ps      +29.9 ps  +279.2 ps   +5.0 ps
======  ============  ============  ========  ==========  ========

176 cells changed and every net kept the same wire entries. The stage took 6 minutes with a peak of 3.5 GB.
repair_timing was not used, because in every form it deleted the wires of each net on a swapped cell (48 nets
for 15 swaps), and closing the global router's incremental state after the swaps did the same. An incremental
detailed route of the changed nets swept the whole die in its first pass and passed 10 to 14 GB within minutes,
so it was stopped. Destroying one net's wires in a scratch copy made the stage stop with FLW 814 and write no
database. Sign-off was not run on the repaired r08 block. In r11 setup passed before the swaps, so the stage
swapped nothing.

Own checks
----------

``make own-checks`` on the final database:

===============  =======  =================================================================================
check            result   figure
===============  =======  =================================================================================
clock_tree       FAIL     clk_tx 370/95 ps against 350/80 ps; SRAM lead 50.8 ps at ``u_raw_fb``
slvt_share       pass     3.5% of cells
hold_fix_area    pass     1,020.2 um2, 4.53% of standard-cell area
tt_hold          pass     func +7.8 ps, shift +2.8 ps
outline          pass     266.652 x 213.300 um
routing_layers   pass     M7 tracks kept, nothing above M7 but supply
reset_xcheck     pass     1,979 samples, no unknown control output
scan_shift       pass     16 chains shift their length and pattern
===============  =======  =================================================================================

The clock-tree check now judges each SRAM's lead against its latest launching register, as the plan defines
it. This tree was built with the earlier pick, which hung ``u_gram3`` at 362.9 ps, the tree's latest sink, and
``u_raw_fb`` 50.8 ps ahead of its registers. The tree step of commit a70d469 picks by the new rule, and on the
r08 placement it kept every lead within 32 ps with clk_tx at 345/74 ps; it has not run on this placement.

Sign-off
--------

``signoff run signoff/grackle_dpd.toml --record -j 11``, complete, in both modes at SS, TT and FF, on the
final layout of r11 (about 45 minutes)::

   SIGNOFF FAIL grackle_dpd (not signed off): 22 passed; failed: rtl, routing, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the six failed checks failed on one item only, of the same form::

   fail pending/*: nothing fails under the pending row grackle_dpd:slack: remove the row

Every other item of those checks passed: ``rtl`` paired every register and macro input (6 of 63,512 compare
points rest on 20,000 random cycles), the router's checker found nothing afresh, the deck found no marker
outside the classes that stock blocks break, the GDS holds every database shape, setup and hold pass in both
modes at every corner (setup +21.4 ps, hold +3.3 ps), and no pin breaks a slew, load or fanout limit. The six
rows are removed from ``signoff/pending``. ``runs/signoff.csv`` holds this run's figures.

The CI checks of the global placement were run by hand on r11's ``3_3_place_gp.odb``: the floorplan and scan
check, the scan shift simulation and ``signoff run --early`` passed. CI itself (``make test``) was not run
after placement became timing driven.

Not done
--------

The views were not built from r11 (``make views`` ran on r08's database only). The own-check self-test was not
run. r11 is not a ``make signoff`` from a clean checkout, and its clock tree predates the SRAM lead rule.
