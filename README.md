# oneida_rfi

oneida_rfi is the time-frequency RFI excisor of one polarization channel of an
L-band SAR onboard processor. It takes raw range lines from the BAQ decoder,
transforms them into a short-time spectrum of 256-point frames with 50%
overlap, masks every cell whose power stands out from median and spread
statistics tracked per bin across lines, refills masked cells from the
neighbouring lines, and resynthesizes each line by overlap-add for the
range-compression block. It is one flat block on IHP SG13G2 at 136 MHz with 16
SRAM macros. The specification is [doc/plan.rst](doc/plan.rst).

![Routed oneida_rfi, run R25 (release 1.5), drawn by make pictures](runs/layout_routed.png)

The placed cells by unit with the bands and channels, and the clock tree
coloured by the arrival of `clk` at each driver, are drawn from the same run
in `runs/layout_placed.png` and `runs/layout_clock.png`.

## Releases

Each release is one build of both revisions. Their verdicts and main
figures are given in the following table (slow corner unless marked, own
scripts on sign-off's extraction; power at typical on the bench's
workload, as `signoff` gives it; buffers counted on the final database,
clock buffers being the buffers of the clock network below the ports).

| Release | Commit | Run | Base | Respin | `clk` skew slow / fast | Setup | Hold (fast) | Insertion slow / fast | Power | Hold buffers | Clock buffers |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1.0 | `e61fd1e` | R6 | `SIGNOFF PASS`, 28 passed (release bars 29) | `SIGNOFF PASS`, 29 (30) | 0.675 / 0.338 ns (missed) | +0.055 ns | +0.038 ns | 2.604 / 1.189 ns | 174.7 mW | 4,346 | 3,713 |
| 1.1 | `f45e1f3` | R9 | `SIGNOFF PASS`, 29 passed, lock included (release bars 30) | `SIGNOFF PASS`, 30 (31) | 0.511 / 0.278 ns | +0.042 ns | +0.037 ns | 2.497 / 1.128 ns | 174.6 mW | 4,346 | 3,711 |
| 1.2 | `11a3291` | R14 | `SIGNOFF PASS`, 29 passed, lock included (release bars 30) | `SIGNOFF PASS`, 30 (31) | 0.521 / 0.293 ns | +0.011 ns | +0.034 ns | 2.534 / 1.148 ns | 148.9 mW | 4,158 | 3,882 |
| 1.3 | `82d955e` | R16 | `SIGNOFF PASS`, 29 passed, lock included (release bars 30) | `SIGNOFF PASS`, 30 (31) | 0.516 / 0.284 ns | +0.012 ns | +0.034 ns | 2.509 / 1.139 ns | 148.9 mW | 4,156 | 3,885 |
| 1.4 | `90d7fa7` | R21 | `SIGNOFF PASS`, 29 passed, lock included (release bars 30) | `SIGNOFF PASS`, 30 (31) | 0.558 / 0.256 ns | +0.068 ns | +0.036 ns | 2.692 / 1.122 ns | 127.6 mW | 2,337 | 3,365 |
| 1.5 | `f9387c1` | R25 | `SIGNOFF PASS`, 29 passed, lock included (release bars 30) | `SIGNOFF PASS`, 30 (31) | 0.578 / 0.320 ns (respin 0.578 / 0.326) | +0.090 ns | +0.031 ns | 2.923 / 1.390 ns (respin 2.931 / 1.396) | 124.0 mW | not counted | not counted |

