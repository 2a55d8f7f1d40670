flat-shift-1: the lane's scan ports in shift mode
=================================================

In build trees-1 the flat check's partition section failed every lane's scan ports in shift mode. The top's
scan ports give the tester 40% of the 10 ns shift period each way, and the lane still held them to its
function budgets (600 ps in, 500 ps out)::

  FAIL ss shift partition g_lane[7] input_max 4.386 budget 0.600 (scan_in[4])
  FAIL ss shift partition g_lane[6] scan_output_max 4.321 budget 0.500 (scan_out[10])

The lane's constraints now give its scan ports 45% of the period in shift, 4.5 ns each way, and the sign-off
configuration holds them to it in shift and to the function budgets in function. The flat check reads the
share from the lane's constraints and reports the scan inputs as a figure of their own. Run again on the
final databases of trees-1 (commit ff4be4c, SS, both modes, four threads each):

=======================  ==============  ==============
figure (worst lane)      shift           function
=======================  ==============  ==============
scan input max           4.386 of 4.500  0.486 of 0.600
scan output max          4.321 of 4.500  0.421 of 0.500
data input max           0.600 of 0.600  0.600 of 0.600
output max               0.288 of 0.300  0.288 of 0.300
=======================  ==============  ==============

Every partition line passes in both modes at SS (48 of 48 each). The flat checks still fail on the plan's
clock budgets (lane pins, pin spread, lane skew, top alignment, insertion), which this change does not touch.
FF and the must-fail copies were not run on trees-1 after the change; the record build runs them.
