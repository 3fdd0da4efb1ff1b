# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed slice: four macros on the south edge, lookups in the two channels, the strip above](runs/sf_slice_place.png)

The design is **not signed off**. Both levels are placed at the real clock with the grade on; clock trees, routing, GDS and the whole sign-off run are not done yet. The figures below come from the runs named in `runs/runs.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice -15.1 ps, top -54.1 ps, after placement with ideal clocks (estimate) | P-S5, P-T5 |
| Hold at FF | slack >= 0 in every mode | slice +0.9 ps, top +14.0 ps, after placement (estimate) | P-S5, P-T5 |
| Shift mode timing | slack >= 0 | not measured | |
| Maximum transition | 60 ps clock, 120 ps data | not measured | |
| SLVT share | at most 32% of cells at each level | 0%: the flow offers no SLVT cell (not measured by a script yet) | |
| Clock skew | at most 100 ps | not measured (no clock tree yet) | |
| Insertion delay | at most 595 ps from the top `clk` port | not measured | |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | not measured | |
| Slice starting utilization | 54% | 53.8% at floorplan | P-S5 |
| Static IR drop | 0.4% slice, 1.6% top, 2% in all | not measured | |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 18,628 placed, 15,759 after synthesis | P-S5 |
| Top size | about 15,000 cells | 13,616 after synthesis | P-T5 |

The placement figures were taken on the RTL and flow of commit 099bfcd. Later commits changed the snoop encoding and one scan exception, which the next run of the flow will measure.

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
