=====================================================================
Run r17: the adaptation freeze as an ECO on release 1.1's database
=====================================================================

1 Estimate
==========

The estimate below was written after the first trial of the edit stage,
which printed the edit's 38 cells and 76 changed nets, and before the ECO
was first routed. The rest is an allowance for repair and routing.

========================== =========== ==================================================
Figure                     Estimate    Basis
========================== =========== ==================================================
Cells added                38 to 48    2 flip-flops and 36 gates of the edit; up to 10
                                       hold or repair buffers
Start cells resized        0 to 20     same-footprint threshold voltage swaps, only if
                                       a path through the edit is short
Start cells moved          0           start cells are locked while the new cells are
                                       legalised into sites freed from fillers
Nets rerouted              76 to 150   76 nets whose pins the edit changes; the rest for
                                       neighbours that the router must move
========================== =========== ==================================================

The start bin's train path, which gains one NAND2, has +493 ps of setup
slack at SS in run r16 through the input that the gate takes, and the worst
path through s1_train has +150 ps. The register port's new logic is on
clk_cfg at 4 ns. Neither is expected to need repair.

2 The edit
==========

flow/freeze_edit.tcl loads release 1.1's final database (run r16, the
``eco`` variant's 6_final.odb), removes the fillers and starts an
incremental global route, then builds the change of the plan by query. It
finds each register by its RTL name and asserts the structure it reads, so
that a different database stops the stage instead of being edited wrongly.

============================== ======= ==============================================================
Part                           Cells   What it does
============================== ======= ==============================================================
Stored FREEZE (clk_cfg)        5       control_freeze: the load term of control_enable, with the
                                       clear on a core reset (core_up_q and not core_up) in its reset
                                       term
Address and request decode     13      ID, CONTROL, STEP or NBINS; a new host request; an idle channel
Payload bit 17                 8       cfg_wdata[1] on a CONTROL write, the stored FREEZE on a STEP or
                                       NBINS write and on the reload, ORed into msg_data[17]'s next
                                       state, and a hold buffer
Read data                      10      CONTROL bit 1, ID bits 8 and 9 (version 0x01 to 0x02), and a
                                       hold buffer on each of the three D pins
ctrl_freeze (clk_core)         4       loaded with ctrl_enable from core_data[17]
Bin sequencer                  2       NAND2 into the start term of s1_train, AND2 into the load of
                                       current_train, both from s1_user[1] and ctrl_freeze
All                            42
============================== ======= ==============================================================

The new cells are legalised with every start cell locked, into the sites
that the fillers left, and no start cell moves. Each new flip-flop takes
the clock leaf of the nearest flip-flop on the tree of the register it
copies: ctrl_freeze joins clknet_leaf_50_clk_core_regs (0.97 um from
u_tap_scheduler/wbq_word[1][2]), control_freeze joins
clknet_4_14__leaf_clk_cfg (4.91 um from u_reg_port/reload). ctrl_freeze
joins chain 0 between u_hist_writer/slot_closed[2] and slot_closed[0],
the nearest link of chains 0 and 4 (22.7 um); control_freeze joins chain 8
between u_reg_port/reload and msg_data[27] (4.9 um).

The sign-off command's equivalence check, run on the edited and unrouted
database against the patched RTL's synthesis (``make freeze-proof``),
passed its six items in 30 s, before any routing.

The first edit had 38 cells. Timed on the placed edit, with the start
database's extraction and its own nets not yet routed, its hold slack at
FF was +0.2 ps from cfg_addr[0] to cfg_rdata[8]: the new decode is shorter
than the read multiplexer it joins. The edit now buffers the four D pins
that it drives from the ports, which took the worst hold through the edit
to +10.6 ps at FF (the new scan link from ctrl_freeze), with the block's
worst hold at FF at +5.1 ps on a path that the edit does not touch.

3 Routing
=========

The plan routes only the changed nets, and on DRT-1231 removes the wires of
the stopped pin's neighbours and routes again. On this database that did
not converge. The first route of the 76 changed nets of the 38-cell edit
stopped in the router's second optimisation iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tap_scheduler/gen_entry\[0\].data\[33\]$_DFF_P_/SI does not have access point

