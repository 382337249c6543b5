Release 1.3
===========

Commit ``80ce63c``, tag ``v1.3``. Against release 1.2 (``d33080a``) it adds the stepping
B1, in which an opaque layer hides what lies behind it exactly (records
``eco_b1_1`` and ``rtl_freeze``), clears the top's global-route overflow
with a soft placement blockage in the south channel under slice 0 (record
``overflow_top_2``), names the hold cell lists by the stage that writes
them, and drops the summaries at the head of eleven scripts. The
partitions' A0 and B0 layouts are byte for byte those of release 1.2; the
top's A0 and B0 layouts changed with the blockage.

Commands
--------

All in a clean clone of the release commit whose ``build/`` was an empty
folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/CONFIG.toml --release -j 4 --out build/release/CONFIG
    make handoff check-handoff

``make signoff`` started on a clone of ``09b5a37``. Two things were done by
hand during the run, and the clone was brought to ``80ce63c`` between
them. That commit changes only the top's B1 configuration and its
generator besides records and notes, so no stage of the build reran.

- The top's A0 sign-off run was killed by the kernel for memory (exit 137)
  53 s in, while five sign-off runs were up at once (three of
  ``make signoff``'s and two ``--release`` runs that the release queue had
  started beside them). The queue and its two runs were stopped, and the
  top's run was started again by hand with ``make signoff``'s own command
  (``signoff run signoff/bkh_top.toml -j 6 --record --out
  build/signoff/bkh_top``).
- The B1 top's run failed ``frozen`` at once: "frozen.start is the final
  layout itself", since the top's B1 layout is its B0 layout byte for byte
  and its ``[frozen]`` started from that layout. The configuration now
  holds the top's B1 layout to its A0 layout, as B0's does (``80ce63c``),
  and the run was started again by hand with the same command.

=================================================  ===========  =========  ==========  ====================
step                                               start (UTC)  end (UTC)  time        result
=================================================  ===========  =========  ==========  ====================
``make signoff SIGNOFF_FLAGS=--record``            01:31:49     04:25:45   2 h 54 min  exit 2, see below
``bkh_top`` sign-off, again by hand                02:38:42     03:17:30   39 min      SIGNOFF PASS
``bkh_top_b1`` sign-off, again by hand             03:14:57     03:59:16   44 min      SIGNOFF PASS
``--release``, ``bkh_comp_b1``                     03:17:30     04:01:06   44 min      SIGNOFF PASS
``--release``, ``bkh_slice_b0``                    03:36:33     04:18:36   42 min      SIGNOFF PASS
``--release``, ``bkh_comp_b0``                     03:38:23     04:19:52   41 min      SIGNOFF PASS
``--release``, ``bkh_top_b0``                      03:59:17     04:16      17 min      killed for memory
``--release``, ``bkh_top_b1``                      04:05:37     05:02:42   57 min      SIGNOFF PASS
``--release``, ``bkh_top``                         04:25:06     05:21:12   56 min      SIGNOFF PASS
``--release``, ``bkh_slice``, again                05:29:40     05:58:57   29 min      SIGNOFF PASS
``--release``, ``bkh_comp``, again                 05:29:45     05:59:08   29 min      SIGNOFF PASS
``--release``, ``bkh_top_b0``, again               05:29:50     06:21:16   51 min      SIGNOFF PASS
``make handoff check-handoff``                     04:36:36     04:42:10   6 min       exit 0
=================================================  ===========  =========  ==========  ====================

Sign-off
--------

Every configuration gave SIGNOFF PASS in the whole run that
``make signoff`` makes (the two tops by the same command started by hand):

