Layout runs
===========

Each row is one run of the layout flow, or one global route of a placement made
by hand to judge a floorplan change. Setup and hold are the worst slacks; WNS
is at the slow corner and hold at the fast corner. Rows marked sign-off are
``make signoff-layout`` figures on extracted parasitics, the others the flow's
own estimates with ideal clocks. Overflow is in tracks at a capacity adjustment of 0.3, and area
is the cell area without fill, as the sign-off placement check counts it, or
the design area (cells and macros) where no sign-off ran. DRC is the count of
the router's checker, which the sign-off routing check runs afresh. The
KLayout deck was not run before full-1. n/r is not recorded.

============  ==============  ===========  ========  ===========  ========  =====  =============================
Run           Stage reached   WNS (ns)     TNS (ns)  Hold (ns)    Overflow  DRC    Area
============  ==============  ===========  ========  ===========  ========  =====  =============================
placement-1   placement       +0.326       0         not timed    1,556     none   1,309,721 um2 design
g1            global route    +0.65        0         not timed    2,203     none   not recorded
g2            global route    +0.35        0         not timed    532       none   not recorded
g3            global route    +0.46        0         not timed    279       none   not recorded
g4            global route    +0.32        0         not timed    0         none   not recorded
route-1       GDS, sign-off   +0.182       0         -0.008       1         0      681,744 um2 cells
route-2       GDS, sign-off   +0.499       0         +0.008       1         0      686,502 um2 cells
route-3       GDS, sign-off   -0.451       -1.241    +0.037       n/r       0      683,452 um2 cells
route-4       GDS, sign-off   +0.362       0         +0.081       2         0      675,465 um2 cells
full-1        whole sign-off  +0.262       0         +0.075       n/r       66     673,523 um2 cells
drc-clean     GDS, sign-off   +0.185       0         +0.061       0         0      671,876 um2 cells
full-2        whole sign-off  +0.185       0         +0.061       0         0      671,876 um2 cells
full-3        whole sign-off  +0.185       0         +0.061       0         0      671,876 um2 cells
tree-3        GDS, sign-off   +0.266       0         +0.057       n/r       0      n/r
full-4        whole sign-off  +0.266       0         +0.088       n/r       0      683,150 um2 cells
full-5        whole sign-off  +0.273       0         +0.081       n/r       0      683,504 um2 cells
full-6        whole sign-off  +0.273       0         +0.081       n/r       0      683,504 um2 cells
full-7        whole sign-off  +0.273       0         +0.081       n/r       0      683,504 um2 cells
full-8        whole sign-off  +0.273       0         +0.081       n/r       0      683,504 um2 cells
rebuild-1     whole sign-off  +0.273       0         +0.081       n/r       0      683,504 um2 cells
eco-1         GDS, sign-off   +0.133       0         +0.106       n/r       0      685,849 um2 cells
rebuild-2     whole sign-off  +0.273       0         +0.081       n/r       0      683,504 um2 cells
full-9        whole sign-off  +0.196       0         +0.106       n/r       0      685,660 um2 cells
full-10       whole sign-off  +0.196       0         +0.106       n/r       0      685,660 um2 cells
b0            GDS, power      +0.45        0         +0.10        n/r       n/r    n/r
i1            whole sign-off  +0.216       0         +0.081       n/r       0      693,504 um2 cells
t26           GDS, sign-off   +0.287       0         +0.071       n/r       0      707,113 um2 cells
t30           GDS, sign-off   +0.012       0         +0.074       n/r       0      704,532 um2 cells
t32           GDS, sign-off   +0.469       0         +0.096       n/r       0      706,299 um2 cells
t35           GDS, sign-off   +0.469       0         +0.096       n/r       n/r    n/r
full-12       whole sign-off  +0.469       0         +0.096       n/r       0      706,299 um2 cells
full-13       whole sign-off  +0.469       0         +0.096       n/r       0      706,299 um2 cells
eco13-1       ECO, sign-off   +0.140       0         +0.096       n/r       0      706,299 um2 cells
full-15       whole sign-off  +0.278       0         +0.096       n/r       0      706,299 um2 cells
full-16       whole sign-off  +0.268       0         +0.096       n/r       0      706,299 um2 cells
full-17       whole sign-off  +0.268       0         +0.096       n/r       0      706,299 um2 cells
full-18       whole sign-off  +0.268       0         +0.096       n/r       0      706,299 um2 cells
rel13         whole sign-off  +0.268       0         +0.096       n/r       0      706,299 um2 cells
t3-place      placement       +0.231       0         not timed    0         none   n/r
full-20       whole sign-off  +0.244       0         +0.100       n/r       0      705,140 um2 cells
full-20 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,790 um2 cells
full-21       whole sign-off  +0.244       0         +0.100       n/r       0      705,139 um2 cells
full-21 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
full-22       whole sign-off  +0.244       0         +0.100       n/r       0      705,139 um2 cells
full-22 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
t3-lane       whole sign-off  +0.427       0         +0.099       n/r       0      668,737 um2 cells
rel-t3a t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
rel-t3c t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
rel-t3d t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
rel-t3e t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
trial-160a    GDS, sign-off   -0.014       n/r       +0.099       n/r       n/r    1,343,507 um2 design
trial-160c    placement       +0.067       0         not timed    n/r       none   n/r
trial-160b    GDS, sign-off   +0.265       0         +0.100       n/r       n/r    n/r
full-23       whole sign-off  +0.295       0         +0.099       n/r       0      710,920 um2 cells
full-24       whole sign-off  +0.308       0         +0.099       n/r       0      706,012 um2 cells
full-24 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
full-25 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
full-26       whole sign-off  +0.308       0         +0.099       n/r       0      706,012 um2 cells
full-26 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
ctree-b       GDS, ECO stage  +0.215       0         +0.100       n/r       n/r    n/r
ctree-c       GDS, ECO stage  +0.200       0         +0.101       n/r       n/r    n/r
ctree-d       GDS, ECO stage  +0.204       0         +0.101       n/r       n/r    n/r
full-27       whole sign-off  +0.280       0         +0.100       n/r       0      707,696 um2 cells
rel-20a       whole sign-off  +0.280       0         +0.100       n/r       0      707,696 um2 cells
rel-20a t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
rel-20b       whole sign-off  +0.280       0         +0.100       n/r       0      707,696 um2 cells
rel-20b t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
trial-A       global route    -0.34        -0.56     not timed    2,316     none   1,279,917 um2 design
trial-J4      global route    -0.19        -2.09     not timed    7         none   1,279,917 um2 design
trial-first   global route    -0.13        -1.47     not timed    203       none   1,279,917 um2 design
trial-narrow  global route    -0.15        -0.39     not timed    70        none   1,279,917 um2 design
trial-chosen  global route    -0.10        -0.10     not timed    2         none   1,279,917 um2 design
pass-30a      GDS, ECO stage  +0.13        0         +0.10        34        0      n/r
tiles-4x3     GDS, ECO stage  +0.28        0         +0.10        n/r       0      n/r
so-20         whole sign-off  +0.280       0         +0.100       n/r       0      707,696 um2 cells
full-30       whole sign-off  +0.311       0         +0.096       37        0      734,270 um2 cells
full-31       whole sign-off  +0.311       0         +0.096       37        0      734,270 um2 cells
full-31 t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
reach-700     parasitics      n/r          n/r       n/r          n/r       n/r    n/r
aim-0.07      parasitics      n/r          n/r       n/r          n/r       n/r    n/r
r1            GDS             n/r          n/r       n/r          61        n/r    n/r
r2            GDS, ECO        +0.100       0         +0.100       12        0      n/r
r3            GDS, ECO        +0.097       0         +0.100       0         0      n/r
r4            GDS, ECO        n/r          n/r       n/r          0         0      n/r
r5            GDS, ECO        +0.132       0         +0.101       0         0      n/r
r6            GDS, ECO        n/r          n/r       n/r          2         0      n/r
r7            GDS, ECO        +0.220       0         +0.101       2         0      n/r
rel-30x       whole sign-off  n/r          n/r       n/r          2         n/r    n/r
rel-30a       whole sign-off  +0.274       0         +0.087       2         0      732,938 um2 cells
rel-30a t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
rel-30b       whole sign-off  +0.274       0         +0.087       2         0      732,938 um2 cells
rel-30b t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
k1            GDS, ECO        +0.196       0         +0.101       0         0      n/r
k7            GDS, ECO        +0.267       0         +0.100       0         0      n/r
so-k7         parasitics      +0.285       0         +0.078       0         0      734,937 um2 cells
k8            GDS, ECO        +0.285       0         +0.100       0         0      n/r
rel-30c       whole sign-off  n/r          n/r       n/r          0         0      n/r
q2            global route    n/r          n/r       n/r          2         n/r    n/r
q5            GDS, ECO        +0.203       0         +0.100       0         0      n/r
r37           GDS, ECO        +0.258       0         +0.101       0         0      n/r
so-r37        parasitics      +0.258       0         +0.101       0         0      731,927 um2 cells
rel-30e       whole sign-off  +0.258       0         +0.101       0         0      731,927 um2 cells
rel-30e t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
rel-30f       whole sign-off  +0.258       0         +0.101       0         0      731,927 um2 cells
rel-30f t3    whole sign-off  +0.354       0         +0.101       n/r       0      662,789 um2 cells
m43           GDS, ECO        +0.28        0         +0.10        n/r       0      n/r
m43 t3        GDS, ECO        +0.26        0         +0.10        n/r       0      n/r
so-m43        parasitics      +0.276       0         +0.101       n/r       n/r    n/r
so-m43 t3     parasitics      +0.303       0         +0.097       n/r       n/r    n/r
full-32x      whole sign-off  n/r          n/r       n/r          n/r       n/r    n/r
m44           GDS, ECO        +0.28        0         +0.10        n/r       0      n/r
m44 t3        GDS, ECO        +0.26        0         +0.10        n/r       0      n/r
so-m44        parasitics      +0.276       0         +0.101       n/r       n/r    n/r
so-m44 t3     parasitics      +0.303       0         +0.097       n/r       n/r    n/r
full-32       whole sign-off  +0.276       0         +0.101       n/r       0      733,560 um2 cells
full-32 t3    whole sign-off  +0.303       0         +0.097       n/r       0      660,070 um2 cells
t3-buf4       GDS, ECO        +0.23        0         +0.10        n/r       0      n/r
full-33       whole sign-off  +0.276       0         +0.101       n/r       0      733,560 um2 cells
full-33 t3    whole sign-off  +0.303       0         +0.097       n/r       0      660,070 um2 cells
final-33      whole sign-off  +0.276       0         +0.101       n/r       0      733,560 um2 cells
final-33 t3   whole sign-off  +0.303       0         +0.097       n/r       0      660,070 um2 cells
final-34      whole sign-off  +0.276       0         +0.101       n/r       0      733,560 um2 cells
final-34 t3   whole sign-off  +0.303       0         +0.097       n/r       0      660,070 um2 cells
============  ==============  ===========  ========  ===========  ========  =====  =============================

