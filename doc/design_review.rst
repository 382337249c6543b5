Design review
=============

Before design work the plan was reviewed against the requirements, and a
second reading added five cases (rows 16 to 20). The B1 change (specification,
Compositor, Opaque results (B1)) was reviewed against the requirements before
its RTL by a reader who had no part in it (rows 21 to 26). Each finding below was shown with a concrete failing case,
and the plan and the specification were fixed.

The last two columns name the test or run that covers the finding and its
state. Bench runs are named by their ``test=`` argument. Every word on the
output streams is checked against the bench's own model, and the bench's
assertions on the accumulator macro ports are active in every run. We ran
the bench (``make -f tools/sim.mk bench``), its four-state runs and the unit
benches of the three levels on a clean export of commit ``9f821fd``, and
all passed. "planned" marks a test or run that does not exist yet or has
not run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - 1
     - A commit between frames reached the slices at once, while they were
       still up to four rows of 4,192 cycles behind. The last rows of the old
       frame were blurred with the new radii, and a radius change inside a
       sweep left the running sums wrong.
     - serious
     - Settings travel in band on each stripe link ahead of the frame's first
       record. A slice holds them as pending and switches when its first
       sweep of that frame starts.
     - test=commit, with commits while frames stream that change radii,
       reciprocals and ``WIDTH``, each frame checked word by word against its
       own set
     - passes at ``9f821fd``
   * - 2
     - One read in three cycles per slot gives 87 1/3 words per 262-cycle
       sweep against 88 needed. The prefetch buffers run dry by the third
       sweep, which then takes 264 cycles, with holes in the results.
     - serious
     - Each macro's port goes cycle by cycle to the slot whose buffer has
       room, and writes take the free cycles.
     - test=workload prints ``row_cycles`` 4,192.0 for 1,024 columns and 16
       bins, and the slice's unit bench sees 176 sweeps of exactly 262 cycles.
       The workload run fails above 4,192 and checks every steady row
       against the sweeps its window needs. An assertion bound into each
       slice's sequencer fails when a buffer of the current sweep is empty
       while the window needs its head, at every position after a sweep's
       first, and at the first position of a sweep that waited two cycles or
       more in the queue (a request, a grant and the word two cycles later).
       It is active in every run of the top bench and its four-state runs,
       in A0 and B1. ``make prefetch-underrun-bad`` holds slice 0's grants
       low for 40 cycles in mid-sweep and passes only when the assertion
       stops the run.
     - figure met and checked at ``ba4bc1e``; the assertion passes in every
       run and fires on the forced underrun at ``90c7bad``
   * - 3
     - Reading one bank while writing the other holds only for an unbroken
       stream. A gap after back-pressure, an odd stripe (``WIDTH`` 1,020 gives
       255 columns, so column 254 is followed by column 0) or a stripe
       narrower than the read-to-write depth puts a read and a write on one
       single-port macro, or reads a column before its write-back.
     - serious
     - Each lane compares the incoming column with the write-backs in flight
       and holds the result a cycle on a bank or column match.
     - test=stalls, test=narrow (stripes of 2 to 7 columns with random gaps),
       test=edges (stripes of 3, 5, 9 and 255 columns) and test=random, with
       assertions on the macro ports. The compositor's unit bench runs the
       same assertions with random gaps, stalls and narrow rows at eight
       seeds.
     - passes at ``9f821fd``
   * - 4
     - The running coverage was never used, so pixels near depth edges and
       the frame border came out dark. A flat wall of 512 behind a sharp
       subject gave 304 one pixel from the edge.
     - serious
     - The last bin divides the running color by the running coverage
       before rounding to 10 bits, and zero coverage gives black.
     - model self-test (wall and corners); test=edges with a wall behind a
       subject, frame corners and an empty frame; test=cases with
       ``edges_16x8``
     - passes at ``9f821fd``
   * - 5
     - A core reset alone returned the core's set to reset values while the
       APB registers kept theirs, and nothing sent them again. A reset just
       after an acknowledge left the APB side reporting a set the core had
       lost.
     - serious
     - The core reports a configured level. The APB side repeats the copy
       when it falls, and ``s_pix_tready`` stays low until a set has arrived.
     - test=resets, core reset in mid-frame and just after a commit's
       acknowledge, each followed by frames without a new commit, checked
       against the committed set
     - passes at ``9f821fd``
   * - 6
     - A gated register sees its synchronous reset only through an open
       gate, so the APB registers after power-up and a stalled compositor
       lane kept stale state through reset.
     - serious
     - ``bkh_clock_gate`` opens while its domain is in reset.
     - test=resets, core reset during a 4,000-cycle stall of one output.
       The four-state runs test=narrow and test=edges start from unknown
       flops, and test=reset_min from a random state. Each checks that
       ``s_pix_tready``, every ``m_out<s>_tvalid`` and ``apb_pready`` are 0
       in reset. The four-state run test=xcheck (``make xcheck``) fails on any
       control output that is unknown after reset, and failed once on a copy
       of the RTL without one reset.
     - passes at ``32ab1a0``
   * - 7
     - The request stayed up until the next frame, which may never come,
       and an APB reset in that window changed the shadow set while the core
       could be copying it.
     - serious
     - The core copies the set within a few cycles, confirms the request two
       synchronizer delays later, loads the pending set and acknowledges.
       The set applies at the next frame boundary.
     - test=commit, a commit with no frame for 3,000 cycles and two commits
       in a row; test=resets, an APB reset of minimum length in each of the 17
       APB cycles from the commit write, where a frame must use exactly one of
       the two sets; test=reset_min, a core reset of minimum length every third
       core cycle over the first 60 of a commit
     - passes at ``9f821fd``
   * - 8
     - Outlines sized from the first synthesis leave out the scan flop swap,
       taps, the clock tree and repair, so the slice placed at about 50% and
       the compositor at 56%.
     - serious
     - Outlines come from the scan-swapped area with taps and the growth to
       routing that the first full pass measures. Utilization is judged on
       the final routed database.
     - floorplan check on each placed and routed level, and the utilization
       target of the own target check on the routed levels: slice 47.3%,
       compositor 53.3% (within a point of 48% and 54%)
     - passes in release 1.2 (``d33080a``)
   * - 9
     - Rows in the top's channels beside partitions are too short for the
       tap command, so the front end, APB registers and skid buffers stood
       more than 30 um from a tap.
     - serious
     - A script puts a tap in every short row segment of the top.
     - floorplan check (a tap in every row piece) and ``signoff --early`` on
       the placed top (``runs/early_top_1.rst``: every one of 13,068 cells
       within reach of a tap). CI runs the early check on the top's
       synthesized netlist, which has no taps.
     - passes at ``527a24e``
   * - 10
     - One reciprocal scaled 10-bit color and 8-bit matte alike, so a full
       disc of matte 255 gave coverage 0.25.
     - moderate
     - The matte is widened to 10 bits before the span sums.
     - model self-test (opaque layer over another); test=edges, opaque near
       bars over an opaque far layer; test=cases with ``opaque_over``
     - passes at ``9f821fd``
   * - 11
     - Window width, overlap and sweep length were fixed at the values for
       seven rows, so five or nine rows did not work.
     - moderate
     - They follow ``WINDOW_ROWS``, and radii beyond the window are clamped.
       Nine rows take 264 cycles per sweep and ten slots, so nine is not
       used.
     - model self-test at five and seven rows; test=random, 20 frames of 8
       to 1,024 columns at seven rows, the chosen height
     - passes at ``9f821fd``
   * - 12
     - The port registers reset synchronously, so one handshake could
       complete after ``core_rst_n`` fell.
     - moderate
     - ``s_pix_tready`` and each ``m_out<s>_tvalid`` are also gated by the
       asynchronously asserted reset.
     - test=resets and test=reset_min drop ``core_rst_n`` at a random point of
       a cycle in mid-traffic, and the bench checks ``s_pix_tready`` and every
       ``m_out<s>_tvalid`` low 1 ps after each fall. The falls are random
       rather than swept over each phase of a transfer. The top's unit bench
       releases the edge synchronizers an edge apart.
     - passes at ``9f821fd``
   * - 13
     - The top has about 9,000 cells, so B0 may touch about 450, while its
       stripe nets buffered for 150 ps slew need about 400 more buffers to
       reach 100 ps.
     - moderate
     - Before A0 freezes, each level is timed at the B0 figures and the cells
       the ECO would touch are counted. A level above 4% gets a larger A0
       repair margin on the nets that cause it.
     - B0 changed-cell count per level, counted by the ECO stage and held
       to 5% by the own target check: slice 3.1%, compositor 3.1%, top 1.7%
       (release 1.2). The top came to 5.5% with the A0 margin of 8 ps,
       so its A0 hold repair keeps 16 ps.
     - passes in release 1.2 (``d33080a``)
   * - 14
     - ``s_pix_tready`` had the 355 ps input budget, while the requirements
       give every output 445 ps.
     - moderate
     - Every output, ``s_pix_tready`` included, has 445 ps.
     - locked limits and the top's constraints; the sign-off timing check on
       the routed top
     - passes (top setup +44.3 ps at SS, release 1.2 of ``d33080a``)
   * - 15
     - A partition fed over all its M6 pins needs far less than 1% drop,
       while the top carries the whole die from the bumps.
     - moderate
     - 0.5% to each partition and 2.5% to the top, with the top fed at the
       ISP's bump positions.
     - locked limits and the static IR check of sign-off
     - passes in release 1.2 (``d33080a``): slice 0.36%, compositor
       0.30%, top 0.87% on VSS and 0.63% on VDD (B0 the same), with each
       bump modelled as a 16 um pad and each partition fed at the pieces of
       its pins on which the top's V6 land (top IR 1, top IR 2)
   * - 16
     - White at matte 50 premultiplies to 201, while a bit-replicated 10-bit
       matte is 200. Color then exceeds coverage, the final quotient is
       1,028 and rounding to 10 bits gives 4. Mattes 43 to 63 all do this,
       and a 16-bit field can wrap over an opaque white layer.
     - serious
     - The matte is widened to ``round(m * 1023 / 255)``, rounded exactly as
       the color. The bin result, the running fields and the quotient
       saturate at full scale.
     - model self-test, every color against its coverage and white at
       mattes 43 to 63; test=edges, white at mattes 43 to 63, sharp, blurred
       and with reciprocal 65,535, which saturates the bin result;
       test=cases with ``white_matte50``. The field and quotient clamps
       cannot be reached from the ports, because color never exceeds
       coverage.
     - passes at ``9f821fd``
   * - 17
     - A frame ends with a sweep at radius 3.5 and the next sets that bin to
       radius 0. The next frame's first sweep starts at once, and results
       still in the disc sum and multiplier took the new reciprocal, about 37
       times too large.
     - serious
     - The reciprocal is read when a sweep starts and travels down the
       pipeline with its results.
     - test=commit, three frames back to back with all bins at radius 3.5,
       then radius 0 with new reciprocals, then only new reciprocals, each
       committed while the frame before streams
     - passes at ``9f821fd``
   * - 18
     - After a commit, software writes part of the next set and the core is
       reset. The automatic copy then loads a mixture that was never
       committed. An APB reset followed by a core reset copies a cleared set
       with ``WIDTH`` 0.
     - serious
     - A committed flag on the APB side is set when it sees a commit's
       acknowledge and cleared by any shadow write or APB reset. The copy is repeated only
       while it is set.
     - test=commit, one shadow write during a commit, then a core reset;
       test=resets, a whole set written but not committed, then a core reset;
       test=reset_min, both resets together. Each checks that no pixel is taken
       until software commits. The top's unit bench writes ``WIDTH`` and seven
       thresholds after a commit, then resets the core.
     - passes at ``9f821fd``
   * - 19
     - A set waits in the pending set and a second commit copies over it.
       An APB reset during the copy makes the core discard it, but the first
       set is already overwritten. A frame boundary between copy and
       confirmation does the same.
     - serious
     - The core copies into a separate staging set and loads the pending set
       from it in one cycle, only after the request is confirmed.
     - top's unit bench: a set waits pending behind a frame while an APB
       reset falls at 140 points of the next commit, 59 of them with a
       1.3 ns APB clock, since at 5 ns no reset can fall inside the
       confirmation window. It fails unless some copy is discarded (28
       were). The top
       bench cannot reach this case.
     - passes at ``9f821fd``
   * - 20
     - A 262-column sweep ends with a word holding one record. With two-word
       buffers, the first word of the next sweep can be requested only after
       cycle 260 and arrives in cycle 263 or 264, so each sweep takes 264
       cycles and a row 4,224.
     - serious
     - Each prefetch buffer holds three words and counts reads in flight as
       occupied. The 1,008 added flops per slice count in its size.
     - test=workload, ``row_cycles`` 4,192.0 (4,224 with two words); the
       slice's unit bench, 176 sweeps of 262 cycles
     - passes at ``9f821fd``
   * - 21
     - An opaque subject blurred with radius 2 or more never reaches a
       coverage of 4,091 within three rows or columns of the frame's edge,
       since the disc is clipped there (radius 7: 1,438 at a corner, 2,434 on
       the edge row). Black of radius 2 on rows 0 and 1 over a white wall of
       radius 7 gives red 53 on row 0 in A0 and B1 alike.
     - minor
     - The specification says so, and that a sharp subject (radius 0 or 1)
       is opaque up to the edge. Renormalizing a clipped disc in the slice
       would change every blurred output near the edge, so it is not done.
     - test=opaque (radius-0 opaque pixels on the frame's first and last
       rows and columns and on both sides of every stripe boundary) and the
       case ``opaque_edges``
     - passes in A0 and B1 at ``90c7bad``
   * - 22
     - The error table counted every integer disc sum. Widened mattes step by
       4 near full scale, so only radii 4, 6 and 7 have partly covered discs
       at 4,091 or more (1, 3 and 7 sums), with errors of at most 3.9 (A0)
       and 3.1 (B1) parts in 4,096, not 4.8 and 3.2 at radii 2 to 7.
     - minor
     - The table gives the sums that widened mattes can make.
     - the model's self-test recomputes the table
     - passes at ``90c7bad``
   * - 23
     - A fully covered disc reaches 4,091 only with a reciprocal of at least
       the usual one at radii 5 to 7. A truncated reciprocal (885 at radius
       7) gives 4,089, and the opaque layer is not exact.
     - minor
     - The specification gives the least reciprocal for each radius.
     - the model's self-test over radius and reciprocal
     - passes at ``90c7bad``
   * - 24
     - A reciprocal above the usual one saturates a partly covered disc to
       4,095, which B1 takes as opaque. In ``random_32x12`` (radius 5,
       reciprocal 40,880) 135 of 768 outputs change by one code, though no
       opaque layer is present.
     - minor
     - Accepted and stated in the specification. The compositor cannot tell
       a saturated partial disc from a full one without a flag on its
       ports.
     - the B1 outputs of ``random_32x12`` in test=cases, and the partly
       covered discs of test=opaque
     - passes in B1 at ``90c7bad``
   * - 25
     - The B1 RTL failed 12 of 16 runs of the compositor's bench against its
       A0 reference, and the committed cases hold A0's outputs. Four mutants
       of the compare (thresholds 4,089, 4,090, 4,092 and 4,095 left out)
       were caught by the random, stall, narrow, reset and throughput runs,
       but the workload alone caught none.
     - serious (bench)
     - The model, the top bench's reference and the compositor bench's
       reference take the stepping, the cases gain B1 outputs, and random
       coverages are also drawn from 4,085 to 4,095.
     - every bench run in B1, and the mutants of the B1 compositor (26 of 30
       and 19 of 20 on the design bench); test=opaque of the compositor's
       bench catches each of eight compare mutants made by hand
     - passes at ``90c7bad``
   * - 26
     - Only the kept share's three low bits change, since it is below 8 at
       any coverage of 4,089 or more, and the compositor's worst B0 path
       (+13.2 ps) starts at ``capture_keep[3]``.
     - minor
     - The ECO patches the cones of bits 0 to 2 alone and leaves the other
       flops, their sizes and places as in B0.
     - equivalence of the B1 netlists with the B1 RTL, sign-off timing of
       ``bkh_comp_b1`` (B1 ECO 1)
     - passes
