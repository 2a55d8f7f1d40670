eco-12: the rebuilt top's ECO, stopped ten times
================================================

The top rebuilt from an empty build folder (run route-9) routed clean, and the ECO stage found on the extracted
top::

    eco round 1 start: setup -20.7 ps at SS, hold -37.4 ps at FF, 20 slew and capacitance violators

The trunk to the lanes came out slower than estimated (the lanes' mean sink at 554.3 ps against 495.1 ps when
the tree was built), so the round first adds 7 pads to the top's register trees. The stage then stopped ten
times before its route finished (the first stop was the lane's). Each stop was read from the log and mended in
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
6 to 8   the same DRT-1231 stops in new sessions (the stage      the stage runs again with the pin's net in
         now restarts itself), then DRT-0206 again on 51         ECO_REROUTE_NETS; scan nets of flops within 2 um
         nets, the outputs of input buffers                      of a changed cell rerouted too (458 nets), which
                                                                 missed both stopping pins
9        GRT-0703 again, in repair_timing's first setup move     repair with the global route untracked, and the
         (an unbuffering), with the incremental global route     changed nets routed globally after pin access
         and placement's estimate                                (ECO_INCREMENTAL_GRT = 0 for the top)
10       DRT-0206 after the route converged (940, 130 and 117    open
         markers): 51 nets, input buffers' outputs such as
         ``net31`` of ``input32``, each with pieces left
         unvisited
=======  ======================================================  ==================================================

The DRT-0206 stops came every time the changed nets were routed globally in full rather than incrementally
(sessions 5, 8 and 10), on hold buffers' nets in session 5 and on the outputs of input buffers in 8 and 10.
Whether the repair had resized those input buffers was not read. A test on the routed top showed that the full global route keeps the guides
of the nets that it does not route, so missing guides are not the cause. The incremental global route, which
eco-8 used on the previous top, cannot be used here, because OpenROAD's global routes rebuilt from this top's
routed guides miss the pins of some nets and the repair stops on the first move that touches one (sessions 3,
4 and 9). The ECO stage of the top is therefore open: the next step is to find why the detailed router leaves
rerouted nets unconnected after a full global route (pin access on resized cells is the first suspect), or to rebuild the global routes of the nets whose rebuilt routes miss pins before the repair.

A detailed route of the unchanged routed top, in a session of its own with 4 threads (run drt-check-1), stopped
on the same pin as session 5 after its first pass, with no ECO change at all::

    [ERROR DRT-1231] Pin u_select/lane_key\[56\]$_DFFE_PP_/SE does not have access point

So the DRT-1231 stops come from route-9's database as the router reads it again, not from the ECO's edits.

The cause of the ECO's size lies upstream: the top's trees are aligned at the tree stage on estimated wires,
and the routed trunk reaches the lanes' mean sink 59 ps later than estimated. With the trees aligned on
parasitics that predict the trunk's route, the repair after the route would be a residue.

The stopped sessions wrote no database. Their logs were overwritten by the next session, and the lines above
are from the session logs as they were read.
