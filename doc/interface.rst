Bradinga-BKH interface
======================

Bradinga-BKH takes pixels on one AXI4-Stream input, returns four AXI4-Stream
outputs of one stripe each and is configured over APB3. This document gives
everything seen at those ports and at the ports between the partitions,
together with the outcome wherever two requests meet on one address or
resource. Formats and arithmetic are in the Bradinga-BKH specification,
sections Data formats to Compositor, and the reference model follows them
bit for bit.

Top ports
---------

==============================================  ====  =====  ======  ==================================
port                                            dir   bits   clock   use
==============================================  ====  =====  ======  ==================================
``core_clk``                                    in    1              core clock, 888 ps
``apb_clk``                                     in    1              APB clock, 5 ns, asynchronous
``core_rst_n``                                  in    1      async   core reset, active low
``apb_rst_n``                                   in    1      async   APB reset, active low
``s_pix_tdata``                                 in    48     core    R [9:0], G [19:10], B [29:20],
                                                                     depth [39:30], matte [47:40]
``s_pix_tvalid``                                in    1      core
``s_pix_tlast``, ``s_pix_tuser``                in    1      core    accepted, not used
``s_pix_tready``                                out   1      core
``m_out<s>_tdata``, s = 0 to 3                  out   40     core    R [9:0], G [19:10], B [29:20],
                                                                     row tag [39:30]
``m_out<s>_tvalid``                             out   1      core
``m_out<s>_tlast``                              out   1      core    last pixel of the stripe's row
``m_out<s>_tready``                             in    1      core
``apb_psel``, ``apb_penable``, ``apb_pwrite``   in    1      apb     APB3
``apb_paddr``                                   in    12     apb     byte address
``apb_pwdata``                                  in    32     apb
``apb_prdata``                                  out   32     apb
``apb_pready``, ``apb_pslverr``                 out   1      apb
``scan_en``                                     in    1              scan shift enable
``scan_in``                                     in    106            one per chain
``scan_out``                                    out   106            one per chain
==============================================  ====  =====  ======  ==================================

Every port is registered inside the block. The timing budgets at the ports
are in the specification, section Timing budgets.

Pixel input
-----------

- A pixel is taken in each ``core_clk`` cycle in which ``s_pix_tvalid`` and
  ``s_pix_tready`` are both high.
- The block counts pixels against ``WIDTH`` and ``HEIGHT`` of the active
  set. A frame is exactly ``WIDTH x HEIGHT`` pixels in row order.
  ``s_pix_tlast`` and ``s_pix_tuser`` are taken but do not mark rows or
  frames, so a source that sets them differently gets the same output.
- ``s_pix_tready`` is low while the core domain is in reset, and after it
  until the core holds a committed set. It also falls whenever a stripe
  link that takes the next pixel has no room.
- After a core reset the next pixel taken is column 0 of row 0 of a new
  frame. A frame cut by a core reset is lost, and the source must start a
  new frame.

Outputs
-------

- Output stream ``s`` carries image columns ``s*SW`` to ``s*SW + SW - 1`` of
  every row, with ``SW = WIDTH/4``, in row order. ``m_out<s>_tlast`` is high
  on the last pixel of each row. The row tag counts rows from 0 in each
  frame.
- A word is delivered in each cycle in which ``m_out<s>_tvalid`` and
  ``m_out<s>_tready`` are both high. Once ``tvalid`` is high, it stays high
  and ``tdata`` and ``tlast`` stay stable until the word is delivered,
  except that a core reset drops the word at once.
- The four streams are independent. Their relative timing depends on the
  content of each stripe and is not specified.
- ``m_out<s>_tvalid`` is low while the core domain is in reset.

Registers
---------

The registers are 32 bits wide at the addresses below. Bits not listed read
as zero and, except in ``WIDTH`` and ``HEIGHT``, ignore writes. An access
to any other address, or to an address that is not a multiple of 4,
completes with ``apb_pslverr`` high, ignores the write and reads zero.

