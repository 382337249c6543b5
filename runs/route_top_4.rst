Top route 4: wider M9 straps for the VSS drop
=============================================

Cause
-----

In the release run of ``f0d15c5`` the top's static drop on VSS was 2.55%
(17.8 mV) against 2.5%, and 2.56% on the B0 layout. VDD read 2.36%. The
worst point is the compositor's VSS pin at (264.8, 233.6) um, in the middle
of the strip. The VSS bump columns stand at 240 and 290 um, so that pin is
as far from a VSS bump as any, while a VDD bump column stands at 265 um.
Each bump feeds one point of one M9 strap, and M9 is thin, so the strap
width counts. Earlier tries had shown that wider M8 straps lose V7 cuts.

Fix
---

M9 straps of 3 um (were 2 um), still every 10 um a net, each bump on a
strap of its net. The layout was rebuilt from the floorplan at ``5f364ea``,
with the B0 ECO on it.

================  ============  ============  ============
M9 strap width    VSS drop      VDD drop      note
================  ============  ============  ============
2.0 um            2.55%         2.36%         release run 1
3.0 um            2.497%        2.30%         ``--only ir``
3.9 um            4.05%         2.31%         ``--only ir``, not traced
================  ============  ============  ============

The flow's final timing did not move (setup +32.7 ps at SS, hold +11.4 ps
at FF), and the B0 ECO changed 222 added and 28 resized cells, one moved
(1.5%).

Results
-------

On the working build of ``5f364ea``, whose partitions' whole sign-off runs
gave SIGNOFF PASS (slice, compositor, slice B0, compositor B0):

- ``bkh_top``: a first whole run started before the partitions' runs had
  finished, so ``levels`` found no run for the slice's GDS and the power
  figure left the partitions out. The IR drop on VSS was 2.497%, and
  ``ir`` failed only because ``signoff/pending`` still held the row for it
  when the run started. The second whole run, with the row gone and the
  partitions' passing runs in place::

      PASS  ir           2 of 2 items passed, 765 s
      SIGNOFF PASS bkh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Setup +39.6 ps at SS, hold +8.6 ps at FF, power 236.05 mW, and ``record``
  within 2% of the release run's figures.
- ``bkh_top_b0``: 2.5044% on VSS (17.5 mV) against 2.5%, which stays open.
  B0's hold and transition cells add about 0.01%.

  ::

      OPEN  ir           1 of 2 items passed, 623 s
              fail drop/VSS: 2.5044 % (at most 2.5), 17.5 mV at u_comp (264.816, 233.588)
      SIGNOFF OPEN bkh_top_b0 (not signed off): 30 passed; open: ir

  Every other check passed, ``levels`` included, now that the compositor's
  B0 run passes.

Open
----

The top's drop on VSS is within 0.003% of its limit in A0 and over it by
0.004% in B0. A VSS pin of the compositor nearer a VSS bump column, or more
lateral metal over the strip, is the next step; the 3.9 um straps were not
traced.
