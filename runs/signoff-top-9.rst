signoff-top-9: sign-off of build pins-1's top after the threshold swaps
=======================================================================

``make top-signoff SIGNOFF_ARGS=--record`` on the final top of build pins-1 (ECO passes eco-20, no threshold
swap) ended::

    SIGNOFF FAIL aesc_top (not signed off): 27 passed; failed: clocks; open: electrical

======================================  ==========================  ==========================
figure                                  signoff-top-8 (clean-1)     signoff-top-9 (pins-1)
======================================  ==========================  ==========================
setup at SS                             +13.3 ps                    +25.1 ps
hold at FF                              +12.5 ps                    +11.3 ps
slews over 0.32 ns at SS                7, worst 0.442 ns           3, worst 0.325 ns
clock pins over 60 ps at typical        0                           1, 66.3 ps
IR drop, VDD / VSS                      1.18% / 1.35%               1.05% / 1.22%
power (typical, bench workload)         260.6 mW                    260.6 mW
DRC                                     pass                        pass
======================================  ==========================  ==========================

The three slews are the loads of one net, ``place6268`` (BUFx5, LVT) driving ``cand_addr[3]`` to lanes 2
and 3 and the next spine repeater, 4.9 ps over. The clock pin is
``u_spine/row_return_data[127]$_DFF_P_/CLK`` on the leaf ``clknet_4_15__leaf_clk_top_r2`` of the spine's row 2
tree, driven by a BUFx12f: the full routes of the ECO route the trees' leaves again, and this one came out
6.3 ps over sign-off's limit. The flow read neither limit after its last route.

The own checks beside it: flat timing setup +19 ps at SS and hold +6 ps at FF, the same 3 transitions;
insertion 556 ps, 584 ps derated; skew 72 ps nominal and 116 ps derated at SS, 93 ps and 122 ps at FF (open);
hold buffers 7.20% of the top and 4.20% of the design; SLVT 20.60% of the design; scan and four-state runs
pass; the floorplan check passes on the placed top and refuses its bad copy.
