# Liskeard-VCARB

Liskeard-VCARB is the inbound virtual-channel arbiter for the four PCIe Gen4
x4 root ports of an automotive vision SoC. It takes transaction layer packets
from four receive links, keeps them in order per virtual channel under the
PCIe ordering rules, schedules them with an isochronous time table and
weighted round robin, and hands them to the memory fabric one 256-bit beat
per core cycle. It is implemented on ASAP7 as two levels: the port partition
`vcarb_port`, hardened once and placed four times, and the top `vcarb` with
the 16 KB payload buffer. It comes in two speed grades from the same RTL,
outline and constraints: clk_core at 1.12 GHz (892.8 ps, the default)
and at 1.25 GHz (800 ps, `GRADE=1250`).

![Routed top level: four partitions in the west leg, spine, payload ranks in the south leg, the notch in the north-east](doc/layout.png)

The picture is the routed top level of the 1.12 GHz grade in run r08, built
at commit 282fbb7 by `make signoff` from a clean checkout. The RTL was
frozen at b49606f and changed since only for the review rows S6 and S7
(*Liskeard-VCARB design review*); release 1.2 changed no RTL.

**Release 1.2** is commit ace5681. Both grades are **signed off** at both
levels: the sign-off command's whole runs with the release bars (`make signoff
GRADE=... SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS for `vcarb_port`,
`vcarb`, `vcarb_port_1250` and `vcarb_1250` at that commit, on the layouts of
the record build at 282fbb7 (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout with an empty build folder). The flow's files are the same at
both commits; the commits between them tried frozen pins and took them back,
and the release runs built both levels again from the floorplan on, to the
same figures. Every project check passed at the 1.12 GHz grade. At the 1.25
GHz grade every project check passed except one: flat timing reads the egress
output `eg_hdr[3]` at -3.6 ps at SS, which stays open in
`signoff/pending_1250` (below). No RTL changed (run r08,
`runs/r08_speed_grade.rst`). Later commits change only documents and the run
record.

**Release 1.1** is commit 9222943 and **release 1.0** commit 3927144, both of
the 1.12 GHz grade, signed off in the same way on the layouts built at
7f09b39 (run r07) and 6f0bd9a (run r06). Each stays buildable from its
commit. Releases are named by commit only; the repository carries no tags.

## Targets and results

Each figure names its run: release 1.0's come from run r06
(`runs/r06_via_pads_and_flat_reference.rst`), release 1.1's from run r07
(`runs/r07_cell_and_hold_recovery.rst`) and release 1.2's from run r08
(`runs/r08_speed_grade.rst`). Setup is at SS and hold at the worse of SS and
FF, both modes, from the sign-off command unless a project check is named.

### Partition `vcarb_port`

The 1.12 GHz grade's three releases, then the 1.25 GHz grade's first.

