==================================
Marapi-EC block specification
==================================

1 Design
========

Marapi-EC is a per-subcarrier frequency-domain echo canceller for one 96 MHz
full-duplex DOCSIS upstream OFDMA channel. For every receive FFT bin it
subtracts the echo predicted from the transmit reference bins of the current
and the previous T - 1 symbols, and on train symbols it adapts the taps with a
sign-free LMS step. It is hardened as one flat hard macro, ``marapi_ec``, on
ASAP7 and runs at 1.024 GHz, ten times the 102.4 MHz channel sample clock.
The node SoC carries twelve instances.

The block processes one bin per clock cycle through a symbol burst of up to
1,920 bins on a 50 kHz grid. The taps per subcarrier, T, are a top-level
parameter ``TAPS``. The planned value is 3 and the accepted range is 2 to 4.
T sets the number of SRAM macros (2T) and most of the area.

The following parameters are derived from T.

============================ ======================= ===== ===== =====
Quantity                     Rule                    T = 2 T = 3 T = 4
============================ ======================= ===== ===== =====
Bins per tap word, B         floor(256 / 28T)        4     3     2
Tap words                    ceil(1920 / B)          480   640   960
Tap words per macro          ceil(words / T)         240   214   240
History words per symbol     1920 / 12               160   160   160
History slots                T + 1                   3     4     5
History slot stride, D       ceil(160 / T)           80    54    40
History words per macro      D x (T + 1)             240   216   200
SRAM macros                  2T                      4     6     8
============================ ======================= ===== ===== =====

2 Ports
=======

Every output is driven straight from a flip-flop. All port budgets count
from the mean clock arrival at the registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 5 fF. The ports are listed in
the table below, and their protocol is given in the interface specification.

================ ===== ===== ========= ========= =========================================
Port             Dir   Width Clock     Edge      Use
================ ===== ===== ========= ========= =========================================
clk_core         in    1               south, W  Core clock, 1.024 GHz
clk_cfg          in    1               south, W  Register port clock, 250 MHz
rst_core_n       in    1               south, W  Core reset, active low
rst_cfg_n        in    1               south, W  Register port reset, active low
rx_tdata         in    32    clk_core  west      I in [15:0], Q in [31:16]
rx_tuser         in    2     clk_core  west      [0] start of symbol, [1] train
rx_tvalid        in    1     clk_core  west
rx_tready        out   1     clk_core  west
tx_tdata         in    20    clk_core  north     I in [9:0], Q in [19:10]
tx_tuser         in    1     clk_core  north     Start of symbol
tx_tvalid        in    1     clk_core  north
tx_tready        out   1     clk_core  north
out_tdata        out   32    clk_core  east      I in [15:0], Q in [31:16]
out_tuser        out   2     clk_core  east      Copy of the bin's rx_tuser
out_tvalid       out   1     clk_core  east
out_tready       in    1     clk_core  east
cfg_req          in    1     clk_cfg   south
cfg_we           in    1     clk_cfg   south
cfg_addr         in    10    clk_cfg   south     Word address
cfg_wdata        in    32    clk_cfg   south
cfg_ack          out   1     clk_cfg   south
cfg_rdata        out   32    clk_cfg   south
scan_en          in    1     both      south     Scan shift enable
scan_in          in    9     both      south     Chains 0 to 7 on clk_core, 8 on clk_cfg
scan_out         out   9     both      south     Tied low until scan insertion
================ ===== ===== ========= ========= =========================================

The port budgets of the functional mode are given in the next table. In the
scan shift mode every port has 2.0 ns each way and both clocks run at 5.0 ns.

============== ============ ============= =====================================
Ports          Input delay  Output delay  Logic left behind the port at SS
============== ============ ============= =====================================
rx\_           390 ps       390 ps        about 557 ps
tx\_           530 ps       530 ps        about 417 ps
out\_          440 ps       440 ps        about 507 ps
cfg\_          1.6 ns       1.6 ns        about 2.2 ns of the 4 ns period
============== ============ ============= =====================================

