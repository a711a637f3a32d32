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

The route stage (flow/freeze_route.tcl) therefore takes the plan's last
resort: every signal wire is removed and the whole block is routed again
from the guides of the incremental global route, as the base flow's ECO
stage does.
