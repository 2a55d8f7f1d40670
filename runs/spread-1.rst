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

Global route shows the same. A scratch session read the top's tree-stage database of trees-1, set the flow's
global-route layers and adjustments, and ran ``global_route`` twice, once as built and once with every trunk
and H-tree net on a non-default rule of double width and spacing (``create_ndr``, ``assign_ndr``), then
estimated parasitics from the guides (three threads each)::

  as built   guides clk_h_lower_net M4 48 M5 19 M6 10 M7 3    guides clk_h_upper_net M4 11 M5 5
  with rule  guides clk_h_lower_net M4 48 M5 19 M6 10 M7 3    guides clk_h_upper_net M4 11 M5 5
  as built   lane pins 363 to 368 ps (rows 0 and 1), 352 to 353 ps (rows 2 and 3)
  with rule  lane pins 365 to 370 ps (rows 0 and 1), 353 to 355 ps (rows 2 and 3)

The lower branch net takes four times the horizontal M4 tiles of the upper one, so it jogs sideways. The rule
takes the lower mid net off M6 and M7 but leaves the lower branch net as it was, and the rows stay about
15 ps apart: the vertical tracks in the lower spine are taken by the trunk itself, the south strip's branch
and the broadcast bundles that climb to rows 0 and 1, and the global router routes round them. The rule
alone is no fix. Tracks reserved for the H-tree in the spine (a routing blockage for signals, or the H-tree
routed by script ahead of the signal nets) would be, and both need a top rebuild.

A third session kept only the 18 trunk and H-tree nets as clock nets (the other 422 clock nets set to signal,
which the global router reads for its clock layer range), gave clock nets M6 and M7 (``set_routing_layers
-clock M6-M7``) and the double-width rule. The trunk then takes mostly M6 and M7 tiles, and the lane pins come
20 to 25 ps earlier at global route (326 to 351 ps), but the lower branch still takes 43 M4 and 20 M5 tiles
beside 26 M6 and 9 M7, and rows 0 and 1 stay 20 to 25 ps behind rows 2 and 3. The leaf nets stay on M1 to
M3 (``clknet_leaf_91_clk_top``). This would recover insertion margin, not the spread.

Not done: no build with the H-tree's tracks reserved or the trunk on M6 and M7. ``make trunk-report`` has no budget of its own and fails
only on missing inputs: pointed at an empty build folder it stopped with rc 2 (no lane view, no final
database).
