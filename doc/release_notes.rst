==========================
Marapi-EC release notes
==========================

1 Status
========

Release 1.7 of ``marapi_ec`` mends the write-back queue of the tap
scheduler for a host tap write at T = 4 (section 10). It is the final
database of run r26b, ``make signoff`` from a clean checkout of commit
bb626cd into an empty build folder (runs/r26_signoff.rst), stopped once it
had built its views. Its views are committed at 29a398f and the figures of
its recording run at b5df8e5. The recording run (r26br, the sign-off
command at 29a398f on r26b's database) ended SIGNOFF PASS with 29 checks
passing. Setup at SS is +27.9 ps and hold at FF +8.9 ps, in both modes.
The hand-off timing check passes, but the four-state reset check of the
final netlist fails, and no single ``make signoff`` from a clean checkout
of the release commit has run, so release 1.7 is not signed off (section
10.3).

Release 1.6 of ``marapi_ec`` is release 1.5's RTL laid out again with a
faster clock gate tree. It is the final database of run r25, a single
``make signoff`` from a clean checkout of commit 16edf3a into an empty
build folder (runs/r25_signoff.rst), with the views that run r25a built.
Run r25 ended SIGNOFF PASS with 30 checks passing, and every project
check passed on it but the hand-off timing check; its netlist, DEF, views
and sign-off figures equal r25a's. On r25a the project's clock report measured 325.5 ps of
insertion and 45.9 ps of skew at SS, and every project check but the
hand-off timing check passed; that check misses by 1.85 ps against 1.0
(section 9.3). Setup at SS is +21.4 ps and hold at FF +10.0 ps, in both
modes.

Release 1.5 of ``marapi_ec`` is the final database of run r24, a single
``make signoff`` from a clean checkout of commit d1490f7 into an empty
build folder (runs/r24_signoff.rst), laid out again from the RTL with the
write-back queue mend. Its views and recorded figures are those of commit
6ca557c. Its recording run (r24r) ended SIGNOFF FAIL with 28 checks
passing and clock pin slew failing, and the project's clock report and
hand-off timing check fail, so release 1.5 is not signed off (section 8.3).
Setup at SS is +12.9 ps and hold at FF +2.3 ps, in both modes.

Release 1.4 of ``marapi_ec`` is the final database of run r21, which redid
the ECO stage and everything after it in the build folder of run r20, a
single ``make signoff`` from a clean checkout of commit 99d552d into an
empty build folder (runs/r20_signoff.rst). Its views and recorded figures
are those of commit 56a2ea5. Its recording run (r21r, the sign-off command
at that commit on r21's database) ended SIGNOFF PASS with 29 checks
passing, the release run at commit b86451f on the same database ended
SIGNOFF PASS with 30, and every project check passed on r21. It is still
not signed off in full: neither verdict is that of a single ``make
signoff`` from a clean checkout of the release commit, and the latency of bins
that wait for a tap update misses the limit of 8 cycles (section 7.3).
Setup at SS is +30.1 ps and hold at FF +9.4 ps, in both modes.

Release 1.3 of ``marapi_ec`` is the final database of run r18, a single
``make signoff`` from a clean checkout of commit f915a5e into an empty
build folder (runs/r18_signoff.rst), laid out again from the RTL with the
adaptation freeze, the latency mend and ``scan_en`` timed in scan shift.
Its views and recorded figures are those of commit 2906e3d. Release 1.3
is not signed off (section 6.3). Setup at SS is +24.0 ps and hold at FF
+12.8 ps, in both modes.


Release 1.2 of ``marapi_ec`` adds the adaptation freeze, CONTROL bit 1
(interface specification, sections 2.2.1 and 3), made as an ECO on the
final database of release 1.1 (run record r17). It is the final database
of run r17b, the ECO flow of commit 867d633 on release 1.1's final
database, and its views and recorded figures are those of commit 796bfc3,
tagged ``release-1.2``. Release 1.2 is not signed off: its sign-off ended
SIGNOFF OPEN with 30 checks passing and two of the ECO's own goals open,
53 cells added against 48 and 34,748 nets rerouted against 150 (section
5.4). Every project check passed on the ECO database. Setup at SS is
+9.6 ps and hold at FF +6.6 ps, in both modes.

Release 1.1 of ``marapi_ec`` is the final database of run r16, a single
``make signoff`` from a clean checkout of commit 233ed40 into an empty
build folder (runs/r16_signoff.rst). That run ended SIGNOFF PASS, with
every project check passing. The release run, ``make views`` and
``signoff run signoff/marapi_ec.toml --release`` on r16's database, ended
SIGNOFF PASS (30 passed; lock, frozen, antenna and levels not
applicable).

Release 1.0 was the final database of run r15, of commit df8b8da
(runs/r15_signoff.rst). OpenROAD crashed once in r15's ECO stage, and
``make signoff`` was run a second time in the same build folder at the
same commit. Release 1.1 differs from it in the ECO stage only: the stage
clears the timer before it reads the constraints on the edited tree
(runs/r16_signoff.rst, sections 2 and 3). The RTL, the base flow and its
databases are unchanged; the ECO stage's repair made the same cells at the
same places with 18 other buffer and net names, and its routing differs
from r15's.

2 What a release delivers
=========================

``make views`` builds the hand-off views from the final database and the
sign-off extraction, as described in the integration notes, section 7:
the GDS, an abstract LEF with pins on M4 and M5 and supply pins on M9, the
gate netlist with the scan chains stitched and a second one with physical
cells, SPEF at SS, TT and FF, the SDC of each mode, and Liberty timing
models at SS, TT and FF. The LEF under ``views/`` has been the same file
since the hand-off views were first committed, and run r26b built it
again unchanged. The three models are those of run r26b, which the
recording run r26br compared with r26b's build. Release 1.1's are in the
history at its tag.

3 Figures of run r16
====================

The figures of r16 are given in the README's targets table and in
runs/r16_signoff.rst. Setup at SS is +6.3 ps (the U2 adder of tap 1) and
hold at FF +5.3 ps, in both modes. clk_core insertion at SS is 340.6 ps
and skew 54.2 ps, clock pin slew at TT 51.9 ps. Function, equivalence,
crossings, signal slew, power (77.2 mW at TT on the workload), static drop
(0.80% on VDD), DRC and LVS pass. The SLVT share is 4.6% of 58,535 cells.

4 Known limitations
===================

The following limitations are known.

* Figures that rest on the SRAM's typical-only timing view, with its 10%
  derate, are estimates: its paths, its power (5 mW counted for each
  macro) and its share of the drop.
* The 18 flip-flops with an asynchronous reset are outside the scan chains,
  because the kit has no scan flip-flop with an asynchronous reset.
* The receiver must drive ``out_tready`` without waiting for ``out_tvalid``
  (integration notes, section 3).
* Release 1.1 has no pending item. The three mutants that survive are listed
  with their reasons in the specification, section 10.
* Setup at SS is +6.3 ps, short of the project's own aim of +10 ps (not a
  limit of the specification), on the U2 adder of tap 1, whose cells are
  all SLVT (runs/r16_signoff.rst, section 7).
* That the ECO stage no longer crashes rests on the cause found in a
  public copy of OpenSTA's source and on the runs since the change (r16a
  and r16); the crash had come once in five runs before it.

