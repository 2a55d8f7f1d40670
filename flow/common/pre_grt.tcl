# Clock wires as the tree was built (see pre_cts.tcl).
set_wire_rc -clock -layer M5
