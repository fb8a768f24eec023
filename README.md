# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![routed abebe82 in the sixth clean-checkout run: nine SRAMs, six in rows along the north and south core edges and three in the band of logic between them, with the wires that the overflowing route ran over them](runs/signoff_6_routed.png)

The figures below come from the sixth `make signoff` in a clean checkout, on `abebe82`
(`runs/signoff_6_clean_checkout.rst`), and so do the hand-off views that the integration notes
describe. It is the first full run of the RTL with nine mends at the ports: a core reset asserted
again right after its release, an agreement command cut by a lite reset, fragments and queued
updates of a torn-down agreement, the parser's agreement lookup (now taken at the MPDU's last
word), a store into a slot that a window move has flushed, an update judged before the walk of
its agreement has moved the window, a timeout against a move, and counter reads behind owed walk
counts. Each has a scenario in the testbench that fails on the RTL before its mend. The interface,
the rates (2, 1 and 7) and the floorplan are unchanged, and the interface specification states
the new behaviour where a mend changed it. Commits after `abebe82` change records, documents and
the `counters` run's cases only. Since release 1.1 the project has also gained the count of nets
that cross the SRAMs (`make sram-crossings`), the cut budget of a placement (`make cut-budget`,
`runs/cut_1_budget.rst`), three placement options that stay off (`runs/place_11_routability.rst`,
`runs/place_12_off_row_cells.rst`), support for turned SRAMs in the macros and grid stages
(`runs/floorplan_2_turned_sram.rst`), the floorplan candidates' settings (`flow/trials/`,
`runs/floorplan_1_candidates.rst`) and the port probes of the handle budget
(`tests/probe_ports/`, `runs/arch_2_handle_budget.rst`). None of them changes what the stages do
on this floorplan.

**Neither design is signed off.** The global route after the tree overflows by 45,547, so the run
used `ALLOW_ROUTING_FAULTS=1` and one detailed-route iteration, and every layout and
extracted-timing check inherits the overflow. The frozen design's sign-off inside `make signoff`
ran the cases of `abebe82`, so it failed bench, coverage, mutants and gatesim on the `counters` run
(reworked in `41c02f0`) and its record check. Run again with `--record` on the same build with the
cases of `45d370c`, it gives SIGNOFF OPEN: 21 checks pass, and every failing check stands in
`signoff/pending` with its figure and cause. The ECO's sign-off failed only its record check (22
pass, 7 open); it was not run again with `--record`, so `runs/signoff.csv` still holds the ECO's
figures of `d83915b`. Slack, power and drop figures rest on the SRAMs' typical-only Liberty and are
estimates. **Release 1.1** stays declared on `d83915b` (`runs/signoff_5_clean_checkout.rst`), and
release 1.0 on `1bb9e0a` (`runs/release_1_signoff.rst`). Both still build, with the RTL before the
nine mends. The fifth run is kept in the run records for comparison.

## Targets and results

Both columns come from the run on `abebe82` (`runs/signoff_6_clean_checkout.rst`) unless a row
names another run.

