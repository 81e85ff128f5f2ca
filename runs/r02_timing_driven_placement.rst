Timing-driven global placement
==============================

The first placement ran the stock timing-driven global placement. At its first timing pass (iteration 259,
overflow 0.634) the resizer's ``repair_design`` stayed at its first progress line for over 20 minutes of CPU::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 259, overflow: 0.634, keep resizer changes at: 1, HPWL: 668667466
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    149665

A stack trace showed the time in ``EstimateParasitics::updateParasitics``, building Steiner trees again after
each repair. The floorplan removes ABC's buffers, and the scan swap joins every scan flop's SE pin to
``scan_en``, so the scan enable (19,460 pins) and the synchronized resets reach thousands of pins each without a
buffer, and each repair re-estimates them.

Fix: ``GPL_TIMING_DRIVEN = 0``. Global placement then took 111 s, and the resize step that follows buffers
those nets once. The run was stopped, so it has no figures for the table.
