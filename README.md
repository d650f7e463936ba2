# oneida_rfi

oneida_rfi is the time-frequency RFI excisor of one polarization channel of an
L-band SAR onboard processor. It takes raw range lines from the BAQ decoder,
transforms them into a short-time spectrum of 256-point frames with 50%
overlap, masks every cell whose power stands out from median and spread
statistics tracked per bin across lines, refills masked cells from the
neighbouring lines, and resynthesizes each line by overlap-add for the
range-compression block. It is one flat block on IHP SG13G2 at 136 MHz with 16
SRAM macros. The specification is [doc/plan.rst](doc/plan.rst).

![Routed oneida_rfi, run R3 (final report view of the flow)](runs/layout_routed.png)

## Targets and results

The table below sets every target of the specification against the figures of
run R3, a build of a clean clone with `make signoff` (synthesis at `65fc80e`,
placement to routing at `77a8514`, the routed repair at `62ab2b1`, the finish
stage and both sign-off runs at `31a5133` and `3586261`; run record 18 gives
what each commit changed). The base figures come from one whole `signoff` run
with `--record` in both modes and at three corners, and from the own scripts.
**Neither revision is signed off**: the base has the misses marked "no", each
listed in `signoff/pending`.

| Target | Limit | Base (R3) | Met | Source |
|---|---|---|---|---|
| `clk` setup, slow corner, 5% OCV | 0 ns at 7.35 ns | WNS -0.285 ns, 2 of 21,597 endpoints | no | `signoff` slack |
| Recovery and removal | 0 ns | met | yes | `signoff` slack |
| Hold, every corner and mode | 0 ns | +0.030 ns (fast) | yes | `signoff` slack |
| Throughput | 4.0 cycles a sample | 3.989 | yes | bench `workload` |
| Line latency | 1,024 cycles | 653 | yes | bench, every line of every run |
| `clk` insertion delay | 3.0 ns | 2.854 ns slow, 1.344 ns fast | yes | `scripts/clock_tree.tcl`, sign-off's extraction |
| `clk` skew (flip-flops) | 0.6 ns | 1.063 ns slow, 0.558 ns fast | no | `scripts/clock_tree.tcl` |
| Macro clock lead | 0.4 ns, no lag | 0.314 ns at most | yes | `scripts/clock_tree.tcl` |
| Clock pin slew, typical | 150 ps | 430.7 ps at 14 of 10,463 pins | no | `signoff` clocks |
| Port register skew | 2% / 300 ps | 155 ps at slow | yes | `signoff` clocks |
| Slew, capacitance, fanout | Liberty, SDC | 10 slew and 6 capacitance pins over at slow | no | `signoff` electrical |
| Port buffers | every port | every port | yes | `signoff` electrical |
| Parasitics | every net extracted | 1 net (a spare tie-low net) partial | no | `signoff` parasitics |
| Routing | no violation, open or short | clean | yes | `signoff` routing |
| Antennas | ratio 200 | none over | yes | `signoff` antenna |
| Static IR drop | 3% a rail | VDD 0.19%, VSS 0.20% (fed at the assumed TopMetal2 crossings) | yes | `signoff` ir |
| DRC | clean | no marker (GDS with base and metal fill) | yes | `signoff` drc |
| LVS | clean | clean (macros as black boxes) | yes | `signoff` lvs |
| Grid | pins on their nets, straps | pass | yes | `signoff` grid |
| Starting utilization | 52% at freeze | 52.98% on the current netlist in the frozen outline | yes | `scripts/utilization.tcl` |
| Outline | rectangle, about 1.5:1 | 2616.96 x 1753.92 um (1.49:1) | yes | locked goal |
| Spare cells | 2.5%, 80 um reach | 2.73% of 79,945 instances; 73.5 um at worst | yes | `scripts/spare_reach.tcl` |
| Scan | full scan, every chain | 9 chains (8 x 1,299 or 1,300, 1 x 67) shift clean | yes | `scripts/scan_shift.sh` |
| TopMetal2 | none | none | yes | `scripts/no_topmetal2.py` |
| Base-layer fill | kit's filler rules | Activ and GatPoly fill drawn | yes | `scripts/fill_base.py`, `signoff` drc |
| Size | about 32,000 cells (estimate) | 57,438 cells, buffers and ties aside | see status | `signoff` size |
| Power | (figure) | 172.6 mW, typical, workload | (none) | `signoff` power |
| Bench, coverage, mutants | pass | 12 runs pass; 99.7% lines, 98.9% branches; 29 of 30 and 19 of 20 mutants | yes | `signoff` |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | yes | `signoff` |

The recorded run of the base gave `SIGNOFF FAIL` with 23 checks passed; it
read the previous list of open items. `signoff run --release` on the same
database with the current list gave `SIGNOFF FAIL` with 25 checks passed and
parasitics, slack, clocks and electrical failed, every failing item on the
list, and the record check passed.