The wires of every net on that flip-flop were removed and the route was
run again in the same session, which stopped on two other untouched pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_hist_reader/gen_entry\[0\].data\[152\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_tap_updater/shift_line\[0\]$_DFF_P_/D does not have access point

After the initial iteration of each attempt the router counted 1,590, then
2,634, then 3,735 violations. Most were M1 and M2 spacing (400 and 617 in the
first attempt), and those two grew by the same amounts at each attempt,
while the rest stayed near 300. The violations were of the routed block
as the router reads it, not of the 76 nets, so every attempt ripped up
untouched wires across the die, and pins of untouched flip-flops lost
their access points. The third attempt was stopped in its first
optimisation iteration.

A second trial, on the repaired edit of section 4, wrote guides for the
92 changed nets only, so that the router had no guide to reroute any other
net by. Its initial iteration still counted 1,624 violations, with the
same 400 M1 and 611 M2 spacing violations, which therefore belong to the
start database as the router reads it and not to the edit. It was stopped
there.

The route stage (flow/freeze_route.tcl) therefore takes the plan's last
resort: every signal wire is removed and the whole block is routed again
from the guides of the incremental global route, as the base flow's ECO
stage does. On the first edit this converged like run r16's ECO route
(21,906 violations after the initial iteration against r16's 21,934, and
none after the seventh).

4 Repair before routing
=======================

The first edit, routed that way and timed on its extraction
(flow/freeze_check.tcl), missed at SS by 101.3 ps from
u_reg_port/core_kind[1] to the D pin of ctrl_freeze, and 39 pins of the
register port were over the 320 ps slew limit (up to 651 ps at the B pin
of freeze_next):

.. code-block:: text

   freeze check: slow setup through the edit -101.3 ps at u_reg_port/ctrl_freeze$_SDFFE_PN0P_/D from u_reg_port/core_kind[1]$_DFFE_PP_/QN
   u_reg_port/freeze_next/B              320.00  650.69 -330.69 (VIOLATED)
   u_reg_port/reload$_SDFFE_PN1P_/QN     320.00  469.67 -149.67 (VIOLATED)

Placed at the mean of its neighbours, ctrl_freeze had landed beside the
tap scheduler, and its next-state gates far from ctrl_enable, whose load
and reset nets they share. The loads that the edit added to nets of the
start design (the load term of control_enable, the QN of reload) came on
long wires. The edit now starts each new flip-flop and its next-state
gates at the next-state gate of the register it copies, and runs
repair_design on the changed nets alone, every other net being
dont_touch and a start cell only able to take a twin of its own
footprint. On placement estimates the repair found 4 slew misses and
fixed them with 9 buffers and one same-footprint swap. With the new
flip-flops beside their models, each joins its chain behind a flip-flop
on another clock leaf: the scan link into ctrl_freeze read -16.7 ps of
hold at FF, and two buffers ahead of its SI took it to +8.7 ps. The
repaired edit has 53 cells, and its worst setup at SS through the edit
reads +317.4 ps on placement estimates.

5 Run r17a: the first sign-off of the ECO
=========================================

Run r17a is ``make freeze`` at commit 5fa8c22 in a build folder that held
release 1.1's databases, reused by their checksums. It rebuilt the patched
copy, its synthesis, the edit and its equivalence proof, routed the whole
block (52 minutes), timed it and finished it. Its views were built by
``make views handoff-timing`` with the freeze variant's files, the abstract
and models were copied into ``eco/freeze/views/``, and the sign-off command
ran once with ``--record`` (``signoff run signoff/marapi_ec_freeze.toml
--record``), which wrote release 1.2's figures into runs/signoff.csv.

The flow's own timing of the routed ECO on its extraction read:

.. code-block:: text

   freeze check: slow setup worst 13.1 ps at u_tap_updater/tap[1].component[0].shifted[19]$_DFF_P_/D from u_tap_updater/u1_rows[171]$_DFF_P_/QN
   freeze check: slow setup through the edit 333.9 ps at u_reg_port/ctrl_freeze$_SDFFE_PN0P_/D from u_reg_port/core_kind[1]$_DFFE_PP_/QN
   freeze check: fast hold worst 6.5 ps at u_hist_reader/fetch_bin[7]$_SDFFE_PP0P_/SI from u_tap_updater/w_line[124]$_DFF_P_/QN
   freeze check: fast hold through the edit 20.5 ps at u_reg_port/ctrl_freeze$_SDFFE_PN0P_/SI from u_tap_updater/start_line[3]$_SDFF_PN0_/QN

The sign-off run ended SIGNOFF FAIL, with 25 checks passing: function
(bench, gate simulation of both netlists, coverage, mutants, the nine
faults), equivalence with the patched synthesis, the RTL comparison,
structure, crossings, slack in both modes at SS and FF, clocks, power,
grid and drop, placement, macros, rebuilt views and lock. It failed the
following.

================ ============================================================ =============================
Check            What it found                                                Cause and fix
================ ============================================================ =============================
electrical       13 ports meet logic with no buffer between (cfg_addr[0] to   the edit took the port nets
                 [9], cfg_req, cfg_we, cfg_wdata[1])                          themselves; it now takes each
                                                                              port after its buffer (afaa89a)
routing, drc     18,591 V1 enclosure errors by M2 (V1.M2.EN.2), 1,787 M3 and  the check stage wrote the
                 336 M2 corner spacing errors, 7 V1 spacing errors; the       routed database after
                 routing check's corner spacing on M2 to M6                   extract_parasitics, which
                                                                              drops the wires' patches; it
                                                                              now copies the router's
                                                                              database on (867d633)
lvs, drc         11 database shapes on M2 missing from the GDS                the same database, with its
                                                                              patches dropped
frozen           the exception FILLER_* matched no change                     removed from the table
goals            cells_added 53 (at most 48), nets_rerouted 48,666 (at most   see section 6
                 150)
================ ============================================================ =============================

Sign-off's slack check read +13.14 ps of setup and +6.62 ps of hold, the
power 77.24 mW at TT on the workload, 8,553.5 um2 of cells and 765,600 um
of wire. The release 1.1 figures of run r16 were +6.27 ps, +5.29 ps,
77.24 mW, 8,547.98 um2 and 764,307 um.

6 Against the estimate
======================

The estimate of section 1 held for moved cells and missed for added cells
and rerouted nets, whose goals stand in signoff/pending.

========================== =========== ============ ================================================
Figure                     Estimate    Run r17a     Reason
========================== =========== ============ ================================================
Cells added                38 to 48    53           4 hold buffers on the D pins that the edit drives
                                                    from the ports, 9 slew buffers and 2 scan hold
                                                    buffers (section 4)
Start cells resized        0 to 20     0            the repair resized one of the edit's own cells
Start cells moved          0           0
Nets rerouted              76 to 150   48,666       the whole block was routed again (section 3)
========================== =========== ============ ================================================

7 Run r17b: the ECO with both fixes
===================================

Run r17b is ``make freeze`` at commit 867d633 in the same build folder:
the edit with every port taken after its buffer, the whole block routed
again (57 minutes, no violation after the seventh iteration), the check
stage copying the router's database on, finishing and GDS. Its views were
built and copied into ``eco/freeze/views/`` as in r17a, the project's
checks ran on the ECO database and its own extraction, and the sign-off
command ran once with ``--record``. It ended as follows.

.. code-block:: text

   SIGNOFF OPEN marapi_ec_freeze (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

Every check that failed in r17a passed: electrical (no pin over the slew
or capacitance limits, every port buffered), routing (no open, short or
rule violation), DRC (258 rules, no shape of the database missing from the
GDS) and LVS. The goals for cells added and nets rerouted stay open, with
34,748 nets rerouted. ``make handoff-timing`` found every port group of
release 1.2's hand-off SDC within 1 ps of sign-off's timing.

The figures of r17b against release 1.1 (r16) are given in the following
table. The flow's own timing is flow/freeze_check.tcl's, on its extraction.

=============================== ================= =================
Figure                          Release 1.1 (r16) Release 1.2 (r17b)
=============================== ================= =================
Setup at SS, sign-off (ps)      +6.27             +9.58
Hold at FF, sign-off (ps)       +5.29             +6.61
Hold at SS, sign-off (ps)       +22.6             +21.7
Setup through the edit, SS (ps) -                 +335.1
Hold through the edit, FF (ps)  -                 +25.1
Cells added / moved / resized   -                 53 / 0 / 0
Nets rerouted                   -                 34,748
Cell area (um2)                 8,547.98          8,553.5
Wire length (um)                764,307           765,600
Power at TT, workload (mW)      77.24             77.24
IR drop, VDD and VSS (%)        0.80 and 0.75     0.80 and 0.74
clk_core insertion at SS (ps)   340.6             339.9
clk_core skew at SS (ps)        54.2              54.3
Clock pin slew at TT (ps)       51.9              53.8
SLVT share                      4.6% of 58,535    4.6% of 58,588
Scan chains 0 and 8             1,025 and 113     1,026 and 114
=============================== ================= =================

Setup improved on the U2 adder's path (u_tap_updater/u1_rows[171] to
tap[1].component[0].shifted[19]) from the new routing alone, as it lost
1.1 ps in r16 from the routing alone.

Wall times: the patched synthesis 1.5 minutes, the edit 1.5 minutes, its
equivalence proof 30 s, the whole-block route 57 minutes (with a CI run
beside it), the check stage 3 minutes, finishing and GDS 5 minutes, the
extraction 2 minutes, views and hand-off timing 8 minutes, the recording
sign-off run 15 minutes and the project checks 6 minutes.

8 What failed or went unchecked
===============================

* The plan's incremental route of the changed nets did not converge on
  this database (section 3). The cause of the M1 and M2 violations that
  the router reads in release 1.1's final database was not found.
* The release run was not made, because it cannot pass while the two
  goals are open.
* ``make signoff`` was not run from one clean checkout for both releases.
  r17a and r17b ran in a build folder holding r16's databases, reused by
  their checksums. A clean checkout at commit a9e93a8 reproduced r16's
  databases byte for byte through global routing and was then stopped, so
  that two detailed routes would not run at once.
* r17b is not a separate ``make signoff-freeze`` run: its views, project
  checks and recording run were started by hand with the commands of that
  rule, and the rule itself has run only up to its ECO stages
  (``make freeze``).
