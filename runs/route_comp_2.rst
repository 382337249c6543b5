Compositor route 2: denser partition grid, outline toward 54%
=============================================================

Cause
-----

The whole sign-off of route 1 failed ``ir`` at 0.58% (VDD) and 0.52% (VSS)
against 0.5%. The rails between M5 straps 5.4 um apart carried the strip's
higher power density, and the top fed the strip over seven M6 pins a net.
Route 1 also came out at 51.0% against the 54% that the outline was sized for.

Fix
---

- Partition straps per level: the compositor has M5 straps every 2.7 um and
  M6 straps every 3.24 um (11 M6 pins a net for the top); the slice keeps 5.4 um.
- Routing growth allowed over the scan cells 15% (was 25%): core 505.0 x 35.1
  um (was 36.72), die 507.17 x 37.26 um. The top keeps its 2:1 die and
  channels under 12 um (north 11.75, under the strip 8.96 um).
- The macros keep one M4 track under the north edge, since placing them moves
  their pins onto the M4 tracks (the first try put them 12 nm outside the core).

``make gds-comp views-comp`` from the floorplan, layout scripts of commit
``300f4da``, then ``signoff run signoff/bkh_comp.toml`` (whole).

Results
-------

=====================  ==========  ==========  ==========  ==========  ==========
figure                 route 1     tree        global      detail      sign-off
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS (ps)     +8.3        -72.8       +22.7       +19.5       +30.5
hold WNS, FF (ps)      +11.3       +9.7        +10.3       +9.7        +10.7
overflow               0                       1
router violations      0                                   0           0
utilization            51.0%       52.1%       53.3%       53.3%
hold cells (area)      2.0%        0.6%        1.7%        1.7%
SLVT cells             1.4%                    1.2%        1.2%
IR drop VDD / VSS      0.58/0.52%                                      0.30/0.25%
=====================  ==========  ==========  ==========  ==========  ==========

The tree column is before repair on global routes; repair there met setup
with 20 ps in hand. The overflow of one track on one gcell edge was cleared by
detailed routing. Sign-off::

    PASS  slack        36 of 36 items passed, 196 s
    PASS  clocks       10 of 10 items passed, 472 s
    PASS  routing      6 of 6 items passed, 609 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  ir           2 of 2 items passed, 700 s
            drop/VDD: 0.29843 % (at most 0.5), 2.09 mV at clkbuf_sram_1 (80.622, 35.91)
            drop/VSS: 0.246 % (at most 0.5), 1.72 mV at u_lane3.u_even.u_macro (437.68, 24.768)
    OPEN  mutants      1 of 2 items passed, 812 s
    ERROR record       0 of 1 items passed, 0 s
    figures: cell_area_um2=6502.7 wire_length_um=2.6272e+05 power_mw=59.845
             setup_slack_ns=0.030498 hold_slack_ns=0.010743
    SIGNOFF FAIL bkh_comp (not signed off): 26 passed; failed: record; open: mutants

Every other check passed, lvs, gatesim and electrical among them.

Open
----

- ``record`` needs the compositor's row in ``runs/signoff.csv``; ``mutants``
  (25 of 30 caught, 83%) stands in ``signoff/pending``.
- 53.3% is under the 54% target by 0.7 points; the next step of the outline
  (34.56 um) would reach 54.2%.
- The accumulator macro has a typical view only, so its paths are estimates.
