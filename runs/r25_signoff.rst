=====================================================================
Run r25: release 1.6, release 1.5's RTL with a faster clock gate tree
=====================================================================

1 Runs
======

The runs of release 1.6 are listed in the following table.

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r25a      ``make signoff`` at commit 1e35f39 in a build folder that    SIGNOFF FAIL (28 passed;
          held r24's synthesis, floorplan and placement, reused by     failed: clocks, rebuilt, both
          their checksums, so that it ran from the tree stage on       on files of its commit);
          (2 h 53 min)                                                 hand-off timing fails, every
                                                                       other project check passes
r25ar     the recording run of the sign-off command on r25a's final    SIGNOFF PASS (29 passed;
          database, from a checkout at 1e01022 holding r25a's views    lock, frozen, antenna, levels
                                                                       and record not applicable)
r25       ``make signoff`` from a clean checkout of 16edf3a into an    SIGNOFF PASS (30 passed;
          empty build folder (3 h 20 min)                              lock, frozen, antenna, levels
                                                                       not applicable); hand-off
                                                                       timing fails, every other
                                                                       project check passes
========= ============================================================ ==============================

r25a's ``clocks`` failed on the pending rows of r24's clock pin slew miss,
under which nothing failed, and ``rebuilt`` on release 1.5's timing
models; commit 8935046 holds r25a's views and commit 16edf3a removes those
rows. The layout picture and the clock view were drawn from r25a's final
database and ECO variant; drawn from r25's, the layout picture is the same
byte for byte, and the flow's clock view, from which the second is scaled,
is the same file.

Run r25 rebuilt every stage from a clean checkout of 16edf3a at twelve
threads. Its placement, tree stage, base routing and ECO stage printed the
same figures as r25a's (setup after placement -4.7 ps, sinks after the tree
stage's balancing 280.9 to 310.2 ps, routed base flow +5.3 ps, the ECO
stage's log line for line), and its final netlist and DEF equal r25a's byte
for byte; the GDS differs only in its header's time stamp. Its views equal
the committed ones, and its sign-off figures equal r25a's but for the run
time of the RTL simulation:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 405 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marapi_ec: 30 passed; not applicable: lock, frozen, antenna, levels
   CLOCK TREE PASS: insertion at most 350.0 ps and skew at most 80.0 ps at every corner and mode
   FAIL 32 port groups differ from sign-off by more than 1.0 ps or have no timed path

``make signoff`` therefore ended with an error, from the hand-off timing
check alone (section 5).

.. image:: r25_layout.png
   :width: 480

.. image:: r25_clocks.png
   :width: 480

2 Tree trials on r24's placement
================================

Run r24 missed the clk_core insertion target: the project's clock report
read 371.4 ps at SS against 350 (run record r24, section 7). The trials
below ran the flow's tree stage (``do-cts`` with the project's tree hooks)
on r24's placed database, each stopped after the project's balancing and
before timing repair, and read the sink arrivals with placement parasitics
at the slow corner, as ``flow/clock_tree.tcl`` prints them. Each ran with
3 to 12 threads; trial G ran again as the tree stage of r25a, with 12
threads, and gave the same arrivals to the tenth of a picosecond.

The tree builder puts the 91 clock gates (37 of the RTL and 54 copies that
``flow/cts_pre.tcl`` makes) on a tree of their own and balances the
register tree against it with delay buffers. With its default clusters of
up to 4 gates over up to 168 um, that tree reached the gates' clock pins
at 227.8 ps on average (trial A), and the gated registers 59 to 96 ps
after their gate's clock pin. The following table lists the trials. "Free" are the registers
that no clock gate drives; "all" counts every register and SRAM clock pin.

===== ================================ ================================== ======================================
Trial Builder setting                  After the builder                  Sink arrivals (ps)
===== ================================ ================================== ======================================
A     as r24: gate clusters of up to   none (as built)                    free 316.1 to 359.6 (median 324.4),
      4 over up to 168 um                                                 all 246.1 to 362.1
B     as r24                           the builder's 36 delay buffers     free median 218.9 as built; the
                                       removed, then the project's        balancing moved 87 gates onto free
                                       balancing                          nets, and the free median rose to
                                                                          407.6 in five rounds; all 221.9 to
                                                                          432.1 after them
C     gate clusters of up to 4         none                               free median 279.7; gates' clock
      within 40 um                                                        pins 205.6 on average
D     -no_insertion_delay: the gates   none                               free 194.4 to 249.4 (median 203.3);
      are sinks of the one tree                                           gated registers 291.3 on average
E     as D                             each late gate fed from an earlier free median 203.3 to 282.7 in the
                                       net through a BUFx12f tap buffer   first round; all 280.7 to 341.8 at
                                                                          the end, 735 delay buffers
