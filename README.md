# oneida_rfi

oneida_rfi is the time-frequency RFI excisor of one polarization channel of an
L-band SAR onboard processor. It takes raw range lines from the BAQ decoder,
transforms them into a short-time spectrum of 256-point frames with 50%
overlap, masks every cell whose power stands out from median and spread
statistics tracked per bin across lines, refills masked cells from the
neighbouring lines, and resynthesizes each line by overlap-add for the
range-compression block. It is one flat block on IHP SG13G2 at 136 MHz with 16
SRAM macros. The specification is [doc/plan.rst](doc/plan.rst).

![Routed oneida_rfi, run R6, drawn by make pictures](runs/layout_routed.png)

The placed cells by unit with the bands and channels, and the clock tree
coloured by the arrival of `clk` at each driver, are drawn from the same run
in `runs/layout_placed.png` and `runs/layout_clock.png`.

## Targets and results

The table below sets every target of the specification against the figures of
run R6, which is release 1.0: the build of run R4, a clean clone (synthesis
to placement at `4c14ff7`, the tree to detailed routing at `d02ae26`, the
routed repair at `ab3d8b4`), carried on by the clock pin stage, finish and
fill at `9633dd9`, and both sign-off runs, the respin, the own checks and
the release bars at `ffaf1eb`, with the record that `b034d7d` commits (run
records 22 and 24 give what each commit changed, and which steps of `make
signoff` were started by hand). The base figures come from one whole
`signoff` run with `--record` in both modes and at three corners, and from
the own scripts. **The base gives `SIGNOFF PASS`** (28 checks passed), **and
so does the respin** (29), under the release bars too (29 and 30). One
target of the specification is still missed, the
`clk` skew of 0.675 ns against 0.6 ns, which `signoff` does not judge and
the own script `scripts/clock_tree.tcl` fails; it is listed in
`signoff/pending`.

| Target | Limit | Base (R6) | Met | Source |
|---|---|---|---|---|
| `clk` setup, slow corner, 5% OCV | 0 ns at 7.35 ns | WNS +0.055 ns | yes | `signoff` slack |
| Recovery and removal | 0 ns | +0.316 ns (slow) | yes | `signoff` slack |
| Hold, every corner and mode | 0 ns | +0.038 ns (fast) | yes | `signoff` slack |
| Throughput | 4.0 cycles a sample | 3.989 | yes | bench `workload` |
| Line latency | 1,024 cycles | 653 | yes | bench, every line of every run |
| `clk` insertion delay | 3.0 ns | 2.604 ns slow, 1.189 ns fast | yes | `scripts/clock_tree.tcl`, sign-off's extraction |
| `clk` skew (flip-flops) | 0.6 ns | 0.675 ns slow, 0.338 ns fast | no | `scripts/clock_tree.tcl`, `signoff` figure |
| Macro clock lead | 0.4 ns, no lag | 0.367 ns at most | yes | `scripts/clock_tree.tcl` |
| Clock pin slew, typical | 150 ps | 147.6 ps at worst (R4: 174.8 ps at one spare flip-flop) | yes | `signoff` clocks |
| Port register skew | 2% / 300 ps | 177 ps at slow | yes | `signoff` clocks |
| Slew, capacitance, fanout | Liberty, SDC | none over | yes | `signoff` electrical |
| Port buffers | every port | every port | yes | `signoff` electrical |
| Parasitics | every net extracted | every net | yes | `signoff` parasitics |
| Routing | no violation, open or short | clean | yes | `signoff` routing |
| Antennas | ratio 200 | none over | yes | `signoff` antenna |
| Static IR drop | 3% a rail | VDD 0.20%, VSS 0.21% (fed at the assumed TopMetal2 crossings) | yes | `signoff` ir |
| DRC | clean | no marker (GDS with base and metal fill) | yes | `signoff` drc |
| LVS | clean | clean (macros as black boxes) | yes | `signoff` lvs |
| Grid | pins on their nets, straps | pass | yes | `signoff` grid |
| Starting utilization | 52% at freeze | 52.98% on the current netlist in the frozen outline | yes | `scripts/utilization.tcl` |
| Outline | rectangle, about 1.5:1 | 2616.96 x 1753.92 um (1.49:1) | yes | locked goal |
| Spare cells | 2.5%, 80 um reach | 2.70% of 80,737 instances; 74.2 um at worst | yes | `scripts/spare_reach.tcl` |
| Scan | full scan, every chain | 9 chains (8 x 1,299 or 1,300, 1 x 67) shift clean | yes | `scripts/scan_shift.sh` |
| TopMetal2 | none | none | yes | `scripts/no_topmetal2.py` |
| Base-layer fill | kit's filler rules | Activ and GatPoly fill drawn | yes | `scripts/fill_base.py`, `signoff` drc |
| Size | about 32,000 cells (estimate) | 57,438 cells, buffers and ties aside | see status | `signoff` size |
| Power | (figure) | 174.7 mW, typical, workload | (none) | `signoff` power |
| Bench, coverage, mutants | pass | 12 runs pass; 99.7% lines, 98.9% branches; 29 of 30 and 19 of 20 mutants | yes | `signoff` |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | yes | `signoff` |

