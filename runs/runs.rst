=====================
Marapi-EC run record
=====================

Each row below is a run of the full-size design (T = 3, six SRAM macros) at
976.5625 ps. Timing is at the SS corner with 5% derate and 30 ps of
uncertainty, from placement parasitics up to global route and from extracted
parasitics after detailed route. Cell area is the placed design area less the
six macros (16,758 um2); for r01 it is the synthesised area with macros. A dash marks a figure that the stage does
not give. The record of each run that decided something is in the file named
in the first column.

======= =========== =================== ========== =========== ========= ========== ======= ===============
Run     Commit      Stage reached       WNS (ps)   TNS (ns)    Hold (ps) Overflow   DRC     Cell area (um2)
======= =========== =================== ========== =========== ========= ========== ======= ===============
r01     5b13c65     synthesis, T = 2..4 -          -           -         -          -       16,232 / 23,513
                                                                                            / 30,502
r02     6a060bf+    global placement    -338       -110.6      -         -          -       9,136
r03     89a44ad     detailed placement  -142       -3.2        -         -          -       -
r04     5b13c65     detailed placement  -16.8      -0.199      +23.7     0          -       7,726
r05     89a44ad     detailed route,     +0.2       0           +15.0     0          18,794  8,758
                    first pass (ended)
r06     294076f     GDS, full sign-off  -21.2      -0.132      +5.7      0          0       8,587
r07     6d27f40     GDS, sign-off       +12.2      0           +7.8      0          0       8,551
                    timing only
r08     8d8c8b3     GDS, full sign-off  +0.4       0           +7.9      0          0       8,439
r09     461a3b2     detailed route      +12.4      0           +15.0     0          -       -
                    (stopped)
r10     3339f4a     tree stage          -          -           -80       -          -       -
                    (stopped)
r11     143c319     GDS, full sign-off  -71.4      -0.527      +7.5      0          0       8,455
r12     20a49bb,    GDS with ECO stage, -54.7      -0.414      +12.4     0          0       8,543
        9d7c1bd     full sign-off
r13a    a4adbec     GDS, ECO trial on   -31.3      -0.110      +17.4 SS  0          -       -
                    r12's database
r13     04cdaae to  GDS with ECO stage, -28.3      -0.115      -0.3      0          0       -
        00eda8d     full sign-off
r14a    c8e3e39     GDS, ECO stage on   +7.4       0           -0.8      0          0       -
                    r13's base, full
                    sign-off
r14b    54c263a     r14a with the hold  +7.4       0           +6.7      0          0       8,548
                    touch-up, full
                    sign-off
r14     455e207     tree stage          -          -           -         -          -       -
                    (stopped)
r15     df8b8da     GDS with ECO stage, +7.4       0           +6.7      0          0       8,548
                    full sign-off
r16a    96a3307     GDS, ECO stage on   +6.3       0           +5.3      0          0       8,548
                    r15's base, full
                    sign-off
r16     233ed40     GDS with ECO stage, +6.3       0           +5.3      0          0       8,548
                    full sign-off
r17a    5fa8c22     freeze ECO on r16,  +13.1      0           +6.6      0          20,721  8,554
                    GDS, full sign-off
r17b    867d633     freeze ECO on r16,  +9.6       0           +6.6      0          0       8,554
                    GDS, full sign-off
r18a    4e9ad10+    tree stage, trial   +12.7      0           +14.0     -          -       8,096
r18b    f915a5e+    detailed placement, -23.4      -0.102      -         -          -       8,042
                    trial
r18     f915a5e     GDS with ECO stage, +24.0      0           +12.8     0          0       8,515
                    full sign-off
r19     0cae376     tree stage, stopped +12.8      0           +14.0     -          -       8,670
r20     99d552d     GDS with ECO stage, +25.9      0           +8.0      0          0       8,864
                    full sign-off
r21     5c7c8c2     ECO stage again,    +30.1      0           +9.4      0          0       8,864
                    full sign-off
r22     96fa54d     tree stage, stopped -230.2     -5.159      -         -          -       8,460
r23     e6459e7     ECO stage, its      -25.7      -0.105      -0.0      0          0       9,117
                    route killed
r24     d1490f7     GDS with ECO stage, +12.9      0           +2.3      0          0       8,889
                    full sign-off
r25a    1e35f39     GDS with ECO stage, +21.4      0           +10.0     0          0       8,850
                    full sign-off, from
                    the tree stage
r25     16edf3a     GDS with ECO stage, +21.4      0           +10.0     0          0       8,850
                    full sign-off
r26a    6e23e23     ECO stage, stopped  +10.3      0           -13.6     0          0       -
                    in its route
r26b    bb626cd     GDS with ECO stage, +27.9      0           +8.9      0          0       8,854
                    views; sign-off by
                    the recording run
======= =========== =================== ========== =========== ========= ========== ======= ===============

Run r02 was placed from the working tree of commit 6a060bf, with the tap
scheduler, filter and updater still being finished, and is kept for its
diagnosis only.

