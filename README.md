# Bradinga-BKH

Bradinga-BKH renders portrait-mode depth of field in a phone ISP. Each
quarter-resolution pixel arrives with its depth and a subject matte, is sorted
into one of 16 depth bins, and every occupied bin is blurred with a disc of its
own radius (up to 3.5 pixels) and composited from far to near. The block is
built in ASAP7 for 1.125 GHz (888 ps) in three levels: the top `bkh_top`, four
copies of the convolver slice `bkh_slice` (four 256x128 line buffer macros
each) and the compositor `bkh_comp` (eight 128x64 accumulator macros).

![Routed convolver slice](runs/images/bkh_slice_route.png)

The routed slice: the four line buffer macros stand two in a column on each
side with their pins facing the logic, stripe pins on the south edge and
result pins on the north edge (release run of `f0d15c5`).

## Status

The design is **not signed off**. `make signoff` ran once in one piece from
a clean checkout of commit `f0d15c5` (record `runs/release_1.rst`): it built
every level to GDS, ran the B0 ECO, ran the whole sign-off on all six
configurations and then the project's own checks.

- A0: `bkh_slice` and `bkh_comp` gave SIGNOFF PASS in the release run.
  `bkh_top` failed there only the static IR drop on VSS, 2.55% against
  2.5%, at the compositor's pin midway between two VSS bump columns. With
  the top's M9 straps 3 um wide (commit `5f364ea`, `runs/route_top_4.rst`)
  it reads 2.497%, and whole sign-off runs on the working build of that
  commit gave SIGNOFF PASS for `bkh_slice`, `bkh_comp` and `bkh_top`.
  `make signoff` has not run again from a clean checkout since.
- B0: `bkh_slice_b0` gave SIGNOFF PASS in the release run. `bkh_comp_b0`
  failed there only on its mutants, since its configuration lacked the
  compositor's `test=decay`; with that fixed (`6adb18c`) its whole sign-off
  gives SIGNOFF PASS on the same layout. `bkh_top_b0` is OPEN on the
  working build of `5f364ea` with only its drop on VSS, 2.504% against
  2.5%; every other check, `levels` included, passes.
- The B0 ECO changes 3.1% of the slice's cells, 3.1% of the compositor's
  and 1.5% of the top's (at most 5%).
- Own checks in the release run, on sign-off's netlists and parasitics: scan shift passes
  through all 106 chains, the four-state run passes, and 47 of 47 targets
  (50 of 50 in B0) pass. Flat timing meets setup and hold in every mode and
  corner, but fails on ten pins of the top's clock tree at SS (three at
  FF), which read up to 72.5 ps against the 60 ps clock limit.
- Each miss stands in `signoff/pending` with its figure. The RTL is frozen at
  commit `a8d4d86` (`runs/rtl_freeze.rst`).

## Test

    .ci/run          # installs what it uses, then runs: make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on each level,
the flow through global placement of `bkh_slice`, the equivalence check of
that netlist against the RTL, `signoff run --early` on every level and the
floorplan and scan check. Other targets: `make bench` (all testbench runs),
`make synth-slice|synth-comp|synth-top`, `make place-slice|place-comp|place-top`,
`make equiv-slice|equiv-comp|equiv-top`, `make gds-slice|gds-comp|gds-top`
and `make eco` (the B0 ECO on the routed A0 layouts). `make signoff` builds
every level to GDS with the partition views, runs the B0 ECO, runs the whole
sign-off on the A0 and B0 configurations side by side, and then the
project's own checks for each (scan shift through every chain, flat timing,
the targets that sign-off does not measure, the four-state run). It runs
outside CI and took 1 h 58 min from a clean checkout.

## Targets against results

A0 and B0 figures are from the release run of `f0d15c5` (whole sign-off,
and own checks on sign-off's extraction) unless the row names another run.

| target | required | A0 measured | B0 measured |
|---|---|---|---|
| row time, 1,024 columns, 16 bins | at most 4,192 cycles | 4,192 (testbench `test=workload`) | same RTL |
| setup at SS, slice / compositor / top | 0 or better | +47.6 / +30.5 / +39.6 ps | +47.6 / +20.4 / +39.6 ps |
| hold at SS and FF | met, 5 ps / 10 ps uncertainty | +8.8 / +10.7 / +8.6 ps | +9.2 / +10.5 / +10.3 ps |
| flat timing across the hierarchy | met | setup +25.4 ps, hold +5.4 ps; 10 clock pins over 60 ps (open) | setup +17.9 ps, hold +3.4 ps; the same clock pins (open) |
| data / clock transition | 150 / 60 ps (B0: 100 / 60 ps) | met at every level's sign-off; flat: up to 72.5 ps on the top's clock tree (open) | met at every level's sign-off |
| B0 changed cells | at most 5% of each level | n/a | 3.1% / 3.1% / 1.5% |
| hold buffers | at most 10% of cell area | 1.7% / 1.7% / 5.1% (block 2.0%) | 3.0% / 2.2% / 5.7% (block 3.1%) |
| SLVT cells | at most 32% | 0.8% / 1.2% / 0.1% (block 0.9%) | 0.8% / 1.2% / 0.1% (block 0.8%) |
| utilization, slice / compositor | 48% / 54% | 47.3% / 53.3% | 47.6% / 53.8% |
| outline | twice as wide as tall | 529.6 x 264.8 um | same |
| top channels | at most 12 um | 6.05 to 11.90 um | same |
| static IR drop, slice / compositor / top | 0.5% / 0.5% / 2.5% | 0.36% / 0.30% / 2.55% in the release run; top 2.497% with 3 um M9 (`5f364ea`) | 0.36% / 0.30% / 2.56%; top 2.504% with 3 um M9 (open) |
| DRC, LVS | clean | clean at every level | clean at every level |
| mutants caught | at least 85% | 96.7% / 86.7% / 93.3% | same benches |
| coverage, lines / branches | at least 90% | 99.5% / 99.4% slice, 100% / 100% compositor, 99.6% / 99.2% top | same RTL |
| cells, slice / compositor / top | about 23,000 / 20,000 / 8,000 | 23,880 / 36,601 / 9,923 synthesized | same netlists |

The figures come from the runs named, each recorded under `runs/` with the
commit of its netlist and scripts (table in `runs/index.rst`, sign-off
figures in `runs/signoff.csv`). Every path through a macro rests on a
typical-only view, so those figures are estimates. The compositor is 1.8
times its cell estimate because of the exact per-channel divider of the
final pixel; it stays inside the planned bound of its sign-off
configuration. The compositor's mutant score counts its own unit bench; the
design's own bench alone catches 80% of the same draw, which is the figure
that a release run counts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock gate, synchronizers, SRAM wrappers), `slice/`, `comp/`, `top/` |
| `tb/` | top-level testbench, macro and clock gate models for the project's own simulations, unit benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, taps, scan, placement, clock tree, routing and view scripts, and the flow's make include |
| `eco/` | the B0 ECO stage, its settings, targets and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration per level for A0 and B0, locked limits, open items |
| `doc/` | specification, interface notes, integration notes, design review |
| `runs/` | run table and run records, layout pictures |
| `tools/` | everything that names a particular tool: make include, synthesis script, versions |

## Required tools

`signoff` (the project's sign-off, version 1.6d) is required. The synthesis,
place-and-route, simulation and equivalence tools, with their versions and the
steps each one runs, are listed in `tools/README.rst`. The kit is ASAP7 from
the installed flow scripts' platform folder.
