eco-9: a second ECO round for the long-wire slews
=================================================

flow/common/eco.tcl, one round, as a session of its own on the database of eco-8 (8 threads). The round now
buffers on the global route's estimate (``estimate_parasitics -global_routing`` ahead of repair_design) and
reads the extraction again for timing repair. With the extraction alone, repair_design had used wire load
models and left the slews of long wires (eco-8). The tree alignment found nothing to add::

    eco round 1 start: setup 0.8 ps at SS, hold 4.3 ps at FF, 18 slew and capacitance violators
    eco round 1: 0 pads added to the clock trees
    [INFO RSZ-0034] Found 15 slew violations.     (19 buffers in 15 nets)
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.    (2 hold buffers)
    eco round 1: 32 cells new, resized, moved or removed; 35 nets rerouted

The 11 setup endpoints are those within the 10 ps margin that the top's ECO keeps, mostly the LLR input
paths that flat timing reads 8 ps short with the lanes' registers in the reference (run views-1). The
incremental route converged in 40 minutes (397, 82, 30, 2 and 0 markers), with no stop::

    eco end: setup 8.7 ps at SS, hold 5.2 ps at FF, 2 slew and capacitance violators

=========================  ==========  ==========  ==========
figure (ECO's extraction)  route-7     eco-8       eco-9
=========================  ==========  ==========  ==========
setup at SS                +39.2 ps    +0.8 ps     +8.7 ps
hold at FF                 -19.1 ps    +4.3 ps     +5.2 ps
slew and capacitance       50          18          2
router markers             0           0           0
=========================  ==========  ==========  ==========

The two slews left are the input of ``wire4664`` on ``scan_out[127]`` (356.3 ps) and the output of
``input331`` on ``scan_in[43]`` (322.3 ps), which the global route's estimate put under the limit. The ECO
now ends by swapping the driver of each slew that is left to its SLVT flavour, which keeps the footprint and
the wires (run eco-10).