3 Arithmetic
============

3.1 Cancellation
----------------

X is the 10-bit transmit reference bin, W a 14-bit tap per component with 13
fraction bits, r the 16-bit receive bin, k the bin index and n the symbol
number. For each component separately

.. code-block:: text

   S  = sum over t = 0 .. T-1 of  W[k,t] x X[k,n-t]        (complex, exact)
   y  = sat16( floor( (r x 2^13 - S + 2^12) / 2^13 ) )

The value before the shift needs 30 signed bits, because abs(r x 2^13)
reaches 2^28 and abs(S) reaches T x 2^23. Saturation clips to -32,768 and
32,767.

3.2 Adaptation
--------------

On every bin of a train symbol each tap is updated with the product of the
output and the conjugate of its transmit bin

.. code-block:: text

   P  = y x conj(X[k,n-t])  = (yI XI + yQ XQ) + j (yQ XI - yI XQ)
   W' = sat14( W + floor( (P + 2^(s-1)) / 2^s ) )     per component

where s is the programmed step (8 to 23). A component of P needs 27 signed
bits. The update uses the same W that produced y. Saturation clips to -8,192
and 8,191.

3.3 Framing
-----------

The following rules decide which bins are cancelled and trained.

* A start-of-symbol beat (``rx_tuser[0]`` high) starts bin 0 of a new
  symbol. Its ``rx_tuser[1]`` decides whether the whole symbol trains.
  The train bit of the other beats is copied to ``out_tuser`` but is not
  used.
* The step s, NBINS and the enable are sampled when the start-of-symbol bin
  enters stage S1, and travel with each bin of the symbol, so a register
  write never changes a symbol in flight. A pending tap clear is sampled in
  the same way at the next numbered receive start of symbol.
* A receive symbol is numbered only if a transmit start of symbol has been
  transferred since the core reset, on the same edge or earlier. An
  unnumbered symbol passes with y = r and no update, and sets the status bit
  RX_UNFRAMED. Numbering starts at 0 with the first numbered symbol, and the
  first transmit symbol after reset is symbol 0. The transmit reference must
  therefore lead the receive symbol by less than one symbol period.
* Bins before the first start of symbol, and bins at k >= NBINS, pass with
  y = r and no update. They set RX_UNFRAMED and, in a numbered symbol,
  RX_OVERLENGTH.
* While the enable is low, bins pass with y = r and no update.
* From release 1.2, FREEZE (CONTROL bit 1) is sampled with the enable at the
  start of symbol. A symbol whose FREEZE is 1 is cancelled with the taps
  that it finds and writes back no tap, train symbol or not. Its
  ``out_tuser`` is unchanged. In the bin sequencer the start beat's train
  bit is gated by the sampled FREEZE on its way into the train logic only.
* X of a symbol that has not been received since reset or since a tap clear
  reads as zero. X of bin k of a symbol whose transmit length is at most k
  reads as zero (see 5.4).

4 Pipeline
==========

4.1 Filter stages
-----------------

A receive transfer at edge 0 reaches the output register at edge 5 and can
leave on edge 6, so the latency is 6 cycles against the limit of 8. The
stages are listed below.

====== ====================================================================
Stage  Work
====== ====================================================================
S0     Two-entry receive buffer at the west edge, bin counter and framing
S1     W (T x 28 bits) and X (T x 20 bits) of bin k selected from the word
       queues and registered at the multipliers
S2, S3 4T signed 14 x 10 products, partial products compressed to sum and
       carry
S4     r x 2^13 and the 2T products of each component added (30 bits)
S5     Round and saturate into the output register, which drives out_tdata
====== ====================================================================

A stage of 976.5 ps holds roughly 800 ps of logic at SS after clock to
output, setup, 30 ps uncertainty and the 5% derate, so each multiply is split
over two stages.

4.2 Update stages
-----------------

The updater takes y from its own register, loaded at the S4 to S5 step and
enabled by ``run``. It never reads S5 or the skid, because those advance on
``out_tready`` and would pair one bin's error with another bin's X during a
stall. W, X, the step, the train flag and the word position of each bin
travel in a delay line beside the filter (D2 to D4), so they meet y at the
same edge.

