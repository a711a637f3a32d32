===============================
Marapi-EC integration notes
===============================

1 Block
=======

``marapi_ec`` is delivered as one flat hard macro with its GDS, LEF, gate
netlist, SDC for each mode, and Liberty timing views at the SS, TT and FF
corners. The chip carries twelve instances, one for each upstream OFDMA
channel on each of its two full-duplex RF ports. The views are built by
``make views`` from the final database of the release run.

2 Clocks and resets
===================

Both clock pins are on M5 at the west end of the south edge, where the
node's clock spine ends (section 8). The clocks are asynchronous to each
other, and both must run while either reset is low. The clocks are given in
the following table.

========= ========= ================================== =====================================
Pin       Frequency Use                                Limits at the registers
========= ========= ================================== =====================================
clk_core  1.024 GHz data path, memories and tap access insertion delay at most 350 ps and
                                                       skew at most 80 ps, to balance with
                                                       the FFT and the receiver
clk_cfg   250 MHz   register port                      none
========= ========= ================================== =====================================

Insertion delay is the latest arrival of the rising edge at a register or
SRAM clock pin, counted from the clk_core pin with the 5% derate, and skew is
the spread of those arrivals. The project's clock report of run r26b measures
them on the final layout and the sign-off command's extraction of the same
run, over 8,246 sinks. Both modes give the same figures, which are listed in the
following table. All lie within the limits.

====== ==================== =========
Corner Insertion delay (ps) Skew (ps)
====== ==================== =========
SS     307.4                34.9
TT     244.4                33.7
FF     213.9                35.8
====== ==================== =========

Each reset is asserted asynchronously and released synchronously inside the
block. A reset must stay low for at least the time given in the following
table, whose reasons are in the interface specification, section 4.1.

=========== ============ =========================
Reset       Domain       Minimum low time
=========== ============ =========================
rst_core_n  clk_core     32 ns (8 clk_cfg cycles)
rst_cfg_n   clk_cfg      32 ns (8 clk_cfg cycles)
=========== ============ =========================

3 Stream rules for the neighbours
=================================

The following rules are the block's assumptions about its neighbours. A
neighbour that breaks one of them gets wrong results, a deadlock or a latency
above 8 cycles, which the block cannot detect.

* The receiver drives ``out_tready`` without waiting for ``out_tvalid``. The
  block freezes two cycles after ``out_tready`` falls and cannot fill its
  empty output register while it is frozen.
* The transmit reference of symbol j starts before receive symbol j, and less
  than one symbol period before it, so the block can number the two streams
  alike after a core reset.
* The whole transmit symbol j is transferred before receive symbol j starts.
  A later transmit bin can delay the receive bins of its 12-bin word beyond
  the 8-cycle latency (interface specification, section 1.4).
* A receive symbol starts with ``rx_tuser[0]`` and carries its train flag on
  that beat.

4 Power and grid
================

4.1 Grid
--------

Supply pins are on M9 as straps at the chip grid's pitch, and M8 and M9
inside the block carry only the grid. Signals use M1 to M7. The static drop
limit of 2% per rail is the block's own share of the chip's budget, because
the drops of the levels add.

4.2 Power
---------

The power of run r26b is that of the sign-off command on the final netlist
with its extracted parasitics, at TT in the functional mode. The activity is
taken from the testbench's workload run (``+test=workload``), in which the
inputs are valid every cycle and ``out_tready`` stays high, with clk_core at
0.976 ns and clk_cfg at 4 ns over 9,599.4 ns. The run annotates every one of
the 231,941 pins, clock pins included, so gated clocks count. It has no cell
delays, so glitch power is not counted. The power is given in the following
table.

================================ ==========
Part                             Power (mW)
================================ ==========
Clock tree                       8.66
Flip-flops                       8.02
Logic                            8.97
SRAMs, six                       47.79
Total                            73.45
================================ ==========

