Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working
concrete cases through it. A second reading of the plan added rows S1 to S4, and row D1 is a finding on the
RTL of the core schedule. Rows F1 to F3 come from a reading of the top's floorplan change that moved the
scan ports, with the requirements and the plan. Each row gives the failing case, its severity, the fix now in
the plan (for D1, in the RTL), and the test or run that covers it.

================  ========  ==========================================  ==========================================  ==========================================
row               severity  failing case                                fix                                         covered by
================  ========  ==========================================  ==========================================  ==========================================
R1                high      A lone frame, or the last of a burst,       The candidate stage has its own schedule    bench runs ``single`` (lone frame, end of
                            never left ``dec_``, and clearing EN then   stream, started when the core finishes a    burst, EN cleared then a configuration
                            left BUSY high for good.                    frame. BUSY covers every frame anywhere.    write)
R2                high      Frames just in time: the last beat's write  Path depths are stated, and the first       model schedule count; bench run
                            and the first stage-9 read met on one       channel read comes at least one edge after  ``justintime`` with beat 31 mapped to
                            edge, so a lane read the previous frame.    the last write.                             word 0
R3                medium    One forwarding register cost 64 to 96       Both banks' write-data registers forward,   model schedule count (2,380 or less);
                            bubbles, over the frame budget.             four-word producers write A0, B0, A1, B1,   bench figure ``frame_cycles``
                                                                        the consumer takes the second pair first.
R4                high      Counted frames misframed after a reset or   ``llr_last`` closes a frame; only 32-beat   bench run ``framing`` (early, late and
                            a bad ``llr_last``; EN cleared mid-frame    frames are decoded; EN acts at a frame      missing ``llr_last``, EN cleared at beat
                            hung or mixed configurations.               boundary; BUSY covers a partial frame.      15, core reset at beat 16)
R5                high      A reset on one side changed handshake       Only handshake state is reset; bundled      bench run ``regreset`` (each reset alone
                            data in flight (a read returned 0, CTRL     registers load at transfer start; requests  at every handshake phase, then an access
                            written with 0).                            only outside either reset.                  in the first cycle after it)
R6                medium    K had no legal range: K = 0 stalled the     K is the mask's popcount, taken at EN;      bench run ``krange`` (12, 1,024, not a
                            decoder, K = 1,100 overran the buffer.      EN refused below 12; bits above K zero.     multiple of 32, refused)
R7                medium    Shift mode failed sign-off: unclocked       ``reg_clk`` declared in shift; no           ``signoff run --early`` and full runs in
                            reg_clk flops, synchronizers on chains,     synchronizer stage on a chain; the flow     shift mode; scan shift simulation
                            gated registers untimed.                    leaves ``scan_en`` free.
R8                medium    A bank turned R90 lost its grid             Macros R0, MX, MY or R180 only, pins        floorplan check (orientation, pin edges);
                            connection (M4 pins parallel to M5          facing east or west into a channel.         signoff macros and grid
                            straps).
R9                high      Ungated macro clocks drew 5.4 mW a macro    Each macro's clocks are gated by its        signoff power and ir at both levels
                            and broke both IR shares.                   enables, with dense M5 straps.
R10               high      Skew and insertion budgets left out the     Nominal budgets: pin spread 10 ps, lane     own insertion and skew script at SS and
                            5% derate on unshared clock path.           skew 30 ps, top alignment 15 ps, insertion  FF, nominal and derated; flat timing
                                                                        540 ps; SLVT trunk.
R11               high      A 30 um spine broke the 12 um channel       Spine at most 12 um, the rest of the top    floorplan check (channel widths); top
                            limit and lacked tracks.                    in the south strip, long bundles on M7,     global-route overflow
                                                                        automorphism registers in the lanes.
R12               medium    The top's flops needed more than eight      Chain counts from the first synthesis;      scan-chain check (500 flops a chain, none
                            chains, and C is a port width.              automorphism registers left the top.        crossing a partition)
S1                high      Top port flops aligned to the lane sinks    Port budgets count from the mean clock      signoff timing (clocks, slack) at both
                            (about 525 ps) leave no time for            arrival at the port registers (the          levels; own insertion and skew script
                            ``llr_ready`` if its 500 ps output delay    convention of the sign-off timing check).
                            counts from the clock port.                 The integration notes publish that
                                                                        arrival so the outside logic is clocked
                                                                        to it.
S2                high      A ``dec_`` stall longer than a decode let   The candidate stream of frame n starts      bench run ``decstall``
                            frame 1's candidate overwrite frame 0's     only when the core has finished frame n
                            unread result.                              and the result of frame n-1 has left.
S3                medium    A lane register read during result          The spine arbitrates ``cand_`` reads: the   bench run ``cfgread``
                            readout met the selector on one address     selector has priority and a tag steers
                            path.                                       the returned data.
S4                medium    A write replayed after a core reset could   A write raised before the register side     bench run ``regreset``
                            set EN on a cleared mask.                   saw the core reset end is acknowledged
                                                                        and discarded, on either side of the
                                                                        crossing.
D1                low       The sequencer never starts the core         Path removed. A restart comes only from     run sched-waiting-2 (top bench with the
                            schedule while it runs, so the              an idle schedule or in a frame's last       assertion, coverage, mutants; core unit
                            ``waiting`` path of ``aesc_core_sched``     cycle, and a simulation assertion flags     bench)
                            (2 registers, 13 cells in the routed top)   any other start.
                            served no function.
F1                high      Every scan port sat east of the ``dec_``    Each lane's scan ports sit below its own    floorplan check and its must-fail copy
                            pins, out to x = 239 um, so lane 6's        column, either side of the ``llr_`` and     (``make floorplan-check-top``,
                            ``scan_out`` ports lay near x = 225 um,     ``dec_`` pins, every one within 15 um of    ``floorplan-check-top-bad``); slews at
                            across the spine from lane 6. The lanes'    the M6 strips beside the spine.             global route, run scanpins-1; routed
                            chains ran 60 to 120 um sideways on M2 to                                               slews, signoff-top-9
                            M4 and carried most of the top's slews.
F2                medium    The pin table gave a bus whose bits lie in  A bus gets one row for each group of its    ``make pin-table`` on the hand-off
                            two groups as one span, with a pitch of     bits along the edge.                        abstract of signoff-top-9
                            -92 to 87 um.
F3                medium    A 20% slew margin before routing buffers    The margin is judged at global route        run scanpins-1 (global route with and
                            the whole top for routes 1.3 to 2 times     against the scan port move alone, and kept  without the margin); signoff-top-9; hold
                            their estimate, at a setup margin of +13    only if the slews fall with no loss of      buffer share (``make area-report``)
                            ps and with the short spine-to-lane paths   setup or hold.
                            a hold risk at FF.
================  ========  ==========================================  ==========================================  ==========================================
