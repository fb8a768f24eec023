# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![routed 39030b3 in the fourth clean-checkout run: nine SRAMs, six in rows along the north and south core edges and three in the band of logic between them, with the wires that the overflowing route ran over them](runs/signoff_4_routed.png)

**Release 1.0** is declared on `1bb9e0a` (`runs/release_1_signoff.rst`) and still builds from
it. The figures below come from a fourth `make signoff` in a clean checkout of `39030b3`
(`runs/signoff_4_clean_checkout.rst`), the first with the reworked tree stage of `d9cca2f`,
which takes out the builder's delay buffers, buffers the `core_clk` pin, sizes every tree buffer
to its load and balances the branches from timing (`runs/cts_2_tree_sizing.rst`). **Neither
design is signed off.** The global route after the tree overflows by 44,413, so the run used
`ALLOW_ROUTING_FAULTS=1` and one detailed-route iteration, and every layout and extracted-timing
check inherits the overflow. Both sign-off runs failed only their `record` check; run again with
`--record` on that build, both designs give SIGNOFF OPEN: 21 checks pass on the frozen design
and 22 on the ECO, and every failing check stands in `signoff/pending` with its figure and
cause. Slack, power and drop figures rest on the SRAMs' typical-only Liberty and are estimates.
The netlist and placement of that run are those of `cd9a250`, the third run, whose figures the
run records keep for comparison.

Since that run the update queue keeps the 32-bit words of its entries in spare rows 400 to 431
of descriptor banks D0 and D1, behind a four-entry head cache, in place of 1,088 flops
(`77b79d0`, merged after the run; `runs/arch_1_queue_memory.rst`, review rows in
`doc/design_review.rst`). Each word has a copy in both banks, so the queue always finds one that
the release walk leaves free, and the interface, the 32 entries and the rates (2, 1 and 7) are
unchanged. On its own synthesis and placement at eight threads, run to the global route after the
tree and not yet through `make signoff`, it gives 50,904 cells and 9,535 flops (51,706 and
10,312), 543,433 um2 after the tree (564,801), a utilization of 45.4% at the floorplan (47.5%
on `39030b3`; 48% at freeze, on the same outline), spanning 3.162 m (3.293), a trial route of
31,922 (33,786) and 44,413 to 37,487 overflow on the route after the tree, with setup after the
tree at -0.330 ns on 7 endpoints (-0.180 on 2). The table below keeps the figures of the full
run on `39030b3`.

## Targets and results

Both columns come from the run on `39030b3` (`runs/signoff_4_clean_checkout.rst`) unless a row
names another run.

