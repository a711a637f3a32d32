=====================================================
Run r12: make signoff with the ECO stage
=====================================================

1 Run
=====

Run r12 is ``make signoff`` from a clean checkout of commit 20a49bb into an
empty build folder, at the Makefile's twelve threads. Its placed database
is identical, byte for byte, to those of r10 and r11, so it differs from
r11 from the tree stage on. The ECO stage of 20a49bb removed only the
wires of the nets it had changed (695 of them); the detailed router then
broke off after its first pass with a connectivity break on
``cfg_addr[9]``, a net the repair had not touched, and crashed. Commit
9d7c1bd makes the stage remove every signal and clock wire and route from
the guides, and ``make signoff`` was run again in the same checkout at
that commit and build folder: by their checksums only the ECO stage and
what follows it were redone, and the stages before it are those of the
clean build.

The changes against r11, each with the measurement that led to it:

* Slew margins. Global route of r11 repaired every signal net to within
  2.9 ps of the 320 ps limit, and extraction then read 146 pins over it,
  up to 378.6 ps: long nets driven by small cells (an INVx1 over 106 um,
  a BUFx6f to 67 loads). The tree and global route stages now repair to
  20% below the slew limit and 10% below the capacitance limit.
* Slew before setup in the tree stage. The cloned clock gates' enable
  nets reached 1.3 ns of slew there on r11, which the tree stage's setup
  repair read as clock gating misses. They are now repaired first.
* Clock pins. r11's worst clock pin (87.7 ps at TT) was the one register
  left on clknet_3_3_0_clk_core_regs, an upper net of 146 um with ten
  tree loads. Registers on upper nets now get a leaf of their own. The
  register port's tree was not split at all: its leaf
  clknet_4_13__leaf_clk_cfg, with its driver 40 to 68 um from its seven
  registers, reached 63.7 ps at TT on r11, and on the placement of r12
  without the split a clk_cfg leaf of 122 um reached 95.1 ps. Its leaves
  are now split and their drivers moved like the core's.
* ECO stage (``make eco``). Timing r11's routed database on the sign-off
  extraction showed that every setup miss starts at one of a few
  registers (u1_rows[225] into one U2 adder, the write-back queue head,
  the head entry, the step line, the core reset). The stage extracts the
  routed database with the sign-off command's via resistances, repairs
  slew, capacitance, setup and hold against that extraction, legalises
  only the cells it added or resized, and routes again from the guides in
  a session of its own. Its result, the flow's ``eco`` variant, is the
  final database.

.. image:: r12_layout.png
   :width: 480

.. image:: r12_clocks.png
   :width: 480

The first picture is ``make layout-image`` of the final database (macros,
placed cells, pins by edge); the second is the flow's clock view of the
eco variant, scaled.

Wall times, from the logs and file times: synthesis 2 min, floorplan 2
min, placement 11 min, tree stage 9 min, global route 9 min, detailed
route 55 min, finishing and GDS 6 min; ECO repair 2 min, ECO routing 58
min (the whole block from its guides), finishing the eco variant 6 min;
sign-off extraction and views 5 min, the sign-off command 14 min and the
project's checks 7 min.

2 Result
========

The ECO stage's log:

.. code-block:: text

   eco before repair: setup -52.6 ps (-393.2 ps total), hold -1.7 ps, 0 slew and capacitance pins over their limits
   eco after repair, extracted nets kept where unchanged: setup 4.8 ps (0.0 ps total), hold 14.0 ps, 0 slew and capacitance pins over their limits
   eco: 316 instances added, resized or moved; 695 nets changed; 59610 nets to route again from their guides

The repair inserted 64 buffers for slew margin and 215 hold buffers and
resized cells on the setup paths. Its own reading of +4.8 ps did not
survive routing and extraction: sign-off read -54.7 ps on the same path
class as before the ECO (-52.6 ps).

The ``make signoff`` run's verdict was SIGNOFF FAIL: 26 checks passed;
electrical and clocks failed only because their pending rows (signal slew,
clock pin slew) had nothing left under them; rebuilt failed because the
committed views were r11's; slack stayed open:

.. code-block:: text

   setup/func/SS  -0.054671 ns, u_tap_updater/u1_rows[225]/QN to u_tap_updater/tap[1].component[0].shifted[19]/D; 15 of 18319 endpoints miss, by 0.4139 ns in all
   hold/func/FF   +0.012369 ns, u_tap_updater/wb_data[28]/QN to u_tap_scheduler/gen_wbq[2].data[28]/SI

Against r11 the table reads as follows.

