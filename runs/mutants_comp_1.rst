Compositor mutants 1: the clamp constant and the survivors
==========================================================

Cause
-----

The compositor's whole sign-off caught 25 of its 30 drawn mutants (83%,
against 85%). Five survived: the 16-bit clamp constant of the over
operation (bit 9 inverted), the odd accumulator bank's write enable held
on in lane 3, lane 0's clock gate held open, the top remainder bit of a
lane 3 divider stage held at 0, and the reset of lane 0's divisor pipeline
with its polarity inverted. One control mutant survived too, the same
divisor pipeline reset never applied in lane 1.

We built the compositor's unit bench on each mutated netlist and compared
every output port in every cycle with the unmutated one, for every test of
the sign-off run and twelve seeds of the new test below.

Fix
---

The clamp constant is visible after all. A clamped field stays clamped
only while later layers are bright. Dim, partly transparent layers scale
the field and the clamp value down, so the colour falls under the
coverage again and the difference reaches the pixel (five layers at
coverage 2,048 give 2,048 against 2,032 over a coverage of 3,971, so 528
against 523). ``test=decay`` lays 17 to 24 saturating sweeps and then 3 to
6 dim ones over each row, in lanes 5, 8, 17 and 33 pixels wide, and fails
when no clamped field reaches a pixel under 1,023. Every pixel is still
checked against the bench's model of the over and final-pixel formulas.

Results
-------

``signoff run signoff/bkh_comp.toml --only mutants`` at commit ``c2b49bc``
(the bench change on ``5016c94``'s design, which it leaves as it is):

========  ================  ================
draw      before            after
========  ================  ================
all       25 of 30 (83.3%)  26 of 30 (86.7%)
control   19 of 20 (95%)    19 of 20 (95%)
========  ================  ================

``test=decay`` caught the clamp mutant at every one of the twelve seeds,
with 48 to 101 wrong pixels in lane 3. The unit bench passes all seven
tests at seeds 1 to 8.

Survivors
---------

None of these changes a word that the interface defines.

- Divisor pipeline reset, inverted (lane 0) or never applied (lane 1). In
  the mutated netlist the reset and the load are separate writes, and the
  load comes later in the same cycle, so the inverted reset only keeps
  stage 2's old value while ``rst_n`` is low. A valid pixel always brings
  its own divisor, so the stale value passes only through empty slots and
  shows on ``out<s>_data`` while ``out<s>_valid`` is low.
- Lane 0's clock gate held open. The lane's registers keep loading while
  it is idle, which changes ``out_data`` only while valid is low. Every
  valid, count, credit and macro enable changes only when the lane is
  busy.
- The odd bank's write enable held on. The odd bank writes only on an odd
  read, and its address is then the column being read, so the spoiled word
  is the one just read, and the read returns the old value. That column's
  own write-back follows three cycles later, and the column-in-flight
  hazard blocks a second read before it. Every row starts with a first
  sweep that writes each column before any read. Only a row that goes on
  after its last sweep, which the result link never sends, exposes it.
- The top remainder bit. The coverage stays at or under 4,096, and the
  remainder of a restoring division stays under the divisor, so bit 15 of
  the remainder is never set.

The design's own bench alone, without the unit bench, catches 80% of the
same draw, and that figure is the one a release run counts.
