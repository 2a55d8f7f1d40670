eco-12: the rebuilt top's ECO, stopped seven times
==================================================

The top rebuilt from an empty build folder (run route-9) routed clean, and the ECO stage found on the extracted
top::

    eco round 1 start: setup -20.7 ps at SS, hold -37.4 ps at FF, 20 slew and capacitance violators

The trunk to the lanes came out slower than estimated (the lanes' mean sink at 554.3 ps against 495.1 ps when
the tree was built), so the round first adds 7 pads to the top's register trees. The stage then stopped seven
times before its route finished, each time on a different cause. Each was read from the log and mended in
flow/common/eco.tcl or flow/flow.mk before the next session:

=======  ======================================================  ==================================================
session  stop                                                    mend
=======  ======================================================  ==================================================
1        ODB-0269 on the lane: the route's marker file was       the file name is made in the session (4b425f0)
         named inside tee's own scope
2        EST-0005: the pads' new nets have no global route for   the pads' nets routed globally first (65ec821),
         the estimate                                            then replaced, see session 3
3        RSZ-0074 in repair_design: the global route rebuilt     repair_design falls back to placement's
         from the routed guides reaches 1 of the 16 pins of      estimate
         ``u_regfile/net5330``
4        GRT-0703 in repair_timing, on the same kind of net      a full global route of the unrouted nets in place
                                                                 of the incremental one
5        DRT-1231 twice (``u_select/lane_key[56]`` SE,           the route retried in the session with the pin's
         ``lane_key[110]`` SI), then DRT-0206: connectivity      net rerouted
         broken on hold buffers' nets
6, 7     the same DRT-1231 stops in new sessions (the stage      the stage runs again with the pin's net in
         now restarts itself), then DRT-0206 again on 10 and     ECO_REROUTE_NETS; scan nets of flops within 2 um
         more input buffers' nets that the ECO never touched     of a changed cell rerouted too (458 nets), which
                                                                 missed both stopping pins
=======  ======================================================  ==================================================

The DRT-0206 stops came with the full global route of the unrouted nets: it writes guides only for the nets
it routes, so the detailed router had no guides to reroute the untouched nets it ripped up. The stage now keeps
the incremental global route, as eco-8 did on route-7, repairs design on placement's estimate so that the
resizer never rebuilds a global route from the routed guides, and names the two stopping nets in
ECO_REROUTE_NETS. The rerouting of scan neighbours is removed, since it covered neither stop. The top now
takes one round; its last slews are left to the end step (SLVT flavour, then a driver of twice the strength).

The stopped sessions wrote no database. Their logs were overwritten by the next session, and the lines above
are from the session logs as they were read.
