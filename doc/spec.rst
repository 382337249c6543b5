Bradinga-BKH specification
==========================

Bradinga-BKH renders portrait-mode depth of field for the phone ISP. Each
quarter-resolution pixel arrives with its depth and a subject matte. The
block sorts every pixel into one of 16 depth bins, blurs each occupied bin
with a disc of its own radius and composites the blurred layers from far to
near. It runs at 1.125 GHz (888 ps) in ASAP7 and is built in three levels: the
top ``bkh_top``, four copies of the convolver slice ``bkh_slice`` and one
compositor ``bkh_comp``.

This is the plan of the block: function, arithmetic, memories, clocks,
resets, floorplan and budgets. What is seen at the ports and registers, and
the outcome wherever two requests meet, is given in the Bradinga-BKH
interface specification. The reference model in ``model/`` is written from
this document and is bit-exact at the ports.

Data flow
---------

Pixels enter on ``s_pix_*`` in the core clock domain, one per cycle at most.
The front end in the top classifies each pixel by depth, premultiplies its
color by the matte and splits each row into four overlapping stripes. Slice
``s`` receives stripe ``s`` on its ``st_*`` link and returns one bin result
per output pixel and occupied bin on its ``res_*`` link. Compositor lane ``s``
blends the results of slice ``s`` into a running color and coverage per
column, and after the row's last bin sends the final pixel through the top's
output buffer to ``m_out<s>_*``.

Settings are written over APB3 in the APB clock domain into a shadow set and
made effective by a commit. A committed set takes effect at the next frame
boundary at the input. The thresholds are used by the front end, and the rest
travels in band on each stripe link ahead of the frame's first record.

Frames
------

A frame has ``WIDTH`` columns and ``HEIGHT`` rows, taken from the active
settings. ``WIDTH`` is a multiple of 4 from 8 to 1,024 and ``HEIGHT`` runs
from 1 to 1,024. The front end counts pixels against these sizes to find row
and frame ends. ``s_pix_tlast`` and ``s_pix_tuser`` are accepted with each
pixel but do not segment the stream, so a source must send exactly
``WIDTH x HEIGHT`` pixels per frame.

The front end is between frames from reset and from the cycle in which it
has issued the last record of a frame. While it is between frames a pending
set becomes active at once. The next frame starts, and its settings words
are sent, when its first pixel waits behind the input buffer and no set is
pending. This start is the frame boundary at the input.

The stripe width is ``SW = WIDTH/4``. The overlap is
``O = (WINDOW_ROWS-1)/2``, which is 3 at the planned seven window rows.
Output stream ``s`` carries image columns ``s*SW`` to ``s*SW + SW - 1`` of
every row, ``SW`` pixels per row, with ``tlast`` on the last one.

Data formats
------------

Input pixel, ``s_pix_tdata``:

========  ======  ===========================
bits      field   meaning
========  ======  ===========================
[9:0]     R       red, 10 bits
[19:10]   G       green
[29:20]   B       blue
[39:30]   depth   larger is farther
[47:40]   matte   subject matte, 255 is opaque
========  ======  ===========================

Stripe record, 42 bits, on ``st_data`` when ``st_setting`` is low:

========  ======  ===============================
bits      field   meaning
========  ======  ===============================
[9:0]     R       premultiplied red
[19:10]   G       premultiplied green
[29:20]   B       premultiplied blue
[37:30]   matte   matte, 8 bits
[41:38]   bin     depth bin, 0 near to 15 far
========  ======  ===============================

A padding record is all zero.

Settings word, 42 bits, on ``st_data`` when ``st_setting`` is high. A set is
17 words in this order:

======  ==============================================
word    contents
======  ==============================================
0       ``WIDTH`` in [10:0], ``HEIGHT`` in [21:11]
1+b     reciprocal of bin ``b`` in [15:0], radius of bin ``b`` in [18:16]
======  ==============================================

Unused bits are zero. The radius is sent as programmed, and the slice clamps
it. ``st_last`` is low on settings words.

Bin result, 48 bits, on ``res_data``: R in [11:0], G in [23:12], B in [35:24]
and coverage A in [47:36], each unsigned with full scale near 4,096.

Output pixel, ``m_out<s>_tdata``: R in [9:0], G in [19:10], B in [29:20] and
the row tag in [39:30]. The row tag is the output row number, counted from 0
at the first row of each frame.

Front end
---------

Bin rule
  The bin of a pixel is the number of thresholds ``THRESHOLD[0]`` to
  ``THRESHOLD[14]`` that its depth reaches (``depth >= THRESHOLD[i]``). The
  thresholds need not be sorted.

Premultiply
  Each color channel ``C`` becomes ``floor((C * matte + 127) / 255)``. This is
  round to nearest. A tie cannot occur, because ``2 * C * matte`` is even and
  ``255 * (2k + 1)`` is odd.

Stripe split
  Stripe ``s`` receives image columns ``s*SW - O`` to ``s*SW + SW + O - 1``
  of every row, which is ``SW + 2O`` records, in column order. Columns outside
  the image are sent as padding records. With ``SW >= O`` these are ``O`` at
  the start of each row of stripe 0 and ``O`` at the end of each row of
  stripe 3. Narrower stripes give stripes 1 and 2 padding too (at
  ``WIDTH = 8``, column -1 in stripe 1 and column 8 in stripe 2).
  ``st_last`` marks the last record of each stripe row. A pixel goes to every
  stripe whose range holds its column, which is two stripes at most when
  ``SW >= 2O`` and up to four at ``SW = 2``. The input stalls while any stripe
  link that takes the current pixel has no room.

In-band settings
  At every frame boundary the front end sends the 17 settings words of the
  active set on each stripe link before the frame's first record.

Slice
-----

Widened matte
  The 8-bit matte ``m`` of a record becomes the 10-bit coverage
  ``a = floor((m * 1023 + 127) / 255)``, rounded exactly as the color is. In
  logic this is ``4m + [m >= 43] + [m >= 128] + [m >= 213]``. Because
  premultiplied color is rounded the same way from a channel of at most
  1,023, each premultiplied channel is at most ``a``.

Masked record
  For a sweep of bin ``b``, a record contributes ``(R, G, B, a)`` if its bin
  field equals ``b`` and its row lies inside the image, otherwise zero.