The global routes g1 to g4 and the changes between them are in the channel
routing record, the clock tree settings in the clock tree record, and route-1
to route-4 in the first route record, and full-1, the first whole sign-off
run of route-4, in its own record. Its DRC column is the KLayout deck's count.
The drc-clean row is the layout with the lane row turned and the SRAMs' Metal1
obstructions widened, which cleared those markers. Its DRC column is the
KLayout deck's count as well, and the run is in the kit DRC record. Full-2 is
the whole sign-off run of that layout, which ended SIGNOFF PASS, in its own
record, and full-3 its repeat from the project's root, with the lock and record
checks compared.

Tree-3 is the clock tree built from region roots and balanced on the global
routes, judged by the sign-off command's slack, clocks and electrical checks
alone, and the four other trees tried beside it are in the clock structure
record. Full-4 and full-5 are the whole runs of that tree with the ECO stage,
before and after the second diode pass of the route stage, in the record of
the whole sign-off of the designed clock tree. Full-4 left out the faults and
record checks. Full-5 ran from a clean clone and wrote runs/signoff.csv, and
full-6 repeated it as a release run, which also compared the record. The
ECO stage's first runs, on the layout of full-3 and on a damaged copy, are in
the ECO record.

Full-7 is the release run of version 1.0, from a clean clone with the
hand-off views built and compared with the committed ones, and full-8 its
repeat on the release commit, both in the release record.

