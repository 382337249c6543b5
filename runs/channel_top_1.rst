South channel of the top, west end: hold cells and global-route overflow
========================================================================

What was open
-------------

Global routing of the top ends with 4 tracks over the adjusted capacity on 4
gcell edges, all at the south channel's west end, and the top's hold cells
were 7.4% of its cell area, against 5.1% with the stock tree, with no
trace of which paths took them (release run 2, ``08bcec9``).

Runs
----

Every run below starts from the top's floorplan of release run 2's build
and takes the partitions' views of that build; the partitions are not
rebuilt. Each is the flow's global placement to detailed routing of the
top, 4 threads, about two minutes. Timing is the flow's own (global-route
estimates, then the flow's extraction after detailed routing). With
``scan_group_by_clock_net(bkh_top)`` at 0, as committed, the top's routed
DEF comes out byte for byte the same as release run 2's, so the first
column stands for the release layout.

``make channel-report`` prints the cell and scan-step tables below from a
database (``CHANNEL_DB``, the global-route database by default) and the
routed wires across the edges named from the routed DEF.

Where the cells are
-------------------

On the global-route database, the south channel (the 11.9 um under the
slices) is filled to 45 to 66% of its row area from x = 0 to 130 um, under
slice 0, and to 1 to 3% east of x = 320 um. The west end holds the APB
register file (518 flops, mean place x 47, y 31 um), the staging, pending
and active settings (476 flops each, mean x 53 to 58, y 24 to 25 um), and
1,300 of the top's 2,458 hold cells:

==========  ========  ====  =====  ====  =====  ======
x (um)      register  gate  clock  hold  other  filled
==========  ========  ====  =====  ====  =====  ======
0-10        93        5     15     129   181    56%
30-40       110       0     9      204   201    66%
60-70       104       1     20     129   234    62%
80-90       110       2     17     128   250    65%
120-130     83        1     6      71    249    52%
200-210     74        0     12     0     190    42%
400-410     0         0     0      0     22     1%
==========  ========  ====  =====  ====  =====  ======

(rows chosen from the full table of ``make channel-report``).

What the hold cells are for
---------------------------

The hold cells end mostly at the commit sets' flops, and most of them at
scan inputs. A scan step is a flop's SI pin and the flop that drives it;
a clock group is the first clock gate, tap or trunk station above a flop's
clock pin. Chains are stitched by location, so neighbouring flops of the
staging, pending and active sets, each behind its own clock gate, follow
each other in a chain:

=================  ======  ===============  ==========
scan step          steps   with hold cells  hold cells
=================  ======  ===============  ==========
same clock group   2,263   10               10
two clock groups   1,272   830              1,960
from a port        10      3                13
=================  ======  ===============  ==========

On a step between two groups the clocks part at the trunk station, 120 to
170 ps before the flops. On the step from ``u_commit.u_active.width[2]``
to ``u_commit.u_pending.reciprocal[39]`` at FF, the launching clock
arrives at 283.6 ps (early) and the capturing one at 334.0 ps (late), of
which 21.2 ps is common to both; with 5 ps of uncertainty and the top's
16 ps hold margin, the flop's 26 ps from clock to output falls short. So
80% of the top's hold cells are on scan steps that cross clock groups.

Followed forward to the first cell they drive, the hold cells end at
(``make channel-report``, blocks with 20 or more):

============================  ==========
hold cells end at             hold cells
============================  ==========
``u_commit.u_staging``, SI    663
glue logic, A                 532
``u_commit.u_active``, D      354
``u_commit.u_pending``, SI    308
``u_commit.u_active``, SI     302
glue logic, A2                50
``u_front.g_link[3]``, SI     44
``u_front.u_record``, SI      32
``u_commit.u_pending``, D     30
``u_pixel_skid``, SI          24
============================  ==========

Glue logic is the cells that synthesis named by number; where their paths
end was not traced.

Where the overflow is
---------------------

