B1 ECO 1: an opaque layer composited exactly
============================================

The change
----------

B1 clears the kept share of the over operation when a result's coverage is
4,091 or more, so an opaque near layer leaves nothing of the layers behind
it (specification, Compositor, Opaque results (B1)). The RTL change is the
patch to the compositor lane described in the RTL freeze record, and the
ECO is described under B1 ECO in the specification. Only the compositor
changes. The slice keeps its B0 layout, and the top keeps its B0 layout
with the B1 compositor inside it.

What ran
--------

On the working build of commit ``cf7ae9f``, whose A0 and B0 layouts are
byte for byte those of release 1.2 (every stage kept its outputs when the
build was brought to this commit):

- ``make eco``: the B1 synthesis of the compositor, the patch
  (``scripts/eco_patch.py``) and the ECO on the routed B0 compositor
  (``eco/eco.tcl`` with the patch), its stream and its three views, and the
  top's B1 layout as a copy of its B0 layout, streamed with the B1
  compositor.
- ``make eqcheck-comp-b1 eqcheck-comp-b1-frozen eqcheck-comp-b1-final``.
- ``signoff run signoff/bkh_comp_b1.toml`` (whole run) and ``signoff run
  signoff/bkh_top_b1.toml --only parasitics,slack,electrical,corners``.
- ``make flat-timing check-targets route-overflow`` with
  ``CHECKS_SOURCE=routed CHECKS_STEPPING=b1``.

The patch
---------

The registers whose next state B1 changes are the kept share's bits 0 to 2
in each of the four lanes, 12 in all: at any coverage of 4,089 or more the
share is below 8 already. The patch copies their fan-in cones from the B1
synthesis, 13 cells a lane (three inverters, two five-input ORs, two OA21,
two AND3, one each of NOR2, AO32, AO21 and AND2), 52 in all, and removes the
10 gates of the old cones that then drive nothing.

Cells and flow timing
---------------------

Written by ``python3 scripts/eco_summary.py build --stepping b1``:

============  ========  =====  =======  =====  =======  =======  =============  =============  ==========
level         B0 cells  added  resized  moved  removed  changed  setup SS, ps   hold FF, ps    hold cells
============  ========  =====  =======  =====  =======  =======  =============  =============  ==========
``bkh_comp``  48,195    120    13       0      10       0.30%    +13.2 / +13.1  +10.6 / +10.6  2.2%
============  ========  =====  =======  =====  =======  =======  =============  =============  ==========

============  ========  =====  =======  =====  =======  =======
level         A0 cells  added  resized  moved  removed  changed
============  ========  =====  =======  =====  =======  =======
``bkh_comp``  47,004    1,311  283      0      10       3.41%
============  ========  =====  =======  =====  =======  =======

Of the 120 added cells, 52 are the patch, 29 are buffers from the
transition repair, 38 are hold cells and one is a port buffer
(``res3_data[20]`` read 80.1 ps at its first cell). Of the 29 buffers, 14
sit on nets of the result registers, which now feed the new cones as well,
two on lanes' reset nets, three on outputs of patch cells and ten on other
nets of the lanes (read from the routed netlist). Where the hold cells sit
was not traced. The slice
and the top change no cell against B0, so against A0 they stay at 3.14% and
1.71% (``make check-targets CHECKS_STEPPING=b1``).

Equivalence
-----------

=====================================  ===================  =========================
netlist                                against the B1 RTL   against the frozen RTL
=====================================  ===================  =========================
B1 synthesis of the compositor         equivalent           not equivalent
B1 routed compositor (after the ECO)   equivalent           not equivalent
=====================================  ===================  =========================

Both failing jobs end with the verdict NOT-EQUIVALENT (exit 1). The check's
counterexample (``build/bkh_comp_b1/eq_final_frozen/out/report.json``):

.. code-block:: text

   why: the designs differ at u_lane0.u_even.u_macro.wd_in[60] in frame 34
   point u_lane0.u_even.u_macro.wd_in[60], frames 34, witness_complete False

Bit 60 of the accumulator's write data is bit 12 of the stored coverage,
which the two designs write differently once a result of coverage 4,091 or
more is blended over a stored word. The routed netlist's proof is also the
proof that the patch named every changed register. Sign-off's own checks
agree: ``equiv`` (the routed netlist against the B1 synthesis) and ``rtl``
(against the B1 RTL) pass in the compositor's run.

Sign-off timing
---------------

==============  ====================  ====================
configuration   B0 setup / hold, ps   B1 setup / hold, ps
==============  ====================  ====================
compositor      +20.4 / +10.5         +20.8 / +10.5
top             +35.0 / +9.8          +35.0 / +9.8
==============  ====================  ====================

B0's figures are release 1.2's. The top's run with the B1 compositor's
views reads the same slack as B0 to the picosecond, so the B1 views call
for no repair at the top and its layout stays its B0 layout.

Slowest data pins at SS on sign-off's extraction: B0 87.3 ps
(``load_slew8531/A``), B1 86.9 ps (``load_slew8526/A``), against the limit
of 100 ps.

Acceptance across the flat hierarchy
------------------------------------

Flat timing in B1 on the flow's own netlists and extraction (``routed``):
setup +13.1 ps at SS, hold +21.2 ps at SS and +9.7 ps at FF, in both modes,
with the B0 targets, and no data pin over 100 ps. The last global route of
every level's B1 layout ends with no gcell edge over capacity.

Release run
-----------

In release 1.3 (record ``release_1_3``), from a clean checkout with the B1
testbench, the compositor's B1 DEF came out byte for byte as here, and ``bkh_comp_b1``
gave SIGNOFF PASS in ``make signoff`` and with ``--release``: setup +20.8
ps, hold +10.5 ps, drop 0.30% on VDD and 0.25% on VSS, 60.72 mW in the
workload (B0 60.70 mW), 86.7% of the drawn mutants and 95% of the control
draw caught by the design bench. ``bkh_top_b1`` gave SIGNOFF PASS with
setup +33.2 ps and hold +12.7 ps, as the B0 top of that release.

Not run
-------

- On the working build the compositor's whole run failed on its bench,
  coverage, mutants, gate simulation, power and drop, which waited on the
  B1 testbench; every other check passed. The release run above has them.
- The top's B1 configuration was run for timing only on the working build.
