Design review
=============

The plan was reviewed before design work in readings that had only the requirements and the plan, each
working concrete cases through it. A second reading of the plan added rows S1 to S4, and row D1 is a finding on the
RTL of the core schedule. Rows F1 to F3 come from a reading of the top's floorplan change that moved the
scan ports, with the requirements and the plan, and rows C1 to C14 from a reading of three clock tree changes
proposed for the skew across both levels (pads on the lane's early branches, top registers off branch nets,
and the south strip's tree fed from a trunk branch), with the requirements, the plan and the arrivals of
build pins-1. Rows C15 to C17 come from the runs of build trees-1, which took the three changes together, and row C18 from the flat timing of record build clean-4. Each row gives the failing case, its severity, the fix now in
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
S4                medium    A write replayed after a core reset could   A write raised before the register side     bench run ``regreset`` (a MASK and a CTRL
                            set EN on a cleared mask.                   saw the core reset end is acknowledged      write pending at the ``rst_n`` release
                                                                        and discarded, on either side of the        after ``reg_rst_n`` pulsed or released
                                                                        crossing. A core reset already under way    inside ``rst_n``, or with ``rst_n``
                                                                        when the register side leaves its own       asserted 0 to 20 ns after a ``reg_rst_n``
                                                                        reset counts as one not seen to end, if     release in 0.5 ns steps, and a write just
                                                                        the core's ready signal is still low when   after ``reg_rst_n`` alone)
                                                                        that side's synchronizers have refilled.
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
C1                high      Branch pads on the lane's tree              A gate's pad is a BUFx12f (2.3 fF), as is   run lanebr-2 (tree-stage estimate 35.1 to
                            (clock_branches.tcl): with BUFx4f pads      a buffer's, so that every parent keeps its  18.1 ps, against 22.1 ps with BUFx4f gate
                            (1.0 fF) ahead of the macro gates (ICGx4    load.                                       pads in the stopped run lanebr-1)
                            CLK, 2.2 fF), the gates' parent buffers
                            run faster, the latest branch moves from
                            174.1 to 168.3 ps without a pad and the
                            branch means end 12.9 ps apart.
C2                high      The branch pads leave the spread inside a   Judged on the routed lane by the lane's     run lanebr-2: 31 ps at SS (budget 30) and
                            branch (clkbuf_5_10 12 ps estimated, 15 ps  clock report at SS and FF. A leaf-level     27 ps at FF on the final lane; the spread
                            routed) and have no pass on the routed      pass and a routed pass are the next steps   inside the branches stays open
                            lane, whose branches differ from the        if the routed skew misses 30 ps.
                            estimate by -7.5 to +0.7 ps. The lane
                            check takes early against late arrivals.
C3                high      The pads raise the lane's mean sink by      The pads go into the flow only together     build trees-1: lane views from the padded
                            about 16 ps, so the top's trees, aligned    with the top's changes of rows C9 and C11,  lane, top trees aligned to them (flat
                            to the lane view's mean, come out early     on a rebuild of both levels with new lane   timing at SS and FF); lane sign-off
                            until the top is built again on the new     views, a new lane sign-off and release.     signoff-lane-12; release-3-lane and -top
                            views; with the top realigned, the pads
                            alone still leave 110 to 118 ps derated at
                            FF because clk_top stays 48 ps early
                            there.
C4                medium    The pads toggle every cycle (about 0.3 mW,  The lane with pads is signed off alone      sign-off of the lane of run lanebr-2 (ir,
                            1% of the lane's 31.2 mW, estimated) while  before it is taken; strap relief at the     power)
                            the lane's IR drop stands at 0.491% of its  macro gates if the drop rises.
                            0.5%.
C5                medium    Pads shift branches against each other by   Hold and setup are repaired after the pads  run lanebr-2: setup +42.0 ps at SS (from
                            up to 33 ps at SS, which moves setup and    in the tree stage (clock.tcl); the lane     +62.0), hold +6.5 ps at FF, 3,111 hold
                            hold on the macro read paths (channel       keeps SS setup and FF hold clean.           buffers after the tree (from 2,894)
                            macro 0's rclk +27.7 ps against 51
                            read_data flops) and on the gate enables.
C6                medium    Each pad is created on its branch's own     Kept: legalization moved the 52 pads of     run lanebr-2 (routed clock report, route
                            site and timed there before legalization.   lanebr-2 by 0.41 um on average and 0.92 um  markers)
                                                                        at most from their branches; the routed
                                                                        clock report decides.
C7                low       The pads move the lane's latest sink 4 to   Matching the gate pads' load (C1) keeps     build trees-1: insertion 597 ps derated on
                            6 ps later, so insertion through both       the latest branch; the insertion margin is  the routed top (3 ps under 600); lane
                            levels rises from 584 to about 590 ps       recorded in the plan's clock table at the   insertion 178 ps
                            derated against 600.                        next build.
C8                low       Figures quoted for the pads disagreed with  Figures are taken from the stage's log;     run lanebr-2
                            the script's log (50 branches, not 34),     the lane's clock report reads every clock
                            and the write clock pins of the macros      pin of each macro.
                            were missing from the arrival dumps.
C9                medium    The tree builder hung                       A register on a top tree's branch net       build trees-1: the tree builder hung no
                            u_regport/core_rdata[8] on a branch net of  moves to the nearest leaf net of its tree   register on a branch net (clock_leaves
                            clk_top (clknet_4_0_0_clk_top, with 11      after the tree is built                     moved none); clock report on the final top
                            buffers), 9 ps before the next sink of the  (clock_leaves.tcl), with a check that
                            design at SS. Nothing stops a rebuild from  fails on any register beside a clock
                            doing so again.                             buffer on one net.
C10               low       That register then arrives 15 to 38 ps      The move comes before the tree stage's      not exercised in build trees-1 (no
                            later and its paths from the register file  hold repair.                                register moved)
                            lose that much hold.
C11               high      clk_top hung from a trunk branch in place   Built from the H-tree root instead: a tap   run p3-grt (no overflow); build trees-1:
                            of its pad chain needs about 229 ps at SS   buffer beside the root and three BUFx16f    clk_top 4 ps after the lanes' mean sink on
                            after the foot of the spine (about 330 um   stages down the spine to the top of the     the extracted routed top, no pad
                            of double-width M6 and M7 with four or      south strip, which crosses neither the
                            five BUFx16f), fixed before the tree under  foot nor the strip; the alignment may
                            it exists, and a loop crosses the foot of   still pad it.
                            the spine, where about 1,000 signals share
                            770 tracks.
C12               medium    clk_top's own tree is mostly cell delay     clk_top is aligned about 10 ps late at SS,  build trees-1: clk_top's mean 11 ps before
                            (FF/SS 0.61), so even from a trunk branch   so that both corners fall inside 15 ps.     the lanes' mean sink at FF and 13 ps at
                            it comes out about 18 ps early at FF                                                    SS, derated, on the routed top
                            against the plan's 15 ps.
C13               medium    A trunk-fed clk_top moves about 30 ps       Hold is repaired in the ECO on the new      build trees-1: hold +11 ps at FF flat on
                            later at FF against the row trees and the   tree; the hold-buffer share and the         the routed top, +10.7 ps in the ECO; area
                            lanes, so paths from the spine into the     integration notes' FF arrivals are          report on the final top
                            south strip lose about 30 ps of hold.       updated.
C14               medium    Which changes are needed depends on the     The flat check prints the pair of sinks     flat timing on build pins-1, run pair-1
                            credit for the common path of the lanes'    that sets the skew and their common
                            own spread: by the flat check's rule the    driver.
                            spread reads about 87 ps derated, against
                            the 107 ps that the plan's text takes.
C15               high      The plan's partition budgets from route-7   Budgets from the flat timing of the routed  run budget-1 (three stopped starts); build
                            (inputs 700 ps and -45 ps) leave the        design (build clean-2) with margin: 600 ps  trees-1: lane ECO end +3.5 ps setup, +9.7
                            lane's boundary flops a window too narrow   and -20 ps for the data inputs, 300 ps and  ps hold; flat timing's partition lines
                            for both: the hold buffers for -45 ps at    -20 ps for outputs, 500 ps for scan_out;
                            FF take the setup left at 700 ps at SS,     scan_en keeps 250 ps and 0 ps. Flat timing
                            and scan_en, which fans out to 5,322 scan   measures every lane instance against them.
                            flops, cannot meet either bound.
C16               medium    The lane's IR drop sits at 0.498% of 0.5%   One more M5 strap pair at the east end of   signoff-lane-12: 0.369% (VDD) and 0.371%
                            with the branch pads, set by one leaf       each gap between the bank macros.           (VSS)
                            clock buffer at the east end of a 4 um row
                            gap between two bank macros, whose rails
                            have a strap pair at the west end only.
C17               medium    In build trees-1 one broadcast net climbs   The residue stage gives a data pin still    signoff-top-12 (fail, 0.324 ns); the
                            120 um up the spine to a buffer, and its    over its limit a BUFx4f repeater halfway    residue stage in build trees-1 (6 of 6
                            slew (0.324 ns) stays over Liberty's 0.32   along its wire and routes only the two      pins mended, one repeater) and signoff-
                            ns after the residue stage doubles its      nets again.                                 top-13
                            driver, which fails the top's sign-off.
C18               high      The top's flow times each lane output       A stage after the slew residue reads each   run budget-2 (trace and the stage's two
                            through the lane's view against the whole   lane output's top share at SS as flat       runs); record build clean-6: every
                            period, so nothing holds the top's share    timing counts it and rebuffers the wire     partition line passes in both modes,
                            to the lane's 300 ps output budget: in      into each register within 30 ps of the      lanes 6 and 7 at 250 and 247 ps, the
                            build clean-4 row 3's valid register lay    budget (flow/common/budget_eco.tcl).        worst lane output 264 ps
                            248 um from its row, and lanes 6 and 7
                            took 314 and 313 ps.
================  ========  ==========================================  ==========================================  ==========================================