Rebuild-1 and rebuild-2 are release 1.0 rebuilt from its commit by ``make
release-1.0`` and signed off by its own configuration (``make signoff-1.0``),
with the same figures as full-7. Eco-1 is the first build of the functional
ECO of release 1.1, judged by the layout, timing, equivalence and frozen
checks alone, and full-9 the whole run of the finished stage from a clean
clone, which wrote runs/signoff.csv. Full-10 is the release run of version
1.1, from a clean clone. All three are in the release 1.1 record.

Release 1.2 lays the block out anew by the main flow in the fixed outline.
B0 is the RTL of release 1.1 laid out so, with the ECO stage's own slack and
the sign-off command's power check alone (67.17 mW). I1 is the RTL of release
1.2 with release 1.0's clock tree, judged by every check but the bench's
(60.60 mW); its goals check failed only for the bench figures that the run
left out. T26 to t35 are runs of the scripted clock tree on the RTL of
release 1.2, judged by the layout checks of the sign-off command (t35 by its
slack, clocks and power checks, 60.62 mW); they and the runs on the
tree builder's settings are in the release 1.2 clock record.

Full-12 is the whole run of release 1.2 from a clean clone of 2e85cc7 with
an empty build folder (``make signoff SIGNOFF_FLAGS=--record``). It wrote
runs/signoff.csv, passed 31 checks and failed the faults check on one item:
the damaged view netlist was caught, but on ``scan_in[1]`` where the fault's
expected message named ``scan_in[6]``, the net of release 1.1's layout. The
release 1.2 record has its figures. Full-13 is the release run of version
1.2 from a clean clone of e710473, which ended SIGNOFF PASS with 33 checks
passed and every recorded figure equal to full-12's.