Release 1.5 is run R25: one `make signoff` in a clean checkout of
`f9387c1` with the locked limits beside it (15:09 to 20:05), then `make
release` in the same checkout as soon as it had ended (20:05 to 20:25;
run record 31, section 7). While its respin was being signed off,
`make -f scripts/checks.mk report-port-slacks` was run there on the base's
files, with its logs outside the checkout, and `make pictures
PICTURE_RUN=R25` ran there after `make release`; nothing else was. It
gave `SIGNOFF PASS oneida_rfi: 29 passed` and `SIGNOFF PASS
oneida_rfi_respin: 30 passed`, and the release bars `SIGNOFF PASS
oneida_rfi: 30 passed` and `SIGNOFF PASS oneida_rfi_respin: 31 passed`,
with every own check passing on both revisions: `scripts/clock_tree.tcl`
gives insertion 2.923 / 1.390 ns (respin 2.931 / 1.396 ns, its status
flip-flop `spare_396_flop` counted), skew 0.578 / 0.320 ns (respin 0.578 /
0.326 ns) and macro leads of 0.049 to 0.376 ns on both; `spare_reach`
finds at least 4 clusters within 80 um of every refill weight register on
both (least at `u_refill/eff_w_next[0]`), with 2.92% spare cells in the
base and 2.89% in the respin; no TopMetal2 shape in either GDS; the layer
XOR is clean; changes A and B take 5 and 21 spare cells. Setup is
+0.090 ns at slow, hold +0.031 ns at fast, and it draws 124.0 mW at
typical on the workload. The skew is 22 ps and the insertion 77 ps inside
their limits. Run R24, a clean checkout of `9c0b7c2` (the same RTL and
constraints), missed setup, the clock tree limits and, in the respin, one
fanout; `f9387c1` adds the three flow changes described under Status.

Release 1.4 is run R21: one `make signoff` in a clean checkout of
`90d7fa7` with the locked limits beside it (06:12 to 09:52), then `make
release` in the same checkout as soon as it had ended (09:52 to 10:07;
run record 30, section 4). After it had ended, `make report-hold-census`,
`report-macro-slacks` and `report-power` (logs outside the checkout) and
`make pictures PICTURE_RUN=R21` were run there; nothing else was. It gave `SIGNOFF PASS oneida_rfi:
29 passed` and `SIGNOFF PASS oneida_rfi_respin: 30 passed`, and the
release bars `SIGNOFF PASS oneida_rfi: 30 passed` and `SIGNOFF PASS
oneida_rfi_respin: 31 passed`, with every own check of that commit
passing: changes A and B take 5 and 23 spare cells, frozen 6 of 6, the
layer XOR is clean, and the least macro clock lead is 0.047 ns
(`u_stat_ram3`, fast). It draws 127.6 mW at typical on the workload
(release 1.3: 148.9 mW), with 2,337 hold buffers, 296 of them on scan data
pins (release 1.3: 4,156 and 1,758), and the same ports, registers,
throughput, latency and output samples (the locked bench). It meets every
target of the specification and of its job (run record 30, section 5).

Release 1.3 is run R16: one `make signoff` in a clean checkout of
`82d955e` with the locked limits beside it (18:21 to 21:14), then `make
release` in the same checkout as soon as it had ended (21:14 to 21:29; run
record 28, section 19). After it had ended, `make report-power` (logs
outside the checkout) and `make pictures PICTURE_RUN=R16` were run there;
nothing else was. It gave `SIGNOFF PASS oneida_rfi: 29 passed` and
`SIGNOFF PASS oneida_rfi_respin: 30 passed`, and the release bars
`SIGNOFF PASS oneida_rfi: 30 passed` and `SIGNOFF PASS oneida_rfi_respin:
31 passed`, with every own check of that commit passing: changes A and B
take 5 and 21 spare cells, frozen 6 of 6, the layer XOR of the respin
against the base is clean, and `scripts/clock_tree.tcl`, which fails a
macro clock pin after the mean flip-flop, passes with the least lead
0.015 ns (`u_tile_ram2`, fast). It meets every target of the
specification and draws 148.9 mW at typical on the workload, 14.7% below
release 1.1, with the same ports, registers, throughput, latency and
output samples (the locked bench). Its flow differs from release 1.2's
only in the routed repair (`flow/macro_lag.tcl`, and the kit's delay
cells barred from design and setup repair); its databases up to the
routed one are byte for byte release 1.2's.

