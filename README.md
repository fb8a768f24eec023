# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![routed c028cf7: nine SRAMs, six in rows along the north and south core edges and three in the band of logic between them, with the wires that the overflowing route ran over them](runs/row_routed.png)

The design is **not signed off**. RTL freeze was declared at commit `bb892f8`, and the outline
is fixed from that netlist (core 2,224.56 x 1,474.24 um). Since then, each RTL change has had a
reason from a report or the review table: `1be2e21` cut the reorder engine's table reads (review
finding 19), and `c028cf7` uses the descriptor banks through one port with write buffers, as the
plan has it, so that the SRAMs can stand in two rows along the core edges (review findings 20 to
25). That netlist has been taken through every stage to GDS and the whole sign-off with the
flow of `19291ef` (`runs/route_5_row_route.rst`), as the freeze netlist was before
(`runs/flow_2_first_pass.rst`). Its global route still overflows, so the routed database is
full of shorts and the verdict rests on pending rows. The figures below name their run and
netlist. Slack, power and drop figures that rest on the SRAMs' typical-only Liberty are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 51,060 on `c028cf7` with the delay-mapping synthesis that timing needs; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script | `runs/synth_agreements.rst`, `runs/route_4_rows.rst` |
| Starting utilization, aspect | 48%, 1.5:1 | 48.0% of the freeze netlist, 1.5005; `c028cf7` fills the frozen core to 47.7% | `doc/spec.rst` (Sizes and outline), `make check-floorplan` |
| Density before the clock tree | at most 60% per region (plan) | 6 of 17 regions above: the streets around F, B and C at 60.4 to 64.2% (`c028cf7`) | `runs/route_4_rows.rst` |
| core_clk setup at placement, ss_100C_1v60 | WNS no worse than -0.67 ns | -0.059 ns, TNS -0.42 ns on `a7a9c7d` with the two-port floorplan, against -2.150 ns before the fragment reads moved (estimate) | `runs/place_8_fragment_reads.rst` |
| core_clk setup after the tree, ss_100C_1v60 | met | -1.247 ns at 52 endpoints: 16 clock-gate enables, the worst of them, and mostly the reorder engine's walk registers (estimate, placement parasitics) | `runs/route_4_rows.rst` |
| Hold after the tree, ff_n40C_1v95 | met | +0.095 ns core_clk, 482 hold buffers | `runs/route_4_rows.rst` |
| Global route | no overflow | 28,321 overflow at 78.2% usage after the tree on `c028cf7` (63,558 in the columns on `1be2e21`, 164,283 at freeze) | `runs/route_4_rows.rst` |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,324 or 1,325 flops on `c028cf7`; the shift simulation flushed all 8 on its routed netlist | `make check-floorplan`, `runs/route_5_row_route.rst` |
| Four-state check after each reset | no unknown control output | all 11 control outputs known in all 4 cases, on the synthesized and routed netlists of `c028cf7` and on the freeze netlists | `make four-state`, `runs/route_5_row_route.rst` |
| update_interval_cycles | at most 2 | 2.00, and 1.97 in the second handle run, which starts behind a BAR release; no part of either run is slower than 2 | `+test=workload` |
| release_interval_cycles, workload | at most 1 | 1.00 (1.12 before the walk held both bitmap words, 1.93 before the two-port descriptor banks) | `+test=workload` |
| release_interval_cycles, slowest run | at most 1 | 1.00 in every run that times a release; before the walk and fragment changes 3.12 in `defrag`, 2.00 in `window` and `resets`, 1.29 in `bank`, 1.75 in `random_mix`; `bar_latency` and `reset_crossings` time no release | every run, `bench_max_release_interval_cycles` |
| bar_latency_cycles | at most 7 | 7 in all twelve trials | `+test=bar_latency` |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench,coverage,mutants` |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | same run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; one survivor is equivalent and the other changes only the walk's bitmap reads, as the specification (Verification) shows | same run |
| Banned-class ECO changes, synthesized netlist | under 5% | 1.60% (819 instances) on `c028cf7`; 2.38% at freeze | `scripts/banned_cells.py` on `build/synth.v` |
| Detailed route, DRC, LVS, antennas | clean | `c028cf7`: 100,421 router violations after 4 iterations, 31,326 DRC violations, 1,003 LVS shorts, 979 antenna nets (overflowing route; freeze netlist 988,881, 231,461, 934 and 929) | `runs/route_5_row_route.rst` |
| Extracted timing, ss_100C_1v60 | met | `c028cf7`: core_clk setup -9.741 ns at 1,881 endpoints on detour parasitics, no repair after the tree; hold -0.920 ns (func), -2.531 ns (shift) | `runs/route_5_row_route.rst` |
| Port skew, clock-pin slew | 0.5 ns at port registers, 150 ps | `c028cf7`: core_clk 1.320 ns at ss_100C_1v60; 309.5 ps at tt_025C_1v80 | `runs/route_5_row_route.rst` |
| Static IR drop | at most 3% per rail | `c028cf7`: 0.115% VDD, 0.122% VSS (estimate) | `runs/route_5_row_route.rst` |
| Power, workload | reported | `c028cf7`: 81.25 mW at tt_025C_1v80, 60.63 mW of it in the SRAMs (estimate) | `runs/route_5_row_route.rst` |
| Whole sign-off run | SIGNOFF PASS | `c028cf7`: SIGNOFF OPEN, 21 checks pass, 8 open in `signoff/pending` | `runs/route_5_row_route.rst`, `runs/signoff.csv` |
| Banned-class share, routed netlist | under 5% | `c028cf7`: 1.29% (766 of 59,198); freeze netlist 1.83% | `runs/route_5_row_route.rst` |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; both Murphi models
(`make model`); the Python reference model and the twelve-run self-checking testbench, with
coverage above 90% and 29 of 30 mutants caught (19 of 20 in control), the two survivors
described in the specification (Verification); the whole RTL at full size
with its nine SRAMs, frozen at `bb892f8` and changed since only with a reason from a report or
the review table; the outline from the 48% rule; the constraints of both modes; every flow stage
from synthesis to GDS and the hand-off views, run end to end on the freeze netlist and on
`c028cf7`; the scan shift simulation, the four-state check and the floorplan and scan check, all
passing on the routed netlist of `c028cf7`; the update, release and BAR rate goals (2.00, 1.00,
7, on the RTL only); the
banned-class share; and, on the routed database of `c028cf7`, the checks size, structure,
crossings, equiv, gatesim, placement, macros, grid, power, IR drop, corners, parasitics, sdc,
constrained and exceptions.

Open, each in `signoff/pending` or the review table with its figure:

- The global route overflows (review findings 19 and 23): 28,321 after the tree on `c028cf7`,
  against 63,558 in the columns on `1be2e21` and 164,283 at freeze. The streets beside the band
  SRAMs are filled by the wires of the units placed in them, and the router spills the rest over
  the SRAMs. The whole band stands at 57 to 64% density before the tree, so no region can take
  cells from the streets: holding them to 45% moved the crowding east and gave 66,673 after the
  tree (`runs/route_5_row_route.rst`).
- Routing, DRC, LVS and antennas follow from that route: 100,421 router violations, 31,326 DRC
  violations, 1,003 LVS shorts and 979 antenna nets on the routed database of `c028cf7`.
- Slack: setup after the tree misses by 1.247 ns at 52 endpoints on placement estimates, the
  worst at clock-gate enables of the reorder engine, whose gates sit about 2.7 ns ahead of the
  registers that drive their enables. A copy of each gate for every cluster of its registers
  made it worse (-2.174 ns). On the routed database, with detours and no repair, setup is
  -9.741 ns and hold -2.531 ns in shift mode.
- Clocks: core_clk port skew 1.320 ns against 0.5 at ss_100C_1v60, and clock-pin slew 309.5 ps
  against 150 at tt_025C_1v80, on the routed database.
- Electrical: 1,438 pins over the slew limit and 417 over capacitance at ss_100C_1v60 on detoured
  nets, and 70 ports without a port buffer, which the flow does not insert yet.
- The `rtl` check's random runs find 56 differences, led by the reserved descriptor bits
  `desc_tdata[63:49]` in cycle 0, although the proof now holds for all 148 outputs.
- Density before the tree: the streets around F, B and C reach 60.4 to 64.2% against the plan's
  60% (`floorplan.density_*` in `signoff/pending`).
- A control mutant of the draw survives: the walk's `current_missing` held at 0, which changes
  only which bitmap word a walk reads first. Sign-off set it aside on the RTL before `9bd4861`,
  and no run tells it apart, so it needs a better test (specification, Verification).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rro_pkg.sv` holds the sizing parameter `AGREEMENTS` |
| `tb/` | self-checking testbench and behavioural models of the two SRAM macros |
| `model/` | Python reference model, stimulus generator, Murphi models |
| `tests/cases/` | generated stimulus and expected results, and bad inputs for the project's own checks |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages from floorplan to GDS and the hand-off views |
| `scripts/` | floorplan and scan check, scan shift simulation, four-state check, banned-cell count, clock gates enabled from input ports |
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
and scan check with its failing cases, and the four-state check with its failing case. The full
build to GDS and the whole sign-off run is `make signoff`, which takes hours and runs outside CI.
