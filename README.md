# Liskeard-VCARB

Liskeard-VCARB is the inbound virtual-channel arbiter for the four PCIe Gen4
x4 root ports of an automotive vision SoC. It takes transaction layer packets
from four receive links, keeps them in order per virtual channel under the
PCIe ordering rules, schedules them with an isochronous time table and
weighted round robin, and hands them to the memory fabric one 256-bit beat
per core cycle. It is implemented on ASAP7 at 1.12 GHz as two levels: the
port partition `vcarb_port`, hardened once and placed four times, and the
top `vcarb` with the 16 KB payload buffer.

![Routed top level: four partitions in the west leg, spine, payload ranks in the south leg, the notch in the north-east](doc/layout.png)

The picture is the routed top level of run r07, built at commit 7f09b39 by
`make signoff` from a clean checkout. The RTL was frozen at b49606f and
changed since only for the review rows S6 and S7 (*Liskeard-VCARB design
review*).

**Release 1.1** is commit 9222943 (tag `release-1.1`). Both levels are
**signed off**: the sign-off command's whole runs with the release bars
(`signoff run --release`, through `make signoff SIGNOFF_FLAGS=--release`) gave
SIGNOFF PASS for `vcarb_port` and for `vcarb` at that commit, on the layout
built at 7f09b39 (the flow's files are the same at both commits), and every
project check passed in the same run. Release 1.1 took most of the cells out
that the closure of release 1.0 had added for reasons other than the
function (run r07, `runs/r07_cell_and_hold_recovery.rst`). Later commits
change only documents and run records.

**Release 1.0** is commit 3927144 (tag `release-1.0`), signed off in the same
way on the layout built at 6f0bd9a (run r06); it stays buildable from its
commit. `signoff/pending` is empty.

## Targets and results

Each figure names its run: release 1.0's come from run r06
(`runs/r06_via_pads_and_flat_reference.rst`), release 1.1's from run r07.

| Target (specification) | Limit | Partition 1.0 (r06) | Partition 1.1 (r07) | Top 1.0 (r06) | Top 1.1 (r07) | Met in 1.1 |
|---|---|---|---|---|---|---|
| Egress beats in any 32 core cycles, four links of 256-byte writes | at least 25 | 28 (also 28 at WINDOW_DEPTH 10) | 28 (also 28 at WINDOW_DEPTH 10) | | | yes |
| Link hold-off cycles in that workload | 0 | 0 | 0 | | | yes |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +12.5 ps | +12.5 ps | +44.4 ps | +94.3 ps | yes |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +7.5 ps | +8.2 ps | +6.8 ps | +5.9 ps | yes |
| Setup and hold, flat across the hierarchy (check-flat-timing) | slack >= 0 | | | setup +24.2 ps at SS, hold +3.1 ps at FF | setup +24.2 ps at SS, hold +6.2 ps at FF | yes |
| Insertion delay from the clk_core pin (check-clock-tree, SS) | 650 ps clk_core, 765 ps divided | | | 476 ps clk_core, 423 ps clk_ctl, 488 to 498 ps clk_port | 524 ps clk_core, 410 ps clk_ctl, 524 to 528 ps clk_port | yes |
| Skew within a domain in one level (check-clock-tree, SS) | 60 ps | 34.7 ps | 34.7 ps | 49.7 ps | 42.9 ps | yes |
| Skew across the hierarchy, clk_core (SS) | 120 ps | | | 81.1 ps | 58.3 ps | yes |
| Skew between clk_core and a divided clock at registers that exchange data (SS and FF) | 120 ps | 32.4 to 36.6 ps | 35.1 to 38.1 ps | up to 90.4 ps partition to top, 40.2 ps clk_ctl | up to 41.3 ps partition to top, 117.9 ps clk_ctl | yes |
| SLVT share of cells (check-slvt) | at most 32% | 0.3% | 0.3% | 6.7% | 9.0% | yes |
| Static IR drop per rail (sign-off), share of 3% | 1.0% / 2.0% | 0.55% | 0.55% | 1.75% | 1.70% | yes |
| Divider phase after div_sync and after shift (check-divider-phase) | same core edge | RTL and routed netlists | RTL and routed netlists | | | yes |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | yes |
| Mutants caught, all / control (sign-off) | 85% / 70% | 93.3% / 90.0% | 93.3% / 90.0% | 86.7% / 95.0% | 86.7% / 95.0% | yes |
| Coverage, lines / branches (sign-off) | 90% | 98.8% / 99.4% | 98.8% / 99.4% | 99.4% / 98.9% | 99.4% / 98.9% | yes |
| Cells synthesized / placed, `WINDOW_DEPTH` 16 (the specification estimates 60,000 / 28,000 placed) | | 19,514 / 23,739 | 19,514 / 23,750 | 15,983 / 32,495 | 16,023 / 24,241 | |
| Die (frozen outline) | 74,475 um2 | 148.662 x 46.980 um | same | 333.936 x 223.020 um | same | yes |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | yes |

The block is about half the size that the specification estimates. The four
partitions and the top place about 119,000 cells in run r07, against the
specification's 270,000. The pass matrix keeps one bit per pair of entries,
computed when an entry is inserted, instead of comparing every pair again in
each cycle, and the window cannot grow past 16 entries per VC, the bound of
`WINDOW_DEPTH`. The design is neither padded nor cut to reach the estimate.
The counts by kind are in *Liskeard-VCARB implementation plan*, section
*Cell count*, and in the run records of r05 to r07.

### Release 1.1 targets

The targets that the job of release 1.1 set against release 1.0's figures,
measured in the release runs:

| Target | Release 1.0 (r06) | Release 1.1 (r07) | Met |
|---|---|---|---|
| `vcarb` hold repair cells, at most 2,500 | 4,711 | 1,295 | yes |
| `vcarb` timing and design repair cells, at most 5,000 | 8,523 | 4,558 | yes |
| `vcarb` placed standard cells, at most 27,000 | 32,495 | 24,241 | yes |
| `vcarb` cell_area_um2 (sign-off), at most 3,900 | 4,463 | 3,884 | yes |
| `vcarb` setup at SS (sign-off), at least +80 ps | +44.4 ps | +94.3 ps | yes |
| Flat timing setup, no worse than +24.2 ps | +24.2 ps | +24.2 ps | yes |
| Flat timing hold at FF, at least +5 ps | +3.1 ps | +6.2 ps | yes |
| The top's view read back with no group below zero at SS and FF | link outputs' hold -6.6 ps at FF | no group below zero; the worst, the link outputs' hold at FF, +7.3 ps | yes |
| `vcarb_port`: no more cells, cell area or power than release 1.0 | 23,739 placed, 3,927 um2, 23.153 mW | 23,750 placed, 3,928.0 um2, 23.153 mW | no: 11 more cells and 0.9 um2 (review row T5) |
| `vcarb_port`: slack no worse | setup +12.5, hold +7.5 ps | +12.5 ps, +8.2 ps | yes |
| The top's own standard-cell power (clock, sequential, combinational) no higher | 3.08, 3.61, 2.77 mW (9.47) | 3.16, 3.79, 2.12 mW (9.08) | no: clock +0.08 and sequential +0.18 mW; the sum 0.39 mW lower |
| Workload: 28 beats in 32 with no hold-off at `WINDOW_DEPTH` 16 and 10 | 28, 0 | 28, 0 at both | yes |

Two targets of this list are missed, and stay open. The partition has 11 more
cells and 0.9 um2 more cell area than in release 1.0: its ECO stage now pads
the scan links from clk_core to clk_port that flat timing read at -0.3 ps in
one build of run r07 (review row T5, with its three trials in the run record);
its power is the same to 0.1 uW. The top's clock and sequential power rose by
2.5% and 5% while its combinational power fell by 23%; the sum is 4% lower.
The rise was not analysed; the 90 ps setup margin sizes up registers on the
scheduler's paths and is the first suspect.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. Known and not yet handled:

- Release 1.1's targets: the partition's cells (11 more than release 1.0)
  and the top's clock and sequential power (above release 1.0's; the sum is
  lower), as in the table above.
