route-3: the lane routed dirty
==============================

With M6 open to the lane beyond the top's 35 um strip, the lane routed globally with no overflow (M3 at
53.9%, M6 at 10.1%). The detailed router was stopped after two rounds (DETAILED_ROUTE_END_ITERATION=2 on the
command line, not in the flow), because earlier runs had not converged in three, so that the first full pass
has a database, an extraction and a GDS::

    [INFO DRT-0199]   Number of violations = 22742.
    [INFO DRT-0199]   Number of violations = 8470.

The markers are not spread over the lane. Binned by 10 um, 7,000 of the 8,470 lie in x 20 to 60 um and
y 80 to 110 um, the north-west corner where the permute stage is placed (two GF(2) maps over 16 LLRs a
cycle, 7,371 cells). The register-file channels hold few. By type: EOL keep-out 4,377, shorts 1,383, EOL
spacing 1,052, metal spacing 1,021, cut spacing 444.

==============  =======  =======
round           route-2  route-3
==============  =======  =======
0               27,995   22,742
1               15,084   8,470
2               15,406   stopped
==============  =======  =======

The next run spreads the permute stage: a lower placement density there, or cell padding, and the router
then left to converge. The GDS of this run is dirty and is listed as such.
