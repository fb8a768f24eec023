# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![routed cd9a250 in the third clean-checkout run: nine SRAMs, six in rows along the north and south core edges and three in the band of logic between them, with the wires that the overflowing route ran over them](runs/signoff_3_routed.png)

**Release 1.0** is declared on `1bb9e0a` (`runs/release_1_signoff.rst`). The figures below come
from a third `make signoff` in a clean checkout of `cd9a250` (`runs/signoff_3_clean_checkout.rst`),
the first from a clean checkout with the tree stage's lengthening fix (`329fb08`) and the ECO's
third legalization (`6dda85c`). **Neither design is signed off.** The global route after the
tree overflows by 48,289, so the run used `ALLOW_ROUTING_FAULTS=1` and one detailed-route
iteration, and every layout and extracted-timing check inherits the overflow. Both sign-off runs
failed only their `record` check; run again with `--record` on that build, both designs give
SIGNOFF OPEN: 21 checks pass on the frozen design and 22 on the ECO, and every failing check
stands in `signoff/pending` with its figure and cause. Slack, power and drop figures rest on the
SRAMs' typical-only Liberty and are estimates.

Since that run the tree stage has changed (`d9cca2f`): it takes out the builder's delay
buffers, buffers the `core_clk` pin, sizes every tree buffer to its load and balances the
branches from timing (`runs/cts_2_tree_sizing.rst`). On the run's own placement this cut the
tree from 45,332 to 23,853 um2, the hold cells from 2,268 to 769 and the overflow of the route
after the tree from 48,289 to 44,413, and took setup after the tree from -0.423 to -0.180 ns.
That stage has run only to the global route, not through `make signoff`, so the table below
keeps the figures of `cd9a250` and gives the new tree stage's own figures where they differ.
The other later commits add run records, the wire measurement by net class
(`runs/wire_1_by_class.rst`), an option for unit seeds in global placement that the flow
leaves off, and the placer's density setting, which gave the same placement when the global
stage was repeated with it (`runs/signoff_3_clean_checkout.rst`). The rate limits now bind the
slowest run of the testbench that measures each rate.

## Targets and results

Both columns come from the run on `cd9a250` unless a row names another run.

