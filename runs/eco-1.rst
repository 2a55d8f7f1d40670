eco-1: the first ECO on the routed lane
=======================================

flow/common/eco.tcl on the routed lane of route-4, one round. The round's start state::

    eco round 1 start: setup 3.2 ps at SS, hold 9.6 ps at FF, 38 slew and capacitance violators

repair_design (10% slew and capacitance margins) inserted 6 buffers on 5 nets, repair_timing upsized 2
cells and found no hold miss, and the detailed placer moved 8 cells. The wires of the 23 nets on new,
resized or moved cells were destroyed. The detailed router then reported connectivity breaks on 215
nets that the round had not touched ("pin not visited", "checkConnectivity break"), and crashed with a
segmentation fault. A first try on the dirty route of route-3 was stopped by hand in the router's pin access.

Read: global_route -start_incremental printed nothing, so the incremental global route most likely had
no state from this session, and the router read the guides stored at global route for every other net.
The next attempt routes globally in the same session before the repair, or keeps the guides and
destroys every wire, as a full detailed route. Until then the ECO stage runs no round (ECO_ROUNDS = 0):
it extracts, reports and passes the routed database on.