====== ====================================================================
Stage  Work
====== ====================================================================
Y5     y register of the updater, with W, X and the bin's tags
U1     4T signed 16 x 10 products, partial products compressed
U2     P per tap and component (27 bits)
U3     Rounding shift by s
U4     W + shifted P, saturated to 14 bits
WB     Tap word assembly and write-back request to the scheduler
====== ====================================================================

A trained bin that enters S1 at edge 1 is in U4 at edge 9. Its word is
requested for write-back once its last lane has passed U4, and is written at
edge 10 or later.

5 Memories
==========

5.1 Macros
----------

There are 2T macros of the kit's ``fakeram7_256x256`` (256 words of 256
bits), all single-port, written as whole words and read with one cycle of
latency. The kit's model drives ``rd_out`` to X when ``ce_in`` is low, so
read data is captured on the cycle after the read by the delayed read enable,
and this capture is never gated by the stall. Every macro sits behind the
wrapper ``marapi_sram``, which forces ``ce_in`` low while ``scan_en`` is
high. The macro's Liberty view is typical only, so it carries a 10% derate
and every figure that depends on it is an estimate.

5.2 Tap memory
--------------

A tap word holds B bins of T taps. Lane b (bin k = wB + b) tap t occupies
bits [28(bT + t) + 27 : 28(bT + t)], with I in the low 14 bits and Q in the
high 14 bits. The remaining high bits are written as zero. Bin k is in word
w = floor(k / B), stored in tap macro w mod T at address floor(w / T).

At full rate each macro sees one read and one write-back every T x B cycles.
The scheduler gives each macro, in each cycle, to the first of the following
that wants it:

1. the write cycle of a write-back or of a host write;
2. the read cycle of a partial write-back (a read-modify-write);
3. a filter read (prefetch);
4. the read cycle of a host access.

A write-back that is alone in its queue gives way to a filter read of its
macro. The read of word 0 that a waiting start-of-symbol bin needs goes
ahead of every write-back (section 5.6), and takes the macro even from a
read-modify-write that has already read. That write-back keeps its merged
word in the write data register and writes it as a full word once the macro
is free, so it never reads twice. Otherwise a read-modify-write holds filter
reads off its macro from its read to its write, so no filter read falls
between them. Every write-back is performed in order. The write-back queue
has three entries, four where a tap word holds two bins (T = 4), and the
updater is never held back for it. A host write holds the queue head for
the two cycles of its read, so it starts only while at most one full
write-back is queued. From such a start to the write of a partial
write-back behind it, which the read of word 0 can defer, a symbol cut
short closes at most three more words at two bins a word and two at three
or more.

5.3 Cleared words
-----------------

Each tap word has a cleared flag in flip-flops. A core reset and a tap clear
set every flag. A read of a word whose flag is set returns zero, and any
write of the word clears its flag. A tap clear therefore takes effect in one
cycle, with no sweep of the memory, and the receive stream never waits for
it.

5.4 History memory
------------------

History memory holds T + 1 symbols in slots j mod (T + 1). A history word
holds 12 transmit bins of 20 bits, lane i in bits [20i + 19 : 20i] with I in
the low 10 bits, and bits 255:240 zero. Word w (w = 0 to 159) of symbol j is
stored in history macro (j + w) mod T at address floor(w / T) + D x (j mod
(T + 1)).

For any word w the T symbols n - T + 1 to n that symbol n reads lie in T
different macros, so one read cycle fetches all of them, and the crossbar
routes macro (n - t + w) mod T to tap t. Symbol n + 1 is written into the
macro that holds symbol n - T + 1 of the same word, at another address, in a
cycle that the reader does not use.

