.. ==========================================================================
.. runs.rst  table of the runs
.. ==========================================================================

====
Runs
====

The runs that decided something are listed in the following table. Setup is
the flow's own figure at the slow corner (placement estimates up to the tree,
global routes at global routing, the flow's extraction at the end) unless the
stage is marked as sign-off. Hold is the worst hold slack over the corners.
Area is the flow's design area, macros included.

=====  =====================  =============  ========  ========  =========  ========  ======  ==========
Run    Stage reached          Commit (flow)  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC     Area (mm2)
=====  =====================  =============  ========  ========  =========  ========  ======  ==========
00     unit synthesis         5c8835e        (none)    (none)    (none)     (none)    (none)  0.80 cells
P0     detailed placement     e8e04cc        -0.86     -23.45    (none)     (none)    (none)  2.27
P1     detailed placement     e8e04cc        -0.23     -1.56     -0.68      (none)    (none)  2.27
01-03  detailed route, final  9543dbe        -0.27     (none)    -0.29      0         0       2.42
04     final, extracted       9543dbe        -0.35     -1.27     -0.114     0         0       2.66
05     final, repair margins  9df8f36 + wd   -0.27     -1.45     -0.135     0         0       2.68
R1     detailed placement     9df8f36        0.00      0.00      (none)     (none)    (none)  2.46
R1     tree and repair        9df8f36        0.00      0.00      (none)     (none)    (none)  2.58
R1     global route           9df8f36        -0.78     -5.41     (none)     0         (none)  2.66
R1     final                  9df8f36        -2.18     -46.75    (none)     0         0       2.67
R1     sign-off               1313655        -2.93     -112      -0.104     0         0       2.67
10     respin R1, sign-off    5d7f030        -2.93     (none)    -0.103     0         776     2.67
11a    detailed placement     0c2e1fa ~      -6.74     -395.42   (none)     (none)    (none)  2.38
11b    global route (stop)    0c2e1fa ~      -2.20     -134.25   (none)     (stop)    (none)  2.38
11c    detailed placement     0c2e1fa ~      -2.58     -113.43   (none)     (none)    (none)  2.38
12     global route (fail)    548960e        -2.43     -179.21   (none)     59        (none)  2.38
13     global route, placed   6d32a5d        -2.24     -180.47   (none)     0         (none)  2.38
R2     global route           e4cdfb3        -0.01     -0.01     (none)     0         (none)  2.71
R2     final                  e4cdfb3        -1.29     -19.51    (none)     0         0       2.71
R2     sign-off               be53b2e        -1.92     -69.6     -0.023     0         0       2.71
14     respin sign-off        0ecaabe        -1.93     -70.04    met        0         0       2.71
17     repair round 1         65fc80e        -1.02     -38.74    -0.102     0         0       2.71
R3     global route           77a8514        -0.04     -0.04     (none)     0         (none)  2.72
R3     repair round 2         62ab2b1        -0.285    -0.36     +0.030     0         0       2.72
R3     sign-off               31a5133        -0.285    -0.36     +0.030     0         0       2.72
19     repair round 3         31a5133        -0.039    -0.06     +0.032     0         0       2.72
R3     respin sign-off        3586261        -0.285    -0.36     +0.031     0         0       2.72
20     respin ECO on R3       c223d81        (none)    (none)    (none)     (none)    0       2.72
21     global route, trial    c223d81 + wd   -0.01     -0.01     (none)     0         (none)  2.71
R4     global route           d02ae26        -0.12     -0.16     (none)     0         (none)  2.72
R4     repair round 3         ab3d8b4        +0.055    0.00      +0.038     0         0       2.73
R4     sign-off               c223d81        +0.055    0.00      +0.038     0         0       2.73
R5     global route           f5f94b7 (br.)  -0.00     -0.00     (none)     0         (none)  2.72
R5     routed, extracted      f5f94b7 (br.)  -2.189    -93.68    -0.112     0         (none)  2.72
R6     sign-off               ffaf1eb        +0.055    0.00      +0.038     0         0       2.73
25     repair round 3, trim   724c477        +0.042    0.00      +0.037     0         0       2.73
R7     sign-off               cf116af        +0.042    0.00      +0.037     0         0       2.73
27     respin global route    be9a1bb + wd   (none)    (none)    (none)     (none)    (none)  2.73
R7     respin sign-off        168710d        +0.041    0.00      +0.037     0         0       2.73
R9     sign-off               f45e1f3        +0.042    0.00      +0.037     0         0       2.73
R9     respin sign-off        f45e1f3        +0.041    0.00      +0.037     0         0       2.73
28     tree, 14 trials        364efa1 + set  (none)    (none)    (none)     (none)    (none)  (none)
28     global route, g1       57f5e0c        -0.11     -0.95     -0.07      0         (none)  2.68
R10    routed, extracted      57f5e0c        -1.220    -64.97    -0.059     0         (none)  2.68
28     global route, l4c      62b9893        -0.01     -0.01     -0.14      0         (none)  2.68
R11    routed, extracted      ed7c1de        -2.067    -70.57    -0.057     0         (none)  2.68
R11    routed repair, 3       ed7c1de        -0.053    -0.05     +0.037     0         (none)  2.68
28     tree, t3a to t4        f67d270 ~      (none)    (none)    (none)     (none)    (none)  (none)
28     global route, t3c      f67d270        -0.18     -0.25     +0.01      0         (none)  2.65
R12    routed, extracted      f67d270        -2.026    -53.94    -0.011     0         (none)  2.65
R12    routed repair, end     f67d270        -0.508    -0.68     +0.024     0         (none)  2.65
R13    routed, extracted      220c7df        -1.664    -82.09    -0.043     0         (none)  2.65
R13    sign-off               220c7df        +0.052    0.00      +0.031     0         0       2.65
R14    routed, extracted      11a3291        -1.664    -82.09    -0.043     0         (none)  2.65
R14    sign-off               11a3291        +0.011    0.00      +0.034     0         0       2.65
R15    routed repair, end     0f6e6a9        -0.054    -0.14     +0.034     0         (none)  2.65
R16    routed repair, end     82d955e        +0.012    0.00      +0.034     0         (none)  2.65
R16    sign-off               82d955e        +0.012    0.00      +0.034     0         0       2.65
n1     global route           016ba48 ~      -0.65     -16.98    (none)     0         (none)  2.63
n2     global route           016ba48 ~      +0.01     0.00      (none)     0         (none)  2.58
n3     global route           016ba48 ~      -0.15     -0.25     (none)     0         (none)  2.58
R17    global route           016ba48        -0.15     -0.25     (none)     0         (none)  2.58
R17    routed, round 3        016ba48        -0.182    -0.20     +0.033     0         (none)  2.58
R18    routed repair, end     cacbfb2        -0.404    -0.70     +0.033     0         (none)  2.58
R18    sign-off               cacbfb2        -0.404    -0.69     -0.033     0         0       2.58
x19    routed repair session  cacbfb2 ~      -0.182    -0.20     +0.033     0         (none)  2.58
t19    routed repair, end     360903f        +0.068    0.00      +0.033     0         (none)  2.59
t19    sign-off               360903f        +0.068    0.00      +0.008     0         (stop)  2.59
x21    clock pin repair       1916c0d ~      +0.068    0.00      +0.036     0         (none)  2.59
R19    routed round 3, stop   360903f        -0.203    -0.27     +0.033     0         (none)  2.59
R20    tree stage (stop)      1916c0d        (none)    (none)    (none)     (none)    (none)  (none)
R21    routed repair, end     90d7fa7        +0.068    0.00      +0.036     0         (none)  2.59
R21    sign-off               90d7fa7        +0.068    0.00      +0.036     0         0       2.59
R22    global route (stop)    49e8e4f        (none)    (none)    (none)     175       (none)  (none)
t23    global route           5a8b66b ~      -1.18     -7.56     (none)     0         (none)  2.63
R23    detailed route (lost)  5a8b66b        (none)    (none)    (none)     0         (none)  (none)
R24    global route           9c0b7c2        -0.317    -0.62     (none)     0         (none)  2.58
R24    clock pin repair, end  9c0b7c2        -0.422    -2.52     +0.030     0         (none)  (none)
R24    sign-off               9c0b7c2        -0.425    -2.54     +0.030     0         0       (none)
tr24   routed repair          22c5906 ~      +0.062    0.00      +0.030     0         (none)  (none)
tr25   clock pin repair, end  2358715 ~      +0.090    0.00      +0.031     0         (none)  (none)
R25    global route           f9387c1        -0.317    -0.62     (none)     0         (none)  2.58
R25    clock pin repair, end  f9387c1        +0.090    0.00      +0.031     0         (none)  (none)
R25    sign-off               f9387c1        +0.090    0.00      +0.031     0         0       (none)
=====  =====================  =============  ========  ========  =========  ========  ======  ==========

