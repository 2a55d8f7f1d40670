# Clock wires as the tree was built (see pre_cts.tcl).
set_wire_rc -clock -layer M5

# The routing layers were stored at the floorplan. They are set again from this stage's settings, which
# may route lower than placement assumed.
source $::env(FASTROUTE_TCL)
