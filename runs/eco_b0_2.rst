B0 ECO 2: on the final A0 layouts
=================================

What ran
--------

``make eco`` inside ``make signoff`` of release 1.0, on a clean checkout of
commit ``a434860`` (record ``release_1_0``): the slice's and the
compositor's ECO on their routed A0 layouts, then the top's on its own with
the B0 views and layouts of both partitions. The ECO is described under B0
ECO in the specification; its scripts did not change since the first B0
record, whose tries and their causes stand. The A0 and B0 layouts of this
run are byte for byte those of release run 2 (``08bcec9``): every level's
final DEF compares equal, and so do the ECO's cell counts.

The tables below are written by ``python3 scripts/eco_summary.py build``
from the build of that run: the ECO's counts, the flow's own timing before
and after the ECO (its extraction, B0 targets, hold at 10 ps of
uncertainty), and the slowest data pin at SS in sign-off's whole run of each
A0 and B0 configuration.

Cells and flow timing
---------------------

=============  ========  =====  =======  =====  =======  =======  =============  ============  ==========
level          A0 cells  added  resized  moved  removed  changed  setup SS, ps   hold FF, ps   hold cells
=============  ========  =====  =======  =====  =======  =======  =============  ============  ==========
``bkh_slice``  31,050    961    15       0      0        3.1%     +24.2 / +24.2  +4.1 / +9.7   3.0%
``bkh_comp``   47,004    1,191  270      0      0        3.1%     +19.5 / +13.2  +4.7 / +10.6  2.2%
``bkh_top``    16,771    505    138      0      0        3.8%     +40.4 / +19.6  +7.8 / +12.7  8.1%
=============  ========  =====  =======  =====  =======  =======  =============  ============  ==========

"A0 cells" counts the standard cells of the routed A0 level without taps
and fill; "changed" is added, resized and moved cells over that count (at
most 5%). Setup and hold are before / after the ECO; the hold cells are
their share of the cell area after it. Release run 2 read the compositor's
share as 1.3% (0.84% in A0): two of its hold rounds ended within one
second, and the list of one overwrote the other's. In this run every level
kept all its lists (three in A0, four in B0), and since commit ``3a510f7``,
after the release, the flow numbers them in turn.

Slowest data pins
-----------------

=============  ==========  ==============  ==========  ==========================================
level          A0 slowest  pin             B0 slowest  pin
=============  ==========  ==============  ==========  ==========================================
``bkh_slice``  102.0 ps    ``_30666_/SN``  93.8 ps     ``_30372_/CON``
``bkh_comp``   147.1 ps    ``_56261_/A``   87.3 ps     ``load_slew8531/A``
``bkh_top``    123.7 ps    ``_10676_/A``   87.6 ps     ``u_apb.g_bin[4].u_radius_gate.u_icg/ENA``
=============  ==========  ==============  ==========  ==========================================

A0's limit is 150 ps and B0's 100 ps, on sign-off's extraction at SS.

Acceptance across the flat hierarchy
------------------------------------

The project's flat timing in the B0 stepping (``make own-checks
CHECKS_SOURCE=signoff CHECKS_STEPPING=b0``), on sign-off's netlists and
parasitics of the three B0 configurations, with the B0 targets:

===========  ====================  ====================  ===================
run          setup WNS             hold WNS              pins over 100 ps
===========  ====================  ====================  ===================
func, SS     +14.0 ps              +21.2 ps              0
func, FF     n/r                   +9.2 ps               0
shift, SS    +86.2 ps              +21.2 ps              0
shift, FF    n/r                   +2.1 ps               0
===========  ====================  ====================  ===================

Setup WNS is zero or better at SS, hold is met at SS and FF with 10 ps of
uncertainty, and no data pin is over 100 ps, so each of the three
conditions of acceptance holds. The worst hold is a shift path at FF.

Not checked
-----------

- The slowest nets are given by their slowest pin, as sign-off's
  electrical check names it; their lengths were not read.
- The top's B0 hold at sign-off is +1.5 ps, the thinnest figure of the
  design (record ``release_1_0``).
