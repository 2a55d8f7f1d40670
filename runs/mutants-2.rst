mutants-2: the top's surviving mutants
======================================

The top's function checks (``signoff run signoff/aesc_top.toml --only lock,design,bench,coverage,mutants
-j 6``) on 8cf5610 caught 28 of 30 mutants in the ``all`` draw and 20 of 20 in ``control``. Two survived:

- all #29, ``aesc_permute.sv:66``: bit 5 of the crossbar OR for target position 23 and source position 17
  stuck at 0, in lane 1 only.
- all #21, ``aesc_cand_result.sv:98``: the hold input of ``crc_ok`` in lane 2's result register stuck at 1,
  so the flag reads 1 from the second cycle after ``finish_q`` until the next ``start_q``.

Lane 1's crossbar
-----------------

Lane 1's position 17 reaches position 23 only when its in-word map sends 17 to 23, which on an identity
matrix is offset 6. The ``stalls`` runs give lane 1 the offsets 1, 9, 17 and 25, and its random maps never
made that pair on a frame that lane 1 won.

The bench has a new run, ``+test=crossbar +lane=1``. Lane 1 starts on the identity map and the other lanes
take random maps. Lane 1's in-word offset then takes all 32 values, one lone frame each, so every source
position of its crossbar meets every target position. An in-word translation is an automorphism of the
code, so each frame is a noisy codeword, drawn by the bench, that lane 1 decodes and wins alone. The bench's
own lane model gives the expected words, ``dec_crc_ok`` and ``dec_metric``, after it has reproduced two
frames of the model's case file. ``send_own_frame`` now fails when its target lane does not win alone within
64 draws, which no existing run reaches (32 draws at most). The run takes 120 us of simulation, 2.8 s.

With #29 the run fails at offset 6::

  BENCH FAIL at 28017.5 ns: result 6 (case frame 4102) beat 0: data 4ff74dfa crc_ok 0 metric 8374, expected 4ff74dfa 1 8478

Lane 2's CRC flag
-----------------

#21 cannot change an output. Along ``cand_crc_ok``, the spine's row and return registers, the flag reaches
the selector with the same delay as ``done``, and the selector loads it into ``lane_key`` only in ``IDLE``.
It leaves ``IDLE`` on the first cycle in which every lane's ``return_done`` is high, since ``result_ready``
rises two cycles after the candidate stream's last word, nine cycles before ``done`` comes back. That
is the one cycle in which the mutated flag still holds the CRC verdict. A frame in which no lane passes does
not show it either. Lane 2 wins such frames alone in both ``stalls`` runs (three frames in seed 1) and frames
0 and 1 of ``k0500`` in ``workload`` fail in every lane, and all eleven runs pass with the mutant.

The interface note has no per-lane CRC or status register, so no test at the ports can reach it. The mutant
check simulates the top as one flattened module, so a check through the lane's hierarchy cannot run there,
and the bench must not reach inside ``dut`` in any case. The tool could not decide the mutant within its
time limit, so it stays a survivor.

Result
------

===========================  =========================  =========================
figure                       8cf5610                    with the ``crossbar`` run
===========================  =========================  =========================
bench runs                   10 of 10 pass              11 of 11 pass
simulation, all runs         9.2 s                      12.1 s
frame period (``workload``)  2,305 cycles               2,305 cycles
lines                        99.80% (987 of 989)        99.80% (987 of 989)
branches                     99.28% (411 of 414)        99.28% (411 of 414)
mutants, ``all``             28 of 30 (93.3%)           29 of 30 (96.7%)
mutants, ``control``         20 of 20 (100%)            20 of 20 (100%)
===========================  =========================  =========================

The check reads::

  mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Not run: the lane's function checks, whose bench plusargs in ``designs/aesc_lane.json`` do not include
the new run, and the gate-level runs.