| Target | Specification | Frozen design | Kit-update ECO |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 50,669 after synthesis with the delay-mapping script that timing needs (9,585 flops); 48,167 by sign-off's count without buffers and ties; 58,421 placed after the tree and route; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script (`runs/synth_agreements.rst`) | 59,621 placed: 1,200 added, 2,631 changed in master, none removed, 6.56% (`make check-eco`; sign-off counts 6.43%) |
| Outline | aspect 1.5:1 at 48%, fixed at freeze | die 2,244.80 x 1,496.00 um (3,358,221 um2); 48% at freeze, 45.7% of the same core on this netlist at the floorplan (`make check-floorplan`) | same die, core, pins and SRAM places (`make check-eco`; sign-off's frozen check passes) |
| Density before the tree | at most 60% per region (plan) | 7 of 16 regions above, 62.4 to 69.0% (worst below B) | not judged |
| Standard-cell area | | 396,583 um2 synthesized, 548,751 um2 with taps after the tree, 530,476 by sign-off's count, which leaves out taps | 556,731 um2 by sign-off's count |
| Clock tree (plan figures in the specification, Clock tree) | insertion about 3 ns at ss, a third of the old tree's area, under 0.25 m of wire, hold cells in the hundreds | 2,726 clock-net drivers, 22,395 um2 (49% of the old tree's 45,332); the tree stage's target arrival for core_clk 4.19 ns, 4.71 ns mean on the routed database; 0.313 m of clock wire (spanning length); 780 hold cells | frozen tree |
| Setup after the tree and its repair, ss_100C_1v60 | met | -0.088 ns at 4 endpoints (placement parasitics, estimate); -0.330 ns at 7 on `d83915b` | |
| Global route after the tree | no overflow | 45,547 at 81.70% usage (spanning length 3.294 m); 752 nets run across an SRAM (`make sram-crossings`); 37,487 at 78.59% on `d83915b`, 44,413 at 82.75% on `39030b3`; 36,618 with the adjustment set by layer, 15,401 with none on `cd9a250` (`runs/route_7_adjustment.rst`) | 10,257 nets rerouted on the frozen route |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,198 or 1,199 flops, 10 lockup latches; the shift simulation flushed all 8 on the routed netlist | all 8 flushed on the ECO netlist |
| Four-state check after each reset | no unknown control output | all 4 cases pass on the routed netlist | all 4 cases pass |
| Update interval, slowest run (`bench_max_update_interval_cycles`) | at most 2 | 2 in every run | RTL of the frozen design |
| Release interval, slowest run (`bench_max_release_interval_cycles`) | at most 1 | 1 in every run that times a back-to-back release | RTL of the frozen design |
| BAR latency, slowest run (`bench_max_bar_latency_cycles`) | at most 7 | 7 in every run | RTL of the frozen design |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% of 30, 70% of 20 in control | 12 of 12 runs; 98.97% of lines, 98.36% of branches; 29 of 30, and 20 of 20 in control after sign-off set mutant 93 aside by its own rule and drew another; survivor 22 is argued equivalent in the specification (Verification); from the `--record` run on the cases of `45d370c` | RTL of the frozen design |
| Banned-class cells | none after the ECO, at most 8% changed | 875 in the routed netlist | 0 left, 6.56% changed |
| Detailed route | clean | 248,720 router violations after one iteration; sign-off: 37,073 markers, 73,833 shorts, no opens | 495,663 after the reroute; 39,634 markers, 112,428 shorts, no opens |
| DRC, antennas | clean | 54,222 DRC violations, 939 antenna nets | 123,624, 850 |
| LVS | clean | 865 shorts and 121,854 wires on the SRAMs' inner met1, no opens | 792 shorts and 261,432 wires on the SRAMs' inner met1, no opens |
| Extracted setup, 5% OCV | met | core_clk -11.224 ns at ss_100C_1v60 at 2,162 endpoints, no repair after the tree; -0.093 ns at tt_025C_1v80 at 1 endpoint (the defragmentation stage's generation compare); output setup -6.701 ns at `msdu_tdata[27]` | -12.772 ns at 2,232 endpoints on the updated kit, -0.857 ns at tt_025C_1v80 (513 endpoints); output setup -7.415 ns at `msdu_tdata[28]` |
| Extracted hold | met | -2.888 ns (func and shift, ss), -1.045 ns (func, ff); removal and pulse width met | func -0.762 ns at ss (2 endpoints), -0.501 ns at tt (58), -0.291 ns at ff (11); shift -0.762 ns at ss |
| Port skew, clock-pin slew | 0.5 ns at port registers, 150 ps at tt_025C_1v80 | core_clk 0.606 ns (40 of 666 over), rx_clk 0.158 ns; 1,743 ps on 1,845 of 9,597 pins | 0.577 ns (47 over), rx_clk 0.190 ns; 1,677 ps on 3,081 pins |
| Slew and capacitance | Liberty and SDC limits | 1,651 and 479 pins over at ss_100C_1v60, on detoured nets | 1,131 and 227 |
| Static IR drop | at most 3% per rail | 0.112% VDD, 0.125% VSS (estimate) | 0.100%, 0.118% (estimate) |
| Power, workload | reported | 80.72 mW at tt_025C_1v80 (estimate) | 81.51 mW (estimate) |
| `equiv`, `rtl` checks | proof and random runs agree | both pass; 32 of 9,645 register next states rest on 64 random runs, none differs | both pass |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL in the run (bench, coverage, mutants and gatesim on the `counters` cases of `abebe82`, and record); SIGNOFF OPEN after `--record` on the same build with the cases of `45d370c`: 21 pass, 7 open | SIGNOFF FAIL: 22 pass, record failed, 7 open; not run again with `--record` |

## What is closed and what is open

Closed:

- The specification, the interface specification, the review table (38 findings, each with its
  covering test or run), both Murphi models (`make model`), the Python reference model and the
  twelve-run self-checking testbench, with a directed test of the update queue's rate under a
  one-bank release walk (`make queue-walk`).
- The RTL at full size with its nine SRAMs. It meets the update, release and BAR figures in
  every run (2, 1, 7), with coverage and mutants above their bars.
- Nine defects at the ports, each mended in the RTL with a scenario in the `resets`, `teardown`,
  `window` or `counters` run that fails before the mend: a core reset asserted again right
  after its release (`51db815`), a set-up cut by a lite reset (`e62cfc6`), a fragment of a
  torn-down agreement (`e12c2c6`), the lookup taken at the TID word (`83d2c2a`), a generation
  that comes round under a waiting update (`70fbf73`, `runs/bench_1_generation.rst`), a store
  into a flushed slot, an update judged before its agreement's walk has moved the window and a
  timeout against a move (`f086fd9`), and a counter read that misses an owed walk count
  (`4326ec5`, `41c02f0`).
- The outline from the 48% rule, the constraints of both modes, and every flow stage from
  synthesis to GDS and the hand-off views, run end to end from a clean checkout of `abebe82`,
  the reworked tree stage, its `rx_clk` balancing, port-register lengthening and the `shift_hold`
  stage among them.
- The scan shift simulation, the four-state check, the floorplan and scan check, the feed-point
  check and the check that no clock gate takes an input port in its enable.
- The kit-update scripts and their test (`make kit kit-test`), the ECO stages (`make eco`), the
  ECO's check against the frozen database (`make check-eco`, with its failing copies) and its
  sign-off configuration (`signoff/faience_rro_eco.toml`).
- The hand-off views of both designs (`make handoff`, `make handoff-eco`) and the integration
  notes (`doc/integration.rst`, whose figures name the sixth run).
- In the run on `abebe82` and the frozen design's `--record` run, the checks design, size, bench,
  coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, IR
  drop, corners, parasitics, sdc, constrained, exceptions and goals on both designs, and frozen on
  the ECO; and every other step of `make signoff`: four-state and scan shift on both netlists,
  the ECO with `check-eco` and its failing cases, and the feed points of both designs. `rx_clk`
  port skew is met on both designs.

Failed in the run on `abebe82`:

- bench, coverage, mutants and gatesim on the frozen design, on the `counters` cases of
  `abebe82`, whose timeout read fails on the merged engine. The cases of `41c02f0` pass them on
  the same build (`--record` run).
- record, on both designs: setup, hold, cell area, wire length and the excepted endpoints moved
  from the recorded figures, and on the ECO also the change share. The frozen design's figures
  were recorded with `signoff run --record`, which then gave SIGNOFF OPEN; the ECO's were not.

Open, each in `signoff/pending` with its figure, cause, best attempts and records, in the order of
that file. The figures come from the run on `abebe82`, whose record
(`runs/signoff_6_clean_checkout.rst`) holds the rest of each. Items 1 to 7 and 12 to 18 wait on
item 8, the global route.

1. Detailed route (`faience_rro:routing`): 248,720 router violations after one iteration, and
   37,073 markers and 73,833 shorts by sign-off's checker, no opens. Four iterations on `c028cf7`
   still left 100,421 (`runs/route_5_row_route.rst`).
2. Antennas (`faience_rro:antenna`): 939 nets. Antenna repair runs only on a route without
   violations.
3. DRC (`faience_rro:drc`): 54,222 violations, most of them metal spacing (m1.2 21,439, m2.2
   14,326).
4. LVS (`faience_rro:lvs`): 865 shorts and 121,854 wires touching the SRAMs' inner met1, no opens.
5. Extracted slack (`faience_rro:slack`): `core_clk` setup -11.224 ns at ss_100C_1v60 at 2,162
   endpoints and -0.093 ns at tt_025C_1v80 at one (the defragmentation stage's generation
   compare, met at tt in release 1.1), output setup -6.701 ns at `msdu_tdata[27]`, hold -2.888
   ns at ss and -1.045 ns at ff_n40C_1v95, on detoured nets and with no repair after the tree.
6. Clocks (`faience_rro:clocks`): `core_clk` port skew 0.606 ns against 0.5 (40 of 666 port
   registers) and clock-pin slew 1,743 ps against 150 on 1,845 of 9,597 pins. The tree stage
   placed every port register within its limit on placement parasitics, so the rest comes from
   detoured clock wires. The tries in the tree stage are in `runs/cts_1_port_registers.rst`,
   `runs/cts_2_tree_sizing.rst` and `runs/area_1_growth.rst`.
7. Slew and capacitance (`faience_rro:electrical`): 1,651 and 479 pins over at ss_100C_1v60, on
   detoured nets. Every data port and the scan ports have their buffer.
8. Global route after the tree (`route_overflow`): 45,547 at 81.70% usage on `abebe82`, against
   37,487 on `d83915b`. The cut budget of release 1.1 puts the streets beside F and B, the channel
   between D0 and D1 and the strip below D2 at up to twice their supply, so 752 nets run across
   an SRAM (646 on `d83915b`), where every signal layer is blocked. Best attempts: the update
   queue's words in descriptor rows (44,413 to 37,487, kept), the tree sized to its loads (48,289
   to 44,413, kept), and three floorplans drawn from the budget, each rated worse and each
   overflowing more after the tree in one start (band SRAMs turned at the band's ends 40,634,
   staging banks in one row 74,889, B beside C 69,039; `runs/floorplan_1_candidates.rst`),
   against a spread of 37,487 to 39,048 for today's floorplan over three placement densities on
   the release 1.1 netlist. A turned SRAM does not route clean
   (`runs/floorplan_2_turned_sram.rst`). Every attempt and its record is listed in `runs/runs.rst`.