The 4 gcell edges over the adjusted capacity after the last repair round
lie at x = 65.6, 71.3 and 87.2 um, y = 5.1 to 10.3 um (horizontal) and
x = 10.8, y = 11.4 um (vertical, the corner of the west and south
channels). Their nets are the commit sets' and APB registers' own wires,
repair buffers on the APB write data and register selects (2-pin nets
30 to 60 um long across the cluster), and the roots of the commit gates'
trees. The global router counted 22 to 24 wires across the three
horizontal edges against capacities of 21 to 23. Detailed routing of the
same layout crossed them with 21, 17 and 16 wires on M2, M4 and M6,
against 35.4 tracks along each edge, and left no violation:

=====================  ====  ====  ====  ========
edge (x, y in um)      M2    M4    M6    all
=====================  ====  ====  ====  ========
65.55, 5.13-5.70       5     10    6     21
71.25, 9.12-9.69       5     8     4     17
87.21, 9.69-10.26      5     7     4     16
tracks along the edge  14.6  11.9  8.9   35.4
=====================  ====  ====  ====  ========

So the global router's demand there is above what detailed routing used,
but the record does not show that the adjustment itself overstates the
capacity: M2's tracks also lose the rails, which the count of tracks does
not take off.

Trials
------

==  ================================================  ==========  ========  ==========  ========  ==========
#   change (from release run 2's inputs)              hold cells  overflow  GR setup    DR setup  DR hold FF
==  ================================================  ==========  ========  ==========  ========  ==========
0   none (release layout)                             7.37%       4         +35.6       +40.4     +12.8
1   flops grouped by clock net before chains split    4.34%       601       -82.5       n/r       n/r
2   each chain's band kept, groups in turn within it  1.55%       3         +31.2       +22.5     +2.9
3   2, and the top's placement density 0.45           4.60%       337       +27.6       n/r       n/r
4   2, and routability-driven incremental placement   1.55%       3         +31.2       n/r       n/r
5   2, and M2 keeping 90% of its tracks               4.11%       1         +23.4       n/r       n/r
==  ================================================  ==========  ========  ==========  ========  ==========

Times in ps; GR is after the last repair round at global route, DR after
detailed routing; overflow in tracks over the adjusted capacity.

1. Taking the groups in turn across the whole level gives each chain a
   run of one group instead of a band of the core, so chains leave their
   scan pins' bands. Placement then pulled flops along the new chains: the
   core reset reached the pending gate's enable through twelve buffers, and
   overflow rose to 601 tracks. Dropped.
2. Kept as the flow's option ``scan_group_by_clock_net``. Steps between
   groups fell from 1,272 to 110, and their hold cells from 1,960 to 77.
   The hold cells left are mostly on the commit sets' own data paths
   (651 end at the active set's D pins and 315 at the pending set's), whose
   clocks part the same way (``make channel-report`` on the trial's
   databases). But after
   detailed routing the tready ports' hold into the east output buffers
   fell to +2.9 ps at FF: those ports are budgeted from the register nearest
   the mean clock arrival, which moved from a register on the plain trunk
   (312.5 ps at FF) to one behind the active set's gate (294.8 ps), while
   the east buffers' clock stayed at 349.6 ps. Release run 2's sign-off read
   the top's hold 6 ps below the flow's, so this layout would likely miss
   hold at sign-off, and it was not taken into the release. Every level
   keeps the order by location (setting 0).
3. Spreading the top's cells lengthened the wires more than it eased the
   cluster. Dropped.
4. Made no difference to the result. Dropped.
5. A setting changed without a cause that the record shows; not taken.

A region adjustment of the global router over the channel's west end
raised the overflow to 2,559 tracks; it was not understood and not
pursued.

What is open
------------

- Global routing of the top still starts detailed routing with 4 tracks
  over the adjusted capacity. The cause found is the APB register file and
  the three commit sets packed into the south channel's west end, with
  their hold cells and repair buffers.
- Trial 2 removes most of the top's hold cells. Taking it needs the port
  budgets' reference and the east output buffers' clock to keep the tready
  hold, which was not tried.

Not checked
-----------

- No trial was signed off; their timing is the flow's. The trials' hold
  cell shares and timing are of one run each.
- The vertical edge at x = 10.8 um was not measured from the routed DEF.
- The partitions' chains were not counted by clock group.
