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

The picture is the routed top level of commit 97671a7 (run r04). The RTL is
frozen at commit b49606f with a bounding box of 333.936 x 223.020 um. The
design is **not signed off**: both levels reach GDS and a whole sign-off run,
and the misses that remain are listed in `signoff/pending` and below.

## Targets and results

All figures come from run r04 at commit 97671a7 (`runs/r04_clock_balance_and_clean_top.rst`):
sign-off figures from `signoff run` on each level, the rest from `make checks`.

| Target (specification) | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Egress beats in any 32 core cycles, four links of 256-byte writes | at least 25 | 28 (also 28 at WINDOW_DEPTH 10) | | yes |
| Link hold-off cycles in that workload | 0 | 0 | | yes |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +26.6 ps | +85.6 ps | yes |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | -5.9 ps at FF (20 scan inputs) | +9.7 ps | no |
| Setup and hold, flat across the hierarchy (check-flat-timing) | slack >= 0 | | setup +26.0 ps, hold -4.7 ps at FF (the partitions' scan inputs) | no |
| Insertion delay from the clk_core pin (check-clock-tree, SS) | 650 ps clk_core, 765 ps divided | | 399 ps clk_core, 529 ps clk_ctl, 511 ps clk_port | yes |
| Skew within a domain in one level | 60 ps | 38 ps | 44 ps | yes |
| Skew across the hierarchy, clk_core | 120 ps | | 52 ps | yes |
| Skew between clk_core and a divided clock at registers that exchange data | 120 ps | 131 to 138 ps (SS) | 120 to 134 ps partition to top, 153 to 158 ps clk_ctl (SS) | no |
| SLVT share of cells (check-slvt) | at most 32% | 0.3% | 0.0% | yes |
| Static IR drop per rail (sign-off), share of 3% | 1.0% / 2.0% | 0.81% | 1.49% | yes |
| Divider phase after div_sync and after shift (check-divider-phase) | same core edge | RTL and routed netlists | | yes |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | yes |
| Partition utilization at the floorplan | 56% | 56.3% | | yes |
| Mutants caught, all / control (sign-off) | 85% / 70% | 93.3% / 90.0% | 86.7% / 95.0% | yes |
| Coverage, lines / branches (sign-off) | 90% | 98.8% / 99.4% | 99.4% / 98.9% | yes |
| Cells synthesized / placed, `WINDOW_DEPTH` 16 (the specification estimates 60,000 / 28,000 placed) | | 19,485 / 25,356 | 16,397 / 33,405 | |
| Die (frozen outline) | | 148.662 x 46.980 um | 333.936 x 223.020 um | |

The block is about half the size that the specification estimates. The four
partitions and the top place about 135,000 cells in run r04, against the
specification's 270,000. The pass matrix keeps one bit per pair of entries,
computed when an entry is inserted, instead of comparing every pair again in
each cycle, and the window cannot grow past 16 entries per VC, the bound of
`WINDOW_DEPTH`. The design is neither padded nor cut to reach the estimate.
The counts by kind are in *Liskeard-VCARB implementation plan*, section
*Cell count*.

## Open items

Every miss stands in `signoff/pending` with its figure:

- **Partition hold at FF**: 20 scan inputs of the ordering window miss hold by
  up to 5.9 ps at sign-off, because detailed routing took more than the 20 ps
  margin of the hold repair on global routes. An ECO stage on the routed
  database is not written yet. The top's `levels` check fails with it, since
  the partition's own run does not pass.
- **Skew between clocks**: registers of clk_core and of a divided clock that
  exchange data lie up to 138 ps apart in the partitions and 158 ps apart at
  the top (clk_ctl) at SS, against 120 ps. Timing between them is met in flat
  timing; the trees are built without a shared target, and the pairs moved by
  10 to 30 ps between the last two builds.
- The route stage's own extraction reads the partition's `pw_data[235]`
  0.3 ps short of setup; sign-off reads +26.6 ps.

Weaknesses known and not yet handled: the SRAM views are typical only, so
their paths and power are estimates; a VC3 credit reservation ends only in a
slot of its port (see *Liskeard-VCARB interface*, section *Hardware updates*);
the crossing entries for the port resets and scan inputs at the top are of the
kind the command lists without verifying; simulations of the flop-generated
clocks at zero delay can race (one surviving mutant at the top).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels at full size through detailed routing, equivalence of the synthesized and routed netlists, the floorplan and scan check, early sign-off, the project's checks, and the sign-off command's lock, design, bench, mutants and coverage checks |
| `make all` | Both levels to GDS, with the partition's LEF and Liberty views (one corner a session) |
| `make signoff` | Both levels to GDS, the whole sign-off run on each level, and the project's checks |
| `make checks` / `make checks-selftest` | The project's own checks, and each of them seen failing on a bad input |
| `make bench` | Every testbench run in the simulator |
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