9. Density above the band SRAMs (`floorplan.density_above_*`): 7 of 16 regions above the plan's
   60% before the tree, above F 66.5%, above B 68.1% and above C 63.9%. The band holds nearly
   all cells once the channels between row SRAMs are held to half. The queue words in descriptor
   rows took it from 9 regions to 7 (kept), units seeded in their planned areas gave 10 and
   routability-driven placement 8 (`runs/place_10_unit_seeds.rst`,
   `runs/place_11_routability.rst`).
10. Density below them (`floorplan.density_below_*`): below F 64.1%, below B 69.0%.
11. Density of the band (`floorplan.density_band_*`): band 2 between F and B 64.4%, band 3 62.4%.
12. ECO detailed route (`faience_rro_eco:routing`): 495,663 router violations after one iteration
    of the reroute of 10,257 nets, and 39,634 markers and 112,428 shorts, no opens.
13. ECO antennas (`faience_rro_eco:antenna`): 850 nets.
14. ECO DRC (`faience_rro_eco:drc`): 123,624 violations.
15. ECO LVS (`faience_rro_eco:lvs`): 792 shorts and 261,432 wires touching the SRAMs' inner met1,
    no opens.
16. ECO slack on the updated kit (`faience_rro_eco:slack`): setup -12.772 ns at 2,232 endpoints
    and -0.857 ns at tt_025C_1v80, output setup -7.415 ns, functional hold -0.762 ns at ss,
    -0.501 ns at tt and -0.291 ns at ff_n40C_1v95, and shift hold -0.762 ns at ss.