=================  ===============  ==========  ======  =============================================
register           address          bits        reset   meaning
=================  ===============  ==========  ======  =============================================
``CONTROL``        0x000            [0]         0       ``COMMIT``: writing 1 starts a commit of the
                                                        shadow set, writing 0 does nothing, reads 0
``STATUS``         0x004            [0]         0       ``CONFIGURED``: the core holds an active or
                                                        pending set, seen through a synchronizer
``STATUS``         0x004            [1]         0       ``BUSY``: a commit is running, from its
                                                        request until its acknowledge is seen low
``STATUS``         0x004            [2]         0       ``COMMITTED``: the shadow set equals the set
                                                        that the last commit loaded. It rises when
                                                        the acknowledge is seen, while ``BUSY`` can
                                                        still be high
``WIDTH``          0x008            [10:0]      8       frame width. The whole 32-bit word written
                                                        is rounded down to a multiple of 4 and
                                                        clamped to 8 to 1,024, so any value above
                                                        1,024 gives 1,024
``HEIGHT``         0x00C            [10:0]      1       frame height. The whole 32-bit word written
                                                        is clamped to 1 to 1,024, so any value
                                                        above 1,024 gives 1,024
``THRESHOLD[i]``   0x040 + 4i,      [9:0]       0       depth threshold ``i``, i = 0 to 14;
                   i = 0 to 14                          0x07C is not mapped
``RADIUS[b]``      0x080 + 4b       [2:0]       0       disc radius of bin ``b`` in half pixels
``RECIPROCAL[b]``  0x0C0 + 4b       [15:0]      0       scale of bin ``b``
=================  ===============  ==========  ======  =============================================

- Registers from ``WIDTH`` on form the shadow set. A read returns the shadow
  value, not the set in use.
- ``STATUS`` is read only. A write to it completes without error and is
  ignored.
- Writing the shadow set clears ``STATUS.COMMITTED``, and so does an APB
  reset.
- ``apb_pready`` rises in the second cycle of the access phase, so a transfer
  takes at least three ``apb_clk`` cycles. A write to the shadow set or to
  ``CONTROL`` while a commit is running waits with ``apb_pready`` low until
  the commit has ended, and then completes.
- ``apb_pready`` is low while the APB domain is in reset. An access whose
  setup phase falls in the first cycle after ``apb_rst_n`` rises completes
  as any other, with ``apb_pready`` high in the second cycle of its access
  phase and with its usual data and response, because the setup phase
  covers the synchronizer's release of two edges. Only a release of three
  edges, when the synchronizer's first stage goes metastable, adds one wait
  state.

Commit
------

A commit carries the whole shadow set into the core as one set. It runs
from the write to ``CONTROL`` that starts it until the core has acknowledged
and the four-phase handshake has returned to idle, which takes about nine
``apb_clk`` cycles. During that time the shadow set cannot change. When it
ends, the set has been loaded into the pending set, and the committed flag
has risen with the acknowledge, before ``BUSY`` fell. ``STATUS`` shows the
commit running from the first read after the write that started it.

The pending set becomes active at the next frame boundary at the input, the
cycle in which the first pixel of a frame is taken. The thresholds apply to
that frame's pixels, and each slice switches to the rest of the set when its
first sweep of that frame starts, so every pixel of a frame, its last rows
included, is computed with one set.

If the core domain has been reset (its configured level is low) while the
committed flag is set and no commit is running, the APB side starts a commit
by itself. ``s_pix_tready`` rises once that commit has loaded the set.

Where requests meet
-------------------

Each entry gives the outcome, or states that the order is free and what
each order gives. Times are observed at the ports. ``t_write`` is the
``apb_clk`` cycle in which ``apb_pready`` rises for the write of
``CONTROL.COMMIT``, and the commit starts there. ``t_end`` is the first read
of ``STATUS`` after it that shows ``BUSY`` low.

Commit during a frame
  The frame that is coming in keeps its set. A frame of which more than two
  pixels were taken before ``t_write`` uses an earlier set, because the
  input buffer holds two pixels and the later ones pass only after the frame
  has started. A frame whose first pixel is offered on ``s_pix_*`` only after
  ``t_end`` uses the new set or a later one. For any other frame the order is
  free: it uses either the new set or the one before.

