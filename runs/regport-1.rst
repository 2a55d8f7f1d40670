regport-1: the register port's read data enable inverted
=========================================================

The change, in ``aesc_regport.sv`` line 186, inverts the enable of the core's copy of the read data::

  old: if (active && access_done) begin
  new: if (!(active && access_done)) begin

The core copy ``core_rdata`` then loads the register file's ``access_rdata`` in every cycle except the
one in which the core acknowledges an access. Every bench run passed with it on the bench of commit 2496591.

Why no earlier test saw it
--------------------------

``access_rdata`` loads only when the register file performs a read, in the same cycle as ``access_done``.
With the change, ``core_rdata`` misses that cycle and takes the new data one ``clk`` cycle later. The
register side copies ``core_rdata`` into ``reg_rdata`` after the acknowledge has crossed two synchronizer
flops, at least two ``reg_clk`` cycles (8 ns) after the core's acknowledge, and by then both designs hold
the same data. No new read can start before that copy, because the core accepts a request only once its
acknowledge has fallen. So at the rated clocks every read returns its own data with or without the change,
and the only difference left is in a read that the register file performs without an acknowledge.

That happens when ``reg_rst_n`` resets the handshake after the core has issued a read and before it has
acknowledged it: the register file still performs the read, since it is not reset, and ``access_rdata``
takes the new data. (A read that ``rst_n`` catches in the cycle of its issue is orphaned the same way, but
the register side still holds its request, so the core performs it again and acknowledges it.) The
intended design keeps ``core_rdata`` at the data of its last acknowledge; the changed one takes the
orphaned read's data. ``reg_rdata`` shows ``core_rdata`` at every acknowledge, and at
the acknowledge of a performed write it is the last read's data in both designs, because a performed write
also loads ``core_rdata``. The one acknowledge that loads nothing into ``core_rdata`` is that of a write that
the core discards after a core reset. There the intended design returns the data of the read before the
caught one, and the changed one returns the caught read's data.

The interface note now says what ``reg_rdata`` holds at each acknowledge ("Register port"), and the bench
tests it.

The test
--------

Bench run ``regreset`` has a new case after its ``rst_n`` sweep. At 15 phases 1 ns apart (0.3 to 14.3 ns
after ``reg_req`` rises, that is from before the ``reg_clk`` edge that samples the request to 10.3 ns after
it) it

1. writes lane 3's matrix register and MASK[2] with patterns that differ at each phase, and reads MASK[2];
2. reads lane 3's matrix register and pulses ``reg_rst_n`` at the phase;
3. writes CTRL and asserts ``rst_n`` 0.43 ns after ``reg_req`` rises, so that the core discards the write;
4. requires the write's acknowledge to carry MASK[2]'s pattern, and CTRL to read 0 afterwards.

The host samples a lane read's ``reg_ack`` no earlier than 7 ``reg_clk`` cycles after the edge that
samples the request (interface note, "Register port"). Four of those cycles are the two synchronizer flops,
the acknowledge register and the host's own edge, so the core acknowledges later than 12 ns after that
edge, and a ``reg_rst_n`` asserted before 11 ns after it resets the handshake first. Every phase of the case
is therefore one whose read the core cannot have acknowledged. The case runs at the bench's one phase of
``reg_clk`` against ``clk``.

Runs
----

- ``signoff run signoff/aesc_top.toml --only design,bench -j 4`` on the new bench: bench 15 of 15 items
  pass. ``regreset`` simulates 71 us (64 us before) in 2.2 s, and all runs take 25.3 s of the bench's 40.
- The same with the change: ``regreset`` fails at 8 of the 15 phases, 7.3 to 14.3 ns after ``reg_req``::

    BENCH FAIL at 38705.4 ns: lane read caught by reg_rst_n 7.3 ns after reg_req: reg_rdata 0155aa34 at the next acknowledge, expected 3c5a7f96 from the read before

- The same with the change on the bench of commit 2496591: bench 15 of 15 pass; the change survives, as
  reported.
- ``tests/bench/mutant.sh rtl/aesc_regport.sv 186 'if (active && access_done) begin' 'if (!(active &&
  access_done)) begin' regreset`` builds the bench with the change and passes only when a run fails. On the
  new bench it gives ``MUTANT CAUGHT``; on the bench of commit 2496591 it gives ``MUTANT SURVIVES`` and exits
  1, which is the script seen to fail on a bad input.
- ``signoff run signoff/aesc_top.toml --only lock,design,bench,coverage,mutants -j 6`` (function-regport-1)
  on the new bench: lock, design, bench, coverage and mutants pass; lines 99.80%, branches 99.27%, mutants 29
  of 30 (96.7%) in the ``all`` draw and 20 of 20 in ``control``, the survivor still ``all`` #21. The draw
  does not hold this change, so its figures do not move.

Not run: gatesim, which runs the bench on the synthesized and final netlists, and the rest of sign-off. The
record build's sign-off and releases ran the bench before this case; the next full sign-off runs it on the
netlists.
