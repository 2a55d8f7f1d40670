eco-16: the second ECO pass with a repeater on every net over 130 um (not adopted)
=================================================================================

The second ECO pass of eco-14 again, from the same first-pass database, in a scratch folder, with
repair_design's ``-max_wire_length`` at 130 um (``ECO_MAX_WIRE_LENGTH=130`` on the command line; the committed
setting stayed 0). On eco-14's final top, repair_design finds 61 long wires at 150 um, 200 at 130 um, 905 at
120 um and 1,408 at 100 um: most of the spine's broadcast nets run 120 to 130 um between repeaters.

repair_design found 217 long wires and added 409 buffers on 393 nets; the alignment and the trim came out as
in eco-14. The global route converged with no overflow and the detailed route to 0 markers. Its extraction
read::

    eco end: setup -85.0 ps at SS, hold 8.5 ps at FF, 5 slew and capacitance violators
    eco end, 5 drivers swapped: setup -85.0 ps at SS, hold 8.5 ps at FF, 2 slew and capacitance violators

The slews fell from 15 to 2, but setup lost 90 ps. The worst path runs from ``g_lane[7]``'s ``scan_out[4]``
through nine repeaters to the port ``scan_out[116]``, whose function-mode budget is 100 ps. Two of its
stages, each a new repeater's long net, took 124 and 159 ps once routed. The session was stopped in its
slew residue, and the final top stays eco-14's.