Disc
  Radii are set in half pixels, ``RADIUS`` from 0 to 7 for 0 to 3.5 pixels.
  Row offset ``dy`` of the window (``-O`` to ``+O``) is in the disc when
  ``4 dy^2 <= RADIUS^2``, and then has the half-width ``h``, the largest
  integer with ``4 h^2 + 4 dy^2 <= RADIUS^2``. The table below gives ``h`` for
  ``|dy|`` and the pixel count ``N`` of the disc (a dash is a row outside the
  disc).

  ======  ======  ============  ============  ============  ====
  RADIUS  dy=0    ``|dy| = 1``  ``|dy| = 2``  ``|dy| = 3``  N
  ======  ======  ============  ============  ============  ====
  0       0       \-            \-            \-            1
  1       0       \-            \-            \-            1
  2       1       0             \-            \-            5
  3       1       1             \-            \-            9
  4       2       1             0             \-            13
  5       2       2             1             \-            21
  6       3       2             2             0             29
  7       3       3             2             1             37
  ======  ======  ============  ============  ============  ====

  The slice uses ``min(RADIUS, WINDOW_ROWS)``. That is the largest radius
  whose disc fits the window, because ``RADIUS = WINDOW_ROWS`` needs
  ``(WINDOW_ROWS-1)/2`` rows and columns on each side and one more half pixel
  does not fit. At 7 rows every radius is used as programmed.

Span and disc sums
  For output row ``y``, output column ``x`` (0 to ``SW - 1`` within the
  stripe) and bin ``b``, the span sum of row offset ``dy`` is the sum of the
  masked records of image row ``y + dy`` at stripe positions ``x + O - h`` to
  ``x + O + h``, per channel. Stripe position ``j`` is image column
  ``s*SW - O + j``. The disc sum ``D`` is the sum of the span sums of all rows
  in the disc. Each channel of ``D`` is at most ``37 * 1023``, so 16 bits
  hold it. A span sum is at most ``WINDOW_ROWS * 1023``, which needs 13 bits
  at seven rows, and a running span sum may be kept modulo its width.

Reciprocal scaling
  Each result channel is ``min(4095, floor((D * RECIPROCAL[b] + 4096) / 8192))``.
  Software normally sets ``RECIPROCAL[b] = round(32768 / N)``, which makes a
  result channel four times the mean over the disc. The reciprocal is read
  when the sweep starts and travels with the sweep, so a change of settings
  never reaches results already in the pipeline.

Sweeps
  Each line buffer slot keeps a 16-bit mask of the bins of the records in its
  row that have a nonzero matte. For output row ``y`` the slice runs one sweep
  for every bin in the mask of rows ``y - O`` to ``y + O`` that lie in the
  image, from bin 15 down to bin 0. If that mask is empty it runs one sweep of
  bin 0, whose results are all zero. A sweep enters ``SW + 2O`` stripe
  positions, one per cycle, and emits ``SW`` results in column order. Sweeps
  run back to back, so a row of 1,024 columns with all 16 bins present takes
  ``16 * 262 = 4192`` cycles at seven rows.

Result flags
  ``res_first`` marks the results of the row's first sweep and ``res_last``
  those of its last sweep (both are set for a row with one sweep).
  ``res_end`` marks the last column of a sweep. ``res_frame`` marks the first
  result of a frame.

Settings
  A slice keeps an active and a pending set. A set that arrives in band is
  held as pending and becomes active when the first sweep of its frame
  starts. The slice does not accept a settings word while a pending set is
  still waiting, so the front end holds the next frame back.

Line buffer and prefetch
------------------------

A slot holds one stripe row of ``SW + 2O`` records, three to a 126-bit word.
Bits [127:126] and the record places after a row's last record are unused
and never read. At ``SW = 256`` a row is 262 records, which is 87
full words and one record in word 87, so 88 words. The slice has eight
slots, ``WINDOW_ROWS + 1`` at seven rows. Seven hold the rows of the current
window and the eighth takes the row being written. Slot ``i`` lives in macro ``i/2``, and
each slot uses its own half of the macro's 256 words, so two slots of 88
words fit.

Each slot has a prefetch buffer of three words, which feeds the window row
that the slot holds. A read in flight counts as an occupied entry, and the
word in use stays counted until its last record has entered the window.

- A buffer requests a read whenever it has a free entry.
- Each macro grants one read per cycle. When both of its slots request, the
  slot that was not granted last wins, so a request waits at most one cycle.
- A write of the packer takes a cycle in which neither slot of that macro
  requests. It never displaces a read, and the packer holds its words until
  then.
- A buffer fetches ahead for the next sweep that uses its slot, so a
  change of bin or of output row costs no cycle.

Sweep arithmetic
  A read granted in cycle ``g`` gives macro output in ``g + 1`` and the word
  can enter the window in ``g + 2``. Let a word be used up at the end of
  cycle ``t``. The buffer requests in ``t + 1``, is granted by ``t + 2`` and
  has the new word by ``t + 4``. The two words left in the buffer hold at
  least four records, because at most one word of a sweep is short and it
  holds at least one record, so the new word is first needed in ``t + 5``.
  The worst case is the end of a sweep at ``SW = 256``. Word 85 is used up
  after cycle 257, words 86 and 87 cover cycles 258 to 261, and word 0 of the
  next sweep arrives by cycle 261 for use in 262. With two words the buffer
  would have room only after cycle 260 and word 0 would arrive in cycle 263
  or 264. Every sweep would then take 264 cycles and a row 4,224, over the
  4,192 of the requirements.

Port load
  Three macros carry two window rows, which need 176 reads in 262 cycles
  (67% of the port). The fourth carries one window row and the write slot,
  88 reads per sweep and at most one write in three cycles, because the
  stripe link carries one record per cycle. The free cycles therefore always
  cover the writes.

Slot turnover
  A slot is written only after every sweep that needs its old row has
  issued its last read of it. Until then the packer waits, and ``st_ready``
  falls when the slice's input buffer is full. Rows of the next frame may
  fill free slots while the last rows of a frame are swept. The last output
  row of a frame needs four slots and the first output row of the next
  frame needs four, so eight slots let frames follow without a gap.

Third word
  The third entry adds 126 flops to each of the eight slot buffers, 1,008
  per slice, and the first synthesis includes them.

Window height
-------------

``WINDOW_ROWS`` sets the window height, its width (``WINDOW_ROWS + 1``
columns), the stripe overlap ``(WINDOW_ROWS-1)/2``, the sweep length
``SW + WINDOW_ROWS - 1`` and the largest radius. Cycles per pixel-bin do not
change with it. The requirements accept 5 to 9. The reference model takes
the height as a parameter and is checked at 5 and 7.

=====  =======  ===============  ==================  ================
rows   overlap  sweep at SW 256  row at 16 bins      largest RADIUS
=====  =======  ===============  ==================  ================
5      2        260              4,160               5 (2.5 pixels)
7      3        262              4,192               7 (3.5 pixels)
9      4        264              4,224               7 (3.5 pixels)
=====  =======  ===============  ==================  ================

