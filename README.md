# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top: eight slices stacked in slice order, the column of queues and registers on the west side](runs/sf_top_route.png)

Sign-off passes at both levels from a clean checkout: run R-3, `make signoff NUM_CORES=6` on a clean clone of commit 54c3992 with an empty build folder, built both levels from synthesis and gave SIGNOFF PASS for `sf_slice` (S-S14, 28 checks passed) and for `sf_top` (S-T15, 29 passed), each run with `--record`. The block does **not yet meet all its targets**: four of the project's own checks fail on R-3's layouts (clock slew in the slice, 61.3 ps against 60 ps on one pin; clock trunk layers at both levels; flat clock skew, 110.3 ps against 100 ps at SS; flat timing, setup -3.8 ps and hold -1.3 ps across the slice boundary), and each stands in `signoff/pending` with its cause. The flow at the head of the repository is newer than R-3's and has not been through a whole sign-off run. Its ECO repairs setup and hold on its own global route before transitions (commit 61175d8), the top's clock balance orders its taps by name (commit f115be6), and the stray-leaf move and the boundary margins are back in the flow (commit 9dc3405). Run R-6, `make signoff NUM_CORES=8` on a clean clone of 9dc3405, routed the slice with setup +7.1 ps and hold +8.3 ps in a partial sign-off and a worst clock slew of 52.3 ps, which the own clock slew check passes (X-S25, run by hand), and routed the top with no marker; the top's ECO and the whole sign-off had not run when this was written. `runs/seventh_pass.rst` and `runs/eighth_pass.rst` say what each run showed.

Release 1.0 is the earlier release run R-1 on commit 284a0dc, which missed sign-off by one data transition at each level (S-S10, S-T11, SIGNOFF OPEN); `runs/sixth_pass.rst` records it, and the integration notes carry its figures.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it. The one change since is a second reset register for the register file, loaded in the same cycle as the first, for the top's setup miss from the reset register into the register file's control registers (S-T8, -70.2 ps).

## Targets

Figures of run R-3 (commit 54c3992): the slice's final layout F-S7 and its sign-off run S-S14, the top's final layout F-T8 and S-T15, and the own checks O-8, all from the one `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice +8.1 ps, top +0.3 ps; flat -3.8 ps (TNS -19.2 ps) into a result-queue clock gate's enable from `res_ready` | S-S14, S-T15, O-8 |
| Hold | slack >= 0 in every mode and corner | slice +8.1 ps, top +4.1 ps; flat -1.3 ps at FF from the slices' status outputs into the register file | S-S14, S-T15, O-8 |
| Data transition | 120 ps | met at both levels | S-S14, S-T15 |
| Clock transition | 60 ps at every clock pin | slice 61.3 ps at SS on 1 pin (a stray register leaf); top 53.9 ps at most (SS) | O-8 (`make check-clock-slew`) |
| Clock skew, flat | at most 100 ps | 110.3 ps (SS), 57.7 ps (FF), 76.3 ps (TT) | O-8 (`make check-clock-tree`) |
| Insertion from the `clk` port, flat | at most 595 ps | 570.6 ps (SS), 353.2 ps (FF), 432.1 ps (TT); slice part 290.0 ps at SS against its 280 ps budget | O-8 (`make check-clock-tree`) |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 184.97 um below M5 on 18 nets, top 244.36 um below M6 on 14 nets | O-8 (`make check-clock-layers`) |
| Routing and drc | no marker | none at either level | S-S14, S-T15 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.27% (1.86 mV on VSS at 25.4 mW); top 1.32% (9.25 mV at 214.4 mW) | S-S14, S-T15 |
| SLVT share | at most 32% of cells at each level | slice 3.22%, top 0.31% | O-8 (`make check-utilization`) |
| Slice starting utilization | 54% | 53.86% at floorplan | O-8 (`make check-utilization`) |
| Die area | slice at most 16,900 um2, top at most 170,000 um2 | slice 16,528 um2, top 166,719 um2 | S-S14, S-T15 |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 23,851 routed, at `PUB_DEPTH` 4 | S-S14, F-S7 |
| Top size | about 15,000 cells | 13,936 after synthesis (each slice one cell), 22,407 routed | S-T15, F-T8 |

The testbench figures come from the bench runs inside S-S14 and S-T15. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check passes in the slice with the four survivors that `tb/mutants.rst` explains.

## Signed off and open

Sign-off passes every check at both levels (S-S14, S-T15). These own checks fail on R-3's layouts, each in `signoff/pending` with its figure and cause:

- Clock slew in the slice, 61.3 ps against 60 ps, at a stray register leaf whose feed is 100 um away. Moving the leaf part of the way to its feed is in the flow again (commit 9dc3405), and the own check passes on R-6's slice at 52.3 ps (X-S25), but no whole sign-off run has carried it yet.
- Clock trunk layers, at both levels. The global router leaves some trunk nets below their layers despite the clock layer range (X-S20 in the slice, X-T3 for the top's odd root net), and the detailed router takes others below. Routing the trunk ahead of the signals, alone (X-S8) and within the flow (X-S22), did not close it.
- Flat clock skew at SS, 110.3 ps: from an SRAM clock pin in slice 6 (460.3 ps) to a crossbar register of the top (570.6 ps). R-2's top, built by the same flow, read 101.2 ps, and R-1's 99.5 ps.
- Flat timing: setup -3.8 ps from `res_ready` into a result-queue clock gate's enable, and hold -1.3 ps at FF from the slices' `stat_*` outputs into the register file. The slice's timing views read these boundaries 21 ps (setup) and 7.3 ps (hold) better than flat timing (X-S24); flow margins for both are in the flow again (commit 9dc3405), and flat timing has not yet read a layout built with them.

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