The specification counts each SRAM at 5 mW. These 30.00 mW are added to the
17.79 mW of the SRAMs' Liberty view in the SRAM figure. Leakage is 0.88 mW of the
total, and the workload run takes 705.0 nJ.

4.3 Static drop
---------------

The static drop of run r26b is that of the sign-off command at the power of
section 4.2, with ideal supplies on the M9 supply pins (10 VDD and 11 VSS
straps). The drops are given in the following table, with the share of the
block's 2% that they take.

====== =============== ===== =============
Rail   Drop of 0.7 V   mV    Share of 2%
====== =============== ===== =============
VDD    0.76%           5.35  38%
VSS    0.87%           6.08  43%
====== =============== ===== =============

5 Test
======

The block has nine scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 7 hold clk_core flip-flops and chain 8 holds clk_cfg flip-flops. In scan
shift both clocks run at 200 MHz and ``scan_en`` is high. SRAM chip enables
are held low while ``scan_en`` is high, and every clock gate passes the clock.
``scan_en`` is timed in scan shift, where it may change up to 2.0 ns after
the clk_core edge, into every scan flip-flop, clock gate and SRAM wrapper.
Its paths into the clk_cfg registers are bounded to 4,880 ps from that edge,
which assumes that the tester's clk_cfg edges coincide with its clk_core
edges during shift.
The scan flip-flop of the kit has only an inverted output, so every stage of
a chain inverts, and a chain's output is true or inverted according to its
length and the inverters that the flow added between its stages.

The project's scan shift check of run r26b traces the chains in the final
netlist and shifts a pattern through each of them at 200 MHz. Every chain
passes. The chains of run r26b are given in the following table, where the
output is the bit at ``scan_out`` against the bit shifted in at ``scan_in``.

===== ======== ========== ===========
Chain Clock    Flip-flops Output
===== ======== ========== ===========
0     clk_core 1,028      true
1     clk_core 1,029      inverted
2     clk_core 1,029      inverted
3     clk_core 1,029      inverted
4     clk_core 1,028      true
5     clk_core 1,029      inverted
6     clk_core 1,029      inverted
7     clk_core 1,029      inverted
8     clk_cfg  114        true
All            8,344
===== ======== ========== ===========

The 18 flip-flops with an asynchronous reset (the reset and handshake
synchronisers and the registers behind ``rx_tready``, ``tx_tready``,
``out_tvalid`` and ``cfg_ack``) are outside the chains, because the kit has
no scan flip-flop with an asynchronous reset.

6 Estimates
===========

The SRAM macro has a typical-only timing view, to which a 10% derate is
applied at every corner, and its power is counted as in section 4.2. Every
figure that depends on the SRAM's timing, power or drop is therefore an
estimate. In this document these are the power and the static drop of
section 4, the insertion delay and skew of section 2 as far as they count
the six SRAM clock pins, and every arc of the timing models of section 7.3
whose path passes through an SRAM.

7 Views
=======

``make views`` builds the hand-off views from the final database of the
signed-off run and from the sign-off command's extraction of it, into
``build/views``. The inputs are make variables (``VIEWS_DATABASE``,
``VIEWS_NETLIST``, ``VIEWS_GDS``, ``VIEWS_PARASITICS`` and
``VIEWS_LAYOUT``), so that another run's files can be named on the command
line, and the flow is then not rebuilt. The abstract and the three timing
models are also committed under ``views/`` by ``make views-update``, and the
sign-off command compares the committed files with a fresh build. The
figures in this section are of the views of run r26b (release 1.7), which
its ``make signoff`` built and which are committed, except where a
section names release 1.1's run r16.

7.1 Files
---------

The views are listed in the following table.

