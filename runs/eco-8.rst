eco-8: the top's ECO routed clean
=================================

flow/common/eco.tcl, one round, on the top of run route-7 (10 threads), at commit 2dc1532. The change against
eco-7: the scan input net of ``u_spine/g_row[2].llr_data[76]`` (``u_spine/_0336_``), on which the incremental
route of eco-5, eco-6 and eco-7 stopped with DRT-1231, loses its wire with the changed nets and is routed
afresh (ECO_REROUTE_NETS). Alignment and repair were those of eco-7: three pads on the south strip's tree,
20 repair buffers and 6 resized cells for 46 slews, 2 hold buffers, 69 nets routed again.

The incremental route passed the point where the earlier runs stopped and converged in 31 minutes:

==================  =====  ====  ====  ===  ===  ===
pass                0      1     2     3    4    5
==================  =====  ====  ====  ===  ===  ===
markers             719    49    28    1    1    0
==================  =====  ====  ====  ===  ===  ===

So the stop came from that one net: routed afresh, its pin found an access point again. The extracted result::

    eco round 1 start: setup 39.2 ps at SS, hold -19.1 ps at FF, 50 slew and capacitance violators
    eco end: setup 0.8 ps at SS, hold 4.3 ps at FF, 18 slew and capacitance violators

Hold is met at FF, and the south strip's registers now arrive within 7.5 ps of the lanes' mean sink on the
extracted top. Eighteen slews are left, up to 517.5 ps against 320 ps, almost all at the inputs of the
``wire*`` repeaters on the spine's long nets::

    wire4650/A     320.0  517.5 -197.5 (VIOLATED)
    wire1944/A     320.0  475.7 -155.7 (VIOLATED)
    place6784/A    320.0  386.3  -66.3 (VIOLATED)

The round's repair_design had run on the extraction alone, and with no estimated wires it falls back to
wire load models (EST-0027), which see no long wire. It therefore repaired the slews of heavy loads and left
those of long wires. The ECO now buffers on the global route's estimate and reads the extraction again for
timing repair, which the next round (eco-9) applies to this database.
