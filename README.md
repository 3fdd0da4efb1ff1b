# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top: eight slices stacked in slice order, the column of queues and registers on the west side](runs/sf_top_route.png)

The design is **not signed off**. In this pass both levels were built again from an empty build folder with `make` on the committed flow, each with the post-route ECO, which is now on by default and ends with a full detailed route. The slice's sign-off run S-S5 is OPEN (25 passed; open: routing, slack, electrical) and the top's run S-T8 is OPEN (25 passed; open: routing, slack, electrical, levels). Both levels pass the deck for the first time, since the grid's rail via stacks now get M2 end caps, but those caps, added after routing, break the router's M2 end-of-line rule against signal wires. The committed flow therefore adds them with the grid instead. A slice built that way (trial X-S7) routed with no marker and passed sign-off's routing and deck checks, but no level has yet been built that way with the ECO and signed off whole. `runs/fourth_pass.rst` says what each run showed and why, and where the runs left `make signoff`'s course: its stages ran as separate `make` targets, and its sign-off runs and own checks were started by their own command lines. `make signoff` has not been run whole on a clean checkout.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it.

## Targets

Figures of the fourth pass: the slice's final layout F-S3 and sign-off run S-S5, the top's final layout F-T5 and sign-off run S-T8, and `make own-checks` on those layouts (O-4). The layouts were built from the files of commit e9e7cf9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice -83.3 ps, top -70.2 ps (func); flat -83.3 ps | S-S5, S-T8, O-4 |
| Hold | slack >= 0 in every mode and corner | slice -1.5 ps at FF on one scan link; top met at every corner; flat -8.2 ps at SS, -5.8 ps at TT, -3.2 ps at FF | S-S5, S-T8, O-4 |
| Data transition | 120 ps | slice 265 pins over at SS (worst 273.8 ps), top 11 (worst 134.2 ps) | S-S5, S-T8 |
| Clock transition | 60 ps at every clock pin | slice 77.0 ps at SS on 1 pin; top 65.6 ps at SS on 2 trunk buffer pins | O-4 (`make check-clock-slew`) |
| Clock skew, flat | at most 100 ps | 86.2 ps (SS), 50.8 ps (FF), 60.8 ps (TT) | O-4 (`make check-clock-tree`) |
| Insertion from the `clk` port, flat | at most 595 ps | 590.5 ps (SS), 367.0 ps (FF), 445.6 ps (TT); slice part 317.5 ps at SS against its 280 ps budget | O-4 (`make check-clock-tree`) |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 183.22 um below M5 on 17 nets, top 319.93 um below M6 on 15 nets | O-4 (`make check-clock-layers`) |
| Routing and drc | no marker | deck clean at both levels; router's check: slice 7,899 and top 2,241 M2 end-of-line markers at the rail via caps | S-S5, S-T8 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.233% (1.63 mV at 25.4 mW); top 1.320% (9.24 mV at 213.9 mW) | S-S5, S-T8 |
| SLVT share | at most 32% of cells at each level | slice 3.14%, top 1.67% | O-4 (`make check-utilization`) |
| Slice starting utilization | 54% | 53.86% at floorplan | O-4 (`make check-utilization`) |
| Die area | slice at most 16,900 um2, top at most 170,000 um2 | slice 16,528 um2, top 166,719 um2 | S-S5, S-T8 |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 23,114 routed, at `PUB_DEPTH` 4 | S-S5, F-S3 |
| Top size | about 15,000 cells | 13,870 after synthesis (each slice one cell), 21,244 routed | S-T8, F-T5 |

The testbench figures come from the bench runs inside S-S5 and S-T8. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check passes in the slice with the four survivors that `tb/mutants.rst` explains.

## Open

The open items stand in `signoff/pending`, one row each. The ECO meets setup and hold against the first route's extraction, but it routes the whole layout again, and the second route took setup back to -83.1 ps in the slice and -70.0 ps at the top. Long nets carry 24% more capacitance once routed than the estimate that repair works with (run X-S6), so repair before routing leaves setup and data transitions short that sign-off then reads. The top's setup misses run from the reset register down the column into the register file's control registers. The rail via caps now go in with the grid (commit be96e1d, clean under sign-off's routing and deck checks in X-S7, not yet signed off whole). Trunk wire still leaves its layers in detailed routing, and the top's two trunk buffers on such a net break the clock slew limit. Flat timing misses hold by up to 8.2 ps at the top's request queues, and its shift mode times a path from `scan_en` to `scan_out` that sign-off holds constant.

## What is where

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of `sf_top`, four-state reset bench, macro and clock-gate models for simulation, and the record of the surviving mutants |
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
| `make views` | the hand-off views in `build/views`, each read back once, with a manifest |
| `make slice-check`, `make top-check` | floorplan and scan targets of the placed level |
| `make signoff-function`, `make signoff-early` | sign-off's function checks, and its early constraint checks |

`NUM_CORES` sets the thread count of the flow (default 4). A stage of the flow is redone when the content of its inputs changes, not their dates (hashes in `build/flow/stamps`). `TOP_SLICE_VIEWS=grt` builds the top on views written from the slice's global route, so that the top can start while the slice is in detailed routing; a release build keeps the default, the slice's final views. The ECO after routing (`flow/eco.tcl`: transition, capacitance, hold and setup repair, then a full detailed route) runs between detailed routing and the final stage by default, and `FLOW_ECO=` leaves it out.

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