Each slot has a valid flag and a length. The writer sets the valid flag and
takes the NBINS last loaded into the core as the length when it accepts a
transmit start of symbol. If the next start of symbol comes before NBINS
bins, the length becomes the number of bins received and the last partial
word is written. Transmit bins past the
length are dropped and set TX_OVERLENGTH. Transmit beats before the first
start of symbol are dropped and set TX_UNFRAMED. In the reader, tap t of bin k
reads zero when its slot is not valid or when k is not below the slot's
length.

5.5 Transmit and receive order
------------------------------

The writer accepts transmit symbol j only while j <= n + 1, where n is the
latest receive symbol that has entered S1 (n = -1 after reset). It therefore
never overwrites a slot that is still read, and never fills slots ahead of
the first receive symbol. A receive bin never enters S1 before the X and W
words that hold it are in the word queues. The reader waits for word w of the
current transmit symbol until the writer has written it, or has closed the
symbol shorter than that. The writer closes a transmit symbol shorter than
NBINS only when it takes the next start beat, so the bins of the matching
receive symbol can wait for that close, even when every beat of the symbol
came early (interface specification, section 1.2).

5.6 Word queues and prefetch
----------------------------

The tap scheduler keeps a queue of three tap words and the history reader a
queue of two history word sets (T x 240 bits), each entry tagged with its
word index and the parity of its symbol. A queue entry is counted from the
cycle its read is issued. The fetchers run ahead of S1 in word order. When a
fetcher has issued the last word of symbol n (from NBINS of n), it continues
with word 0 of symbol n + 1, so the start-of-symbol bin normally finds its
words waiting and the latency stays at 6 cycles. NBINS is at least 24, so
words 0 and 1 of a symbol exist before its NBINS is known.

When a numbered start-of-symbol bin is at the head of S0 and a queue holds
another symbol, because the receive symbol before it ended early, that queue
is flushed in the same cycle, its reads in flight are discarded, and word 0
of the new symbol is read at once, ahead of any write-back of its macro
(section 5.2). The start bin takes lane 0 from the captured read data, or
from a write-back copied into the entry, while its entry is still filling,
so it leaves at edge 8 at the latest.

A filter read never waits for a write-back. Write-backs of its word that have
left the updater and are not yet done, including one that leaves in the cycle
of the read, are copied from the write-back queue into the new entry in the
next cycle. After a train symbol cut short, a tap word can also be queued
while trained bins of that symbol are still in the updater. Each later
write-back of the word then writes its lanes into the entry, and S1 does not
read the entry until no update of the word is left in the updater. The
updater closes the last word of a symbol cut short, with the lanes that it
has, as soon as the next bin in S1 to U3 is a start-of-symbol bin. A bin that
needs a tap which an earlier symbol is still adapting therefore waits for that
update and for nothing else. It leaves at most 12 cycles after the output
of the bin whose update it waits for, which exceeds the latency limit only
when it is transferred less than 4 cycles after that output, as after a
train symbol cut short. After a transmit symbol shorter than NBINS the
delay of section 5.5 adds to the wait. The interface specification,
sections 1.2 and 1.4, gives the largest latencies that these cause.

5.7 Tap clear
-------------

A tap clear that takes effect at receive symbol m sets every cleared flag,
forces the tap words already queued for m to zero, drops every write-back of
a bin of an earlier symbol, and marks symbols m - T + 1 to m - 1 empty.
Symbol m keeps its history if the writer has already accepted it. The result
therefore does not depend on how far the transmit stream runs ahead.

5.8 Host tap access
-------------------

A host access names bin k and tap t. A host read returns the tap from a read
of its word and does not wait for the pipeline. A host write is a
read-modify-write of the word. It waits while its word is in the pipeline of a
train symbol or waiting for write-back, and while two write-backs are
queued (section 5.2). A word that is only queued is not
waited for: the write also patches the queued copy. If a trained bin of the
written tap enters S1 between the read and the write, the write is done again
after that bin's write-back. A host write therefore lands either before the
filter's read of the word in a symbol or after that symbol's write-back of it,
never between. Which of the two happens is free. An access that has not
written its word within 4,096 clk_core cycles of its arrival is dropped
without writing, and is answered with the status bit TAP_TIMEOUT. A dropped
read returns 0. An access that arrives while the scheduler still holds one
that a configuration reset dropped waits for that one to end, and its 4,096
cycles count from then.

