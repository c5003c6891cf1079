# Liskeard-VCARB

Liskeard-VCARB is the inbound virtual-channel arbiter for the four PCIe Gen4
x4 root ports of an automotive vision SoC. It takes transaction layer packets
from four receive links, keeps them in order per virtual channel under the
PCIe ordering rules, schedules them with an isochronous time table and
weighted round robin, and hands them to the memory fabric one 256-bit beat
per core cycle. It is implemented on ASAP7 at 1.12 GHz as two levels: the
port partition `vcarb_port`, hardened once and placed four times, and the
top `vcarb` with the 16 KB payload buffer.

![Placed top level: four partitions in the west leg, spine, payload ranks in the south leg, the notch in the north-east](doc/layout.png)

The picture is the placed top level of commit 54f81b4 (run r01). The design
is **not signed off**: it has been placed at both levels, not yet routed.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress beats in any 32 core cycles, four links of 256-byte writes | at least 25 | 28 | bench `+test=workload`, 6516520 |
| Link hold-off cycles in that workload | 0 | 0 | bench `+test=workload`, 6516520 |
| Setup at SS, clk_core 892.8 ps, partition | slack >= 0 at sign-off | +28.5 ps after placement | r01, 54f81b4 |
| Setup at SS, clk_core 892.8 ps, top | slack >= 0 at sign-off | -31.9 ps after placement | r01, 54f81b4 |
| Hold at SS and FF, both modes | slack >= 0 | not yet measured (no clock tree) | |
| Insertion delay clk_core / divided clocks | 650 / 765 ps | not yet measured | |
| Skew within a level / across the hierarchy | 60 / 120 ps | not yet measured | |
| SLVT share of cells | at most 32% | 0% (synthesis) | r01, 54f81b4 |
| Static IR drop, partition / top | 1.0% / 2.0% | not yet measured | |
| Divider phase after div_sync and after shift | same core edge | bench `+test=phase` passes | 6516520 |
| Cells, partition / top | 60,000 / 28,000 planned | 19,252 / 16,240 | r01, 54f81b4 |

What is open stands in `signoff/pending` and `tb/pending`, and each run is
recorded in `runs/`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: synthesis, equivalence, floorplan, scan, placement and views at both levels, the floorplan and scan check, early sign-off, and the sign-off command's lock, design and bench checks |
| `make bench` | Every testbench run in the simulator |
| `make model` | The Murphi protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | Both levels through the sign-off command |

The project needs the machine's `signoff` command (the sign-off), the four
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`). Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Where things are

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog: package, partition units (`rtl/port`), top units (`rtl/top`), wrappers (`rtl/lib`) |
| `models/` | Behavioural models of the SRAMs and kit cells for simulation, Murphi models |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Layout scripts, one per stage |
| `tools/` | The tool layer: synthesis script, make include, equivalence jobs |
| `scripts/` | The project's own checks |
| `signoff/`, `designs/` | Sign-off configuration; the limits files are locked |
| `doc/` | Plan (the specification with floorplan and clocking), interface, design review, integration notes |
| `runs/` | Table and records of the runs |
