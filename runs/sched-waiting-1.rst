sched-waiting-1: the core schedule's unused waiting register
============================================================

When a start arrives while a frame is running, ``aesc_core_sched`` holds it in the register ``waiting`` and
its buffer select in ``waiting_buffer``, and restarts from them at the end of the frame. The sequencer never
uses that path. It raises ``core_start`` only when ``core_busy`` was low in the cycle before, and never in
two cycles in a row, so ``start`` never meets ``running`` and ``waiting`` stays 0 after reset. Its output
port is left open in ``aesc_seq``. We read the netlists of synthesis and of the routed top to see whether
the register and its logic survive.

The module is part of the top (``u_seq/u_core_sched``), not of the lane. The lane's synth.v, final.v and
synthesis log (1_2_yosys.log) hold no match for ``core_sched`` or ``waiting``.

Both registers survive in the top. The synthesized netlist keeps the module as a hierarchy of its own, with
``\waiting$_SDFFE_PP0P_`` and ``\waiting_buffer$_SDFFE_PN0P_`` (DFFHQNx1) and an inverter that drives the
open ``waiting`` port. In the final netlist both are scan flops (SDFHx1) in one of the top's chains::

    SDFHx1_ASAP7_75t_L \u_seq/u_core_sched/waiting$_SDFFE_PP0P_  (.CLK(clknet_leaf_61_clk_top_r0),
        .QN(\u_seq/u_core_sched/_0002_ ), .D(\u_seq/u_core_sched/_0338_ ), .SE(net6875),
        .SI(\u_seq/u_core_sched/_0001_ ));

We counted the cost by tracing both netlists from the two registers. The cells that feed only them (or the
open port) go with them. Six more cells that read ``waiting`` or ``waiting_buffer`` reduce to a wire, or lose
their last load, once ``waiting`` is 0.

==============================  ===============================  ===============================
cells                           synth.v of signoff-top-3         final.v of signoff-top-3
==============================  ===============================  ===============================
registers                       2 DFFHQNx1                       2 SDFHx1
logic feeding only them         7 (2 OA211x2, AND2x2, NAND2x1,   5 (2 OA211x2, AND2x2, NAND2x1,
                                2 BUFx2, INVx1 on the port)      hold buffer BUFx2 hold10201)
logic that folds away when      6 (NAND2x1 _2468_ and _2762_,    the same 6
``waiting`` is 0                AND2x2 _2612_, OA21x2 _2763_,
                                INVx1 _2760_ and _2761_)
total                           15 cells, 1.63 um2               13 cells, 1.66 um2
==============================  ===============================  ===============================

That is 0.05% of the top's 3,515 um2 of cells (signoff-top-3), and two scan positions. A
synthesis of the module alone with ``waiting`` held low in a copy of the RTL dropped both registers (46 flops
to 44), so the cost goes only with an RTL change. The RTL is frozen, and the path stays.