=============================== ============================================ ===========
File                            Contents                                     Committed
=============================== ============================================ ===========
``marapi_ec.gds``               layout of the block                          no
``marapi_ec.lef``               abstract: outline, pins and obstructions     yes
``marapi_ec.v``                 gate netlist with the nine scan chains       no
``marapi_ec.pg.v``              netlist with supplies and physical cells     no
                                (fill, decap, taps), for the top's LVS
``marapi_ec_SS.spef`` and so on extracted parasitics at SS, TT and FF        no
``marapi_ec_func.sdc``          constraints of the functional mode           no
``marapi_ec_scan_shift.sdc``    constraints of the scan shift mode           no
``marapi_ec_SS.lib`` and so on  timing models at SS, TT and FF               yes
=============================== ============================================ ===========

The abstract is 248.292 x 191.97 um with 195 signal pins, each on the edge
and layer where it is placed (M4 and M5), and the VDD and VSS pins as the
M9 straps at the chip grid's pitch of 24 um (10 VDD and 11 VSS straps). It
obstructs M1 to M7 over the whole outline and, on M8, the 16 supply straps
of the block. M9 carries only the supply pins. The netlist with physical
cells holds 168,258 instances, of which 105,960 have no signal pin, and
8,344 scan flip-flops. The kit has one set of extraction rules, so the three
SPEF files hold the same parasitics and the corners differ by their cell
libraries only.

7.2 Constraints
---------------

The SDC of each mode is that of the block's sign-off with two changes. The
inputs have no driving cell, because the top's own cells drive them and
``write_timing_model`` would add the driver's delay on the clock pins (about
25 ps) to every arc. The port budgets, which sign-off counts from the mean
clock arrival at the registers of each clock, are given against the clock
arrival at one named register of the block (``-reference_pin`` on its clock
pin). Clocks, uncertainty, case analysis, the clock crossings and the raw
reset exceptions, with their reasons, are unchanged.

Sign-off takes the register nearest the mean arrival afresh at each corner,
so its register at SS is not the one at FF. The hand-off SDC names one
register for each clock, whose early and late arrivals lie nearest those of
sign-off's registers at both SS and FF. Both arrivals are matched, because
setup counts from the late one and hold from the early one, and two
registers with the same mean arrival can differ in each by more than 1 ps.
``make views`` finds the registers on the final layout and its extraction,
in one session for each corner and mode as in sign-off, and the SDC is
built again whenever the netlist or the parasitics change. A top that
instantiates the block puts the instance's name in front of the pin. The
registers of run r26b are given in the following table, with the largest
difference of their arrivals from those of sign-off's registers. Both modes
give the same registers.

======== ============================================= ============================================= ===============
Clock    Register of the hand-off SDC                  Sign-off's registers at SS and FF             Difference (ps)
======== ============================================= ============================================= ===============
clk_core ``u_tap_updater/tap[2].component[0]``         ``u_tap_scheduler/gen_wbq[2].data[73]``       0.64
         ``.shifted[11]$_DFF_P_``                      ``$_DFF_P_``
                                                       ``u_hist_reader/gen_entry[1].data[446]``
                                                       ``$_DFF_P_``
clk_cfg  ``u_reg_port/cfg_rdata[2]$_SDFFE_PN0P_``      ``u_reg_port/cfg_rdata[2]$_SDFFE_PN0P_`` at   0.00
                                                       both corners
======== ============================================= ============================================= ===============

``make handoff-timing`` holds the hand-off SDC to sign-off. It times the
block alone at SS and FF, one corner a session, from the netlist, SPEF and
hand-off SDC of each mode in ``sta``, with the driving cell of the block's
sign-off on the inputs so that both sides see the same transitions. It
times the same netlist and SPEF with the flow's own constraints as sign-off
reads them, and fails where the worst setup or hold slack of a port group
differs from sign-off's by more than 1 ps. In run r26b the clk_core
reference register lies within 0.64 ps of sign-off's registers, every port
group is within 0.65 ps of sign-off, and the check passes. It missed by
1.85 ps in run r25 (release 1.6) and by 1.61 ps in run r24, where no
register of the block came within 1 ps of sign-off's at both corners.
Three other forms of the SDC were tried on those layouts and not kept
(run record r25, section 5).The difference is far below any margin that the top budgets from.

