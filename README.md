# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed slice: four macros on the south edge, lookups in the two channels, the strip above](runs/sf_slice_place.png)

The design is **not signed off**. Both levels are placed at the real clock with the grade on, and both have been through a first clock tree and global route; detailed routing, GDS and the whole sign-off run are not done. The figures below come from the runs named in `runs/runs.rst`, on commit 629b0f7 unless the run says otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice -51.8 ps after placement; top +41.6 ps at registers, -110.2 ps at scan outputs, after placement (estimates, ideal clocks); slice -401.9 ps at global route | P-S7, P-T6, G-S2 |
| Hold at FF | slack >= 0 in every mode | slice +5.0 ps at global route; top -27.8 ps after its clock tree | G-S2, C-T1 |
| Shift mode timing | slack >= 0 | not measured | |
| Maximum transition | 60 ps clock, 120 ps data | clock: 8 slice pins at 60 to 62 ps, 90 top pins over 60 ps (worst 119 ps), after the clock tree | C-S1, C-T1 |
| SLVT share | at most 32% of cells at each level | 0.00% at both levels | `make check-utilization` at the clock-tree stage |
| Clock skew | at most 100 ps | 151.9 ps flat at SS (slice flops alone about 37 ps) | `make check-clock-tree` at the clock-tree stage, C-S1 |
| Insertion delay | at most 595 ps from the top `clk` port | over: slice 258 to 295 ps (budget 280), top slice pins 323 ps (budget 280), top registers up to 704 ps | C-S1, C-T1 |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice trunk on M5-M6; top trunk ends on M2-M5 (not measured by a script) | C-T1 |
| Slice starting utilization | 54% | 53.82% at floorplan | `make check-utilization` |
| Static IR drop | 0.4% slice, 1.6% top, 2% in all | not measured | |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 18,477 placed, 15,759 after synthesis, at `PUB_DEPTH` 4 | P-S7, S-D |
| Top size | about 15,000 cells | 18,901 placed, 12,579 without buffers | P-T6 |

The testbench figures come from `make bench` on commit 629b0f7. Mutants: the slice's bench catches 28 of 30 and 18 of 20 in control logic, the top's 30 of 30 and 17 of 20 (sign-off's mutant check on commit 2634dd8). Coverage passed at the top on commit 76c6f99.

## Open

The open items stand in `signoff/pending`. The main ones: the slice's compare cycle loses about 400 ps at global route to nets that detour round the macro row between its two channels, insertion is over budget at both levels, the top's trunk ends are below M6, the top's own scan chains end far from their pins, and nothing is routed to GDS yet. The project's own checks (`make own-checks`) ran on the clock-tree databases with estimated loads: utilization and SLVT share pass (53.82%, 0%), the scan shift simulation passes through all 20 chains, and clock slew, flat insertion and skew (703.6 ps, 151.9 ps) and flat timing fail. The trunk layer check needs routed clock nets and has not run on the design. `make signoff` is written but has not been run.

## What is where

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of `sf_top`, four-state reset bench, macro and clock-gate models for simulation |
| `model/` | Python reference model, its checks, and the Murphi protocol and pipeline models |
| `tests/cases/` | directed vectors from the reference model and the Murphi counterexample cases |
| `constraints/` | grade set-up script and the SDC of each level, by mode |
| `flow/` | ORFS configuration and hooks of each level: floorplan, pins, macros, power grid, scan |
| `scripts/` | CI steps and the floorplan check |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Tools

You need the machine's `signoff` command, which is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 and, for `make model`, Rumur (`apt-get install rumur`).

## Use

The test command, which CI runs, is:

```sh
make ci
```

It runs the reference model's checks, `signoff` on lock, design, bench and mutants of both levels, the four-state reset simulation, the slice flow through placement with the floorplan and scan check, the top's synthesis and the early constraint checks of both levels. Other targets:

| Target | Does |
|---|---|
| `make test` | model checks, every testbench run, four-state reset run |
| `make bench` | every testbench run in Verilator |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make slice-place`, `make top-place` | each level through detailed placement in `build/flow` |
| `make slice-check`, `make top-check` | floorplan and scan targets of the placed level |
| `make signoff-function`, `make signoff-early` | sign-off's function checks, and its early constraint checks |

`NUM_CORES` sets the thread count of the flow (default 4).