F     as D                             BUFx8 tap buffers, at most 6 on a  all 262.0 to 402.2, spread 140.2,
                                       net (F1) or unbounded (F2)         945 delay buffers (F1); all 230.6 to
                                                                          328.0, spread 97.3, 607 (F2)
G     gate clusters of up to 10        the project's balancing            as built free median 278.5; after
      within 60 um                                                        balancing all 280.9 to 310.2,
                                                                          spread 29.3, 312 delay buffers
H     up to 16 within 40 um            the project's balancing            all 253.8 to 308.1, spread 54.3
I     up to 30 within 60 um            the project's balancing            all 277.3 to 311.4, spread 34.1
J     up to 6 within 30 um             the project's balancing            all 280.1 to 314.2, spread 34.1
===== ================================ ================================== ======================================

With r24's setting and the same balancing, r24's tree stage gave 315.6 to
353.0 ps (spread 37.4). Trials B, E and F show why the gates' tree cannot
simply be dropped. A gated register sits behind the gate (21 to 26 ps) and
the gate's own subtree (39 to 74 ps), so its gate must be fed about 60 to
100 ps before its registers, from an upper net of the free tree.
Every gate that joins such a net adds its pin and its wire there: in B, 87
gates joined straight to upper nets; in E, 23 tap buffers landed on the
root net and 41 on the two nets below it. Either slowed every free register
behind them, and the balancing chased a target that moved by 28 to 190 ps.
The tap buffers were not kept.

Closer clusters give the gates' tree more leaves near the gates and shorter
wires. Trial G has the smallest spread and the lowest latest arrival of
H, I and J and is the setting of commit 1e35f39 (``CTS_GATE_CLUSTER_SIZE``
10 and ``CTS_GATE_CLUSTER_DIAMETER`` 60 in flow/config.mk, passed as
``-macro_clustering_size`` and ``-macro_clustering_max_diameter``). The
builder then put 26 delay buffers in place of 39, and the register tree's
root chain is shorter.

3 The clock pin over the slew limit
===================================

r24's one clock pin over the TT slew limit, ``u_tap_scheduler/pend_zero[0]``
at 65.8 ps, was put there by the ECO stage's useful-skew step:

.. code-block:: text

   eco_skew: launch u_tap_scheduler/pend_zero[0]$_DFF_P_ short by 6.8 ps, 210.8 ps in:
   moved from clknet_leaf_44_clk_core_regs to clknet_3_4_0_clk_core_regs, 348.8 -> 301.8 ps

A launching register moves up its tree onto the net that feeds its leaf
buffer. That net's extracted parasitics do not hold the register's new
wire, so the stage cannot read the pin's slew, and
``clknet_3_4_0_clk_core_regs`` then spanned 147.7 um. The two other moves
onto upper nets in r24 gave 56.5 ps (66.6 um) and 39.7 ps (101.0 um).
Since commit 1e35f39 a launch move needs the register within
``MARAPI_ECO_LEAF_OFFSET`` (25 um) of the new net's driver, the bound that
the stage keeps for leaf buffers, and the net with the register within
``MARAPI_CTS_LEAF_SPAN`` (70 um), the tree stage's bound for leaf nets
(``flow/eco_skew.tcl``). A refused move is printed with its distances.

4 Layout
========

The following table compares r25a's stages with r24's. The placement is
r24's, reused.

================================== ================ ================
Figure                             r24              r25a
================================== ================ ================
Gate clusters of the tree builder  up to 4 within   up to 10 within
                                   168 um           60 um
Builder's delay buffers            39               26
Of them before the register        7                4
tree's root
Sinks after the tree stage's       315.6 to 353.0   280.9 to 310.2
balancing, placement parasitics,
SS (ps)
Hold buffers of the tree stage     3,564            3,100
Setup after global route (ps)      +12.3            +12.3
Setup, routed base flow (ps)       -20.8            +5.3
Sink arrivals in the ECO stage,    316.4 to 361.7   286.5 to 326.1
SS (ps)
Setup, final, sign-off (ps)        +12.9            +21.4
Hold, final, sign-off (ps)         +2.3             +10.0
Insertion and skew at SS (ps)      371.4 and 67.5   325.5 and 45.9
Clock pin slew at TT (ps)          65.8             38.7
Placed cells                       62,224           61,793
Power at TT, workload (mW)         74.12            73.48
Static drop, VDD                   0.97%            0.77%
================================== ================ ================

The project's clock report of r25a:

.. code-block:: text

   SS func extracted SS.spef 8246 325.5 45.9 43.9 PASS
   TT func extracted TT.spef 8246 261.7 42.9 38.7 PASS
   FF func extracted FF.spef 8246 229.0 42.7 37.9 PASS
   CLOCK TREE PASS: insertion at most 350.0 ps and skew at most 80.0 ps at every corner and mode

The ECO stage refused the move that had broken the slew limit in r24 and
made two other launch moves, each onto the net of a delay buffer that the
tree stage's balancing had put before a leaf buffer:

.. code-block:: text

   eco_skew: launch u_tap_scheduler/pend_zero[0]$_DFF_P_ short by 5.9 ps: not moved
   (on clknet_3_4_0_clk_core_regs the register would stand 60.2 um from the driver, the net span 147.7 um)

The slowest clock pin at TT is now on a leaf net of 30 registers over 67.8
um, at 38.7 ps. The sign-off command passed every check on r25a but the
two that its commit's files failed (section 1). The project's SLVT share
(2.6% of 61,793), scan shift (9 chains, 8,344 flip-flops), reset check of
the netlist, final floorplan check and models check passed.

5 Hand-off timing
=================

The hand-off SDC names one register of each clock whose early and late
arrivals lie nearest those of sign-off's registers at SS and FF. On r25a
the nearest for clk_core is 1.85 ps off, so 32 port groups differ from
sign-off by up to 1.85 ps and ``make handoff-timing`` fails against its
tolerance of 1.0 ps:

.. code-block:: text

   views_sdc: clk_core refers to u_echo_filter/s1_x_q[45]$_DFF_P_/CLK, at most 1.85 ps from sign-off's register
   FAIL 32 port groups differ from sign-off by more than 1.0 ps or have no timed path

It was 1.61 ps on r24 and 0.62 ps on r21. Sign-off's register at SS,
``u_tap_updater/tap[1].component[0].shifted[4]``, arrives at 259.2 ps
early and 305.8 ps late at SS, 46.6 ps apart, and 31.0 ps apart at FF.
Its register at FF, ``u_tap_scheduler/cleared[2][114]``, has 39.4 ps
between its arrivals at SS and 27.2 ps at FF. A single hand-off register
needs sign-off's SS register's arrivals, and so its gap, at SS and its FF
register's at FF. The gap follows the cells and wires of each register's
clock path, and the register of r25a nearest all four arrivals misses by
1.85 ps. On r24's arrivals a register
matched on late arrivals alone came within 0.04 ps of sign-off's, and one
matched on early arrivals alone within 0.12 ps. A hand-off SDC that took
the first for the setup of inputs and the hold of outputs and the second
for the rest was built from r24's data with a trial copy of
``scripts/views/views_sdc.tcl`` and timed with ``make handoff-timing``
on r24's netlist and extraction. It matched sign-off within 0.85 ps at FF
but missed by up to 4.04 ps (setup of inputs) and 5.96 ps (hold of
outputs) at SS, so it was not kept. What sets that gap was not found.

A third form named a pair of registers for each clock and gave every
budget against both (``-add_delay``), so that setup would count from the
later of their late arrivals and hold from the earlier of their early
arrivals. On r25a's arrivals the best pair,
``u_tap_scheduler/gen_entry[2].gen_lane[2].data[49]`` and
``u_tap_scheduler/cleared[0][198]``, lies within 0.39 ps of sign-off's
registers in that sense, against 1.85 ps for the best single register.
Timed with a trial copy of ``scripts/views/views_sdc.tcl`` and ``make
handoff-timing`` on r25a's netlist and extraction, it matched sign-off
within 0.43 ps at FF but missed by 6.81 ps at SS. Those are the offsets
of the second register alone (-6.81 ps late at SS, +0.43 ps early at FF):
the timer kept one budget per clock, not both, so the form was not kept
either. Three forms have now missed, and the best figure is the single
register's 1.85 ps. The miss stands in signoff/pending as
``handoff_timing``.

6 What failed or was not checked
================================

* ``make handoff-timing`` fails on r25a (section 5).
* The tree trials of section 2 are not in the repository: they ran the
  flow's tree stage with a scratch post-tree hook that stopped after the
  balancing, and trials B, E and F with scratch changes of
  ``flow/clock_tree.tcl`` that were not kept.
* While r25a routed, a ``make handoff-timing`` in another checkout, whose
  build folder held r24's databases, found its own flow inputs changed and
  rebuilt that folder's floorplan, placement and tree stage for 35 minutes
  beside r25a, until it was stopped. r25a's results do not depend on it;
  it only slowed r25a's routing. r24's final database, views and sign-off
  in that folder were not touched.
* ``.ci/run`` ran once, on a clean clone of a34d8b5 with an empty HOME,
  and passed in 1,215 s; the later commits change documents, run records
  and the pending list's text.
