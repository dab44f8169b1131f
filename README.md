# lsa: lateral-scan correlogram assembler

`lsa` is one of the four correlogram assemblers of the film profiler's acquisition chip, one per 16-column
sensor readout tap, implemented flat in IHP SG13G2. It takes 32-row frames of 10-bit pixels at two pixels a
cycle, shifts each row by the stage displacement of its frame, splits every pixel between the two neighbouring
object positions by the displacement fraction, and accumulates the weighted pixels into a ring of 64 object
positions held in 16 single-port 512x64 SRAM macros. Complete positions are read out, cleared and sent to the
envelope and phase estimator. An AHB-Lite slave on `hclk` holds control, status, counters and memory BIST, and
a 128-bit raw-frame pass-through of the chip crosses the outline in two register stages.

![Layout of run rtl_repair_b](runs/rtl_repair_b_layout.png)

The picture is the layout of run `rtl_repair_b` (`runs/runs.csv`, row `rtl_repair_b_skew`), the repaired RTL's
layout that `signoff` passes (section "RTL repair and its layout" below), drawn from its GDS by
`flow/final_picture.py`: macros as filled outlines, standard cells by region (spine N blue, spine C green, spine S
orange, corridors magenta) and signal wiring on Metal2 to Metal5. Release 1.0's picture is runs/lsa_layout.png.

## Release 1.0

Release 1.0 is the layout of run `release_1_0` (runs/release_1_0.rst). `make signoff ROUTE_WITH_OVERFLOW=1
NUM_CORES=8 BACKEND_CPUS=7-14` built it on a clean checkout of commit `f5479fd` (RTL `ff3de03`), fast-forwarded
at the ECO stage to commit `bb66627`, which leaves the ECO repair out. The route stage was started although the
global route's overflow figure could not be read (`ROUTE_WITH_OVERFLOW=1`, see the record). The commits since
`bb66627` change records and documents, the Murphi models and the ECO stages. The ECO stages of main
(`eco`, `eco_route` and `eco_post`, below) are not those that built release 1.0, so `make signoff` on main
builds the layout of the repaired RTL with up to eight post-route ECO rounds and the stages `eco_antenna` and
`eco_skew` (run `rtl_repair_b` below), not release 1.0.

