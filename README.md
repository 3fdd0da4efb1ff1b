# Gerfalcon-SF

Gerfalcon-SF is the partial-tag snoop filter of an automotive eight-core cluster. It keeps a 16-bit entry (14-bit hashed partial tag, valid and odd parity) for every line of every core's 256 KB, 8-way private cache, and answers each core's request with the other cores that may hold the line and the snoop to send them. It is built in ASAP7 at 900 MHz under a 15-year ageing grade as eight hardened slices (`sf_slice`, four `fakeram7_64x256` each) under a top (`sf_top`), with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top: eight slices stacked in slice order, the column of queues and registers on the west side](runs/sf_top_route.png)

Sign-off passes at both levels in a whole clean run. Run R-10, `make signoff NUM_CORES=12` on a clean clone of commit a4fb6df with an empty build folder, gave SIGNOFF PASS for `sf_slice` (S-S20, 28 checks passed) and for `sf_top` (S-T21, 29 passed), each with `--record`. The block does **not yet meet all its targets**, so it is not signed off: the project's clock trunk layer check fails at both levels on R-10's layouts, and it stands in `signoff/pending` with its figures and cause. Every other own check passes on R-10's layouts, flat timing among them (setup +5.2 ps at SS, hold +8.0 ps at FF). `runs/eleventh_pass.rst` says what each run showed and which figures came from the make command itself.

The flow now routes the clock trunk as a stage of its own (`flow/trunk_route.tcl`), a fifth approach to the trunk layers, tried on copies of R-10's databases and not yet in a whole run. In the slice it leaves 8.32 um below M5 on 3 nets, where R-10 has 166.88 um on 10, and the detailed route and the ECO keep its wires (X-S31, X-S32); a slice built that way passed every sign-off check but one, with two data transitions over the limit after the ECO (X-S34). At the top the stage did not end clean and is off. `runs/twelfth_pass.rst` records these runs.

Release 1.0 is the earlier release run R-1 on commit 284a0dc, which missed sign-off by one data transition at each level (S-S10, S-T11, SIGNOFF OPEN); `runs/sixth_pass.rst` records it, and the integration notes carry its figures.

## RTL freeze

The RTL is frozen at commit cdcdfee. A later change to `rtl/` needs a reason from a report, a review case or a failing test, and the commit names it. Two changes have been made since. The first is a second reset register for the register file, loaded in the same cycle as the first, for the top's setup miss from the reset register into the register file's control registers (S-T8, -70.2 ps). The second (commit 7282b81) keeps the register port's read data steady through a `rst_n` reset: the register file remembers an answered request until `port_request` falls, so a request held across the reset is acknowledged again without a second access, and `cfg_rdata` can no longer load a word that the `clk` side is rewriting. The bench test `cfgreset` failed 70 of its 378 reads before that change.

## Targets

Figures of run R-10 (commit a4fb6df, `make signoff NUM_CORES=12` on a clean clone with an empty build folder): the slice's final layout F-S12 and its sign-off run S-S20, the top's final layout F-T13 and its sign-off run S-T21, all made by that one make command, and the own checks O-13, which ran by hand on R-10's final databases with the committed scripts while the make command was still in its sign-off runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, derates on | slack >= 0 in every mode | slice +5.2 ps, top +19.9 ps; flat +5.2 ps | S-S20, S-T21, O-13 |
| Hold | slack >= 0 in every mode and corner | slice +8.0 ps, top +4.5 ps; flat +8.0 ps at FF (func), +5.5 ps at FF (shift) | S-S20, S-T21, O-13 |
| Data transition | 120 ps | met at both levels | S-S20, S-T21 |
| Clock transition | 60 ps at every clock pin | slice 53.2 ps, top 52.7 ps at most (SS) | O-13 (`make check-clock-slew`) |
| Clock skew, flat | at most 100 ps | 83.8 ps (SS), 48.4 ps (FF), 61.1 ps (TT) | O-13 (`make check-clock-tree`) |
| Insertion from the `clk` port, flat | at most 595 ps | 542.4 ps (SS), 342.1 ps (FF), 415.0 ps (TT); slice part 287.3 ps at SS against its 280 ps budget | O-13 (`make check-clock-tree`) |
| Clock trunk layers | M5-M6 in the slice, M6-M7 at the top | slice 166.88 um below M5 on 10 nets, top 216.01 um below M6 on 17 nets | O-13 (`make check-clock-layers`) |
| Routing and drc | no marker | none at either level | S-S20, S-T21 |
| Static IR drop | 0.4% slice, 1.6% top | slice 0.24% (1.67 mV at 25.5 mW); top 1.32% (9.26 mV at 214.5 mW) | S-S20, S-T21 |
| SLVT share | at most 32% of cells at each level | slice 4.18%, top 0.62% | O-13 (`make check-utilization`) |
| Slice starting utilization | 54% | 53.86% at floorplan | O-13 (`make check-utilization`) |
| Die area | slice at most 16,900 um2, top at most 170,000 um2 | slice 16,528 um2, top 166,719 um2 | S-S20, S-T21 |
| Latency without contention | at most 8 cycles | 5 cycles | testbench run `latency` |
| Throughput | 4 requests per clock | 4.00 | testbench run `workload` |
| Slice size | about 22,000 cells | 16,990 after synthesis, 24,032 routed, at `PUB_DEPTH` 4 | S-S20, F-S12 |
| Top size | about 15,000 cells | 13,936 after synthesis (each slice one cell), 21,921 routed | S-T21, F-T13 |

