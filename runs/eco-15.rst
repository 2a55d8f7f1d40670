eco-15: the top's second ECO pass with a repeater on every net over 100 um (failed)
===================================================================================

The second ECO pass of eco-14 again, from the same first-pass database, with one change (commit eacaa70):
repair_design takes ``-max_wire_length 100`` at the top, so that no net runs more than 100 um between
repeaters. The reason: every slew that eco-14 left lies on a net of 106 to 209 um, mostly on M2 and M3, and
the placement stage spaces repeaters about 150 um apart (repair_design's own warning, RSZ-0065).

Alignment and trim came out as in eco-14 (4 pads removed, 68 hold buffers trimmed). repair_design found
1,408 long wires and added 1,483 buffers on 1,431 nets; with the other changes, 1,567 cells were new, resized
or moved, and 30,295 nets were routed again. The global route ran its 30 extra iterations and stopped::

    M4   20 overflows
    M6   218 overflows
    total 244 overflows, wire length 465,512 um (eco-14's global route: no overflow, 445,659 um)
    [ERROR GRT-0116] Global routing finished with congestion.

No database came out. The buffers landed in the spine and the channels, whose M6 is shared with the lanes'
strips, and their pins and vias took the tracks that the spine's long nets climb through. The top keeps
repair_design's own spacing (``ECO_MAX_WIRE_LENGTH_aesc_top = 0``), and the final top stays eco-14's.