Two commits in a row
  The second write to ``CONTROL`` waits until the first commit has ended,
  so the two never overlap. Each loads the pending set. If no frame boundary
  falls between the two loads, the second replaces the first, and the first
  set is never used. A frame boundary between them applies the first set to
  that frame.

Shadow write during a commit
  The write waits with ``apb_pready`` low until the commit has ended, then
  lands in the shadow set and clears the committed flag. The commit carries
  the values from before the write.

Shadow write as an automatic commit would start
  The automatic commit starts in the ``apb_clk`` cycle in which the APB side
  first sees the configured level low. A shadow write whose access phase has
  begun by that cycle wins. It clears the committed flag, no automatic
  commit starts, and ``s_pix_tready`` stays low until software commits. A
  shadow write whose access phase begins later waits with ``apb_pready`` low
  until the automatic commit has ended, and the core loads the committed
  set. The write then lands and clears the flag. At the ports, the
  configured level is seen low within three ``apb_clk`` cycles of the reset
  reaching the core, and a shadow write on the bus in that window may go
  either way.

APB access during a core reset
  Reads and writes of the shadow set complete normally while no commit is
  running. ``STATUS`` shows the configured level low within three
  ``apb_clk`` cycles of the reset reaching the core. A commit started while the core is
  in reset, by software or by the APB side itself, runs until the core
  leaves reset and acknowledges. Until then a write to the shadow set or to
  ``CONTROL`` waits with ``apb_pready`` low, for as long as the core reset
  lasts. Reads never wait.

APB reset during a commit
  The request and ``STATUS.COMMITTED`` are cleared and the shadow set returns
  to its reset values at once.
  If the core had loaded the pending set before it saw the request fall,
  the new set applies at the next frame boundary. Otherwise the copy is
  discarded and the pending and active sets are unchanged. Which of the two
  happens is free when the reset falls between ``t_write`` and ``t_end``,
  including the cycle ``t_write`` itself, before the write transfer has
  completed. A reset that falls before ``t_write`` leaves the sets unchanged.
  The pending set never holds part of a set. After the reset the committed flag
  is clear, so no automatic commit follows a later core reset until software
  commits again.

Core reset just after an acknowledge
  The core loses its sets, and the committed set is loaded again. If the
  APB side had not yet seen the acknowledge, the request is still up and
  the core copies the shadow set again, which is still the same set. If it
  had, the commit ends, the committed flag is set and the APB side starts a
  commit by itself because the configured level is low. The order is free.
  Either way the first frame after the reset uses the committed set.

Core reset and APB reset together
  The core's sets and ``STATUS.COMMITTED`` are cleared and the shadow set
  returns to its reset values.
  ``s_pix_tready`` stays low until software writes a set and commits it. The
  order of release is free.

Back-pressure on one output
  While ``m_out<s>_tready`` is low, stream ``s`` holds its word. Its
  buffers fill back through the compositor lane and slice ``s``, and then the
  input: ``s_pix_tready`` falls as soon as the next pixel belongs to stripe
  ``s``. The other streams go on until their slices run out of buffered rows.
  No word is lost, repeated or reordered on any stream, and the words are
  those of an unstalled run.

A write slot still being swept
  A new stripe row is written into a slot only after every sweep that needs
  the slot's old row has issued its last read of it. The slice's
  ``st_ready`` falls until then, and the input stalls as under
  back-pressure. Results are never taken from a partly overwritten row.

Settings words while a pending set waits
  A slice holds ``st_ready`` low for the first settings word of a frame while
  it still has a pending set. Records before that word are taken as usual.
  The word is taken no earlier than the cycle after the pending set became
  active, when the first sweep of its frame started. The front end holds the
  next frame, and ``s_pix_tready`` falls once its buffers are full.