The testbench figures come from the bench runs inside S-S20 and S-T21. Sign-off's coverage reads 100% of lines and branches at both levels, and its mutant check passes in the slice with the four survivors that `tb/mutants.rst` explains.

## Signed off and open

Sign-off passes every check at both levels in R-10 (S-S20, S-T21), as it did in R-6, R-8 and R-9. One own check fails on R-10's layouts and stands in `signoff/pending` with its figures and cause:

- Clock trunk layers, at both levels. On R-10's layouts the slice has 166.88 um below M5 on 10 nets and the top 216.01 um below M6 on 17. The global router leaves some trunk nets below the clock layer range where the trunk layer's straps take a whole row of its grid (X-S33), and the detailed route and the ECO take more below. The trunk route stage of this pass, the fifth approach, leaves 8.32 um on 3 nets in the slice on R-10's global route (X-S31), and the detailed route and the ECO keep its wires (X-S32). The last three nets are leaf buffers placed among the clock gates that they drive, where the windows of neighbouring pins join; that needs a change at placement, which was not tried. At the top the stage did not end clean once M8 was kept out of it (263 markers, most of them on M6, which the slices' abstracts block), so the top's flow leaves its trunk to the detailed route as before (X-T11). No whole run has carried the stage yet.

Flat timing passes in R-10 (setup +5.2 ps at SS, hold +8.0 ps at FF), where R-9 read -26.5 ps of setup from the `res_ready` ports into the slices. The slices' timing views now carry the grade's derates (commit f541c72), and the slice pads `res_ready`'s short paths itself (commit f5faa0c), so the top put 8 hold buffers on the `res_ready` nets instead of 28. The flat_timing row has left `signoff/pending`. Flat skew, clock slew, utilization, scan shift and the four-state reset run pass too.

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
| `make signoff` | `flow-all` with a whole `signoff run` of each level with `--record`, the project's own checks, the four-state reset run and the bad-input runs. The slice is signed off while the top is laid out, and the top is signed off beside the own checks, which run side by side at four threads each |
| `make own-checks` | the project's own checks on the final layouts (below) |
| `make own-checks-bad` | each own check once on a deliberately bad input; passes only if every check fails there |
| `make views` | the hand-off views in `build/views`, each read back once, with a manifest |
| `make slice-check`, `make top-check` | floorplan and scan targets of the placed level (`check-floorplan` below runs the same script on both levels) |
| `make signoff-function`, `make signoff-early` | sign-off's function checks, and its early constraint checks |

`NUM_CORES` sets the thread count of the flow (default 4). A stage of the flow is redone when the content of its inputs changes, not their dates (hashes in `build/flow/stamps`). `TOP_SLICE_VIEWS=grt` builds the top on views written from the slice's global route, so that the top can start while the slice is in detailed routing; a release build keeps the default, the slice's final views. Between the global and the detailed route, the slice's clock trunk is routed alone on its own layers (`flow/trunk_route.tcl`: the trunk nets by the trunk layer check's own rule, which takes the nets of the clock port and of every clock buffer, inverter or clock gate that drives no register or macro clock pin, guides on the trunk layers with a stack at each pin, and the layers below blocked outside a window round each trunk pin), and the detailed route (`flow/detail_route_trunk.tcl`) and the ECO keep those wires. A trunk net that the stage cannot route clean is handed back with its global route to the detailed route. `TRUNK_ROUTE` in each level's `layout.mk` turns the stage on; it is off at the top, where the stage did not end clean (X-T11), so the top's trunk is routed with the signals. The ECO after routing (`flow/eco.tcl`: transition, capacitance, hold and setup repair on the routed layout's extraction, then a full global route, rounds of setup, hold, transition and capacitance repair on that route with incremental global routes, a full detailed route of at most 24 passes, after which each power via stack that holds a marker is taken away and the layout routed again from its wires in a session of its own (`flow/route_again.tcl`), threshold voltage swaps on the routed layout by `flow/vt_swap.tcl`, then a transition repair by `flow/slew_repair.tcl` of any data pin still within a twentieth of the limit, which routes only the nets it changes, in a session of its own, and keeps its result only where it routes clean at no cost in slack) runs between detailed routing and the final stage by default, and `FLOW_ECO=` leaves it out.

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