Nine rows are not used. A row then takes 4,224 cycles, over the 4,192 limit,
the buffer needs ten slots and a fifth macro per slice, and the 3-bit radius
cannot use the extra rows. The first synthesis kept seven, as set out
under Sizes. At 5 rows the slice keeps eight slots in four macros, so the
floorplan and the count of 24 macros do not change. The two spare slots let
the input run one row further ahead.

Compositor
----------

Each lane keeps a running color and coverage per column, four unsigned
16-bit fields ``(CR, CG, CB, CA)``, in two 128x64 macros. Even columns are in
one macro and odd columns in the other, at address ``x/2``.

Over operation
  For a result ``(r, g, b, a)`` at column ``x``, each field ``F`` of the stored
  word with result channel ``f`` becomes
  ``min(65535, f + floor(((4096 - a) * F + 2048) / 4096))``. For a result of
  the row's first sweep the stored word is taken as zero.

Final pixel
  For a result of the row's last sweep, the new fields are not stored.
  Each color channel is ``0`` when ``CA`` is zero, otherwise
  ``min(1023, floor((C * 1023 + floor(CA / 2)) / CA))``, and the pixel leaves
  with the row tag.

Hazards
  A result is taken only when its bank is not written in that cycle and its
  column is not among the write-backs in flight. Otherwise it waits.

With the usual reciprocals a fully covered disc gives a coverage of 4,091
to 4,094, depending on its radius, where exact scaling would give 4,092.
In A0 and B0 an opaque layer therefore lets 2 to 5 parts in 4,096 of the
layers behind it through, and black over a white layer of full coverage
gives 1 rather than 0 at most radii.

=======  ======  ==========  ========  ==========  =====================
radius   pixels  usual       coverage  kept share  least reciprocal for
                 reciprocal            A0 and B0   an opaque result, B1
=======  ======  ==========  ========  ==========  =====================
0, 1     1       32,768      4,092     4           32,756
2        5       6,554       4,092     4           6,552
3        9       3,641       4,092     4           3,640
4        13      2,521       4,093     3           2,520
5        21      1,560       4,091     5           1,560
6        29      1,130       4,092     4           1,130
7        37      886         4,094     2           886
=======  ======  ==========  ========  ==========  =====================

Opaque results (B1)
  B1 composites an opaque layer exactly. A result whose coverage is 4,091
  or more keeps nothing of the stored word, so each field becomes the
  result's own channel. Below 4,091 the over operation is A0's. 4,091 is the
  least coverage of a fully covered disc with the usual reciprocals (radius
  5, 21 pixels). A fully covered disc reaches it only with at least the
  reciprocal in the last column of the table above, which for radii 5 to 7
  is the usual one.

  Each lane registers the kept share ``4096 - a`` in its capture stage. B1
  clears it when ``a`` is 4,091 or more, which is ``a[11:3]`` all ones and
  ``a[2] | (a[1] & a[0])``. At any coverage of 4,089 or more the share is
  below 8 already, so only its three low bits change. The compare adds a few
  gates ahead of three flops in each lane, and the ports, the latency in
  cycles, the pipeline depth, the macros and the throughput stay as in A0.

  Against exact compositing, which keeps ``4096 * (1 - D / (1023 * N))`` of
  each stored field for a disc sum ``D`` of the widened matte over ``N``
  pixels, the kept share is off by at most the figures below, in parts of
  4,096 of the stored field and rounded up to a tenth. They cover every
  disc sum that widened mattes can make, at every radius, with the usual
  reciprocals.

  ===============================  ===========  ====
  result coverage                  A0 and B0    B1
  ===============================  ===========  ====
  below 4,091                      5.5          5.5
  4,091 or more, disc partly       3.9          3.1
  covered (radius 4, 6 and 7)
  disc fully covered               5            0
  ===============================  ===========  ====

  Eleven disc sums reach 4,091 without covering the whole disc, one at
  radius 4, three at radius 6 and seven at radius 7, such as 36 pixels at
  matte 255 and one at 248 at radius 7. B1 counts them as opaque.

  With the usual reciprocals an output changes from A0's only where a result
  of coverage 4,091 or more meets a stored word that is not zero, so where
  an opaque layer lies over a farther one in the same column. Every other
  output is A0's, bit for bit. A reciprocal above the usual one can bring a
  partly covered disc to 4,091 or more (a result saturates at 4,095), and
  such a result counts as opaque too, which moves an output by a code or so.

  A disc of radius 2 or more is clipped within three rows or columns of the
  frame's edge, since pixels outside the frame count as empty. An opaque
  subject there gives a partial coverage, and B1 composites it as A0 does.
  A sharp subject (radius 0 or 1) is opaque up to the edge.

Throughput
----------

- Slice: one pixel-bin per cycle, so a row of ``SW = 256`` with all 16 bins
  takes ``16 * 262 = 4192`` cycles, exactly the requirement.
- Input: a row of ``WIDTH`` pixels takes ``WIDTH + 6`` cycles (1,030 at
  1,024 columns), a quarter of the slices' 4,192. The front end issues one
  column position per cycle, and the three padding positions at each end of
  a row take a cycle each.
- Compositor: one result per cycle per lane. A lane waits only on a bank or
  column hazard, which needs a gap after back-pressure, an odd stripe width
  or a stripe narrower than the read-to-write depth.
- Outputs: 256 pixels per row per stream, so a stream is busy for at most
  256 of 4,192 cycles.

The top testbench's workload prints ``FIGURE row_cycles N``, the mean number
of cycles between row ends on the slowest output stream in steady state for
a 1,024-column frame whose windows hold all 16 bins, with outputs always
ready. Its goal is at most 4,192.

Registers and commit
--------------------

The registers are listed in the interface specification. Writes land in a
shadow set in the APB clock domain. Writing 1 to ``CONTROL.COMMIT`` starts a
commit. The shadow set is then held stable, and the commit crosses to the
core clock by a four-phase request and acknowledge, each through a two-flop
synchronizer.

The core side copies the shadow set into a staging set. It confirms that the
request is still up two synchronizer delays after its copy and only then
loads the pending set from staging in one cycle and acknowledges. A request
that fell in the meantime (an APB reset) leaves the pending set untouched.
The pending set becomes active while the front end is between frames, so at
the latest at the next frame boundary at the input.

The APB side keeps a committed flag. It is set when the APB side sees the
acknowledge, and any write to the shadow set or an APB reset clears it. The
core reports a configured level, high once a set has been loaded and
cleared by a core reset. When the configured level is low, the committed
flag is set and no commit is running, the APB side starts a commit by
itself. ``s_pix_tready`` stays low until the core holds an active or
pending set.