The metal-only respin (changes A and B, `eco/`) was built in the same run by
its ECO script on R3's routed base and judged by its own configuration
(`signoff/oneida_rfi_respin.toml`) from the patched tree, with `--record`.
The following table gives its figures.

| Target | Limit | Respin (R3) | Met | Source |
|---|---|---|---|---|
| Spare gates per change | 30 | change A 5, change B 19 | yes | `scripts/respin_gates.tcl` |
| Frozen base: placement, base layers, tree, pins, outline | no change | 0 changes; 0 cells added, removed, moved or resized | yes | `signoff` frozen, goals |
| Base-layer XOR against the base | clean | 7 layers and datatypes clean (fill included) | yes | `scripts/layer_xor.py` |
| Equivalence and RTL match with the patched RTL | pass | pass | yes | `signoff` equiv, rtl |
| Bench, coverage, mutants on the patched RTL | pass | 12 runs pass; 99.7% lines; 29 of 30 and 19 of 20 mutants | yes | `signoff` |
| DRC, LVS, routing, IR drop | clean, 3% | clean; VDD and VSS within 3% | yes | `signoff` |
| Setup, slow | 0 ns | -0.285 ns, 2 endpoints (the base's) | no | `signoff` slack |
| Slew, slow | Liberty | 13 pins: the base's 10 and 3 on change B's own 1.6 mm net | no | `signoff` electrical |
| Antennas | ratio 200 | 2 nets of the ECO's routing (262.7, 247.3) | no | `signoff` antenna |

The respin's verdict is `SIGNOFF OPEN` with 24 checks passed: every failing
item is on the list of open items, and the respin keeps the base's timing,
capacitance, parasitics and clock slew misses, since it moves no cell.
`signoff run --release` on the respin gave `SIGNOFF FAIL` with 25 checks
passed and antenna, parasitics, slack, clocks and electrical failed, every
failing item on the list, and the record check passed.

## Status

The floorplan was redesigned from the data flow after run R1, and R3 adds a
repair stage on the routed wires (`flow/route_repair.tcl`). Each round
extracts the routed database, times it as `signoff` does (both modes, slow
and fast, 5% OCV, the sign-off capacitance scaling), repairs slew,
capacitance, setup and hold, legalizes only the changed cells and routes
only their nets again. On R3 three rounds took setup from -1.397 to
-0.285 ns, cleared recovery and hold and left 10 slew and 6 capacitance pins
(run record 18). What remains lies on nets that the router takes round a
tile row: repair sizes from the Steiner tree of a net's pins and does not see
the detour, so those nets need a repair that reads the routed length.

The skew miss comes from 84 flip-flops behind the refill and detector clock
gates, which arrive up to 0.65 ns after the bulk of the registers (1.9 to
2.2 ns at the slow corner). Two attempts are recorded: leaf balancing after
the tree (0.748 ns in R2, 1.063 ns in R3) and again on the extracted wires
(0.637 ns on R2's base in run 17, left off because the repair then missed
setup by 1.0 ns). A tree that takes up the delay of the clock gates is not
built yet.

The locked limits plan 64,000 cells, twice the 32,000 of the requirements. Unit
synthesis gave about 40,000 cells (run 00), because the kit has no full-adder
cell and the three 16 x 16 twiddle multipliers took about 14,000; the flat
layout holds about 57,000 once scan, the tree, the hold buffers and the repairs
are in.

`signoff` is the project's sign-off command and is required to judge any
revision; only `SIGNOFF PASS` signs the design off. The project's own scripts
in `scripts/` cover only what it does not measure: the scan shift through every
chain, a four-state reset check in Icarus, utilization, clock insertion delay
and skew, spare reach, TopMetal2 absence, the spare gates per respin change and
the layer XOR for the respin.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench and the four-state reset check |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `eco/` | the respin's RTL patches (changes A and B), its ECO script and make rules |
| `scripts/` | the project's own checks, the base-layer fill and the CI driver |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `runs/` | run table, run records and the layout picture |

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `route-repair`, `final` | the base flow, stage by stage, into `build/flow`; `route-repair` repairs on the extracted routed wires |
| `make fill-base`, `make fill-respin` | Activ and GatPoly fill into a copy of each revision's GDS |
| `make respin-tree`, `respin-function` | the patched copy of the tree and its bench, coverage and mutants |
| `make respin` | the metal-only respin on the routed base, and its spare gate count |
| `make project-checks` | the own checks on the final layout |
| `make signoff` | rebuilds both revisions from a clean checkout, runs `signoff` on each with `--record` and the own checks |
| `make release` | the release bars of `signoff` on both revisions, against the record of `make signoff` |
| `make views` | hand-off views of both revisions into `build/views` |
