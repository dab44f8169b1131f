# lsa: lateral-scan correlogram assembler

`lsa` is one of the four correlogram assemblers of the film profiler's acquisition chip, one per 16-column
sensor readout tap, implemented flat in IHP SG13G2. It takes 32-row frames of 10-bit pixels at two pixels a
cycle, shifts each row by the stage displacement of its frame, splits every pixel between the two neighbouring
object positions by the displacement fraction, and accumulates the weighted pixels into a ring of 64 object
positions held in 16 single-port 512x64 SRAM macros. Complete positions are read out, cleared and sent to the
envelope and phase estimator. An AHB-Lite slave on `hclk` holds control, status, counters and memory BIST, and
a 128-bit raw-frame pass-through of the chip crosses the outline in two register stages.

![Layout of the third pass](runs/lsa_layout.png)

The picture is the third pass's layout (run `route_third` of `runs/runs.csv`, `make signoff` on a clean
checkout of commit `86f6278`), drawn by `flow/final_picture.py`: macros as filled outlines, standard cells by
region (spine N blue, spine C green, spine S orange, corridors magenta) and signal wiring on Metal2 to Metal5.
That layout is not a candidate: its detailed route was bounded and ends with violations.

## Status

The design is **not signed off**. The last whole `signoff` run is the third pass's (runs/third_pass.rst,
commit `86f6278`): **SIGNOFF OPEN**, 21 checks passed, and slack, clocks, electrical, antenna, routing, lvs
and drc stand in `signoff/pending` with its figures, as do the project's own power and clock offset checks.

Since then the RTL was changed at the causes that the third pass showed, each change through the bench,
coverage and mutants: the unit clock gates open only on work (a beat accepted at the port, a held word, a
position to drain, a command), no input port reaches a clock gate's enable, the drain's read return ends in
a register at the FIFO, and the core reset is released by region at equal depth (25 release registers). The
design review of that change (round 3, D1 to D7 in `doc/design_review.rst`) found the faults that the
specification and the RTL then fixed. The clock tree got a branch of its own for the pass-through, the test
clock of the `hclk` domain delayed to the register mean in shift, buffers beside the clock gates and slew
repair on leaf nets; hold repair sets no endpoint aside and runs in both modes; the detailed route runs to its
end;
an ECO stage repairs the routed layout with the parasitics that `signoff` extracts from it, and repairs
antennas. The hand-off targets exist and were tried on the third pass's database: `make views`,
`make bist-netlist` and `make power-ir`.

The fourth pass (runs/fourth_pass.rst) builds that RTL and flow from a clean checkout. Five attempts were
judged at the tree or at global route; none reached detailed routing within the session, so no figure of a
routed layout of the new RTL exists yet.

The table gives each target against its measured figure and the run that measured it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Frame time, sustained (step 1, estimator every other cycle) | at most 260 cycles | 256 cycles | bench `test=workload`, FIGURE frame_cycles, commit `0548dde` |
| Bench runs | all pass | 12 of 12, and the probe bench over the same runs | `signoff run --only lock,design,bench`, commit `0548dde` |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 29 of 30 / 20 of 20 | `signoff run --only mutants`, commit `0548dde` |
| Coverage, lines / branches | 90% / 90% | 99.40% / 97.64% | `signoff run --only coverage`, commit `0548dde` |
| Size (synthesised cells, buffers and ties aside) | about 30,000 (estimate) | 26,388 (28,847 with them) | run `route_third`, signoff size |
| Utilisation at the floorplan | 50% | 49.96% | run `route_third`, `make check-utilisation` |
| Outline | east-west 1.2 x north-south | die 2612.64 x 2177.28 um, core 2592.48 x 2154.60 um (frozen) | LSA correlogram assembler specification, section 15 |
| clk_core setup, slow corner, 5% OCV | met (117 MHz) | -3.468 ns routed (open); fourth pass: +0.018 ns at the tree, -0.554 ns after repair at global route | runs `route_third`, `cts_fourth_d`, `grt_fourth_e` |
| Hold, every mode and corner | met | -0.508 ns func fast, -1.713 ns shift slow routed (open); fourth pass -0.196 ns fast after repair at global route | runs `route_third`, `grt_fourth_e` |
| Global route overflow | none | 236 after repair (third pass); 63 before and 245 after repair (fourth pass) | runs `route_third`, `grt_fourth_e` |
| Detailed route | no violation | 2,327 after six iterations (bounded, open); the ECO stage took that layout to none before its antenna repair | runs `route_third`, `eco_third` |
| Clock gating, flops outside the pass-through | at least 90%, unit and stage gates | 98.88% of 4,003 flops | `make check-gating`, run `route_third` |
| Macro clock offset ahead of the registers | about 1.0 ns, never below 0.8 ns (slow); the macros' input hold (fast) | slow 1.477 ns (open), fast 0.468 ns against 0.421 ns; fourth pass tree: slow 0.879 ns | `make check-clock-offset`, runs `route_third`, `cts_fourth_d` |
| Port skew and clock slew | 0.5 ns (func), 1.2 ns (shift), 150 ps | 1.100 ns, 1.987 ns, 955 ps routed (open); fourth pass tree: 0.55 ns at one hclk gate, 0.59 ns, 236 ps at 3 pins | runs `route_third`, `cts_fourth_d` |
| Scan chains | eight, balanced to one flop | 8 chains of 552 and 553 (fourth pass); shift simulation passes on the third pass | `make check-scan-shift`, run `route_third` |
| Four-state reset | no control output unknown | 0 of 5,972 samples | `make check-xcheck`, run `route_third` |
| Static IR drop per rail | 1.6% at the sustained run's power | 0.61% | run `route_third`, signoff ir |
| Static IR at 1.25 x each run's power, five taps a rail | 2% | 0.77% (VSS, sustained), 0.21% idle, 0.53% partial | `make power-ir`, run `route_third` |
| Power, sustained run | figure only | 47.4 mW, 22.1 mW in the clock | run `route_third`, signoff power |
| Idle / partial standard-cell power | 15% / 60% of full load | 20.9% / 67.0% (open) | `make power-ir` and the corrected `make check-power`, run `route_third` |
| Memory enable check, three runs | no idle enable | 0 | `make check-enables`, run `route_third` |
| Memory BIST on the final netlist | every macro passes; a planted fault fails its macro alone | 16 of 16 pass; bank 5 alone fails with a stuck cell | `make bist-netlist`, run `route_third` |
| Hand-off views | read back, models within 50 ps of flat timing | all read back; worst +44 ps (scan_out[7], slow) | `make views`, run `route_third` |
| DRC, LVS, antennas | clean | 235 DRC markers (main rules), 36 LVS shorts, 308 antenna nets (open) | run `route_third`, signoff |

