Design review
=============

Before design work the plan was reviewed against the requirements by
reviewers who had no part in it, and a second reading added five cases. Each
finding below was shown with a concrete failing case, and the plan and the
specification were fixed. The last column names the test or run that covers
the finding. Bench runs are named by their ``test=`` argument. "planned"
marks a test or run that does not exist or has not run yet, and "passes"
one that has run and passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A commit between frames reached the slices at once, while they were
       still up to four rows of 4,192 cycles behind. The last rows of the old
       frame were blurred with the new radii, and a radius change inside a
       sweep left the running sums wrong.
     - serious
     - Settings travel in band on each stripe link ahead of the frame's first
       record. A slice holds them as pending and switches when its first
       sweep of that frame starts.
     - test=commit, radii, reciprocals and ``WIDTH`` changing during
       traffic, checked row by row (planned)
   * - 2
     - One read in three cycles per slot gives 87 1/3 words per 262-cycle
       sweep against 88 needed. The prefetch buffers run dry by the third
       sweep, which then takes 264 cycles, with holes in the results.
     - serious
     - Each macro's port goes cycle by cycle to the slot whose buffer has
       room, and writes take the free cycles.
     - test=workload, ``row_cycles`` at most 4,192 and an assertion that no
       prefetch buffer runs empty with outputs ready (planned)
   * - 3
     - Reading one bank while writing the other holds only for an unbroken
       stream. A gap after back-pressure, an odd stripe (``WIDTH`` 1,020 gives
       255 columns, so column 254 is followed by column 0) or a stripe
       narrower than the read-to-write depth puts a read and a write on one
       single-port macro, or reads a column before its write-back.
     - serious
     - Each lane compares the incoming column with the write-backs in flight
       and holds the result a cycle on a bank or column match.
     - test=stalls, test=narrow and odd stripe widths in test=random, with
       assertions on the macro ports (planned)
   * - 4
     - The running coverage was never used, so pixels near depth edges and
       the frame border came out dark. A flat wall of 512 behind a sharp
       subject gave 304 one pixel from the edge.
     - serious
     - The last bin divides the running color by the running coverage
       before rounding to 10 bits, and zero coverage gives black.
     - model self-test, wall and corners (passes); test=edges with the
       ``edges_16x8`` case (planned)
   * - 5
     - A core reset alone returned the core's set to reset values while the
       APB registers kept theirs, and nothing sent them again. A reset just
       after an acknowledge left the APB side reporting a set the core had
       lost.
     - serious
     - The core reports a configured level. The APB side repeats the copy
       when it falls, and ``s_pix_tready`` stays low until a set has arrived.
     - test=resets, core reset in mid-frame and just after an acknowledge,
       then a frame checked against the committed set (planned)
   * - 6
     - A gated register sees its synchronous reset only through an open
       gate, so the APB registers after power-up and a stalled compositor
       lane kept stale state through reset.
     - serious
     - ``bkh_clock_gate`` opens while its domain is in reset.
     - four-state simulation with no control output unknown after reset;
       test=resets, core reset during a long output stall (planned)
   * - 7
     - The request stayed up until the next frame, which may never come,
       and an APB reset in that window changed the shadow set while the core
       could be copying it.
     - serious
     - The core copies the set within a few cycles, confirms the request two
       synchronizer delays later, loads the pending set and acknowledges.
       The set applies at the next frame boundary.
     - test=commit, commit with no frame following and two commits in a
       row; test=reset_min, APB reset in each cycle of the handshake
       (planned)
   * - 8
     - Outlines sized from the first synthesis leave out the scan flop swap,
       taps, the clock tree and repair, so the slice placed at about 50% and
       the compositor at 56%.
     - serious
     - Outlines come from the scan-swapped area with taps and the growth to
       routing that the first full pass measures. Utilization is judged on
       the final routed database.
     - floorplan check on each placed and routed level (planned)
   * - 9
     - Rows in the top's channels beside partitions are too short for the
       tap command, so the front end, APB registers and skid buffers stood
       more than 30 um from a tap.
     - serious
     - A script puts a tap in every short row segment of the top.
     - ``signoff --early`` on the placed top, in CI (planned)
   * - 10
     - One reciprocal scaled 10-bit color and 8-bit matte alike, so a full
       disc of matte 255 gave coverage 0.25.
     - moderate
     - The matte is widened to 10 bits before the span sums.
     - model self-test, opaque layer over another (passes); test=edges
       with the ``opaque_over`` case (planned)
   * - 11
     - Window width, overlap and sweep length were fixed at the values for
       seven rows, so five or nine rows did not work.
     - moderate
     - They follow ``WINDOW_ROWS``, and radii beyond the window are clamped.
       Nine rows take 264 cycles per sweep and ten slots, so nine is not
       used.
     - model self-test at five and seven rows (passes); test=random at the
       chosen height (planned)
   * - 12
     - The port registers reset synchronously, so one handshake could
       complete after ``core_rst_n`` fell.
     - moderate
     - ``s_pix_tready`` and each ``m_out<s>_tvalid`` are also gated by the
       asynchronously asserted reset.
     - test=resets, reset asserted in each phase of a transfer (planned)
   * - 13
     - The top has about 9,000 cells, so B0 may touch about 450, while its
       stripe nets buffered for 150 ps slew need about 400 more buffers to
       reach 100 ps.
     - moderate
     - Before A0 freezes, each level is timed at the B0 figures and the cells
       the ECO would touch are counted. A level above 4% gets a larger A0
       repair margin on the nets that cause it.
     - B0 touch count per level, recorded with the runs (planned)
   * - 14
     - ``s_pix_tready`` had the 355 ps input budget, while the requirements
       give every output 445 ps.
     - moderate
     - Every output, ``s_pix_tready`` included, has 445 ps.
     - locked limits, checked by every sign-off run (planned)
   * - 15
     - A partition fed over all its M6 pins needs far less than 1% drop,
       while the top carries the whole die from the bumps.
     - moderate
     - 0.5% to each partition and 2.5% to the top, with the top fed at the
       ISP's bump positions.
     - locked limits and the static IR check of sign-off (planned)
   * - 16
     - White at matte 50 premultiplies to 201, while a bit-replicated 10-bit
       matte is 200. Color then exceeds coverage, the final quotient is
       1,028 and rounding to 10 bits gives 4. Mattes 43 to 63 all do this,
       and a 16-bit field can wrap over an opaque white layer.
     - serious
     - The matte is widened to ``round(m * 1023 / 255)``, rounded exactly as
       the color. The bin result, the running fields and the quotient
       saturate at full scale.
     - model self-test, exhaustive color against coverage and white at
       mattes 43 to 63 (passes); test=edges with the ``white_matte50`` case
       (planned)
   * - 17
     - A frame ends with a sweep at radius 3.5 and the next sets that bin to
       radius 0. The next frame's first sweep starts at once, and results
       still in the disc sum and multiplier took the new reciprocal, about 37
       times too large.
     - serious
     - The reciprocal is read when a sweep starts and travels down the
       pipeline with its results.
     - test=commit, frames back to back with changing radii and reciprocals
       (planned)
   * - 18
     - After a commit, software writes part of the next set and the core is
       reset. The automatic copy then loads a mixture that was never
       committed. An APB reset followed by a core reset copies a cleared set
       with ``WIDTH`` 0.
     - serious
     - A committed flag on the APB side is set by a completed commit and
       cleared by any shadow write or APB reset. The copy is repeated only
       while it is set.
     - test=resets, core reset after partial shadow writes and after an APB
       reset (planned)
   * - 19
     - A set waits in the pending set and a second commit copies over it.
       An APB reset during the copy makes the core discard it, but the first
       set is already overwritten. A frame boundary between copy and
       confirmation does the same.
     - serious
     - The core copies into a separate staging set and loads the pending set
       from it in one cycle, only after the request is confirmed.
     - test=reset_min, APB reset in each cycle of a commit with a set
       pending (planned)
   * - 20
     - A 262-column sweep ends with a word holding one record. With two-word
       buffers, the first word of the next sweep can be requested only after
       cycle 260 and arrives in cycle 263 or 264, so each sweep takes 264
       cycles and a row 4,224.
     - serious
     - Each prefetch buffer holds three words and counts reads in flight as
       occupied. The 882 added flops per slice count in its size.
     - test=workload, ``row_cycles`` at most 4,192 (planned)
