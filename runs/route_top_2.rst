Top route 2: power feed of the compositor and the V7 enclosure
==============================================================

Cause
-----

Route 1's whole sign-off read 13.7% (VDD) and 15.8% (VSS) of IR drop at the
compositor's supply pins against 2.5%, fed over whole M9 straps rather than
the bumps. Its 59 mW reached the strip's seven M6 pins a net through M7 straps
one track wide every 5.8 um. The drc check found seven V7.M7.EN.1 markers at
y = 263.06 um: the M7 straps ended on the edge of the last M8 strap, where
pdngen's V7 array (no M7 enclosure along the strap) left 4 nm at the strap's end.

Fix
---

- Over the compositor a grid of its own puts a strap on the second free M7
  track of every period, VDD and VSS in turn (every 0.38 um a net), beside the
  core's straps on the first free track; the reserved tracks stay free.
- The compositor now has 11 M6 pins a net (route 2 of the compositor).
- M8 straps every 5.4 um (were 10.8), M9 straps 2 um wide every 10 um (were
  1.6 um every 50 um), each bump still on a strap of its net.
- Sign-off is fed at the 105 bumps (55 VDD, 50 VSS, M9): ``[power]`` of the
  top's configuration, written by ``python3 flow/power_sources.py`` from the
  floorplan's bump list.
- The core's M7 straps run to the die edge, and the V7 arrays take 19 cuts
  where 21 fitted, so each cut stays 82 nm inside its M8 strap and 82 nm from
  any M7 strap end there.

Judged at the floorplan with the static solver on the partitions' powers and
the bump points (ours, not sign-off's): the compositor's pin read 2.2% (VDD)
and 2.4% (VSS) with these straps; M8 at 2 um wide dropped V7 cuts and read
worse, and M8 at 1.08 um pitch too.

``make gds-top`` from the floorplan on the new partition views (layout
scripts of commit ``18c299c``), then ``signoff run signoff/bkh_top.toml``.

Results
-------

=====================  ==========  ==========  ==========  ==========  ==========
figure                 route 1     tree        global      detail      sign-off
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS (ps)     +13.5       +3.0        +15.9       +4.4        -8.6
hold WNS, FF (ps)      +11.0       +8.9        +14.7       +12.3       met
overflow               397                     430
router violations      0                                   0           see drc
utilization            85.2%       84.4%       84.6%       84.6%
hold cells (area)      6.6%        0.5%        4.8%        4.8%
IR drop VDD / VSS      13.7/15.8%                                      2.34/2.48%
=====================  ==========  ==========  ==========  ==========  ==========

The die stays 529.6 x 264.8 um (2.000); the shorter compositor leaves 8.96 um
under the strip and 11.75 um north. Utilization counts the partitions as
macros. The overflow is against the adjusted capacity and detailed routing
left no violation.

Sign-off
--------

``signoff run signoff/bkh_top.toml`` (whole), commit ``a37d5eb``::

    FAIL  slack        47 of 48 items passed, 277 s
            fail setup/func/SS: -0.008617 ns (at least 0), s_pix_tdata[35] to
                 u_pixel_skid.out_data[35]$_SDFFE_PP0P_/D; 8 of 7529 endpoints miss, by 0.04314 ns in all
    PASS  clocks       16 of 16 items passed, 423 s
    PASS  routing      6 of 6 items passed, 463 s
    FAIL  ir           2 of 3 items passed, 637 s
            fail pending/*: nothing fails under the pending row bkh_top:ir: remove the row
            note: static, with ideal supplies: VDD at the 55 points of power.sources;
                  VSS at the 50 points of power.sources
    PASS  lvs          7 of 7 items passed, 640 s

Both drops pass: 16.4 mV (2.34%) on VDD and 17.4 mV (2.48%) on VSS, each at
the compositor's pin, against 17.5 mV; ``ir`` fails only because its row in
``signoff/pending`` is now stale. Structure, electrical, grid, power, macros,
gatesim and every timing check but setup passed as well.

Open
----

- ``slack``: setup at SS fails by 8.6 ps from ``s_pix_tdata[35]`` into
  ``u_pixel_skid.out_data[35]`` (8 endpoints, 43 ps in all). Hold repair put
  eleven buffers (300 ps) on the pixel input, and the flow's last timing read
  +4.4 ps. Next: a setup margin for the pixel inputs in hold repair, or the
  skid buffer's input flops nearer the west edge, from the clock-tree stage.
- ``ir`` passes with 0.02% to spare on VSS, fed at one point a bump; the
  ``bkh_top:ir`` row of ``signoff/pending`` has to go.
- ``drc`` (the V7.M7.EN.1 fix), ``mutants``, ``levels`` and ``record`` had not
  finished when this record was written; the run's report is in
  ``build/signoff/bkh_top``.
- The slice's whole sign-off was not rerun on its rebuild.
