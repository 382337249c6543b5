# Bradinga-BKH

Bradinga-BKH renders portrait-mode depth of field in a phone ISP. Each
quarter-resolution pixel arrives with its depth and a subject matte, is sorted
into one of 16 depth bins, and every occupied bin is blurred with a disc of its
own radius (up to 3.5 pixels) and composited from far to near. The block is
built in ASAP7 for 1.125 GHz (888 ps) in three levels: the top `bkh_top`, four
copies of the convolver slice `bkh_slice` (four 256x128 line buffer macros
each) and the compositor `bkh_comp` (eight 128x64 accumulator macros).

![The routed block](runs/images/bkh_top_block.png)

The routed block, 529.6 x 264.8 um, without its M8 and M9 power grid: four
slices in a row with the compositor strip above them, the stripe buses and
the `core_clk` trunk in the south channel, and the output buffers in the
east channel. It is the layout of release 1.1 (commit `0de47a4`); releases
1.2 and 1.3 change only the top's cells and wires inside the same
floorplan.

## Status

All eight configurations are **SIGNOFF PASS** at commit `e6d427c`, from one
`make signoff` of a clean checkout (record `runs/apb_reset_2.rst`):
`bkh_slice`, `bkh_comp`, `bkh_top`, their B0 configurations, `bkh_comp_b1`
and `bkh_top_b1`. The project's own checks passed in A0, B0 and B1, `make
handoff check-handoff` passed in all three, and `signoff/pending` is empty.
The RTL and the layouts are release 1.3's.

The paths from `apb_rst_n` to `apb_prdata`, `apb_pready` and `apb_pslverr`
are bounded to one `apb_clk` period (5 ns, the 2.25 ns output budget
included), so the APB handshake stops within the cycle in which the pin
falls. They meet the bound in A0, B0 and B1 with +2.510 ns at SS and
+2.626 ns at FF.

Release 1.3 is commit `80ce63c`, tag `v1.3` (record `runs/release_1_3.rst`). It adds
the stepping **B1**, in which an opaque layer hides what lies behind it
exactly (specification, Compositor, Opaque results (B1)), made as an ECO on
the routed B0 compositor, and it clears the top's global-route overflow.
A0 and B0 stay buildable from the same commit, on the frozen RTL.

- `make signoff` from a clean checkout, with nothing reused, gave SIGNOFF
  PASS for all eight configurations: `bkh_slice`, `bkh_comp`, `bkh_top`,
  their B0 configurations, `bkh_comp_b1` and `bkh_top_b1`. Two top runs
  were started again by hand with the same command, one killed for memory
  and one whose B1 configuration was mended during the run (the record
  says how). The project's own checks passed in A0, B0 and B1 (scan shift, flat timing, targets 47/47, 50/50 and 50/50, route overflow, four-state run).
- `signoff run --release` gave SIGNOFF PASS on all eight configurations,
  three of them on a second start after the first was stopped or killed
  for memory. The release is tagged `v1.3`.
- `make handoff check-handoff`: passed in A0, B0 and B1. Every port arc keeps at least 32.5 ps against its budget (35.0 ps in A0).
- `signoff/pending` was empty at the release.

Behind the release:

- B1 clears the over operation's kept share when a result's coverage is
  4,091 or more, the least coverage of a fully covered disc with the usual
  reciprocals. Its RTL is the frozen RTL with one patch to the compositor
  lane (`rtl/b1/`), and `make check-rtl-freeze` shows the frozen files as
  at the freeze (`runs/rtl_freeze.rst`). A reviewer's six findings are
  rows 21 to 26 of the design review.
- The B1 ECO copies the cones of the 12 registers that B1 changes from a
  synthesis of the B1 RTL into the routed B0 compositor, then repairs as B0
  did: 0.30% of the compositor's cells against B0, 3.41% against A0. The
  B1 netlists are proved equal to the B1 RTL, and the same check against
  the frozen RTL fails with a counterexample (`runs/eco_b1_1.rst`). The
  top keeps its B0 layout, since the B1 views leave its timing as it was.
- The testbench runs every run in B1 against the B1 model, with new runs of
  black over white, opaque layers at the frame edges and stripe overlaps,
  and partial coverage; an assertion stops a run when a prefetch buffer
  runs empty during a sweep, and `make prefetch-underrun-bad` shows it
  firing.
- A soft placement blockage keeps the upper rows of the south channel
  under slice 0 for wires, and every global route of the top now ends with
  no gcell edge over capacity (`runs/overflow_top_2.rst`).
- Hold cell lists are named by their stage, so a stage that runs again no
  longer loses the lists of the stages after it.

Open items and known weaknesses, each with its cause in the record named:

- The top's layout stages and ECOs read `constraints/bkh_top.layout.sdc`
  after the constraints, which leaves the paths from `apb_rst_n` to the APB
  outputs unbounded, so that the layout rebuilds as it was made. Sign-off,
  the hand-off views and the own checks time the 5 ns bound on it. A layout
  made at the bound would place differently and need its ECOs again.
- The blockage gives the router a better chance, not a margin: 42 gcell
  edges at the west end have no free track, and one of four perturbed
  placements still ended 1 track over (`runs/overflow_top_2.rst`).
- The top lost margin on the tready inputs with the new placement: A0 hold
  at sign-off +10.0 ps (was +15.7), and flat timing in B0 setup +11.3 ps (was +21.2), on `m_out0_tready`. The budgets' reference
  register moved with the placement; the path was not traced further.
- The top's B1 configuration is frozen against the A0 layout, as B0's is,
  since sign-off refuses a start that is the final layout itself; that the
  top's B1 layout is its B0 layout rests on the copy stage.
- The prefetch assertion runs in the project's own bench runs, not in
  sign-off's, whose benches do not reach inside the design.
- The compositor's bench reaches 26 of 30 of its drawn mutants with two
  tests that drive more sweeps per row than a slice sends, which the
  compositor's own specification allows (`runs/mutants_release_1.rst`).
- The partitions still read their port budgets once, before the
  parasitics, since their signed-off layouts were kept.
- The four slices share one view, so each slice's pin pieces are those of
  all four copies (`runs/ir_top_2.rst`).
- The specification and integration notes still give some figures from
  release 1.0 (each says so): the clock arrivals by level, the cell counts,
  the partitions' outlines and the scan chain table.

## Test

    .ci/run          # installs what it uses, then runs: make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on each level
and the benches of the B1 compositor and top, the flow through global
placement of `bkh_slice`, the equivalence check of that netlist against the
RTL, `signoff run --early` on every level, the floorplan and scan check, the
overflow check on its bad logs, the check that the frozen RTL is as at the
freeze and that the B1 patch applies to it exactly (and fails on a changed
lane), and the forced prefetch underrun that the bench's assertion must
stop. Other targets: `make bench` (all testbench runs),
`make synth-slice|synth-comp|synth-top`, `make place-slice|place-comp|place-top`,
`make equiv-slice|equiv-comp|equiv-top`, `make gds-slice|gds-comp|gds-top`,
`make eco` (the B0 ECO on the routed A0 layouts, then the B1 ECO of the
compositor on its B0 layout), `make eqcheck-comp-b1 eqcheck-comp-b1-frozen
eqcheck-comp-b1-final` (the B1 netlists against the B1 RTL and the frozen
RTL), `make channel-report`
(cells, scan steps and routed wires along the top's south channel) and
`make congestion-map` (an estimate of the top's global-route congestion,
drawn as a picture) and `make ir-solve IR_RUN=RUN` (our own solve of the
top's grid on a sign-off run, for diagnosis). `make signoff` builds
every level to GDS with the partition views, runs the B0 and B1 ECOs, runs
the whole sign-off on the eight configurations, up to three side by side
and each top after its partitions, and then the project's own checks for
each stepping (scan shift through every chain, flat timing,
the targets that sign-off does not measure, the overflow that each level's
last global route ends with, the four-state run). It runs
outside CI and took 2 h 26 min from a clean checkout at `e6d427c`
(record `apb_reset_2`). At most four sign-off runs can run at a
time: five ran out of memory in release 1.3, and six in release 1.0. `make handoff` and
`make check-handoff` then build and check the hand-off views in
`build/handoff/a0`, `build/handoff/b0` and `build/handoff/b1`; `doc/integration.rst` gives chip
integration what it needs.

## Targets against results

Figures are from release 1.3 (`make signoff` on a clean checkout, whole
sign-off, and the project's own checks on sign-off's extraction) unless the
row names another run. `make signoff` at `e6d427c` (record `apb_reset_2`)
gave the same sign-off figures on the same layouts. B1 changes only the compositor, so its slice and
top figures are B0's layouts read with the B1 compositor.

| target | required | A0 measured | B0 measured | B1 measured |
|---|---|---|---|---|
| row time, 1,024 columns, 16 bins | at most 4,192 cycles | 4,192 (testbench `test=workload`) | same RTL | 4,192 |
| opaque layer over a white one | 0 in B1 | 1 (specification, Compositor) | same RTL | 0 on every stream (`test=opaque`) |
| setup at SS, slice / compositor / top | 0 or better | +47.6 / +30.5 / +62.7 ps | +47.6 / +20.4 / +33.2 ps | +47.6 / +20.8 / +33.2 ps |
| hold at SS and FF | met, 5 ps / 10 ps uncertainty | +8.8 / +10.7 / +10.0 ps | +9.2 / +10.5 / +12.7 ps | +9.2 / +10.5 / +12.7 ps |
| flat timing across the hierarchy | met | setup +25.4 ps, hold +8.8 ps, no pin over its transition limit | setup +11.3 ps, hold +8.0 ps, no pin over its transition limit | setup +11.2 ps, hold +5.9 ps, no pin over its transition limit |
| hand-off views against the port budgets | met | least margin 35.0 ps (`m_out3_tready`, FF) | least margin 32.5 ps (`apb_prdata[27]`, FF) | least margin 32.5 ps (`apb_prdata[27]`, FF) |
| data / clock transition | 150 / 60 ps (B0, B1: 100 / 60 ps) | met at every level and in flat timing | met | met |
| ECO changed cells against A0 | at most 5% of each level | n/a | 3.1% / 3.1% / 1.8% | 3.1% / 3.4% / 1.8% |
| hold buffers | at most 10% of cell area | 1.7% / 1.7% / 2.1% (block 1.7%) | 3.0% / 2.2% / 2.4% (block 2.8%) | 3.0% / 2.2% / 2.4% (block 2.8%) |
| SLVT cells | at most 32% | 0.8% / 1.2% / 0.1% | 0.8% / 1.2% / 0.1% | 0.8% / 1.2% / 0.1% |
| utilization, slice / compositor | 48% / 54% | 47.3% / 53.3% | 47.6% / 53.8% | 47.6% / 53.9% |
| outline, slice / compositor / top | goals 24,000 / 19,100 / 141,000 um2 | 23,833 / 18,897 / 140,255 um2 | same | same |
| top outline ratio | 1.99 to 2.01 | 2.000 (529.6 x 264.8 um) | same | same |
| top channels | at most 12 um | 6.05 to 11.90 um | same | same |
| static IR drop, slice / compositor / top | 0.5% / 0.5% / 2.5% | 0.36% / 0.30% / 0.74% | 0.36% / 0.30% / 0.74% | 0.36% / 0.30% / 0.74% |
| `apb_rst_n` to the APB outputs | one `apb_clk` period, 5 ns with the output budget | +2.510 ns SS, +2.626 ns FF (`apb_reset_2`) | +2.510 / +2.626 ns | +2.510 / +2.626 ns |
| DRC, LVS | clean | clean at every level | clean at every level | clean at every level |
| global-route overflow into detailed routing | none | 0 tracks at every level | 0 in every ECO route | 0 in every ECO route |
| mutants caught, design benches | at least 85% (control 70%) | 96.7% / 86.7% / 93.3% (control 95% / 95% / 85%) | same benches | same shares on the B1 RTL |
| coverage, lines / branches | at least 90% | 99.5% / 99.4% slice, 100% / 100% compositor, 99.6% / 99.2% top | same RTL | 100% / 100% compositor, 99.6% / 99.2% top |
| power in the workload, TT | reported | 42.75 / 60.52 / 236.92 mW (block) | 42.78 / 60.70 / 237.22 mW | 42.78 / 60.72 / 237.24 mW |
| cells, slice / compositor / top | about 23,000 / 20,000 / 8,000 | 23,880 / 36,601 / 9,923 synthesized | same netlists | 37,188 compositor cells synthesized from the B1 RTL |

The figures come from the runs named, each recorded under `runs/` with the
commit of its netlist and scripts (table in `runs/index.rst`, sign-off
figures in `runs/signoff.csv`, last written by the `apb_reset_2` run). Every path through a
macro rests on a typical-only view, so those figures are estimates. The
compositor is 1.8 times its cell estimate because of the exact
per-channel divider of the final pixel; it stays inside the planned bound
of its sign-off configuration.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock gate, synchronizers, SRAM wrappers), `slice/`, `comp/`, `top/`, frozen since `a8d4d86` with their hashes in `frozen.sha256`; `b1/`, the B1 patch to the compositor lane |
| `tb/` | top-level testbench, macro and clock gate models for the project's own simulations, unit benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`), and `bkh_top.layout.sdc`, read only by the top's layout stages and ECOs |
| `flow/` | floorplan, power grid, taps, scan, placement, clock tree, routing and view scripts, and the flow's make include |
| `eco/` | the ECO stage of B0 and B1, the B1 patch step, settings, targets and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration per level for A0 and B0, and for the B1 compositor and top, locked limits, open items |
| `doc/` | specification, interface notes, integration notes, design review |
| `runs/` | run table and run records, layout pictures |
| `tools/` | everything that names a particular tool: make include, synthesis script, versions |

## Required tools

`signoff` (the project's sign-off, version 1.6d) is required. The synthesis,
place-and-route, simulation and equivalence tools, with their versions and the
steps each one runs, are listed in `tools/README.rst`. The kit is ASAP7 from
the installed flow scripts' platform folder.