The following table gives the worst slack of each port group in run r26b,
in ps, as sign-off times it, and the largest difference of the hand-off
SDC's slack from it over the four figures of the row, positive where the
hand-off SDC is looser.

==================================== ========== ======== ======= ======== ======= ==========
Ports                                Mode       SS setup SS hold FF setup FF hold Difference
==================================== ========== ======== ======= ======== ======= ==========
rx_tdata, rx_tuser, rx_tvalid        func       41.0     61.6    276.5    17.7    -0.64
rx_tready                            func       385.8    126.7   463.5    73.1    0.64
tx_tdata, tx_tuser, tx_tvalid        func       36.3     47.9    158.1    16.8    -0.64
tx_tready                            func       212.2    156.9   297.2    95.9    0.64
out_tready                           func       46.3     66.5    251.0    22.2    -0.65
out_tdata, out_tuser, out_tvalid     func       264.3    102.9   376.3    53.8    -0.65
cfg_req, cfg_we, cfg_addr, cfg_wdata func       1734.8   48.5    1981.3   16.1    0.00
cfg_ack, cfg_rdata                   func       2068.5   97.0    2182.3   47.0    0.00
scan_en, scan_in                     func       337.3    34.2    439.9    8.9     -0.64
scan_out                             func       301.1    136.2   406.8    71.5    0.64
rx_tdata, rx_tuser, rx_tvalid        scan_shift 2454.5   61.6    2690.0   17.7    -0.65
rx_tready                            scan_shift 2799.3   126.7   2876.9   73.1    0.64
tx_tdata, tx_tuser, tx_tvalid        scan_shift 2589.8   47.9    2711.6   16.8    -0.64
tx_tready                            scan_shift 2765.6   156.9   2850.6   95.9    -0.65
out_tready                           scan_shift 2509.7   66.5    2714.5   22.2    -0.64
out_tdata, out_tuser, out_tvalid     scan_shift 2727.7   102.9   2839.7   53.8    0.65
cfg_req, cfg_we, cfg_addr, cfg_wdata scan_shift 2334.8   48.5    2581.3   16.1    0.00
cfg_ack, cfg_rdata                   scan_shift 2668.5   97.0    2782.3   47.0    0.00
scan_en, scan_in                     scan_shift 1841.4   34.2    2241.9   8.9     -0.64
scan_out                             scan_shift 2692.8   136.2   2781.1   71.5    -0.42
==================================== ========== ======== ======= ======== ======= ==========

The SDC of the views first built from run r16 gave the budgets against the
clock at the block's pins. Timed in the same way, it differed from sign-off
in every group by the late arrival of sign-off's register in setup and by
the early one in hold. For clk_core these were 314.8 and 272.8 ps at SS
and 212.5 and 184.5 ps at FF, and for clk_cfg 169.1 and 147.7 ps at SS and
121.0 and 104.4 ps at FF. Input setup and output hold were looser by these
amounts, and input hold and output setup tighter, so that a top that read
that SDC saw hold misses of up to 247.4 ps at the inputs where sign-off has
none. ``make handoff-timing`` fails on that SDC in all 40 rows.

7.3 Timing models
-----------------

The models are written by ``write_timing_model`` from the routed netlist
and its SPEF, one corner a session, in the functional mode with
``scan_en`` left free, so that one model serves both modes. Each has setup
and hold arcs at every input and a clock-to-output arc at every output, to
clk_core or clk_cfg, and no path from an input to an output. The build fails
where an arc is missing. The raw resets have setup (recovery) arcs only,
because their release is synchronised inside and the SDC removes their hold
check. ``cfg_wdata`` bits 14, 15, 30 and 31 are read by no register and have
no arcs. The models do not depend on the port budgets, because
``write_timing_model`` times each input from an arrival of its own and each
output from the clock edge. Built with the SDC of section 7.2, they are
identical, byte for byte, to those built with budgets against the clock
pins.