5 Release 1.2
=============

5.1 Change
----------

CONTROL gains bit 1, FREEZE (read and write, reset 0). A symbol whose
sampled FREEZE is 1 is cancelled with the taps that it finds and writes
back no tap. FREEZE is sampled with the enable, the step and NBINS at the
start of symbol, travels in every load of the control values, and is
cleared by a core reset. The ID register's version field reads 0x02. With
FREEZE at 0 the block is release 1.1, cycle for cycle.

5.2 How it was made
-------------------

The RTL, model, testbench and vector changes are patches in
``eco/freeze/``, applied to a copy under the build folder and synthesised
in the ``freeze`` flow variant. The ECO (``flow/freeze_edit.tcl``) makes
the change as a netlist edit of 53 cells by query on release 1.1's final
database, proved equivalent to the patched synthesis before routing, with
no start cell moved. The two new flip-flops join scan chains 0 and 8, so
chain 0 holds 1,026 and chain 8 holds 114 flip-flops, and both outputs are
now true (integration notes, section 9). The whole block was routed again,
the plan's last resort, because the router could not route the edit's
nets alone on the start database (run record r17, section 3).

5.3 Views
---------

The LEF is release 1.1's file. The timing models of release 1.2 are under
``eco/freeze/views/``. The hand-off SDC of both releases now gives the port
budgets against a named register, so that a top timing the block from its
netlist, SPEF and SDC sees the port timing that sign-off saw (integration
notes, section 7.2). The timing models do not depend on it and are
unchanged for release 1.1.

5.4 Known limitations
---------------------

The following limitations are known.

* The ECO's goals for cells added (53 against 48) and nets rerouted
  (34,748 against 150) are open in signoff/pending, so the release run
  cannot pass. The router could not route the edit's nets alone on release
  1.1's database: it stopped on DRT-1231 at pins of untouched flip-flops
  and read about 1,000 M1 and M2 violations in the start database itself,
  whose cause is not found. The whole block was therefore routed again.
