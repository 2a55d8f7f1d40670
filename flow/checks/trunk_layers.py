"""Routed length by layer, vias and non-default rule of the top's trunk and H-tree nets."""
import os
import sys

import odb
from openroad import Design, Tech

NETS = ["clk_trunk_north_3_net", "clk_trunk_north_4_net", "clk_h_lower_mid_net", "clk_h_upper_mid_net",
        "clk_h_lower_net", "clk_h_upper_net", "clk_tap_0_net", "clk_tap_1_net", "clk_tap_2_net", "clk_tap_3_net",
        "clk_south_tap_net"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ.get("BUILD_ROOT", "build"), "aesc_top", "final.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
decoder = odb.dbWireDecoder
missing = 0
for name in NETS:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        print(f"TRUNK FAIL: {name} has no routed wire")
        missing += 1
        continue

    # Walk the wire: a path or via sets the layer, each point adds the segment from the last one
    lengths = {}
    vias = 0
    layer = None
    last = None
    wire = decoder()
    wire.begin(net.getWire())
    while True:
        opcode = wire.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = wire.getLayer().getName()
            last = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            point = wire.getPoint()
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = (point[0], point[1])
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            vias += 1
            via = wire.getVia() if opcode == decoder.VIA else wire.getTechVia()
            layer = via.getTopLayer().getName()

    rule = net.getNonDefaultRule()
    layers = ", ".join(f"{key} {value:.1f}" for key, value in sorted(lengths.items()) if value >= 0.05)
    print(f"layers {name} length {sum(lengths.values()):.1f} um vias {vias} rule {rule.getName() if rule else 'default'}: {layers}")

if missing:
    sys.exit(1)
print("TRUNK DONE layers")
