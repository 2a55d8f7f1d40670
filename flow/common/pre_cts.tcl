# The tree is routed on M5 and M6, whose resistance is under half the platform's average clock wire
# (51 ohm/um), so the tree builder and the repairs after it see the delays that routing will give.
set_wire_rc -clock -layer M5
