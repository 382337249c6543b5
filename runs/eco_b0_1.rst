B0 ECO 1: hold at 10 ps and transitions at 100 ps
==================================================

Cause
-----

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data
transition limit from 150 to 100 ps, on each level's routed A0 layout. The
A0 layouts read, with the B0 targets on top of their constraints (flow's
extraction, SS and FF):

===============  ==============  ==============  ===========================
level            setup WNS, SS   hold WNS, FF    data pins over 100 ps
===============  ==============  ==============  ===========================
``bkh_slice``    +24.2 ps        +4.1 ps         3, worst 103.8 ps
``bkh_comp``     +19.5 ps        +4.7 ps         21, worst 148.0 ps
``bkh_top``      +32.7 ps        +6.4 ps         11, worst 125.0 ps
===============  ==============  ==============  ===========================

Hold still passes at 10 ps everywhere, so the ECO's hold work is the margin
that flat timing needs. The top's nine clock pins over 60 ps are A0's (top
route 3) and stay, since B0 leaves the tree as it is.

Fix
---

``make eco`` (``eco/b0.tcl``) on each level, the slice and compositor first,
since the top takes their B0 views. The stage is described under B0 ECO in
the specification. What the first tries found:

- With an 8 ps hold margin in the ECO and 8 ps in the top's A0 repair, B0
  changed 5.5% of the top's cells. The top's A0 repair now keeps 16 ps and
  its ECO aims at 3 ps.
- The first count took the top's 9,180 taps as standard cells (3.6%).
  Taps and fill are now left out of the count.
- The compositor passed the flow's reading of 95 ps, but sign-off read six
  pins at up to 118.7 ps, the far ends of the wires from its ``res3_*``
  inputs. Repair leaves input port nets alone, so the compositor now aims at
  80 ps and such ports get a buffer at their pin.
- Hold cells on long wires broke the limit again on three compositor nets,
  so transitions are repaired once more after hold.

Results
-------

The ECO's own figures at commit ``5606501``, rebuilt in the release run
from a clean checkout of ``f0d15c5`` with the same counts:

===============  ========  =====  =======  =====  =======  ==========  ==========
level            A0 cells  added  resized  moved  changed  setup, SS   hold, FF
===============  ========  =====  =======  =====  =======  ==========  ==========
``bkh_slice``    31,050    961    15       0      3.1%     +24.2 ps    +9.7 ps
``bkh_comp``     47,004    1,191  270      0      3.1%     +13.2 ps    +10.6 ps
``bkh_top``      16,497    223    28       1      1.5%     +32.8 ps    +10.6 ps
===============  ========  =====  =======  =====  =======  ==========  ==========

No cell was removed. The slice's additions are 959 hold buffers and two
transition buffers; the compositor's are 437 hold buffers, 720 transition
buffers and 34 buffers at input pins; the top's are 213 hold buffers and 10
transition buffers. Hold cells take 3.0%, 2.2% and 5.7% of each level's
cell area. Detailed routing left no violation on any level.