17. ECO clocks (`faience_rro_eco:clocks`): `core_clk` port skew 0.577 ns (47 of 666) and
    clock-pin slew 1,677 ps on 3,081 pins.
18. ECO slew and capacitance (`faience_rro_eco:electrical`): 1,131 and 227 pins over at
    ss_100C_1v60.

Also open, though no sign-off check fails on them:

- Setup after the tree misses by 0.088 ns at 4 endpoints (placement parasitics). The tree misses
  the plan's insertion of about 3 ns (the stage's target 4.19 ns), a third of the old tree's area
  (49%) and 0.25 m of clock wire (0.313 m).
- Mutant 22 survives. The specification (Verification) argues it equivalent, and sign-off's
  analysis does not finish. Mutant 93, the other one argued there, is set aside by sign-off's own
  rule, without a proof.
- Weaknesses of the mends, from their tests and from reading the RTL: the teardown response is
  held only at the eighth teardown counted from a mark, not at every one, because two existing
  scenarios set up an agreement while its own MPDUs wait for held handles
  (`runs/bench_1_generation.rst`); the core reset bridge counts a peer's acknowledge as seen low
  after 15 core cycles, which rests on the stated clock periods; a lite reset cannot end while an
  agreement command waits, for example on `desc_tready`; the timeout-against-move scenario tests
  the timeout-first order only; a counter read does not wait for an update that is still in the
  engine's hold or park register, nor for one decided in the cycle before it arrives.
