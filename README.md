# Bradinga-BKH

Bradinga-BKH renders portrait-mode depth of field in a phone ISP. Each
quarter-resolution pixel arrives with its depth and a subject matte, is sorted
into one of 16 depth bins, and every occupied bin is blurred with a disc of its
own radius (up to 3.5 pixels) and composited from far to near. The block is
built in ASAP7 for 1.125 GHz (888 ps) in three levels: the top `bkh_top`, four
copies of the convolver slice `bkh_slice` (four 256x128 line buffer macros
each) and the compositor `bkh_comp` (eight 128x64 accumulator macros).

![Placed convolver slice](runs/images/bkh_slice_place.png)

The slice after detailed placement: the four line buffer macros stand in a
column on each side with their pins facing the logic (record
`runs/place_slice_1.rst`, run 3).

## Status

The design is **not signed off**. The RTL, testbench, constraints, synthesis
and placement of every level are in place; clock trees, routing, GDS and the
whole sign-off run are open. Open sign-off items stand in `signoff/pending`.

## Test

    .ci/run          # installs what it uses, then runs: make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on each level,
the flow through global placement of `bkh_slice`, the equivalence check of
that netlist against the RTL, `signoff run --early` on every level and the
floorplan and scan check. Other targets: `make bench` (all testbench runs),
`make synth-slice|synth-comp|synth-top`, `make place-slice|place-comp|place-top`,
`make equiv-slice|equiv-comp|equiv-top`.

## Targets against results

| target | required | measured | run, commit |
|---|---|---|---|
| row time, 1,024 columns, 16 bins | at most 4,192 cycles | 4,192 | testbench `test=workload`, 7a17ae2 |
| slice cells (estimate) | about 23,000 | 23,211 | `runs/synth_first.rst`, aad5f8d |
| compositor cells (estimate) | about 20,000 | 35,927 | `runs/synth_first.rst`, aad5f8d |
| top cells (estimate) | about 8,000 | 9,602 | `runs/synth_first.rst`, aad5f8d |
| setup at SS, placed, slice | within 5% of 888 ps | +31.9 ps | `runs/place_slice_1.rst` run 3 |
| setup at SS, placed, compositor | within 5% of 888 ps | +1.1 ps | `runs/place_comp_1.rst` run 7, 22d7d99 |
| setup at SS, placed, top | within 5% of 888 ps | +26.1 ps | `runs/place_top_1.rst`, 3846942 |
| outline | twice as wide as tall | 529.63 x 264.82 um | `runs/place_top_1.rst` |
| top channels | at most 12 um | 6.05 to 11.90 um | `runs/place_top_1.rst` |
| utilization, slice / compositor | 48% / 54%, routed | 46.6% / 50.1% placed | place records above |
| setup, hold, slew, IR, DRC, LVS | sign-off | not run | open |

The figures come from the runs named, each recorded under `runs/` (table in
`runs/index.rst`). Placement timing uses ideal clocks and placement
parasitics, and every path through a macro rests on a typical-only view, so
these are estimates. The compositor is 1.8 times its estimate because of the
exact per-channel divider of the final pixel; it stays inside the planned
bound of its sign-off configuration.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock gate, synchronizers, SRAM wrappers), `slice/`, `comp/`, `top/` |
| `tb/` | top-level testbench, macro and clock gate models for the project's own simulations, unit benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, taps, scan, placement scripts and the flow's make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `doc/` | specification, interface notes, integration notes, design review |
| `runs/` | run table and run records, layout pictures |
| `tools/` | everything that names a particular tool: make include, synthesis script, versions |

## Required tools

`signoff` (the project's sign-off, version 1.6d) is required. The synthesis,
place-and-route, simulation and equivalence tools, with their versions and the
steps each one runs, are listed in `tools/README.rst`. The kit is ASAP7 from
the installed flow scripts' platform folder.
