# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of run R-15: eight slices stacked in slice order, the column of queues and registers on the west side](runs/sf_top_route_r15.png)

The last whole run is R-15: `make signoff NUM_CORES=14` on a clean clone of commit dc1b52d with an empty build folder, run once from start to end (`runs/eighteenth_pass.rst`). Commit dc1b52d differs from d886b4d only in records, and the commits after it change only records, pictures and documents. It gave SIGNOFF PASS for `sf_slice` (S-S24, 28 checks passed) and SIGNOFF PASS for `sf_top` (S-T24, 29 checks passed), each with `--record`. The block still does **not meet all its targets**, so it is not signed off: the clock trunk layers at both levels stand in `signoff/pending` with their figures and causes.

Release 1.0 is the earlier release run R-1 on commit 284a0dc, which missed sign-off by one data transition at each level (S-S10, S-T11, SIGNOFF OPEN); `runs/sixth_pass.rst` records it, and the integration notes carry its figures.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it. Two changes have been made since. The first is a second reset register for the register file, loaded in the same cycle as the first, for the top's setup miss from the reset register into the register file's control registers (S-T8, -70.2 ps). The second (commit 7282b81) keeps the register port's read data steady through a `rst_n` reset: the register file remembers an answered request until `port_request` falls, so a request held across the reset is acknowledged again without a second access, and `cfg_rdata` can no longer load a word that the `clk` side is rewriting.

## Targets

Figures of run R-15 (commit dc1b52d, `make signoff NUM_CORES=14` on a clean clone): the slice's final layout F-S15 and its sign-off run S-S24, the top's final layout F-T16 and its sign-off run S-T24, and the own checks O-19, all made by that make command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice +2.4 ps, top +35.7 ps; flat +2.4 ps | S-S24, S-T24, O-19 |
| Hold | slack >= 0 in every mode and corner | slice +6.2 ps, top +6.8 ps; flat +6.2 ps at FF (func), +6.2 ps at FF (shift) | S-S24, S-T24, O-19 |
| Data transition | 120 ps | met at both levels | S-S24, S-T24 |
| Clock transition | 60 ps at every clock pin | slice 52.4 ps, top 48.4 ps at most (SS) | O-19 (`make check-clock-slew`) |
| Clock skew, flat | at most 100 ps | 92.2 ps (SS), 48.4 ps (FF), 63.0 ps (TT) | O-19 (`make check-clock-tree`) |
| Insertion from the `clk` port, flat | at most 595 ps | 572.6 ps (SS), 355.4 ps (FF), 433.3 ps (TT); slice part 287.5 ps at SS, over its 280 ps budget, and top part 272.5 to 278.1 ps, within its 280 ps | O-19 (`make check-clock-tree`) |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 9.41 um below M5 on 3 nets, top 135.75 um below M6 on 12 nets (`signoff/pending`) | O-19 (`make check-clock-layers`) |
| Routing and drc | no marker | none at either level | S-S24, S-T24 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.24% (1.67 mV at 25.5 mW); top 1.32% (9.27 mV at 215.1 mW) | S-S24, S-T24 |
| SLVT share | at most 32% of cells at each level | slice 5.01%, top 1.08% | O-19 (`make check-utilization`) |
| Slice starting utilization | 54% | 53.86% at floorplan | O-19 (`make check-utilization`) |
| Die area | slice at most 16,900 um2, top at most 170,000 um2 | slice 16,528 um2, top 166,719 um2 | S-S24, S-T24 |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 24,055 routed, at `PUB_DEPTH` 4 | S-S24, F-S15 |
| Top size | about 15,000 cells | 14,175 after synthesis (each slice one cell), 23,791 routed | S-T24, F-T16 |

The testbench figures come from the bench runs inside S-S24 and S-T24. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check passes in the slice with the four survivors that `tb/mutants.rst` explains.

## Signed off and open

Both levels pass every sign-off check in R-15 (S-S24, S-T24). The top's port paths meet setup and hold at every corner and mode, and every clock pin of both levels is at or below 60 ps at SS, FF and TT. The one target that R-15 misses stands in `signoff/pending` with its figures and cause:

- Clock trunk layers, at both levels: the slice has 9.41 um below M5 on 3 nets and the top 135.75 um below M6 on 12. The slice's trunk route stage leaves those three nets, leaf buffers placed among the clock gates that they drive, where the windows of neighbouring pins join; that needs a change at placement, which was not tried. At the top the stage did not end clean once M8 was kept out of it (263 markers, most of them on M6, which the slices' abstracts block), so the top's flow leaves its trunk to the detailed route (X-T11).

Flat timing, flat skew and insertion, clock transition, utilization, scan shift, the four-state reset run and the floorplan check at both levels pass in R-15 (O-19), and each own check failed on its bad input in the same command (9 of 9).