- The engine parks one update at a time while it waits for a release of its own agreement. An
  update of that agreement, a second waiting update of another agreement, or a reassembled MSDU
  that must wait holds up the updates behind it until the release has ended. A retry whose own
  32-SN block shows no missing SN before it waits for the whole release, also when that release
  is queued behind another agreement's. A probe (not committed) of the window run's two
  queued-walk handle runs without the hole at SN 41 gave 5.087 and 5.833 cycles per update.

The route's overflow has seven attempts at its causes on record, three floorplans drawn from the
cut budget and the stock-mapped netlist on the best of them, and the density three, and every
other open item waits on that route. So the ECO and the hand-off views go on from the best routed
database of the present RTL, that of the sixth run on `abebe82`, and the block is not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rro_pkg.sv` holds the sizing parameter `AGREEMENTS` |
| `tb/` | self-checking testbench and behavioural models of the two SRAM macros |
| `model/` | Python reference model, stimulus generator, Murphi models |
| `tests/cases/` | generated stimulus and expected results, and bad inputs for the project's own checks |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings, the project's Tcl stages from floorplan to GDS and the hand-off views, and trials (`flow/trials/`) |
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
which runs outside CI. It took about 5 hours 45 minutes at `THREADS=8` in the run on `abebe82`,
3 hours 23 minutes of it to the frozen design's sign-off (2 hours 45 minutes and 1 hour 39
minutes on `d83915b`, whose route overflowed less). While the global
route overflows it needs `ALLOW_ROUTING_FAULTS=1` and a bound such as `ROUTE_ITERATIONS=1`. Each
of its steps runs even when an earlier one fails, and `build/reports/signoff_steps.txt` lists
their verdicts.