Release 1.2 is run R14: one `make signoff` in a clean checkout of
`11a3291` with the locked limits beside it, then `make release` in the
same checkout as soon as it had ended (run record 28, sections 16 and
17). While `make release` ran, `make report-power` was run in that
checkout with its logs outside it, reading the sign-off run's files, and
`make pictures` ran there after it had ended; nothing else was run there. It gave `SIGNOFF PASS oneida_rfi: 29
passed` and `SIGNOFF PASS oneida_rfi_respin: 30 passed`, and the release
bars `SIGNOFF PASS oneida_rfi: 30 passed` and `SIGNOFF PASS
oneida_rfi_respin: 31 passed`, with every own check of that commit
passing: changes A and B take 5 and 21 spare cells, frozen 6 of 6, and the
layer XOR of the respin against the base is clean. It draws 148.9 mW at
typical on the workload, 14.7% below release 1.1, with the same ports,
registers, throughput, latency and output samples (the locked bench). It
misses one target that release 1.1 missed as well: two tile SRAM clock
pins arrive after the mean flip-flop (`u_tile_ram2` by 0.030 ns at slow
and 0.060 ns at fast, `u_tile_ram5` by 0.021 ns at fast), which the own
check of `11a3291` did not judge and the check of later commits fails
(an open item of `signoff/pending` from `0f6e6a9` until release 1.3 met
the target).

Release 1.1 is run R9: one `make signoff` in a clean checkout of `f45e1f3`
with the locked limits beside it, then `make release` in the same
checkout as soon as it had ended, and nothing else run there (run record
27). It rebuilt both
revisions and gave `SIGNOFF PASS oneida_rfi: 29 passed` and `SIGNOFF PASS
oneida_rfi_respin: 30 passed`, the lock included in both, with every own
check passing, the layer XOR of the respin against the base among them.
The release bars then gave `SIGNOFF PASS oneida_rfi: 30 passed` and
`SIGNOFF PASS oneida_rfi_respin: 31 passed`, the record check included.
Its base is byte for byte that of run R7, `make signoff` at `cf116af`
(run record 26), whose respin did not sign off: the ECO's incremental
global route had put the enable net of the clock gate
`u_refill/u_stage2_gate` (760 um, on Metal5 in the base) on Metal3, at an
antenna ratio of 255 against 200. Since `168710d` the ECO's global routes
assign layers by resistance, that net stays on Metal5 and no net breaks
the antenna rule; change A takes 5 spare gates and change B 21.
Release 1.0 was assembled from stages built at several commits (run
records 22 and 24) and stays buildable from its commit.

## Targets and results

The following table sets every target of the specification against the
figures of run R25 (release 1.5). The figures come from its recorded
`signoff` run in both modes at three corners, and from the own scripts on
the final database of each revision with sign-off's extraction (run record
31, section 7). Releases 1.3 and 1.4 met the same layout targets; their
figures are in the releases table above and in run records 28 and 30.
Their schedule exceeds the line latency of 1,024 cycles in the cases of
run record 31, section 1.

