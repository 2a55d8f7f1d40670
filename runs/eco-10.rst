eco-10: SLVT drivers for the last slews
=======================================

flow/common/eco.tcl with no repair round, as a session of its own on the database of eco-9, which it
extracts again. Its last step swaps the driver of each slew that is left to the SLVT flavour of the same cell,
which keeps the footprint and every wire::

    eco end: setup 8.7 ps at SS, hold 5.2 ps at FF, 2 slew and capacitance violators
    eco: wire10374 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for the slew at wire4664/A
    eco: input331 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for the slew at input331/Y
    eco end, 2 drivers swapped: setup 8.7 ps at SS, hold 5.2 ps at FF, 1 slew and capacitance violators

The output of ``input331`` came under the limit. The input of ``wire4664`` (the repeater on
``scan_out[127]``) did not: a BUFx2 of any flavour is too weak for the wire in front of it, and a larger driver
needs a new placement and route, which a third repair round would give. This database is the final top of
this session.

The three sessions (eco-8, eco-9 and eco-10) are what the committed ECO runs in one session with two rounds
(ECO_ROUNDS_aesc_top = 2), except that its first round already buffers on the global route's estimate.
