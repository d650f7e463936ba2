# oneida_rfi

oneida_rfi is the time-frequency RFI excisor of one polarization channel of an
L-band SAR onboard processor. It takes raw range lines from the BAQ decoder,
transforms them into a short-time spectrum of 256-point frames with 50%
overlap, masks every cell whose power stands out from median and spread
statistics tracked per bin across lines, refills masked cells from the
neighbouring lines, and resynthesizes each line by overlap-add for the
range-compression block. It is one flat block on IHP SG13G2 at 136 MHz with 16
SRAM macros. The specification is [doc/plan.rst](doc/plan.rst).

![Routed and filled oneida_rfi, run R2](runs/layout_routed.png)

## Targets and results

The table below sets every target of the specification against the figures of
run R2, a clean-checkout build: placement at `6d32a5d`, clock tree onward at
`e4cdfb3`, sign-off of the base at `be53b2e`, and the respin built by its ECO
script on R2's routed base (`2fd5a4a`). The base figures come from one whole
`signoff` run in both modes and at three corners, and from the own scripts.
**Neither revision is signed off**: the base has the misses marked "no", each
listed in `signoff/pending`.

| Target | Limit | Base (R2) | Met | Source |
|---|---|---|---|---|
| `clk` setup, slow corner, 5% OCV | 0 ns at 7.35 ns | WNS -1.92 ns, 168 of 21,530 endpoints | no | `signoff` slack |
| Recovery, slow | 0 ns | -0.214 ns, 12 of 10,027 endpoints (reset tree) | no | `signoff` slack |
| Hold, every corner and mode | 0 ns | -0.023 ns at fast, 1 endpoint | no | `signoff` slack |
| Throughput | 4.0 cycles a sample | 3.989 | yes | bench `workload` |
| Line latency | 1,024 cycles | 653 | yes | bench, every line of every run |
| `clk` insertion delay | 3.0 ns | 2.641 ns slow, 1.203 ns fast | yes | `scripts/clock_tree.tcl`, extracted |
| `clk` skew (flip-flops) | 0.6 ns | 0.748 ns slow, 0.387 ns fast; 4 macro pins lead by up to 0.453 ns against 0.4 | no | `scripts/clock_tree.tcl`, extracted |
| Clock pin slew, typical | 150 ps | 306.8 ps at 3 of 10,396 pins | no | `signoff` clocks |
| Port register skew | 2% / 300 ps | 147 ps at slow | yes | `signoff` clocks |
| Slew, capacitance, fanout | Liberty, SDC | 49 slew and 13 capacitance pins over at slow; 11 scan ports without a buffer | no | `signoff` electrical |
| Routing | no violation, open or short | clean | yes | `signoff` routing |
| Antennas | ratio 200 | one net at 257.9 on Metal2 | no | `signoff` antenna |
| Static IR drop | 3% a rail | VDD 0.17%, VSS 0.21% (fed at the assumed TopMetal2 crossings) | yes | `signoff` ir |
| DRC | clean | 862 rules, no marker (GDS with base and metal fill) | yes | `signoff` drc |
| LVS | clean | clean (macros as black boxes) | yes | `signoff` lvs |
| Grid | pins on their nets, straps | pass | yes | `signoff` grid |
| Starting utilization | 52% at freeze | 52.98% on the current netlist in the frozen outline | yes | `scripts/utilization.tcl` |
| Outline | rectangle, about 1.5:1 | 2616.96 x 1753.92 um (1.49:1) | yes | locked goal |
| Spare cells | 2.5%, 80 um reach | 2.33% of 79,306 instances; 75.6 um at worst, none beyond 80 um | no | `scripts/spare_reach.tcl` |
| Scan | full scan, every chain | 9 chains (8 x 1,291 or 1,292, 1 x 67) shift clean | yes | `scripts/scan_shift.sh` |
| TopMetal2 | none | none | yes | `scripts/no_topmetal2.py` |
| Base-layer fill | kit's filler rules | Activ and GatPoly fill drawn | yes | `scripts/fill_base.py`, `signoff` drc |
| Size | about 32,000 cells (estimate) | 57,438 cells, buffers and ties aside | see status | `signoff` size |
| Power | (figure) | 173 mW, typical, workload | (none) | `signoff` power |
| Bench, coverage, mutants | pass | 12 runs pass; 99.7% lines, 98.9% branches; 29 of 30 and 19 of 20 mutants | yes | `signoff` |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | yes | `signoff` |

The metal-only respin (changes A and B, `eco/`) was built by its ECO script on
R2's routed base and judged by its own configuration
(`signoff/oneida_rfi_respin.toml`) from the patched tree, as run 14. The
following table gives its figures.

| Target | Limit | Respin (run 14) | Met | Source |
|---|---|---|---|---|
| Spare gates per change | 30 | change A 5, change B 19 | yes | `scripts/respin_gates.tcl` |
| Frozen base: placement, base layers, tree, pins, outline | no change | 0 changes; 0 cells added, removed, moved or resized | yes | `signoff` frozen, goals |
| Base-layer XOR against the base | clean | 7 layers and datatypes clean (fill included) | yes | `scripts/layer_xor.py` |
| Equivalence and RTL match with the patched RTL | pass | pass | yes | `signoff` equiv, rtl |
| Bench, coverage, mutants on the patched RTL | pass | 12 runs pass; 99.7% lines; 29 of 30 and 19 of 20 mutants | yes | `signoff` |
| DRC, LVS, routing, IR drop | clean, 3% | clean; VDD and VSS within 3% | yes | `signoff` |
| Setup, slow | 0 ns | -1.93 ns, 169 endpoints (the base's) | no | `signoff` slack |
| Antennas | ratio 200 | 3 nets, 2 of them left by the ECO's routing | no | `signoff` antenna |

The respin keeps the base's timing, slew and clock slew misses, since it moves
no cell, and both verdicts are `SIGNOFF FAIL`.

## Status

The floorplan was redesigned from the data flow after run R1: the FFT band on
the south edge, sized from its cell area, the tile macros in three rows with
wire-only channels, the statistics macros on the north edge. Against R1 the
setup miss fell from -2.93 to -1.92 ns, the routing short, the 776 TopVia1
markers, the VSS drop and the RTL mismatch are gone, and global routing ended
within 0.01 ns of timing. What is left comes mostly from detailed routing,
whose detours on a few nets across the tile rows global routing does not see.
The flow has no repair stage on the routed wires yet, and none was run on R2.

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