| Target | Limit | Release 1.5 (R25) | Met | Source |
|---|---|---|---|---|
| `clk` setup, slow corner, 5% OCV | 0 ns at 7.35 ns | WNS +0.090 ns (`u_detect/u_stat_ram3/rdata[22]` to `u_detect/below4`) | yes | `signoff` slack |
| Recovery and removal | 0 ns | recovery +0.239 ns (slow), removal +0.389 ns (fast) | yes | `signoff` slack |
| Hold, every corner and mode | 0 ns | +0.031 ns (fast; shift mode +0.031 ns) | yes | `signoff` slack |
| Throughput | 4.0 cycles a sample | 3.989 | yes | bench `workload` |
| Line latency | 1,024 cycles | 810 in `signoff`'s bench figure; at most 940 over the latency cases of run record 31 | yes | bench, every line of every run |
| `clk` insertion delay | 3.0 ns | 2.923 ns slow, 1.390 ns fast (respin 2.931 and 1.396 ns) | yes | `scripts/clock_tree.tcl`, sign-off's extraction |
| `clk` skew (flip-flops) | 0.6 ns | 0.578 ns slow, 0.320 ns fast (respin 0.578 and 0.326 ns) | yes | `scripts/clock_tree.tcl` |
| Macro clock lead | 0 to 0.4 ns ahead of the mean flip-flop | 0.376 ns at most (`u_fft/u_delay_ram128`, slow), 0.049 ns at least (`u_stat_ram3`, fast); no pin after the mean; the same on the respin | yes | `scripts/clock_tree.tcl`, sign-off's extraction |
| Clock pin slew, typical | 150 ps | 139.5 ps at worst | yes | `signoff` clocks |
| Port register skew | 2% / 300 ps | 134 ps at slow | yes | `signoff` clocks |
| Slew, capacitance, fanout | Liberty, SDC | none over (worst SRAM output 50.17 fF of 64) | yes | `signoff` electrical |
| Port buffers | every port | every port | yes | `signoff` electrical |
| Parasitics | every net extracted | every net | yes | `signoff` parasitics |
| Routing | no violation, open or short | clean | yes | `signoff` routing |
| Antennas | ratio 200 | none over | yes | `signoff` antenna |
| Static IR drop | 3% a rail | VDD 0.13%, VSS 0.12% (fed at the assumed TopMetal2 crossings) | yes | `signoff` ir |
| DRC | clean | no marker (GDS with base and metal fill) | yes | `signoff` drc |
| LVS | clean | clean (macros as black boxes) | yes | `signoff` lvs |
| Grid | pins on their nets, straps | pass | yes | `signoff` grid |
| Starting utilization | 52% at freeze | 52.58% on the current netlist in the frozen outline | yes | `scripts/utilization.tcl` |
| Outline | rectangle, about 1.5:1 | 2616.96 x 1753.92 um (1.49:1) | yes | locked goal |
| Spare cells | 2.5%, 80 um reach | 2.92% of 75,124 instances (respin 2.89%); no cell beyond 80 um; at least 4 clusters within 80 um of every refill weight register on both revisions | yes | `scripts/spare_reach.tcl` |
| Scan | full scan, every chain | 9 chains shift clean (1,557 cycles) | yes | `scripts/scan_shift.sh` |
| TopMetal2 | none | none (both revisions) | yes | `scripts/no_topmetal2.py` |
| Base-layer fill | kit's filler rules | Activ and GatPoly fill drawn | yes | `scripts/fill_base.py`, `signoff` drc |
| Size | about 32,000 cells (estimate) | 55,085 cells, buffers and ties aside | see status | `signoff` size |
| Power | at most 157 mW (10% below release 1.1) | 124.0 mW, typical, workload (release 1.1: 174.6 mW) | yes | `signoff` power |
| Hold and clock buffers | (figure) | not counted for R25 (release 1.4: 2,337 and 3,365) | (none) | final database, `make report-power` |
| Bench, coverage, mutants | pass | runs pass; 99.7% lines, 98.9% branches; every mutant of the draw and 19 of 20 control mutants (respin 18 of 20) | yes | `signoff` |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | yes | `signoff` |

`signoff`'s own skew figure over all clock pins is 0.873 ns (R25), macro
pins and unused spares included. The skew of the target is taken over the
flip-flops, unused spare flip-flops aside, by `scripts/clock_tree.tcl`.
The latest of every sink at slow is a spare flip-flop (`spare_342_flop`,
2.923 ns), which sets the insertion figure. The skew (22 ps inside the
limit), the insertion (77 ps), the least macro clock lead (49 ps) and the
hold margin (31 ps) are thin. The tile SRAMs of releases 1.1 and 1.2 lagged the mean (up to
0.079 and 0.060 ns), which their checks did not judge: those of
`f45e1f3` and `11a3291` failed a macro clock pin only after the latest
flip-flop.