6 Flow control, stall and skid
==============================

``out_tready`` is registered at the east edge (R0). The output register S5 and
a two-entry skid behind it form a three-entry queue controlled by
``out_tready`` directly. Every other stage, both word queues' consumers, the
writer and all 2T macro enables advance only when ``run`` is high. ``run`` is
R0 registered once more into one replica for each unit region (R1), kept
apart through synthesis.

If ``out_tready`` is sampled low at edge e, the stages still advance at e and
e + 1 and are frozen from e + 2, so exactly two bins enter the skid. When
``out_tready`` returns, the skid drains in the two cycles before the pipeline
moves again, so no bubble is added. Input bubbles travel as valid bits and do
not stop the pipeline.

``rx_tready`` and ``tx_tready`` are register outputs whose next value is R0
combined with the room in the two-entry input buffers, so they predict ``run``
one cycle ahead. At most two receive transfers follow a fall of
``out_tready``. These paths close as single-cycle paths with no exception.

Pipeline registers are frozen through clock gates (``marapi_clock_gate``, an
integrated clock gate whose test enable is ``scan_en``). Read data capture,
the cleared flags and the register port sit on ungated or separately enabled
clocks.

7 Register port, resets and crossings
=====================================

The register file lives on clk_cfg. A transfer is a request held with stable
address and data until a one-cycle acknowledge, which carries read data.
Control values (enable, step, NBINS and, from release 1.2, FREEZE) and tap clears reach clk_core through a
toggle handshake whose toggle passes three synchroniser stages, and take
effect at the next receive start of symbol, a tap clear at the next numbered
one. Host tap accesses and status reads cross the same handshake and are
acknowledged after completion.

Each reset is asserted asynchronously in its own domain and released through a
two-stage reset synchroniser. Each reset is also synchronised into the other
domain, where it clears that domain's end of every crossing synchronously, one
stage ahead of the toggle. A reset of one domain alone can therefore neither
replay an old request nor fake an acknowledge. A tap access that the core has
taken when a configuration reset begins still completes or times out. After
either reset the register port loads every control value into the core again
before it accepts the next transfer. Until the first load after a core reset,
``rx_tready`` and ``tx_tready`` stay low.

8 Floorplan
===========

The outline is set at the first synthesis from 52% utilisation (cells and
macros over the core) and an aspect ratio of 1.3 wide, and is frozen at RTL
freeze. The RTL is frozen at commit 4486d0d. The frozen outline is a die of
248.292 x 191.97 um (47,664.6 um2) around a core of 243.972 x 187.65 um
(45,781.3 um2), with a margin of 2.16 um on every side. Each macro is 33.25 x 84 um with all its signal pins on one 84 um
edge on M4 and its supply stripes on M4. M4 routes horizontally only, so
every macro stands upright (R0, MX, MY or R180) with its pin edge vertical,
and M5 straps cross its supply stripes.

================ ============================================ ===============
Macro            Place                                        Pin edge faces
================ ============================================ ===============
history H0       west column, southwest corner                east
history H1       west column, northwest corner                east
history H2       north edge, about 50 um east of H1           west
tap T0           east column, southeast corner                west
tap T1           east column, northeast corner                west
tap T2           south edge, about 50 um west of T0           east
================ ============================================ ===============

The columns are flush with the corners, so the gap between the two macros of
a column is the core height less 168 um. The receive pins sit in the west gap
and the output pins in the east gap, which need about 4 um each, so the plan
holds for a core at least 174 um high. The transmit pins sit on the north
edge at the mouth of the history pocket. The register port, resets and scan
ports sit on the south edge between the clock corner and T2. The history
writer and reader sit in and below the history pocket, where the three
history buses meet. The filter runs west to east through the central band.
The tap queues, updater and scheduler sit in the tap pocket and beside the
east column, so the error return stays short.

9 Clock, power and cells
========================