Runs 01 to 03 ran on an RTL between the trial netlist and the freeze, with the
flow of those records. Run R1 is the first build from a clean checkout of the
frozen RTL and is the one that ``signoff`` judged. Runs 04 and 05 read the
routed databases of runs 03 and 05 with the flow's extraction, metal fill
included. Run 05 ran the flow of 9df8f36 with the repair margins that
followed it (wd: working copy), on the RTL of runs 01 to 03.

Runs 11a to 11c ran the floorplan of 0c2e1fa while it was being written
(marked ~), on the frozen RTL, and differ in their placement regions (run
record 11). For runs 11 to 13 setup is the placed figure before timing
repair, and the area is the design area at the floorplan, macros included.
Run 12 is a clean-checkout build that stopped in global routing, and run 13
routed its placed database globally without a tree (run record 12).

Run R2 placed at 6d32a5d and was run again from the tree at e4cdfb3 in the
same clean checkout (run record 13). Its sign-off TNS is the total of the
missing endpoints, as the command reports it.

Run 17 tried the routed repair stage on a copy of R2's routed database, and
run 19 one more round on a copy of R3's repaired database; neither is part of
a release. The repair rounds give the stage's own figures, which time the
routed wires as ``signoff`` does (run record 17). Run R3 is the clean-clone
build of both revisions at the commits of run record 18.

