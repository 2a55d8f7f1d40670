retimed-1: the cause of the ``quad`` entry, and its fix for the next lane rebuild
==================================================================================

The lane's sign-off configuration carries a ``[[retimed]]`` entry for ``u_cand.u_metric.quad*``. The entry
is read by the ``rtl`` check (final netlist against the RTL), not by ``equiv``, which compares two netlists
that both carry synthesis's names.

Cause. ``quad`` is declared ``logic signed [7:0] quad [8]``. Yosys infers the unpacked array as a memory
and merges its eight words into two 32-bit words, ``quad[0][0..31]`` and ``quad[1][0..31]``, while
sign-off's RTL reader keeps eight words of eight bits. Netlist ``quad[0][0..7]`` is RTL ``quad[0]``, but
netlist ``quad[1][0..7]`` is RTL element 4, and RTL ``quad[1]`` sits in netlist ``quad[0][8..15]``.

Fix, tried in a scratch clone on synthesis only: the array declared packed, ``logic [7:0][7:0] quad``, with
``$signed`` on each element where ``word_sum`` widens it (a packed element is unsigned). A Yosys miter of the
old module against the new one was proved by induction at depth 3. The synthesized lane then names its 64
flops ``quad[0]`` to ``quad[63]``, as the RTL reader does.

================================================  ===============  ===========================================
run (``-j 2``, netlist from synthesis)            verdict          ``rtl`` check
================================================  ===============  ===========================================
packed ``quad``, entry removed                    SIGNOFF PARTIAL  PASS: 5534 of 5534 registers proved equal
                                                                   to the RTL, none left to random runs
declaration as built, entry removed (control)     SIGNOFF FAIL     FAIL: 18 registers differ
                                                                   (``quad[1][0..7]``, ``half[0][0..9]``)
packed ``quad``, ``--only bench``                 SIGNOFF PARTIAL  bench 13 of 13, ``frame_cycles`` 2,305
================================================  ===============  ===========================================

Flops stay at 5,516 and cells rise from 42,158 to 42,237, all in ``u_metric``. The registered array ``half
[2]`` is merged the same way into ``half[0][0..19]`` but pairs correctly; the same change would name it one
to one.

Not applied. The change alters the lane's netlist and so starts the lane and the top again from synthesis,
and the clean build clean-1 runs on the RTL as frozen. Neither check was run on a routed lane with the
change. A flow setting (``--no-implicit-memories`` for slang) would also flatten ``quad``, but it changes every
array in the lane, the result buffer's included, and was not taken.