The clk_core tree starts at the southwest pin and must reach every register
within 350 ps with at most 80 ps of skew. The farthest sinks are about 335 um
away, which costs about 325 ps with the trunk on M5 or above, so the trunk is
routed high and buffered with large drivers. SRAM clock pins are balanced
with the register tree. Insertion delay is the latest arrival of the rising
clock edge at a register or SRAM clock pin, counted from the clk_core pin,
with the 5% derate. Skew is the spread of those arrivals. Both are measured
at SS, TT and FF in both modes on the routed block.

The tree builder puts the SRAM clock pins and the clock gates on a macro
tree that it balances against the register tree only at its root, with
delay buffers before the root of whichever tree is faster. The flow
therefore takes the six SRAM clock pins off the builder and, once the tree
is built, gives each its own buffer at the level of the leaf buffers, fed
from the net that feeds the nearest leaf buffer of the ungated tree. The
builder clusters the clock gates in groups of up to 10 within 60 um, which
shortens the wires of their tree: on run r24's placement it reached their
clock pins at 195 ps on average instead of 228, and four delay buffers
went before the register tree's root instead of seven (run record r25,
sections 2 and 4). Leaf
nets that span more than 70 um (half perimeter) are split in two. Each clock
gate, and then each leaf driver within its own gated branch, is moved to an
earlier net or given a delay buffer until the median arrival of its sinks
is within 8 ps of the median of all sinks.

The block is one flat hard macro with no partition inside it, so sign-off
times it flat and no timing across a hierarchy of partitions applies.

The grid has M1 and M2 rails, M5 and M6 straps (which reach the macros' M4
pins), M7 straps, and M8 and M9 straps at the chip grid's pitch with the
supply pins on M9. Signals use M2 to M7. The static drop limit is 2% per rail
with each SRAM counted at 5 mW.

LVT is the base flavour for flip-flops and logic. The clock tree buffers are
SLVT, because the LVT tree reached the farthest registers about 90 ps later
(clock trial of run r06). SLVT serves critical paths as well, up to 25%
of the cells in all. RVT is allowed where slack is ample.

10 Verification figures
=======================

The testbench prints four figures, of which the limits hold three to at
least 1000, at most 8 and at most 2.

======================== ==================================================
Figure                   Definition
======================== ==================================================
bins_per_kcycle          1000 x bins / cycles, cycles counted inclusively
                         from the first to the last output transfer of each
                         symbol of the workload run (one bubble gives 999);
                         the lowest symbol counts
latency_cycles           Largest number of cycles from a bin's receive
                         transfer to its output transfer, over the bins for
                         which ``out_tready`` was high at every edge between
                         the two and whose transmit symbol was complete
                         before their receive start beat, and that do not
                         wait for a tap update; printed by every run
wait_latency_cycles      The same over the bins that wait for a tap update
                         (0 when there are none); printed by every run, not
                         held to a limit of its own
stall_accept_bins        Largest number of receive transfers on or after the
                         first edge at which out_tready is sampled low, while
                         it stays low
======================== ==================================================

The testbench also fails by itself at these limits, so that the gate-level
runs of the synthesised and final netlists hold them too. The workload run
fails on a symbol below 1000 and when it measures no symbol. Every run fails
on a bin of the latency figure later than 8 cycles, when it has no such bin,
on a waiting bin that leaves more than 12 cycles after the output of the bin
whose update it waits for, and on a third receive or transmit transfer after
``out_tready`` is sampled low. A bin waits for a tap update when it, or a bin
before it, reads a tap word that a bin of an earlier symbol adapted, and the
output of that adapting bin plus 12 cycles lies more than 8 cycles after the
bin's own receive transfer (interface specification, section 1.4). The
vectors mark every receive bin that adapts its tap word. The latency
figure takes a bin as unstalled when ``out_tready`` is high from its
transfer to its output, which misses the frozen edge that a low sample in
the edge before the transfer gives (interface specification, section 1.4).
None of the twelve runs has a bin late for that reason, and random runs
with cut symbols and random ``out_tready`` do (run record r24, section 6). Two faults of the sign-off configuration show the workload run failing. ``rx_bubble_per_symbol`` lowers
``rx_tready`` for one cycle after each start of symbol, which gives 999 on
every symbol. ``start_bin_held`` holds each start-of-symbol bin three more
cycles in S0, which gives a latency of 9 cycles at an unchanged rate.