============================== ============ ============
Figure                         r11          r12
============================== ============ ============
Setup slack, SS                -71.4 ps     -54.7 ps
Setup misses, SS               27, -527 ps  15, -414 ps
Hold slack, FF                 +7.5 ps      +12.4 ps
Hold buffers (tree, route,     3,051, 228,  3,150, 192,
ECO)                           -            215
clk_core insertion at SS       350.2 ps     354.3 ps
clk_core skew at SS            71.4 ps      64.3 ps
Clock pin slew at TT           87.7 ps      52.0 ps
Signal slew misses at SS       146          0
Wire length                    763,020 um   764,381 um
Placed cells                   57,924       58,527
Power at TT (workload)         77.1 mW      77.2 mW
Static drop, VDD               0.80%        0.80%
============================== ============ ============

The project's checks on r12: SLVT share 3.9% of 58,527 cells, scan shift
through nine chains, the reset check on the final netlist and the
floorplan check pass; the clock report fails on insertion at SS (354.3 ps
against 350 ps), with skew 64.3, 42.9 and 37.9 ps at SS, TT and FF.

3 Diagnosis
===========

Setup. Every miss starts at u_tap_updater/u1_rows[225] and ends in the U2
carry-propagate add of tap 1, component 0: 24 SLVT stages and 946 ps of
data path, of which four wire and rebuffer cells take about 110 ps, with
the launch (the U1 gate's clone 2, 316.8 ps late) 52 ps after the capture
(the U2 gate's clone 2, 265 ps early), both with the 5% derate. The other
adders of the same stage meet. The tree stage's repair stopped at about
-32 ps on its estimate, global route's at -46.4 ps, and the ECO's repair
on the extraction read +4.8 ps before routing; routing from the guides and
the fresh extraction gave -54.7 ps. The cause of that gap was not
measured. One candidate is that the ECO's timer kept the extracted
parasitics of the nets it did not edit and had none of the routed result
for those it did; another is that routing the whole block again from its
guides changed the wires of the path. This is the
third attempt at cause to miss the figure (the tree trials of r10, the
clones and margins of r11, the ECO of r12), so the row in
``signoff/pending`` states the best figure and its limit.

Insertion. The latest sink at SS is u_tap_scheduler/gen_wbq[0].data[136]
at 354.3 ps. The balancing aims every gate at the median arrival and
delays the early ones; the late ones are moved only within 80 um, and
this one was not moved nearer the root.

r11's diagnosis revisited. Measured on r11's databases, the distance
between linked flip-flops of the chains sums to 34,578 um after
re-stitching against 34,218 um before, so the re-stitch did not raise the
wire length (its cause against r08 remains unexplained). The slew misses
were long nets driven by small cells that global route left within 3 ps
of the limit. clknet_3_3_0_clk_core_regs carried one register, not eight.

4 Recording and release runs
=============================

With the views of r12 committed and the pending list renewed (commit
1baed27), the sign-off command was run twice more on the same database
from the same checkout. ``signoff run --record`` renewed runs/signoff.csv
and ended:

.. code-block:: text

   SIGNOFF OPEN marapi_ec (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, levels, record

``signoff run --release``, which allows no pending item, ended:

.. code-block:: text

   SIGNOFF FAIL marapi_ec (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, antenna, levels

5 Not checked
=============

The ECO stage's wall time is dominated by routing the whole block again
(58 min); a reroute of only the changed nets crashed the router, as
section 1 says. The DRC deck ran on the command's default sample of
windows. The run was not repeated from an empty build folder at 9d7c1bd.

6 Correction
============

Section 3 and the pending row of r12 said that every setup miss started
at u_tap_updater/u1_rows[225]. Read again from the sign-off command's own
timing facts of r12 (``timing/func/SS/sta.tsv``), the 15 missing
endpoints are of three groups:

- six ``shifted`` registers of the U2 adder of tap 1, component 0, from
  u1_rows[225] (-54.7 ps) and, behind it, u1_rows[171] (-32.4 ps) and
  u1_rows[198] (-26.4 ps);
- eight ``ctrl_address[2]`` registers of the tap scheduler from
  host_word[8] (-22.4 ps at worst), through a fan-out of 18 loads whose
  buffers and an AND4x1 with a 99.6 ps slew take most of the path;
- ``wdata[201]`` of the tap scheduler from wbq_mask[2][2] (-17.9 ps),
  where an AO221x1 drove 17.5 fF with a 277 ps slew.

The analysis session that found this read the command's copy of the layout
(``layout/final.odb``), its SS SPEF and the func constraints with the
command's libraries, and gave the same worst slack (-54.67 ps). It also
measured the ECO gap of section 3: on the path of the worst miss, the ECO's
timer had the same cells before and after its repair, but the nets that
the repair had split for other loads lost their extracted parasitics and
were timed with no wire (the XNOR after rebuffer13053 fell from 43.6 to
30.1 ps, the OA211 after wire12836 from 67.9 to 47.6 ps). The ECO's +4.8 ps
was an artefact of that; its real gains were cell swaps such as the SLVT
buffer that brought head_entry[0] to s1_w_q[73] from -23.8 to +48.2 ps.