================  =========  ========  ==================  ==========  =========
configuration     setup, SS  hold      IR drop, VDD / VSS  mutants     power, TT
================  =========  ========  ==================  ==========  =========
``bkh_slice``     +47.6 ps   +8.8 ps   0.36% / 0.36%       96.7%, 95%  42.75 mW
``bkh_comp``      +30.5 ps   +10.7 ps  0.30% / 0.25%       86.7%, 95%  60.52 mW
``bkh_top``       +62.7 ps   +10.0 ps  0.62% / 0.74%       93.3%, 85%  236.92 mW
``bkh_slice_b0``  +47.6 ps   +9.2 ps   0.36% / 0.36%       96.7%, 95%  42.78 mW
``bkh_comp_b0``   +20.4 ps   +10.5 ps  0.30% / 0.25%       86.7%, 95%  60.70 mW
``bkh_top_b0``    +33.2 ps   +12.7 ps  0.62% / 0.74%       93.3%, 85%  237.22 mW
``bkh_comp_b1``   +20.8 ps   +10.5 ps  0.30% / 0.25%       86.7%, 95%  60.72 mW
``bkh_top_b1``    +33.2 ps   +12.7 ps  0.62% / 0.74%       93.3%, 85%  237.24 mW
================  =========  ========  ==================  ==========  =========

Mutants are the design benches' share and the control's; the top's power
is the block's. ``--record`` wrote ``runs/signoff.csv``
with rows for the two B1 configurations.

Lines of the tops' and the B1 compositor's runs::

    bkh_top      SIGNOFF PASS bkh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
                 setup/func/SS 0.062673 ns, u_pixel_skid.out_data[42] to u_front.u_record.u_red.biased[17]
                 hold/func/FF 0.010001 ns, m_out3_tready to g_output[3].u_skid.out_data[21]
    bkh_top_b0   SIGNOFF PASS bkh_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
                 setup/func/SS 0.033169 ns, m_out0_tready to g_output[0].u_skid.out_data[39]
                 hold/func/FF 0.012739 ns, u_front.u_record.pixel_delay[1] to u_front.u_sequencer.column[9]
    bkh_comp_b1  SIGNOFF PASS bkh_comp_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                 setup/func/SS 0.020795 ns, out3_ready to u_lane3.u_output.row_tag[4]
                 hold/func/FF 0.010546 ns, u_lane3.capture_keep[2] to u_lane3.capture_keep[1] (SI)
    bkh_top_b1   SIGNOFF PASS bkh_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record
                 setup and hold paths as bkh_top_b0's

The top's drop is worst at the east channel for VSS (523.96, 179.82) and
under slice 1's south edge for VDD (284.31, 6.21). The B1 top's frozen
check against the A0 layout reads 0 changes of logic, clock tree, ports,
pins, pin order and outline, as B0's does.

Own checks
----------

``make signoff`` ran the project's own checks on sign-off's extraction in
each stepping after its sign-off runs. A0's ran after the top's run had
been started again and had ended, and B1's after the B1 top's. Every one
passed:

