# Faience-RRO

Faience-RRO is the block-ack receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY on a 32-bit stream, checks A-MPDU delimiters and
the FCS, splits A-MSDUs and sends every MSDU to the chip's buffer manager, and gives the host one
64-bit descriptor for every MPDU, in sequence-number order within each block-ack agreement. It is
one flat hard block on sky130_fd_sc_hd with nine OpenRAM SRAM macros, at 75 MHz (ss_100C_1v60).

![routed b95d09f in the seventh clean-checkout run: nine SRAMs, six in rows along the north and south core edges and three in the band of logic between them, with the wires that the overflowing route ran over them](runs/signoff_7_routed.png)

The figures below come from the seventh run of the `make signoff` stages in a clean checkout, on
`b95d09f` with the testbench cases of `5bb9615` (`runs/signoff_7_clean_checkout.rst`), and so do
the hand-off views that the integration notes describe. It is the first full run of the reorder
engine with its park register: an update that waits for a release of its own agreement no longer
holds up the updates of other agreements, so one update every two cycles holds again while such
a wait lasts. The window run has six handle runs and four functional scenarios of these waits,
and the handle runs fail on the RTL before the park register. The nine mends at the ports of the
sixth run (`abebe82`), the interface apart from the waits that the interface specification now
states, the rates (2, 1 and 7) and the floorplan are unchanged. Commits after `5bb9615` change
records and documents only. Since release 1.1 the project has also gained the count of nets that
cross the SRAMs (`make sram-crossings`), the cut budget of a placement (`make cut-budget`,
`runs/cut_1_budget.rst`), three placement options that stay off (`runs/place_11_routability.rst`,
`runs/place_12_off_row_cells.rst`), support for turned SRAMs in the macros and grid stages
(`runs/floorplan_2_turned_sram.rst`), the floorplan candidates' settings (`flow/trials/`,
`runs/floorplan_1_candidates.rst`) and the port probes of the handle budget
(`tests/probe_ports/`, `runs/arch_2_handle_budget.rst`). None of them changes what the stages do
on this floorplan.

**Neither design is signed off.** The global route after the tree overflows by 47,811, so the run
used `ALLOW_ROUTING_FAULTS=1` and one detailed-route iteration, and every layout and
extracted-timing check inherits the overflow. Both sign-offs ran with `--record`, so
`runs/signoff.csv` holds both designs' figures of this run. The frozen design gives SIGNOFF OPEN
(21 checks pass, 7 open), and the ECO gives SIGNOFF OPEN (22 pass, 7 open); every open check stands in
`signoff/pending` with its figure and cause. Slack, power and drop figures rest on the SRAMs'
typical-only Liberty and are estimates. **Release 1.1** stays declared on `d83915b`
(`runs/signoff_5_clean_checkout.rst`), and release 1.0 on `1bb9e0a` (`runs/release_1_signoff.rst`).
Both still build, with the RTL before the mends. The fifth and sixth runs are kept in the run
records for comparison.

## Targets and results

Both columns come from the run on `b95d09f` (`runs/signoff_7_clean_checkout.rst`) unless a row
names another run.

