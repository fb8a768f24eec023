# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![placed layout: three SRAM columns with the logic strips between them](runs/place_freeze.png)

The design is **not signed off**. RTL freeze was declared at commit `bb892f8`, and the outline
is fixed from that netlist (core 2,224.56 x 1,474.24 um). The block is placed, stitched into eight
scan chains and given its clock trees, but it does not route yet: the global route overflows, so
there is no routed database, GDS or complete sign-off run. The figures below come from the runs
named in the last column, all on the RTL of `bb892f8` unless that column says otherwise. Slack
and drop figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 53,933 with the delay-mapping synthesis that timing needs; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script | `runs/synth_agreements.rst`, `runs/place_5_reorder_rework.rst` |
| Starting utilization, aspect | 48%, 1.5:1 | 48.0% of the scan-ready netlist, 1.5005 | `doc/spec.rst` (Sizes and outline), `runs/place_3_scan_ready_outline.rst` |
| Density before the clock tree | at most 60% per region (plan) | 11 of 13 regions within; W1 61.9%, centre north street 61.6% | `runs/place_6_freeze.rst` |
| core_clk setup at placement, ss_100C_1v60 | WNS no worse than -0.67 ns | -0.334 ns, TNS -0.96 ns, 5 of 19,506 endpoints (estimate) | `runs/place_6_freeze.rst` |
| core_clk setup after the tree, ss_100C_1v60 | met | -1.546 ns, TNS -19.0 ns, 52 endpoints (estimate, placement parasitics) | `runs/place_6_freeze.rst` |
| Hold after the tree, ff_n40C_1v95 | met | +0.095 ns core_clk, +0.119 ns lite_clk, +0.113 ns rx_clk | `runs/place_6_freeze.rst` |
| Global route | no overflow | 164,283 overflow, 105.7% of capacity, after the tree | `runs/place_6_freeze.rst` |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,263 or 1,264 flops, 12 lockup latches; the shift simulation flushed all 8 on the placed netlist | `make check-floorplan`, `make scan-shift` on the CI build of `55697c4` |
| Four-state check after each reset | no unknown control output | all 11 control outputs known in all 4 cases, on the synthesized and the placed netlist | `make four-state` on the CI build of `55697c4` |
| update_interval_cycles | at most 2 | 2.19 | `+test=workload` |
| release_interval_cycles | at most 1 | 1.00 | `+test=workload` |
| bar_latency_cycles | at most 7 | 7 in all twelve trials | `+test=bar_latency` |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench,coverage,mutants` |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.2% of branches | same run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | same run |
| Banned-class ECO changes at freeze | under 5% | 2.38% (1,281 instances) | `scripts/banned_cells.py` on `build/synth.v` |
| Detailed route, DRC, LVS, antennas, IR drop, power, extracted timing | sign-off | not run: no routed database | |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; both Murphi models
(`make model`); the Python reference model and the twelve-run self-checking testbench, which
passes on the RTL with coverage above 90% and catches enough mutants; the whole RTL at full size
with its nine SRAMs, frozen at `bb892f8`; the outline from the 48% rule on the scan-ready
netlist; the constraints of both modes; the flow stages from synthesis through floorplan, macros,
pins, scan swap, taps, power grid, global placement with setup repair, scan stitching by
placement, detailed placement and clock trees, and a global route stage that runs but overflows;
the placed timing target; the floorplan and scan check, the scan shift simulation and the
four-state check, each with its failing case; the bar latency goal; the banned-class share. The
stages for detailed route, fill, final database, GDS, hand-off views and `make signoff` are
written but have not run on a routed design.

Open, each in `signoff/pending` with its figure:

- The global route overflows. The overflow sits in one band at the street between B and C and
  the east strip beside it, where the reorder engine's agreement-table reads pack beside the
  bitmap and the block's west-to-east nets cross (review finding 19, `runs/place_4_density.rst`,
  `runs/place_6_freeze.rst`). Density and routability settings and a taller street did not remove it (`runs/place_7_street.rst`), so the next
  step is an RTL and floorplan change: fewer table read ports and fewer wires across that
  band. Until then the detailed route, fill, GDS, hand-off
  views and the whole sign-off run cannot be done; the detailed route of the earlier netlist
  was stopped in its first iteration (`runs/flow_1_stages.rst`).
- core_clk setup after the tree and its repair reads -1.546 ns. The tree alone takes the
  placed -0.334 ns to -4.33 ns. On the earlier netlist the tree spread core_clk register
  arrivals over about 2 ns (`runs/flow_1_stages.rst`); it was not measured on this one.
- Two regions lie above the plan's 60% before the tree (W1 61.9%, centre north street 61.6%).
- `update_interval_cycles` is 2.19 against 2. The interface specification's measure counts
  the handle-to-descriptor latency of about 6 cycles in 31 intervals, so it reads 2 + 6/31 for
  a two-cycle slot, and it needs a latency-corrected form.
- The `rtl` check's proof is incomplete on the placed netlist, because synthesis re-encodes three
  state machines (`runs/place_6_freeze.rst`).
- Three mutants survive (the bench still passes both thresholds): an AND in
  `g_agreement[6].first_next`, `cycle_b` stuck in `walk_here_b`, and `head_waits` in the update
  queue.
- The same spread will probably fail the port-skew check, and port 1 of S0 hangs on a clock
  leaf 870 um away.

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
