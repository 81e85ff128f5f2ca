Register names through synthesis
================================

The sign-off check ``rtl`` could not pair 4,541 of 20,122 registers with the RTL in r07 and r08. Run r09 finds
the cause and takes a fix through placement only. It ran on a branch of commit ee88905 with three threads.

Cause
-----

The front end reads every unpacked register array (``window``, ``tap``, ``high_sum``, ``band_scaled`` and 23
more) as a memory. Synthesis then widens 27 of them by joining words, and maps each flip-flop under the name of
the widened word, so that ``window[1][5]`` is element 4, bit 5. The check reads the arrays per element, so it
paired some registers with the wrong bit (193 outright differences) and left 868 RTL and 503 netlist
registers without a partner. Merged equal registers, the parser's one-hot recoding and five numbered flops
made up the rest. No logic was wrong: ``equiv`` and ``gatesim`` passed on the same netlists.

Fix
---

A canonicalization hook (``memory_collect``, ``memory_map``, ``opt_clean``) maps every register array to
flip-flops before synthesis can widen it, and ``-nofsm`` keeps state machines in their RTL encoding. Two
names in the crossing list then change, because the merged Gray and binary top bit of two FIFOs keeps its Gray
name.

==================================  ==================  ==================
figure                              r08 synthesis       r09 synthesis
==================================  ==================  ==================
cells after synthesis               153,302             153,018
placed clk_tx setup at SS           -9.1 ps (47)        -10.9 ps (52)
``rtl`` on the placed netlist       4,533 registers     7 of 7 items passed
==================================  ==================  ==================

``signoff run`` with ``--only rtl,crossings,size,structure`` on the r09 placement passed ``rtl`` (all 106
outputs and 930 macro inputs proved, 20,892 of 20,898 register next states proved, the other six over 64
random runs of 20,000 cycles with no difference), ``crossings``, ``size`` and ``structure``. The floorplan
check, ``signoff run --early`` and the scan shift simulation passed on the same placement.

Not done
--------

r09 was not taken through the clock trees or routing, and ``gatesim`` and ``equiv`` were not run on it, so the
fix is not in the main flow. The routed runs keep the earlier synthesis and its ``rtl`` miss.