* ``make signoff`` has not been run from one clean checkout for both
  releases together. Run r17b used release 1.1's databases from r16,
  reused by their checksums.
* The mutants drawn for the patched design put none in the freeze logic.
  The nine faults of the release 1.2 configuration are the deliberate
  breaks of that logic, and each is caught.
* The bench cannot see inside the block, so that the pipeline stood still
  around a FREEZE write made while ``out_tready`` was held low rests on
  the run's outputs, not on an observation of the stall.

6 Release 1.3
=============

6.1 Change
----------

The function is release 1.2's, now built from the RTL rather than as an
ECO. Two things change:

* A start-of-symbol bin after a receive symbol cut short no longer waits
  for the word queues to be refilled (interface specification, section
  1.4). After a train symbol cut short at 2 to 8 bins whose last bin is
  followed at once by the next start beat, bins of the next symbol still
  wait for the taps that the cut symbol is adapting, up to 16 cycles in
  the testbench.
* ``scan_en`` is timed in scan shift against its 2.0 ns budget, and the
  flow builds its tree to that budget.

6.2 How it was made
-------------------

The RTL and testbench of release 1.1 stay locked. ``make source`` applies
the freeze patches and the latency patches (``eco/latency/``) to a copy
that ``design.json`` names, and ``make signoff`` lays the block out from
it with the flow of release 1.1 and the constraints of this release (run
r18).

6.3 Known limitations
---------------------

The following limitations are known.

* The latency limit of 8 cycles is missed after a train symbol cut short
  at 2 to 8 bins whose last bin is followed at once by the next start
  beat: the framing run of the testbench measures 16 cycles and fails.
  Bit-exact adaptation makes a bin of the next symbol wait for the update
  of its tap by the cut symbol's last bin. The miss is in signoff/pending.
* While the framing run fails, the sign-off command does not measure
  coverage or mutants, and its gate-level runs fail on the same bins.
* The sign-off command's ``rtl`` check fails on 808 registers of the
  history reader. Synthesis merged ``fetch_bin[1]`` into ``fetch_bin[0]``,
  two bits that are 0 in every state reachable from reset, so the netlist
  differs from the RTL only from other start states (run record r18,
  section 5).
* The project's models check fails on ``tx_tready``, whose model tables
  start at 11.52 fF, above the specification's 5 fF load (integration
  notes, section 7.4).
* The release run (``--release``) cannot pass while these items are open.

7 Release 1.4
=============

7.1 Change
----------

The function is release 1.3's, with one change of timing. A bin after a
receive symbol cut short now waits only for a tap update that an earlier
train symbol has not finished, and leaves at most 12 cycles after the bin
whose update it waits for (interface specification, section 1.4). Release
1.3 also made such bins wait for write-backs that had already left the
updater, and closed a cut symbol's last partial word only when the next
start bin reached U3. Every bin that waits for no update leaves within 8
cycles when its transmit symbol has NBINS bins. After a shorter transmit
symbol it can leave up to 16 cycles after its transfer, because the block
closes that symbol only when it takes the next start beat (interface
specification, section 1.2).

7.2 How it was made
-------------------

