# oneida_rfi

oneida_rfi is the time-frequency RFI excisor of one polarization channel of an
L-band SAR onboard processor. It takes raw range lines from the BAQ decoder,
transforms them into a short-time spectrum of 256-point frames with 50%
overlap, masks every cell whose power stands out from median and spread
statistics tracked per bin across lines, refills masked cells from the
neighbouring lines, and resynthesizes each line by overlap-add for the
range-compression block. It is one flat block on IHP SG13G2 at 136 MHz with 16
SRAM macros. The specification is [doc/plan.rst](doc/plan.rst).

![Routed oneida_rfi, run R1](runs/layout_routed.png)

## Targets and results

The table below sets every target of the specification against the latest
figure. Figures come from run R1: RTL at its freeze (`9543dbe`), flow at
`9df8f36`, sign-off configuration at `1313655`, built from a clean checkout,
unless the row says otherwise. The design is **not signed off**.

| Target | Limit | Measured | Met | Source |
|---|---|---|---|---|
| `clk` setup, slow corner, 5% OCV | 0 ns at 7.35 ns | WNS -2.93 ns, 214 of 21,419 endpoints | no | `signoff` slack |
| Hold, slow / typical / fast | 0 ns | -0.073 / -0.058 / -0.104 ns, 4 / 10 / 46 endpoints | no | `signoff` slack |
| Throughput | 4.0 cycles a sample | 3.975 | yes | bench `workload` |
| Line latency | 1,024 cycles | 653 | yes | bench, every line of every run |
| `clk` insertion delay | 3.0 ns | 3.055 ns slow, 1.495 ns fast | no | `scripts/clock_tree.tcl`, extracted |
| `clk` skew | 0.6 ns | 0.762 ns slow, 0.512 ns fast | no | `scripts/clock_tree.tcl`, extracted |
| Clock pin slew, typical | 150 ps | 455 ps at 7 of 10,385 pins | no | `signoff` clocks |
| Port register skew | 2% / 300 ps | 111 ps | yes | `signoff` clocks |
| Slew and capacitance | Liberty | 237 slew and 151 capacitance pins over at slow | no | `signoff` electrical |
| Routing | no violation, open or short | 0 violations, 0 opens, 1 VDD-VSS short on Metal5 | no | `signoff` routing |
| Antennas | none | none | yes | `signoff` antenna |
| Static IR drop | 3% a rail | VDD 0.19%, VSS 3.47% (fed at the assumed TopMetal2 crossings) | no | `signoff` ir |
| DRC, LVS | clean | DRC: 862 rules run, 776 TopVia1 spacing (TV1.b) markers on the VDD straps and no other; LVS: the VDD-VSS short | no | `signoff` drc, lvs |
| Starting utilization | 52% | 52.44% | yes | `scripts/utilization.tcl` |
| Outline | rectangle, about 1.5:1 | 2616.96 x 1753.92 um (1.49:1) | yes | floorplan |
| Spare cells | 2.5%, 80 um reach | 2.65%, 120.9 um (4 cells beyond 80 um) | no | `scripts/spare_reach.tcl` |
| Scan | full scan, every chain | 9 chains (8 x 1,290, 1 x 67) shift clean | yes | `scripts/scan_shift.sh` |
| TopMetal2 | none | none | yes | `scripts/no_topmetal2.py` |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | yes | `signoff` routing |
| Size | about 32,000 cells (estimate) | 54,550 cells, buffers and ties aside | no, see status | `signoff` size |
| Power | (figure) | 152.2 mW, typical, workload | (none) | `signoff` power |
| Bench, coverage, mutants | pass | 12 runs pass; 99.7% lines, 98.9% branches; 30 of 30 and 19 of 20 mutants | yes | `signoff` |
| Equivalence, gate simulation, crossings | pass | pass | yes | `signoff` |

## Status

The RTL, reference model, testbench and constraints are complete, and the
RTL is frozen at `9543dbe`: from there an RTL change needs a reason from a
report, a review finding or a failing test. The bench passes its twelve runs,
with coverage and mutants in CI. The full-size design with all 16 macros has
been taken through placement, clock tree, routing, fill and GDS from a clean
checkout, and `signoff` has been run on it in both modes and at all three
corners (run R1). Setup and hold met at placement and after the clock tree,
and routing gave no router violation and no antenna violation.

The routed layout misses several targets, each listed with its figure in
`signoff/pending`. The main cause is one finding of run R1. Nets that cross a
tile row detour around it, because Metal1 to Metal4 are blocked over the
macros and Metal5 runs along them, so such a net comes out several times its
global-route length. Setup, slew, capacitance, the clock pin slew, the clock
skew and the insertion delay all fail on those nets. The flow does not yet
repair against the extracted wires after detailed routing. The grid has one
VDD-VSS short on Metal5 and a VSS drop of 3.47%. The metal-only respin has
not been started.

The locked limits plan 64,000 cells, twice the 32,000 of the requirements.
The design holds 54,550 cells, buffers and ties aside (run 00 in `runs/`
explains the count).

`signoff` is the project's sign-off command and is required to judge any
revision; only `SIGNOFF PASS` signs the design off. The project's own scripts
in `scripts/` cover only what it does not measure: the scan shift through every
chain, a four-state reset check in Icarus, utilization, clock insertion delay
and skew, spare reach, TopMetal2 absence and the layer XOR for the respin.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench and the four-state reset check |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs the installed IHP SG13G2 PDK (`$PDK_ROOT`),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and the sign-off command `signoff`, which judges every
revision. Only a `SIGNOFF PASS` from `signoff` signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make check` | the test command: bench, coverage and mutants, four-state check, flow through placement, early sign-off, floorplan check (CI runs this) |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, into `build/flow` |
| `make project-checks` | the own checks on the final layout |
| `make signoff` | rebuilds every stage from a clean checkout and runs `signoff` and the own checks |
