cts-1 and cts-2: the lane's clock tree
======================================

The first tree was built by the stock tree builder on the placed lane. It put the 18 clock gates that drive
the register files on a macro tree of their own and then delayed the register tree by seven delay buffers
(about 110 ps) at its root to match it. Each gate was an ICGx1 driving about 25 fF of macro pin and wire::

     1   25.42  384.62  202.12  641.12 ^ u_chan/g_macro[0].u_ram/u_read_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

so the SRAM clocks came 165 ps after the flops, the flops' inputs into the macros needed 5,666 hold buffers
(5.9% of area), and the insertion from the lane pin was about 320 ps against the 220 ps budget.

The fix takes the macro gates off the clock before the tree, lets the tree builder make the register tree
alone, and then hangs each gate, as an ICGx4 in SLVT, on the nearest clock net two buffer stages above the
leaf outputs, so that the gate's delay stands in for those stages (flow/common/pre_cts.tcl and
macro_gates.tcl). The own clock report then read, from the lane pin at SS::

    insertion ss nominal flops min 0.135 mean 0.154 max 0.170 sinks 5515
    insertion ss nominal srams min 0.144 mean 0.155 max 0.163 sinks 18
    skew ss nominal all 0.036

==========================  ============  ============
figure                      cts-1         cts-2
==========================  ============  ============
SRAM clock against flops    +165 ps       within the flops' spread
insertion at SS, lane pin   0.320 ns      0.170 ns
hold buffers after the tree 5,666         2,416
==========================  ============  ============

The skew at SS, 36 ps, is still over the lane's 30 ps budget and is listed as open.
