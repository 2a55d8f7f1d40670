signoff-top-10: the top signed off
==================================

``make top-signoff SIGNOFF_ARGS=--record`` on the final top of build pins-1, after the slew residue stage
(residue-1), with the pending row for the top's slews removed. Its first sign-off run stopped itself on that
row, since nothing failed under it any more ("nothing fails under the pending row aesc_top:electrical: remove
the row"), and was stopped there. ``make signoff-aesc_top SIGNOFF_ARGS=--record`` then ran all checks again
and ended::

    SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==========================  ==========================
figure                                  signoff-top-9               signoff-top-10
======================================  ==========================  ==========================
setup at SS                             +25.1 ps                    +25.3 ps
hold at FF                              +11.3 ps                    +11.3 ps
worst slew at SS                        0.325 ns, 3 pins over       0.315 ns, none over
worst clock pin at typical              66.3 ps, 1 pin over         50.9 ps, none over
IR drop, VDD / VSS                      1.05% / 1.22%               1.05% / 1.22%
power (typical, bench workload)         260.6 mW                    260.6 mW
mutants, top                            28 of 30                    28 of 30
DRC                                     pass                        pass (2,025 s)
======================================  ==========================  ==========================

The own checks beside the first run, on the same databases: flat timing setup +19 ps at SS and hold +6 ps at
FF in both modes, no transition over its limit; insertion 556 ps, 584 ps derated; skew 72 ps nominal and
116 ps derated at SS, 93 ps and 122 ps at FF, against 100 (open); hold buffers 7.20% of the top and 4.20% of
the design; SLVT 13.19% of the top and 20.60% of the design; scan shift through all 138 chains, the
four-state run and the floorplan check pass, and each check refuses its bad input.

The lane under it is the lane of build clean-1, signed off at this tree in signoff-lane-9. Build pins-1 is not
one ``make signoff`` from an empty build folder, and no release run was made on it.