| Target | Specification | Frozen design | Kit-update ECO |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 51,706 after synthesis with the delay-mapping script that timing needs; 49,180 by sign-off's count without buffers and ties; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script (`runs/synth_agreements.rst`) | 60,265 placed: 766 added, 2,953 changed in master, none removed, 6.25% (`make check-eco`; sign-off counts 6.17%) |
| Outline | aspect 1.5:1 at 48%, fixed at freeze | die 2,244.80 x 1,496.00 um (3,358,221 um2), 48.17% at the floorplan (`make check-floorplan`) | same die, core, pins and SRAM places (`make check-eco`; sign-off's frozen check passes) |
| Density before the tree | at most 60% per region (plan) | 9 of 17 regions above, 61.3 to 67.4% | not judged |
| Standard-cell area | | 410,643 um2 synthesized, 602,414 um2 with taps after the tree (68.5% of the rows; 583,920 by sign-off's count, which leaves out taps): scan swap 34% of the growth, tree 24%, placement repair 19%, hold 12%, taps 10% (`runs/area_1_growth.rst`); 564,800 um2 after the tree stage of `d9cca2f` (`runs/cts_2_tree_sizing.rst`) | 607,017 um2 by sign-off's count |
| Setup after the tree and its repair, ss_100C_1v60 | met | -0.423 ns at 69 endpoints; -0.180 ns at 2 with the tree stage of `d9cca2f` on the same placement (estimates) | |
| Global route after the tree | no overflow | 48,289 at 84.1% usage; 44,413 at 82.8% with the tree stage of `d9cca2f`; 36,618 with the adjustment set by layer, 15,401 with none (`runs/route_7_adjustment.rst`) | reroute of 9,984 nets on the frozen route |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,289 flops, 12 lockup latches; the shift simulation flushed all 8 on the routed netlist | all 8 flushed on the ECO netlist |
| Four-state check after each reset | no unknown control output | all 4 cases pass on the routed netlist | all 4 cases pass |
| Update interval, slowest run (`bench_max_update_interval_cycles`) | at most 2 | 2 in every run | RTL unchanged |
| Release interval, slowest run (`bench_max_release_interval_cycles`) | at most 1 | 1 in every run that times a back-to-back release | RTL unchanged |
| BAR latency, slowest run (`bench_max_bar_latency_cycles`) | at most 7 | 7 in every run | RTL unchanged |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% of 30, 70% of 20 in control | 12 of 12 runs; 98.7% of lines, 98.0% of branches; 29 of 30, 19 of 20; both survivors are argued equivalent in the specification (Verification) | RTL unchanged |
| Banned-class cells | none after the ECO, at most 8% changed | 819 in the routed netlist | 0 left, 6.25% changed |
| Detailed route | clean | 245,891 router violations after one iteration; sign-off: 36,948 markers, 70,854 shorts, no opens | 480,677 after the reroute; 40,055 markers, 107,071 shorts, no opens |
| DRC, antennas | clean | 55,501 DRC violations, 951 antenna nets | 122,588, 792 |
| LVS | clean | 975 shorts and 136,922 wires on the SRAMs' inner met1, no opens | 938 shorts, no opens |
| Extracted setup, 5% OCV | met | core_clk -8.951 ns at ss_100C_1v60 at 1,645 endpoints, no repair after the tree; met at tt_025C_1v80 (+0.888 ns) | -5.164 ns at 1,849 endpoints on the updated kit; output setup -6.302 ns |
| Extracted hold | met | -1.531 ns (func, ss), -0.598 ns (func, ff), -1.658 ns (shift, ss); removal and pulse width met | -0.175 ns (func, ss, 3 endpoints), -1.826 ns (shift, ss) |
| Port skew, clock-pin slew | 0.5 ns at port registers, 150 ps at tt_025C_1v80 | core_clk 2.062 ns (2 of 666 over), rx_clk 0.835 ns; 1,490.9 ps on 743 of 10,324 pins | 2.137 ns, 0.929 ns; 1,680.0 ps |
| Slew and capacitance | Liberty and SDC limits | 1,909 and 571 pins over at ss_100C_1v60, on detoured nets | 950 and 191 |
| Static IR drop | at most 3% per rail | 0.113% VDD, 0.126% VSS (estimate) | 0.104%, 0.119% (estimate) |
| Power, workload | reported | 81.96 mW at tt_025C_1v80, 60.63 mW of it in the SRAMs (estimate) | 82.96 mW (estimate) |
| `rtl` check | proof and random runs agree | passes: 24 points rest on random runs, none differs (`runs/synth_3_constants.rst`) | passes |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 21 pass, record failed, 7 open; OPEN after `--record` | SIGNOFF FAIL: 22 pass, record failed, 7 open; OPEN after `--record` |

## What is closed and what is open

Closed:

- The specification, the interface specification, the review table (31 findings, each with its
  covering test or run), both Murphi models (`make model`), the Python reference model and the
  twelve-run self-checking testbench.
- The RTL at full size with its nine SRAMs. It meets the update, release and BAR figures in
  every run (2, 1, 7), with coverage and mutants above their bars.
- The outline from the 48% rule, the constraints of both modes, and every flow stage from
  synthesis to GDS and the hand-off views, run end to end from a clean checkout of `cd9a250`,
  the tree stage with its `rx_clk` balancing, port-register lengthening and `shift_hold` stage
  among them.
- The scan shift simulation, the four-state check, the floorplan and scan check, the feed-point
  check and the check that no clock gate takes an input port in its enable.
- The kit-update scripts and their test (`make kit kit-test`), the ECO stages (`make eco`), the
  ECO's check against the frozen database (`make check-eco`, with its failing copies) and its
  sign-off configuration (`signoff/faience_rro_eco.toml`).
- The hand-off views of both designs (`make handoff`, `make handoff-eco`) and the integration
  notes (`doc/integration.rst`, whose figures name the release run).
- In the run on `cd9a250`, the checks design, size, bench, coverage, mutants, gatesim, equiv,
  rtl, structure, crossings, placement, macros, grid, power, IR drop, corners, parasitics, sdc,
  constrained, exceptions and goals on both designs, and frozen on the ECO; and every other step
  of `make signoff`: four-state and scan shift on both netlists, the ECO with `check-eco` and its
  failing cases, and the feed points of both designs.
- The tree stage's lengthening fault of the run on `aa240a2`, mended in `329fb08`: from a clean
  checkout no register-tree net sits behind one buffer for a port register (pulse width and
  removal met, core_clk port skew 3.017 to 2.062 ns, clock-pin slew 5,147.6 to 1,490.9 ps). The
  ECO's legalization placed every cell at its second try, so the third try of `6dda85c` was not
  exercised in this run.

Failed in the run on `cd9a250` and recorded since:

- record, on both designs: setup and hold moved from the recorded figures, and the ECO's change
  share too. They were recorded from the run's build with `signoff run --record`, which then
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
  `runs/place_10_unit_seeds.rst`). The block is not routed clean, so
  routing, DRC, LVS, antennas, extracted slack, port skew, clock slew and the electrical limits
  of both designs stand at the figures of the overflowing route.
- Setup after the tree misses by 0.423 ns at 69 endpoints in the run on `cd9a250`, and by
  0.180 ns at 2 endpoints with the tree stage of `d9cca2f` on the same placement (placement
  parasitics). The new tree misses the plan's insertion of about 3 ns (4.09 ns), a third of the
  old tree's area (53%) and 0.25 m of clock wire (0.403 m).
- Density before the tree is above the plan's 60% in 9 of 17 regions.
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
flow through global placement, scan stitching and detailed placement with both modes' constraints
(`make ci-flow`), `signoff run signoff/faience_rro.toml --early build/place.odb`, the floorplan
and scan check, the check of clock gates enabled from input ports, the kit update's test and the
four-state check, each of the project's checks with its failing case. The full build to GDS, the
ECO, the hand-off views of both designs and the whole sign-off run of both is `make signoff`,
which runs outside CI. It took 3 hours 5 minutes at `THREADS=8` in the run on `cd9a250`, 1 hour
46 minutes of it to the frozen design's sign-off. While the global
route overflows it needs `ALLOW_ROUTING_FAULTS=1` and a bound such as `ROUTE_ITERATIONS=1`. Each
of its steps runs even when an earlier one fails, and `build/reports/signoff_steps.txt` lists
their verdicts.
