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

The picture is the routed top level of run r05 at commit 288de52, built by
`make signoff` from a clean checkout. The RTL was frozen at b49606f and
changed since only for the review rows S6 and S7 (*Liskeard-VCARB design
review*). `vcarb_port` is **signed off** (SIGNOFF PASS in run r05, with the caveat on
rule M4.W.3 below). The top `vcarb` is **not signed off**: its whole run
fails DRC on one rule inside the partitions, and flat timing across the
hierarchy misses hold by 1.6 ps at FF. Both stand in `signoff/pending`.

## Targets and results

All figures come from run r05 (`runs/r05_clock_target_eco_and_boundary.rst`):
the layout built at commit 288de52 from a clean checkout, sign-off figures
from `signoff run` on each level at 32c446f, which rebuilt only the GDS, and
the clock-tree, flat-timing and other project checks from the CI run of the
same flow at 32c446f, whose layout is the same.

| Target (specification) | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Egress beats in any 32 core cycles, four links of 256-byte writes | at least 25 | 28 (also 28 at WINDOW_DEPTH 10) | | yes |
| Link hold-off cycles in that workload | 0 | 0 | | yes |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +12.5 ps | +87.1 ps | yes |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +7.5 ps | +9.7 ps | yes |
| Setup and hold, flat across the hierarchy (check-flat-timing) | slack >= 0 | | setup +24.2 ps; hold -1.6 ps at FF (top scan_out[8], see open items) | no |
| Insertion delay from the clk_core pin (check-clock-tree, SS) | 650 ps clk_core, 765 ps divided | | 474 ps clk_core, 414 ps clk_ctl, 486 to 496 ps clk_port | yes |
| Skew within a domain in one level (check-clock-tree, SS) | 60 ps | 35 ps | 54 ps | yes |
| Skew across the hierarchy, clk_core (SS) | 120 ps | | 84 ps | yes |
| Skew between clk_core and a divided clock at registers that exchange data (SS and FF) | 120 ps | 33 to 36 ps | up to 91 ps partition to top, 47 ps clk_ctl | yes |
| SLVT share of cells (check-slvt) | at most 32% | 0.3% | 7.0% | yes |
| Static IR drop per rail (sign-off), share of 3% | 1.0% / 2.0% | 0.55% | 1.87% | yes |
| Divider phase after div_sync and after shift (check-divider-phase) | same core edge | RTL and routed netlists | | yes |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, fail (52 markers of M4.W.3 inside u_port0), pass | no |
| Mutants caught, all / control (sign-off) | 85% / 70% | 93.3% / 90.0% | 86.7% / 95.0% | yes |
| Coverage, lines / branches (sign-off) | 90% | 98.8% / 99.4% | 99.4% / 98.9% | yes |
| Cells synthesized / placed, `WINDOW_DEPTH` 16 (the specification estimates 60,000 / 28,000 placed) | | 19,514 / 23,739 | 15,983 / 31,267 | |
| Die (frozen outline) | 74,475 um2 | 148.662 x 46.980 um | 333.936 x 223.020 um | yes |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL on drc only | no |

The block is about half the size that the specification estimates. The four
partitions and the top place about 131,000 cells in run r05, against the
specification's 270,000. The pass matrix keeps one bit per pair of entries,
computed when an entry is inserted, instead of comparing every pair again in
each cycle, and the window cannot grow past 16 entries per VC, the bound of
`WINDOW_DEPTH`. The design is neither padded nor cut to reach the estimate.
The counts by kind are in *Liskeard-VCARB implementation plan*, section
*Cell count* (run r04), and in the run record of r05.

## Open items

Every miss stands in `signoff/pending` with its figure:

- **DRC at the top, rule M4.W.3**: 52 markers of M4 shapes whose vertical
  width is an even multiple of the minimum, inside `u_port0` over its
  header-store SRAMs. They came with the partition's M5 core straps at
  0.216 um, which brought the partition's IR drop from 1.004% to 0.55%. The
  partition's own run samples windows and found none, so its PASS does not
  cover this rule there.
- **Flat hold at FF**: 1.6 ps in the functional mode and 0.9 ps in shift,
  from `u_deadline.late_count_q[11]` to the top's `scan_out[8]`, which the top
  alone times at +10.0 ps; flat timing takes the output's reference register
  near the mean over the partitions' registers too.
- Release 1.0 is not made (see below).

Weaknesses known and not yet handled: the SRAM views are typical only, so
their paths and power are estimates; the crossing entries for the port resets
and scan inputs at the top are of the kind the command lists without
verifying; a zero-delay simulation of the divided clocks still shows the old
event order in sign-off's mutant run, which simulates a netlist written from
the RTL (one surviving mutant at the top, review row S7); the flow's own
extraction read the partition's worst output 2.9 ps better than sign-off in
run r05, inside the ECO stage's 5 ps setup margin; the core tree's delay chain
takes at least one stage, 30 ps in run r05 where 3 ps were needed; release
1.0 is not made, because a release run compares with a recorded run and needs
a whole sign-off run of its own after it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels at full size through detailed routing, equivalence of the synthesized and routed netlists, the floorplan and scan check, early sign-off, the project's checks, and the sign-off command's lock, design, bench, mutants and coverage checks |
| `make all` | Both levels to GDS, with the partition's LEF and Liberty views (one corner a session) |
| `make signoff` | Both levels to GDS through the ECO stage, the whole sign-off run on each level (`SIGNOFF_FLAGS=--record` to record), and the project's checks |
| `make checks` / `make checks-selftest` | The project's own checks, and each of them seen failing on a bad input |
| `make bench` | Every testbench run in the simulator |
| `make handoff RUN=NAME` / `make handoff-readback` | The hand-off views of both levels with a manifest, and the top's view read back against flat timing |
| `make cell-kinds` | Routed cells of each level by kind |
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
