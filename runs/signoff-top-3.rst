signoff-top-3: the top of route-7
=================================

``signoff run signoff/aesc_top.toml -j 8`` on the top of run route-7 with the ECO stage at zero rounds
(commit 045c68e flow), with only the record row left on the pending list, ended::

    SIGNOFF FAIL aesc_top (not signed off): 27 passed; failed: slack, electrical; open: record; not
    applicable: frozen, antenna, rebuilt, faults

Passed, among others: ir (1.22% against 2.5%; 6.6% in signoff-top-2), clocks (port skew 46.5 ps against 50,
clock skew 80.5 ps), levels (the lane now passes), drc, lvs, equiv, rtl, gatesim, routing, power (260.5 mW),
mutants (93%) and coverage (99.6% lines, 99.0% branches).

Failed::

    hold/func/FF: -0.019101 ns, u_spine/foot_llr_data[187]$_DFF_P_/QN to u_spine/g_row[2].llr_data[187]$_DFF_P_/D;
      17 of 10125 endpoints miss (the same in shift)
    slew/func/SS: 45 pins over; worst place6784/A 0.3881 ns (at most 0.32), input326/Y 0.3814 ns

Both are what the stopped ECO round (eco-5) had repaired: the hold misses run from the south strip's tree,
38 ps early when routed, into the row trees and to the decoded outputs. Setup is +21.8 ps at SS. The own flat
timing across both levels (``make flat-timing``, the same databases) reads skew 100 ps at SS (142 derated),
top_alignment 74 ps, hold -19 ps at FF inside the top and -3 ps on 2 top-to-lane paths, and +6 ps inside
the lanes.
