# lsa: lateral-scan correlogram assembler

`lsa` is one of the four correlogram assemblers of the film profiler's acquisition chip, one per 16-column
sensor readout tap, implemented flat in IHP SG13G2. It takes 32-row frames of 10-bit pixels at two pixels a
cycle, shifts each row by the stage displacement of its frame, splits every pixel between the two neighbouring
object positions by the displacement fraction, and accumulates the weighted pixels into a ring of 64 object
positions held in 16 single-port 512x64 SRAM macros. Complete positions are read out, cleared and sent to the
envelope and phase estimator. An AHB-Lite slave on `hclk` holds control, status, counters and memory BIST, and
a 128-bit raw-frame pass-through of the chip crosses the outline in two register stages.

![Placed layout](runs/lsa_placed.png)

The picture is the placed design (macros in six rows facing three logic spines, standard cells in blue,
supply taps in red, signal pins in green), from the run `place_spines` of `runs/runs.csv`.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through global placement are complete
at full size. Scan stitching and the clock tree run; the global route after the tree still overflows, so no
routed database or GDS exists yet, and the layout, power, IR-drop, DRC and LVS checks of `signoff` have not
been run on this design (runs/backend_first_pass.rst).

The table gives each target against its measured figure and the run that measured it. Figures marked as
placement figures rest on ideal clocks and estimated wires.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Frame time, sustained (step 1, estimator every other cycle) | at most 260 cycles | 256 cycles | bench `test=workload`, FIGURE frame_cycles |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 30 of 30 / 19 of 20 | `signoff run --only mutants` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.2% | `signoff run --only coverage` |
| Size (synthesised cells, buffers and ties aside) | about 30,000 (estimate) | 24,581 (27,355 with them) | run `place_spines`, outline report |
| clk_core setup, slow corner, 5% OCV | met (117 MHz) | +0.283 ns at placement | run `place_spines` |
| Hold, fast corner | met | +0.091 ns at placement | run `place_spines` |
| Utilisation at the floorplan | 50% | 49.93% (52.66% placed) | run `place_spines`, outline report |
| Outline | east-west 1.2 x north-south | die 2608.32 x 2173.50 um, core 2588.16 x 2150.82 um | run `place_spines` |
| Global route overflow | none | 6 (open) | trial global route of `place_spines`, runs/placement_congestion.rst |
| Clock gating, flops outside the pass-through | at least 90%, unit and stage gates | 3,958 of 4,003 (98.9%), 5 unit and 66 stage gates | `make check-gating` on the placed database |
| Macro clock offset ahead of the registers | about 1.0 ns, never below 0.8 ns | 0.838 ns slow, 0.374 ns fast (open) | `scripts/clock_offset.py` on the tree database, estimated parasitics |
| Scan chains | eight, balanced to one flop | 8 chains of 532 and 533, shift simulation passes | `scripts/scan_shift.py` on the stitched database |
| Static IR drop per rail | 1.6% at the sustained run's power | not run yet | |
| Idle / partial standard-cell power | 15% / 60% of full load | 10.0% / 56.3% (estimate at placement) | `make check-power-estimate`, runs/placement_power_estimate.rst |
| Memory enable check, three runs | no idle enable | 0 on the RTL and on the placed netlist | `make check-enables-rtl`, `scripts/enables.py` on the placed database |
| DRC, LVS, antennas | clean | not run yet | |

The bench, coverage and mutant figures come from `signoff` on commit `8b55a3a` (the CI run of that commit).
The placement figures come from `make place` on commit `741605a` (run `place_spines` in `runs/runs.csv`),
which a clean checkout repeats exactly, and the tree figures from run `cts_first` on the same placement.
Later commits change no RTL or flow setting that these figures depend on.

## What is open

- Global route with no overflow after the clock tree, detailed routing, antenna repair, fill and GDS.
- Setup after the tree: six endpoints from `cgm_ready` into the FIFO entries' clock gates (-0.479 ns).
- The macro clock offset at the fast corner (0.374 ns), where it scales with cell delay.
- The whole `signoff` run in the three modes, and the project's own scripts (scan shift through every chain,
  four-state reset simulation, power of the three runs, the memory enable check, the macro clock offset, the
  TopMetal2 check). Misses will stand in `signoff/pending` with their figures.
- RTL freeze, which follows the first full pass.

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
