mutants-1: the lane's surviving mutants
=======================================

The lane's sign-off run signoff-lane-11 caught 26 of 30 mutants in the ``all`` draw and 18 of 20 in
``control``. The mutant tool puts the mutated lane in all eight places, and only the winning lane's result
reaches ``dec_``, so a crossbar mutant shows only when the winning lane's in-word map sends the mutated
position to the right place. The old runs gave each lane about one chance in 32 of that.

Each ``stalls`` run of the bench now ends with two more configurations: lane l takes the in-word offset
first + l on an identity matrix (seed 1 covers offsets 0 to 15, seed 2 offsets 16 to 31) with a random word
matrix, and each lane wins one uniform frame alone. Without the random word matrix every lane decoded the
same codeword, since SC decoding commutes with translations, and lane 0 won each tie. The runs take about
3 s more of simulation.

=========  =========================================================  =====================================
mutant     change                                                     verdict now
=========  =========================================================  =====================================
all #1     ``aesc_permute.sv:65``, ``target[20]`` bit 0 stuck at 1    caught, ``stalls`` seed 2 (offset 19)
all #27    ``aesc_permute.sv:66``, ``target[p] == q`` stuck at 0      caught, ``stalls`` seed 2 (offset 18)
all #13    bank A macro 0's write gate enable stuck at 1              survives: no output can change
all #22    ``u_cand.u_metric`` reset of ``valid_1`` stuck inactive    survives: redundant reset
control    ``u_core`` reset of ``chan_read_sent`` stuck inactive      survives: redundant reset
#100
control    ``bank_read_issue`` condition stuck at 1                   survives: no output can change
#107
=========  =========================================================  =====================================

Why the four cannot be caught:

- #13: the open gate passes every clock edge to the macro's write clock, but the macro writes only on an edge
  where ``wen`` is high, and ``wen`` is the same ``write_enable_a``. Address, data and cycle of every write are
  unchanged; only the clock pin's activity, and so power, changes.
- #22 and #100: ``valid_1`` loads ``read_3`` and ``chan_read_sent`` loads ``chan_ren``, which have resets of
  their own. In place, the lane's reset comes through the top's two-flop synchronizer, the spine's registers
  and the lane's own reset flop, so it is low for at least two edges in a row, and the second edge loads the
  cleared value. The tool checks the lane alone, where ``rst_n`` can pulse for one edge.
- #107: ``bank_read_issue`` then also fires for stages 0 to 3, forwards and idle words. Those extra reads load
  the read address and data registers, whose data is used only when ``bank_read_select`` is set, and that
  select comes from the unchanged ``data_op``. Every real read still sets its own address on the same edge.
  Only the banks' read activity changes.

The lane's sign-off run signoff-lane-12, with the new bench, reads::

  mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  SIGNOFF PASS aesc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage is unchanged (99.49% of lines, 98.48% of branches). The top's bench passed with the change in a
scratch run (``--only bench``, 14 of 14).
