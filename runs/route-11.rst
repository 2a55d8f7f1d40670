route-11: the top with its scan ports below their lanes, to the routed database
===============================================================================

Build pins-1 (a build folder of its own) took the lane of build clean-1 as it stood, since none of the lane's
inputs changed, and rebuilt the top from synthesis on commit 3925e3b: scan ports below their lanes' columns
and a 20% slew margin in the repairs before routing (run scanpins-1). Synthesis to the routed database took
48 minutes on 12 threads.

==================================  ==================  ==================
                                    route-10 (clean-1)  route-11 (pins-1)
==================================  ==================  ==================
global route wire length (um)       443,041             425,435
global route overflow               0                   0
hold buffers at global route        5                   317
detailed route wire length (um)     not recorded        369,813
detailed route markers              0                   0
detailed route time                 21 minutes          24 minutes
ECO start, extracted: setup at SS   -20.8 ps            -18.7 ps
ECO start, extracted: hold at FF    -13.8 ps            +2.2 ps
ECO start: slew and capacitance     31                  4
==================================  ==================  ==================

The routed top starts its ECO with 4 slew and capacitance violators, against 31 on the clean build, and with
hold met at FF. The 317 hold buffers at global route sit mostly on the scan inputs of lane 0 and on the
``llr_data`` input paths, whose ports now lie closer to their registers.

Two files changed between the run and its commit without a stage being redone, each by the content stamp
written by hand: a comment in the top's config.mk (the content that the flow reads is unchanged), and
eco.tcl for the lane, whose ECO reads the two new settings at their default and runs as signed off.