The recorded run of the base gave `SIGNOFF PASS` with 28 checks passed. The
only failing own check is `scripts/clock_tree.tcl` (skew); scan, spares,
TopMetal2, XOR and utilization pass. Macro clock pins lead the mean
flip-flop by 0.367 ns at most; three of the tile SRAMs come up to 0.087 ns
after the mean, before the latest flip-flop, and hold at their inputs is met.
`signoff run --release` on R6's base (in its clone at `ffaf1eb`, with the
record that its recorded run had written, as committed in `4b4155d`) gave
`SIGNOFF PASS` with 29 checks passed, the record check included.

The bench of release 1.0 let two mutants survive, bit 6 of the saturation
constant of the negation in the FFT's seventh rotation and bit 1 of the
scheduler's label read pointer. Case `fullscale` in run `saturation` now
catches the first. The second changes no output (design review, section 6).
`signoff run signoff/oneida_rfi.toml --only bench,coverage,mutants` on the
tree that adds the case gives 30 of 30 and 19 of 20 mutants, with coverage
unchanged.

Run R4 itself, without the clock pin stage, gave `SIGNOFF FAIL` (24 passed)
in its recorded run, which read the open items of R3, and `SIGNOFF FAIL`
with only clocks failed (one spare flip-flop's clock pin at 174.8 ps) under
the release bars of `3f3229a` on both revisions (run record 22).

The metal-only respin (changes A and B, `eco/`) was built in the same run by
its ECO script on R6's routed base and judged by its own configuration
(`signoff/oneida_rfi_respin.toml`) from the patched tree, with `--record`.
The following table gives its figures.

| Target | Limit | Respin (R6) | Met | Source |
|---|---|---|---|---|
| Spare gates per change | 30 | change A 5, change B 21 (2 inverters on the zero fill's way) | yes | `scripts/respin_gates.tcl` |
| Frozen base: placement, base layers, tree, pins, outline | no change | 0 changes; 0 cells added, removed, moved or resized | yes | `signoff` frozen, goals |
| Base-layer XOR against the base | clean | 7 layers and datatypes clean (fill included) | yes | `scripts/layer_xor.py` |
| Equivalence and RTL match with the patched RTL | pass | pass | yes | `signoff` equiv, rtl |
| Bench, coverage, mutants on the patched RTL | pass | pass | yes | `signoff` |
| DRC, LVS, routing, IR drop | clean, 3% | clean; VDD 0.20%, VSS 0.21% | yes | `signoff` |
| Setup, slow; hold, fast | 0 ns | +0.055 ns; +0.038 ns | yes | `signoff` slack |
| Slew, capacitance | Liberty | none over | yes | `signoff` electrical |
| Antennas | ratio 200 | none over | yes | `signoff` antenna |
| Clock pin slew, typical | 150 ps | 147.6 ps at worst | yes | `signoff` clocks |

The respin's recorded run gave `SIGNOFF PASS` with 29 checks passed.
`signoff run --release` on it gave `SIGNOFF PASS` with 30 checks passed,
the record check included. The respin of R4 had given `SIGNOFF FAIL` with
only clocks failed under the release bars (run record 22). It keeps the
base's skew, since it moves no cell. Its
antenna and slew misses of R3 are gone: the zero fill now crosses to the
register file through two spare inverters, and the ECO script gives an
antenna pin that a jumper pass leaves the inputs of a nearby spare nand and
nor (none was needed in R4 or R6; the trial on R3's base needed three, run
record 20).

## Status

R4 is the first build in which setup, hold, slew, capacitance and
parasitics are all met at sign-off, and R6 the first with `SIGNOFF PASS`.
The floorplan was redesigned from the data flow after run R1, and a repair stage works on the routed wires
(`flow/route_repair.tcl`). Each round extracts the routed database, times it
as `signoff` does (both modes, slow and fast, 5% OCV, the sign-off
capacitance scaling), puts a strong buffer beside the driver of every net
whose extracted wire breaks a limit or lies detoured on a failing path
(repair sizes from the Steiner tree of a net's pins and does not see a
detour round a tile row), repairs slew, capacitance, setup and hold,
legalizes only the changed cells and routes only their nets again. On R4
three rounds took setup from -1.435 to +0.055 ns and the slew and
capacitance pins from 58 to none (run record 22).

A stage after the routed repair (`flow/clock_pins.tcl`) gives a flip-flop
whose clock pin slew at typical is over the 150 ps limit on the extracted
wires a leaf buffer of its own; in R6 it mended R4's one spare flip-flop at
174.8 ps, the last miss that `signoff` judged.

The skew miss comes from the registers behind the refill clock gates: the
tree builder puts a gate's clock pin behind chains of its own delay buffers,
which keep their delay on the routed wires while the rest of the tree gets
faster (run record 21). Four attempts are recorded: leaf balancing after the
tree (0.748 ns in R2, 1.063 ns in R3), again on the extracted wires (0.637 ns
on R2's base in run 17, which then missed setup by 1.0 ns), and flip-flops
moved off the branch nets of the tree (0.675 ns in R4). A fourth took each
clock gate's clock from higher in the tree: 0.339 ns on placement estimates,
but 0.855 ns on the routed wires and 0.75 ns worse setup (run R5, stopped
after its first extraction, run record 23), so it is not in the flow. The
tree is built and balanced on estimated clock wires that are about 0.37 ns
slower than the routed ones, except on the delay buffer chains ahead of the
gates; a wire model that matches the routed clock wires is the next step.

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
| `eco/` | the respin's RTL patches (changes A and B), the patch that points its bench at its own cases, its ECO script, the writer of its design file and make rules |
| `scripts/` | the project's own checks, the base-layer fill and the CI driver |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `runs/` | run table, run records and the layout pictures |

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
| `make respin-tree`, `respin-function` | the patched copy of the tree with its design file, and the respin's bench, coverage and mutants |
| `make respin` | the metal-only respin on the routed base, and its spare gate count |
| `make project-checks` | the own checks on the final layout |
| `make signoff` | rebuilds both revisions from a clean checkout, runs `signoff` on each with `--record` (the base's on `SIGNOFF_CORES` cores, the respin's on `RESPIN_SIGNOFF_CORES` as soon as it is built) and the own checks |
| `make release` | the release bars of `signoff` on both revisions side by side, against the record of `make signoff` |
| `make views` | hand-off views of both revisions into `build/views` |
| `make pictures PICTURE_RUN=R6` | placed, routed and clock tree pictures of the build into `runs/` |
