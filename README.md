# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed slice: four macros on the south edge, lookups in the two channels, the strip above](runs/sf_slice_route.png)

The design is **not signed off**. Both levels are routed to GDS, and each has had a whole `signoff` run in both modes (runs S-S1 and S-T1, figures in `runs/signoff.csv`). The slice's run is OPEN on routing, drc, lvs, slack, clocks and electrical; the top's on those and on its macro view, IR drop and levels. The slice's detailed route was stopped after six passes and left 549 markers, the hold ECO stage is off, and the top was built on the slice's global-route views. `runs/second_pass.rst` says what each run showed and why. These figures come from the stages run one after another in this pass, not from one `make signoff` on a clean checkout, and the record names where a run left `make`: the top on the slice's early views, and the post-route steps run by hand in the order of their recipes. The figures below come from the runs named in `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice -63.8 ps, top -64.6 ps (func); shift +5.46 ns (slice); flat -86.5 ps | S-S1, S-T1, `make check-flat-timing` |
| Hold | slack >= 0 in every mode and corner | slice -7.4 ps at FF, top -5.3 ps at FF and -2.2 ps at TT; flat -7.3 ps at FF | S-S1, S-T1, `make check-flat-timing` |
| Data transition | 120 ps | slice 507 pins over at SS (worst 269 ps), top 338 (worst 169 ps) | S-S1, S-T1 |
| Clock transition | 60 ps at every clock pin | slice 73.5 ps at SS on 4 result-queue flops, top 66.1 ps at SS on 1 pin | `make check-clock-slew` |
| Clock skew, flat | at most 100 ps | 62.7 ps (SS), 52.6 ps (FF), 56.2 ps (TT) | `make check-clock-tree` |
| Insertion from the `clk` port, flat | at most 595 ps | 550.8 ps (SS), 350.9 ps (FF); slice part 304.8 ps at SS against its 280 ps budget | `make check-clock-tree` |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 117.9 um below M5 on 15 nets, top 89.7 um below M6 on 19 nets and 23 clock nets touching M8 | `make check-clock-layers`, S-T1 |
| Routing and drc | no marker | slice 542 router markers and 69 shorts; top none in the router, 3 shorts into slices | S-S1, S-T1 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.244%; top 37.1% (VDD) and 18.9% (VSS) at the channels' trunk buffers | S-S1, S-T1 |
| SLVT share | at most 32% of cells at each level | 0.00% at both levels | `make check-utilization` |
| Slice starting utilization | 54% | 53.86% at floorplan | `make check-utilization` |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 21,424 routed, at `PUB_DEPTH` 4 | S-S1, F-S1 |
| Top size | about 15,000 cells | 14,096 after synthesis (each slice one cell), 20,305 routed | S-T1, F-T1 |

The testbench figures come from `make bench` on commit cdcdfee. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check catches 93.3% (control logic 90.0%) in the slice and 96.7% (85.0%) at the top, on the same commit.

## Open

The open items stand in `signoff/pending`, one row each. The main ones: the slice's detailed route stops after six passes and leaves 549 markers at the channel mouths; hold and data transitions are not repaired after routing, since the hold ECO's detailed route misbehaved on the top; the top was built on the slice's global-route abstract, so its macro view differs from the final one and three top wires short into slices; 23 top clock nets touch M8; the top's channel cells see up to 37% of static drop, most likely because their rails reach the upper grid only at the column; four slice flops sit on a far leaf buffer and read 73.5 ps of clock slew. The flat clock tree meets insertion and skew at every corner.

## What is where

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of `sf_top`, four-state reset bench, macro and clock-gate models for simulation |
| `model/` | Python reference model, its checks, and the Murphi protocol and pipeline models |
| `tests/cases/` | directed vectors from the reference model and the Murphi counterexample cases |
| `constraints/` | grade set-up script and the SDC of each level, by mode |
| `flow/` | ORFS configuration and hooks of each level: floorplan, pins, macros, power grid, scan, clock trees, routing layers, hold ECO, bump feed points |
| `scripts/` | CI steps, the floorplan check, the project's own sign-off checks and their bad inputs |
| `signoff/` | sign-off configuration of each level, the locked limits, the top's bump feed points and the open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records, layout pictures and sign-off figures |

## Tools

You need the machine's `signoff` command, which is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3 and, for `make model`, Rumur (`apt-get install rumur`).

## Use

The test command, which CI runs, is:

```sh
make ci
```

It runs the reference model's checks, `signoff` on lock, design, bench, coverage and mutants of both levels, the four-state reset simulation, the slice flow through placement with the floorplan and scan check, the top's synthesis and the early constraint checks of both levels. Other targets:

| Target | Does |
|---|---|
| `make test` | model checks, every testbench run, four-state reset run |
| `make bench` | every testbench run in Verilator |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make slice-place`, `make top-place` | each level through detailed placement in `build/flow` |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-abstract` | the slice's clock tree, global route, detailed route, final layout with GDS, and its timing and layout views |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | the same stages of the top, on the slice's views |
| `make flow-all` | every level to GDS in order, and the top's bump feed points |
| `make signoff` | `flow-all`, then a whole `signoff run` of each level with `--record`, the project's own checks, the four-state reset run and the bad-input runs |
| `make own-checks` | the project's own checks on the final layouts (below) |
| `make own-checks-bad` | each own check once on a deliberately bad input; passes only if every check fails there |
| `make slice-check`, `make top-check` | floorplan and scan targets of the placed level |
| `make signoff-function`, `make signoff-early` | sign-off's function checks, and its early constraint checks |

`NUM_CORES` sets the thread count of the flow (default 4). A stage of the flow is redone when the content of its inputs changes, not their dates (hashes in `build/flow/stamps`). `TOP_SLICE_VIEWS=grt` builds the top on views written from the slice's global route, so that the top can start while the slice is in detailed routing; a release build keeps the default, the slice's final views. `FLOW_ECO=1` puts the hold ECO (`flow/eco.tcl`) between detailed routing and the final stage; it is off by default (see `signoff/pending`).

## Own checks

`signoff` does not measure these, so the project's scripts do, each failing on a miss and on anything it cannot read:

| Target | Checks |
|---|---|
| `check-flat-timing` | setup and hold across the hierarchy in OpenSTA, both netlists with each slice's parasitics by instance, every corner and mode |
| `check-clock-slew` | slew at every pin of each level's clock tree, every corner and mode, against 60 ps |
| `check-clock-layers` | trunk wires below M5 in the slice or below M6 at the top, with pin-access stubs counted apart |
| `check-clock-tree` | skew (100 ps) and insertion (595 ps) from the top's `clk` port, flat, at every corner |
| `check-utilization` | the slice's utilization at floorplan (54% within 1.5 points) and the SLVT share of cells at each level (32%) |
| `check-scan-shift` | a shift simulation through every chain of each level |
| `sim-reset4` | a four-state Icarus simulation in which no control output is unknown after reset |

`make own-checks-bad` plants one fault for each of them (a widened core, SLVT cells, a weak clock buffer, a trunk segment on M3, delay buffers before a slice's clock pin, a lengthened data path, two swapped scan links, an unreset result-queue flag) and passes only when each check fails.