The shadow set crosses as qualified data. It is stable from the APB edge
that raises the request until the commit has ended, and the core copies it
no earlier than two core edges after the request rose. Paths from the shadow
set to the staging set are therefore bounded to one core period (888 ps) in
the constraints rather than timed against ``apb_clk``.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously at
their pins and released through a two-flop synchronizer in their own domain.
Every other flop has a synchronous reset. The top's own flops take the
synchronizer's output directly. Each partition retimes its ``rst_n`` through
two local stages. Clock gates are open while their domain is in reset.

A core reset alone clears the front end, the slices, the compositor, the
output buffers, the staging, pending and active sets and the configured
level. The APB registers keep their values, and the APB side copies the
committed set again if the committed flag is set. An APB reset alone
returns the shadow set to its reset values (``WIDTH`` 8, ``HEIGHT`` 1, the
rest 0) and clears the committed flag and any commit in progress. The core
keeps its sets.

Memories are not cleared. No logic reads a line buffer word before it was
written, because the slot masks are cleared and a slot is swept only after
its row arrived. No accumulator word is read into a result before it was
written, because the first sweep of a row takes the stored word as zero.

``s_pix_tready`` and ``m_out<s>_tvalid`` are forced low from the moment
``core_rst_n`` falls, through the asynchronous assertion of two
synchronizers of their own, one at the west edge and one at the east edge.
The path then does not pass the core reset tree. Should one of them see the
release an edge before the core logic, the port stays low through the
synchronous reset behind it.
``apb_pready`` stays low while the APB domain is in reset.

Minimum length
  We count only the time the pin is low, and not the two cycles by which the
  synchronizer lengthens every reset at its release. A reset must be long
  enough that every flop of its domain takes it, and that the other domain
  sees the crossing signals of the reset domain at their reset values,
  together with any answer the other domain gives to them. Edge ``k``
  after the fall comes at most ``k`` cycles after it. We hold the pin low up
  to the last edge that is needed and add one cycle for the setup time at
  that edge and as margin.

  ``core_rst_n``, in core cycles of 888 ps:

  ======  =========================================================
  edge    event
  ======  =========================================================
  0       pin falls, synchronizer output falls at once, ``s_pix_tready``
          and every ``m_out<s>_tvalid`` fall
  1       top core flops reset, ``acknowledge`` and the configured level
          fall, the request synchronizer is already clear
  2       first partition retiming stage low
  3       partition flops reset. Gated registers take it too, because the
          gate's enable (``enable | ~rst_n``) passed the gate's latch in the
          low phase before this edge.
  7       an ``apb_clk`` edge has sampled ``acknowledge`` and the configured
          level low: 6 core cycles (5.33 ns) after edge 1 cover one
          ``apb_clk`` period of 5 ns with its setup time
  ======  =========================================================

  No answer comes back, because the APB side changes no crossing signal
  when the acknowledge or the configured level falls. Edge 7 and one more
  cycle give 8 cycles (7.1 ns).

  ``apb_rst_n``, in APB cycles of 5 ns:

  ======  =========================================================
  edge    event
  ======  =========================================================
  0       pin falls, synchronizer output falls, ``apb_pready`` falls
  1       APB flops reset. The request, the shadow set and the committed
          flag fall together, and the register clock gates open through
          their latch in the low phase before this edge.
  2       the core has sampled the request low (two synchronizer stages,
          at most 2.7 ns) and dropped its acknowledge (at most 3.6 ns)
  3       the acknowledge's fall has been stable for a whole APB period at
          the APB side's synchronizer input
  ======  =========================================================

  Edge 3 and one more cycle give 4 cycles (20 ns).

  Both resets together need no more, because each synchronizer toward the
  other domain is cleared asynchronously by its own reset. A core reset of 8
  cycles and an APB reset of 4 cycles may overlap in any way, and the order
  of release is free. Both clocks must run during a reset.

Pipelines and handshakes inside a domain add nothing, because every flop is
cleared at one edge. The release then takes two edges at the synchronizer
(three if its first stage goes metastable) and, in a partition, two more at
its retiming stages.

Ports in reset
  =================================  ==============================  ==========================
  port                               core domain in reset            APB domain in reset
  =================================  ==============================  ==========================
  ``s_pix_tready``                   low from the pin's fall, and    unchanged
                                     after release until a set has
                                     been loaded
  ``m_out<s>_tvalid``                low from the pin's fall         unchanged
  ``m_out<s>_tdata``, ``tlast``      not qualified                   unchanged
  ``apb_pready``                     unchanged                       low
  ``apb_prdata``, ``apb_pslverr``    unchanged                       zero
  ``scan_out``                       follows the chains              follows the chains
  =================================  ==============================  ==========================

  Inside, the top's ``st_valid`` falls and its output buffers are held in
  reset from edge 1. The partitions' valids and readies follow two edges
  later, through their retiming stages, and stay low until two edges after
  the top's release.

Clocks
------

=============  =========  ==========================================================
clock          period     use
=============  =========  ==========================================================
``core_clk``   888 ps     front end, slices, compositor, output buffers, core side of
                          the commit
``apb_clk``    5 ns       APB registers, shadow set, request side of the commit
both, shift    10 ns      scan shift with ``scan_en`` high
=============  =========  ==========================================================

- ``core_clk`` and ``apb_clk`` are asynchronous. Only the request, the
  acknowledge and the configured level cross, each through a two-flop
  synchronizer, and the shadow set crosses as qualified data.
- Partitions build their own trees with the tree builder. The top's
  ``core_clk`` structure is its own, described below, and ``apb_clk`` is
  built whole by the tree builder and stays in the west channel.
- SRAM clock pins hang on the register tree, not on a tree of their own.
- ``apb_clk`` stays in the west channel.
- Clock gates are ``ICGx*_ASAP7_75t_R`` behind ``bkh_clock_gate``, with the
  test enable on ``scan_en``. Gated groups are the slice window and prefetch
  registers, the slice span sums, each compositor lane and the APB
  registers.
- Corners are SS (0.63 V, 100 C) for setup and hold, FF for hold and TT for
  power. Setup uncertainty is 27 ps, hold uncertainty 5 ps (10 ps for B0),
  OCV 5%.