The following table gives the models of run r16 (release 1.1) beside the
port budgets. The models of run r26b pass the project's models check, which
reads every arc at the specification's 5 fF load, and are not tabled here.
An input figure is the setup and hold, in ps, before and after the rising
edge at the block's clock pin. An output figure is the largest
clock-to-output, in ps from that edge, into the specification's 5 fF. The
budget is the outside delay of the SDC in the functional mode, with a
minimum of 0. The last row is clk_core's insertion delay from the project's
clock report of run r16.

==================================== ==== ======== ====== ============= ============= =============
Ports                                Dir  Clock    Budget SS            TT            FF
==================================== ==== ======== ====== ============= ============= =============
rx_tdata, rx_tuser, rx_tvalid        in   clk_core 390    157.3 / 155.2 98.4 / 144.0  65.4 / 140.3
rx_tready                            out  clk_core 390    436.9         328.5         270.1
tx_tdata, tx_tuser, tx_tvalid        in   clk_core 530    29.5 / 203.3  7.5 / 166.2   -6.2 / 148.7
tx_tready                            out  clk_core 530    448.7         339.7         282.8
out_tdata, out_tuser, out_tvalid     out  clk_core 440    543.7         419.2         355.7
out_tready                           in   clk_core 440    129.1 / 142.4 90.8 / 128.9  67.8 / 124.4
cfg_req, cfg_we, cfg_addr, cfg_wdata in   clk_cfg  1600   727.7 / 51.1  485.3 / 56.7  347.8 / 64.0
cfg_ack, cfg_rdata                   out  clk_cfg  1600   405.4         298.3         237.5
clk_core insertion delay                  clk_core max    340.6         267.0         235.6
                                                   350
==================================== ==== ======== ====== ============= ============= =============