The bench of release 1.0 let two mutants survive, bit 6 of the saturation
constant of the negation in the FFT's seventh rotation and bit 1 of the
scheduler's label read pointer. Case `fullscale` in run `saturation` now
catches the first. The second changes no output (design review, section 6),
which is reasoned from the RTL and was not proved, since `signoff`'s proof
of that mutant reached its limit undecided. R9's, R14's and R16's recorded
runs gave 30 of 30 and 19 of 20 mutants for each revision; R25's gave
every mutant of the draw and 19 of 20 control mutants for the base, 18 of
20 for the respin (the second survivor, `u_tile.wr_valid`, is described
under Status).

The metal-only respin (changes A and B, `eco/`) is built by its ECO script
on the routed base and judged by its own configuration
(`signoff/oneida_rfi_respin.toml`), which is now run from the project root
as the base's is, so that its lock check applies. On R9's base (run record
27), on R14's and on R16's (run record 28), on R21's (run record 30) and
on R25's (run record 31) it signs off, with change A on 5 spare gates and
change B on 21 (23 on R21's), frozen 6 of 6 and a clean layer XOR.

## Status

R4 is the first build in which setup, hold, slew, capacitance and
parasitics are all met at sign-off, R6 the first with `SIGNOFF PASS`, and
R7 the first whose base meets setup, hold, skew and clock pin slew, and R9 the
first release whose revisions both sign off from one commit.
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
174.8 ps, the last miss that `signoff` judged. The routed repair then runs
once more on that database (`5_6_clock_pin_repair`), since the new buffers
delay those flip-flops' clocks after its last timing.

R7 is the first build that meets the `clk` skew. The tree's clock wire
model matches the extraction per micron, but a few tree nets are routed
round the tile rows at two to four times their estimated length, and the
registers below them came up to 0.17 ns late (run record 25). Each round of
the routed repair now removes delay buffers above the registers that the
extraction puts more than 0.55 ns after the earliest
(`flow/clock_trim.tcl`). In R7 it removed two, and the skew went from
0.675 to 0.511 ns at slow, with setup and hold within 13 ps of R6's. Global
routes do not predict the routed clock either (0.944 to 0.994 ns of skew on
R6's tree), so the tree is still balanced on placement estimates, and
0.470 ns estimated stands against 0.675 ns extracted on R6's tree. Earlier
attempts are recorded in run records 21 and 23.

Release 1.1 draws 174.6 mW at typical on the workload, of which the clock
network takes 36% and the flip-flops 33% (run record 28, with the breakdown
by unit, clock origin and macro, and the hold buffers by endpoint). Its
tree builder had put `sg13g2_buf_16` on every buffer of the tree. The flow
of release 1.2 resizes every tree buffer that drives flip-flops alone, the
last level below each clock gate included, to `sg13g2_buf_4` after the
tree, removes the builder's dummy loads, and keeps the tree off the
tile-row crossings where it can (`flow/clock_rows.tcl`). Release 1.2 (R14)
draws 148.9 mW: the clock network 40.0 mW against 62.4 mW (and 3.0 mW of
dummy loads, now gone), with the flip-flops, macros and logic as before.
Its routed repair balances the leaves once more on the first extraction,
bars buffers weaker than `sg13g2_buf_4` from design and setup repair,
buffers SRAM outputs whose load comes within 4 fF of the views' 64 fF, and
repairs again after a worse round; its clock pin stage puts a spare
flip-flop's own leaf buffer beside the flip-flop where a tile row lies
between it and its leaf's driver. Earlier builds of this flow were stopped
or missed sign-off: R10 to R12 on skew or setup, R13 on one SRAM output
(64.82 fF) and four spare clock pins (run record 28).

Release 1.2 missed the macro clock lag target, and release 1.3 carries
two changes of the routed repair that meet it. Since 0f6e6a9 the routed
repair moves a macro clock pin with less than 0.05 ns of lead up its
buffer chain and counts a lagging pin as failing (`flow/macro_lag.tcl`),
and `scripts/clock_tree.tcl` fails a macro clock pin after the mean
flip-flop. Run R15, a clean checkout of 0f6e6a9, met the lead window on
the flow's extraction but ended its routed repair with setup at -0.054 ns
on five endpoints, behind two `sg13g2_dlygate4sd3_1` that design repair
had taken as fanout buffers once `sg13g2_buf_1` and `sg13g2_buf_2` were
barred; R14's repair had done the same (36 such cells after its first
round) and met setup in its fourth round. Since 4d580b5 the delay cells
are barred from design and setup repair too. In R16, a clean checkout of
`82d955e` (release 1.3), the routed repair left nothing failing on its
third extraction, and sign-off's extraction gives setup +0.012 ns, hold
+0.034 ns, skew 0.516 ns and no macro clock pin after the mean (run
record 28, sections 18 and 19).

Weaknesses of release 1.3, each recorded in run record 28, section 19: the
least macro clock lead (15 ps, `u_tile_ram2` at fast) and the setup margin
(12 ps) are thin; and a stricter copy of the kit's antenna deck, which
counts no diode for a driver that only a higher metal joins, marks one
net of R16's GDS (`u_detect/u_stat_ram3/_000_`, the `A_MEN` input of that
SRAM) at a cumulative ratio of 215 on Metal3 against 200, where
`signoff`'s antenna check and the detailed router's own antenna check
(no pin violation after the clock pin stage) pass it. The same
net reads the same in R14's GDS. No diode has been added for it.