Top clock structure
~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at the height of the south channel. A
root buffer at the pin drives a partition trunk east along the middle of
the south channel to the last slice's clock pin, with a branch that rises
in the channel between slices 1 and 2 to the compositor's clock pin. A
register trunk starts at that branch, behind a delay chain that all the
top's registers share, and runs west to the pin and east up the east
channel to the output skid buffers. Stations on the trunks and the branch
are ``BUFx16f`` buffers. There is one under each slice's clock pin and one
at the compositor's branch, and more stand between them wherever two are
over 110 um apart. Trunk nets have a rule of double width and double
spacing.

The spacing follows from the slew limit. The flow's placement estimate of a
station's input slew at SS, fitted over the first trunk (64 to 168 um of
wire on each net), is about ``16 ps + 1.7e-3 ps/um2 * L2``. That is the
driver's own edge plus the distributed wire term ``1.1 r c L2`` for a
double-width M5 wire, with r = 9.7 ohm/um and c = 0.17 fF/um. Sign-off's
extraction read long nets up to 19% slower than the flow, so the estimate
must stay under 60 / 1.19 = 50 ps, which allows L up to 142 um. The routed
trunk read more than the estimate, though. With stations 130 um apart, the
flow's extraction read 56.7 ps on a 129 um net with two taps and 56.3 ps on
the root's 107 um net with its leg up the west channel, and after the B0
ECO the first read 60.2 ps. The stations therefore stand at most 110 um
apart, and the clock pin sits at the trunk's height, so that no trunk net
has a vertical leg on the way from the pin (top clock 1).

Each slice pin, each group of the top's own registers and each of the top's
three clock gates has a tap beside its station. Registers join the register
station nearest to them. A tap begins with one cell, and the tree builder
builds only the nets below the register taps and the clock gates, with its
buffers at most 60 um apart and no non-default rule on its nets: with the
builder's default, double spacing on half of its levels, these short nets
filled the gcell edges at the south channel's west end, where global routing
ended 4 tracks over capacity (top overflow 1). The shared chain first brings
the latest register group to the latest partition. Each tap's chain then
grows by a ``BUFx4`` cell (about 25 ps at SS) at a time, until the mean
clock arrival of its group lies within half a cell of the latest group. For
a partition the arrival is its pin's arrival plus the mean insertion delay
(earliest and latest register) that its SS view gives at the pin's slew, 214
ps for a slice and 274 ps for the compositor. The compositor, on the longest
way, sets the latest group. Without the shared chain every tap carried its
own chain of up to 300 ps, and registers of neighbouring groups then shared
so little of their clock paths that their scan paths missed hold by up to 64
ps. The three clock gates of the commit registers are sized up to ``ICGx4``
and their taps end in a ``BUFx12f``, because each drives 476 registers from
a place up to 70 um from its station.

The commit copies the staging set into the pending set and the pending set
into the active set, flop to flop. With the three gate taps balanced alike,
the copies into the active and pending sets took 846 of the top's 1,052 hold
cells. The active set's tap is therefore balanced one delay cell (25 ps at
SS) ahead of the others, so that the pending set's data reaches it after
its clock. The active set's outputs then leave earlier, which setup allows.
Two cells ahead for the active set and one for the pending set cost 32 ps
of the flow's setup margin and left more hold cells, so one cell on the
active set is kept (top ports 1).

Floorplan
---------

The outlines are derived under Sizes. The figures of the die, the
partitions and the channels are those of the release build of commit
``a434860`` (release 1.0), and every other figure names the record that
gave it. Placement runs with ideal clocks and typical-only SRAM views, so its
timing figures are estimates.

Die and channels
  - 529.63 x 264.82 um, twice as wide as tall (release 1.0).
  - The four slices, each 122.26 x 194.94 um, stand in a row, all R0 with
    one LEF, 6.05 um apart. Slice ``s`` holds stripe ``s``.
  - The compositor is a strip of 507.17 x 37.26 um above them, with lane
    ``s`` directly above slice ``s``.
  - Every channel is under 12 um:

    ==================  ========
    channel             width
    ==================  ========
    west and east       11.23 um
    south               11.90 um
    between slices      6.05 um
    under the strip     8.96 um
    north               11.75 um
    ==================  ========

  - Across the die, ``4 * 122.256 + 3 * 6.048 = 507.168`` um of partitions
    and two side channels of 11.232 um make 529.632 um. A side channel is
    the largest multiple of the 0.432 um pin step that stays 0.5 um inside
    the 12 um limit. Every partition origin stays on that step, so each partition pin
    lies on a track of the top.
  - Up the die, ``11.904 + 194.94 + 8.964 + 37.26 + 11.748 = 264.816`` um,
    half the width.
  - Rows in the channels beside partitions are too short for the tap
    command, so a script puts a tap in every short row segment.

Pins
  - Pixel input pins sit on the lower half of the west edge, with
    ``core_clk`` at the height of the south channel, where its trunk runs.
    The APB pins with ``apb_clk`` and ``apb_rst_n`` are on the upper half.
  - ``m_out*`` pins sit on the lower half of the east edge.
  - ``core_rst_n`` enters in the middle of the south edge. Through the
    asynchronous clear of the reset synchronizers it forces
    ``s_pix_tready`` on the west edge and all four ``m_out<s>_tvalid`` on
    the east edge low, within the 888 ps bound less the 445 ps output
    budget. One pin has to reach both edges, so it stands halfway between
    them.
  - Scan pins are on the south edge, under the partitions whose chains they
    feed.

  Top placement 1 shows why. With ``core_rst_n`` among the pixel pins, the
  path to ``m_out2_tvalid`` missed by 222 ps. In the middle of the south
  edge the worst path missed by 62 ps. Keeping ``m_out*`` in the lower half
  of the east edge brings the output registers and their reset gates down
  towards the synchronizer, and the top then placed at -15 ps, and at
  +26 ps after two rounds of setup repair. The handshake gates at each edge
  have since taken a synchronizer of their own (commit ``db63d01``), so the
  path is one flop and a gate at each edge. In the routed top the flow reads
  90.0 ps in hand at ``s_pix_tready`` and 96.9 ps at ``m_out1_tvalid``, the
  worst of the four outputs, at SS (release 1.0).

Top channels
  - West: front end, APB registers and the configuration copy.
  - South: the four stripe buses, running east under the slices, which take
    them on their south edge. At its west end the channel carries 4 x 46
    wires (42 data, valid, setting, last and ready per link), against about
    430 horizontal tracks on M4 (48 nm pitch) and M6 (64 nm pitch) in
    11.90 um.
  - East: the four output skid buffers.
  - Between slices: clock, reset and scan to the compositor.