| Target | Specification | Frozen design | Kit-update ECO |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 51,706 after synthesis with the delay-mapping script that timing needs; 49,180 by sign-off's count without buffers and ties; 58,430 placed after the tree and route; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script (`runs/synth_agreements.rst`) | 59,425 placed: 995 added, 2,474 changed in master, none removed, 5.94% (`make check-eco`; sign-off counts 5.84%) |
| Outline | aspect 1.5:1 at 48%, fixed at freeze | die 2,244.80 x 1,496.00 um (3,358,221 um2), 48.17% at the floorplan (`make check-floorplan`) | same die, core, pins and SRAM places (`make check-eco`; sign-off's frozen check passes) |
| Density before the tree | at most 60% per region (plan) | 9 of 17 regions above, 61.3 to 67.4% | not judged |
| Standard-cell area | | 410,643 um2 synthesized, 564,800 um2 with taps after the tree (64.3% of the rows), 546,510 by sign-off's count, which leaves out taps; 602,414 um2 after the old tree of `cd9a250` (`runs/area_1_growth.rst`) | 568,820 um2 by sign-off's count |
| Clock tree (plan figures in the specification, Clock tree) | insertion about 3 ns at ss, a third of the old tree's area, under 0.25 m of wire, hold cells in the hundreds | 2,284 buffers, 23,853 um2 (53% of 45,332); core_clk mean arrival 4.09 ns at the tree, 4.71 ns on the routed database; 0.403 m of clock wire; 769 hold cells (`runs/cts_2_tree_sizing.rst`) | frozen tree |
| Setup after the tree and its repair, ss_100C_1v60 | met | -0.180 ns at 2 endpoints (placement parasitics, estimate) | |
| Global route after the tree | no overflow | 44,413 at 82.75% usage (spanning length 3.293 m, 67% of the router's derated 4.89 m); 48,289 at 84.1% with the old tree on `cd9a250`; 36,618 with the adjustment set by layer, 15,401 with none (`runs/route_7_adjustment.rst`) | reroute of 9,318 nets on the frozen route |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,289 flops, 12 lockup latches; the shift simulation flushed all 8 on the routed netlist | all 8 flushed on the ECO netlist |
| Four-state check after each reset | no unknown control output | all 4 cases pass on the routed netlist | all 4 cases pass |
| Update interval, slowest run (`bench_max_update_interval_cycles`) | at most 2 | 2 in every run | RTL unchanged |
| Release interval, slowest run (`bench_max_release_interval_cycles`) | at most 1 | 1 in every run that times a back-to-back release | RTL unchanged |
| BAR latency, slowest run (`bench_max_bar_latency_cycles`) | at most 7 | 7 in every run | RTL unchanged |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% of 30, 70% of 20 in control | 12 of 12 runs; 98.7% of lines, 98.0% of branches; 29 of 30, 19 of 20; both survivors are argued equivalent in the specification (Verification) | RTL unchanged |
| Banned-class cells | none after the ECO, at most 8% changed | 820 in the routed netlist | 0 left, 5.94% changed |
| Detailed route | clean | 229,442 router violations after one iteration; sign-off: 37,132 markers, 67,079 shorts, no opens | 417,103 after the reroute; 39,537 markers, 95,648 shorts, no opens |
| DRC, antennas | clean | 51,492 DRC violations, 938 antenna nets | 100,821, 831 |
| LVS | clean | 962 shorts and 124,687 wires on the SRAMs' inner met1, no opens | 968 shorts, no opens |
| Extracted setup, 5% OCV | met | core_clk -13.410 ns at ss_100C_1v60 at 1,773 endpoints, no repair after the tree; -0.536 ns at tt_025C_1v80; output setup -0.321 ns at `scan_out[1]` | -9.986 ns at 1,873 endpoints on the updated kit; output setup -6.761 ns |
| Extracted hold | met | -1.624 ns (func and shift, ss), -0.710 ns (func, ff); removal and pulse width met | -0.271 ns (func, ss, 1 endpoint), -1.219 ns (shift, ss) |
| Port skew, clock-pin slew | 0.5 ns at port registers, 150 ps at tt_025C_1v80 | core_clk 1.934 ns (42 of 666 over), rx_clk 0.812 ns; 1,894.9 ps on 2,554 of 10,324 pins | 1.891 ns, 0.886 ns; 2,139.8 ps |
| Slew and capacitance | Liberty and SDC limits | 1,904 and 550 pins over at ss_100C_1v60, on detoured nets | 960 and 186 |
| Static IR drop | at most 3% per rail | 0.112% VDD, 0.121% VSS (estimate) | 0.097%, 0.114% (estimate) |
| Power, workload | reported | 79.16 mW at tt_025C_1v80 (estimate) | 80.02 mW (estimate) |
| `rtl` check | proof and random runs agree | passes: 24 points rest on random runs, none differs (`runs/synth_3_constants.rst`) | passes |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 21 pass, record failed, 7 open; OPEN after `--record` | SIGNOFF FAIL: 22 pass, record failed, 7 open; OPEN after `--record` |

## What is closed and what is open

Closed:

- The specification, the interface specification, the review table (38 findings, each with its
  covering test or run), both Murphi models (`make model`), the Python reference model and the
  twelve-run self-checking testbench, with a directed test of the update queue's rate under a
  one-bank release walk (`make queue-walk`).
- The RTL at full size with its nine SRAMs. It meets the update, release and BAR figures in
  every run (2, 1, 7), with coverage and mutants above their bars.
- The outline from the 48% rule, the constraints of both modes, and every flow stage from
  synthesis to GDS and the hand-off views, run end to end from a clean checkout of `39030b3`,
  the reworked tree stage, its `rx_clk` balancing, port-register lengthening and the `shift_hold`
  stage among them.
- The scan shift simulation, the four-state check, the floorplan and scan check, the feed-point
  check and the check that no clock gate takes an input port in its enable.
- The kit-update scripts and their test (`make kit kit-test`), the ECO stages (`make eco`), the
  ECO's check against the frozen database (`make check-eco`, with its failing copies) and its
  sign-off configuration (`signoff/faience_rro_eco.toml`).
- The hand-off views of both designs (`make handoff`, `make handoff-eco`) and the integration
  notes (`doc/integration.rst`, whose figures name the release run).
- In the run on `39030b3`, the checks design, size, bench, coverage, mutants, gatesim, equiv,
  rtl, structure, crossings, placement, macros, grid, power, IR drop, corners, parasitics, sdc,
  constrained, exceptions and goals on both designs, and frozen on the ECO; and every other step
  of `make signoff`: four-state and scan shift on both netlists, the ECO with `check-eco` and its
  failing cases, and the feed points of both designs.
- The tree stage's lengthening fault of the run on `aa240a2`, mended in `329fb08`: from a clean
  checkout no register-tree net sits behind one buffer for a port register (pulse width and
  removal met, core_clk port skew 3.017 to 2.062 ns, clock-pin slew 5,147.6 to 1,490.9 ps in the
  run on `cd9a250`). The ECO's legalization placed every cell at its second try in the runs on
  `cd9a250` and `39030b3`, so the third try of `6dda85c` was not exercised.

Failed in the run on `39030b3` and recorded since:

- record, on both designs: setup, cell area and power moved from the recorded figures, and on the
  ECO also hold, wire length and the change share. They were recorded from the run's build with `signoff run --record`, which then
  gave SIGNOFF OPEN on both.

Open, each in `signoff/pending` with its figure:

- The global route overflows on every floorplan and netlist tried: 28,321 after the tree on
  `c028cf7`, 29,431 with the two-port banks (`9b3dfd0`), 50,530 on `35ada57` and 48,289 on
  `cd9a250`, whose standard cells fill 68.5% of the rows after the tree. Without any layer
  adjustment it still overflows by 15,401, then mostly from units that the placer puts on both
  sides of a band SRAM; with met4's adjustment at 0.0 it overflows by 36,618, mostly on met1 to
  met3, since the streets run east to west and met4 is vertical. Three columns, rows at the core
  edges, streets held to 45%, a clock-gate copy per register cluster, F and C swapped, a tree of
  smaller buffers, the adjustment flat and by layer, and cuts of the placement repair, the hold
  margin and the leaf buffers are recorded (`runs/route_1_capacity.rst` to
  `runs/route_7_adjustment.rst`, `runs/area_1_growth.rst`). Since then the wire has been
  measured by net class (3.345 m after the tree, 68% of the router's derated resource against a
  budget of 60%), and four changes at its causes are recorded: the stock synthesis script
  (trial route 32,319 against 33,786, placed setup -2.730 ns; `runs/synth_4_stock_mapping.rst`),
  the sized tree balanced from timing (44,413 after the tree, kept;
  `runs/cts_2_tree_sizing.rst`), the agreement table laid out as an array (143,790;
  `runs/place_9_table_array.rst`) and units seeded in their planned areas (45,232;
  `runs/place_10_unit_seeds.rst`). The full run on `39030b3` with the new tree overflows by
  44,413. The update queue's entry words in spare descriptor rows (`77b79d0`) take that to 37,487
  on the route after the tree (`runs/arch_1_queue_memory.rst`); its first version in D2 alone
  gave 32,842 but let a one-bank release walk slow the updates, and one run per variant does not
  separate the design's effect from the placer's scatter. The block is not routed clean, so
  routing, DRC, LVS, antennas, extracted slack, port skew, clock slew and the electrical limits
  of both designs stand at the figures of the overflowing route.
- Setup after the tree misses by 0.180 ns at 2 endpoints in the run on `39030b3` (0.423 ns at
  69 with the old tree on `cd9a250`), and by 0.330 ns at 7 endpoints on the netlist of `77b79d0`,
  worst at a read-address pin of D1 (placement parasitics). The new tree misses the plan's insertion of about 3 ns (4.09 ns), a third of the
  old tree's area (53%) and 0.25 m of clock wire (0.403 m).
- Density before the tree is above the plan's 60% in 9 of 17 regions on `39030b3` and in 7 of 17
  on `77b79d0` (worst above B, 68.0%).
- Two mutants are equivalent by the arguments in the specification (Verification), and
  sign-off's analysis of neither finishes, so both stay survivors.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rro_pkg.sv` holds the sizing parameter `AGREEMENTS` |
| `tb/` | self-checking testbench and behavioural models of the two SRAM macros |
| `model/` | Python reference model, stimulus generator, Murphi models |
| `tests/cases/` | generated stimulus and expected results, and bad inputs for the project's own checks |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages from floorplan to GDS and the hand-off views |
| `scripts/` | floorplan and scan check, scan shift simulation, four-state check, banned-cell count and free room beside each banned cell, clock gates enabled from input ports, kit update, ECO check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |

## Tools

The build uses the tools installed on the machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the sky130A PDK with its SRAM macros
(`$PDK_ROOT`). Sign-off is the installed `signoff` command, which the project needs and does not
contain. `make model` needs rumur (Debian package `rumur`) and runs outside CI.

## Test command

    bash .ci/run

It runs `signoff run signoff/faience_rro.toml --only lock,design,bench,coverage,mutants`, the
update queue's rate test, the flow through global placement, scan stitching and detailed placement with both modes' constraints
(`make ci-flow`), `signoff run signoff/faience_rro.toml --early build/place.odb`, the floorplan
and scan check, the check of clock gates enabled from input ports, the kit update's test and the
four-state check, each of the project's checks with its failing case. The full build to GDS, the
ECO, the hand-off views of both designs and the whole sign-off run of both is `make signoff`,
which runs outside CI. It took 3 hours 3 minutes at `THREADS=8` in the run on `39030b3`, 1 hour
52 minutes of it to the frozen design's sign-off. While the global
route overflows it needs `ALLOW_ROUTING_FAULTS=1` and a bound such as `ROUTE_ITERATIONS=1`. Each
of its steps runs even when an earlier one fails, and `build/reports/signoff_steps.txt` lists
their verdicts.