Since release 1.3 the single-port SRAM wrappers clock their address, write
data and read data registers behind clock gates (specification, section
6). On the built tree the scan chains are taken again leaf by leaf, from
later to earlier leaves, the tree's roots, delay chains and branches take
the smallest cell that moves no register by more than 0.04 ns, and leaves
of up to three flip-flops are merged into a sibling. After global routing
every macro enable, and every pin that the router's repair left within 10%
of an antenna ratio limit, gets a diode (run record 29). The routed repair
clears the route guides that `read_db` brings in before it changes the
netlist, which ended the segmentation fault of R18's fourth session, puts
a buffer beside every driver over 95% of its capacitance limit, counts
endpoints under 0.020 ns as failing, and runs once more after the clock
pin stage (run record 30). Run R17, a clean checkout of `016ba48`, was
stopped with the skew stuck at 0.635 ns (late derate); R18, its checkout
moved to `cacbfb2`, missed setup, hold on one shift path and one pin's
capacitance at sign-off. Trial t19 (`360903f` in R18's checkout) met all
three but left hold at +0.008 ns at fast after the clock pin stage, and
its commit's pending rows failed; run R21, a clean checkout of `90d7fa7`,
is the build of release 1.4 (run record 30, section 4). Its base gives
`SIGNOFF PASS oneida_rfi: 29 passed` with setup +0.068 ns, hold +0.036 ns
(fast) and 127.6 mW at typical on the workload (release 1.3: 148.9 mW).
The mutant draw of the changed RTL holds a second control survivor,
`u_tile.wr_valid` stuck at 1 in the enable of the clock gate
`u_tile.u_pack_gate` (18 of 20 caught, bar 14). It changes no output of
the block, because the detector holds every write input of the tile
between valid cells. The unit testbench `tb/rfi_tile_pack_tb.v` changes
those inputs between valid cells, as the tile's interface allows, and
catches it; `tb/rfi_sched_label_tb.v` catches the older survivor,
`u_sched.label_read[1]` inverted, by checking the label queue's head in
every cycle (`make unit`, run on a mutated copy of `rtl/` for each). The
sign-off draw runs the block's bench and still counts both as survivors.

Release 1.5 changes the schedule (interface section 1, plan sections 5.1
to 5.4, design review rows DR28 to DR37, run record 31). The first sample
of a line waits at the port until the inverse of the line four before it
has copied its descriptor; a one-sample line that closes its tile is taken
as the tile's last line; the inverse of line n starts at sample L - 1 of
line n + 1; no flush begins while the port is in the last hop of a line;
and sample L - 1 of line n + 2 waits until the inverse of line n is in the
last quarter of its last frame, unless `out_ready` has refused an output
sample since that inverse started. With `out_ready` high the line latency
is 810 cycles for steady lines and at most 940 cycles over the bench
(release 1.4: 653 cycles in steady traffic and up to 1,402 cycles in the
cases of run record 31); a source and a sink both at one sample every 4
cycles see no hold of `in_ready` (run `rated`). `constraints/func.sdc`
read alone is the functional mode, with the test ports held at 0; the
flow sets `TIME_TEST_PORTS=1` to time them as well, and `make views`
writes the abstracts from the functional mode.

The flow of release 1.5 changes three steps after release 1.4's. The routed
repair's leaf balancing leaves spare flip-flops out, as the clock trim does,
and puts `sg13g2_buf_8` beside the driver of a leaf whose flip-flops span more
than 150 um; in run R24 a spare had set the latest arrival, 1,510 leaf nets
were delayed and the clock pin stage's buffers behind four wide leaves came
0.6 to 0.7 ns after the mean flip-flop (insertion 3.150 ns, skew 1.004 ns).
A net on a failing setup path with over 400 um of routed wire gets
`sg13g2_buf_8` beside its driver, as a detoured net did already; R24 had
ended its repair at -0.422 ns behind such wires. Change B's sticky status
flip-flop takes a reset net with room under the fanout limit of 8, where
R24's respin had taken a net of 8 loads (run record 31, section 6).

The locked limits plan 64,000 cells, twice the 32,000 of the requirements. Unit
synthesis gave about 40,000 cells (run 00), because the kit has no full-adder
cell and the three 16 x 16 twiddle multipliers took about 14,000; the flat
layout holds about 57,000 once scan, the tree, the hold buffers and the repairs
are in.

`signoff` is the project's sign-off command and is required to judge any
revision; only `SIGNOFF PASS` signs the design off. The project's own scripts
in `scripts/` cover only what it does not measure: the scan shift through every
chain, a four-state reset check in Icarus, two unit testbenches for mutants that
no output of the block shows, utilization, clock insertion delay
and skew with the macro clock lead, spare reach with four clusters at every
refill weight register, TopMetal2 absence, the spare gates per respin change and
the layer XOR for the respin. The clock, spare and TopMetal2 checks run on the
final database and GDS of both revisions, with separate logs
(`build/checks/*_respin.log` for the respin).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench, the four-state reset check and the unit testbenches of the tile and the schedule |
| `constraints/` | SDC for the functional and scan-shift modes, where `func.sdc` times the test ports as well only with `TIME_TEST_PORTS=1`, which the physical flow sets |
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
| `make check` | the test command: bench, coverage and mutants, four-state check, unit testbenches, flow through placement, early sign-off, floorplan check (CI runs this) |
| `make unit` | the unit testbenches of the tile's word packing and the schedule's label queue, in Icarus |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `route-repair`, `final` | the base flow, stage by stage, into `build/flow`; `route-repair` repairs on the extracted routed wires |
| `make fill-base`, `make fill-respin` | Activ and GatPoly fill into a copy of each revision's GDS |
| `make respin-tree`, `respin-function` | the patched copy of the tree with its design file, and the respin's bench, coverage and mutants |
| `make respin` | the metal-only respin on the routed base, and its spare gate count |
| `make project-checks` | the own checks on the final layout of both revisions |
| `make signoff` | rebuilds both revisions from a clean checkout, runs `signoff` on each with `--record` (the base's on `SIGNOFF_CORES` cores, the respin's on `RESPIN_SIGNOFF_CORES` as soon as it is built) and the own checks |
| `make release` | the release bars of `signoff` on both revisions side by side, against the record of `make signoff` |
| `make views` | hand-off views of both revisions into `build/views` |
| `make pictures PICTURE_RUN=R6` | placed, routed and clock tree pictures of the build into `runs/` |
| `make report-power`, `make report-hold-census`, `make report-macro-slacks` | the workload power of the final database by cell class, unit, clock origin and macro, from the sign-off run's extraction and activity, its hold buffers by endpoint in each mode, and the write, read and input hold slack of every SRAM port |