Release 1.0 is **not signed off**. The whole `signoff` run on this layout, with `--record` (runs/signoff.csv held
its figures until run `rtl_repair_b` was recorded), ends **SIGNOFF OPEN**: slack, clocks,
electrical, antenna, routing, LVS and DRC were open and stood in `signoff/pending` with their figures and
causes, as did the project's power and clock offset checks. The release run (`signoff run signoff/lsa.toml
--release`) ends SIGNOFF FAIL on those items (22 checks passed). Release 1.0 goes out from this best routed database with its misses
listed below, as the hand-off allows after the closure attempts (third pass, fourth pass attempts a to g).

The table gives each target against the figure of run `release_1_0`, unless another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Frame time, sustained (step 1, estimator every other cycle) | at most 260 cycles | 256 cycles | bench `test=workload`, FIGURE frame_cycles |
| Bench runs, gate-level runs, equivalence | all pass | 16 of 16 bench items, 24 of 24 gate-level items, 6 of 6 equivalence items | signoff bench, gatesim, equiv |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 29 of 30 / 20 of 20 | `signoff run --only mutants`, commit `0548dde` |
| Coverage, lines / branches | 90% / 90% | 99.40% / 97.64% | `signoff run --only coverage`, commit `0548dde` |
| Size (synthesised cells) | about 30,000 (estimate) | 29,176 with buffers and ties | signoff size |
| Utilisation at the floorplan | 50% | 50.14% | `make check-utilisation` |
| Outline | east-west 1.2 x north-south | die 2612.64 x 2177.28 um (frozen) | LSA correlogram assembler specification, section 15 |
| clk_core setup, slow corner, 5% OCV | met (117 MHz) | -2.683 ns, 475 endpoints (open) | signoff slack |
| Hold, every mode and corner | met | -0.189 ns (func and shift, fast), 49 endpoints (open) | signoff slack |
| Recovery and removal | met | recovery met; removal -0.968 ns (shift, slow, `rst_core_n`) (open) | signoff slack |
| Global route overflow | none | 245 after repair, unreadable in the written database (open) | run `grt_fourth_e` |
| Detailed route | no violation | 2 Metal5 shorts and 4 TopMetal1 spacing markers (open) | signoff routing |
| LVS | clean | 1 short (VSS with two nets at the Metal5 shorts) (open) | signoff lvs |
| DRC, main rules | clean | 4 markers, all TM1.b (TopMetal1 space) at the router's spacing markers (open) | signoff drc |
| Antennas | none | 258 nets (open) | signoff antenna |
| Slew and capacitance | within the limits | 452 slew and 181 capacitance pins, slow (open) | signoff electrical |
| Port skew and clock slew | 0.5 ns (func), 1.2 ns (shift), 150 ps | 0.993 ns (func, slow), shift met, 529 ps at 9 pins (open) | signoff clocks |
| Macro clock offset ahead of the registers | about 1.0 ns, never below 0.8 ns (slow); the macros' input hold (fast) | slow mean 1.265 ns (over 1.25, open), fast least 0.555 ns against 0.415 ns | `make check-clock-offset` |
| Clock gating, flops outside the pass-through | at least 90%, unit and stage gates | 98.20% of 4,159 flops | `make check-gating` |
| Scan chains | eight, balanced to one flop | 8 chains of 552 and 553; shift simulation passes | `make check-scan-shift` |
| Four-state reset | no control output unknown | 0 of 5,972 samples | `make check-xcheck` |
| Static IR drop per rail | 1.6% at the sustained run's power | 0.64% on VSS (7.6 mV), 0.48% on VDD | signoff ir |
| Power, sustained run | figure only | 47.9 mW (46.1 mW cells, 22.5 mW in the clock, 1.8 mW macros) | `make power-ir` |
| Idle / partial standard-cell power | 15% / 60% of full load | 21.4% / 61.4% (open) | `make power-ir`, `make check-power` |
| Memory enable check, three runs | no idle enable | 0 | `make check-enables` |
| Memory BIST on the final netlist | every macro passes; a planted fault fails its macro alone | 16 of 16 pass; macro 5 alone fails with a stuck cell | `make bist-netlist` |
| Hand-off views | read back, models within tolerance of flat timing | all read back; every mode and corner within tolerance, a spoiled model fails | `make views` |

## Fifth pass: ECO on the release layout (not released)

The ECO stages were written again and run on the routed layout of release 1.0 (runs/fifth_pass.rst, commits
`5834743` to `ab6a5b8`, run `fifth_pass_eco`). They repair on sign-off's own extraction of the routed layout,
downsize 205 of the 259 clock buffers ahead of the gates to `sg13g2_buf_8`, repair hold in shift with the
shift constraints, route the repaired netlist afresh and repair again on that global route. Its detailed
route ran for two hours and 40 minutes to 6 violations. The whole `signoff` run inside `make signoff` on it
ends SIGNOFF FAIL: open on slack, clocks, electrical, antenna, routing and LVS, and failed on the record
(`runs/signoff.csv` holds release 1.0) and on the DRC row of the pending list, since the main DRC rules now
pass. The layout is not released: it trades the release's two Metal5 shorts for five power shorts and a
VDD to VSS short in LVS. The table gives the figures that moved, against release 1.0.

| Target | Release 1.0 | Fifth pass | Source |
|---|---|---|---|
| clk_core setup, slow | -2.683 ns, 475 endpoints | -2.373 ns, 247 endpoints (into the bank 8 macro address) | signoff slack |
| Hold, fast | -0.189 ns, 49 endpoints | -0.107 ns, 51 endpoints | signoff slack |
| Recovery and removal | removal -0.968 ns (shift) | recovery -0.090 ns (func), removal -0.018 ns (func, fast) | signoff slack |
| Slew and capacitance, slow | 452 and 181 pins | 23 and 1 pins (func) | signoff electrical |
| Port skew, func slow / clock slew, typical | 0.993 ns (56 over) / 529 ps | 0.704 ns (269 of 423 over) / 295 ps (7 pins) | signoff clocks |
| Port skew, shift slow | met | 1.356 ns (6 over) | signoff clocks |
| Ports without an input buffer | none | `scan_in[2]` to `scan_in[4]` | signoff electrical |
| Routing shorts / LVS | 2 to VSS / 1 short | 5 to VDD and VSS / 1 short, VDD with VSS | signoff routing, lvs |
| Antennas | 258 nets | 296 nets | signoff antenna |
| DRC, main rules | 4 markers (TM1.b) | clean | signoff drc |
| Macro clock offset, slow mean / fast least | 1.265 (open) / 0.555 ns | 1.108 / 0.444 ns (pass) | `make check-clock-offset` |
| Idle / partial standard-cell power | 21.4% / 61.4% | 17.1% / 59.2% (partial met) | `make check-power` |
| Hand-off views | within tolerance | `shift_slow` clock to output of `scan_out[6]` 55 ps beyond flat (tolerance 50) | `make views` |

## Post-route ECO rounds (not released)

The stage `eco_post` (runs/post_route_eco.rst, commits `76823db` to `6ef1aa3`) repairs the fifth pass's routed
layout on `signoff`'s extraction of it, in rounds: it moves the pass-through and pixel-input clock roots up
their delay chains, upsizes the drivers of pins over a limit, repairs setup and hold, puts a diode at each
antenna pin, and routes again only the changed nets and the nets that the router marked, each with its own
earlier global route beside a fresh one. Run `post_eco_b` is one round (`make signoff ROUTE_WITH_OVERFLOW=1
NUM_CORES=8` in the fifth pass's build, stage of commit `c9a5faf`). Run `post_eco_c` is a second round on
that layout with the round scripts of commit `2e4cbaf`, made as a scratch run and then read by `make signoff`
in place of run b's final layout. Run `post_eco_d` is a third round on run c's route with rebuffer chains
removed after each setup repair and buffers put back at unbuffered input ports, read by `signoff`'s slack,
electrical, clocks, antenna and routing checks alone: setup -1.174 ns (123 endpoints), hold met, no port
without a buffer, 31 antenna nets and routing clean, but 11 slew pins. Run c's `signoff` run ends SIGNOFF FAIL on the record
(`runs/signoff.csv` holds release 1.0) and on the routing and LVS rows of the pending list, since both are now
clean; it is open on slack, clocks, electrical and antenna. The table gives the figures that moved.

| Target | Fifth pass | Run `post_eco_b` | Run `post_eco_c` | Source |
|---|---|---|---|---|
| clk_core setup, slow | -2.373 ns, 247 endpoints | -3.840 ns, 663 endpoints | -1.344 ns, 288 endpoints | signoff slack |
| Hold, recovery and removal | -0.107 ns hold, -0.090 / -0.018 ns | output hold -0.009 ns | met | signoff slack |
| Slew and capacitance, slow | 23 and 1 pins | 23 and 10 pins | 3 and 6 pins | signoff electrical |
| Ports without an input buffer | `scan_in[2]` to `scan_in[4]` | the same | the same | signoff electrical |
| Port skew, func / shift, slow | 0.704 ns (269 over) / 1.356 ns | 0.501 ns (1 over) / 1.384 ns | met / 1.392 ns (6 over) | signoff clocks |
| Clock-pin slew, typical | 295 ps, 7 pins | 300 ps, 12 pins | 303 ps, 12 pins | signoff clocks |
| Antennas | 296 nets | 95 nets | 44 nets | signoff antenna |
| Routing shorts / LVS | 5 to VDD and VSS / 1 short | 2 to the pin-edge VSS strap / 1 short | clean / clean | signoff routing, lvs |
| DRC, main rules | clean | clean | clean | signoff drc |
| Idle / partial standard-cell power | 17.1% / 59.2% | 16.9% / 59.2% | 16.9% / 59.1% | `make check-power` |
| Macro clock offset, slow mean / fast least | 1.108 / 0.444 ns | 1.076 / 0.421 ns | 1.089 / 0.427 ns (pass) | `make check-clock-offset` |
| Hand-off views | `scan_out[6]` 55 ps beyond flat in `shift_slow` | `scan_out[6]` clock to output 51 to 55 ps beyond flat in the slow and typical views of every mode (tolerance 50), fast views within | the same, 51 to 55 ps | `make -k views` |

The first run of the stage (`post_eco_a`) gave the changed nets the fresh global route's guides alone: its
rerouted clock nets went round the finished wires (one from 1,249 to 3,246 um) and setup fell to -5.392 ns.
Every supply short of these passes stood on the first or second macro grid strap from a pin edge of the middle
R2/R3 macros; the record gives the cause and a grid change for the next full pass. Fences for the idle clock
tree met the idle budget at global route but broke setup there (runs/idle_fences_grt.rst).

### Rounds four to eight

The rounds from commit `56cecfc` on size new buffers for the routed wire (the estimate's signal wire RC raised
by the 90th percentile of extracted over estimated capacitance, 1.55), put repeaters on slow clock leaves, move
late register groups to an earlier clock buffer near them, and buffer delay cells that drive long wires. From
commit `d1258d7` the sessions leave the nets whose pins changed out of the extraction and estimate them and
every new net one by one, because reading a corner's SPEF file had dropped the estimates of every net it did
not hold. From commit `6ef1aa3` they place no `sg13g2_buf_1`, buffer one-size gates on near-failing paths
and put antenna diodes on clock nets too. Runs `post_eco_f` to `post_eco_k` are the fourth to eighth rounds,
each a scratch run of the round scripts of its commit on the route of the round before, starting from run d.
Run `post_eco_e` (twins of slow clock drivers instead of repeaters) put bank 2's registers 2.3 ns late, and
run i was stopped in its repair session; both are kept in the record as failed trials.

The layouts of runs h and k were each read by `make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8` in the fifth
pass's build (commits `d1258d7` and `937bdd8`), with the stage `eco_post` marked done on the run's route. Both
`signoff` runs end as follows, run k's with 1 antenna net and setup -0.047 ns:

    SIGNOFF OPEN lsa (not signed off): 26 passed; open: antenna, slack, record; not applicable: lock, frozen, rebuilt, levels, faults

The table gives the figures of runs d to k. Those of runs h and k come from their `make signoff`, the others
from `signoff`'s slack, electrical, clocks, antenna and routing checks alone on their routes.

| Target | Run `post_eco_d` | Run `post_eco_f` | Run `post_eco_g` | Run `post_eco_h` | Run `post_eco_j` | Run `post_eco_k` | Source |
|---|---|---|---|---|---|---|---|
| clk_core setup, slow | -1.174 ns, 123 endpoints | -0.251 ns, 14 | -0.247 ns, 19 | -0.041 ns, 11 | -0.062 ns, 18 | -0.047 ns, 13 (0.222 ns in all) | signoff slack |
| Hold, recovery and removal | met | met | met | met | met | met | signoff slack |
| Slew and capacitance | 11 and 2 pins | met | met | met | met | met | signoff electrical |
| Port skew and clock-pin slew | shift 1.401 ns, 300 ps at 12 pins | met, 304 ps at 3 pins | met | met | met | met | signoff clocks |
| Antennas | 31 nets | 22 nets | 10 nets | 16 nets | 4 nets | 1 net | signoff antenna |
| Routing, LVS, DRC main rules | routing clean | routing clean | routing clean | clean | routing clean | clean | signoff routing, lvs, drc |
| Idle / partial standard-cell power | | | | 16.7% / 59.0% | | 16.7% / 59.0% | `make check-power` |
| Macro clock offset, slow mean / fast least | | | | 1.085 / 0.421 ns | | 1.082 / 0.417 ns (pass) | `make check-clock-offset` |
| Memory BIST on the final netlist | | | | pass | | 16 of 16, a planted fault fails its macro alone | `make bist-netlist` |
| Hand-off views | | | | `scan_out[6]` +55 / -50 ps | | `scan_out[6]` +55 / -50 ps beyond flat in `shift_slow` (tolerance 50) | `make views` |
| Cells, cell area, utilisation | | | | 44,438, 731,000 um2, 56.08% | | 44,458, 731,426 um2, 56.09% | final stage |

![Layout of run post_eco_k](runs/post_eco_k_layout.png)

The picture is run k's layout, drawn from its GDS by `flow/final_picture.py` in the same way as release 1.0's.
`signoff/pending` gave run k's figures until run `rtl_repair_b`. The other project checks of both `make signoff` runs pass: enables,
gating, scan shift, four-state reset, utilisation and TopMetal2. Run h's static IR drop at 1.25 times the
workload's power was 0.58% on VDD and 0.69% on VSS (`make power-ir`).

## RTL repair and its layout (run `rtl_repair_b`, signed off)

Commit `5f793d5` mends three faults of the RTL that every layout above carries (RTL `ff3de03`), each against
the specifications (doc/design_review.rst, rows E1 to E3). A FLUSH that reached the core during a BIST run
started the drain on the banks that the run held, and it now waits for the end of the run and then does
nothing (`lsa_disp`). A CMD bit written again while it read pending was sent as a second command, and it now
merges into the command in the crossing (`lsa_ahb`). A reset of one domain alone cleared the other domain's
crossing end between that domain's clock edges, under register file and frame control flops that it does not
reset. The other domain's reset now reaches each crossing end only through a synchroniser on the end's own
clock (`u_rst_xcore` and `u_rst_xhclk` in `lsa`), so it enters and leaves reset on an edge of that clock.

Commit `1287b34` adds a test for each to the testbench (the bist and flush runs, and a watch in the probe
bench over the resets and resetsweep runs). Each failed on the RTL before the repair and passes after it, and
the other runs pass. The record gives the failing lines (runs/rtl_repair.rst). `signoff`'s crossings check,
with one entry for each reset and domain, passes 13 of 13 items, and its gate-level runs pass 24 of 24 items
on the repaired RTL's synthesised and clock tree netlists. Commit `8b605d7` adds to the malformed run a check of
`pix_ready` in every cycle behind a frame cut at its first beat, which catches the mutant draw's last survivor
(`u_pixin.cut` set term `frame_start && !head_sol` stuck at 0). CI on a clean clone of that commit read mutants 30
of 30 over all modules and 20 of 20 in control logic, and coverage 99.4% of lines and 97.7% of branches.

The layout of the repaired RTL is run `rtl_repair_b` (runs/rtl_repair.rst, section 4), the build of every result
from a clean checkout: `make signoff ROUTE_WITH_OVERFLOW=1 NUM_CORES=8 BACKEND_CPUS=7-14` on commit `5f793d5`,
fast-forwarded stage by stage to commit `7ffcbe4`, at 8 threads. Its first global route (run `rtl_repair_a`) led
the clock trunks round the middle macros of R2 and R3 on Metal2 and Metal3 and was stopped; commit `e1b242c`
routes the clock nets on Metal4 to TopMetal1. The stage `eco_route` ended with 15 Metal5 shorts at the macro grid
straps over the middle R2/R3 macros and 261 antenna nets. Eight `eco_post` rounds with the scripts of commit
`d1d5f90` then routed to 0 violations each; setup and hold were met on `signoff`'s extraction from round 4 on, and
the antenna nets fell 40, 8, 3, 4, 3, 2, 2, 2. The last two were the same two bank select pins in rounds 4 to 8:
the router joined their diodes above the layer that broke the ratio. The stage `eco_antenna` (commit `06bad7a`)
gives each gate still over the ratio the next size of its family, with twice the gate area, and routes its nets
again: both pins, 6 nets, 0 violations and 0 antenna nets. Commit `47cc103` mends the stage stamps, which had
deleted the pending hash of `eco_post` in each round.

The whole `signoff` run on that layout, inside `make signoff` at commit `47cc103`, failed on the port skew of one
register alone (`u_drain.read_address[2]`, 0.731 ns before the port registers' mean at slow, limit 0.5 ns): the
`eco_post` rounds move late port registers to an earlier buffer and leave early ones. A second `signoff` run with
`--record` on that layout wrote runs/signoff.csv, which held release 1.0 until then. The stage `eco_skew` (commit
`af5719f`) put 5 clock links on that register, and the `signoff` run inside `make signoff` at commit `7ffcbe4`
then ended:

    SIGNOFF PASS lsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

**The layout of the repaired RTL is signed off** by that run. The lock check had nothing to compare in the run's
checkout, which lies outside the project's folder; CI compares it. The record check passed 22 of 22 against the
record of the layout before `eco_skew`. The table gives the figures of the signed-off run.

| Target | Specification | Run `rtl_repair_b` | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | met (117 MHz) | +0.091 ns (func and mbist; typical +1.734, fast +2.604) | signoff slack |
| Hold, every mode and corner | met | +0.050 ns (shift, fast); func fast +0.061 ns | signoff slack |
| Slew, capacitance, fanout | within the limits | 28 of 28 items | signoff electrical |
| Antennas | none | none | signoff antenna |
| Detailed route, DRC main rules, LVS | clean | 0 router violations; DRC 3 of 3; LVS 10 of 10 | signoff routing, drc, lvs |
| Port skew, func and mbist | 0.5 ns | met, 21 of 21 clock items (0.731 ns before `eco_skew`) | signoff clocks |
| Clock-pin slew | 150 ps | 148.8 ps | signoff clocks |
| Static IR drop | 1.6% | 0.61% (7.26 mV) | signoff ir |
| Power, sustained run | figure only | 47.70 mW (21.21 mW in the clock) | signoff power |
| Wire, vias | | 6,296,487 um, 364,694 | signoff |
| Cells, cell area, utilisation (final stage) | | 44,103, 725,907 um2, 55.99% | final stage |
| Bench, gate-level runs, equivalence, crossings | all pass | 16 of 16, 24 of 24, 6 of 6, 13 of 13 | signoff |
| Mutants, all / control; coverage, lines / branches | 85% / 70%; 90% / 90% | 100% / 100%; 99.4% / 97.7% | signoff mutants, coverage |
| Idle / partial standard-cell power | 15% / 60% | 16.4% (open) / 59.0% | `make check-power` |
| Macro clock offset, slow mean / fast least | about 1.0 ns / 0.415 ns | 1.135 / 0.486 ns | `make check-clock-offset` |
| Scan shift, four-state reset, enables, gating, utilisation, TopMetal2 | pass | pass (gating 98.20%) | `make checks` |
| Memory BIST on the final netlist | every macro passes; a planted fault fails its macro alone | 16 of 16; macro 5 alone fails | `make bist-netlist` |
| Hand-off views | within 50 ps of flat timing | `scan_out[6]` clock to output +57 / -53 ps in `shift_slow` (open) | `make views` |

## What is open

Each miss, with its best figure and cause. The figures are those of run `rtl_repair_b` (RTL `5f793d5`, layout
scripts of commit `7ffcbe4`) unless another run is named. `signoff` passes on that layout; the items below are the
project's own checks and the weaknesses found.

- Idle power (16.4%, limit 15%): the always-on clock distribution. Fences at the clock root and at the die
  edges projected 13.0% at global route but broke setup (-2.582 ns there) and the macro clock offset, because
  the main tree kept two far sinks outside the root fence. A second attempt stopped in legalisation with the
  raw_out fence full, and estimated that the region release registers, which the specification's reset
  section keeps in their regions, cost about 4 points of idle on their own (runs/idle_fences_grt.rst). The
  reset rule and the idle budget may not both be met with this tree.
- Hand-off views: the model's clock to output of `scan_out[6]` is 57 ps (max) and -53 ps (min) beyond flat timing in
  `shift_slow` (tolerance 50 ps; before `eco_skew` 54 ps in `shift_typ`, run k 55 ps in `shift_slow`); the views run
  stops at the first failing comparison. Its driver stands far from the pin (1,948 um on
  run k), and an output buffer at each far output pin cost 0.6 ns of setup in a session and was not kept. The views'
  own clock offset check runs on the clock tree database with placement estimates, and read a slow mean of
  0.801 ns there (the final layout's check passes with 1.134 ns).
- Weaknesses of the ECO stages: why `eco_post` sessions stopped on an OpenROAD segmentation fault in `repair_timing`
  before commit `84a36dd` (which starts incremental global routing first) was not found; the sessions judge the nets
  that their repairs change on placement estimates, and only the scan and reset delay cells are chosen on the
  extraction; about half of a round's antenna nets were nets that the round did not change; `eco_skew`'s threshold
  (0.56 ns in its own measure, which has no derate) was set from one layout's reading against `signoff`'s.
  `eco_antenna.tcl` and `eco_skew.tcl` repeat the locked legalisation and the count of nets without wire of the
  `eco_post` scripts, since moving them into one file changes the rounds' inputs and reruns all eight.
- The supply shorts of every earlier route stood on the macro grid strap nearest the pin edge of the middle
  R2/R3 macros, and `eco_route` of run `rtl_repair_b` ended with 15 Metal5 shorts there, which the rounds then
  routed away. The grid should keep its pin edges free of straps (runs/post_route_eco.rst, section 3), which
  takes a new floorplan. `u_mbist` and `u_drain` stand in spine N and the north corridor, not in spine C as the
  specification places them, and add to the crossing wires there.
- Global route overflow: never brought to zero after repair (305 after repair on run `rtl_repair_b`), so detailed
  routing starts with `ROUTE_WITH_OVERFLOW=1`.
- The pass-through flops stand along the whole of spine S, where the specification places the two stages at
  the west and east edges.
- `u_ahb.u_read_gate` (hclk) still takes its enable from the AHB ports.
- The kit's extra DRC rules (latch-up among them) were not run (`signoff` leaves them out at this size).
- The views' slow and fast parasitics are the project's own construction from the kit's extraction rules, not
  sign-off's files; the Liberty models carry no input-slew axis on their checks.
- Release: release 1.0 (RTL `ff3de03`) is the last release; run `rtl_repair_b` is signed off and not released, and
  no `--record` run was made on it after `eco_skew` (its figures lie within the record's tolerance).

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
| `make eco` | the first ECO stage: repair on `signoff`'s extraction of the routed layout (clock power, far clock pins, electrical, setup, hold in every mode) and a fresh global route |
| `make eco_route` | the second ECO stage: repair on that global route, antennas and the detailed route |
| `make eco_post` | the third ECO stage, in up to eight rounds, which stop at the first round with nothing to repair: repair on `signoff`'s extraction of the routed layout (port branches, electrical, setup, hold, antenna diodes), then a new route of the changed nets and of the nets the router marked |
| `make eco_antenna` | the gate pins that the rounds leave over the antenna ratio, each by the next size of its gate, with only those cells moved and their nets routed again |
| `make eco_skew` | the port registers that come early on `signoff`'s extraction, each given clock links on its own clock pin, with only the links placed and its leaf routed again |
| `make signoff` | every stage to GDS, then `signoff`, the project's checks, the BIST netlist run, the views and the power and IR reports side by side (outside CI) |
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