The figures of run `route_third` come from the layout that `make signoff` built from commit `86f6278` (RTL
`fc9dc90`) at 8 threads, the whole `signoff` run on it and `make -k checks`; the RTL has changed since. The
power figures of that run were read again with its parasitics in place, since the power check had read the
wires without capacitance (26.3% and 70.0%). The clock offset was read again by the corrected check, which
extracts each corner's own parasitics.

## What is open

- Everything that `signoff` judges on a layout waits for a routed pass of the new RTL: setup, hold,
  recovery and removal, port skew and clock slew, electrical, antennas, routing, DRC and LVS. The third
  pass's figures stand in `signoff/pending`.
- The fourth pass at global route (attempt e): with delay cells on the scan inputs that miss hold, hold
  repair ended by itself in both modes (-0.196 ns left at scan inputs of bank slice flops), but its buffers
  took the overflow from 63 to 245, mostly Metal4 in the corridors, and setup to -0.554 ns. Detailed
  routing was not started on that overflow.
- Idle power: on the third pass it is nearly all clock branches that toggle in every cycle, which no gate
  enable can stop (the pass-through branch took 4.49 of 9.51 mW, runs/idle_power_tree.rst). The new tree
  gives the pass-through a branch of its own but has not been measured for power. Partial load also needs
  the new gate enables on a layout (estimate 62.7% with the old enables).
- The macro clock offset at the slow corner read 1.477 ns routed on the third pass, over its 1.25 ns bound;
  the fourth pass's tree aims lower (0.879 ns at the tree).
- `u_ahb.u_read_gate` (hclk) still takes its enable from the AHB ports; it sat 0.55 ns before the hclk mean
  on the fourth pass's tree, within the 0.6 ns bar for hclk.
- The Murphi pipeline model does not have the drain's extra stage.
- The kit's extra DRC rules (latch-up among them) have not been run since the first pass.
- The views' slow and fast parasitics are the project's own construction from the kit's extraction rules,
  not sign-off's files; the Liberty models carry no input-slew axis on their checks.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog,
KLayout, Magic, Netgen and the IHP SG13G2 kit. `make model` installs the Debian package rumur for the two
Murphi models. No package beyond Python's standard library is used elsewhere.

## Use

| Command | What it does |
|---|---|
| `make bench` | lock, design and the twelve bench runs |
| `make mutants` | the bench with the mutant draw |
| `make coverage` | line and branch coverage of the bench |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, scan replacement, power grid and global placement |
| `make grt` | scan stitching, clock tree and global route with repair and antenna repair |
| `make eco` | the routed layout repaired on sign-off's parasitics, rerouted, antennas repaired |
| `make signoff` | every stage to GDS with the ECO stage, then `signoff`, the project's checks, the BIST netlist run, the views and the power and IR reports side by side (outside CI) |
| `make views` | hand-off views of the final database, each read back, models compared with flat timing |
| `make bist-netlist` | March C- through the AHB registers on the final netlist, clean and with a planted stuck cell |
| `make power-ir` | power by part and static IR with drop maps for the sustained, idle and partial runs |
| `make checks` | the project's own checks on the final layout |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `bash .ci/run` | what CI runs: model self-test, function checks, flow to placement, early sign-off, floorplan check |

Make `build/` a link to a folder outside the checkout if the build should survive a fresh checkout. Each flow
stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lsa.sv` is the top |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | bench stimulus and expected words, generated by the model |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | flow settings and scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