| Target | Specification | Frozen design | Kit-update ECO |
|---|---|---|---|
| Standard cells | about 36,000 (limit 72,000) | 51,358 after synthesis with the delay-mapping script that timing needs (9,657 flops); 48,823 by sign-off's count without buffers and ties; 59,299 placed after the tree and route; `AGREEMENTS` = 25 was chosen at 36,883 on the stock script (`runs/synth_agreements.rst`) | 60,169 placed: 870 added, 2,979 changed in master, none removed, 6.49% (`make check-eco`; sign-off counts 6.40%) |
| Outline | aspect 1.5:1 at 48%, fixed at freeze | die 2,244.80 x 1,496.00 um (3,358,221 um2); 48% at freeze, 46.2% of the same core on this netlist at the floorplan (`make check-floorplan`) | same die, core, pins and SRAM places (`make check-eco`; sign-off's frozen check passes) |
| Density before the tree | at most 60% per region (plan) | 8 of 16 regions above, 61.3 to 69.4% (worst below B) | not judged |
| Standard-cell area | | 401,491 um2 synthesized, 538,938 um2 by sign-off's count, which leaves out taps | 562,929 um2 by sign-off's count |
| Clock tree (plan figures in the specification, Clock tree) | insertion about 3 ns at ss, a third of the old tree's area, under 0.25 m of wire, hold cells in the hundreds | 2,368 clock-net drivers, 20,924 um2 (46% of the old tree's 45,332); the tree stage's target arrival for core_clk 4.01 ns, 4.41 ns mean on the routed database; 584 hold cells | frozen tree |
| Setup after the tree and its repair, ss_100C_1v60 | met | -0.616 ns at 32 endpoints, all from the engine's release word base to the descriptor banks' read pins (placement parasitics, estimate); -0.088 ns at 4 on `abebe82` | |
| Global route after the tree | no overflow | 47,811 at 83.39% usage; 45,547 at 81.70% on `abebe82`, 37,487 at 78.59% on `d83915b`; 36,618 with the adjustment set by layer, 15,401 with none on `cd9a250` (`runs/route_7_adjustment.rst`) | 10,854 nets rerouted on the frozen route |
| Scan chains | 8 within 5%, lockups at domain changes | 8 chains of 1,207 or 1,208 flops, 10 lockup latches; the shift simulation flushed all 8 on the routed netlist | all 8 flushed on the ECO netlist |
| Four-state check after each reset | no unknown control output | all 4 cases pass on the routed netlist | all 4 cases pass |
| Update interval, slowest run (`bench_max_update_interval_cycles`) | at most 2 | 2 in every run; the window run's six handle runs of waiting updates give 1.808 to 1.917 | RTL of the frozen design |
| Release interval, slowest run (`bench_max_release_interval_cycles`) | at most 1 | 1 in every run that times a back-to-back release | RTL of the frozen design |
| BAR latency, slowest run (`bench_max_bar_latency_cycles`) | at most 7 | 7 in every run | RTL of the frozen design |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% of 30, 70% of 20 in control | 12 of 12 runs; 99.07% of lines, 98.51% of branches; 29 of 30, and 20 of 20 in control after sign-off set mutant 93 aside by its own rule and drew another; survivor 22 is argued equivalent in the specification (Verification) | RTL of the frozen design |
| Banned-class cells | none after the ECO, at most 8% changed | 952 in the routed netlist | 0 left of 952, 6.49% changed |
| Detailed route | clean | 256,595 router violations after one iteration; sign-off: 36,852 markers, 77,178 shorts, no opens | 475,737 after the reroute; 39,267 markers, 113,187 shorts, no opens |
| DRC, antennas | clean | 55,194 DRC violations, 895 antenna nets | 115,277, 766 |
| LVS | clean | 870 shorts and 131,160 wires on the SRAMs' inner met1, no opens | 828 shorts and 245,624 wires on the SRAMs' inner met1, no opens |
| Extracted setup, 5% OCV | met | core_clk -5.537 ns at ss_100C_1v60 at 1,997 endpoints, no repair after the tree; met at tt_025C_1v80; output setup -5.317 ns at `msdu_tkeep[0]` at ss (35 of 139) and -0.407 ns at tt (4 of 139) | -13.981 ns at 1,972 endpoints on the updated kit, -0.937 ns at tt_025C_1v80 (43 endpoints); output setup -6.397 ns at `msdu_tlast` (22 of 139), -0.495 ns at tt |
| Extracted hold | met | -1.788 ns (func and shift, ss), -1.161 ns (tt), -0.694 ns (ff); removal and pulse width met | func -0.307 ns at ss (1 endpoint), -0.287 ns at tt (12), -0.152 ns at ff (4); shift -0.307 ns at ss |
| Port skew, clock-pin slew | 0.5 ns at port registers, 150 ps at tt_025C_1v80 | core_clk 1.489 ns (46 of 666 over), rx_clk 0.186 ns, lite_clk 0.133 ns; 368 ps on 1,508 of 9,667 pins | 1.430 ns (46 over), rx_clk 0.190 ns, lite_clk 0.131 ns; 393 ps on 2,633 pins |
| Slew and capacitance | Liberty and SDC limits | 1,755 and 525 pins over at ss_100C_1v60, on detoured nets | 913 and 195 |
| Static IR drop | at most 3% per rail | 0.112% VDD, 0.124% VSS (estimate) | 0.097%, 0.117% (estimate) |
| Power, workload | reported | 80.25 mW at tt_025C_1v80 (estimate) | 81.03 mW (estimate) |
| `equiv`, `rtl` checks | proof and random runs agree | both pass; 33 of 9,719 register next states rest on 64 random runs, none differs | both pass; frozen passes |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN with `--record`: 21 pass, 7 open | SIGNOFF OPEN with `--record`: 22 pass, 7 open |

## What is closed and what is open

Closed:

- The specification, the interface specification, the review table (42 findings, each with its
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
- The update rate while an update waits for a release of its own agreement: the park register
  lets updates of other agreements go on (`5655d45`), a retry with a missing SN before it in its
  block is a duplicate at once and a reassembled MSDU never waits aside (`b95d09f`), with six
  handle runs and four functional scenarios in the `window` run (`7545b71`, `3bb2e14`,
  `b95d09f`, `5bb9615`), the handle runs failing on the RTL before the park register.
- The outline from the 48% rule, the constraints of both modes, and every flow stage from
  synthesis to GDS and the hand-off views, run end to end from a clean checkout of `b95d09f`,
  the reworked tree stage, its `rx_clk` balancing, port-register lengthening and the `shift_hold`
  stage among them.
- The scan shift simulation, the four-state check, the floorplan and scan check, the feed-point
  check and the check that no clock gate takes an input port in its enable.
- The kit-update scripts and their test (`make kit kit-test`), the ECO stages (`make eco`), the
  ECO's check against the frozen database (`make check-eco`, with its failing copies) and its
  sign-off configuration (`signoff/faience_rro_eco.toml`).
- The hand-off views of both designs (`make handoff`, `make handoff-eco`) and the integration
  notes (`doc/integration.rst`, whose figures name the seventh run).
- In the run on `b95d09f`, the checks design, size, bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, power, IR drop, corners, parasitics, sdc,
  constrained, exceptions and goals on the frozen design, the same and frozen on the ECO; and every other step
  of `make signoff`: four-state and scan shift on both netlists, the ECO with `check-eco` and its
  failing cases, and the feed points of both designs. `rx_clk` and `lite_clk` port skew are met
  on both designs. The steps ran as separate commands in the order of `make signoff`, with the
  frozen design's sign-off beside the ECO (`runs/signoff_7_clean_checkout.rst`).

Open, each in `signoff/pending` with its figure, cause, best attempts and records, in the order of
that file. The figures come from the run on `b95d09f`, whose record
(`runs/signoff_7_clean_checkout.rst`) holds the rest of each. Items 1 to 7 and 12 to 18 wait on
item 8, the global route.

1. Detailed route (`faience_rro:routing`): 256,595 router violations after one iteration, and
   36,852 markers and 77,178 shorts by sign-off's checker, no opens. Four iterations on `c028cf7`
   still left 100,421 (`runs/route_5_row_route.rst`).
2. Antennas (`faience_rro:antenna`): 895 nets. Antenna repair runs only on a route without
   violations.
3. DRC (`faience_rro:drc`): 55,194 violations, most of them metal spacing (m1.2 22,050, m2.2
   15,495).
4. LVS (`faience_rro:lvs`): 870 shorts and 131,160 wires touching the SRAMs' inner met1, no opens.
5. Extracted slack (`faience_rro:slack`): `core_clk` setup -5.537 ns at ss_100C_1v60 at 1,997
   endpoints (met at tt_025C_1v80), output setup -5.317 ns at `msdu_tkeep[0]` at ss and -0.407 ns
   at tt, hold -1.788 ns at ss and -0.694 ns at ff_n40C_1v95, on detoured nets and with no repair
   after the tree.
6. Clocks (`faience_rro:clocks`): `core_clk` port skew 1.489 ns against 0.5 (46 of 666 port
   registers) and clock-pin slew 368 ps against 150 on 1,508 of 9,667 pins. The tree stage
   placed every port register within 0.3 ns of the mean on placement parasitics, so the rest comes
   from detoured clock wires. The tries in the tree stage are in `runs/cts_1_port_registers.rst`,
   `runs/cts_2_tree_sizing.rst` and `runs/area_1_growth.rst`.
7. Slew and capacitance (`faience_rro:electrical`): 1,755 and 525 pins over at ss_100C_1v60, on
   detoured nets. Every data port and the scan ports have their buffer.
8. Global route after the tree (`route_overflow`): 47,811 at 83.39% usage on `b95d09f`, 45,547 on
   `abebe82` and 37,487 on `d83915b`. The cut budget of release 1.1 puts the streets beside F and
   B, the channel between D0 and D1 and the strip below D2 at up to twice their supply, so 752
   nets ran across an SRAM on `abebe82` (646 on `d83915b`; not counted on `b95d09f`), where every
   signal layer is blocked. Best attempts: the update queue's words in descriptor rows (44,413 to
   37,487, kept), the tree sized to its loads (48,289 to 44,413, kept), and three floorplans drawn
   from the budget, each rated worse and each overflowing more after the tree in one start (band
   SRAMs turned at the band's ends 40,634, staging banks in one row 74,889, B beside C 69,039;
   `runs/floorplan_1_candidates.rst`), against a spread of 37,487 to 39,048 for today's floorplan
   over three placement densities on the release 1.1 netlist. A turned SRAM does not route clean
   (`runs/floorplan_2_turned_sram.rst`). Every attempt and its record is listed in `runs/runs.rst`.