In the models of run r12 (not read again on r16's) the clk_core tree path from the pin to the
registers runs from 244.7 to 332.8 ps at SS, 197.5 to 258.3 ps at TT and
170.8 to 228.7 ps at FF, and the clk_cfg tree path from 120.2 to 168.6,
101.5 to 144.7 and 92.2 to 132.4 ps. The scan ports have a budget of 390 ps
in the functional mode and 2.0 ns in scan shift. In the SS model of run
r18, ``scan_en`` needed 643.7 ps of setup to clk_core (2,688.5 ps in run
r16's, before the enable was timed), and it is held at 0 in the
functional mode. The clock-to-output of
``scan_out`` reaches 528.8 ps at SS.

7.4 Limits of the models
------------------------

The models carry no on-chip variation. ``write_timing_model`` sets the
SDC's derates aside (a model written without them is identical), while
sign-off times the block with 5% early and late, and 10% on the SRAM. The
check arcs are single values, and the clock-to-output arcs depend on the
output load only, with the clock pin taken as a sharp edge. The SRAM has a
typical-only timing view, so every figure of a path through an SRAM is an
estimate. The top must keep its own derate and margin on the block's arcs
for these reasons.

Each output's table in the models is that of the cell that drives the
port. The flow's ECO stage keeps every such driver to a buffer whose tables
start at or below the specification's 5 fF load, so that a top never reads
a model's first entries extrapolated; run r18's ``tx_tready`` had been
driven from a BUFx16f wire buffer whose tables start at 11.52 fF.

8 Pins
======

The signal pins of runs r11 and r12 are given in the following table, edge
by edge; the placed databases of the two runs are identical, byte for byte.
Pins on the west and east edges are listed from south to north, and pins on
the north and south edges from west to east. From and To give the pin's
extent along its edge, in um from the southwest corner of the die. A bus
takes one row where its bits lie next to each other on one edge and layer,
and in run r11 every such bus has its lowest bit at the From end. Pins are
placed in the placement step and do not move later, so the final database of
run r11 gives the same table.

The table is generated by ``scripts/pin_table.tcl`` from the placed database
of run r11 (``3_place.odb``) and must be regenerated, not edited::

    MARAPI_PIN_DATABASE=build/flow/results/asap7/marapi_ec/base/3_place.odb \
        openroad -no_splash -exit -no_init scripts/pin_table.tcl

.. Generated by scripts/pin_table.tcl from 3_place.odb (195 signal pins). Do not edit.

===== ===== =================== ===== ========= =======
Edge  Order Pin                 Layer From (um) To (um)
===== ===== =================== ===== ========= =======
west  1     ``rx_tdata[31:0]``  M4    87.360    102.408
west  2     ``rx_tuser[1:0]``   M4    102.864   103.368
west  3     ``rx_tvalid``       M4    103.824   103.848
west  4     ``rx_tready``       M4    104.304   104.328
north 1     ``tx_tdata[19:0]``  M5    42.768    77.928
north 2     ``tx_tuser``        M5    79.728    79.752
north 3     ``tx_tvalid``       M5    81.600    81.624
north 4     ``tx_tready``       M5    83.424    83.448
east  1     ``out_tdata[31:0]`` M4    87.360    102.408
east  2     ``out_tuser[1:0]``  M4    102.864   103.368
east  3     ``out_tvalid``      M4    103.824   103.848
east  4     ``out_tready``      M4    104.304   104.328
south 1     ``clk_core``        M5    36.864    36.888
south 2     ``clk_cfg``         M5    37.872    37.896
south 3     ``rst_core_n``      M5    40.848    40.872
south 4     ``rst_cfg_n``       M5    41.712    41.736
south 5     ``scan_en``         M5    42.624    42.648
south 6     ``scan_in[8:0]``    M5    43.536    50.760
south 7     ``scan_out[8:0]``   M5    51.648    58.872
south 8     ``cfg_req``         M5    59.712    59.736
south 9     ``cfg_we``          M5    60.624    60.648
south 10    ``cfg_addr[9:0]``   M5    61.536    69.672
south 11    ``cfg_wdata[31:0]`` M5    70.512    98.472
south 12    ``cfg_ack``         M5    99.312    99.336
south 13    ``cfg_rdata[31:0]`` M5    100.224   128.136
===== ===== =================== ===== ========= =======

9 Release 1.2
=============

Release 1.2 added the adaptation freeze, CONTROL bit 1 (interface
specification, section 2.2.1), as an ECO on the routed database of release
1.1. With FREEZE at 0 the block is the block of release 1.1, cycle for
cycle, and its ID register reads version 0x02. The RTL and testbench of the
change are patches under ``eco/freeze/``. Its ECO flow (``flow/freeze.mk``
and its scripts) and its sign-off configuration stay in the tree but are
not part of ``make``, and run at its tag (release-1.2, commit 796bfc3),
where ``make freeze-source`` applies the patches to a copy in
``build/freeze/src``. From release 1.3 on, the freeze is built from the
RTL (section 10).

9.1 What changes at the boundary
--------------------------------

The pins, their order, the outline and the grid are those of release 1.1,
and the LEF is the same file. The host sees CONTROL bit 1 and the new ID
version. A top that reads FREEZE must allow for the reset rules of the
interface specification, section 4: a core reset clears it.

9.2 Scan chains
---------------

The ECO adds two flip-flops, each to a chain whose length keeps the
clk_core chains within one flip-flop of each other. Every scan flip-flop
inverts, so each of the two chains changes its output polarity. The two
chains of release 1.2 (run r17b) that change are given in the following
table, which the scan shift check of that run measured. The other chains
are as in section 5.

===== ======== ========== =========== ==================================================
Chain Clock    Flip-flops Output      New flip-flop and its place
===== ======== ========== =========== ==================================================
0     clk_core 1,026      true        u_reg_port/ctrl_freeze, between
                                      u_tap_updater/start_line[3] and train_line[3]
8     clk_cfg  114        true        u_reg_port/control_freeze, between
                                      u_reg_port/nbins[9] and msg_data[10]
===== ======== ========== =========== ==================================================

9.3 Views
---------

At release 1.2's tag, ``make freeze-views`` builds its views from the
ECO's final database into ``build/freeze/views``, as section 7 describes, and
``make freeze-views-update`` copies the abstract and the three timing
models into ``eco/freeze/views/``, which release 1.2's sign-off compares
with a fresh build. The abstract is the same file as release 1.1's. The
timing models differ in their figures, because every net was routed again
(run r17b). The hand-off SDC of each mode names the reference registers
found on release 1.2's own layout
(``u_tap_updater/tap[2].component[1].shifted[15]`` for clk_core and
``u_reg_port/msg_data[36]`` for clk_cfg in run r17b), and
``make handoff-timing`` found every port group within 1 ps of sign-off's
timing there too.

10 Release 1.3
==============

Release 1.3 is laid out again from its RTL (run r18). ``make source``
copies the locked RTL and testbench of release 1.1 into ``build/src`` and
applies the freeze patches and then the latency patches
(``eco/latency/``), and ``design.json`` names that copy, so every build
starts from it. The function is that of release 1.2, with FREEZE and ID
version 0x02, except for the timing of a start-of-symbol bin after a
receive symbol cut short (interface specification, section 1.4).

10.1 What changes at the boundary
---------------------------------

The pins, their order, the outline and the grid are those of release 1.1,
and the LEF is the same file. The host sees FREEZE and ID version 0x02 as
in release 1.2. The scan chains change length (section 5), and
``scan_en`` is timed in scan shift (section 5). The timing models and the
hand-off SDC were those of run r18.

10.2 Latency
------------

A start-of-symbol bin that follows a receive symbol cut short no longer
waits for the word queues to be refilled: each queue reads word 0 of the
new symbol in the cycle that the start bin reaches the head of S0. Every
bin that meets no stall, and whose transmit symbol was transferred before
its receive start of symbol, leaves within 8 cycles, except after a train
symbol cut short at 2 to 8 bins whose last bin is followed at once by the
next start beat. Those bins wait for the taps that the cut symbol is
still adapting and left up to 16 cycles after their receive transfer in
the testbench. Release 1.4 narrows the wait to the update itself (section
11.2).

11 Release 1.4
==============

Release 1.4 is laid out again from its RTL (runs r20 and r21).
``make source`` applies, after the patches of release 1.3, the patches
under ``eco/wait/``. The function, the registers and ID version 0x02 are
those of release 1.3. Only the timing of bins after a receive symbol cut
short changes (section 11.2).

11.1 What changes at the boundary
---------------------------------

The pins, their order, the outline, the grid and the LEF are those of
release 1.1. The scan chains change length (section 5). The timing models
and the hand-off SDC are those of run r21 (section 7), and the models'
tables start at or below the 5 fF port load at every output.

11.2 Latency
------------

A bin waits only for a tap update that an earlier train symbol has not
finished, and then leaves at most 12 cycles after the output of the bin
whose update it waits for. This exceeds 8 cycles only when the bin is
transferred less than 4 cycles after that output, which a train symbol cut
short allows: up to 16 cycles after a single symbol cut at 2 bins, and 26
after two short train symbols back to back (interface specification,
section 1.4). The block closes a transmit symbol shorter than NBINS only
when it takes the next transmit start beat, so the bins of its receive
symbol can leave up to 16 cycles after their transfer (section 1.2 of the
same), and this delay adds to the wait. Every other bin leaves within 8
cycles. A receiver that cuts train symbols or transmit symbols short must
allow for these delays.

12 Release 1.5
==============

Release 1.5 is laid out again from its RTL (run r24). ``make source``
applies, after the patches of release 1.4, the patches under
``eco/queue/``, which mend the tap scheduler's write-back queue. A
write-back that is alone in its queue now gives way to a filter read of
its macro, and a read-modify-write that loses its macro to the read of
word 0 keeps its merged word and writes it as a full word once the macro
is free (block specification, section 5.2). The function, the registers
and ID version 0x02 are those of release 1.4.

12.1 What changes at the boundary
---------------------------------

No port, register or pin changes. The pins, their order, the outline, the
grid and the LEF are those of release 1.1. The mend changes timing only
inside the block. The scan chains hold 8,344 flip-flops, one more than
release 1.4's, for the scheduler's flag of a held write-back. Release
1.5's layout is that of run r24, which missed the clock insertion limit
(run record r24); release 1.6 replaces it (section 13).

12.2 Latency
------------

Without stalls, a bin leaves at edge 8 at the latest when its transmit
symbol had NBINS bins and was transferred before its receive start of
symbol. A bin that reads a tap word which a bin of an earlier train symbol
is still adapting waits for that update. With transmit symbols of NBINS
bins it then leaves at most 12 cycles after the output of the adapting
bin, which exceeds edge 8 only when it was transferred less than 4 cycles
after that output. After a transmit symbol shorter than NBINS, the bins of
its receive symbol can leave up to 16 cycles after their transfer, and
this delay adds to the wait (up to 18 cycles after the adapting bin's
output at T = 3). The largest latency measured is 26 cycles, for a full
symbol after train symbols of 2 bins and 1 bin back to back with transmit
symbols of one beat. A bin transferred in the edge after a single low
sample of ``out_tready`` can leave at edge 9, and a stall during an update
delays the bins that wait for it by up to 3 cycles. These rules are those
of the interface specification, sections 1.2 and 1.4.

13 Release 1.6
==============

Release 1.6 is release 1.5's RTL laid out again (runs r25a and r25). The
tree builder clusters the clock gates in groups of up to 10 within 60 um,
and the ECO stage moves a launching register up its tree only onto a net
near it (run record r25, sections 2 and 3). The function, the registers,
ID version 0x02 and the latency of section 12.2 are release 1.5's.

No port, register or pin changes, and the LEF is release 1.5's. The clock
arrives earlier at every register: the mean arrival that sign-off counts
the port budgets from is 282.5 ps at SS and 189.7 ps at FF, against 313.9
and 213.1 ps in release 1.5, so a top that balances its own clock against
the block's must take the timing models of release 1.6. The clock, power,
drop and scan figures of sections 2, 4 and 5, the timing models and the
hand-off SDC were those of run r25a.

14 Release 1.7
==============

Release 1.7 is laid out again from its RTL (run r26b). ``make source``
applies, after the patches of release 1.5, ``eco/host_queue/rtl.patch``,
which makes a host tap write wait while two write-backs are queued and,
at T = 4, gives the write-back queue a fourth entry (block specification,
sections 5.2 and 5.8). At T = 3 the queue keeps three entries, and the
scan chains hold the same 8,344 flip-flops as release 1.6. The function,
the registers, ID version 0x02 and the latency of section 12.2 are
release 1.6's.

No port, register or pin changes, and the LEF is release 1.6's. The clock
arrives earlier at every register: the mean arrival that sign-off counts
the port budgets from is 266.9 ps at SS and 180.3 ps at FF, against 282.5
and 189.7 ps in release 1.6, so a top that balances its own clock against
the block's must take the timing models of release 1.7. The clock, power,
drop and scan figures of sections 2, 4 and 5, the timing models and the
hand-off SDC are those of run r26b (section 7). The four-state reset check
of r26b's final netlist fails and its cause was not found (release notes,
section 10.3).