Slice
  - Two ``fakeram_256x128`` (16.72 x 84.0 um) stack in a column on each
    side, flush with the core edges, 168 um of the 192.78 um core height.
  - The west column is MY and the east column R0. The macro pins are on its
    west edge in R0, so all pins face the logic in the middle, about 87 um
    wide.
  - Stripe pins are on the south edge, result pins on the north edge, the
    clock pin in the middle of the south edge, so data flows upward.

Compositor
  - Each lane's two ``fakeram7_128x64`` (16.72 x 21.6 um) stand back to back
    in the middle of the lane against the north edge. The even one is R0
    with its pins to the west, the odd one MY, so each faces the lane's
    logic on its side.
  - Result pins on the south edge line up with each slice's result pins.
  - Each lane carries its final pixels to an output buffer at the east edge
    through forward register slices, and the buffer's credits return
    through as many slices. The quotient register in the lane and the first
    credit register at the edge each start a hop, and the slices cut the way
    into hops of at most about 170 um (some 100 ps of buffered wire). The
    buffer holds 12 entries and one more per forward and return slice, which
    covers the lane's credit loop, so a lane keeps one final pixel per
    cycle. The counts are set in the compositor RTL:

    ====  ================  ===========================  ==============
    lane  way to east edge  forward and return slices    buffer entries
    ====  ================  ===========================  ==============
    0     about 400 um      2 and 2                      16
    1     about 290 um      1 and 1                      14
    2     about 170 um      0 and 0                      12
    3     about 55 um       0 and 0                      12
    ====  ================  ===========================  ==============

  - A placement region holds every lane's output stage at the east end of
    the strip, from the west edge of lane 3's part (385 um) to the east
    edge. The output stage is every register of the lane's output buffer
    and output register, and not its forward or return slices, which spread
    over the way from the lane. ``out<s>_ready`` arrives with 461 ps of the
    period spent. Without the region the placer kept lane 0's buffer in the
    lane, 400 um from its ready pin, and the path missed by 107 ps. With it
    the compositor placed at +1.1 ps (compositor placement 1, run 7), with
    three, two, one and no slices per lane.
  - The region also takes every cell whose loads all lie in it or are
    ``out*`` ports, since that logic otherwise stood in a wall along the
    region's west edge and the global route overflowed there (compositor
    placement 2). In the release build it holds 7,347 cells, 1,976 of them
    registers. The region is removed before the clock tree, so that tree,
    port and repair buffers stand beside their loads (compositor route 1).
  - With the present counts of two, one, none and none, the compositor
    places at -148.5 ps on ``out0_ready`` to lane 0's output register,
    because that ready reaches logic inside the region from across the
    strip, as in compositor placement 2. Repair on global routes meets it,
    and the routed compositor reads +19.5 ps at SS in the flow (release
    run 2).

Routing layers
  - Partitions route on M1 to M6 and bring power up on M6.
  - The top routes on M1 to M7. M7 is vertical, so the top can cross a
    partition only north to south.
  - Every third M7 track is blocked for the ISP frame buses that cross the
    block.
  - M8 and M9 carry power.
  - The stripe and result links need no M7, since they run in the south
    channel or straight up into the compositor.

Power
-----

- Partitions: M1 rails, straps on M5 and M6, power pins on M6.
- Top: M8 and M9 mesh over the die, via stacks to the partitions' M6 pins
  with M7 landings off the reserved tracks, and rails with M5 and M6 straps
  in the channels. The top is fed at the ISP's bump positions over the block.
- Macros count as 4 mW per ``fakeram_256x128`` (64 mW for 16) and 1.5 mW per
  ``fakeram7_128x64`` (12 mW for 8).

IR split
  The static drop is limited to 3% per rail. The drops of the levels add
  along the path from a bump to a cell, so the limit is shared out. A
  partition is fed over all of its M6 pins and carries only its own current,
  so it gets 0.5%. The top carries the whole die from the bumps, so it gets
  2.5%. At the nominal 0.7 V these are 3.5 mV and 17.5 mV.

Top drop
  Each bump is a 16 um pad joined to the M9 straps of its net under it, and
  the check feeds it at points one strap width apart along each strap, 275
  for VDD and 250 for VSS (top IR 1). The top's grid lands a V6 on each
  partition pin under every M7 strap that crosses it, every 0.384 um of each
  net over the compositor and every 5.76 um over a slice. The partitions'
  routed views give their supply pins as those pieces, so the IR check takes
  each partition's current at the top's vias, spread evenly over them. The
  four slices share one view, so the slice's pieces are those of all four
  copies. The worst points are then cells of the top in the channels, 0.75%
  on VSS in the east channel and 0.56% on VDD in the south channel (top IR
  2). The M9 straps stay 3 um wide: 3.9 um straps read 0.71% and 0.54%, and
  our own solve of the network reads the same as the check at both widths.
  The earlier figures of 2.15% and 1.81% came from feeding each partition
  at the centre of its pins, which put all of the compositor's current into
  the middle of the strip (top IR 1).

Timing budgets
--------------

The period is 888 ps and setup uncertainty 27 ps, which leaves 861 ps per
register-to-register path. The SRAM clock-to-output is 240 ps with its
derate (218 ps in the typical view plus 10%).

Top ports
  Every interface is registered at its ports.

  ==================================  ===========  ==============  ===============
  ports                               clock        outside         inside
  ==================================  ===========  ==============  ===============
  ``s_pix_tdata``, valid, last, user  core_clk     355 ps          506 ps
  ``s_pix_tready``                    core_clk     445 ps          416 ps
  ``m_out<s>_tdata``, valid, last     core_clk     445 ps          416 ps
  ``m_out<s>_tready``                 core_clk     445 ps          416 ps
  ``apb_p*`` in and out               apb_clk      2.25 ns         2.72 ns
  ==================================  ===========  ==============  ===============

  The paths from the reset pins through the synchronizers' asynchronous
  clears to the handshake outputs have no clock. The constraints bound each
  by a maximum delay of one period of its outputs' clock, output budget
  included, so that the handshakes stop within the cycle in which the pin
  falls: 888 ps from ``core_rst_n`` to ``s_pix_tready`` and
  ``m_out<s>_tvalid``, and 5 ns from ``apb_rst_n`` to ``apb_pready``,
  ``apb_prdata`` and ``apb_pslverr``.

