Interface of aesc_top
=====================

aesc_top decodes NR polar codewords of N = 1,024 bits with CRC-11. A frame enters as 32 beats of 32 LLRs on
``llr_``, eight lanes decode it in lockstep, each on its own automorphism of the code, and the best candidate
leaves as ceil(K/32) beats of 32 information bits on ``dec_``. The host configures the decoder over a
four-phase register port on its own clock.

This note gives everything that can be seen at the ports. Internal timing is in the plan of record.

Ports
-----

===================  =====  =====  =======  ==========================================================
port                 dir    width  clock    description
===================  =====  =====  =======  ==========================================================
``clk``              in     1               core clock, 1.0 GHz (100 MHz in shift mode)
``rst_n``            in     1      async    core reset, active low, asserted asynchronously
``llr_valid``        in     1      clk      beat valid
``llr_ready``        out    1      clk      beat accepted when valid and ready are both high
``llr_last``         in     1      clk      last beat of a frame
``llr_data``         in     192    clk      LLR k of the beat in bits 6k+5:6k, two's complement
``dec_valid``        out    1      clk      output beat valid
``dec_ready``        in     1      clk      output beat accepted when valid and ready are both high
``dec_last``         out    1      clk      last beat of a result
``dec_data``         out    32     clk      information bits, the first of the beat in bit 0
``dec_crc_ok``       out    1      clk      the result passed its CRC, constant over the result's beats
``dec_metric``       out    16     clk      correlation metric of the result, signed, constant over its beats
``reg_clk``          in     1               register port clock, 250 MHz, asynchronous to ``clk``
``reg_rst_n``        in     1      async    register port reset, active low
``reg_req``          in     1      reg_clk  request, held until ``reg_ack`` rises
``reg_we``           in     1      reg_clk  1 for a write, held until ``reg_ack`` rises
``reg_addr``         in     16     reg_clk  byte address, bits 1:0 ignored, held until ``reg_ack`` rises
``reg_wdata``        in     32     reg_clk  write data, held until ``reg_ack`` rises
``reg_ack``          out    1      reg_clk  acknowledge
``reg_rdata``        out    32     reg_clk  read data, valid while ``reg_ack`` is high after a read
``scan_en``          in     1      clk      scan shift enable, 0 in functional mode
``scan_in``          in     138    clk      scan chain inputs
``scan_out``         out    138    clk      scan chain outputs
===================  =====  =====  =======  ==========================================================

Both streaming interfaces follow the usual valid/ready rules. A source never withdraws ``valid`` or changes
its data before the beat is accepted, and ``ready`` may depend on nothing but the decoder's state.

LLR input
---------

LLR beat b of a frame carries channel values y[32b] to y[32b+31], LLR k in bits 6k+5:6k. Positive values
favour bit 0. The value -32 is clipped to -31 on entry.

A frame is every beat up to and including the one with ``llr_last`` high. It is decoded only when it has
exactly 32 beats. A frame of any other length is dropped whole, STATUS.FRAME_ERR is set and FRAMES_DROPPED
is incremented, and the next beat starts a new frame. A frame that reaches 32 beats without ``llr_last``
continues until ``llr_last`` arrives, so a missing ``llr_last`` drops the frame and the beats that follow it
up to the next ``llr_last``.

``llr_ready`` is high while CTRL.EN is 1 and a channel buffer can take the frame. The decoder holds two
frames of LLRs, so a third frame is stalled until the oldest frame's buffer is released at the end of its
candidate stage, about 1,100 cycles after that frame's decode ends. In a back-to-back stream with ``dec_``
not stalled, the third frame's third beat is taken about 3,400 cycles after the first frame's last beat.

Decoded output
--------------

A result has ceil(K/32) beats. Beat j carries information bits 32j to 32j+31, information bit 0 in bit 0
of the first beat. The information bits are the K unfrozen positions of u in index order, so the last 11 of
them are the CRC. Bits at and above K in the last beat are zero. ``dec_last`` marks the last beat, and
``dec_crc_ok`` and ``dec_metric`` hold the same value on every beat of a result.

Results leave in the order in which frames were accepted. The winner of a frame is the lane whose
candidate passed its CRC with the largest metric, the lowest lane index on a tie. If no lane passes, the
result is the candidate with the largest metric, lowest lane index on a tie, with ``dec_crc_ok`` low.

The metric is the correlation sum over all 1,024 positions of (1 - 2 x_i) y_i, where y_i are the
clipped 6-bit input LLRs and x is the candidate codeword. It fits 16 bits signed.

Throughput and flow control
---------------------------

