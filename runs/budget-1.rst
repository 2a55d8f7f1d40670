budget-1: the lane's partition budgets in its own constraints
==============================================================

The plan's derived budgets (700 ps and -45 ps for the inputs, 300 ps and -20 ps for the outputs, source
latency 375 ps) were put in the lane's constraints and sign-off configuration for a lane rebuild with the
branch pads and the packed ``quad`` sums, in a scratch build at twelve threads. Three starts:

1. Every input at -45 ps, ``scan_en`` included. The tree stage's hold repair stalled at -42.3 ps with 5,322
   violating endpoints, all scan-enable pins (``u_chan/g_macro[2].u_ram/u_write_gate/u_icg/SE`` the worst):
   the flow times the shift paths without case analysis, and ``scan_en`` fans out to every scan flop and gate.
   Stopped.
2. ``scan_en`` at 0 ps min, every input at 700 ps max. The tree stage's setup repair found the same 5,322
   endpoints 69.8 ps short (``llr_data_q[115]/SE``): 300 ps is too little for the scan-enable fanout.
   Stopped. ``scan_en`` comes from the top's port through the spine's buffers, not from a top register, and
   changes only with the shift clock, so it keeps 0 ps and 250 ps.
3. Data inputs at 700 ps and -45 ps, ``scan_en`` at 0 and 250 ps. The lane routed, but its boundary flops
   could not meet both ends of the window: the tree stage inserted 3,877 hold buffers (2,894 in clean-1),
   global route read -4.3 ps of setup (``sch_core_q[6]``), and the ECO ended at -6.3 ps of setup at SS and
   -6.2 ps of hold at FF, both on ``llr_data_q`` and ``llr_beat_q``::

     eco round 1 start: setup 2.7 ps at SS, hold -8.7 ps at FF, 0 slew and capacitance violators
     eco end: setup -6.3 ps at SS, hold -6.2 ps at FF, 0 slew and capacitance violators

   Stopped before the final stage.

The flat check's new partition section, run on build clean-2 (``CORNER=ss`` and ``ff``, ``MODE=func``, in a
scratch session of three and four threads), read what the top takes on the routed design rather than route-7's::

  FAIL ss func partition g_lane[7] input_max 0.540 budget 0.250 (llr_data[190])
  PASS ss func partition g_lane[0] input_min 0.058 budget 0.000 (llr_data[53])
  PASS ff func partition g_lane[0] input_min 0.002 budget 0.000 (llr_data[190])
  FAIL ss func partition g_lane[7] output_max 0.452 budget 0.250 (scan_out[14])
  FAIL ss func partition g_lane[6] output_min -0.011 budget 0.000 (cand_metric[8])

(worst lanes shown; budgets as clean-2 was built, 250 ps and 0 ps). No input of any lane arrives earlier
than +52 ps at SS and +2 ps at FF, since the trees that launch the broadcast were aligned to the lanes after
route-7. The lane's constraints now take 600 ps and -20 ps for the data inputs, 300 ps and -20 ps for the
outputs, and 500 ps for ``scan_out``, whose nets run to the top's ports.
