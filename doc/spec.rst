Bradinga-BKH specification
==========================

Bradinga-BKH renders portrait-mode depth of field for the phone ISP. Each
quarter-resolution pixel arrives with its depth and a subject matte. The
block sorts every pixel into one of 16 depth bins, blurs each occupied bin
with a disc of its own radius and composites the blurred layers from far to
near. It runs at 1.125 GHz (888 ps) in ASAP7 and is built in three levels: the
top ``bkh_top``, four copies of the convolver slice ``bkh_slice`` and one
compositor ``bkh_comp``.

The port-level view, with every register and every case where two requests
meet, is in the interface notes (doc/interface.rst). This document gives the
function, the arithmetic, the sizes and the physical plan.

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

The stripe width is ``SW = WIDTH/4``. Output stream ``s`` carries image
columns ``s*SW`` to ``s*SW + SW - 1`` of every row, ``SW`` pixels per row, with
``tlast`` on the last one.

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

Unused bits are zero.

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
  Stripe ``s`` receives image columns ``s*SW - 3`` to ``s*SW + SW + 2`` of
  every row, which is ``SW + 6`` records, in column order. Columns outside the
  image are sent as padding records, three at the start of each row of stripe
  0 and three at the end of each row of stripe 3. ``st_last`` marks the last
  record of each stripe row. A pixel in the overlap of two stripes goes to
  both. The input stalls while any stripe link that takes the current pixel
  has no room.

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
  Row offset ``dy`` of the window (-3 to +3) is in the disc when
  ``4 dy^2 <= RADIUS^2``, and then has the half-width ``h``, the largest
  integer with ``4 h^2 + 4 dy^2 <= RADIUS^2``. The table below gives ``h`` for
  ``|dy|`` and the pixel count ``N`` of the disc (a dash is a row outside the
  disc).

  ======  ======  ======  ======  ======  ====
  RADIUS  dy=0    |dy|=1  |dy|=2  |dy|=3  N
  ======  ======  ======  ======  ======  ====
  0       0       \-      \-      \-      1
  1       0       \-      \-      \-      1
  2       1       0       \-      \-      5
  3       1       1       \-      \-      9
  4       2       1       0       \-      13
  5       2       2       1       \-      21
  6       3       2       2       0       29
  7       3       3       2       1       37
  ======  ======  ======  ======  ======  ====

  With ``WINDOW_ROWS`` below 7, a radius above ``WINDOW_ROWS/2`` is clamped
  to the largest that fits.

Span and disc sums
  For output row ``y``, output column ``x`` (0 to ``SW - 1`` within the
  stripe) and bin ``b``, the span sum of row offset ``dy`` is the sum of the
  masked records of image row ``y + dy`` at stripe positions ``x + 3 - h`` to
  ``x + 3 + h``, per channel. Stripe position ``j`` is image column
  ``s*SW - 3 + j``. The disc sum ``D`` is the sum of the span sums of all rows
  in the disc. Each channel of ``D`` is at most ``37 * 1023``, so 16 bits
  hold it.

Reciprocal scaling
  Each result channel is ``min(4095, floor((D * RECIPROCAL[b] + 4096) / 8192))``.
  Software normally sets ``RECIPROCAL[b] = round(32768 / N)``, which makes a
  result channel four times the mean over the disc. The reciprocal is read
  when the sweep starts and travels with the sweep, so a change of settings
  never reaches results already in the pipeline.

Sweeps
  Each line buffer slot keeps a 16-bit mask of the bins of the records in its
  row that have a nonzero matte. For output row ``y`` the slice runs one sweep
  for every bin in the mask of rows ``y - 3`` to ``y + 3`` that lie in the
  image, from bin 15 down to bin 0. If that mask is empty it runs one sweep of
  bin 0, whose results are all zero. A sweep enters ``SW + 6`` stripe
  positions, one per cycle, and emits ``SW`` results in column order. Sweeps
  run back to back, so a row of 1,024 columns with all 16 bins present takes
  ``16 * 262 = 4192`` cycles.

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

Registers and commit
--------------------

The registers are listed in the interface notes. Writes land in a shadow set
in the APB clock domain. Writing 1 to ``CONTROL.COMMIT`` starts a commit.
The shadow set is then held stable, and the commit crosses to the core clock
by a four-phase request and acknowledge, each through a two-flop
synchronizer.

The core side copies the shadow set into a staging set. It confirms that the
request is still up two synchronizer delays after its copy and only then
loads the pending set from staging in one cycle and acknowledges. A request
that fell in the meantime (an APB reset) leaves the pending set untouched.
The pending set becomes active at the next frame boundary at the input, or at
once when no frame has started since reset.

The APB side keeps a committed flag. A completed commit sets it, and any
write to the shadow set or an APB reset clears it. The core reports a
configured level, high once a set has been loaded and cleared by a core
reset. When the configured level is low, the committed flag is set and no
commit is running, the APB side starts a commit by itself. ``s_pix_tready``
stays low until the core holds an active or pending set.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously at
their pins and released through a two-flop synchronizer in their own domain.
Every other flop has a synchronous reset. Each partition retimes its
``rst_n`` through two local stages. Clock gates are open while their domain
is in reset.

A core reset alone clears the front end, the slices, the compositor, the
output buffers, the staging, pending and active sets and the configured
level. The APB registers keep their values, and the APB side copies the
committed set again. An APB reset alone clears the shadow set, the committed
flag and any commit in progress. The core keeps its sets.

``s_pix_tready`` and ``m_out<s>_tvalid`` are forced low from the moment
``core_rst_n`` falls, through the asynchronous assertion of the synchronizer.
``apb_pready`` stays low while the APB domain is in reset.

Minimum reset lengths, with both clocks running: ``core_rst_n`` low for 8
``core_clk`` cycles, ``apb_rst_n`` low for 4 ``apb_clk`` cycles.