The decoder sustains one frame every 2,400 cycles or fewer when frames arrive back to back and
``dec_ready`` is high. A frame's decode starts when all its beats have arrived, the previous frame's decode
has ended and the result of the frame before that has left ``dec_``. The result of frame n is computed only
after the result of frame n-1 has left, so a stall on ``dec_`` of any length never overwrites an unread
result. It stops the input instead: once two frames behind the unread result fill both channel buffers,
``llr_ready`` falls, and the port's two input registers hold at most two beats of the next frame until a
buffer is released.

A lone frame, or the last frame of a burst, leaves ``dec_`` without waiting for another frame.

Register port
-------------

The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` high until ``reg_ack`` rises,
then lowers ``reg_req``, and ``reg_ack`` falls after that. A new request can start once ``reg_ack`` is low.
For a read, ``reg_rdata`` is valid from the rise of ``reg_ack`` until ``reg_req`` falls.

``reg_rdata`` has no reset. It changes only at a ``reg_clk`` edge at which ``reg_ack`` rises, or at the first
``reg_clk`` edge of a ``reg_rst_n`` assertion if ``reg_ack`` would have risen at that edge, and it then takes
the data that the core sent with its acknowledge of the access. A write that the register side discards (see
"Resets") loads nothing. ``reg_ack`` rises at the third ``reg_clk`` edge after the core's acknowledge, or at
the fourth if the acknowledge comes too close before the first of them to be sampled there.

The core sends with a read's acknowledge the read's data, and with a write's the data of the last read that it
performed. A write that it acknowledges without performing it (one caught by ``rst_n``, see "Resets") carries
the data of its acknowledge before. The two differ only where a reset caught a read that the core had
performed but not yet acknowledged.

An access takes 5 reg_clk cycles from request to acknowledge, counted from the edge that first samples
``reg_req`` high to the edge that first samples ``reg_ack`` high. A lane register read takes 7 or 8, and up
to 16 while a result is read out (see "Meeting requests").

The port is built for ``reg_clk`` at 250 MHz and ``clk`` at 1.0 GHz, in any phase and with any drift between
them, and the figures in this note hold for these clocks. Other frequencies are not supported, because the
core's ready signal must stay low long enough for ``reg_clk`` to see a core reset.

The register file sits in the core clock domain. Every access is performed once, in the order of the
requests. No register has a read side effect, and sticky bits are cleared by writing one, so an access can
be repeated safely.

Register map
~~~~~~~~~~~~

=========================  ====================  ======  ========  ==========================================
address                    name                  access  reset     content
=========================  ====================  ======  ========  ==========================================
0x0000                     CTRL                  rw      0         bit 0 EN
0x0004                     STATUS                ro/w1c  0         bit 0 BUSY, bit 1 EN as applied (ro);
                                                                   bit 8 FRAME_ERR, bit 9 CFG_ERR,
                                                                   bit 10 K_ERR (sticky, write 1 to clear)
0x0008                     K                     ro      0         bits 10:0, unfrozen positions of the mask
0x000C                     FRAMES_IN             ro      0         frames accepted for decoding
0x0010                     FRAMES_OUT            ro      0         results returned on ``dec_``
0x0014                     FRAMES_DROPPED        ro      0         frames dropped for a bad length
0x0100 + 4m, m = 0..31     MASK[m]               rw      0         bit b: position 32m+b is unfrozen
0x0200 + 16l, l = 0..7     LANE[l].AW            rw      identity  bits 24:0, word-address matrix
0x0204 + 16l               LANE[l].BW            rw      0         bits 4:0, word-address offset
0x0208 + 16l               LANE[l].AP            rw      identity  bits 24:0, in-word matrix
0x020C + 16l               LANE[l].BP            rw      0         bits 4:0, in-word offset
=========================  ====================  ======  ========  ==========================================

Unmapped addresses read 0 and ignore writes. Counters are 32 bits and wrap. Unused bits read 0. FRAMES_IN
counts a frame two ``clk`` cycles after its 32nd beat, the one with ``llr_last``, is accepted on ``llr_``.
FRAMES_OUT counts a result one cycle after its last beat is accepted on ``dec_``.

- CTRL.EN = 1 starts accepting frames. It is refused when K is below 12: EN stays 0 and K_ERR is set. K is
  taken for decoding when EN is set.
- Clearing EN takes effect at a frame boundary. A partly received frame is completed, ``llr_ready`` then
  falls, and frames already accepted are decoded and returned. STATUS.EN as applied follows CTRL.EN one
  ``clk`` cycle after the write, or, while a frame is partly received, at the edge that accepts its last beat.
- STATUS.BUSY is high while any frame is partly received, in a channel buffer, being decoded, in the
  candidate stage, or waiting on ``dec_``. It rises one ``clk`` cycle after the first beat of a frame is
  accepted. It falls two cycles after the last beat of the last result is accepted on ``dec_``, or after the
  beat with ``llr_last`` of a dropped frame if nothing else is in flight.
- The mask and the lane registers are configuration. They can be written only while EN and BUSY are both 0.
  Any other write to them is dropped and sets CFG_ERR.

Automorphisms
~~~~~~~~~~~~~

Index i of the codeword has a word address w = i[9:5] and an in-word position p = i[4:0]. Lane l maps
index i to pi(i) with w' = AW w + BW and p' = AP p + BP over GF(2). In AW and AP, row r (the output bit r)
is held in bits 5r+4:5r, and output bit r is the parity of that row ANDed with the input. AW and AP must be
invertible, and the host chooses maps that are automorphisms of the configured code. The decoder applies
whatever is configured. Lane 0 is usually left at the identity.

Resets
------

========================  =====================================================================================
reset                     effect
========================  =====================================================================================
``rst_n`` alone           Drops every frame in flight, clears the register file to its reset values (EN = 0),
                          and holds ``llr_ready`` and ``dec_valid`` low until it is released and synchronized.
                          The core side of the register-port handshake is reset.
``reg_rst_n`` alone       Clears the reg_clk side of the handshake and, through a synchronized copy, the core
                          side. The core keeps its registers and its traffic.
========================  =====================================================================================

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer, so ports respond from the
third ``clk`` edge after its release. No port accepts a transfer while the logic behind it is in reset. A
request is accepted only while neither side of the register port is in reset.

Only the handshake state is reset. The captured ``reg_we``, ``reg_addr`` and ``reg_wdata`` have no reset and
load only when a transfer starts, so a reset on either side never changes the data of a transfer in flight.

An access caught by a reset has one of these outcomes:

- Caught by ``reg_rst_n``: the core performs it once with its own data, or not at all, and ``reg_ack`` is low
  after the reset. The host may lower ``reg_req`` and repeat the access. It may also keep ``reg_req`` high
  through the reset, and the request then starts again at the release as a new access.
- A write caught by ``rst_n`` is not performed if the core had not performed it yet. Otherwise its effect is
  cleared with the rest of the register file.
- A read that ``rst_n`` catches, or that is still pending when the core leaves reset, is answered, with the
  value from before the reset if the core had performed it and with the value after the reset otherwise. A
  read that the core performed less than one reg_clk cycle before ``rst_n`` asserts can also return the value
  after the reset, because its acknowledge may be lost with the reset and the read is then performed again.
- A write still pending when the register side sees the core reset end is acknowledged but discarded, so a
  replayed write can never set EN on a cleared mask. Only a write that starts after that is performed. The
  core's ready signal rises 26 ``clk`` cycles after the ``rst_n`` release (two in the synchronizer and 24
  more) and reaches the register side through two reg_clk flops. A write whose ``reg_req`` rises up to 25
  ``clk`` cycles plus one reg_clk cycle after the release (29 ns at the rated clocks) is therefore discarded,
  and one whose ``reg_req`` rises 26 ``clk`` cycles plus two reg_clk cycles or more after it (34 ns) is
  performed. In between, the outcome depends on the phase of the clocks. The discard needs ``reg_rst_n``
  released at least four reg_clk cycles before the ready signal rises, at power-on too. After a later
  ``reg_rst_n`` release, a write raised in the window can also be performed; it acts on the state after both
  resets.

Meeting requests
----------------

=====================================================  ==============================================================
requests                                                outcome
=====================================================  ==============================================================
register write and frame traffic on one register        configuration writes during traffic are dropped (CFG_ERR);
                                                        CTRL and STATUS writes act in the cycle they are performed
EN cleared while a frame arrives                        the frame is completed and decoded, then ``llr_ready`` falls
EN set with K below 12                                  refused, K_ERR set
lane register read while results leave on ``dec_``      the result readout has priority. The register read waits
                                                        only while the selector reads the result's words from
                                                        the lane (at most one cycle a word), never for a stall
                                                        on ``dec_``, and returns the register. ``dec_`` is never
                                                        disturbed
STATUS read while a sticky bit is set by the decoder    the read returns the value before or after the event;
and cleared by a write in the same cycle               setting wins over clearing
counters read while they count                          the read returns the value before or after the event
=====================================================  ==============================================================

Modes
-----

In shift mode ``scan_en`` is 1 and ``clk`` runs at 100 MHz. ``reg_clk`` still runs with its functional
budgets. The reg_clk flops and every synchronizer stage are on no chain, but the register port's ``clk``
flops are scanned, as is the register file. A register access during shift therefore has no defined
outcome, and ``rst_n`` must be applied after shift before the decoder is used. Each of the 138 chains
runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 127 lie in the lanes (16 a lane, lane l holding
chains 16l to 16l+15) and chains 128 to 137 in the top. The tester drives ``scan_en`` and ``scan_in``
and samples ``scan_out`` with 40% of the shift period each way, counted from the mean clock arrival at the
port registers. In functional mode the scan pins carry nothing; they are timed with 10% of the core period
outside.