- The top's skew between clk_ctl and clk_core registers that exchange data
  reads 117.9 ps at SS against the specification's 120 ps (release 1.0: 40.2
  ps): the top's core registers now come later, at 524 ps, and clk_ctl's at
  410 ps. Not yet analysed.
- The top's hold at sign-off has 5.9 ps to spare at FF, and flat timing's hold
  6.2 ps.
- The partition's sign-off reads hold from clk_core to clk_port with its
  constraints' latencies, which allow about 4 ps for the top's clock mux
  where it takes about 15 ps at FF. Only the partition's ECO stage repairs
  that pair with the difference (review row T5), so the partition's own
  sign-off still reads those scan links about 15 ps better than flat timing.
- The top's registers are not held to flat timing's reference register: in
  the release build they come 27 ps after it at SS and 5.5 ps after it at FF
  by the flow's estimate, which the flow allows for on the ports' budgets. A
  delay chain would scale like the top's tree and not like the partitions'
  at both corners (review row T1).
- The SRAMs are still clocked level with the registers at large: three ways
  to clock them earlier from the built tree disturbed it and were not kept.
  Each SRAM's write clock buffer now hangs above its input registers' clock
  gate (review row T2).
- The long payload buses keep the router's own layers; the remaining repair
  cells are mostly slew and length buffers on them (`make repair-classes`).
