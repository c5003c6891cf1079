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

The picture is the routed top level of run r06, built at commit 6f0bd9a by
`make signoff` from a clean checkout. The RTL was frozen at b49606f and
changed since only for the review rows S6 and S7 (*Liskeard-VCARB design
review*).

**Release 1.0** is commit 3927144 (tag `release-1.0`). Both levels are
**signed off**: the sign-off command's whole runs with the release bars
(`signoff run --release`, through `make signoff SIGNOFF_FLAGS=--release`) gave
SIGNOFF PASS for `vcarb_port` and for `vcarb` at that commit, on the layout
built at 6f0bd9a (the flow's files are the same at both commits), and every
project check passed in the same run. Later commits change only documents and
run records. `signoff/pending` is empty.

## Targets and results

All figures come from run r06 (`runs/r06_via_pads_and_flat_reference.rst`):
the layout and the recorded sign-off runs at 6f0bd9a, the release runs and
the project's checks at 3927144.

| Target (specification) | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Egress beats in any 32 core cycles, four links of 256-byte writes | at least 25 | 28 (also 28 at WINDOW_DEPTH 10) | | yes |
| Link hold-off cycles in that workload | 0 | 0 | | yes |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +12.5 ps | +44.4 ps | yes |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +7.5 ps | +6.8 ps | yes |
| Setup and hold, flat across the hierarchy (check-flat-timing) | slack >= 0 | | setup +24.2 ps at SS, hold +3.1 ps at FF | yes |
| Insertion delay from the clk_core pin (check-clock-tree, SS) | 650 ps clk_core, 765 ps divided | | 476 ps clk_core, 423 ps clk_ctl, 488 to 498 ps clk_port | yes |
| Skew within a domain in one level (check-clock-tree, SS) | 60 ps | 34.7 ps | 49.7 ps | yes |
| Skew across the hierarchy, clk_core (SS) | 120 ps | | 81.1 ps | yes |
| Skew between clk_core and a divided clock at registers that exchange data (SS and FF) | 120 ps | 32.4 to 36.6 ps | up to 90.4 ps partition to top, 40.2 ps clk_ctl | yes |
| SLVT share of cells (check-slvt) | at most 32% | 0.3% | 6.7% | yes |
| Static IR drop per rail (sign-off), share of 3% | 1.0% / 2.0% | 0.55% | 1.75% | yes |
| Divider phase after div_sync and after shift (check-divider-phase) | same core edge | RTL and routed netlists | | yes |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | yes |
| Mutants caught, all / control (sign-off) | 85% / 70% | 93.3% / 90.0% | 86.7% / 95.0% | yes |
| Coverage, lines / branches (sign-off) | 90% | 98.8% / 99.4% | 99.4% / 98.9% | yes |
| Cells synthesized / placed, `WINDOW_DEPTH` 16 (the specification estimates 60,000 / 28,000 placed) | | 19,514 / 23,739 | 15,983 / 32,495 | |
| Die (frozen outline) | 74,475 um2 | 148.662 x 46.980 um | 333.936 x 223.020 um | yes |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | yes |

The block is about half the size that the specification estimates. The four
partitions and the top place about 127,000 cells in run r06, against the
specification's 270,000. The pass matrix keeps one bit per pair of entries,
computed when an entry is inserted, instead of comparing every pair again in
each cycle, and the window cannot grow past 16 entries per VC, the bound of
`WINDOW_DEPTH`. The design is neither padded nor cut to reach the estimate.
The counts by kind are in *Liskeard-VCARB implementation plan*, section
*Cell count* (run r04), and in the run records of r05 and r06.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. Known and not yet handled:

- The top's flow times its outputs' hold with the reference register's whole
  spread of arrivals taken off, a bound on the clock-path credit that flat
  timing does not give. It added 1,142 hold cells at the top in run r06
  (4,711 against 3,569 in the build before it), mostly before the egress and
  AXI4-Lite read-data outputs, and the top's setup margin fell from +87.1 to
  +44.4 ps (inside the egress; not analysed). A finer way, timing the hold
  against a partition's clock pin, over-repaired in its build and was
  reverted (run r06).
- Flat hold at FF has 3.1 ps to spare, on a scan link inside `u_port1` from
  a clk_core register to a clk_port register (`u_window.g_vc[2].g_slot[12].key_q[10]`
  to `u_rx.data_q[65]`); the partition alone reads its worst hold at +7.5 ps.
- The SRAM views are typical only, so their paths and power are estimates.
- The crossing entries for the port resets and scan inputs at the top are of
  the kind the command lists without verifying.
- A zero-delay simulation of the divided clocks still shows the old event
  order in sign-off's mutant run, which simulates a netlist written from the
  RTL (one surviving mutant at the top, review row S7).
- The flow's own extraction read the partition's worst output 2.9 ps better
  than sign-off in run r05, inside the ECO stage's 5 ps setup margin.
- The core tree's delay chain takes at least one stage (30 ps in run r05
  where 3 ps were needed).
- The top's view reads the link outputs' hold at -6.6 ps at FF where flat
  timing reads +28.5 ps, because a view cannot credit shared clock paths; the
  integration notes say to time that interface from the netlists.
- Sign-off's drc runs the deck on sampled windows (157 of 782 at the top);
  the M4.W.3 fix was judged by a count over the whole GDS as well, which is
  not part of the project.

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
