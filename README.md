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

![Routed top level: four partitions in the west leg, spine, payload ranks in the south leg, the notch in the north-east; the squares are spare cell groups](doc/layout.png)

The picture is the routed top level of the 1.12 GHz grade's base in run
r13, built at commit ccc40e6 from a clean checkout with an empty build
folder; each cyan square marks one of the top's 50 spare cell groups. The RTL
was frozen at b49606f and changed since for the review rows S6 and S7, and
in release 1.4 for IRQ_FORCE (ECO 1's change, now in the RTL) and the
mends of rows X1 to X3 (*Liskeard-VCARB design review*).

**Release 1.4 is commit c62c2d1**, the commit that records run r13. It mends three defects of release 1.3
that show at the block's ports: a header of a moved TC sent right after the
TCMAP write response was taken under the old map (review row X1), WEIGHT had
no effect when a VC's candidates were of one type with fewer than 32 data
credits (row X2), and the AXI4-Lite port took a write's second half while the
core reset alone was in effect (row X3). The mends add about 850 cells and a
scheduler register of 72 flops at the top, more than the 549 spare cells of
release 1.3's top hold, so release 1.4 is a new base and not a metal-only
ECO. Its RTL carries
the three mends and ECO 1's IRQ_FORCE. The partition's layouts are release
1.3's (equal digests at both grades), and the top was laid out again with the
same flow, pins and outline. Both grades are **signed off** at all four
configurations: the sign-off command's whole runs with the release bars
(`signoff run signoff/NAME.toml --release`, each into its own folder) gave
SIGNOFF PASS for `vcarb_port`, `vcarb`, `vcarb_port_1250` and `vcarb_1250`
on the layouts of run r13 (`runs/r13_release_1_4.rst`), built at ccc40e6 and
recorded with `make signoff SIGNOFF_FLAGS=--record` at e54dd83, whose stage
inputs are the same. Every project check passed at both grades, and the base
is frozen with run r13's digests. The commits after e54dd83 change documents,
run records and the pending rows' text only. What stays open is listed below; the largest item is
still that the top's clk_core skew (40.8 ps at 1.12 GHz) is the tree
builder's draw and not bounded by the flow.

**Release 1.3** is commit 7bbb097: a base with spare cells, frozen at a5e9e98
with the digests of run r11, and on it ECO 1, which added CTRL[4] IRQ_FORCE in
spare cells and metal below M5 only. Both grades were signed off at all six
configurations (`vcarb_port`, `vcarb`, `vcarb_eco1` and their 1.25 GHz
twins) on the layouts of run r12 (`runs/r12_release_1_3.rst`). ECO 1's
scripts, patches and sign-off configurations stay in the repository outside
the build and run at commit 34cf187.

**Release 1.2** is commit f48f5e4. Both grades are **signed off** at both
levels: the sign-off command's whole runs with the release bars (`make signoff
GRADE=... SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS for `vcarb_port`,
`vcarb`, `vcarb_port_1250` and `vcarb_1250` at that commit, on the layouts of
the record build at ad68991 (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout with an empty build folder); the commits between the two
change only the run record, documents and the cell-kinds report script. Every project check passed at both
grades, and both levels of both grades keep release 1.1's pins (run r09,
`runs/r09_frozen_pins_and_flat_outputs.rst`). An earlier build of release
1.2, at 282fbb7 and ace5681 (run r08, `runs/r08_speed_grade.rst`), was
signed off too but left two targets open: the 1.25 GHz grade's flat timing
read the egress output `eg_hdr[3]` at -3.6 ps, and the pins were placed anew
in every build. Later commits change only documents and the run record.

**Release 1.1** is commit 9222943 and **release 1.0** commit 3927144, both of
the 1.12 GHz grade, signed off in the same way on the layouts built at
7f09b39 (run r07) and 6f0bd9a (run r06). Each stays buildable from its
commit. Releases are named by commit only; the repository carries no tags.

## Targets and results

Each figure names its run: release 1.0's come from run r06
(`runs/r06_via_pads_and_flat_reference.rst`), release 1.1's from run r07
(`runs/r07_cell_and_hold_recovery.rst`) and release 1.2's from run r09
(`runs/r09_frozen_pins_and_flat_outputs.rst`; the earlier build of run r08
is in `runs/r08_speed_grade.rst`). Setup is at SS and hold at the worse of SS and
FF, both modes, from the sign-off command unless a project check is named.