Frame boundary at the input
  Two frames in a row each carry their own set, and their sizes may differ.
  The line buffer holds the last rows of one frame and the first rows of the
  next at the same time, and no sweep of one frame uses rows of the other.

Core reset in mid-traffic
  ``s_pix_tready`` and every ``m_out<s>_tvalid`` fall in the cycle in which
  ``core_rst_n`` falls, so no transfer completes after that. Pixels taken
  and words not yet delivered are lost. After the release the streams start
  again at the first row of the next frame.

Partition ports
---------------

Both partitions have ``core_clk``, ``rst_n`` (the top's synchronized core
reset, retimed inside through two stages), ``scan_en``, ``scan_in`` and
``scan_out``.

On every link between partitions a word is transferred in each cycle in
which ``valid`` and ``ready`` are both high. ``valid`` does not wait for
``ready``. Once ``valid`` is high it stays high, with the word and its flags
stable, until the word is transferred. Both signals come from registers at
the partition pins, and ``ready`` does not depend on ``valid`` in the same
cycle. A registered ``ready`` may fall while a word is still on its way, and
the receiver keeps room for it.

A partition sees ``rst_n`` through its two retiming stages, so its valids
and readies can stay high for two cycles after ``rst_n`` falls and stay low
for two cycles after it rises. The top's ``st_valid`` falls at the first
edge of the core reset, and the top's output buffers are held in reset from
that edge. A word that the compositor offers in the next two cycles is
therefore not taken, even though ``out<s>_ready`` can be high. The slices
and the compositor retime alike, so a result link stops in the same cycle
on both of its sides.

Slice
  ==============  ====  ====  ===============================================
  port            dir   bits  use
  ==============  ====  ====  ===============================================
  ``st_valid``    in    1
  ``st_ready``    out   1
  ``st_data``     in    42    stripe record or settings word
  ``st_setting``  in    1     ``st_data`` is a settings word
  ``st_last``     in    1     last record of a stripe row, low on settings
  ``res_valid``   out   1
  ``res_ready``   in    1
  ``res_data``    out   48    bin result, R, G, B and coverage of 12 bits
  ``res_first``   out   1     result of the row's first sweep
  ``res_last``    out   1     result of the row's last sweep
  ``res_end``     out   1     last column of a sweep
  ``res_frame``   out   1     first result of a frame
  ``scan_in``     in    20    scan chains
  ``scan_out``    out   20    scan chains
  ==============  ====  ====  ===============================================

Compositor
  ==================  ====  ====  ===========================================
  port                dir   bits  use
  ==================  ====  ====  ===========================================
  ``res<s>_*``        in          as the slice's ``res_*``, from slice ``s``
  ``res<s>_ready``    out   1
  ``out<s>_valid``    out   1
  ``out<s>_ready``    in    1
  ``out<s>_data``     out   40    output pixel with row tag
  ``out<s>_last``     out   1     last pixel of the stripe's row
  ``scan_in``         in    16    scan chains
  ``scan_out``        out   16    scan chains
  ==================  ====  ====  ===========================================

Stripe link
  For each frame the front end sends the 17 settings words of the frame's
  set (``st_setting`` high), then ``HEIGHT`` stripe rows of ``SW + 6``
  records in column order, with ``st_last`` on each row's last record.
  Settings word 0 holds ``WIDTH`` in [10:0] and ``HEIGHT`` in [21:11]. Word
  ``1 + b`` holds the reciprocal of bin ``b`` in [15:0] and its radius, as
  programmed, in [18:16].

Result link
  For each output row, in row order, the slice sends one sweep per bin
  present in the window's rows, from bin 15 down to 0, or one sweep of bin 0
  with zero results when no bin is present. A sweep is ``SW`` results in
  column order. ``res_first`` is high on every result of the row's first
  sweep and ``res_last`` on every result of its last, ``res_end`` on the last
  result of each sweep and ``res_frame`` on the first result of a frame. The
  compositor counts columns from these flags and needs no settings.

Output link
  The compositor sends ``SW`` output pixels per row, as on ``m_out<s>_*``,
  and the top's skid buffer passes them to the port unchanged.