The sign-off command runs the testbench at the block's T = 3 only, so the
queue case runs the same testbench at T = 4 (``tests/taps/run.sh``, part of
``make test``). Its vectors come from the model with four taps: a train
symbol cut at 7 bins whose write-backs meet the next symbol's read of word
0, a cut at 5 bins whose next symbol reads the partial word 2 right after
it, and about 20,000 cycles of random train symbols cut within four tap
words, with bin 1 held back, random gaps, FREEZE writes, tap reads and
resets. Every bin is held to the rules above. Release 1.4's RTL fails the
case on the scheduler's assertion that no write-back overflows its queue.

The gate simulation check of run r16 (commit 233ed40, release 1.1) ran all
twelve bench runs of the present testbench on the synthesised netlist and on
the final netlist, each from three random starts and from all ones. All 96
simulations passed. Release 1.2 runs its own patched testbench on its own
synthesised and final netlists in the same way, and in its run r17a all 96
simulations passed as well. In run r18 of release 1.3 the framing run
failed on both netlists from every start, on the same late bins as on the
RTL (interface specification, section 1.4), and the other 88 simulations
passed.

10.1 Derived rules
------------------

Besides the model's results, the testbench checks the following rules, which
follow from sections 5.8 and 7 and from the interface specification.

* The register port leaves its reset at the second rising edge of clk_cfg
  after ``rst_cfg_n`` rises, and its two-stage copy of ``rst_core_n`` first
  samples at the third. A core reset that begins between the second and the
  third edge is therefore never seen running and leaves CORE_RESET clear,
  and one that begins between the third and the fourth edge sets it. The
  reset_traffic run holds ``rst_cfg_n`` low for 36 ns, ending 1 ns after a
  clk_cfg edge, and lowers ``rst_core_n`` 9 ns and 13 ns after it rises.
* A tap access with k >= 1920 or t >= T is acknowledged within 64 clk_cfg
  cycles of its request, even while the tap scheduler still holds an
  earlier access that a configuration reset has dropped. The reset_traffic
  run reads tap 3 of bin 5 in that state.
* A host write whose macros are released near the 4,096-cycle timeout
  either lands with TAP_TIMEOUT clear or is dropped with TAP_TIMEOUT set.
  The status read after it and the tap read back later must agree. The host
  run releases ``out_tready`` 4,093, 4,094, 4,095, 4,096 and 4,097 clk_core
  cycles after the clk_cfg edge that samples the write, each on its own bin
  (1200 to 1204). At 4,093 the write completes two cycles before the limit
  and at 4,097 it is dropped. The three releases between them end the access
  in the last cycles before the limit or at it. All five must pass.

10.2 Mutant survivors
---------------------

The mutant check on the present RTL catches 28 of 30 mutants over all modules
and 17 of 20 in control logic, and proves mutants 10 and 98 equivalent itself.
Earlier draws were made on older RTL and numbered their mutants differently,
so their survivors are not carried over. A write-back goes ahead of a fetch
of its macro only with another write-back queued behind it, which none of
the earlier runs reached. The host run therefore ends with symbols of 25
bins, whose last two tap words are written back in successive cycles while
a host write holds their macro and the next symbol's fetch waits for it.
Mutant 5, which grants the fetch as well, is caught there.

The five survivors of the present draw are equivalent, because the change
cannot reach an output from reset. Each reason rests on invariants that the
unbounded proofs of ``tests/invariants/run.sh`` (SymbiYosys) establish on the
RTL. In these proofs ``scan_en`` is low, each clock gate acts as the enable of
the flip-flops that it clocks, and the clk_cfg registers and the SRAM read
data are free inputs. A proof of one unit alone also leaves the unit's inputs
free, apart from the assumption that the table names. NBINS is taken between
24 and 1920, as the register port stores it. The next table lists the
survivors with their status.

