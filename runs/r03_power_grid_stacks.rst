Power grid via stacks
=====================

The M8 straps of the block's supply pins lie right over the M6 straps of the same net. ``add_pdn_connect
-layers {M6 M8}`` joined each pair along its whole length::

   via:via7_8_192132_288_4_2463_78_78
   via:via6_7_192132_288_4_596_322_66

that is a 192 um long array of 2,463 cuts, which fills M7 across every track, the reserved ones included.
``add_pdn_connect -layers {M5 M8}`` inserted no via at all, and the first grid check then failed::

   [ERROR PSM-0069] Check connectivity failed on VDD.

Fix: ``flow/via_stacks.tcl`` puts, after ``pdngen``, one stack of two V6 and two V7 cuts on each M8 strap next
to every M5 strap of its net, on the nearest M7 track that is not kept free. The M7 landing is 0.164 um long to
meet the minimum area. With 1,911 stacks on each net both grids passed::

   via stacks: 1911 from M6 to M8 on VDD
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

A first version centred the stacks on the M5 straps, whose offset was chosen to put them on free tracks.
``pdngen`` placed the straps 0.132 um away from that offset, and the floorplan check found all 98 M7 stack
positions off track or on reserved tracks, so the stacks are now moved to the nearest free track instead.

Not checked yet: the deck's via spacing rules on these stacks (DRC runs after routing) and static IR drop.
