# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![first routed layout: met1 to met4 wires, which still cross the SRAMs](runs/first_pass_routed.png)

The design is **not signed off**. RTL freeze was declared at commit `bb892f8`, and the outline
is fixed from that netlist (core 2,224.56 x 1,474.24 um). The block has been taken once through
every stage to GDS and the whole sign-off (`runs/flow_2_first_pass.rst`), but its global route
overflows, so the routed database is full of shorts and the verdict rests on pending rows. The
netlist asks for about a quarter more wire than met1 to met4 carry in the outline
(`runs/route_1_capacity.rst`). The figures below come from the runs named in the last column,
on the netlist of `55697c4` (equal to that of the freeze RTL) unless that column says otherwise.
Slack, power and drop figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 53,933 with the delay-mapping synthesis that timing needs; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script | `runs/synth_agreements.rst`, `runs/place_5_reorder_rework.rst` |
| Starting utilization, aspect | 48%, 1.5:1 | 48.0% of the scan-ready netlist, 1.5005 | `doc/spec.rst` (Sizes and outline), `runs/place_3_scan_ready_outline.rst` |
| Density before the clock tree | at most 60% per region (plan) | 11 of 13 regions within; W1 61.9%, centre north street 61.6% | `runs/place_6_freeze.rst` |
| core_clk setup at placement, ss_100C_1v60 | WNS no worse than -0.67 ns | -0.334 ns, TNS -0.96 ns, 5 of 19,506 endpoints (estimate) | `runs/place_6_freeze.rst` |
| core_clk setup after the tree, ss_100C_1v60 | met | -1.546 ns, TNS -19.0 ns, 52 endpoints (estimate, placement parasitics) | `runs/place_6_freeze.rst` |
| Hold after the tree, ff_n40C_1v95 | met | +0.095 ns core_clk, +0.119 ns lite_clk, +0.113 ns rx_clk | `runs/place_6_freeze.rst` |
| Global route | no overflow | 164,283 overflow, 105.7% of capacity, after the tree; spanning-tree wire 81% of the derated resource | `runs/place_6_freeze.rst`, `runs/route_1_capacity.rst` |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,263 or 1,264 flops, 12 lockup latches; the shift simulation flushed all 8 on the routed netlist | `make check-floorplan`, `runs/flow_2_first_pass.rst` |
| Four-state check after each reset | no unknown control output | all 11 control outputs known in all 4 cases, on the synthesized, placed and routed netlists | `make four-state`, `runs/flow_2_first_pass.rst` |
| update_interval_cycles | at most 2 | 2.00 | `+test=workload` |
| release_interval_cycles | at most 1 | 1.00 | `+test=workload` |
| bar_latency_cycles | at most 7 | 7 in all twelve trials | `+test=bar_latency` |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench,coverage,mutants` |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.2% of branches | same run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | same run |
| Banned-class ECO changes at freeze | under 5% | 2.38% (1,281 instances) | `scripts/banned_cells.py` on `build/synth.v` |
| Detailed route, DRC, LVS, antennas | clean | 988,881 router violations, 231,461 DRC violations, 934 LVS shorts, 929 antenna nets (overflowing route) | `runs/flow_2_first_pass.rst` |
| Extracted timing, ss_100C_1v60 | met | core_clk setup -12.702 ns on detour parasitics; hold -1.452 ns in shift mode | `runs/flow_2_first_pass.rst` |
| Static IR drop | at most 3% per rail | 0.112% VDD, 0.115% VSS (estimate) | `runs/flow_2_first_pass.rst` |
| Power, workload | reported | 80.66 mW at tt_025C_1v80 (estimate) | `runs/flow_2_first_pass.rst` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN after the stale pending rows were removed: 21 checks pass, 8 open in `signoff/pending` | `runs/flow_2_first_pass.rst` |
| Banned-class share, routed netlist | under 5% | 1.83% (1,153 of 62,845) | `runs/flow_2_first_pass.rst` |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; both Murphi models
(`make model`); the Python reference model and the twelve-run self-checking testbench, which
passes on the RTL and on the routed netlist, with coverage above 90% and enough mutants caught;
the whole RTL at full size with its nine SRAMs, frozen at `bb892f8`; the outline from the 48%
rule on the scan-ready netlist; the constraints of both modes; every flow stage from synthesis
to GDS and the hand-off views, run once end to end; the scan shift simulation, the four-state
check and the floorplan and scan check on the routed netlist; the rate goals (update 2.00,
release 1.00, BAR 7); the banned-class share; and, on the first routed database, the checks
size, structure, crossings, equiv, gatesim, placement, macros, grid, power, IR drop, corners,
parasitics, sdc, constrained and exceptions.

Open, each in `signoff/pending` with its figure:

- The global route overflows (review finding 19). The netlist's spanning-tree wire is 3.90 m,
  81% of the router's derated resource, and smaller layer adjustments, density settings, a
  taller street and a floorplan with two rows of SRAMs all leave more than 100,000 overflow
  (`runs/route_1_capacity.rst`). The next step is an RTL change that cuts the wire by about a
  quarter, starting with the reorder engine's table reads (36% of the wire).
- Everything that follows from the overflowing route on the first routed database: routing
  and DRC (231,461), LVS shorts (934), antennas (929), extracted setup (-12.702 ns), slew and
  capacitance, and clock slew (`runs/flow_2_first_pass.rst`).
- core_clk port skew is 0.826 ns against 0.5, and the tree alone takes the placed -0.334 ns
  to -4.33 ns on placement estimates, so the clock tree needs its own work.
- Two regions lie above the plan's 60% before the tree (W1 61.9%, centre north street 61.6%).
- The `rtl` check's proof is incomplete, because synthesis re-encodes three state machines.
- The run with `--record` (SIGNOFF OPEN, 21 checks passed) wrote `runs/signoff.csv`.
- Three mutants survive (the bench still passes both thresholds): an AND in
  `g_agreement[6].first_next`, `cycle_b` stuck in `walk_here_b`, and `head_waits` in the update
  queue.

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