``make source`` applies, after the patches of releases 1.2 and 1.3, the
patches ``eco/wait/rtl.patch`` (tap scheduler, tap updater, and the
history reader's ``fetch_bin`` without its two constant bits) and
``eco/wait/tb.patch`` (the bench's wait rule). The vectors mark every
receive bin that adapts its tap word, and the framing run places the
cut-symbol cases on exact cycles. The ECO stage resizes an output port's
driver whose tables start above the port load, and moves leaf clock
buffers that stand more than 25 um from their registers (runs/r20_signoff.rst,
sections 3 and 5).

7.3 Known limitations
---------------------

The following limitations are known.

* A bin that waits for a tap update misses the latency limit of 8 cycles:
  up to 26 cycles in the framing run, after a 2-bin and a 1-bin train
  symbol back to back, and up to 16 after a single train symbol cut at 2
  bins. The item is ``latency_wait`` in signoff/pending.
* Five mutants of the draw survive and are proved equivalent by the
  project's invariant proofs, which hold ``scan_en`` low and treat each
  clock gate as an enable (specification, section 10.2).
* Figures that rest on the SRAM's typical-only timing view are estimates,
  as in earlier releases (section 4).
* The database is that of run r21, which redid the ECO stage and what
  follows in run r20's build folder. The earlier stages are those of a
  ``make signoff`` from a clean checkout of 99d552d, whose inputs equal
  those of the release commit by their checksums; a single ``make
  signoff`` from a clean checkout of the release commit was not run.
* The clock pin slew at TT is 56.5 ps against the limit of 60, on the
  tap scheduler's write data register, whose eight leaf loads lie 70 um
  apart.

8 Release 1.5
=============

8.1 Change
----------

The function and the stated latency are release 1.4's at T = 3, where a
few bins now leave a cycle earlier (run record r24, section 5). The tap
scheduler's write-back queue is mended for every T. A read-modify-write
that yields its macro to the read of word 0 for a waiting start bin keeps
its merged word and writes it once the macro is free, instead of reading
again, and a write-back that is alone in its queue gives way to a filter
read of its macro (specification, section 5.2). At T = 4, release 1.4 could
overwrite a queued write-back after a train symbol cut short, so a tap word
and later outputs were wrong, and the partial last word of such a symbol
could hold the next symbol's bins 4 and 5 to edge 9. Neither was seen at
T = 2 or 3. The documents now also state
the latency after a transmit symbol shorter than NBINS, the condition of
the wait for a tap update, and the latency of a bin that meets the last
frozen edge of a stall (interface specification, sections 1.2 and 1.4).

8.2 How it was made
-------------------

``make source`` applies, after the patches of release 1.4, the patches
``eco/queue/rtl.patch`` (tap scheduler) and ``eco/queue/tb.patch`` (the
bench's own TAPS parameter, deeper vector memories and a gap gate). The
queue case (``tests/taps/run.sh`` in ``make test``) runs the bench at
T = 4 and fails on release 1.4's RTL. The host run gained a part that
holds two write-backs behind a host write while a fetch waits for their
macro. The placement density is 0.50 instead of 0.40: at 0.40 the
placement of run r23 spread the write-back queue and the updater's word
register so far that their gated clock leaves reached 408.7 ps at SS
after routing, against the limit of 350 (run record r24, section 7).

8.3 Known limitations
---------------------

The following limitations are known.

* The latency limit of 8 cycles is missed by a bin that waits for a tap
  update after a train symbol cut short (up to 26 cycles in the framing
  run) and by the bins after a transmit symbol shorter than NBINS (up to
  16 measured). The item is ``latency_wait`` in signoff/pending.
* The testbench takes a bin as unstalled when ``out_tready`` is high from
  its transfer to its output. A bin transferred in the edge after a low
  sample meets one frozen edge, and random runs with cut symbols give such
  bins 9 cycles, and up to 3 more for bins whose update a stall held (run
  record r24, section 6). The twelve runs of the bench have none.
* The queue case is the only bench input run at T = 2 or 4. The host,
  register and clamp cases run at T = 3 only.
* 16 cycles after a short transmit symbol is the largest latency measured
  in searches at T = 2, 3 and 4, not a proven bound, and 17 was measured
  at T = 2 when an earlier symbol was not whole.
* Five mutants of the draw survive and are proved equivalent by the
  project's invariant proofs (specification, section 10.2).
* Figures that rest on the SRAM's typical-only timing view are estimates,
  as in earlier releases (section 4).
* The layout of run r24 misses three targets: clock pin slew at TT (65.8
  ps against 60, one pin), clk_core insertion delay at SS (371.4 ps
  against 350) and hand-off port timing (1.61 ps from sign-off against
  1.0). They stood in signoff/pending (run record r24, section 7) until
  release 1.6, whose layout meets the first two.
* No single ``make signoff`` of a release 1.5 commit has ended SIGNOFF
  PASS, so release 1.5 is not signed off.

9 Release 1.6
=============

9.1 Change
----------

The RTL, the function and the latency are release 1.5's. The block is laid
out again with two changes of the flow. The tree builder clusters the
clock gates in groups of up to 10 within 60 um (``CTS_GATE_CLUSTER_SIZE``
and ``CTS_GATE_CLUSTER_DIAMETER`` in flow/config.mk). Its default of up
to 4 over up to 168 um had given the gates' tree long wires, and it had
put seven large delay buffers before the register tree's root to match
that tree. The ECO stage's useful-skew step moves a launching register up
its tree only where the register stands within 25 um of the new net's
driver and that net spans at most 70 um; in run r24 such a move onto an
upper net that spanned 147.7 um broke the clock pin slew limit (run record
r25, sections 2 and 3). The clk_core insertion delay at SS falls from
371.4 to 325.5 ps, the skew from 67.5 to 45.9 ps, and the slowest clock
pin at TT sees 38.7 ps against 65.8.

9.2 How it was made
-------------------

Trials of the tree stage on run r24's placement compared the builder's
settings with two ways to do without the gates' tree, which failed (run
record r25, section 2). Run r25a, ``make signoff`` at commit 1e35f39 in a
build folder that held r24's synthesis, floorplan and placement (reused
by their checksums), built the views, committed at 8935046. Commit
16edf3a removed the pending rows that r25a no longer needed. The recording
run r25ar, the sign-off command at 1e01022 on r25a's database, ended
SIGNOFF PASS with 29 checks passing, and its figures are committed at
c16751f. Run r25 is
``make signoff`` from a clean checkout of 16edf3a into an empty build
folder.

9.3 Known limitations
---------------------

The following limitations are known.

* The hand-off timing check fails: under the hand-off SDC, 32 port groups
  differ from sign-off by up to 1.85 ps, against the project's tolerance of
  1.0 ps. No register of clk_core has early and late arrivals within 1 ps
  of those of sign-off's registers at both SS and FF on this layout. A pair
  of registers, one matched on late and one on early arrivals, missed by
  up to 5.96 ps at SS on r24's data, and a pair given both budgets with
  ``-add_delay`` missed by 6.81 ps at SS on r25a's, because the timer kept
  one budget per clock; neither was kept (run record r25, section 5). The item was ``handoff_timing`` in signoff/pending until
  release 1.7, so release 1.6 is not signed off in full.
* The latency limits of release 1.5 stand (section 8.3): ``latency_wait``
  in signoff/pending.
* The other limitations of section 8.3 stand, except the layout's: the
  testbench's unstalled bins, the queue case as the only bench input at
  T = 2 or 4, 16 cycles as a measured and not a proven figure, the five
  survivors proved equivalent, and the SRAM's typical-only view.


10 Release 1.7
==============

10.1 Change
-----------

The tap scheduler's write-back queue is mended once more, by
``eco/host_queue/rtl.patch``, which ``make source`` applies after the
patches of release 1.5. At T = 4 a host tap write whose read-modify-write
started as a train symbol cut short closed its last words could lose a
tap write-back: the host's read held the queue head for two cycles, the
start bin's read of word 0 went ahead of the head, and the last word of
the cut symbol, closed at once, found the queue full. A host write now
starts only while at most one full write-back is queued, and where a tap
word holds two bins (T = 4) the queue has four entries (specification,
sections 5.2 and 5.8). At T = 3 the queue keeps three entries, so the
block that is laid out gains only the host write's wait. The function,
the registers, ID version 0x02 and the latency limits are release 1.6's.

10.2 How it was made
--------------------

The queue case of the bench at T = 4 gained a sweep of a host write over
the cycles of a train symbol cut short, which fails on release 1.6 and
passes on release 1.7 (run record r26, section 2). Run r26a laid out the
first form of the patch, with four entries at every T, and was stopped in
its ECO stage when CI measured 54.2% starting utilisation on that RTL. Run
r26b is ``make signoff`` from a clean checkout of commit bb626cd into an
empty build folder, with release 1.6's flow. It built its views, committed
at 29a398f, and was then stopped, because its own sign-off would compare
release 1.6's views. The recording run r26br at 29a398f ended SIGNOFF
PASS, and its figures are committed at b5df8e5. The project's checks ran
on r26b's database through ``make own-checks``.

10.3 Known limitations
----------------------

The following limitations are known.

* The four-state reset check of the final netlist fails. In Icarus, with
  the kit's cell models, ``rx_tready`` and ``out_tvalid`` stay unknown from
  183 ns, once the register port has written the control values, and no
  bin leaves. The check passes on the RTL, and the sign-off command's
  gate-level runs of the same netlist from random and all-ones starts pass.
  The first unknown state is the tap scheduler's ``fetch_word[7]``: under
  reset its next-state logic, as synthesis built it, is the flop's output
  AND its inverse, which is 0 for either value but unknown in four-state
  simulation (run record r26, section 4). Neither the check nor the
  netlist was changed. The item is ``reset_xcheck_netlist`` in
  signoff/pending.
* No single ``make signoff`` from a clean checkout of the release commit
  has run: r26b's commit held release 1.6's views.
* A start bin leaves 9 or 10 cycles after its transfer, against the limit
  of 8, when a host write's read holds tap macro 0 as the bin's read of
  word 0 comes. Random traffic with host writes showed it at T = 2, 3 and
  4, on release 1.6 as well; the committed tests do not reach it. It is
  ``latency_host`` in signoff/pending.
* The latency limits of release 1.5 stand (section 8.3): ``latency_wait``
  in signoff/pending. The hand-off timing miss of release 1.6 is gone: on
  r26b every port group is within 0.65 ps of sign-off.
* The other limitations of section 8.3 stand, except the layout's.