===========================  ================  ================  ================
check                        A0                B0                B1
===========================  ================  ================  ================
scan shift, chains           20 / 16 / 106     20 / 16 / 106     20 / 16 / 106
flat timing, 4 runs          pass              pass              pass
flat setup SS                +25.4 ps          +11.3 ps          +11.2 ps
flat hold SS / FF            +24.4 / +8.8 ps   +21.2 / +8.0 ps   +21.2 / +5.9 ps
targets                      47 of 47          50 of 50          50 of 50
route overflow, last route   0 at every level  0 at every level  0 at every level
four-state run               pass              n/a (A0's RTL)    pass (B1 RTL)
===========================  ================  ================  ================

The B1 targets include each level's changed cells against A0: slice
3.14%, compositor 3.41%, top 1.78% (at most 5%). Hold cells are 1.74% of
the block's cell area in A0, 2.75% in B0 and 2.76% in B1. The worst flat
hold in B0 and B1 is a shift path at FF.

``make signoff`` itself ended with exit 2, because the status of the two
stopped top runs was kept; the runs started again by hand passed, and the
hand-off check below read them.

Hand-off
--------

``make handoff check-handoff`` built the views of A0, B0 and B1 and every
check passed. The least margin of any port arc against its budget:

========  ==================  ==========================================
stepping  least margin        port and arc
========  ==================  ==========================================
A0        35.0 ps             ``m_out3_tready``, input hold at FF
B0        32.5 ps             ``apb_prdata[27]``, output hold at FF
B1        32.5 ps             ``apb_prdata[27]``, output hold at FF
========  ==================  ==========================================

Release 1.2's were 39.2 ps (A0) and 21.9 ps (B0).

Against release 1.2
-------------------

==========================================  ====================  ====================
figure                                      release 1.2           release 1.3
==========================================  ====================  ====================
top's last global route, A0                 1 track over          0 (routes 1 to 4: 0)
top's ECO route, B0                         0                     0
sign-off top A0 setup / hold                +44.3 / +15.7 ps      +62.7 / +10.0 ps
sign-off top B0 setup / hold                +35.0 / +9.8 ps       +33.2 / +12.7 ps
flat timing A0 setup / hold                 +25.4 / +8.8 ps       +25.4 / +8.8 ps
flat timing B0 setup / hold                 +21.2 / +8.9 ps       +11.3 / +8.0 ps
hand-off least margin A0                    39.2 ps               35.0 ps
hand-off least margin B0                    21.9 ps               32.5 ps
top's drop, VSS / VDD                       0.87% / 0.63%         0.74% / 0.62%
top's cell area, A0                         2,481 um2             2,480 um2
block power in the workload, A0 / B0        237.09 / 237.38 mW    236.92 / 237.22 mW
==========================================  ====================  ====================

The top's A0 hold at sign-off lost 5.7 ps, and flat timing in B0 lost
setup on ``m_out0_tready``. Record ``overflow_top_2`` traces both to the
tready inputs' budget reference, which moved with the placement, not to
the wires under the blockage. They are listed open in the README.

B0 to B1
--------

==========================================  ====================  ====================
figure                                      B0                    B1
==========================================  ====================  ====================
compositor cells changed                    3.11% against A0      0.30% against B0, 3.41% against A0
slice, top cells changed against A0         3.14%, 1.78%          the same layouts
sign-off compositor setup / hold            +20.4 / +10.5 ps      +20.8 / +10.5 ps
sign-off top setup / hold                   +33.2 / +12.7 ps      +33.2 / +12.7 ps
flat timing setup / hold                    +11.3 / +8.0 ps       +11.2 / +5.9 ps
compositor power, TT                        60.70 mW              60.72 mW
block power, TT                             237.22 mW             237.24 mW
drop, compositor VDD / top VSS              0.30% / 0.74%         0.30% / 0.74%
hand-off least margin                       32.5 ps               32.5 ps
==========================================  ====================  ====================

Not run
-------

- The first starts of ``--release`` on ``bkh_slice`` and ``bkh_comp``
  were stopped by hand (02:38 and 04:05) to free memory, and
  ``bkh_top_b0``'s first was killed by the kernel for memory at 04:16. All
  three were run again from the start on the same build once the other runs
  had ended, and passed (table above).
- When the first top run was killed, five sign-off runs
  were up at once because the release queue counted only its own runs
  against make's three. The queue was stopped, and the later release runs
  were started by hand, at most four sign-off runs and three tops at a
  time.
- The exit figures that the run's own time list writes beside each end
  are the shell's after a date command, not the runs' exits; the results
  above are read from each run's last line.
- The top's overflow fix leaves the west end at the router's capacity
  (record ``overflow_top_2``), and the top's A0 sign-off hold and B0 flat
  setup are 5.7 ps and 10 ps below release 1.2's, on the tready inputs.
  Not mended.
- Every configuration has a passing ``--release`` run of this commit, so
  the release is tagged ``v1.3``. The top's margin losses above stay
  listed as open.
- No layout picture of the B1 compositor was drawn: its 120 added cells
  would not show at the picture's scale. The top's routed picture is
  renewed from this run.
