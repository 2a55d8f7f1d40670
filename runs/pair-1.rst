pair-1: the pair of sinks that sets the skew across both levels
===============================================================

The flat timing check now prints, with the skew across both levels, the two sinks that set it and the
driver that their clock paths share, with the credit taken back for that common path. It was run at SS and FF in
function mode on the final databases of build pins-1 (the lane of clean-1, the top of signoff-top-10), in a
scratch session of two threads, with the check as it stands after this change.

::

  arrival ss func nominal all min 0.480 mean 0.529 max 0.556 skew 0.072 count 48144
  arrival ss func nominal all skew pair late g_lane[0].u_lane/u_chan/read_data[34]$_DFF_P_/CLK
      early u_regport/core_rdata[8]$_DFFE_PP_/CLK common clk_trunk_east_2/Y credit 0.004
  arrival ss func derated all min 0.456 mean 0.555 max 0.584 skew 0.116 count 48144
  arrival ss func derated all skew pair late g_lane[0].u_lane/u_chan/read_data[34]$_DFF_P_/CLK
      early u_regport/core_rdata[8]$_DFFE_PP_/CLK common clk_trunk_east_2/Y credit 0.012

The earliest end of the pair is not a lane sink but one top register, ``u_regport/core_rdata[8]``, which the
tree builder hung on a branch net of ``clk_top`` (``clknet_4_0_0_clk_top``, beside 11 buffers of the next
level) at the tree stage, and which kept that net through route, ECO and the residue stage. It arrives 9 ps
before the next sink of the design. The two paths part on the trunk's east run in the south strip, so
only 12 ps of derate is taken back: the plan's figure of about 107 ps derated for the lanes' own spread does
not set the skew, since the lanes' earliest sinks are not the pair's early end.

The clock report now also fails on any register that shares its clock net with clock buffers that drive
something (the tree builder's dummy loads drive nothing and do not count). On the same databases it finds
this register alone in the top and none in the lane, and a copy of the lane's tree with one leaf register
moved onto the net above its leaf buffer fails it (``make clock-report-bad``).

At FF (one thread) the same register is the early end, at 310 ps, with the same late end and 8 ps of credit
derated:

::

  arrival ff func nominal all min 0.310 mean 0.379 max 0.405 skew 0.093 count 48144
  arrival ff func derated all min 0.295 mean 0.398 max 0.425 skew 0.122 count 48144
  arrival ff func derated all skew pair late g_lane[0].u_lane/u_chan/read_data[34]$_DFF_P_/CLK
      early u_regport/core_rdata[8]$_DFFE_PP_/CLK common clk_trunk_east_2/Y credit 0.008

Behind it at FF stands the rest of ``clk_top``, whose mean is 48 ps before the lanes' mean sink, so moving the
register alone gains less there than at SS. Shift mode was not run.
