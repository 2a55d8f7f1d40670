spread-1: the pin spread traced to the H-tree's lower half
==========================================================

Build trees-1 put the eight lane pins 367 to 387 ps after the clock port at SS (flat timing), a spread of
25 ps against the plan's 10 ps, where build clean-2 had 12 ps. ``make trunk-report`` (new in this run) reads
the routed top at SS and FF with the lane's timing views, stage by stage from the port to each lane pin, and
lists each trunk net's routed layers, vias and rule from the final database. Run on the final databases of
trees-1 at commit ff4be4c with the report's scripts added.

The trunk is common up to ``clk_trunk_north_4``, the H-tree root. From there the two halves split::

  trunk ss lane 0 clk_trunk_north_4  BUFx16f_ASAP7_75t_SL   fanout 3 cell  29.3 wire  17.9 at 257.5
  trunk ss lane 0 clk_h_lower_mid    BUFx16f_ASAP7_75t_SL   fanout 1 cell  26.3 wire  13.4 at 297.2
  trunk ss lane 0 clk_h_lower        BUFx16f_ASAP7_75t_SL   fanout 4 cell  27.8 wire  23.5 at 348.5
  trunk ss lane 0 clk_tap_0          BUFx16f_ASAP7_75t_SL   fanout 2 cell  31.3 wire   2.5 at 382.3
  trunk ss lane 4 clk_trunk_north_4  BUFx16f_ASAP7_75t_SL   fanout 3 cell  29.3 wire  14.1 at 253.7
  trunk ss lane 4 clk_h_upper_mid    BUFx16f_ASAP7_75t_SL   fanout 1 cell  24.6 wire  12.0 at 290.2
  trunk ss lane 4 clk_h_upper        BUFx16f_ASAP7_75t_SL   fanout 4 cell  25.9 wire  19.8 at 335.9
  trunk ss lane 4 clk_tap_2          BUFx16f_ASAP7_75t_SL   fanout 2 cell  30.3 wire   1.9 at 368.1

  layers clk_h_lower_mid_net length 82.4 um vias 20 rule default: M3 0.4, M4 3.0, M5 27.3, M6 20.4, M7 31.2
  layers clk_h_upper_mid_net length 59.9 um vias 8 rule default: M3 0.7, M4 0.9, M5 58.2
  layers clk_h_lower_net length 183.7 um vias 57 rule default: M3 1.1, M4 27.4, M5 75.6, M6 37.4, M7 42.2
  layers clk_h_upper_net length 128.0 um vias 18 rule default: M2 0.4, M3 1.3, M4 8.0, M5 118.3
  layers clk_south_tap_net length 92.7 um vias 18 rule default: M3 0.1, M4 2.6, M5 19.5, M6 11.5, M7 59.0

The stages stand symmetrically about the root, 59 um apart each way (final database). The upper half routes
straight on M5; the lower half, beside the south strip's branch that runs down the spine 2 um east of it,
climbs to M6 and M7 and back. Its nets carry 14.8 and 33.4 fF against 11.4 and 25.6 fF (the extraction's
totals), and every stage of the lower half is 1.5 to 4 ps slower: rows 0 and 1 take their clock about 15 ps
after rows 2 and 3 at SS (11 to 17 ps at FF, 269 to 286 ps). The remaining 3 to 6 ps inside each half come
from the last wire to the taps. The pins here are 5 ps earlier than in flat timing, which loads each pin with
the lane's netlist instead of its view.

No trunk net carries a non-default rule, and the trunk from the spine's foot to the root runs 63 to 118 um
of M5 per stage with M4 jogs, not M6 and M7 at double width as the plan had it. The plan and the clock tree
notes now say so.

Not done: no build with the H-tree's nets on a rule with fixed layers. It would be the fix, and it needs a
top rebuild. A report with no budget of its own, the target fails only on missing inputs; pointed at an
empty build folder it stopped with rc 2 (no lane view, no final database).
