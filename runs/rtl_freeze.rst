RTL freeze
==========

The RTL is frozen at commit ``a8d4d86``, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The B0 change is made
on the routed A0 databases and leaves this RTL as it is.

What stood at the freeze, each from a run on the frozen RTL:

=====================  ===============  ================  ================
figure                 ``bkh_top``      ``bkh_slice``     ``bkh_comp``
=====================  ===============  ================  ================
bench runs             10 of 10 pass    13 of 13 items    13 of 13 items
line coverage          99.6%            99.5%             100%
branch coverage        99.2%            99.4%             100%
mutants caught         28 of 30         29 of 30          25 of 30 (open)
equivalence            proved           proved            proved
=====================  ===============  ================  ================

Coverage comes from ``signoff run --only coverage`` on each level; the slice
and compositor are tested where they stand in the top's bench, and the
compositor also by its own bench. The lines left uncovered are the slice's radius clamp
(``bkh_slice_sequencer.sv`` line 174), which a 3-bit radius cannot reach at
seven window rows and which serves the five-row build, and the compositor's
clamp of a colour above its coverage, which no slice result can cause. The compositor's mutant
score is open in ``signoff/pending`` with its five survivors, none of which
changes a port value that any input reaches.

Every level was routed to GDS and given a whole sign-off run on this RTL
(``runs/route_slice_1.rst``, ``runs/route_comp_1.rst``,
``runs/route_top_1.rst``).

Stepping B1
-----------

B1 composites an opaque layer exactly (specification, Compositor, Opaque
results (B1)). Its RTL is the frozen RTL with one change to the compositor
lane, and the frozen files stay as they were, so A0 and B0 build from them
as before and every stepping builds from one commit.

- The change is the patch ``rtl/b1/bkh_comp_lane.patch``. It adds the
  compare of the result's coverage with 4,091 and clears the kept share in
  the capture stage when the coverage reaches it. make applies it to the
  frozen lane into ``build/rtl_b1/bkh_comp_lane.sv``, and the B1 synthesis,
  the B1 equivalence checks and the B1 designs of the sign-off runs
  (``designs/bkh_comp_b1.json``, ``designs/bkh_top_b1.json``) read that file
  in place of the frozen lane.
- ``rtl/frozen.sha256`` holds the hash of every RTL file at the freeze,
  written by ``make rtl-manifest`` from commit ``a8d4d86`` itself.
  ``make check-rtl-freeze`` fails when a frozen file differs from it, when a
  file is added or missing, or when the patch does not apply with no offset
  and no fuzz. ``make check-rtl-freeze-bad`` shows it failing on a lane with
  one character changed. CI runs both.
- The reason for the change is the specification's own statement that an
  opaque layer lets 2 to 5 parts in 4,096 of the layers behind it through,
  which the production stepping must not do.