- Hold is repaired with the HB delay cells, which the platform's list of
  cells not to use bars with its other *xp* cells; they are freed for the
  hold repairs alone.
- The SRAM views are typical only, so their paths and power are estimates.
- The crossing entries for the port resets and scan inputs at the top are of
  the kind the command lists without verifying.
- A zero-delay simulation of the divided clocks still shows the old event
  order in sign-off's mutant run, which simulates a netlist written from the
  RTL (one surviving mutant at the top, review row S7).
- The core tree's delay chain in the partition takes at least one stage (30
  ps in run r05 where 3 ps were needed).
- Sign-off's drc runs the deck on sampled windows; the M4.W.3 fix of release
  1.0 was judged by a count over the whole GDS as well, which is not part of
  the project.
- `make -n ci` still runs the sign-off command's quick checks, which start in
  the same recipe line as the flow's make.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels at full size through detailed routing, equivalence of the synthesized and routed netlists, the floorplan and scan check, early sign-off, the project's checks, and the sign-off command's lock, design, bench, mutants and coverage checks |
| `make all` | Both levels to GDS, with the partition's LEF and Liberty views (one corner a session) |
| `make signoff` | Both levels to GDS through the ECO stage, the whole sign-off run on each level, and the project's checks; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare with that record (the two cannot be combined) |
| `make checks` / `make checks-selftest` | The project's own checks, and each of them seen failing on a bad input |
| `make bench` | Every testbench run in the simulator |
| `make handoff RUN=NAME` / `make handoff-readback` | The hand-off views of both levels with a manifest, and the top's view read back against flat timing |
| `make cell-kinds` | Routed cells of each level by kind |
| `make repair-classes` | Timing and design repair cells of each level by net class and by the stage that added them |
| `make model` | The Murphi protocol models (outside CI; needs the `rumur` package) |

The project needs the machine's `signoff` command (the sign-off), the four
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`). Only a `SIGNOFF PASS` from `signoff` counts as signed off.
Build outputs go to `build/`, which may be a link to a larger disk.

## Where things are

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog: package, partition units (`rtl/port`), top units (`rtl/top`), wrappers (`rtl/lib`) |
| `models/` | Behavioural models of the SRAMs and kit cells for simulation, Murphi models |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC of both levels, modes `func` and `shift`, and the partition's view constraints |
| `flow/` | Layout scripts, one per stage, and each level's settings |
| `tools/` | The tool layer: synthesis script, make include, layout hooks, equivalence jobs |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `signoff/`, `designs/` | Sign-off configuration and open items; the limits files are locked |
| `doc/` | Plan (the specification with floorplan and clocking), interface, design review, integration notes, models |
| `runs/` | Table and records of the runs |