Eco13-1 is the first layout of the release 1.3 ECO (nearest spares, every
layer free), judged by ``signoff run signoff/pfb_eco_1_3.toml --only`` with
the layout checks: every check passed; its goals failed only for want of
the bench's figures. Full-15 is the record run of release 1.3 on commit
555438a, which passed every check but the goal ``cells_removed`` (a tie cell
left with no load). Full-16 is the record run on commit ff49263, which ended
SIGNOFF PASS with 32 checks passed and wrote the rows of ``pfb_eco_1_3`` in
runs/signoff.csv. The release 1.3 layout record has their figures. Full-17 is the release run of version 1.3 from a clean clone of 3ca414e with
an empty build folder, which ended SIGNOFF PASS with 33 checks passed,
faults 30 of 30 and every recorded figure within 2% of full-16's.
Extra-drc-13 ran the kit's 862 extra DRC rules on the GDS of full-16
(``signoff/pfb_eco_1_3_extra_rules.toml``, ``--only drc``), without a
marker. Full-18 is the same release run on commit e0f046e, after two goals on the
clock tree's targets were added: SIGNOFF PASS, goals 26 of 26, the same
final layout.

Rel13 is ``make release-1.3 signoff-1.3`` from a clean clone of main
(commit 554cb89): release 1.3 rebuilt from its commit with every sum
matched, and SIGNOFF PASS for its own configuration (record in
runs/main_1_3.rst). The rows from t3-place on are of main, which holds
release 1.3's function. T3-place is the first placement of the derivative
``pfb_t3``, full-20 the first ``make signoff`` of both levels from a clean
clone of 6a971d4 (the row "full-20 t3" is the derivative), and full-21 the
record runs of both levels on commit 70cc6b2, after the RTL freeze, which
wrote their rows of runs/signoff.csv and ended SIGNOFF PASS. Full-22 is
``make signoff`` from a clean clone of 346353a with an empty build folder,
which ended SIGNOFF PASS on both levels with every recorded figure matched.
The derivative's first pass record has their figures.
T3-lane is the record run of ``pfb_t3`` on commit 8e74845, whose floorplan
fed the pocket rows from both sides through a strap lane; its clock
insertion read 1.305 ns and the lane was taken out again (the derivative's
closure record). Rel-t3a, rel-t3c and rel-t3d are ``make signoff`` at 7
threads from clean clones with empty build folders, the derivative signed
off with ``--release``: rel-t3a on 7052c53 failed only its faults check (25
of 37, the fault copies lacked built files), rel-t3c and rel-t3d on the
release commit 0fdf19d ended SIGNOFF PASS on both levels with the same sums
(runs/pfb_t3_release_1_0.rst). Their four-tap rows equal full-22's.
Rel-t3e is ``make release-t3-1.0 signoff-t3-1.0`` on main (8b16139): the
release rebuilt from its commit with every sum matched, and SIGNOFF PASS.