### Partition `vcarb_port`

The 1.12 GHz grade's three releases, then the 1.25 GHz grade's first.

| Target (specification) | Limit | 1.0 (r06) | 1.1 (r07) | 1.2 (r09) | 1.25 GHz grade, 1.2 (r09) |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +12.5 ps | +12.5 ps | +30.3 ps | +16.2 ps |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +7.5 ps | +8.2 ps | +6.9 ps | +5.8 ps |
| Egress beats in any 32 core cycles / link hold-off, at `WINDOW_DEPTH` 16 and 10 | at least 25 / 0 | 28 / 0 | 28 / 0 | 28 / 0 | 28 / 0 |
| Skew within a domain (check-clock-tree, SS) | 60 ps | 34.7 ps | 34.7 ps | 41.6 ps | 41.0 ps |
| Skew between clk_core and clk_port at registers that exchange data (SS and FF) | 120 ps | 32.4 to 36.6 ps | 35.1 to 38.1 ps | 13.6 to 26.6 ps | 17.4 to 39.2 ps |
| Pairs between clk_core and clk_port, the partition alone against flat timing (check-flat-timing) | at most 1 ps better alone | not checked | up to 53.1 ps better alone, 9 of 16 pairs (on run r07's layouts) | at least 1.7 ps worse alone, all 16 | at least 1.8 ps worse alone, all 16 |
| SLVT share of cells (check-slvt) | at most 32% | 0.3% | 0.3% | 0.3% | 2.6% |
| Static IR drop (sign-off), share of 3% | 1.0% / 0.8% at 1.25 GHz | 0.55% | 0.55% | 0.47% | 0.51% |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught all / control, coverage lines / branches (sign-off) | 85% / 70%, 90% | 93.3% / 90.0%, 98.8% / 99.4% | same | same | same |
| Cells synthesized / placed (sign-off) |  | 19,514 / 23,739 | 19,514 / 23,750 | 19,447 / 23,743 | 19,989 / 24,604 |
| Cells by kind: clock tree, hold repair, timing and design repair (`make cell-kinds`) |  |  | 504, 841, 1,692 | 493, 1,061, 1,624 | 472, 1,223, 1,893 |
| Cell area (sign-off) |  | 3,927 um2 | 3,928.0 um2 | 3,936.9 um2 | 3,987.7 um2 |
| Power at the workload (sign-off), SRAMs included |  | 23.153 mW | 23.153 mW | 23.074 mW | 25.117 mW |
| Die (frozen outline) | 6,985 um2 | 148.662 x 46.980 um | same | same | same |

### Top `vcarb`

| Target (specification) | Limit | 1.0 (r06) | 1.1 (r07) | 1.2 (r09) | 1.25 GHz grade, 1.2 (r09) |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with OCV, both modes (sign-off) | slack >= 0 | +44.4 ps | +94.3 ps | +91.9 ps | +34.4 ps |
| Hold at SS and FF, both modes (sign-off) | slack >= 0 | +6.8 ps | +5.9 ps | +9.6 ps | +8.3 ps |
| Setup at SS and hold at FF, flat across the hierarchy (check-flat-timing) | slack >= 0 | +24.2, +3.1 ps | +24.2, +6.2 ps | +37.5, +10.0 ps | +21.9, +8.6 ps |
| Insertion delay from the clk_core pin, SS (check-clock-tree): clk_core, clk_ctl, clk_port | 650, 765, 765 ps | 476, 423, 488 to 498 ps | 524, 410, 524 to 528 ps | 528, 470, 484 to 504 ps | 526, 473, 487 to 494 ps |
| Skew within the top's clk_core registers, SS (check-clock-tree) | 60 ps | 49.7 ps | 42.9 ps | 55.8 ps | 49.4 ps |
| Skew across the hierarchy, clk_core, SS | 120 ps | 81.1 ps | 58.3 ps | 69.8 ps | 60.4 ps |
| The top's clk_ctl-to-clk_core pairs, SS / FF (check-clock-tree) | 60 ps (plan), 120 ps (specification) | 40.2 ps | 117.9 ps | 35.1 / 33.5 ps | 36.8 / 25.6 ps |
| Partition-to-top pairs between clk_port and clk_core, SS | 120 ps | 90.4 ps | 41.3 ps | 57.0 ps | 50.2 ps |
| SLVT share of cells (check-slvt) | at most 32% | 6.7% | 9.0% | 9.2% | 17.7% |
| Static IR drop (sign-off), and the sum with the partition's | 2.0% / 2.2% at 1.25 GHz, sum 3% | 1.75% | 1.70% (2.25%) | 1.61% (2.08%) | 1.75% (2.26%) |
| Router DRC violations, DRC, LVS (sign-off) | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught all / control, coverage lines / branches (sign-off) | 85% / 70%, 90% | 86.7% / 95.0%, 99.4% / 98.9% | same | same | same |
| Cells synthesized / placed (sign-off) |  | 15,983 / 32,495 | 16,023 / 24,241 | 16,005 / 23,900 | 16,321 / 25,164 |
| Cells by kind: clock tree, hold repair, timing and design repair (`make cell-kinds`) |  |  | 386, 1,295, 4,558 | 490, 714, 4,819 | 446, 743, 5,449 |
| Cell area (sign-off) |  | 4,463 um2 | 3,884.4 um2 | 3,854.8 um2 | 3,897.3 um2 |
| The top's own power: clock, sequential, combinational (sign-off) |  | 3.08, 3.61, 2.77 mW | 3.16, 3.79, 2.12 mW | 3.55, 3.78, 2.14 mW | 3.65, 4.20, 2.52 mW |
| Power at the workload (sign-off), partitions and SRAMs included |  |  | 232.37 mW | 232.46 mW | 252.77 mW |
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

| Target | 1.12 GHz grade (r09) | 1.25 GHz grade (r09) | Met |
|---|---|---|---|
| SIGNOFF PASS with the release bars at both levels | PASS, PASS | PASS, PASS | yes |
| Frozen outline, pins and SRAM placement | outline kept; release 1.1's pins (check-pins); SRAM row 5.4 um west | same | outline and pins yes; SRAMs moved with the report that called for it (run r08) |
| Every project check passes | all ten | all ten | yes |
| The top's clk_ctl-to-clk_core pairs within 60 ps at SS and FF | 35.1 / 33.5 ps | 36.8 / 25.6 ps | yes |
| The partition alone never more than 1 ps better than flat timing on a pair between clocks, SS and FF, both modes | all 16 pairs 1.7 ps or more worse alone | all 16 pairs 1.8 ps or more worse alone | yes |
| Workload at least 25 beats in 32 with no hold-off, `WINDOW_DEPTH` 16 and 10 | 28, 0 at both | 28, 0 at both | yes |
| Hand-off views built and read back with no group below zero at SS and FF | no group below zero; the worst, the link outputs' hold at FF, +7.3 ps | no group below zero; the worst, the AXI4-Lite inputs' and link outputs' hold at FF, +9.3 ps | yes |
| SLVT at most 32% | 0.3% / 9.2% | 2.6% / 17.7% | yes |
| Equivalence of the synthesized and final netlists with the RTL (sign-off's equiv) | proved | proved | yes |
| RTL unchanged, locked testbench unchanged | yes | yes | yes |

Reported without a bar: cells by kind (`make cell-kinds`) are in the tables
above, and the repair cells by net class (`make repair-classes`) in run r09's
record. The stage gap (`make stage-gap`) and the top's power by clock tree
and register (`make power-split`) are in run r08's record, on run r08's
layouts; they were not run again on run r09's.

Against release 1.1, the 1.12 GHz grade's figures move for the reasons in the
run records of runs r08 and r09: the clk_ctl lag (review row U1) and the
partition's clk_port_in latencies with the port clock lags (row U2) are the
release's aims; the header store's row moved 5.4 um west, the top's clock
nets route on M5 to M7 with a 20 ps limit on the tree builder, each scan
chain starts on a clk_core flop (run r08); both levels' outputs are timed
without the shared clock credit, the partition's rows stop 1.6 um beside its
SRAMs, the top has M5 straps at its SRAMs' west pin edges, the top's ECO
stage repairs hold to 10 ps, and its tree stage delays the earliest leaves
(run r09), each to close a miss that a build found. The top's hold repair
fell from 1,295 to 714 cells and its timing and design repair rose from
4,558 to 4,819; its clock power rose from 3.16 to 3.55 mW, which was not
traced to cells on run r09's build (in run r08 `make power-split` put 0.15 mW
of a rise on the tighter tree's leaf buffers and the SRAM write clocks'
branches; run r09 adds 22 BUFx16f ahead of the earliest
leaves).

## Release 1.4

Release 1.4 mends the three port defects of release 1.3 on a new base (run
r13, `runs/r13_release_1_4.rst`). The mends and their tests are review rows
X1 to X3 of *Liskeard-VCARB design review*, and rows X4 and X5 are first
attempts that missed. The tests are patches of the locked testbench in
`tests/bench`, applied to a copy in the build folder (`make bench-sources`);
the bench keeps its twelve runs, and each test also runs alone at
`WINDOW_DEPTH` 10 (`make check-mends-depth10`).

| Target | 1.12 GHz grade (r13) | 1.25 GHz grade (r13) | Met |
|---|---|---|---|
| A moved TC's header waits, or takes the new map, from the write response on (`tcmap_move`, regs run) | pass | pass | yes |
| Weighted rounds of WEIGHT 1, 2, 3 with 0 to 31 NP data credits to spare, and 32 (`weight_credit`, sched run) | pass | pass | yes |
| No AXI4-Lite beat taken while the core reset alone is in effect, and the held-back half after it (`axil_core_reset`, both resets runs) | pass | pass | yes |
| Each added test fails on release 1.3's RTL and with its own mend taken out | fails | fails | yes |
| The three tests at `WINDOW_DEPTH` 10 | pass | pass | yes |
| SIGNOFF PASS with the release bars at both levels | PASS, PASS | PASS, PASS | yes |
| Every project check passes | all fifteen | all fifteen | yes |
| Workload at least 25 beats in 32 with no hold-off, `WINDOW_DEPTH` 16 and 10 | 28, 0 at both | 28, 0 at both | yes |
| Rebuilt base equal to the frozen digests (check-base-digest) | equal at both levels | equal at both levels | yes |
| Locked testbench unchanged | yes | yes | yes |

Figures of the top for release 1.3's base (runs r11 and r12) and release 1.4
(run r13), from sign-off unless a check is named. The partition's layouts and
figures are the same in both: setup +19.2 and +24.6 ps, hold +7.9 and
+7.8 ps, IR drop 0.47% and 0.51% at 1.12 and 1.25 GHz.

| Figure | 1.12 GHz: 1.3 / 1.4 | 1.25 GHz: 1.3 / 1.4 |
|---|---|---|
| Setup at SS, both modes | +95.2 / +87.2 ps | +24.9 / +45.3 ps |
| Hold at SS and FF, both modes | +7.5 / +9.1 ps | +7.0 / +9.5 ps |
| Flat timing across the hierarchy, setup at SS / hold at FF (check-flat-timing) | - / +27.2, +9.2 ps | - / +16.0, +8.8 ps |
| The top's clk_core skew at SS (check-clock-tree) | 55.5 / 40.8 ps | 47.3 / 48.9 ps |
| The top's clk_ctl-to-clk_core and clk_core-to-clk_ctl pairs at SS (check-clock-tree) | +19.6, -21.6 / +14.8, -24.3 ps | -40.6, +27.3 / +25.2, +20.8 ps |
| Static IR drop, and the sum with the partition's | 1.62% (2.09%) / 1.62% (2.09%) | 1.76% (2.27%) / 1.76% (2.27%) |
| Cells placed, spares included | 24,257 / 25,271 | 25,014 / 25,572 |
| Spare groups and cells (check-spares) | 47, 549 / 50, 587 | 43, 502 / 46, 536 |
| Cell area | 3,872.9 / 3,963.4 um2 | 3,884.2 / 3,945.0 um2 |
| The top's own power: clock, sequential, combinational | 3.06, 3.86, 2.10 / 2.98, 3.87, 2.11 mW | 3.55, 4.26, 2.34 / 3.55, 4.34, 2.31 mW |
| Power at the workload, partitions and SRAMs included | 232.41 / 232.35 mW | 252.67 / 252.70 mW |
| Mutants caught all / control, coverage lines / branches, 1.4 only | 86.7% / 95.0%, 99.2% / 99.5% | 86.7% / 95.0%, 99.2% / 99.5% |

The top's synthesized netlist grew from 16,001 to 16,854 standard cells at
1.12 GHz, and went from 16,849 to 16,818 at 1.25 GHz, where synthesis maps
for the faster clock. Its flops went from 5,543 to 5,552 at 1.12 GHz: the
scheduler's 72 flops of data credit came in and the 64 flops of the core copy
of the TC maps went out. The new top's layout is a new draw of the same flow, so its
skew and slack moved by tens of ps both ways.

## Release 1.3

Release 1.3 is a base with spare cells, frozen at both grades, and on it the
first metal-only ECO, CTRL[4] IRQ_FORCE. Run r10 built the first base with
spares, run r11 (88a2b61) the frozen one, and run r12 (ce1e3cc) rebuilt it
from an empty build folder with ECO 1 and signed all six configurations off.
The spare plan is in *Liskeard-VCARB implementation plan*, section *Spare
cells*, and the ECO's method in its section *Metal-only ECO*.

| Target | 1.12 GHz grade (r12) | 1.25 GHz grade (r12) | Met |
|---|---|---|---|
| Base: SIGNOFF PASS with the release bars at both levels | PASS, PASS | PASS, PASS | yes |
| Base: every project check passes | all fourteen | all fourteen | yes |
| Base: spare check (check-spares): groups, spares | partition 22, 268; top 47, 549 | partition 23, 280; top 43, 502 | yes |
| Base: rebuilt base equal to the frozen digest (check-base-digest) | equal at both levels | equal at both levels | yes |
| ECO: SIGNOFF PASS with the release bars (`vcarb_eco1`, `vcarb_eco1_1250`) | PASS | PASS | yes |
| ECO: frozen check (ports, pins, pin order, outline, base layers, V4 to Pad held) and goals | 17 of 17; 0 cells added, removed, moved, resized; 21 nets rerouted, bound 30 | 17 of 17; 0 cells changed; 20 nets rerouted | yes |
| ECO: equivalence of the final netlist with the patched RTL (sign-off's equiv and rtl) | proved | proved | yes; the project's own equivalence job ends without an answer (below) |
| ECO: every project check on the ECO's layout (nine, with the base's partition) | all nine | all nine | yes |
| ECO: the new path IRQ_FORCE to `irq_q`, hold at FF with the 10 ps margin (flow's extraction) | +34.1 ps | +19.3 ps | yes |
| The top's clk_core skew within 60 ps by the flow's own means (routed, SS) | 55.5 ps | 47.3 ps | within 60 ps, but not bounded by the flow (open) |
| No wire loop on a clock net | 0 faults | 0 faults | yes |
| Every rail fed (check-rails, dead end at most 1.35 um) | 0.60 / 1.31 um | 0.60 / 1.31 um | yes |
| Workload at least 25 beats in 32, no hold-off, `WINDOW_DEPTH` 16 and 10, base and ECO | 28, 0 | 28, 0 | yes |
| Locked testbench unchanged (the ECO's testbench is a patch in `eco/`) | yes | yes | yes |

Figures of the top (sign-off) for release 1.2 (run r09), the frozen base of
1.3 (run r11, equal to run r12's by digest) and ECO 1 (run r12). The
partition is the same in the base and the ECO, and its layout has not
changed since run r10.

| Figure | 1.12 GHz: 1.2 / base / ECO | 1.25 GHz: 1.2 / base / ECO |
|---|---|---|
| Setup at SS, both modes | +91.9 / +95.2 / +95.2 ps | +34.4 / +24.9 / +24.9 ps |
| Hold at SS and FF, both modes | +9.6 / +7.5 / +7.5 ps | +8.3 / +7.0 / +7.0 ps |
| Static IR drop, share of 3% | 1.61% / 1.62% / 1.62% | 1.75% / 1.76% / 1.76% |
| Cells placed, spares included | 23,900 / 24,257 / 24,257 | 25,164 / 25,014 / 25,014 |
| Cell area | 3,854.8 / 3,872.9 / 3,872.9 um2 | 3,897.3 / 3,884.2 / 3,884.2 um2 |
| The top's own power: clock, sequential, combinational | 3.55, 3.78, 2.14 / 3.06, 3.86, 2.10 / 3.06, 3.86, 2.10 mW | 3.65, 4.20, 2.52 / 3.55, 4.26, 2.34 / 3.55, 4.26, 2.34 mW |
| Spares' own power (`make power-split`, base) | - / 64.6 uW, 0.72% | - / 65.3 uW, 0.64% |
| Power at the workload, partitions and SRAMs included | 232.46 / 232.41 / 232.41 mW | 252.77 / 252.67 / 252.67 mW |
| Partition: setup, hold, IR drop (1.2 / 1.3) | +30.3, +6.9 ps, 0.47% / +19.2, +7.9 ps, 0.47% | +16.2, +5.8 ps, 0.51% / +24.6, +7.8 ps, 0.51% |
| Partition: cells placed, spares (268 and 280) included | 23,743 / 24,111 | 24,604 / 24,880 |
| IR drop, top and partition together | 2.08% / 2.09% | 2.26% / 2.27% |

ECO 1 (run r12):

| Figure | 1.12 GHz | 1.25 GHz |
|---|---|---|
| Spares used | 10: one clk_ctl flop, two NOR2, three INVx2, two AOI22, one OAI22, one HB1xp67 delay cell | 9: the same without the delay cell |
| Nets changed (the flow) / rerouted (sign-off's frozen check) | 21 / 21 | 20 / 20 |
| Layers of the changed nets' old and new wires | M2, M3, M4, V1, V2, V3 | M2, M3, M4, V1, V2, V3 |
| IRQ_FORCE to `irq_q`: setup at SS, hold at FF (flow's extraction, func mode) | +563.4, +34.1 ps | +492.9, +19.3 ps |
| IRQ_FORCE to the read data register's bit 4: setup at SS, hold at FF | +1,376.7, +98.7 ps | +1,237.8, +72.5 ps |

At 1.12 GHz the trial route read the read-back bit's new end at +5.2 ps of
hold at FF, under the 10 ps margin, and the stage put a spare delay cell
before it; the final route, among the held wires, is longer. `make
stage-gap` and `make power-split` ran on run r11's build at both grades; the
stage gap's tables and the clock power by cell class are in run r12's
record.

## Open items and known weaknesses

`signoff/pending` and `signoff/pending_1250`, the lists of the project's own
open items, hold one row each, the skew bound below (`flow_bound/clock_tree/top/clk_core`).

Closed in run r13 (`runs/r13_release_1_4.rst`): the three port defects of
release 1.3 (review rows X1 to X3) and the two first mends that missed (rows
X4 and X5). ECO 1's open items (its own equivalence job without an answer,
no mutant of the sign-off command in its logic, CI running it at one grade
only) end with it: release 1.4 carries IRQ_FORCE in the RTL, where the
bench, mutants, coverage and equivalence cover it as the rest.

Open in release 1.4:

- **Skew bound (finding 1, review row V1).** The top's clk_core skew is
  within 60 ps at both grades (40.8 and 48.9 ps in run r13), but by the tree
  builder's draw: the router's tree repair counts sinks that are early on
  purpose (the divider flops on the clock root, the partitions' clk_core pins)
  as skew and barely acts. Three attempts have missed a bound of the flow's
  own: the leaf trim of run r09 (at 1.12 GHz only, since the 1.25 GHz grade's
  early sink was an SRAM read clock), a balance of the flow's own that bounded
  run r09's trees to 39.7 and 38.8 ps but took over 20 minutes of the timer
  with the spare flops, and the router's repair.
- **Bench time.** The twelve runs take 42 s together in the sign-off
  command's bench check of run r13, over its guide of 40 s (a note, not a
  miss); they took 43 s on the same loaded machine before the added tests,
  which add 955, 920 and 1,530 core cycles to the regs, resets and sched runs.
- **Depth 10.** The committed runs that fill windows (credits, stamp, window,
  sched and both resets runs) count on a depth of 16 and fail or stop at
  `WINDOW_DEPTH` 10, so the added tests run alone there
  (`check-mends-depth10`). Only the workload and the added tests are checked
  at depth 10.
- **Reach of the added tests.** `tcmap_move` moves TC1 of port 3 only, at
  two clk_port phases; its trials without an entry cannot fail on release
  1.3's RTL, since a header is decoded a cycle after it transfers. The
  scheduler's mend also covers the named port's VC3 candidates after a VC3
  grant, which `weight_credit` does not reach (the same port's lane is
  masked in the cycle after its grant, so the case needs a slot change
  between two cycles). `axil_core_reset` takes a transfer up to the fifth core
  edge after `rst_core_n` falls as one before the reset, a latency taken from
  the RTL that the documents do not state.
- **The link's side of a TC move.** The receive path holds the new map from
  the core edge after `axi_bvalid` rises, so a header of the moved TC that the
  link presents on the response's handshake edge or later waits or takes the
  new map. A link that sends such a header on a clk_port edge between the rise
  of `axi_bvalid` and the handshake is outside the documented rule and is not
  covered.
- **ECO 1's machinery** (`scripts/eco.mk`, `flow/eco_*.tcl`, the
  `scripts/eco_*.py` scripts, `eco/irq_force`) is kept outside the build and
  runs at commit 34cf187 only; nothing tests it at later commits.
- **Memory.** Sign-off runs beside each other and beside the project's
  flat-timing checks can run the machine's 47 GB out (run r12); run r13 ran
  at most four sign-off runs at once, with the release runs at four cores
  each.

Closed in run r09 (`runs/r09_frozen_pins_and_flat_outputs.rst`):

- **Flat timing of the 1.25 GHz grade at SS.** The top's flow had taken the
  reference register's spread of arrivals off its outputs' maximum delays,
  a credit that flat timing, whose reference lies in a partition, does not
  give; it read `eg_hdr[3]` at +50.9 ps where flat timing read -3.6 ps (run
  r08). The top's outputs are now timed without it, and flat setup reads
  +21.9 ps (review row U7).
- **Pins.** Both levels of both grades draw release 1.1's pins whole from
  lists written from its hand-off LEFs, and `make check-pins` holds the
  routed layouts to them to the nanometre. The run r08 attempts with
  `place_pin` had rounded each 69 nm pin to 70 nm about a centre 1 nm off,
  which put the partition's M6 pins 1 nm outside its die (review row U8).

Known and not yet handled:

- Sign-off's extraction reads the top's clk_ctl-to-clk_core registers of
  `u_regs` about 5 ps worse at FF than the flow's ECO stage; the stage now
  repairs hold to 10 ps (review row U12).
- The shift inputs of the port clock muxes (`port_clockN_A1_delay_buf`, 23
  RVT buffers at the 1.12 GHz grade) are clocked by clk_core in functional
  mode too, where the mux does not pass them: 33 uW.
- The partition's clk_port_in latencies were measured again on run r10's
  tops, where one or two partitions get one port clock lag stage (about
  19 ps) more than the others; a top whose lag stages fall otherwise needs
  them measured again (`make port-clock-latency`), and check-flat-timing
  shows when.
- The top's clk_core registers come 20 to 50 ps after the hierarchy's mean at
  SS, which the port budgets allow for (review row T1); the top's outputs
  are now timed in the flow as flat timing reads them (review row U7).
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
- Spare flops are given to a group for each clock with a register within
  50 um at the scan stage; placement moves registers afterwards, and a group
  may end without the flop of a clock that runs beside it (check-spares
  judges five or more registers within 30 um).
- The top's spares take 1.6 to 1.75% of its cell area, above the plan's
  1%: the 30 um reach over the top's channels, not the share, sets the number
  of groups there.
- Release 1.2 took five record builds (run r09): the first three each missed
  a different target, and the fourth was stopped when a trial showed that it
  would. A flow change moves the whole placement, and with it skew and slack
  by tens of ps where the change does not reach.
- The flow's results still move strongly with small changes: four builds of
  one netlist and settings in run r08 gave the top 29 to 75 ps of tree skew,
  and the partition's route closed or left 20 to 1,400 violations before the
  SRAMs moved.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: both grades side by side, each with both levels at full size through detailed routing, equivalence of the synthesized and routed netlists, the floorplan and scan check, early sign-off of each level, the project's checks, the comparison of the rebuilt base with its frozen digests, the checks' self-test (at the 1.12 GHz grade), and the sign-off command's lock, design and bench checks on the testbench copy with the added tests (mutants and coverage at the 1.12 GHz grade, whose RTL and testbench the other grade shares). CI leaves out the GDS, the whole sign-off runs, the hand-off and the power split's self-test, which needs a whole sign-off run's reports |
| `make all` | Both levels to GDS, with the partition's LEF and Liberty views (one corner a session) |
| `make signoff` | Both levels to GDS through the routed repair stage, the whole sign-off run on each level, the project's checks, and the comparison of the rebuilt base with its frozen digests; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare with that record (the two cannot be combined) |
| `make checks` / `make checks-selftest` | The project's own checks (among them `check-spares-port`/`-top` and `check-rails-port`/`-top`), and each of them seen failing on a bad input |
| `make base-digest` / `make check-base-digest` | The digests of both levels' routed layouts, for the frozen base's record `runs/base_digests.txt`, and the comparison with that record |
| `make bench-sources` / `make bench` | The testbench copy with the added tests of `tests/bench` applied in order, with design descriptions that point into it; every testbench run in the simulator on that copy |
| `make handoff RUN=NAME` / `make handoff-readback` | The hand-off views of both levels with a manifest, and the top's view read back against flat timing |
| `make cell-kinds` / `make repair-classes` | Routed cells of each level by kind, and repair cells by net class and by the stage that added them |
| `make stage-gap` | Setup and hold of every endpoint as the flow saw it at each stage against sign-off's extraction, by path class |
| `make power-split` | The top's own power by sign-off's groups, clock tree, clock cell class, register and spare cell; `POWER_SPLIT_BEFORE=` another sign-off folder compares two builds |
| `make port-clock-latency` | The clock arrival at each partition instance's clk_core and clk_port_in pins in flat timing, from which the partition's constraints take clk_port_in's latency |
| `make grade-designs` | The 1.25 GHz grade's design descriptions, written from the default ones |
| `make frozen-pins FROZEN_PORT_LEF=... FROZEN_TOP_LEF=... FROZEN_SOURCE=...` | The frozen pin lists `flow/pins_vcarb_port.txt` and `flow/pins_vcarb.txt`, written from hand-off LEFs; the floorplan stages draw every signal pin from them, and `make check-pins` (one of the checks) holds the routed layouts to them |
| `make ir-maps` | A picture of the sign-off IR drop of each level and net, with its worst point marked, in `build/LEVEL/picture/`; `IR_SIGNOFF_DIR=` and `IR_RUN=` draw another run's reports |
| `make model` | The Murphi protocol models (outside CI; needs the `rumur` package) |

Every target takes `GRADE=1250` for the 1.25 GHz grade, which builds into
`build/1250` and signs off with `signoff/vcarb_port_1250.toml` and
`signoff/vcarb_1250.toml`;
without it the 1.12 GHz grade is built into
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
| `tb/` | Top-level testbench and reference model, locked |
| `tests/bench/` | The tests added to the locked testbench, as patches applied in the order of `series` |
| `eco/` | ECO 1 of release 1.3: patches of the specification, RTL and testbench, its connection points, layout edit and sign-off configurations, with `scripts/eco.mk`; outside the build, run at commit 34cf187 |
| `constraints/` | SDC of both levels, modes `func` and `shift`, and the partition's view constraints; the speed grade picks the periods |
| `flow/` | Layout scripts, one per stage, each level's settings, and ECO 1's layout steps (`eco_metal.tcl`, `eco_scratch.tcl`, `eco_finish.tcl`, outside the build) |
| `tools/` | The tool layer: synthesis script, make include, layout hooks, equivalence jobs |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `signoff/`, `designs/` | Sign-off configurations of both grades with their shared parts (`signoff/parts/`), open items and the locked limits; design descriptions, the 1.25 GHz grade's written by `scripts/grade_design.py` |
| `doc/` | Plan (the specification with floorplan and clocking), interface, design review, integration notes, models |
| `runs/` | Table and records of the runs |
