eco-3: the first ECO round on the routed top
============================================

flow/common/eco.tcl on the top of run route-5, one round, with the flow's SDC. That SDC gives the scan
pins 40% of the period outside in function (sign-off gives them 10%), so the round started from::

    eco round 1 start: setup -139.5 ps at SS, hold -7.1 ps at FF, 42 slew and capacitance violators

and changed 175 cells and 318 nets, most of them on the lanes' scan_out paths. Its incremental detailed
route was killed by the kernel for lack of memory 2 minutes into its first pass (12.4 GB resident), while
two sign-off runs and the CI run shared the machine. Nothing of it reached the final database; the top's
sign-off figures are those of route-5.
