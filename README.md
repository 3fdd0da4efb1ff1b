# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top: eight slices stacked in slice order, the column of queues and registers on the west side](runs/sf_top_route.png)

Release 1.0 is the release run R-1: `make signoff NUM_CORES=8` on a clean clone of commit 284a0dc with an empty build folder, which built both levels from synthesis, signed each off with `--record`, and ran the project's own checks; `signoff run --release` then ran on each level of it and failed on the same items (S-S11, S-T12). The design is **not signed off**. Each level misses sign-off by one data transition, 0.6 ps over the 120 ps limit (slice S-S10 and top S-T11, both SIGNOFF OPEN with 27 checks passed), and three of the project's own checks fail (clock slew in the slice by 1.3 ps, clock trunk layers at both levels, flat setup by 3.3 ps). Setup and hold pass in every mode and corner at both levels, and so do the router's check, the deck, drop, the bench, coverage and mutants. A swap of the slow nets' drivers to SLVT after the ECO (commit 3cab0ef) takes both pins under the limit on copies of R-1's layouts (X-S21). A second clean-checkout run on that commit (R-2) met every transition, setup and hold at both levels in sign-off's timing and electrical checks, but it stopped before its whole sign-off run. `runs/sixth_pass.rst` says what each run showed.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it. The one change since is a second reset register for the register file, loaded in the same cycle as the first, for the top's setup miss from the reset register into the register file's control registers (S-T8, -70.2 ps).

## Targets

Figures of release run R-1 (commit 284a0dc): the slice's final layout F-S6 and its sign-off run S-S10, the top's final layout F-T7 and S-T11, and the own checks O-6, all from the one `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice +0.9 ps, top +8.4 ps; flat -3.3 ps (a clock gate's enable in slice 0) | S-S10, S-T11, O-6 |
| Hold | slack >= 0 in every mode and corner | slice +8.1 ps, top +10.3 ps; flat +3.4 ps at FF | S-S10, S-T11, O-6 |
| Data transition | 120 ps | slice 1 pin over at SS (120.6 ps), top 1 pin (120.6 ps) | S-S10, S-T11 |
| Clock transition | 60 ps at every clock pin | slice 61.3 ps at SS on 1 pin; top 53.6 ps at most (SS) | O-6 (`make check-clock-slew`) |
| Clock skew, flat | at most 100 ps | 99.5 ps (SS), 49.0 ps (FF), 66.8 ps (TT) | O-6 (`make check-clock-tree`) |
| Insertion from the `clk` port, flat | at most 595 ps | 555.2 ps (SS), 341.6 ps (FF), 419.0 ps (TT); slice part 290.0 ps at SS against its 280 ps budget | O-6 (`make check-clock-tree`) |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 184.97 um below M5 on 18 nets, top 245.74 um below M6 on 12 nets | O-6 (`make check-clock-layers`) |
| Routing and drc | no marker | none at either level | S-S10, S-T11 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.27% (1.86 mV on VSS at 25.4 mW); top 1.32% (9.25 mV at 214.4 mW) | S-S10, S-T11 |
| SLVT share | at most 32% of cells at each level | slice 3.01%, top 0.31% | O-6 (`make check-utilization`) |
| Slice starting utilization | 54% | 53.86% at floorplan | O-6 (`make check-utilization`) |
| Die area | slice at most 16,900 um2, top at most 170,000 um2 | slice 16,528 um2, top 166,719 um2 | S-S10, S-T11 |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 23,851 routed, at `PUB_DEPTH` 4 | S-S10, F-S6 |
| Top size | about 15,000 cells | 13,936 after synthesis (each slice one cell), 22,445 routed | S-T11, F-T7 |

The testbench figures come from the bench runs inside S-S10 and S-T11. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check passes in the slice with the four survivors that `tb/mutants.rst` explains.

## Signed off and open

Sign-off passes every check at both levels but the data transition at SS, one pin on each (S-S10, S-T11), and the top's check that its slice is signed off, which follows. Release 1.0 goes out from R-1's layouts with these items open, each in `signoff/pending` with its figure:

- Data transition, one pin 0.6 ps over at each level. The ECO repaired transitions on the first route's extraction and then routed the layout again, which laid out long nets at up to 2.5 times their first length (54 slice pins in the fifth pass). It now repairs them again on its own global route, in rounds, which left one pin each. The driver swap of commit 3cab0ef is the fix for the next whole run.
- Clock slew in the slice, 61.3 ps against 60 ps, at a stray register leaf whose feed is far.
- Clock trunk layers, at both levels. The global router leaves some gated-clock trunk nets on M4 despite the clock layer range, and the detailed router takes others below their layers. Routing the trunk ahead of the signals, alone (X-S8) and within the flow (X-S22), did not close it.
- Flat setup, -3.3 ps into a result-queue clock gate's enable in slices 0, 1, 2, 5 and 7, from `res_ready`.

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

`NUM_CORES` sets the thread count of the flow (default 4). A stage of the flow is redone when the content of its inputs changes, not their dates (hashes in `build/flow/stamps`). `TOP_SLICE_VIEWS=grt` builds the top on views written from the slice's global route, so that the top can start while the slice is in detailed routing; a release build keeps the default, the slice's final views. The ECO after routing (`flow/eco.tcl`: transition, capacitance, hold and setup repair on the routed layout's extraction, then a full global route, rounds of transition repair on that route with incremental global routes, a full detailed route, then threshold voltage swaps on the routed layout by `flow/vt_swap.tcl`) runs between detailed routing and the final stage by default, and `FLOW_ECO=` leaves it out.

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
