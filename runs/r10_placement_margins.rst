Repair margins and timing-driven placement
==========================================

Runs r10 and r11 start from the synthesis of commit f142b15, which maps register arrays before the flops are
named (run r09). Both placed the same floorplan on four threads, r10 with the stock wire-length-driven
global placement and r11 with timing-driven global placement. Both carry the new repair margins. r11 went on
to GDS and has its own record; this one compares the two placements.

Margins
-------

Routing cost setup about 30 ps against placement in r07 (placed -9 ps, routed -27 ps) and r08 (placed -9 ps,
routed -41 ps), and the repair after routing could not keep the routing intact. Every repair from placement
on now aims 30 ps past the limit (``SETUP_SLACK_MARGIN``, and ``GRACKLE_SETUP_MARGIN`` for the project's own
setup repair at placement, because the stock flow does not pass the stock name to that stage). The routed
slews of r08 came out up to 14% over the 0.32 ns limit, all on nets that the repair before routing had left
just under it: x1 drivers on two-pin nets of 90 to 110 um (``_192236_``, ``_192382_``, AND3x1 and AO221x1 in
the solver) and a flop output with 13 to 15 loads over 70 um (``u_cg_solver.gram_data[12]``). The placement
and global-route estimates put less resistance and capacitance on those wires than extraction does, so every
design repair now keeps 20% of slew and capacitance in hand (``SLEW_MARGIN``, ``CAP_MARGIN``).

Timing-driven placement
-----------------------

Timing-driven global placement had been switched off because each of its timing passes took over 20 minutes
on the unbuffered reset and scan-enable nets. A hook before global placement (``flow/place_prepare.tcl``) now
runs one design repair on the placement without ports, which buffers the high-fanout nets, and keeps
``scan_en`` out of it, since the scan stitch buffers that net along the chains after placement. The stock
switch ``GPL_TIMING_DRIVEN`` removes every buffer before placing, so the placer gets ``-timing_driven``
directly.

Results
-------

Both from ``grackle_place.rpt`` at SS, four threads:

=====================================  ====================  ====================
figure                                 r10, wire length      r11, timing driven
=====================================  ====================  ====================
setup at the start of setup repair     -353.8 ps, 1,237 ep   -169.7 ps, 413 ep
placed clk_tx setup at SS              +22.6 ps              +22.4 ps
placed clk_orx, clk_ctl setup          met                   +213.1 ps, +697.7 ps
cells                                  149,324               150,755
standard-cell area                     21,803 um2            21,088 um2
SLVT share                             2.2%                  0.8%
cells resized by setup repair          3,942                 1,531
global placement                       1 min 32 s            22 min 17 s
resize and setup repair                52 min 4 s            19 min 58 s
=====================================  ====================  ====================

The margin alone brings the placed setup from r08's -9.1 ps to +22.6 ps, so the 30 ps are reached at
placement either way. Timing-driven placement halves the setup that the repair has to recover, saves 3.3% of
cell area and most of the SLVT cells, and takes less time in all. The flow keeps it. r10 was not taken further.

Not done
--------

r10 and r11 do not contain the lane-select copies that the worst routed path of r08 asked for, since those
RTL changes were finished after these runs had started. The placement reports were read only at SS and FF
with placement parasitics.