| Target (specification) | Limit | 1.0 (r06) | 1.1 (r07) | 1.2 (r08) | 1.25 GHz grade, 1.2 (r08) |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +12.5 ps | +12.5 ps | +14.4 ps | +6.4 ps |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +7.5 ps | +8.2 ps | +8.4 ps | +7.6 ps |
| Egress beats in any 32 core cycles / link hold-off, at `WINDOW_DEPTH` 16 and 10 | at least 25 / 0 | 28 / 0 | 28 / 0 | 28 / 0 | 28 / 0 |
| Skew within a domain (check-clock-tree, SS) | 60 ps | 34.7 ps | 34.7 ps | 44.0 ps | 35.4 ps |
| Skew between clk_core and clk_port at registers that exchange data (SS and FF) | 120 ps | 32.4 to 36.6 ps | 35.1 to 38.1 ps | 17.4 to 37.9 ps | 7.7 to 27.7 ps |
| Pairs between clk_core and clk_port, the partition alone against flat timing (check-flat-timing) | at most 1 ps better alone | not checked | up to 53.1 ps better alone, 9 of 16 pairs (on run r07's layouts) | at least 2.1 ps worse alone, all 16 | at least 1.7 ps worse alone, all 16 |
| SLVT share of cells (check-slvt) | at most 32% | 0.3% | 0.3% | 0.3% | 4.8% |
| Static IR drop (sign-off), share of 3% | 1.0% / 0.8% at 1.25 GHz | 0.55% | 0.55% | 0.49% | 0.66% |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught all / control, coverage lines / branches (sign-off) | 85% / 70%, 90% | 93.3% / 90.0%, 98.8% / 99.4% | same | same | same |
| Cells synthesized / placed (sign-off) |  | 19,514 / 23,739 | 19,514 / 23,750 | 19,447 / 23,684 | 19,989 / 24,825 |
| Cells by kind: clock tree, hold repair, timing and design repair (`make cell-kinds`) |  |  | 504, 841, 1,692 | 461, 943, 1,648 | 484, 1,085, 2,237 |
| Cell area (sign-off) |  | 3,927 um2 | 3,928.0 um2 | 3,928.8 um2 | 3,992.3 um2 |
| Power at the workload (sign-off), SRAMs included |  | 23.153 mW | 23.153 mW | 23.110 mW | 25.074 mW |
| Die (frozen outline) | 6,985 um2 | 148.662 x 46.980 um | same | same | same |

### Top `vcarb`

| Target (specification) | Limit | 1.0 (r06) | 1.1 (r07) | 1.2 (r08) | 1.25 GHz grade, 1.2 (r08) |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +44.4 ps | +94.3 ps | +90.8 ps | +42.7 ps |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +6.8 ps | +5.9 ps | +0.8 ps | +5.3 ps |
| Setup at SS and hold at FF, flat across the hierarchy (check-flat-timing) | slack >= 0 | +24.2, +3.1 ps | +24.2, +6.2 ps | +17.2, +5.3 ps | **-3.6**, +5.9 ps (open) |
| Insertion delay from the clk_core pin, SS (check-clock-tree): clk_core, clk_ctl, clk_port | 650, 765, 765 ps | 476, 423, 488 to 498 ps | 524, 410, 524 to 528 ps | 541, 497, 512 to 530 ps | 560, 519, 497 to 515 ps |
| Skew within the top's clk_core registers, SS (check-clock-tree) | 60 ps | 49.7 ps | 42.9 ps | 48.8 ps | 49.9 ps |
| Skew across the hierarchy, clk_core, SS | 120 ps | 81.1 ps | 58.3 ps | 66.5 ps | 77.0 ps |
| The top's clk_ctl-to-clk_core pairs, SS / FF (check-clock-tree) | 60 ps (plan), 120 ps (specification) | 40.2 ps | 117.9 ps | 45.9 / 33.3 ps | 46.2 / 30.5 ps |
| Partition-to-top pairs between clk_port and clk_core, SS | 120 ps | 90.4 ps | 41.3 ps | 41.4 ps | 55.9 ps |
| SLVT share of cells (check-slvt) | at most 32% | 6.7% | 9.0% | 8.7% | 17.0% |
| Static IR drop (sign-off), and the sum with the partition's | 2.0% / 2.2% at 1.25 GHz, sum 3% | 1.75% | 1.70% (2.25%) | 1.87% (2.36%) | 1.75% (2.41%) |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught all / control, coverage lines / branches (sign-off) | 85% / 70%, 90% | 86.7% / 95.0%, 99.4% / 98.9% | same | same | same |
| Cells synthesized / placed (sign-off) |  | 15,983 / 32,495 | 16,023 / 24,241 | 16,014 / 25,361 | 16,344 / 25,321 |
| Cells by kind: clock tree, hold repair, timing and design repair (`make cell-kinds`) |  |  | 386, 1,295, 4,558 | 487, 619, 6,171 | 564, 649, 5,613 |
| Cell area (sign-off) |  | 4,463 um2 | 3,884.4 um2 | 3,947.0 um2 | 3,909.5 um2 |
| The top's own power: clock, sequential, combinational (sign-off) |  | 3.08, 3.61, 2.77 mW | 3.16, 3.79, 2.12 mW | 3.31, 3.74, 2.30 mW | 3.86, 4.19, 2.56 mW |
| Power at the workload (sign-off), partitions and SRAMs included |  |  | 232.37 mW | 232.47 mW | 252.84 mW |
| Die (frozen outline) | 74,475 um2 | 333.936 x 223.020 um | same | same | same |

The block is about half the size that the specification estimates. The four
partitions and the top place about 120,000 cells, against the specification's
270,000. The pass matrix keeps one bit per pair of entries, computed when an
entry is inserted, instead of comparing every pair again in each cycle, and
the window cannot grow past 16 entries per VC, the bound of `WINDOW_DEPTH`.
The design is neither padded nor cut to reach the estimate. The counts by kind
are in *Liskeard-VCARB implementation plan*, section *Cell count*, and in the
run records of r05 to r08.

## Release 1.2 targets

| Target | 1.12 GHz grade (r08) | 1.25 GHz grade (r08) | Met |
|---|---|---|---|
| SIGNOFF PASS with the release bars at both levels | PASS, PASS | PASS, PASS | yes |
| Frozen outline, pins and SRAM placement | outline kept; pins placed anew; SRAM row 5.4 um west | same | outline yes; pins no (open item); SRAMs moved with the report that called for it |
| Every project check passes | all nine | all but check-flat-timing's func SS setup (-3.6 ps at `eg_hdr[3]`) | no at 1.25 GHz (open item) |
| The top's clk_ctl-to-clk_core pairs within 60 ps at SS and FF | 45.9 / 33.3 ps | 46.2 / 30.5 ps | yes |
| The partition alone never more than 1 ps better than flat timing on a pair between clocks, SS and FF, both modes | all 16 pairs 2.1 ps or more worse alone | all 16 pairs 1.7 ps or more worse alone | yes |
| Workload at least 25 beats in 32 with no hold-off, `WINDOW_DEPTH` 16 and 10 | 28, 0 at both | 28, 0 at both | yes |
| Hand-off views built and read back with no group below zero at SS and FF | no group below zero; the worst, the link outputs' hold at FF, +5.5 ps | egress outputs' setup at SS -15.4 ps in the view (-3.6 ps flat) | no at 1.25 GHz (open item) |
| SLVT at most 32% | 0.3% / 8.7% | 4.8% / 17.0% | yes |
| Equivalence of the synthesized and final netlists with the RTL (sign-off's equiv) | proved | proved | yes |
| RTL unchanged, locked testbench unchanged | yes | yes | yes |

Reported without a bar: cells by kind (`make cell-kinds`) are in the tables
above, and the repair cells by net class (`make repair-classes`), the stage
gap (`make stage-gap`) and the top's power by clock tree and register (`make
power-split`) are in the run record.

Against release 1.1, the 1.12 GHz grade's figures move for the reasons in the
run record: the clk_ctl lag (review row U1) and the partition's clk_port_in
latencies with the port clock lags (row U2) are the release's aims; the
header store's row moved 5.4 um west, the
top's clock nets route on M5 to M7 with a 20 ps limit on the tree builder, the
top's outputs are timed without the shared clock credit for setup as well as
hold, and each scan chain starts on a clk_core flop, each to close a miss that
the run found. The top's hold repair fell from 1,295 to 619 cells and its
timing and design repair rose from 4,558 to 6,171 (rebuffer 580 to 2,236,
most of the rise on the partitions' payload writes, 1,665 to 2,491, whose
clk_port launch now comes later with the port clock lag); the
clock power rose by 0.15 mW (45 more leaf buffers of the tighter tree, 0.09
mW, and the SRAM write clocks' branches, 0.08 mW) and the sequential power
fell by 0.05 mW (`make power-split` against run r07).

## Open items and known weaknesses

`signoff/pending` is empty. `signoff/pending_1250`, the 1.25 GHz grade's list
of the project's own open items, holds one row:

- **Flat timing of the 1.25 GHz grade at SS.** The egress output `eg_hdr[3]`
  reads -3.6 ps in flat timing (from `u_egress.hdr_q[3]`), where the top's
  sign-off on the partition's views reads +42.7 ps. Flat timing counts the
  egress budget from a partition register whose clock comes 85 ps before the
  launching register's at the early edge; the top's own clk_core registers
  come about 20 ps after the hierarchy's mean. Taking the shared clock credit
  off the outputs' setup in the top's flow raised it from -9.9 ps (trial f2);
  a second means, holding the top's registers to the hierarchy's mean or
  sizing the egress header registers in a scripted ECO, was not tried.

- **The 1.25 GHz grade's hand-off view** reads the egress outputs' setup at
  SS at -15.4 ps (flat timing -3.6 ps, the same `eg_hdr[3]`), so its readback
  has a group below zero; the readback itself passes, as the view is nowhere
  more optimistic than flat timing.
- **Pins.** The floorplan stages place the pins in every build, so the pins
  of release 1.2 differ from release 1.1's, and the two grades' pins differ
  from each other (2,198 of the top's 2,222 pins and 1,033 of the
  partition's 1,044). Placed from a list by `place_pin`, both release 1.1's
  positions and the 1.12 GHz grade's own positions left 4,600 to 5,200 router
  violations at the top along the partitions' east edges, where the same
  positions placed by `place_pins` routed clean (run r08); the cause was not
  found. The outline is frozen; the header store's SRAM row moved 5.4 um west
  with the report that called for it.

Known and not yet handled:

- The 1.12 GHz top's hold at FF has 0.8 ps at sign-off, on the clk_ctl to
  clk_core registers of `u_regs` (`u_regs.g_weight[2].u_weight.value_q[0]` to
  `u_regs.weight_core_q[16]`): with clk_ctl lagged to the core registers, the
  flow's ECO stage read +5.3 ps, and sign-off's extraction 4.5 ps less.
- The shift inputs of the port clock muxes (`port_clockN_A1_delay_buf`, 23
  RVT buffers at the 1.12 GHz grade) are clocked by clk_core in functional
  mode too, where the mux does not pass them: 33 uW.
- The partition's clk_port_in latencies were measured on one lagged top
  (trial d) and widened by 4 to 8 ps; a top whose lag stages fall otherwise
  needs them measured again (`make port-clock-latency`), and check-flat-timing
  shows when.
- The top's tree builder gave 29 to 75 ps of skew among the clk_core
  registers from build to build with the same settings; the 20 ps limit gave
  48.8 and 49.9 ps in the release build, against 60.
- The top's clk_core registers come 20 to 50 ps after the hierarchy's mean at
  SS, which the port budgets allow for (review row T1), and which costs the
  1.25 GHz grade's egress outputs their last ps in flat timing.
- The release 1.0 to 1.1 rise of the top's clock and sequential power (review
  row U5) cannot be traced to cells: release 1.0's per-instance power table was
  not kept. `make power-split` traces release 1.2 against release 1.1.
- Routability-driven placement took its cells' swelling back in the 1.12 GHz
  partition and changed nothing there.
- The 1.25 GHz grade's mutants and coverage run in sign-off's release runs
  only; CI runs them at the default grade, on the same RTL and testbench.
- The SRAM views are typical only, so their paths and power are estimates.
- The crossing entries for the port resets and scan inputs at the top are of
  the kind the command lists without verifying.
- A zero-delay simulation of the divided clocks still shows the old event
  order in sign-off's mutant run (one surviving mutant at the top, review row
  S7).
- Sign-off's drc runs the deck on sampled windows.
- The flow's results still move strongly with small changes: four builds of
  one netlist and settings in run r08 gave the top 29 to 75 ps of tree skew,
  and the partition's route closed or left 20 to 1,400 violations before the
  SRAMs moved.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: both grades side by side, each with both levels at full size through detailed routing, equivalence of the synthesized and routed netlists, the floorplan and scan check, early sign-off of each level, the project's checks, and the sign-off command's lock, design and bench checks (mutants and coverage at the 1.12 GHz grade, whose RTL and testbench the other grade shares) |
| `make all` | Both levels to GDS, with the partition's LEF and Liberty views (one corner a session) |
| `make signoff` | Both levels to GDS through the ECO stage, the whole sign-off run on each level, and the project's checks; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare with that record (the two cannot be combined) |
| `make checks` / `make checks-selftest` | The project's own checks, and each of them seen failing on a bad input |
| `make bench` | Every testbench run in the simulator |
| `make handoff RUN=NAME` / `make handoff-readback` | The hand-off views of both levels with a manifest, and the top's view read back against flat timing |
| `make cell-kinds` / `make repair-classes` | Routed cells of each level by kind, and repair cells by net class and by the stage that added them |
| `make stage-gap` | Setup and hold of every endpoint as the flow saw it at each stage against sign-off's extraction, by path class |
| `make power-split` | The top's own power by sign-off's groups, clock tree and register; `POWER_SPLIT_BEFORE=` another sign-off folder compares two builds |
| `make port-clock-latency` | The clock arrival at each partition instance's clk_core and clk_port_in pins in flat timing, from which the partition's constraints take clk_port_in's latency |
| `make grade-designs` | The 1.25 GHz grade's design descriptions, written from the default ones |
| `make model` | The Murphi protocol models (outside CI; needs the `rumur` package) |

Every target takes `GRADE=1250` for the 1.25 GHz grade, which builds into
`build/1250` and signs off with `signoff/vcarb_port_1250.toml` and
`signoff/vcarb_1250.toml`; without it the 1.12 GHz grade is built into
`build/`. The project needs the machine's `signoff` command (the sign-off),
the four tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`). Only a `SIGNOFF PASS` from `signoff` counts as signed off.
Build outputs go to `build/`, which may be a link to a larger disk.

## Where things are

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog: package, partition units (`rtl/port`), top units (`rtl/top`), wrappers (`rtl/lib`) |
| `models/` | Behavioural models of the SRAMs and kit cells for simulation, Murphi models |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC of both levels, modes `func` and `shift`, and the partition's view constraints; the speed grade picks the periods |
| `flow/` | Layout scripts, one per stage, and each level's settings |
| `tools/` | The tool layer: synthesis script, make include, layout hooks, equivalence jobs |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `signoff/`, `designs/` | Sign-off configurations of both grades with their shared parts (`signoff/parts/`), open items and the locked limits; design descriptions, the 1.25 GHz grade's written by `scripts/grade_design.py` |
| `doc/` | Plan (the specification with floorplan and clocking), interface, design review, integration notes, models |
| `runs/` | Table and records of the runs |
