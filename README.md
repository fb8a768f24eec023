# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![first routed layout: met1 to met4 wires, which still cross the SRAMs](runs/first_pass_routed.png)

The design is **not signed off**. RTL freeze was declared at commit `bb892f8`, and the outline
is fixed from that netlist (core 2,224.56 x 1,474.24 um). The freeze netlist was taken once
through every stage to GDS and the whole sign-off (`runs/flow_2_first_pass.rst`, the picture
above), but its global route overflowed, so that routed database is full of shorts and the
verdict rests on pending rows. Commit `1be2e21` then cut the reorder engine's table reads for
a reason from the capacity record (review finding 19), and the flow has taken that netlist to
the global route after the clock tree, which still overflows. The figures below name their run
and netlist. Slack, power and drop figures that rest on the SRAMs' typical-only Liberty are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 49,603 on `1be2e21` with the delay-mapping synthesis that timing needs; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script | `runs/synth_agreements.rst`, `runs/route_2_table_reads.rst` |
| Starting utilization, aspect | 48%, 1.5:1 | 48.0% of the freeze netlist, 1.5005; `1be2e21` fills the frozen core to 46.3% | `doc/spec.rst` (Sizes and outline), `make check-floorplan` |
| Density before the clock tree | at most 60% per region (plan) | all 13 regions within, highest E1 59.5% (`1be2e21`, 100 um west strip) | `runs/route_3_floorplan_trials.rst` |
| core_clk setup at placement, ss_100C_1v60 | WNS no worse than -0.67 ns | -0.053 ns, TNS -0.14 ns (estimate) | `runs/route_3_floorplan_trials.rst` |
| core_clk setup after the tree, ss_100C_1v60 | met | -0.015 ns, 1 endpoint (estimate, placement parasitics) | `runs/route_3_floorplan_trials.rst` |
| Hold after the tree, ff_n40C_1v95 | met | +0.097 ns core_clk | `runs/route_3_floorplan_trials.rst` |
| Global route | no overflow | 63,558 overflow at 85.2% usage after the tree (164,283 at freeze) | `runs/route_3_floorplan_trials.rst` |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,282 or 1,283 flops on `1be2e21`; the shift simulation flushed all 8 on the routed freeze netlist | `make check-floorplan`, `runs/flow_2_first_pass.rst` |
| Four-state check after each reset | no unknown control output | all 11 control outputs known in all 4 cases, on the synthesized, placed and routed freeze netlists; CI runs it on each synthesized netlist | `make four-state`, `runs/flow_2_first_pass.rst` |
| update_interval_cycles | at most 2 | 2.00 | `+test=workload` |
| release_interval_cycles | at most 1 | 1.00 | `+test=workload` |
| bar_latency_cycles | at most 7 | 7 in all twelve trials | `+test=bar_latency` |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench,coverage,mutants` |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.7% of branches | same run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | same run |
| Banned-class ECO changes, synthesized netlist | under 5% | 1.63% (811 instances) on `1be2e21`; 2.38% at freeze | `scripts/banned_cells.py` on `build/synth.v` |
| Detailed route, DRC, LVS, antennas | clean | freeze netlist only: 988,881 router violations, 231,461 DRC violations, 934 LVS shorts, 929 antenna nets (overflowing route) | `runs/flow_2_first_pass.rst` |
| Extracted timing, ss_100C_1v60 | met | freeze netlist only: core_clk setup -12.702 ns on detour parasitics; hold -1.452 ns in shift mode | `runs/flow_2_first_pass.rst` |
| Static IR drop | at most 3% per rail | freeze netlist: 0.112% VDD, 0.115% VSS (estimate) | `runs/flow_2_first_pass.rst` |
| Power, workload | reported | freeze netlist: 80.66 mW at tt_025C_1v80 (estimate) | `runs/flow_2_first_pass.rst` |
| Whole sign-off run | SIGNOFF PASS | freeze netlist: SIGNOFF OPEN, 21 checks pass, 8 open in `signoff/pending` | `runs/flow_2_first_pass.rst`, `runs/signoff.csv` |
| Banned-class share, routed netlist | under 5% | freeze netlist: 1.83% (1,153 of 62,845) | `runs/flow_2_first_pass.rst` |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; both Murphi models
(`make model`); the Python reference model and the twelve-run self-checking testbench, with
coverage above 90% and 29 of 30 mutants caught (20 of 20 in control); the whole RTL at full size
with its nine SRAMs, frozen at `bb892f8` and changed since only with a reason from a report;
the outline from the 48% rule; the constraints of both modes; every flow stage from synthesis
to GDS and the hand-off views, run once end to end on the freeze netlist; the scan shift
simulation, the four-state check and the floorplan and scan check; the rate goals (update 2.00,
release 1.00, BAR 7); the banned-class share; the density of every region before the tree; and,
on the first routed database, the checks size, structure, crossings, equiv, gatesim, placement,
macros, grid, power, IR drop, corners, parasitics, sdc, constrained and exceptions.

Open, each in `signoff/pending` with its figure:

- The global route overflows (review finding 19): 63,558 after the tree on `1be2e21` with the
  100 um west strip, against 164,283 at freeze. The table-read change took the spanning-tree
  wire from 3.90 to 3.17 m (`runs/route_2_table_reads.rst`). A second round of RTL, router
  settings and several floorplans followed (`runs/route_3_floorplan_trials.rst`). SRAMs in two
  rows with a band of logic nearly halve the trial overflow but leave one pin face of each
  descriptor bank on the 7.7 um edge channel, against the plan's 40 um rule; the version that
  meets the rule does worse than the columns. With the banks read on their band face (an
  estimate on an edited netlist) the rows give 21,133. The next step is RTL that uses each bank
  through its read-write port only, as the plan has it, and then that floorplan.
- No detailed route has been run on the current netlist, so routing, DRC, LVS, antennas,
  extracted slack, slew and capacitance stand at the freeze netlist's figures
  (`runs/flow_2_first_pass.rst`).
- Clocks: port skew was 0.826 ns against 0.5 on the first routed database. The tree is now built
  without insertion-delay balancing of the gated subtrees, which took setup after the tree from
  -0.769 to -0.075 ns and the hold buffers from 2,614 to 1,065, but leaves more port registers
  away from the mean (`runs/route_2_table_reads.rst`); port skew needs its own fix.
- The `rtl` check's proof was incomplete on the first routed netlist, because synthesis
  re-encoded three state machines; they now keep their declared encoding, which has not yet been
  proved on a routed netlist.
- One mutant survives: the first-bit flag of agreement 6 set on a fold, which only lengthens a
  walk by about a slot.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rro_pkg.sv` holds the sizing parameter `AGREEMENTS` |
| `tb/` | self-checking testbench and behavioural models of the two SRAM macros |
| `model/` | Python reference model, stimulus generator, Murphi models |
| `tests/cases/` | generated stimulus and expected results, and bad inputs for the project's own checks |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages from floorplan to GDS and the hand-off views |
| `scripts/` | floorplan and scan check, scan shift simulation, four-state check, banned-cell count |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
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