===== ======================== ===== ============================== ==========================================
No.   Module                   Line  Change                         Status
===== ======================== ===== ============================== ==========================================
19    marapi_hist_writer       351   ``close_symbol`` stuck at 0    Equivalent. A symbol that a start beat
                                     in ``ended_next``              closes early never sets ``slot_closed``,
                                                                    which only the history reader reads, in
                                                                    ``own_ready`` and ``first_ready``. A proof
                                                                    of the writer alone, with a write granted
                                                                    only while it is requested, shows that a
                                                                    valid, closed slot holds at least
                                                                    ``slot_length`` / 12 words. A proof of
                                                                    the reader alone shows that ``fetch_bin``
                                                                    is 12 x ``fetch_word``. Where the flag is
                                                                    set, the word-count or length term of
                                                                    ``own_ready`` is therefore true, and the
                                                                    word count in ``first_ready`` is nonzero
                                                                    unless the length is zero. Neither
                                                                    decision depends on the flag.
22    marapi_tap_scheduler     427   Address bit 0 inverted in the  Equivalent. At a flush entry 2 keeps its
                                     flush's clear of               forwarded-lane flags. The flags of entry
                                     ``entry_forward``, so the      2 are read only while it is filled or is
                                     clear of entry 2 goes to an    the head, and a flush leaves it free. A
                                     entry that does not exist      proof of the scheduler alone, assuming
                                                                    that a tap word is popped only while the
                                                                    head is valid or filling, shows that flags
                                                                    loaded with any value at a flush agree
                                                                    with the RTL's whenever entry 2 is
                                                                    allocated, because the read that
                                                                    allocates it clears them. It also shows
                                                                    that an entry is ready or filled only
                                                                    while allocated, and that ``head_copy``
                                                                    equals ``head_entry``. A bin that takes
                                                                    taps enters S1 only while the head is
                                                                    ready or filling, so it reads the same
                                                                    flags. A pass bin has its taps zeroed,
                                                                    and the W of a bubble travels with a
                                                                    clear valid and train flag to no output.
90    marapi_tap_scheduler     424   Constant 0 inverted in the     Equivalent, as 22. At a flush entry 2
                                     ``start_flush`` branch, which  keeps its flags and adds the lanes of its
                                     enables the copy from the      copy, and the same proof covers any value
                                     write-back queue into entry 2  that a flush leaves in them.
101   marapi_hist_writer       179   ``next_symbol == rx_symbol``   Equivalent. A proof of the whole block
                                     stuck at 0 in ``admit``        shows that ``next_symbol`` is never
                                                                    ``rx_symbol`` once a receive symbol has
                                                                    entered S1. Receive symbol n enters S1
                                                                    only with word 0 of transmit symbol n in
                                                                    the history queue, which the reader
                                                                    fetches only from a valid slot, and the
                                                                    slot of n is emptied at the start of n - 1
                                                                    unless the writer has taken n. The term
                                                                    is therefore false wherever ``admit``
                                                                    uses it.
104   marapi_hist_reader       428   ``!restart`` stuck at 1 in     Equivalent. ``restart`` is high only in
                                     ``capture``                    the cycle after the first transmit start
                                                                    beat since a core reset. The fetcher is
                                                                    idle until then and issues no read, so
                                                                    ``read_valid`` is low in that cycle. A
                                                                    proof of the whole block shows that the
                                                                    two are never high together, so
                                                                    ``capture`` equals ``read_valid``.
===== ======================== ===== ============================== ==========================================

10.3 Host timeout in the idle cycle
-----------------------------------

The host run's releases at 4,094, 4,095 and 4,096 failed on the RTL at
commit 4486d0d. The write landed and TAP_TIMEOUT was set as well, because
``host_abort`` rose again in the idle cycle after an access that ended at
the limit. Commit 3339f4a holds ``host_abort`` off in HOST_IDLE, and the
host run passes at all five releases.
