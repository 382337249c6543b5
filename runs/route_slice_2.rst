Slice route 2: rebuilt with the committed layout scripts
========================================================

Cause
-----

Slice route 1 was routed before commits ``a810152`` and ``3ff89d9`` (port nets
kept through repair, placement regions dissolved before the tree), and its
stage files were only marked up to date afterwards. So the slice's figures did
not come from the committed files.

Run
---

``make gds-slice views-slice`` from the floorplan, beside the compositor's
route 2, on the layout scripts of commit ``300f4da`` (the slice's straps stay
5.4 um apart). The netlist is unchanged.

=====================  ==========  ==========  ==========  ==========  ==========
figure                 route 1     tree        global      detail      final
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS (ps)     +32.0 (so)  +8.9        +12.4       +23.2       +23.2
hold WNS, FF (ps)      +8.9 (so)   +8.3        +9.4        +9.2        +9.2
overflow               0                       2
router violations      0                                   0
utilization            47.3%       46.9%       47.3%       47.3%       47.3%
hold cells (area)      1.7%        0.3%        1.7%        1.7%
SLVT cells             0.8%        0.8%        0.8%        0.8%
=====================  ==========  ==========  ==========  ==========  ==========

Route 1's column is its sign-off (so). The rebuild gives the figures of route 1
stage by stage within a picosecond: the two commits change nothing for a level
without a region whose port nets repair had left alone. The overflow of two
tracks on two gcell edges after repair was cleared by detailed routing. The
GDS and the views (LEF and one Liberty per corner) were written again, and the
top of route 2 uses them.

Not checked
-----------

- The whole sign-off was not run on the rebuild: one whole run at a time, and
  the compositor's and the top's came first. The figures above are the flow's
  own; route 1's sign-off (all checks but ``record`` passed) stands for the
  same scripts' output until it runs.
- The SRAM view is typical only.
