Top overflow 1: the clock trees' spacing rule at the south channel
==================================================================

What was open
-------------

In release 1.0 (``a434860``) the top's global route ended every one of its
four routes over the adjusted capacity (4, 4, 3 and 4 tracks) and so started
detailed routing with 4 tracks over on 4 gcell edges, all at the south
channel's west end. The record of the south channel traced the cells there
(the APB register file, the three commit sets, 1,300 hold cells) but not
which wires filled the edges.

Congestion map
--------------

``make congestion-map`` writes the global route's guides from the
global-route database and draws, with ``scripts/congestion_map.py``, the
demand on each gcell edge over the tracks left free there: horizontal
layers (M2, M4, M6) in the upper half of each picture, vertical layers (M3,
M5, M7) in the lower half; blue is empty, yellow 80%, red 100%, white above
100%, and grey a partition, where the top has no horizontal track. The
demand is the number of nets whose guide crosses the edge, a net with a
non-default rule counting twice; the free tracks are the DEF's tracks that no
power shape or partition obstruction covers, less the flow's layer
adjustment. This is the script's own estimate, not the global router's
count: at the four edges that the router called over capacity in release
1.0 it finds 19 to 22 nets' worth of demand where the router counted 22 to
24, and 29 to 31.6 free tracks where the router counted 17 to 23 (the table
below), so its percentages read low.

.. image:: images/bkh_top_congestion.png

The whole top after the fix (``7702d4e``). Horizontal demand lies along the
south channel from the west edge to about x = 300 um, under the front end
and the commit sets; vertical demand in the west channel's lower half, the
gap between slices 0 and 1 and the east channel beside the compositor's
output pins.

.. image:: images/bkh_top_congestion_west_release_1_0.png

.. image:: images/bkh_top_congestion_west.png

The south channel's west end (x = 0 to 140 um, y = 0 to 40 um), release
1.0 above and ``7702d4e`` below, 3 pixels a gcell.

Where the overflow was
----------------------

The router's congestion report of release 1.0's last route names each edge's
nets. Of the 69 nets across the four edges, 16 were clock nets, and 11 of
those carried one of the two non-default rules that the tree builder gives
half of its levels by default (double spacing). The top had 167 such nets
(52 and 115 of the two rules) besides the trunk's 65, all on the commit
sets' and APB gates' trees and the register groups, whose nets are a few
microns to some tens of microns long:

======================  ==============  ====  =====  =========  ===============
edge (x, y in um)       router cap/use  nets  clock  with rule  estimate
======================  ==============  ====  =====  =========  ===============
65.55, 5.13, horiz.     22 / 23         21    2      1          22 / 29.1
71.25, 9.12, horiz.     23 / 24         14    8      5          19 / 30.0
87.21, 9.69, horiz.     21 / 22         16    4      3          19 / 29.1
10.83, 11.40, vert.     17 / 18         18    2      2          20 / 25.5
======================  ==============  ====  =====  =========  ===============

(estimate: the map's demand over free tracks at the same gcell, from
``make congestion-map`` on release 1.0's build.) At the second edge 14 nets
used 24 tracks: 8 of them clock nets, 5 with the rule.

Fix
---

The builder's own levels at the top take no non-default rule
(``leaf_tree_ndr``, ``29ec618``); the trunk keeps its double-width,
double-spacing rule on its 65 nets. The partitions keep the builder's
default, since their global routes end with no overflow. Each global route of
the flow and the ECO now ends with a line of its own in the log, and the own
check ``route-overflow`` (``make route-overflow``, in both steppings) passes
only if the last route before detailed routing ends with no gcell edge over
capacity; it fails on each of its three bad logs (``make
route-overflow-bad``, also in CI).

Results
-------

Release 1.0's build against the build of ``7702d4e`` on the same partitions
(whose routed DEFs came out byte for byte the same). Flow figures are the
flow's own timing (global-route estimates, then its extraction after
detailed routing), 8 threads; flat timing is ``make flat-timing
CHECKS_SOURCE=routed`` on the flow's extraction.

==========================================  ==============  ==============
figure                                      release 1.0     7702d4e
==========================================  ==============  ==============
overflow, routes 1 to 4 (tracks)            4, 4, 3, 4      0, 2, 0, 0
overflow into detailed routing              4               0
``route-overflow``, A0 and B0               n/a             pass, pass
clock nets with the builder's rule          167             0
global route setup / FF hold (ps)           +35.6 / +16.2   +31.7 / +16.1
detailed route setup / FF hold (ps)         +40.4 / +12.8   +38.3 / +11.8
hold cells, share of cell area              7.37%           7.34%
B0 ECO: cells changed                       3.83%           2.96%
B0 ECO: setup / FF hold after (ps)          +19.6 / +12.7   +21.2 / +11.8
B0 ECO's own last route overflow            1               0
flat A0 setup / hold (ps)                   +19.5 / +9.1    +19.5 / +9.1
flat B0 setup / hold (ps)                   +9.3 / +8.4     +1.2 / +9.7
flat clock or data pins over their limit    0               0
==========================================  ==============  ==============

Flat B0 setup fell by 8.1 ps on the same kind of path as before: a tready
input (``m_out3_tready``, before ``m_out2_tready``) into an east output
buffer, budgeted from a slice register, through the hold cells that the top's
repair and the ECO put on it (four here, two before). Sign-off's figures are
in the record of release 1.1.

Not checked
-----------

- The map's capacity is about 7 tracks above the router's at the edges the
  router flagged (pin blockages and the router's own accounting are not
  modelled), so it shows where demand lies, not whether an edge overflows;
  the overflow figures are the router's.
- Coupling on the clock nets that lost double spacing was not analysed
  apart from flat timing's clock transitions (none over the limit) and
  sign-off's clock checks.
- One run each; the partitions' trees keep the default rule and were not
  tried without it.