The runs from trial-160a on are at a core period of 6.25 ns for the
four-tap block (160 MHz); the derivative stays at 7.142 ns. Trial-160a is
release 1.3's flow at 6.25 ns (2a0b151) taken to GDS and timed by the
sign-off alone (``--only slack``); placed, it read -0.484 ns on a ``scan_en``
path that the sign-off never times, with a total of -14.821 ns. Trial-160c
(4736a28) adds the cut of those paths in the flow and was only placed.
Trial-160b (fbcd21d) adds the coefficient fences and the SRAM clock lead,
read +0.082 ns placed, and was taken to GDS and timed
(``--only slack,electrical,clocks``). The trial record
(runs/speed_grade_trial.rst) has all three. Full-23 (db70bf5) is the first
whole run at 6.25 ns: it failed only its faults check, because the
project's floorplan check failed on the clean layout (utilization 53.01%);
its area is the printed figure, to five digits. Full-24 (111c88d) is
``make signoff-level LEVEL=pfb THREADS=7 SIGNOFF_FLAGS=--record`` after
synthesis at high effort: SIGNOFF PASS, with the project's own checks
passing (runs/speed_grade_first_pass.rst). Full-24 t3 is the derivative's
whole run on the same commit, whose layout equals its release 1.0 byte for
byte: every check passed but ``[frozen]``, which refused a start equal to the
final layout. Full-25 t3 (1e71700) is the same run with the start taken from
the release's routed layout before its ECO stage: SIGNOFF PASS at the release
bars (frozen 4 of 4, rebuilt views, faults 37 of 37, record 21 of 21), and
the project's own checks passed. Full-26 is ``make signoff``
at 7 threads from a clean clone of 3457751 with an empty build folder, which
rebuilt releases 1.3 and ``pfb_t3`` 1.0 first: SIGNOFF PASS on both levels
(``pfb`` 32 passed with every recorded figure matched, ``pfb_t3`` 33
passed), the project's own checks passing, in 63 minutes; its four-tap final
DEF and netlist equal full-24's.

Ctree-b to ctree-d are tries of the clock tree change that release 2.0 took
(ctree-a, commit 5dd86b6, whose layout is full-27's), each taken to GDS on
the same placement and read at the ECO stage, whose extraction follows the
sign-off's: ctree-b and ctree-c with the balancing's skew aim at 0.08 and
0.06 ns, ctree-d with only the gates' buffers ahead of the branch buffers
(runs/release_2_0.rst). Full-27 (7924baa) is ``make signoff-level LEVEL=pfb
THREADS=7 SIGNOFF_FLAGS=--record`` on the new tree: SIGNOFF PASS, 32 passed,
the project's own checks and the drop-in check passing, insertion 1.234 ns.
Rel-20a and rel-20b are ``make signoff THREADS=7 SIGNOFF_FLAGS=--release``
from two clean clones of the release commit cdb66f7 with empty build
folders: SIGNOFF PASS on both levels at the release bars, with the same sums
of every release file and final DEF and netlist equal to full-27's. Checks-27
is ``make release-checks THREADS=4`` on full-27's layout: timing at
140 MHz, power at every corner and at 140 MHz, density, the kit's extra rules
and the stricter antenna deck.

Trial-A to trial-chosen are five of the eighteen floorplan trials of release
3.0 in 1,603.20 x 1,247.40 um, each placed and globally routed on the
placement with overflow allowed; overflow there is at the capacity
adjustments of the trial (0.3, or 0.15 on Metal4 and Metal5 from trial D on).
Every trial and the three candidates' records are in
runs/release_3_0_trials.rst. Pass-30a (15a4a22) took the chosen floorplan to
the ECO stage with release 2.0's clock roots; tiles-4x3 (db7bfb0) with a
root for each of 4 x 3 tiles east of the corridor, which the first full pass
kept. So-20 is ``make signoff-2.0`` on main: release 2.0 rebuilt from cdb66f7
and signed off by its own configuration at the release bars, SIGNOFF PASS
(32 passed, ``lock`` and ``levels`` not applicable in the rebuilt tree) in
33 minutes at 7 threads. Full-30 (e1b8ee7) is ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, the first full pass of release 3.0
(runs/release_3_0_first_pass.rst): every check of ``pfb`` passed but
``rebuilt``, which read a view that release 2.0's view build had left in the
build folder; its overflow is that of the route stage's global route after
the clock tree. Full-31 is ``make signoff-level`` of each
level at 7 threads, side by side, on commit e980415 after the stale view was
removed: SIGNOFF PASS on both (``pfb`` 33 passed with every recorded figure
matched; ``pfb_t3`` at the release bars, 33 passed, faults 38 of 38), the
project's own checks passing, ``pfb_t3``'s build equal to its release 1.0's
nine sums. Reach-700 and
aim-0.07 took full-31's floorplan to GDS with the trunk split every 700 um
and with the balancing's skew aim at 0.07 ns, and read the clock on the
sign-off's extraction: span 0.165 and 0.232 ns, mean arrival 1.379 and
1.414 ns, so neither was kept (runs/release_3_0_first_pass.rst).

R1 to r7 are the layout passes that closed release 3.0's first-pass
findings (runs/release_3_0.rst); their setup and hold are the ECO stage's on
its own extraction, which follows the sign-off's, and their overflow is the
route stage's global route after the clock tree. R1 deepened the pockets,
r2 gave them pin rows, r3 moved the input side's hold buffers into those rows
and stopped the route stage's clock balance, r4 to r7 changed the ECO
stage's clock balance (r6 also the middle column's clock root). R7's layout
is release 3.0's. Rel-30x is ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of r7's commit 5e291cc: ``pfb`` ended SIGNOFF FAIL on two faults
whose checks no longer printed the expected message on the new layout, and
the run was stopped. Rel-30a and rel-30b are the release runs of release
3.0, the same command from two clean clones of a266c82: SIGNOFF PASS on both
levels at the release bars with the project's own checks passing, 65
minutes each, the same 17 sums of the release files, and ``pfb_t3`` equal
to its release 1.0's nine sums. Checks-36 is ``make release-checks
THREADS=2`` on r7's build, whose sums equal the release's; its density run
found two rules of signoff/pending passing on the new layout (AFil.g,
M1Fil.h), whose rows were removed, and checks-36b is ``make density`` again
with the remaining rows at this layout's figures.

