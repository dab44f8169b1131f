# lsa: lateral-scan correlogram assembler

`lsa` is one of the four correlogram assemblers of the film profiler's acquisition chip, one per 16-column
sensor readout tap, implemented flat in IHP SG13G2. It takes 32-row frames of 10-bit pixels at two pixels a
cycle, shifts each row by the stage displacement of its frame, splits every pixel between the two neighbouring
object positions by the displacement fraction, and accumulates the weighted pixels into a ring of 64 object
positions held in 16 single-port 512x64 SRAM macros. Complete positions are read out, cleared and sent to the
envelope and phase estimator. An AHB-Lite slave on `hclk` holds control, status, counters and memory BIST, and
a 128-bit raw-frame pass-through of the chip crosses the outline in two register stages.

![Layout of the first pass](runs/lsa_layout.png)

The picture is the GDS of the first full pass (Metal2 to Metal4 only, macros in six rows facing three logic
spines), from the run `route_first` of `runs/runs.csv`. That layout is not a candidate: its detailed route was
cut off with violations.

## Status

The design is **not signed off**. The RTL is frozen (commit `fc9dc90`, outline 2612.64 x 2177.28 um, see the
LSA correlogram assembler specification, section 15). The first full pass reached a GDS, and the whole `signoff` run on it ended
SIGNOFF FAIL; each miss stands in `signoff/pending` with its figure (runs/backend_first_pass.rst). The second
pass, which fences the bank slices, puts repeaters on the bank broadcast nets and counts TopMetal1 honestly,
places at -0.048 ns and routes at placement with 43 overflows, but after the clock tree its global route
overflows 1,825 times, so it has not been routed in detail (runs/second_pass_setup.rst). `make signoff` on a
clean checkout of `5acfdaa` ran through global route and was stopped there, and the stages from the clock tree
on were rerun from its stitched database with the current tree scripts. The route stage refuses a global route
with overflow unless `ROUTE_WITH_OVERFLOW=1` is given, so `make signoff` now stops there.

The table gives each target against its measured figure and the run that measured it. Placement figures rest
on ideal clocks and estimated wires.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Frame time, sustained (step 1, estimator every other cycle) | at most 260 cycles | 256 cycles | bench `test=workload`, FIGURE frame_cycles |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 30 of 30 / 19 of 20 | `signoff run --only mutants` |
| Coverage, lines / branches | 90% / 90% | 99.37% / 97.16% | `signoff run --only coverage` |
| Size (synthesised cells, buffers and ties aside) | about 30,000 (estimate) | 26,388 | run `place_second`, outline report |
| Utilisation at the floorplan | 50% | 49.96% | run `place_second`, `make check-floorplan` |
| Outline | east-west 1.2 x north-south | die 2612.64 x 2177.28 um, core 2592.48 x 2154.60 um (frozen) | LSA correlogram assembler specification, section 15 |
| clk_core setup, slow corner, 5% OCV | met (117 MHz) | -0.048 ns placed (second pass); -3.954 ns routed (first pass) | runs `place_second`, `route_first` |
| Hold, fast corner | met | +0.082 ns placed (second pass); -0.977 ns routed (first pass) | runs `place_second`, `route_first` |
| Global route overflow | none | 1,825 after the tree (second pass) | run `grt_second` |
| Clock gating, flops outside the pass-through | at least 90%, unit and stage gates | 98.88% of 4,003 flops | `make check-gating`, first pass |
| Macro clock offset ahead of the registers | about 1.0 ns, never below 0.8 ns | 0.96 ns slow, 0.51 ns fast (open) | `scripts/clock_offset.py`, run `cts_second` |
| Scan chains | eight, balanced to one flop | 8 chains of 532 and 533, shift simulation passes | `make check-scan-shift`, first pass |
| Four-state reset | no control output unknown | 0 of 5,972 samples | `make check-xcheck`, first pass |
| Static IR drop per rail | 1.6% at the sustained run's power | 0.66% VDD, 0.50% VSS | `signoff` ir, first pass |
| Idle / partial standard-cell power | 15% / 60% of full load | 25.0% / 69.2% (open) | `make check-power`, first pass routed |
| Memory enable check, three runs | no idle enable | 0 | `make check-enables`, first pass |
| DRC, LVS, antennas | clean | DRC not finished (latch-up rules over 180 minutes), 4 LVS shorts, 662 antenna nets (open) | `signoff`, first pass |

The bench, coverage and mutant figures come from `signoff` on the RTL of commit `fc9dc90`, which CI repeats.
The first pass figures come from its layout (commit `e0ca965`, placement of `741605a`) and the whole
`signoff` run on it. The second pass figures come from `make signoff` on a clean checkout of `5acfdaa` through
placement, at 8 threads, and from the same build with the tree scripts of commit `ff869f1`, at 4 threads,
through global route. No later commit changes a file that these stages read.

## What is open

- The corridors after the clock tree: the output FIFO's 1,560 entry flops spread over spine S and both
  corridors, so their clock trees and read words cross the R4 and R5 rows. A FIFO fence cut the crossings at
  placement to 605 and 450, but the tree's buffers could not then be legalised.
- Detailed routing, antenna repair on a routed layout, fill, GDS and the whole sign-off run of the second pass.
  Hold repair in the global-route session had not ended after about 50 minutes at 4 threads.
- Idle and partial power on the routed netlist (25.0% and 69.2% on the first pass), where the clock tree
  takes 19.6 of 40.3 mW.
- The macro clock offset at the fast corner, where it scales with cell delay to about half its slow figure.
- The clock tree's port skew and slew (first pass: 1.28 ns and 1,436 ps). A tree built by register groups met
  both at the tree but tripled the global-route overflow.
- DRC: the latch-up part of the kit's deck did not finish in 180 minutes; patience is now 6.
- `runs/signoff.csv`, which the record check reads, has no row until a layout is a candidate.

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
| `make signoff` | every stage to GDS, then `signoff` and the project's checks side by side (outside CI) |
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