## What is where

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of `sf_top`, the register port crossing checks that the project's own bench build binds into the design, four-state reset bench, macro and clock-gate models for simulation, and the record of the surviving mutants |
| `model/` | Python reference model, its checks, and the Murphi protocol and pipeline models |
| `tests/cases/` | directed vectors from the reference model and the Murphi counterexample cases |
| `constraints/` | grade set-up script and the SDC of each level, by mode |
| `flow/` | ORFS configuration and hooks of each level: floorplan, pins, macros, power grid, scan, clock trees, routing layers, clock trunk route, hold ECO, bump feed points |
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
| `make slice-cts`, `slice-grt`, `slice-trunk`, `slice-route`, `slice-final`, `slice-abstract` | the slice's clock tree, global route, clock trunk route, detailed route, final layout with GDS, and its timing and layout views |
| `make top-cts`, `top-grt`, `top-trunk`, `top-route`, `top-final` | the same stages of the top, on the slice's views |
| `make flow-all` | every level to GDS in order, and the top's bump feed points |
| `make signoff` | `flow-all` with a whole `signoff run` of each level with `--record`, the project's own checks, the four-state reset run and the bad-input runs. The slice is signed off while the top is laid out. The top is then signed off on every core, and the own checks follow, side by side at four threads each |
| `make own-checks` | the project's own checks on the final layouts (below) |
| `make own-checks-bad` | each own check once on a deliberately bad input; passes only if every check fails there |
| `make views` | the hand-off views in `build/views`, each read back once, with a manifest |
| `make slice-check`, `make top-check` | floorplan and scan targets of the placed level (`check-floorplan` below runs the same script on both levels) |
| `make signoff-function`, `make signoff-early` | sign-off's function checks, and its early constraint checks |

`NUM_CORES` sets the thread count of the flow (default 4). A stage of the flow is redone when the content of its inputs changes, not their dates (hashes in `build/flow/stamps`). `TOP_SLICE_VIEWS=grt` builds the top on views written from the slice's global route, so that the top can start while the slice is in detailed routing; a release build keeps the default, the slice's final views. Between the global and the detailed route, the slice's clock trunk is routed alone on its own layers (`flow/trunk_route.tcl`: the trunk nets by the trunk layer check's own rule, which takes the nets of the clock port and of every clock buffer, inverter or clock gate that drives no register or macro clock pin, guides on the trunk layers with a stack at each pin, and the layers below blocked outside a window round each trunk pin), and the detailed route (`flow/detail_route_trunk.tcl`) and the ECO keep those wires. A trunk net that the stage cannot route clean is handed back with its global route to the detailed route. `TRUNK_ROUTE` in each level's `layout.mk` turns the stage on; it is off at the top, where the stage did not end clean (X-T11), so the top's trunk is routed with the signals. The ECO after routing (`flow/eco.tcl`: transition, capacitance, hold and setup repair on the routed layout's extraction, then a full global route, rounds of setup, hold, transition and capacitance repair on that route with incremental global routes, a full detailed route of at most 24 passes, after which each power via stack that holds a marker is taken away and the layout routed again from its wires in a session of its own (`flow/route_again.tcl`), threshold voltage swaps on the routed layout by `flow/vt_swap.tcl`, then a transition repair by `flow/slew_repair.tcl` of any data pin still within a twentieth of the limit, which routes only the nets it changes, in a session of its own, and keeps its result only where no marker touches those nets and slack is not lost) runs between detailed routing and the final stage by default, and `FLOW_ECO=` leaves it out. Its last step, `flow/port_repair.tcl`, times the port paths of the routed layout at each corner and mode in sessions of their own, with that corner's libraries alone and the sign-off constraints, so that each port budget counts from the register clock pin that sign-off picks on that layout (`flow/port_check.tcl`). Where a port path misses, the session of its corner swaps threshold voltages on the path, which keeps the wires, until it reads 3 ps, and the check runs again; `5_route.odb` is replaced only once every port path meets.

## Own checks

`signoff` does not measure these, so the project's scripts do, each failing on a miss and on anything it cannot read:

| Target | Checks |
|---|---|
| `check-floorplan` | the floorplan and scan targets of each placed level: macro places, channels, pin sides and order, taps, and every scan chain traced from `scan_in` to `scan_out` |
| `check-flat-timing` | setup and hold across the hierarchy in OpenSTA, both netlists with each slice's parasitics by instance, every corner and mode |
| `check-clock-slew` | slew at every pin of each level's clock tree, every corner and mode, against 60 ps |
| `check-clock-layers` | trunk wires below M5 in the slice or below M6 at the top, with pin-access stubs counted apart |
| `check-clock-tree` | skew (100 ps) and insertion (595 ps) from the top's `clk` port, flat, at every corner |
| `check-utilization` | the slice's utilization at floorplan (54% within 1.5 points) and the SLVT share of cells at each level (32%) |
| `check-scan-shift` | a shift simulation through every chain of each level |
| `sim-reset4` | a four-state Icarus simulation in which no control output is unknown after reset |

`make own-checks-bad` plants one fault for each of them (two swapped links in the top's chain 16, a widened core, SLVT cells, a weak clock buffer, a trunk segment on M3, delay buffers before a slice's clock pin, a lengthened data path, two swapped scan links, an unreset result-queue flag) and passes only when each check fails.