K1 to k8, q1 to q7 and r37 are the layout passes of release 3.0's second
cut (runs/release_3_0.rst); their setup and hold are the ECO stage's on its
own extraction, which from k8 on is made as sign-off extracts, and their
overflow is the route stage's global route after the clock tree. K1 timed
each ECO round on its own extraction, k7 added the trunk's wide wires and
k8 the sign-off's extraction in the ECO stage; q2 moved the corridor's east
strap pair clear of the pockets, q5 took four via cuts across each strap and
r37 five. So-k7 and so-r37 are sign-off runs of the timing, clock and layout
groups alone. Rel-30c is ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of k8's commit 04782a0 with views: ``pfb`` ended SIGNOFF FAIL on
the floorplan check's ``corridor_straps`` item and four faults that run it,
and the run was stopped, as was rel-30d. Rel-30e and rel-30f are the release
runs of release 3.0, the same command from two clean clones of 8fb46f3:
SIGNOFF PASS on both levels at the release bars with the project's own checks
passing, 56 minutes each, the same 17 sums of the release files as r37, and
``pfb_t3`` equal to its release 1.0's nine sums.

M43 and m44 are the layout passes of main after release 3.0 with the
register port change (runs/main_after_3_0.rst); their setup and hold are the
ECO stage's on its own extraction, and so-m43 and so-m44 the sign-off's
slack check alone. M44 took the final form of the shift constraints, which
the ECO stage reads, so every stage ran again; its cells and wires are
m43's. Full-32x was ``make signoff SIGNOFF_FLAGS=--record`` on b9a87f0,
stopped after ``pfb`` failed three checks on the first shift constraints.
Full-32 is the same command on 7c42625: ``pfb`` SIGNOFF PASS, ``pfb_t3``
stopped, since the sign-off refuses a record at the release bars; full-32 t3
ran the derivative's record alone and failed four view faults on the model
check's spare rule. T3-buf4 gave the derivative's outputs ``sg13g2_buf_4``
and was not kept. Full-33 is ``make signoff SIGNOFF_FLAGS=--record`` on
79549d9, after the timing models' fix, and final-33 ``make signoff`` on
e75fa34. The layouts of m44, full-32, full-33 and final-33 are the
same on each level.

Final-34 is ``make LEVEL=pfb signoff-level THREADS=7`` and the same for
``pfb_t3``, side by side, on d254570, with the output stage limits bench and
its fault in both sign-off configurations (runs/output_stage_limits.rst).
The flow rebuilt both layouts into an empty build folder with final-33's
final DEF sums, and every figure equals final-33's.