Partition boundaries
  Each link is registered at both ends. The 861 ps are shared between the
  driving side, the top's wire and the receiving side. A partition's
  constraints carry the share outside it as input or output delay.

  ========================================  =====  ======  =======  ============================
  partition port                            dir    inside  outside  outside covers
  ========================================  =====  ======  =======  ============================
  slice ``st_valid``, ``st_data``, ...      in     300 ps  561 ps   top register and up to
                                                                    400 um of wire
  slice ``st_ready``                        out    200 ps  661 ps   wire back to the front end
                                                                    and its stall logic
  slice ``res_valid``, ``res_data``, ...    out    400 ps  461 ps   61 ps of wire, 400 ps in
                                                                    the compositor
  slice ``res_ready``                       in     400 ps  461 ps   400 ps in the compositor,
                                                                    61 ps of wire
  compositor ``res<s>_valid``, ...          in     400 ps  461 ps   400 ps in the slice, 61 ps
                                                                    of wire
  compositor ``res<s>_ready``               out    400 ps  461 ps   61 ps of wire, 400 ps in
                                                                    the slice
  compositor ``out<s>_valid``, ...          out    400 ps  461 ps   wire and the top's skid
                                                                    buffer
  compositor ``out<s>_ready``               in     400 ps  461 ps   the top's skid buffer and
                                                                    wire
  ``rst_n`` of either partition             in     300 ps  561 ps   synchronizer and wire
  ========================================  =====  ======  =======  ============================

  The ``st_*`` link from the front end to slice 3 is about 400 um, which
  costs about 350 ps buffered. The result links run straight up through the
  9 um channel under the strip. The compositor's lane 0 crosses about 400 um
  to the east edge through its own register slices, so no boundary budget
  covers that wire.

Inside a slice
  - Span sum: window register, 4:1 select, bin mask and a three-operand
    16-bit add in one cycle, about 450 ps at SS.
  - Macro read: 240 ps clock-to-output, 4:1 slot select and up to 80 um of
    wire into the prefetch buffer, about 450 ps.

Budgets in the layout repair
  The budgets count from the register nearest the mean clock arrival, which
  the constraints find when they are read. Each stage of the top reads them
  again once its parasitics are set, since read before, they counted from a
  register that sat at the mean only without wires, and the top's repair put
  hold cells on the tready inputs that setup then lacked (top ports 1). The
  partitions keep their signed-off layouts and read the budgets once.

  The chip drives the top's inputs with its own cells, and the top's
  hand-off views are judged with any input transition up to the 150 ps
  limit (100 ps in B0). The top's timing repair therefore sees its data
  inputs without the constraints' driving cell and with that limit as their
  late edge. Seen only behind the driving cell, the tready inputs had taken
  an RVT input buffer that cost 49 ps with a slow edge, and the view of
  release 1.1 missed its budget by 0.1 ps (top ports 1).

Hold across the levels
  Each level counts its port budgets from the mean clock arrival over its
  own registers. Flat timing across the hierarchy counts them from the mean
  over every level's registers. A slice's timing view is written in
  functional mode, so the top times no shift path into a slice. The slice's
  layout repair therefore takes its ``scan_in`` 15 ps early when it repairs
  hold, since flat timing otherwise missed 2.9 ps in shift at FF into the
  gated window flops, and sign-off never sees this allowance. The top's
  stream inputs took 12 ps as well while the top read its budgets before the
  parasitics. With the budgets read on them, flat timing's hold at FF on
  ``m_out0_tready`` came within 2 ps of the top's own, so they take none.

  The top's hold repair keeps 25 ps of setup in hand, since hold cells on a
  pixel input once took it 8.6 ps past its budget at sign-off.

Sizes
-----

Cell counts
  The first synthesis (commit ``aad5f8d``, first synthesis record) and the
  synthesis of the release build of commit ``a434860`` (release 1.0)
  against the plan. Counts include the macros and every buffer and
  inverter, and the top's release count includes its five partition
  instances.

  ===============  ===========  ===========  =========  ===========  =========  ============
  level            cells, plan  first synth  registers  release      registers  against plan
  ===============  ===========  ===========  =========  ===========  =========  ============
  ``bkh_slice``    23,000       23,211       7,642      23,884       7,788      +4%
  ``bkh_comp``     20,000       35,927       6,460      36,609       6,615      +83%
  ``bkh_top`` own  8,000        9,602        3,317      9,928        3,559      +24%
  ===============  ===========  ===========  =========  ===========  =========  ============

  The last column compares the release with the plan. The first synthesis
  came to +1%, +80% and +20%.

  - The slice meets its estimate. The reciprocal product over two stages
    (commit ``c970d23``) later added 673 cells, which gives the release
    count.
  - The compositor's final pixel divides each of its three color channels
    exactly by the running coverage, a 16-bit restoring division to 10
    quotient bits at one pixel per cycle. That is 30 subtract steps of 17
    bits in each lane, 120 in the compositor, and the plan's estimate did
    not hold them. The quotient register and the output slices and buffers
    to the east edge took the registers from 6,460 to 6,912 (commit
    ``22d7d99``, three, two, one and no slices). The present counts of two,
    one, none and none take 297 of them away again, which leaves the 6,615
    of the release. The count stays inside the locked bound of 40,000.
  - The top holds four settings sets of 476 bits each, the shadow set in
    the APB domain and the staging, pending and active sets in the core
    domain. Their 1,904 flops are more than half of the top's registers,
    and the staging set came only with the second review. The third record
    stage and longer link buffers of the front end (commit ``027de31``) add
    238 registers, and the reset synchronizers of the handshake gates
    (commit ``db63d01``) add four, which gives the 3,559 of the release.

Window height
  We synthesized the slice at five and seven window rows (commit
  ``16fbf3d``, RVT and LVT cells, first synthesis record):

  ============  ======  =========  ============
  window rows   cells   registers  against plan
  ============  ======  =========  ============
  7             23,423  7,642      +2%
  5             20,076  6,616      -13%
  ============  ======  =========  ============

  Seven rows come nearest the estimate and keep the largest radius of 3.5
  pixels, so ``WINDOW_ROWS`` stays at 7.