Runs r09 and r10 (runs/r10_tree_trials.rst) were stopped: r09 at global
route figures, once chain re-stitching was shown to cut the hold buffers,
and r10 in the tree stage's hold repair, stalled at -80 ps on a shift
link, on the new placement after the tap scheduler fix. r11
(runs/r11_signoff.rst) is make signoff from a clean checkout.

Run r12 (runs/r12_signoff.rst) is make signoff from a clean checkout of
20a49bb; its ECO stage failed in routing and was redone at 9d7c1bd in the
same build folder, the earlier stages unchanged by their checksums.

Run r13a (runs/r13_signoff.rst, section 2) is the ECO stage of a4adbec run
on r12's base database in a scratch folder and routed to GDS; its figures
come from an extraction by the ECO stage's method, which reproduces
sign-off's figures on r12's final database, not from the sign-off command,
and its hold figure is at SS.

Run r13 (runs/r13_signoff.rst) is make signoff from a clean checkout of
04cdaae, with the checkout fast-forwarded before its ECO stage and again
after an ECO routing failure; the stages before the ECO stage ran from the
same files throughout and gave r12's databases byte for byte. Its figures
are those of the ECO database (ECO stage of a413a59).

Runs r14a, r14b, r14 and r15 are recorded in runs/r15_signoff.rst. r14a is
make signoff in r13's build folder with the checkout fast-forwarded to
c8e3e39, which redid only the ECO stage and what follows on r13's base
database. r14b is r14a's routed ECO database given the hold touch-up of
54c263a by hand in a scratch folder, with the commands of the Makefile's
rule, then finished and signed off. r14 was stopped in its tree stage.
r15 is make signoff from a clean checkout of df8b8da into an empty build
folder; OpenROAD crashed once in its ECO stage, and make signoff was run a
second time in the same build folder at the same commit, which redid only
the ECO stage and what follows. Hold figures from r14a on are at FF.

Runs r16a and r16 are recorded in runs/r16_signoff.rst. r16a is the ECO
stage of 96a3307, which clears the timer before it reads the constraints
on the edited tree, run on r15's base database in a scratch folder with
the commands of the Makefile's rules, then finished, given ``make views``
and the recording run of the sign-off command. r16 is make signoff from a
clean checkout of 233ed40 into an empty build folder, run once.

Runs r17a and r17b are release 1.2's freeze ECO on release 1.1's final
database (runs/r17_freeze.rst). r17a is ``make freeze`` at 5fa8c22 in a
build folder that held release 1.1's databases, reused by their
checksums, then the views and one recording run of the sign-off command;
its DRC count is the markers of the four DRC rules that it failed, whose
cause (the wires' patches lost in the check stage) is fixed since. r17b is
``make freeze`` at 867d633 in the same folder, then the views, the
project's checks and one recording run; it ended SIGNOFF OPEN with two
goals of the ECO open.

Runs r18a and r18b (runs/r18_signoff.rst) are trials in a scratch folder
from working trees: r18a on the RTL of release 1.2 with the scan enable
constraints being written, whose figures are the flow's after the tree
stage's repair, and r18b on the latency patch of f915a5e with older
comments. r18 is make signoff from a clean checkout of f915a5e; its
figures are the sign-off command's.

Runs r19, r20 and r21 are recorded in runs/r20_signoff.rst. r19 is make
signoff from a clean checkout of 0cae376, stopped in its global route
stage to take the ECO stage's port driver fix; its tree stage gave the
same slack and area as r20's. r20 is make signoff from a clean checkout of
99d552d into an empty build folder. r21 is make signoff at 5c7c8c2 in
r20's build folder, which redid only the ECO stage and what follows; its
recording run and release run both ended SIGNOFF PASS.

Runs r22, r23 and r24 are recorded in runs/r24_signoff.rst. r22 is make
signoff from a clean checkout of 96fa54d, stopped in its tree stage when
the scheduler's arbitration changed; its figures are those of detailed
placement. r23 is make signoff from a clean checkout of e6459e7; its
figures are those of the routed base flow, before the ECO stage, whose
routing the kernel ended for want of memory while r24 ran beside it. r24
is make signoff from a clean checkout of d1490f7 into an empty build
folder, at placement density 0.50; its figures are the sign-off
command's, and its recording run r24r at 6ca557c ended SIGNOFF FAIL on
clock pin slew.

Runs r25a and r25 are recorded in runs/r25_signoff.rst. r25a is make
signoff at 1e35f39 in a build folder that held r24's synthesis, floorplan
and placement, which it reused by their checksums; its figures are the
sign-off command's, and its recording run r25ar at 1e01022 ended SIGNOFF
PASS. r25 is make signoff from a clean checkout of 16edf3a into an empty
build folder; it ended SIGNOFF PASS with r25a's figures, and its make
signoff failed only on the hand-off timing check.

Runs r26a and r26b are recorded in runs/r26_signoff.rst. r26a is make signoff from a
clean checkout of 6e23e23 into an empty build folder, stopped in the ECO
stage's route because that commit's RTL missed the starting utilisation
target; its figures are those of the routed base flow, before the ECO
stage. r26b is make signoff from a clean checkout of bb626cd into an empty
build folder, stopped once it had built its views; its figures are those
of its recording run r26br at 29a398f, which ended SIGNOFF PASS.