9. Density above the band SRAMs (`floorplan.density_above_*`): 8 of 16 regions above the plan's
   60% before the tree, above F 66.8%, above B 69.2% and above C 65.0%. The band holds nearly
   all cells once the channels between row SRAMs are held to half. The queue words in descriptor
   rows took it from 9 regions to 7 (kept), units seeded in their planned areas gave 10 and
   routability-driven placement 8 (`runs/place_10_unit_seeds.rst`,
   `runs/place_11_routability.rst`).
10. Density below them (`floorplan.density_below_*`): below F 64.8%, below B 69.4%, below C 61.3%.
11. Density of the band (`floorplan.density_band_*`): band 2 between F and B 65.6%, band 3 62.9%.
12. ECO detailed route (`faience_rro_eco:routing`): 475,737 router violations after one iteration
    of the reroute of 10,854 nets, and 39,267 markers and 113,187 shorts, no opens.
13. ECO antennas (`faience_rro_eco:antenna`): 766 nets.
14. ECO DRC (`faience_rro_eco:drc`): 115,277 violations.
15. ECO LVS (`faience_rro_eco:lvs`): 828 shorts and 245,624 wires touching the SRAMs' inner met1,
    no opens.
16. ECO slack on the updated kit (`faience_rro_eco:slack`): setup -13.981 ns at 1,972 endpoints
    and -0.937 ns at tt_025C_1v80, output setup -6.397 ns, functional hold -0.307 ns at ss,
    -0.287 ns at tt and -0.152 ns at ff_n40C_1v95, and shift hold -0.307 ns at ss.
17. ECO clocks (`faience_rro_eco:clocks`): `core_clk` port skew 1.430 ns (46 of 666) and
    clock-pin slew 393 ps on 2,633 pins.
18. ECO slew and capacitance (`faience_rro_eco:electrical`): 913 and 195 pins over at
    ss_100C_1v60.

Also open, though no sign-off check fails on them:

- Setup after the tree misses by 0.616 ns at 32 endpoints (placement parasitics), all on the
  path from the engine's release word base to the descriptor banks' read pins, which the RTL did
  not change (-0.088 ns at 4 on `abebe82`). The tree misses the plan's insertion of about 3 ns
  (the stage's target 4.01 ns) and a third of the old tree's area (46%); its clock wire was not
  measured in this run (0.313 m on `abebe82`).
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
  Stores of an agreement whose timeout walk runs now go on, so the timeout probe's restart
  (`probe_reset`) can happen again, and no run reaches it (coverage).
- A reorder engine that judges every update against the window after every earlier update and
  its release stands on branch `engine39` (`7e2a45c`), with the window-run scenarios that fail
  on the engine here: a second update that waits for a release of its own agreement, a
  reassembled MSDU that must wait, and a timeout move that releases an SN past the old window end
  with `FLUSH_TIMEOUT`, all of which still act on this engine. That branch passes the twelve runs,
  coverage and mutants, but its engine is about 16,300 cells larger after synthesis, and its
  placement fills 56.95% of the frozen core beside the SRAMs (569,586 um2 of cells) against the
  outline's 48% plus 0.5% (`make check-floorplan` in its CI run), so it does not land. Its
  placement also missed setup by 2.86 ns at 2,050 endpoints, on the timeout targets' registers,
  the scan of the other word's lowest clear bit and the walk's split at a timeout run's end.
  The review of that engine with `model/window_probes.py` (on the branch) found two faults that
  it mends and three that it does not: fragments sent again for a reassembled SN that is released
  but not yet read out, contexts that stay taken until read-out, and a timeout counter that ticks
  while a bitmap word is in use rather than while an MPDU is held. The defragmentation unit and
  the tick rule are the same here, but the probes were not run on this engine.
- The Makefile's content stamps are not safe for two `make` calls on one build folder at the same
  time: in the seventh run they collided, and the frozen design's and the ECO's four-state and
  scan-shift checks were run by their scripts directly (`runs/signoff_7_clean_checkout.rst`).

The route's overflow has seven attempts at its causes on record, three floorplans drawn from the
cut budget and the stock-mapped netlist on the best of them, and the density three, and every
other open item waits on that route. So the ECO and the hand-off views go on from the best routed
database of the present RTL, that of the seventh run on `b95d09f`, and the block is not signed off.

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
which runs outside CI. Its steps took about 5 hours 20 minutes at `THREADS=10` in the run on
`b95d09f`, run as separate commands with the frozen sign-off beside the ECO: 3 hours 1 minute to
the frozen hand-off views, 1 hour 27 minutes of ECO to its views and 51 minutes of ECO sign-off
(5 hours 51 minutes at `THREADS=8` in sequence on `abebe82`). While the global
route overflows it needs `ALLOW_ROUTING_FAULTS=1` and a bound such as `ROUTE_ITERATIONS=1`. Each
of its steps runs even when an earlier one fails, and `build/reports/signoff_steps.txt` lists
their verdicts.