Run 20 ran the respin ECO script of c223d81 on R3's routed base, and run 21
the tree of c223d81 with ``flow/clock_gate_lift.tcl`` added (wd: working
copy) on R3's placed database, up to global routing (run records 20 and 21);
neither is part of a release. Run R4 is the clean-clone build of both
revisions at the commits of run record 22.
Run R5 built the change of ``runs/23_r5.patch`` (commits of a branch that was
not merged, br.) from R4's placed database, and was stopped in its routed
repair (run record 23).
Run R6 is R4's build carried on by the clock pin stage (run record 24).
Run 25 ran the routed repair stage with the clock trim on a copy of R6's
build from its routed database, and is not part of a release (run record
25).
Run R7 is ``make signoff`` in a clean checkout of cf116af, with its respin
built again at be20b78, f77e030 and 168710d in the same checkout (run
records 26 and 27). Run 27 ran the respin ECO script of be9a1bb up to its
first global route on R7's base in three variants (wd: a shortened copy of
the script), and is not part of a release (run record 27).
Run R8, a clean checkout of 168710d, was stopped in its routed repair. Run
R9 is release 1.1, ``make signoff`` and then ``make release`` in a clean
checkout of f45e1f3, with a base byte for byte R7's (run record 27).
Run 28 built the tree stage alone from R9's placed database with settings
given on the command line (set), and carried some of the trials through
global routing (run record 28). Run R10, ``make signoff`` in a clean
checkout of 57f5e0c, was stopped in its routed repair after its first
extraction had read 1.410 ns of skew; its row gives that extraction.
Run R11, ``make signoff`` and then ``make release`` in a clean checkout of
ed7c1de, gives its first extraction and its third round; its fourth round
stopped on a segmentation fault in ``repair_timing``, which failed both
commands. The trials t3a to t4 built the tree stage alone from R9's placed
database, t3a and t3b in working copies before f67d270 (~), t3c at f67d270
and t4 at 220c7df; t3c was carried through global routing (run record 28,
sections 11 and 12). Run R12, ``make signoff`` in a clean checkout of
f67d270, ended its routed repair on its first round and was stopped before
its sign-off; the area of its rows is that of its global route. Run R13,
``make signoff`` and then ``make release`` in a clean checkout of 220c7df,
missed two items of its sign-off on both revisions (run record 28, section
14). Run R14, ``make signoff`` and then ``make release`` in a clean checkout
of 11a3291, is release 1.2. Run R15, a clean checkout of 0f6e6a9 started
50 minutes after R14 beside it, was stopped after its final stage, its
routed repair having ended with setup missed (run record 28, sections 16
and 17). Run R16, ``make signoff`` and then ``make release`` in a clean
checkout of 82d955e, is release 1.3 (run record 28, section 19); its
databases up to the routed one are byte for byte R14's. The trials n1 to n3
built the tree stage and global routing of the flow of 016ba48 in working
copies (~), n1 from R16's placed database and n2 and n3 from the placement
of 016ba48, which is byte for byte R17's; n3's tree and global route
databases are byte for byte R17's (run record 29, section 3). Run R17,
``make signoff`` in a clean checkout of 016ba48, was stopped in the fourth
round of its routed repair, its skew stuck at 0.635 ns with the late
derate (run record 29, section 5). Run R18, ``make signoff`` at cacbfb2
in R17's checkout, rebuilt the routed repair and every later stage, the
stages before it standing as R17 had built them; its routed repair ended
on its second round's database after a fault in the fourth, and its
sign-off missed setup, hold on one path and one pin's capacitance (run
record 29, sections 5 and 7). Trial x19 ran the fourth session of R18's routed repair alone on its
input with the flow of cacbfb2 and variants of it (~), up to the end of
setup repair (run record 30, section 1). Trial t19, ``make signoff`` at
360903f in R17's checkout, rebuilt the routed repair and every later
stage; the klayout job ``extra4`` of its base DRC stopped on a SIGTERM
whose sender was not found, so that its DRC reads as not run. Trial x21 ran
the repair after the clock pin stage of 1916c0d (~) on t19's clock pin
database. Runs R19 (a clean checkout of 360903f) and R20 (of 1916c0d) were
stopped, since the pending rows of their commits would have failed their
sign-off (run record 30, section 3). Run R21, ``make signoff`` and then
``make release`` in a clean checkout of 90d7fa7, is release 1.4 (run
record 30, section 4).
Run R22, ``make signoff`` in a clean checkout of 49e8e4f, stopped in
global routing with 175 overflowing gcells; trial t23 ran the global
route stage of 5a8b66b on R22's tree database (~), and run R23, a clean
checkout of 5a8b66b, ended with the session in detailed routing (run
record 31, section 3). Run R24, ``make signoff`` in a clean checkout of
9c0b7c2, ended its routed repair with setup missed and failed sign-off
on setup in both revisions, the respin also on one fanout (run record 31,
sections 5 and 6). Trials tr24 and tr25 ran the routed repair stage of
22c5906 and of 2358715 on copies of R24's routed database (~, 4 threads),
tr25 through the clock pin repair; their rows give the last round.
Run R25, ``make signoff`` and then ``make release`` in a clean checkout of
f9387c1, is release 1.5 (run record 31, section 7).
