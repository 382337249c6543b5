Release 1.1
===========

Commit ``0de47a4``. Against release 1.0 (``a434860``) it changes the top's
clock tree only: the tree builder's own levels take no non-default rule,
so that global routing of the top ends with no overflow (record
``overflow_top_1``). It adds the own check ``route-overflow`` and ``make
congestion-map``. The partitions' layouts and their B0 ECO came out byte for
byte as in release 1.0; the top's and its B0 ECO's did not.

Commands
--------

All in a clean clone of ``0de47a4`` whose ``build/`` was an empty folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/CONFIG.toml --release -j N --out build/release/CONFIG
    make handoff check-handoff

``signoff run --release`` ran once for each of the six configurations on
the same build. A partition's release run started once ``make signoff``
had built its layout, beside ``make signoff``'s own sign-off runs, at most
four sign-off runs at a time; the top's two started once ``make signoff`` had
ended.

=======================================  ===========  =========  ==========  ======
step                                     start (UTC)  end (UTC)  time        result
=======================================  ===========  =========  ==========  ======
``make signoff SIGNOFF_FLAGS=--record``  08:48:20     10:44:30   1 h 56 min  exit 0
``--release``, ``bkh_slice`` (-j 2)      09:09:10     10:06:07   57 min      PASS
``--release``, ``bkh_comp`` (-j 2)       09:09:10     09:58:20   49 min      PASS
``--release``, ``bkh_slice_b0`` (-j 3)   10:06:16     10:40:05   34 min      PASS
``--release``, ``bkh_comp_b0`` (-j 3)    09:58:46     10:31:58   33 min      PASS
``--release``, ``bkh_top`` (-j 5)        10:45:19     11:30:14   45 min      PASS
``--release``, ``bkh_top_b0`` (-j 5)     10:45:19     11:30:12   45 min      PASS
``make handoff check-handoff``           14:18:57     14:21:30   3 min       exit 2
=======================================  ===========  =========  ==========  ======

