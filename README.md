# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top: eight slices stacked in slice order, the column of queues and registers on the west side](runs/sf_top_route.png)

The design is **not signed off**. In this pass both levels were built with `make` on the committed flow and routed to GDS with no marker from the router, the slice without the earlier pass cap and the top on the slice's final views, and each had a whole `signoff` run in both modes. The slice's run S-S3 is OPEN (25 passed; open: drc, slack, electrical), the top's run S-T5 is OPEN (23 passed; open: macros, drc, slack, clocks, electrical, levels). `runs/third_pass.rst` says what each run showed and why, and where the runs left `make`'s normal course: the slice's global-route stamp was held with `make -o` after an edit of `flow/route_layers.tcl` that changes only the top's branch, the top's clock tree onward ran at 12 threads instead of 8, and the testbench was corrected after the layouts were built (it drove `scan_en` high before reset, which only the scan-inserted netlist sees). `make signoff` has not been run on a clean checkout.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it.

## Targets

Figures of the third pass: the slice's final layout F-S2 and sign-off run S-S3, the top's final layout F-T3 and sign-off run S-T5, and `make own-checks` on those layouts. The sign-off runs used the files of commit 75d6ae5; the layouts were built from the same flow files, with the departures that `runs/third_pass.rst` lists.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice -67.5 ps, top -63.0 ps (func); flat -77.8 ps | S-S3, S-T5, `make check-flat-timing` |
| Hold | slack >= 0 in every mode and corner | slice -8.1 ps at FF; top -6.6 ps at FF and -2.9 ps at TT; flat -20.6 ps at FF | S-S3, S-T5, `make check-flat-timing` |
| Data transition | 120 ps | slice 292 pins over at SS (worst 238.9 ps), top 40 (worst 141.4 ps) | S-S3, S-T5 |
| Clock transition | 60 ps at every clock pin | slice 88.9 ps at SS on 5 tree pins; top 106.6 ps at SS on 22 pins | `make check-clock-slew` |
| Clock skew, flat | at most 100 ps | 76.9 ps (SS), 64.5 ps (FF), 68.7 ps (TT) | `make check-clock-tree` |
| Insertion from the `clk` port, flat | at most 595 ps | 579.5 ps (SS), 379.4 ps (FF), 452.3 ps (TT); slice part 322.4 ps at SS against its 280 ps budget | `make check-clock-tree` |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 164.5 um below M5 on 16 nets, top 232.1 um below M6 on 16 nets; no wire on M8 | `make check-clock-layers`, S-T5 |
| Routing and drc | no marker | no router marker at either level; deck: slice 28 and top 343 V1.S.3 markers | S-S3, S-T5 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.293%; top 1.317% (9.2 mV at 213.5 mW) | S-S3, S-T5 |
| SLVT share | at most 32% of cells at each level | slice 1.07%, top 0.25% | `make check-utilization` |
| Slice starting utilization | 54% | 53.86% at floorplan | `make check-utilization` |
| Die area | slice at most 16,900 um2, top at most 170,000 um2 | slice 16,528 um2, top 166,719 um2 | S-S3, S-T5 |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 22,196 routed, at `PUB_DEPTH` 4 | S-S3, F-S2 |
| Top size | about 15,000 cells | 13,870 after synthesis (each slice one cell), 20,922 routed | S-T5, F-T3 |

The testbench figures come from the bench runs inside S-S3 and S-T5. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check catches 93.3% (control logic 90.0%) in the slice; `tb/mutants.rst` explains the four survivors.

## Open

The open items stand in `signoff/pending`, one row each. Setup misses at both levels come from long paths that routing left and that the ECO would have repaired: on the routed slice its repair met setup and hold at every corner, but its incremental detailed route stalled between 27 and 124 markers, so the ECO is off. The top's remaining setup misses run from the reset register down the column into the register file's control registers. Data transitions still break 120 ps on long nets behind repair buffers. Clock slew fails at the slice's SRAM clock buffers, which hang on a trunk net up to 79 um away, and at the top's far `cfg_clk` registers. Trunk wire still leaves its layers in detailed routing. The deck reports V1 corner spacing (V1.S.3) that the router does not check. The top's macro check fails because its synthesized database kept the abstract that synthesis read, which the committed flow now rewrites at the floorplan but no run has had yet.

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

`NUM_CORES` sets the thread count of the flow (default 4). A stage of the flow is redone when the content of its inputs changes, not their dates (hashes in `build/flow/stamps`). `TOP_SLICE_VIEWS=grt` builds the top on views written from the slice's global route, so that the top can start while the slice is in detailed routing; a release build keeps the default, the slice's final views. `FLOW_ECO=1` puts the ECO after routing (`flow/eco.tcl`: transition, hold and setup repair, then an incremental route) between detailed routing and the final stage; it is off by default because its detailed route stalls (run E-S2).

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