Outline of a partition
  ``core area = (A * (1 + g) + taps + macros) / U``. ``A`` is the standard
  cell area after the scan flop swap, ``g`` the growth from the scan
  netlist to the routed database and ``U`` the utilization target, judged
  on the routed database. Macro areas are from the kit's views.

  ==============  ========  ====  ====  =========  ================  ================  ======  ======
  level           A (um2)   g     U     macros     core (um)         die (um)          placed  routed
  ==============  ========  ====  ====  =========  ================  ================  ======  ======
  ``bkh_slice``   4,634     0.15  48%   5,618 um2  120.10 x 192.78   122.26 x 194.94   46.6%   47.3%
  ``bkh_comp``    5,644     0.15  54%   2,889 um2  505.01 x 35.10    507.17 x 37.26    51.7%   53.3%
  ==============  ========  ====  ====  =========  ================  ================  ======  ======

  - ``A``, the outlines and the last two columns are from the release
    build of commit ``a434860`` (release 1.0). The die adds a margin of
    1.08 um on each side.
  - Growth. Placement alone added 140 um2 of taps and about 9% of repair to
    the slice (slice placement 1, run 1), and the clock tree and hold
    buffers come on top, so ``g`` is 0.15. The compositor's output stages
    crowd the east end, and placement added 21%, then 15% with the wider
    region (compositor placement 1, runs 5 and 7), so its ``g`` was first
    0.25. The first routed compositor came out at 51.0%, since its output
    stages grew less once the placement region was removed before the clock
    tree, so its ``g`` is 0.15 too (compositor route 2). The top's die kept
    its size, and the gap under the strip widened from 6.28 to 8.96 um.
  - Slice height. The core is 192.78 um tall and its width follows from the
    area. The first slice outline of 121 x 187 um made the die 526 um wide,
    and half of that left 31 um for the three channels under, between and
    over the partitions, so the north channel came to 12.7 um. The taller,
    narrower slice leaves ``264.82 - 194.94 - 37.26 = 32.62`` um for them.
  - Compositor. Its width is that of the row of slices, and its height
    follows from the area, rounded up to a pair of rows.
  - Margins. The placed slice leaves 1.4 points of its 48% for the clock
    tree and hold buffers, the compositor 2.3 points of its 54%. Routed,
    each stays 0.7 points under its target.

Die
  The slice widths, the compositor height and the channel widths set the
  die, as derived under Floorplan. The channels take about 26,000 um2 of
  the die, against 1,711 um2 of the top's own synthesized cells and
  2,895 um2 of its cells as routed (release 1.0).

Scan chains
  At most 500 flops per chain. The package declares 20 chains per slice,
  16 in the compositor, 8 in the top's core domain and 2 in its APB domain,
  106 pin pairs in all.

  The chains as stitched in the release build of commit ``a434860``
  (release 1.0):

  =================  ======  ======  ====================
  level              chains  flops   flops per chain
  =================  ======  ======  ====================
  ``bkh_slice``      20      7,788   389 or 390
  ``bkh_comp``       16      6,615   413 or 414
  ``bkh_top`` core   8       3,033   379 or 380
  ``bkh_top`` APB    2       512     256
  =================  ======  ======  ====================

  The compositor's first placed runs had 12 chains, with 576 flops on the
  longest, so it now has 16. The top's other 14 registers are synchronizer
  flops with an asynchronous clear, which the kit's scan flops lack, so they
  stay off the chains.

  Each chain takes a band of its level, sorted by place, and runs up the
  band's west half and down its east half. On the top that order stepped
  between two clock groups (the flops behind one clock gate, or on the
  plain clock) on 1,272 of its 3,545 steps, and those steps carried 80% of
  the top's hold cells, because the groups' clocks part 120 to 170 ps above
  the flops (run record "South channel of the top, west end"). The top's
  chains therefore take one group after another within each band, which
  leaves 109 steps between groups. The partitions keep the order by place.

B0 ECO
  B0 raises the hold uncertainty from 5 to 10 ps and lowers the data
  transition limit from 150 to 100 ps. It is a scripted stage on each
  level's routed A0 layout, and the clock trees, macros, pins, outlines and
  partition budgets stay as A0 built them.

  - The stage reads each level's A0 constraints, then the B0 targets on top
    of them, and the A0 layout's own parasitics at SS and FF.
  - It repairs transitions, then setup, then hold 8 ps past the new
    uncertainty in the partitions and 3 ps at the top, and transitions
    once more, because hold cells on long wires can break the limit again.
    No logic is rebuilt and no cell is removed. The compositor repairs its
    transitions to 80 ps, since its long lane nets read up to 19% slower at
    sign-off than in the flow's extraction. The top repairs its transitions
    to 80 ps as well.
  - Repair leaves the nets of input ports alone, so each input port whose
    wire reaches its first cell slower than that aim gets a buffer at its
    pin (34 of the compositor's ``res3_*`` inputs and 3 of the top's
    ``s_pix_*`` inputs).
  - Cells that kept their size and place are locked while the new and
    resized ones are legalized. Only the nets on changed cells are routed
    again.
  - The stage stops with an error when it changes more than 5% of the
    level's standard cells, fill and taps not counted.
  - The slice is changed once, and the top takes the B0 slice and
    compositor views and layouts.

  The top's A0 hold repair keeps a 16 ps margin. With the partitions' 8 ps
  there and an 8 ps ECO margin, B0 changed 5.5% of the top's cells.

  ===============  ===========  =====  =======  ===========
  level            A0 cells     added  resized  changed
  ===============  ===========  =====  =======  ===========
  ``bkh_slice``    31,050       961    15       3.1%
  ``bkh_comp``     47,004       1,191  270      3.1%
  ``bkh_top``      16,771       505    138      3.8%
  ===============  ===========  =====  =======  ===========

  No cell moved. The counts are from the ECO's own log
  (``build/LEVEL_b0/eco_cells.txt``) in the release build of commit
  ``a434860`` (release 1.0).

B1 ECO
  B1 changes the compositor alone (Compositor, Opaque results (B1)). It is a
  scripted stage on the routed B0 compositor, and the clock tree, macros,
  pins, outline and partition budgets stay as B0 left them. The slice keeps
  its B0 layout, and the top keeps its B0 layout with the B1 compositor's
  views and layout inside it.

  - Synthesis of the B1 RTL gives the netlist that the patch is copied
    from. The stage takes the fan-in cones of the registers whose next state
    B1 changes, the kept share's bits 0 to 2 in each lane, down to the
    registers, macros and ports that feed them, and joins them to the nets
    of those registers in the database by name. Buffers are not copied, since
    repair buffers the nets again.
  - Synthesis of the whole compositor restructures logic far from the
    change, so the changed registers are named rather than found by
    comparing netlists. The equivalence checks of the patched netlist
    against the B1 RTL show that the list is complete, and the same check
    against the frozen RTL fails.
  - Each new cell starts at the mean place of the cells it joins, and the
    old gates that then drive nothing are removed.
  - The B0 repairs, legalization with the unchanged cells locked, routing
    of the changed nets and fill then run as in B0, with B0's constraints
    and margins.

  The patch is 52 cells, and the ECO adds 120 cells, resizes 13 and removes
  10 in all, 0.30% of the compositor's cells against B0 and 3.41% against
  A0 (record "B1 ECO 1", release 1.3).

Estimates
  Areas and cell counts are exact for their netlists. Every timing figure
  of a path through a macro rests on the typical-only view of the line
  buffer macro or on the project's own model of the accumulator macro, and
  is an estimate.