A first clean run of ``0de47a4``'s layout (commit ``7702d4e``, started at
07:30) stopped at 08:20 when the disk filled with the build folders of
earlier runs: both top sign-off runs ended with ``OSError(28, 'No space
left on device')`` after the four partition runs had passed. The folders
of earlier trials and releases were removed and the run above started
again from an empty build folder of a new clone. No figure below comes
from the first run.

``--record`` wrote ``runs/signoff.csv``: the partitions' rows came out as
in release 1.0, and the top's and the B0 top's changed (cell area, wire
length, power, slack).

Sign-off
--------

================  ================  =============  =========  ========  ==================  ==========
configuration     ``make signoff``  ``--release``  setup, SS  hold      IR drop, VDD / VSS  mutants
================  ================  =============  =========  ========  ==================  ==========
``bkh_slice``     PASS              PASS           +47.6 ps   +8.8 ps   0.36% / 0.36%       96.7%, 95%
``bkh_comp``      PASS              PASS           +30.5 ps   +10.7 ps  0.30% / 0.25%       86.7%, 95%
``bkh_top``       PASS              PASS           +38.0 ps   +7.7 ps   1.81% / 2.15%       93.3%, 85%
``bkh_slice_b0``  PASS              PASS           +47.6 ps   +9.2 ps   0.36% / 0.36%       96.7%, 95%
``bkh_comp_b0``   PASS              PASS           +20.4 ps   +10.5 ps  0.30% / 0.25%       86.7%, 95%
``bkh_top_b0``    PASS              PASS           +19.4 ps   +2.8 ps   1.82% / 2.15%       93.3%, 85%
================  ================  =============  =========  ========  ==================  ==========

Setup, hold, drop and mutants are from ``make signoff``'s runs; hold is the
worst over modes and corners, at 10 ps of uncertainty in B0. Mutants are
the design benches' share of the 30 drawn mutants and of the 20 in control
logic; under ``--release`` an extra bench does not count. Against release
1.0 the top's setup fell from +46.5 to +38.0 ps and its B0 setup from +24.9
to +19.4 ps; its hold rose from +6.8 to +7.7 ps and its B0 hold from +1.5
to +2.8 ps; its drop and its workload power (237.05 mW, B0 237.35 mW) are
within 0.02 mW and 0.01 points of release 1.0's. From the release runs'
reports (``build/release/CONFIG.log``), each level's verdict and its slack,
drop, DRC and mutant lines::

    SIGNOFF PASS bkh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1817 s
    PASS  drc          3 of 3 items passed, 3175 s
    PASS  mutants      2 of 2 items passed, 3410 s
    SIGNOFF PASS bkh_comp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 1818 s
    PASS  ir           2 of 2 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 2716 s
    PASS  mutants      2 of 2 items passed, 2942 s
    SIGNOFF PASS bkh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        48 of 48 items passed, 288 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  drc          3 of 3 items passed, 2689 s
    SIGNOFF PASS bkh_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 527 s
    PASS  ir           2 of 2 items passed, 1405 s
    PASS  drc          3 of 3 items passed, 1921 s
    PASS  mutants      2 of 2 items passed, 2022 s
    SIGNOFF PASS bkh_comp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 1826 s
    PASS  mutants      2 of 2 items passed, 1984 s
    SIGNOFF PASS bkh_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  slack        48 of 48 items passed, 327 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  drc          3 of 3 items passed, 2687 s

Own checks
----------

=================  ===================================  ===================================
check              A0                                   B0
=================  ===================================  ===================================
scan shift         20, 16 and 106 chains pass           20, 16 and 106 chains pass
flat timing        4 of 4 runs pass; setup +22.4 ps     4 of 4 runs pass; setup +3.9 ps
                   (func, SS), hold +8.5 ps (func and   (func, SS), hold +3.5 ps (shift,
                   shift, FF), no pin over its          FF), no pin over its transition
                   transition limit                     limit
targets            47 of 47 pass                        50 of 50 pass
route overflow     last route of each level: 0          ECO's route of each level: 0
four-state run     passes                               not run (same RTL)
=================  ===================================  ===================================

Flat timing's worst setup path is an output's ready input
(``m_out0_tready``) into its output buffer in both steppings; in B0 it
reads +3.9 ps against release 1.0's +14.0 ps, after the top's repair and
the ECO put more hold cells on those inputs (record ``overflow_top_1``).
Its worst hold in B0 is a scan input of the top into the pixel input
buffer in shift mode at FF (+3.5 ps, was +2.1 ps).

The hold cells' share of the cell area is 1.7%, 1.7% and 7.3% in A0
(2.2% for the block) and 3.0%, 2.2% and 7.8% in B0 (3.3%). The B0 ECO
changed 3.1%, 3.1% and 3.0% of the cells of the slice, the compositor and
the top (3.8% for the top in release 1.0).

Hand-off
--------

``make handoff check-handoff`` on the same build built the views of A0 and
B0 and then **failed** the A0 Liberty check on one arc: the top's SS view
asks 142.9 ps of setup before the clock on ``m_out0_tready``, where the
constraints' budget allows at most 143.0 ps (``FAIL SS: m_out0_tready
input max -142.9 ps against a limit of -143.0 ps``). It is the same input
whose hold cells set flat timing's worst setup in both steppings. Make
stopped there, so the B0 hand-off checks did not run. Release 1.1 is
therefore signed off by sign-off and the own checks, but its hand-off is
not: this stays open, and release 1.0's hand-off (``a434860``) is the last
one that passed.

Not run
-------

- The congestion map and the layout pictures were drawn from the working
  build of ``7702d4e``, whose final DEF files are byte for byte this
  run's (checked for all six configurations).
- The partitions' layouts and sign-off figures are release 1.0's again;
  their release runs were run again here all the same.
