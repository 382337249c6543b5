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
result pins on the north edge (record `runs/route_slice_1.rst`).

## Status

The design is **not signed off**. Every level has been taken to GDS and
given a whole sign-off run. The compositor passes every check but `record`
and its mutant score, which is open. The slice passed every check but
`record` on its first route; its rebuild on the committed scripts matches it
within a picosecond but has no new sign-off run. The top's second route fails
setup by 8.6 ps on one pixel input (hold buffers on the input path), and its
DRC check had not finished on that route. No level has its `record` row yet.
Each miss stands in `signoff/pending` with its figure. The RTL is frozen at
commit `a8d4d86` (`runs/rtl_freeze.rst`). The B0 change has not started.

## Test

    .ci/run          # installs what it uses, then runs: make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on each level,
the flow through global placement of `bkh_slice`, the equivalence check of
that netlist against the RTL, `signoff run --early` on every level and the
floorplan and scan check. Other targets: `make bench` (all testbench runs),
`make synth-slice|synth-comp|synth-top`, `make place-slice|place-comp|place-top`,
`make equiv-slice|equiv-comp|equiv-top`. `make signoff` builds every level
to GDS with the partition views, runs the whole sign-off on each and then the
project's own checks (scan shift through every chain, flat timing, the
targets that sign-off does not measure, the four-state run); it runs outside
CI and has not yet run in one piece from a clean checkout.

## Targets against results

| target | required | measured | run, commit |
|---|---|---|---|
| row time, 1,024 columns, 16 bins | at most 4,192 cycles | 4,192 | testbench `test=workload`, 7a17ae2 |
| setup at SS, slice / compositor / top | 0 or better | +32.0 / +30.5 / -8.6 ps (top open) | whole sign-off, `route_slice_1`, `route_comp_2`, `route_top_2` |
| hold at SS and FF, 5 ps uncertainty | met | +8.9 / +10.7 ps / met | same runs |
| flat timing across the hierarchy | met | setup +3.9 ps, hold +4.1 ps | `runs/checks_routed_1.rst`, first routes |
| data / clock transition | 150 / 60 ps | met (electrical, clocks pass) | the whole sign-off runs above |
| hold buffers | at most 10% of cell area | 1.7% / 1.7% / 4.8% (block 2.0%) | `make check-targets CHECKS_SOURCE=routed`, 0294e38 |
| SLVT cells | at most 32% | 0.8% / 1.2% / 0.1% (block 0.9%) | same run |
| utilization, slice / compositor | 48% / 54% | 47.3% / 53.3% | same run |
| outline | twice as wide as tall | 529.6 x 264.8 um | `runs/route_top_2.rst` |
| top channels | at most 12 um | 6.05 to 11.90 um | `runs/place_top_1.rst` |
| static IR drop, slice / compositor / top | 0.5% / 0.5% / 2.5% | 0.34% / 0.30% / 2.48% | whole sign-off, `route_slice_1`, `route_comp_2`, `route_top_2` |
| DRC, LVS | clean | slice and compositor clean; top LVS clean, DRC not finished on route 2 | same runs |
| cells, slice / compositor / top | about 23,000 / 20,000 / 8,000 | 23,211 / 35,927 / 9,602 | `runs/synth_first.rst`, aad5f8d |

The figures come from the runs named, each recorded under `runs/` with the
commit of its netlist and scripts (table in `runs/index.rst`). Every path
through a macro rests on a typical-only view, so those figures are estimates.
The compositor is 1.8 times its cell estimate because of the exact
per-channel divider of the final pixel; it stays inside the planned bound of
its sign-off configuration.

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
