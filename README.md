# lsa: lateral-scan correlogram assembler

`lsa` is one of the four correlogram assemblers of the film profiler's acquisition chip, one per 16-column
sensor readout tap, implemented flat in IHP SG13G2. It takes 32-row frames of 10-bit pixels at two pixels a
cycle, shifts each row by the stage displacement of its frame, splits every pixel between the two neighbouring
object positions by the displacement fraction, and accumulates the weighted pixels into a ring of 64 object
positions held in 16 single-port 512x64 SRAM macros. Complete positions are read out, cleared and sent to the
envelope and phase estimator. An AHB-Lite slave on `hclk` holds control, status, counters and memory BIST, and
a 128-bit raw-frame pass-through of the chip crosses the outline in two register stages.

![Layout of the third pass](runs/lsa_layout.png)

The picture is the GDS of the third pass (Metal2 to Metal4 only, macros in six rows facing three logic
spines), from the run `route_third` of `runs/runs.csv` (`make signoff` on a clean checkout, commit `86f6278`).
That layout is not a candidate: its detailed route was bounded and ends with violations.

## Status

The design is **not signed off**. The RTL is frozen (commit `fc9dc90`, outline 2612.64 x 2177.28 um, see the
LSA correlogram assembler specification, section 15). `make signoff` on a clean checkout reached a GDS and the
whole `signoff` run for the first time in the third pass (runs/third_pass.rst): the verdict was
**SIGNOFF OPEN**, 21 checks passed, and slack, clocks, electrical, antenna, routing, lvs, drc and record stand
in `signoff/pending` with their figures, as do the project's own power and clock offset checks. The third pass
fences the output FIFO with its read multiplexer at the east end of spine C (runs/fifo_fence.rst), which took
the global route after the clock tree from 1,825 overflows to 37. Its detailed route was bounded to five
iterations to leave time for the sign-off run, and ended with 2,327 violations while still converging.

The run was started on a clean checkout of `c435fc0` and twice fast-forwarded at the stage that did not end,
to `125a1f0` (hold repair at global route) and `86f6278` (detailed route bound); each commit changed only that
stage's files, so the layout is what a clean checkout of `86f6278` builds at 8 threads. It was run as
`make signoff ROUTE_WITH_OVERFLOW=1`, since the route stage otherwise refuses a global route with overflow.
The `signoff` run leaves out the kit's extra DRC rules, as a release run of a block over 10,000 cells does
(`signoff/lsa.toml`); they have not been run on this layout.

The table gives each target against its measured figure and the run that measured it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Frame time, sustained (step 1, estimator every other cycle) | at most 260 cycles | 256 cycles | bench `test=workload`, FIGURE frame_cycles |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 30 of 30 / 19 of 20 | `signoff run --only mutants` |
| Coverage, lines / branches | 90% / 90% | 99.37% / 97.16% | `signoff run --only coverage` |
| Size (synthesised cells, buffers and ties aside) | about 30,000 (estimate) | 26,388 | run `route_third`, signoff size |
| Utilisation at the floorplan | 50% | 49.96% | run `route_third`, `make check-utilisation` |
| Outline | east-west 1.2 x north-south | die 2612.64 x 2177.28 um, core 2592.48 x 2154.60 um (frozen) | LSA correlogram assembler specification, section 15 |
| clk_core setup, slow corner, 5% OCV | met (117 MHz) | -3.468 ns routed (open) | run `route_third`, signoff slack |
| Hold, every mode and corner | met | -0.508 ns func fast, -1.713 ns shift slow (open) | run `route_third`, signoff slack |
| Global route overflow | none | 37 after the tree, 236 after repair | run `route_third`, grt.log |
| Detailed route | no violation | 2,327 after six iterations (bounded, open) | run `route_third`, drt log |
| Clock gating, flops outside the pass-through | at least 90%, unit and stage gates | 98.88% of 4,003 flops | `make check-gating`, run `route_third` |
| Macro clock offset ahead of the registers | about 1.0 ns, never below 0.8 ns | 1.08 ns slow, 0.47 ns fast (open) | `make check-clock-offset`, run `route_third` |
| Port skew and clock slew | 0.5 ns (func), 150 ps | 1.100 ns, 955 ps (open) | run `route_third`, signoff clocks |
| Scan chains | eight, balanced to one flop | 8 chains of 532 and 533, shift simulation passes | `make check-scan-shift`, run `route_third` |
| Four-state reset | no control output unknown | 0 of 5,972 samples | `make check-xcheck`, run `route_third` |
| Static IR drop per rail | 1.6% at the sustained run's power | 0.61% | run `route_third`, signoff ir |
| Power, sustained run | figure only | 47.4 mW, 22.1 mW in the clock | run `route_third`, signoff power |
| Idle / partial standard-cell power | 15% / 60% of full load | 26.3% / 70.0% (open) | `make check-power`, run `route_third` |
| Memory enable check, three runs | no idle enable | 0 | `make check-enables`, run `route_third` |
| DRC, LVS, antennas | clean | 235 DRC markers (main rules), 36 LVS shorts, 308 antenna nets (open) | run `route_third`, signoff |

The bench, coverage and mutant figures come from `signoff` on the RTL of commit `fc9dc90`, which CI repeats
and which the third pass's sign-off run repeated. Every other figure comes from the third pass: the layout that
`make signoff` built from the commits above at 8 threads, the whole `signoff` run on it and `make -k checks`.
Earlier passes are recorded in runs/backend_first_pass.rst and runs/second_pass_setup.rst.

## What is open

- Setup: the spine S return reaches the FIFO's head register (through its bypass) across the R4/R5 pair in
  one cycle, through an undersized select with 6.1 ns of slew (-3.468 ns routed). It needs a register or a
  repeater on that return, or no bypass from it; an RTL change would need this report as its reason.
- Routing: the detailed route was bounded to five iterations and stopped at 2,327 violations while still
  converging; most lie at the north mouths of the R2/R3 corridors, where spine N's broadcast repeaters stand.
  The DRC markers, the LVS shorts and part of the slack follow from them.
- Antennas: 308 nets, with repair at global route only; the repair after detailed routing was left out.
- Hold at ports and scan inputs whose clocks run late through the tree's routes (45 endpoints were set aside
  during hold repair), recovery and removal on reset pins, port skew 1.10 ns and clock slew 955 ps.
- Idle and partial power (26.3% and 70.0%), where the clock takes 22.1 of 47.4 mW.
- The macro clock offset at the fast corner (0.47 ns), which scales with cell delay. The final stage's own
  measurement of the offset (one parasitics file for both corners) disagrees with the check's; not yet
  reconciled.
- The kit's extra DRC rules (latch-up among them) have not been run since the first pass.
- The locked `cells` limit of 60,000 is twice the planned 30,000, and the locked limits carry no outline; both
  are for the owner of the locked limits.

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
