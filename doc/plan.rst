Mweru-FDB plan
==============

Mweru-FDB is the forwarding database of a 24-port Gigabit switch. Two ingress pipes of twelve ports each
send one lookup request per clk_core cycle. Each request is hashed into ``NUM_BANKS`` d-left banks, the
stored tags are compared, the source port's 802.1X state is checked, and a 24-bit result returns exactly
seven cycles later. Source lookups that miss feed an update engine, which is the only writer of the
table. The engine also relocates entries when a key's candidate rows are full, handles station moves and
per-port address limits, ages entries out, clears the table after a core reset and executes the
configuration commands that arrive in band on clk_mgmt. What is seen at the ports is specified in the
interface note. This note is the specification of the inside, with its floorplan and clocking.

Table
-----

A bank is two 512x32 macros at one address, so one row holds a 64-bit entry. The key is
``{vid, mac}``. Its tag is ``{vid, mac[47:9]}`` (51 bits, ``tag[50:39]`` is the VID). Bank ``b`` indexes
with

``row_b = mac[8:0] ^ F_b(tag)``

where bit ``i`` of ``F_b(tag)`` is the parity of ``tag & HASH_ROWS[b][i]``. The map from the key to
``{tag, row_b}`` is invertible, so an entry stores only the tag, and the key is recovered as
``mac[8:0] = row_b ^ F_b(tag)``. Each row of each matrix has 25 ones, so a row bit is a 26-input XOR, five
levels of two-input gates. The matrices are constants in ``fdb_hash_pkg``, written by
``scripts/gen_hash.py`` from a fixed seed; bank ``b`` uses entry ``b`` whatever the bank count.

Entry layout
~~~~~~~~~~~~

========== ===== ========================================================
word, bits field meaning
========== ===== ========================================================
w0 30:0    tag   ``tag[30:0]``
w0 31      p0    even parity of word 0
w1 19:0    tag   ``tag[50:31]``
w1 24:20   port  egress port
w1 25      v     valid
w1 26      s     static
w1 27      sec   secure
w1 30:28   age   age, 0 to 6
w1 31      p1    even parity of word 1
========== ===== ========================================================

Word 0 lives in the low macro and word 1 in the high macro of the bank. Each word compares its part of
the tag on its own, so the tag match is two partial matches of 31 and 20 bits that meet in one AND.
Valid, static and port share word 1 and its parity bit, so the scanner can trust the port of an entry
whose word 1 parity is good even when word 0 is corrupt. A row is free when valid is 0 and both parities
are good. A row with bad parity in either word is occupied for learning.

Lookup pipeline
---------------

Each pipe has the same seven stages. A request sampled into S0 at edge ``n`` is sampled by the receiver
as a result at edge ``n + 7``.

===== ====================================================================================
stage work
===== ====================================================================================
S0    input register, no logic ahead of it
S1    hash to every bank's row, port-0 write grant, compare of the key against the queued
      learns and the write granted for S2
S2    row registers drive the macro address pins, the macros capture
S3    macro read, data after the falling edge, bank read register at the data pins
S4    partial tag match per word, parity, read-during-write bypass
S5    merge across banks, 802.1X and limit checks, learn, move, refresh and trap requests
S6    result register at the result pins
===== ====================================================================================

Pipe 0 reads on macro port 1 (read-only) and pipe 1 on port 0 (read-write). A lookup always wins its port.
A table write is granted in S1 for S2 exactly when pipe 1 has no request in S1. Engine reads use port 1
when pipe 0 has no request in S1, else port 0 when pipe 1 has none.

When a port-0 write and a port-1 read meet on one row in S2, the macro's read data is undefined. The
bank keeps the written entry and its row for two cycles and replaces the read data in S4. Everything
downstream (compare, free vector, relocation data, learn request) uses the replaced entry. A write and a
read on port 0 cannot meet, because pipe 1 owns port 0 in every cycle in which it reads.

Clear
~~~~~

For exactly 512 cycles after the core reset is released, the clear owns port 0 of every bank and writes
row ``r`` to all zeros in every bank, with good parity (the all-zero word has even parity). Pipe 1 does
not read in that window, and every request carries a clear flag from S0 to S6 that selects the clear's
result. The window is counted so that the first request after it reads a fully cleared table.

Update engine
-------------

The engine is the only writer. It commits at most one operation per write slot. A relocation writes two
banks in one slot. Every pending operation is checked against every later write before it commits.

Learn
~~~~~

* An SA lookup that misses on an authorized port below its limit sends a learn request from S5 with the
  key, the source port, the candidate rows and the free vector taken after the S4 bypass. A relocation
  reads the candidate entries again.
* Rows written between the lookup's read (S2) and its enqueue are corrected at enqueue from a history of
  the rows written in the last four write slots. From then on the engine snoops every write and keeps
  each queued free vector and resident copy current.
* The learn queue holds 8 learns and moves. A learn is compared at enqueue with every queued learn and
  relocating key, with the other pipe's request of the same cycle (pipe 0 wins) and with the keys
  written since the read. A move is compared only with pipe 0's request of the same cycle. A match drops
  the request as a duplicate. A move of a key whose move is already queued is queued as well, and is
  dropped when the first move writes the row.
* A learn writes the leftmost free candidate. Authorization and the port's limit are checked again at
  commit. A learn that fails there is dropped silently.

Duplicates
~~~~~~~~~~

No key may ever be valid in two rows. In S1 each pipe's key is compared with every queued learn and with
the write granted for S2 that leaves that key valid. The match travels with the lookup to S5 and
suppresses a second learn. The S1 compares of both pipes sit beside the queue, so each pipe sends its key
there and gets one match bit back within S1. Every write's key is compared with the queued learns, and a
queued learn of a key that a static add or another learn has just written is cancelled. Writes that
remove a key match nothing.

Relocation
~~~~~~~~~~

When the queue head is a learn with no free candidate, it leaves the queue for one of four relocation
contexts, and the entries behind it go on. A context reads the candidate rows in one engine read slot.
If one of them has become free, it writes the new entry there. Otherwise it picks a dynamic resident
with good parity in a rotating bank, recovers the resident's key from the stored tag and the row in
one cycle of the shared hash, reads the resident's rows in the other banks in a second read slot and,
if one of them is free, writes the resident there and the new entry in the resident's old row in one
write slot. One attempt is made, and a learn that finds no room is dropped and counted in
``relocation_fails``.

Contexts run side by side and overlap every other write. Each one snoops every write from its first
read to its own write:

* A write of a row of the read in flight, from the cycle after its grant, drops the learn and counts
  it. The read sees the write of its own grant cycle through the bypass. While the write waits, a write
  of any row that it holds does the same.
* A write of the resident's row drops the learn in every cycle after the first read, the grant cycle
  of the second read included, because the resident was taken from the first read.
* A write that leaves the context's key valid ends the learn without a count.
* The port's authorization and limit are checked again before the write, as for a queued learn. A
  refusal ends the learn without a count.

A context takes only the return of a read granted in its current learn. Engine reads return three
cycles after the grant, and an owner bit for each context follows the read through the three stages. A
context can leave a read state in the read's grant cycle (its key written, or its victim row written in
the victim read), and it is then empty in the next cycle. Its bit is dropped there, between the second
and the third stage, so the return finds no owner and is discarded. A context that takes the next
relocating learn at once owns only the read of its new learn. The read slot of the ended learn is spent
without use, since every granted engine read returns. A wait state is left only on its own return, so
no other ending needs the rule. The frozen RTL kept the bit, which let a restarted context take the old
rows for its new candidates (design review row T1), and the relocation fix of the delivered revisions
adds the rule.

A context keeps its key until its write is taken. The S1 and S5 duplicate compares include the
context keys, so a key is pending from its enqueue to its write whether it waits in the queue or in a
context.

The single writes (learns, moves, relocations, refreshes) reach the table through one write register.
The next write is chosen in the cycle in which the last one is taken, so a write can take every free
slot. That last write reaches the snoop only one cycle later. A choice that shares a row with it (any
candidate row for a learn, any row of a relocation) or whose port it counts is therefore held back for
one cycle. A waiting relocation goes first, then refreshes and queue entries take turns. While the head
waits in the write register, the entry behind it is offered.

Aging visits and configuration commands stay exclusive. A command that starts withdraws the waiting
write, and no single write is chosen until the command has answered. An aging visit in its turn stops
new choices until the waiting write drains. Contexts keep reading while either runs and snoop its
writes. Engine reads go to the sequencer first, then to the lowest-numbered context. The sequencer also
goes first on the shared hash.

Ordering rules
~~~~~~~~~~~~~~

The Murphi model of the update ordering (the model note) needed the rules below. The engine keeps them.

#. When both pipes learn one key in one cycle, pipe 0 enqueues it, and pipe 1's learn is suppressed
   whether or not pipe 0's was accepted. This holds when both lookups would learn: if pipe 0's lookup is
   trapped or dropped, pipe 1's is decided alone.
#. The history correction covers the writes of the three cycles in which the lookup is in S3, S4 and
   S5. The write of the read's own cycle is seen through the bypass, and from the cycle after the
   enqueue the engine's snoop keeps the entry current.
#. Every written row enters the history with the key that it leaves valid, both rows of a relocation,
   refreshes and static adds included.
#. A refresh or move is dropped at enqueue when the history shows a write to its row.
#. A write that leaves key K valid, of any kind, cancels a queued learn of K. A cancelled learn is
   neither counted nor reported, because K is in the table.
#. The snoop of the write taken in a cycle reaches that cycle's grant, so a learn that is cancelled or
   filled in that cycle is never granted.
#. A learn or move that finds no free queue entry is dropped and counted in ``learn_drops``. A refresh
   that finds the refresh queue full is dropped without a count. Either is asked again at the key's next
   frame.
#. A relocation drops its learn, and counts it, when another write reaches its victim row or its
   target row between its first read and its write. Relocations overlap each other and every other
   write, and each one snoops every write (Relocation above). The write taken in a cycle reaches the
   snoop in the next one, so a write chosen in the same cycle is held back when it shares a row or a
   port with it.
#. A static add runs alone. It withdraws the waiting single write, and no single write is chosen
   until it has answered, so its candidate rows cannot change between its read and its write. It
   overwrites its own key in place, or takes the leftmost free candidate, or makes one relocation
   attempt as a learn does, and answers table full when that fails. The model makes adds never
   relocate, which is the simpler case of the same rule.
#. Engine reads get the same bypass as the lookups.
#. On port 0 a granted write has priority over an engine read.

Moves, refreshes and limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An SA hit on another port moves a dynamic entry, traps a secure one and drops the frame of a static
  one. A move into a port at its limit is refused like a learn, the frame is dropped, and the entry stays
  on its old port. A lowered limit evicts nothing.
* An SA hit on a dynamic entry with non-zero age queues a refresh, which sets the age to 0.
* Moves wait in the learn queue. Refreshes wait in their own two-entry queue beside it and are dropped
  when it is full.
* Queued refreshes and moves hold the bank and row they read, and any write to that row drops them.

Aging and counts
~~~~~~~~~~~~~~~~

* The scanner visits one row of every bank every ``age_tick`` cycles, using one engine read slot and,
  where an entry changes, one write slot. It raises a dynamic entry's age by one and removes the entry
  at seven, returning the port's count.
* A row with bad parity is cleared and counted. The port's count is returned only when word 1's parity is
  good. Otherwise the scanner recounts every port over its next full pass.
* The recount builds separate counters. During the pass every write's removals and insertions are applied
  to them for rows that the pass has already visited, a relocation counting as both. The counters replace
  the live ones when the pass ends, so an entry that moves across the scanner's position is counted once.
* A relocation writes a dynamic resident one age younger when its new row comes before its old row in
  the scanner's order from the scanner's next row (the aging fix, below). Both relocating writers apply
  it, the engine at the write's take and the sequencer in its write state, since the scanner stands
  still at both.

Configuration
~~~~~~~~~~~~~

Commands reach the engine whole. Add and delete look the key up in all banks through an engine read slot,
then write. Read by key and read location use a read slot only. Raw write writes the given 64 bits in one
slot. Settings and counters are registers in the engine. The engine takes a command only when the
response FIFO has room for its response, so it never waits on cfg_tx.

Configuration, crossings and resets
-----------------------------------

The parser runs on clk_mgmt and collects a whole command packet, which crosses to clk_core through an
asynchronous FIFO as one word. Responses and events return through a second FIFO as whole messages, and a
transmitter on clk_mgmt sends them byte by byte from a register that only rst_mgmt_n clears, so a core
reset never cuts a message short.

A trap event is admitted only while the response FIFO keeps room for one largest response, and is
otherwise dropped and counted. cfg_tx carries at most about 5.5 million nine-byte messages a second, so a
trap storm is always cut to that rate.

Each reset asserts asynchronously and is released through a two-stage synchronizer. Each side of a FIFO
also takes the other domain's reset through a two-stage synchronizer whose both edges are synchronous.
While that reset is seen, the reading side reports empty and resets its read pointer, and the writing side
reports full and resets its write pointer. Gray pointers cross with three stages, one more than the reset,
so a pointer that was reset is never seen before the reset that explains it.

Floorplan
---------

The outline is the L of the requirements: a rectangle whose north-east corner, 35% of the width by 40%
of the height, is a notch for the management-port block, blocked for placement and for met1 to met4.
Utilization is the standard-cell area over the core less the macro footprints, and the outline is sized
for 46% at the floorplan from the synthesized cell area, with every flop counted at the size of the scan
flop that replaces it before placement. The eight macros take 72% of the core, so every
signal runs in channels between macro rows and in the gaps between macros. Signals use met1 to met4,
and met5 carries only the power straps pushed down from the top.

The macro blocks met1 to met4 over its whole area, and its LEF puts its signal pins on all four edges.
In R0 they lie as follows:

========== ================================================================
edge (R0)  pins
========== ================================================================
south      port 0's data in and out, write mask, addr0[1:0], addr1[8:7]
west       addr0[8:2], csb0, web0, clk0
north      port 1's data out, addr1[1:0], clk1
east       addr1[6:2], csb1
========== ================================================================

Pipe 1 and the update engine use port 0, and pipe 0 uses port 1, so each word's logic sits at two long
edges: pipe 1's compare, the engine's read data and the write data at the port-0 edge, and pipe 0's
compare at the port-1 edge. The side pins face the gaps. Rows A and B hold the low and high words of
banks 0 to 2 and are mirrored (MX), and row C holds bank 3, its two macros side by side, west of the
notch:

============ ==================================================================================
from south   content
============ ==================================================================================
channel S    port-1 edges of row A (pipe 0, low words), pipe 1's result register, the ECO's spare
             cells, pipe 1's result pins at the east end
row A, MX    three macros, low words of banks 0 to 2
channel M1   port-0 edges of row A (pipe 1 and engine, low words), port-1 edges of row B (pipe 0,
             high words)
row B, MX    three macros, high words of banks 0 to 2
channel M2   port-0 edges of rows B and C, the update engine, both pipes' S1 and merge with their
             request pins at the west end and pipe 0's result pins at the east end, and below the
             notch the configuration side
row C, R0    bank 3, low and high words
channel N    port-1 edges of row C (pipe 0, bank 3)
============ ==================================================================================

The floorplan stage derives every channel height from the wires that must run along it (the connected
macro pins on its edges and the ports at its mouths, at the signal tracks per micrometre that the
technology LEF gives after rails and straps) and from the cells that must sit in it, and then scales
the heights and gaps together until the core meets the starting utilization. The wires that cross row
B are shared out over its inner gaps, the n-th from the west with a weight of 1/n cubed, because they
take the gaps nearest the engine in the west half of M2 (route_3.rst; equal shares gave 10,787 edges
over at 10% against 801, run place-20). Soft blockages keep the placer's cells out of the crossed
gaps. The stage writes its figures to its report. At 46%, run place-25, they are:

======================== =====================================================
item                     value
======================== =====================================================
core                     2,274.24 by 1,626.56 um, notch from x 1,481.20 and y 979.20
die                      2,279.76 by 1,632.00 um
L-shaped core area       3,176,380 um2
macros                   8 x 284,539 um2 = 2,276,312 um2
standard cells           414,033 um2 with scan flops
channels                 S 33, M1 60, M2 260 west of the notch, N 30 um, keep-outs included
gaps, rows A, B and C    40.0, 75.0, 75.0, 34.9 um (A), 18.0, 143.7, 47.5, 15.7 um (B) and 30.0,
                         56.1, 26.2 um (C), west to east
keep-out                 5.52 um beside each macro, 2.72 um above and below
======================== =====================================================

Both pipes' request pins enter the west end of channel M2, pipe 0's results leave its east end below
the notch and pipe 1's results leave the east end of channel S. The configuration pins sit on the
notch's south and west edges. clk_core and rst_core_n enter the notch's west edge about 15 um above its
inner corner, the point of the edge nearest the registers' centre, and the test pins sit east of the south
edge's midpoint. The west half of the south edge has no pin, because the ECO moves pipe 1's
results there.

The block is flat, so its sign-off timing is the flat timing: there is no partition whose views could
differ from it.

Wire budget
~~~~~~~~~~~

The table gives, for each channel and for the gaps of each row, the nets that must run along or across
it in this arrangement, by interface. "Must" counts a net once where its ends are fixed by the macro
edges and by the channel of the engine and the pipes: a bank's row address and its word's share of the
tag, write data, read data and match results. Broadcast nets (the pipes' tags, the write data) count
once for all banks.

================================ ====== ====== ====== ====== ====== ====== ======
interface                        row A  row B  row C  S      M1     M2     N
================================ ====== ====== ====== ====== ====== ====== ======
pipe 0 rows and tags             58     78     60     58     78     138    60
pipe 1 rows and tags             0      58     0      0      58     87     0
engine read and write rows       27     63     9      27     63     84     9
engine write data                0      32     0      0      32     64     0
engine read data                 0      96     0      0      96     256    0
bank results to pipe 0           6      45     15     6      45     60     15
bank results to pipe 1           0      6      0      0      6      60     0
requests and results at ports    24     24     0      24     24     156    0
configuration                    0      0      0      0      0      40     0
clocks and scan                  10     10     5      10     10     10     5
total that must run              125    412    89     125    412    955    89
================================ ====== ====== ====== ====== ====== ====== ======

Against it stand the routing stage's tracks: vertical tracks in a row's gaps at 2.50 a micrometre
(met2 and met4 after the layer adjustments of 0.3 and 0.1), and horizontal tracks along a channel at
about 1.84 a micrometre (met1 and met3 after rails and pin access). At 46% (run place-25) row B's gaps
give 225 um, 562 tracks, for the 412 nets that must cross it, but channel M1 is 60 um high, about 110
tracks, for the 412 that must run along it to the low words' edges, and channel M2 about 480 tracks
for 955. The channels below the notch cannot be made higher, because rows A and B must both fit under
it. Even with every net inside a bank removed, M1 must carry the low words' rows, tags, write data and
read data, about 330 nets, for which it needs about 180 um. Rows A and B with such a channel put the
notch's edge at y 1,084 um or more, so the die must be at least 1,807 um high and, within 3,720,000 um2,
at most 2,058 um wide, less than three macros and their gaps need (about 2,250 um).

Placement adds what the budget cannot fix: the logic other than the banks (30,637 cells, 323,568 um2 by
run place-19) needs more room than any one channel has at 46% (M2 west of the notch about 300,000 um2,
M1 about 140,000 um2), so the engine spreads over two channels and its own nets cross row B as well.
Measured after global placement (crossings.txt), row B was crossed by:

=========================================== =========== ============== ===================
arrangement (run)                           46%         12%            10%
=========================================== =========== ============== ===================
pipe 0 at M1, engine in M2 (place-17)       1,280       1,192          1,247
port-0 edges facing M1, engine in M1        1,285       1,073          \-
(place-18)
core logic held in M1 (place-19)            placer      1,908          \-
                                            stops
engine held in M2 (place-21)                \-          3,907          4,021
pipe 0 at M2 (place-22, this arrangement)   1,203       851            856
=========================================== =========== ============== ===================

Of the 856 nets at 10%, 219 join only engine cells and 229 only one bank's cells. So the 46% L does not
route with this netlist in any arrangement of three macro rows (runs/place_17.rst). Three further
attempts were judged at global routing at 46% with the routing stage's adjustments. None leaves the
gcell edges within their capacity, and the release keeps the three rows.

========================================== ============ ============= ============== ===========
attempt (run)                              edges short  router total  row crossings  WNS placed
========================================== ============ ============= ============== ===========
three rows, frozen RTL (place-28)          85,691       203,630       1,203 (row B)  +0.817 ns
one band, frozen RTL (place-32)            89,213       217,866       126 (south)    +0.985 ns
three rows, narrowed interface (place-34)  121,781      254,720       1,274 (row B)  +0.642 ns
one band, narrowed interface (place-33)    83,976       209,245       \-             +1.017 ns
========================================== ============ ============= ============== ===========

One band
^^^^^^^^

The macros stand rotated (416.54 by 683.1 um), five in a row along the south edge and three along the
north edge west of the notch, with their data edges facing the gaps, so that every gap opens into one
band of logic between the rows and no net crosses a macro row. A port-0 edge carries 72 pins and a
port-1 edge 35, so the south row asks for about 338 um of gaps and the north row for 207 um, at the
1.90 vertical tracks a micrometre left on met2 and met4 after rails, straps and pin access. The five
macros of the south row are 2,083 um wide, so within 3,720,000 um2 the core's width trades the gaps
against the band's height: at the width that balances them, 2,322 um, the gaps and the band each get
about 71% of their estimate. The budget therefore showed before any run that the band does not fit,
and no other one-band arrangement holds eight macros in the L (four and four or six and two rotated
macros leave no band, upright rows hold only three and two). Global routing confirmed it (runs
place-26 to place-32, runs/place_26.rst): about 1,100 to 1,200 nets run along the band west of the
notch against about 485 tracks in its 174 um, and the placer fills the gaps as densely as the band.
Carrying them would need a band about 420 um high, which leaves the core narrower than the south row.

Narrowed bank interface
^^^^^^^^^^^^^^^^^^^^^^^

The engine's reads need only each bank's flags and one selected entry, so one bank-selected 64-bit
read bus with free and movable flags from each bank, each macro word's partial match registered at its
data edge and one two-entry write bus can replace every bank's 64-bit entry (runs rtl-1 to rtl-3,
runs/rtl_1.rst). That RTL passed the bench with 3.33 cycles a learn at 82 to 88% fill and 36,679 cells,
but row B was crossed by more nets, not fewer (1,274): a bank's own crossing nets fell from 270 to 183,
while the engine's own nets and those joining the engine and pipe 0 grew. Port 1, which the engine
reads first, leaves the mirrored rows on the side away from the engine, so the read bus still crosses
row B. With the one band it gives the fewest short edges of all, but its cells need a die 0.5% over
the area limit at 46% (3,739,762 um2, run place-33), and at 47% it is worse (98,886 edges short, run
place-35). The change was not taken: it routes no better, it costs 394 cells, and the frozen RTL stays
as of commit 43f6ba9. Its design review rows are N1 to N13 in doc/design_review.rst.

So the routed build is drawn at the densest outline whose routes close with the three rows
(runs/route_9.rst).

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of commit 43f6ba9, the last change to rtl/. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded with that reason.

The outline is frozen with it, and it is the specification's: the L at 46% starting utilization of the
frozen netlist's 414,033 um2 of cells with scan flops, with one row and one site of margin round the
core. The limits hold its die area to 3,720,000 um2 at most; the aspect ratio may change within that,
and the notch keeps its proportions.

==================== =========================================================
item                 value (run place-16)
==================== =========================================================
die                  2,238.36 by 1,661.92 um, 3,719,976 um2
core                 2,232.84 by 1,656.48 um
notch                from x 1,454.06 um and y 995.52 um to the die's north-east corner
L-shaped core area   3,176,514 um2
starting utilization 46.0%
==================== =========================================================

This outline does not route (Floorplan and Wire budget, above), so the routed build that goes to
sign-off is drawn at a lower starting utilization by the same scripts (``ROUTED_UTILIZATION`` in
``make signoff``), 20%, with a die of 2,533.22 by 2,007.36 um (5,085,084 um2) and the notch from
x 1,645.88 and y 1,204.96 um. It is the densest outline whose routes closed with the present flow
(runs/route_9.rst): at 20.75% the routes after repair leave gcell edges short of tracks, and at 20.5%
setup fails once the clock tree is balanced on its global routes (run cts-42). Its die is 1.37 times
the frozen one, and sign-off's die-area goal fails on it; the miss stands in signoff/pending with its
figure. Every layout figure of the routed build names its utilization.

Clocking, scan and clock gating
-------------------------------

clk_core (12.8 ns) and clk_mgmt (20.0 ns) are asynchronous. Nothing crosses between them but the two
FIFOs' Gray pointers, their words (read only after the pointer that exposes them), the two resets and the
clear flag, each through its own synchronizer. In scan shift both clock ports run at 40 ns.

Every register becomes a scan flop in the layout, 7,287 on clk_core and 462 on clk_mgmt at four banks.
The chains are stitched by location after the first global placement. The clk_core flops are ordered
along a serpentine of ten-row bands that starts at the south-east corner, next to the scan pins, and the
order is cut into seven chains of equal length. The clk_mgmt flops form chain 7. Within a chain the flops
are linked nearest first, and long steps are shortened by exchanging pairs. A synchronizer's first stage
never starts a chain, and no stage of a synchronizer but its last ends one. Each scan input drives its
chain through a buffer at its pin, and the buffer on each scan output is driven by the chain's last flop. The SRAMs, the clock gates and the spare flops are not in the chains. In test mode the reset
synchronizers are bypassed by the reset ports.

======== ========= ================== ================== ======
chain    clock     scan input         scan output        flops
======== ========= ================== ================== ======
0 to 6   clk_core  scan_in[0] to [6]  scan_out[0] to [6] 1,041
7        clk_mgmt  scan_in[7]         scan_out[7]        462
======== ========= ================== ================== ======

scan_en reaches its 7,734 enable pins through a buffer tree of three levels, built by location when the
chains are stitched. Case analysis holds scan_en constant in both modes, so the timer gives its tree no
slew; the stages after placement lift that case analysis before they repair, since sign-off checks the
tree's slew all the same. The scan
shift simulation (``make scan-sim``) holds scan_en and test_mode high and shifts every chain at 25 MHz
through the kit's cell models; each scan output must return the pattern after exactly the chain's length.

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the ``fdb_clock_gate`` wrapper, with scan_en on the
test enable. They gate the pipeline's data registers by the stage's valid bit, the bank read registers,
the queue entries, the settings and the FIFO words. Valid bits, chip selects and control state are reset
asynchronously and never gated.

clk_core's tree is a structure of the flow's own (``flow/clock_distribution.tcl``), built by query on
the placed cells, so it follows any outline. Every register is seven cells from the clk_core pin, or
eight behind a delay cell of the post-route stage (Clock budget):

* a trunk cell at the pin, which drives the trunk up to the centre of the sinks;
* the root at that centre and four levels of inverters, each node feeding four nodes below it at the
  centres of the quarters of its sinks that two median cuts give, down to 256 taps;
* at each tap, gate copies and leaf buffers, and behind each of them at most six registers within
  100 um.

Each clock gate is copied before the tree is built, once for every group of at most six of its
registers within a half perimeter of 100 um, and each copy stands at the middle of its group, so that it
drives its registers itself. Registers without a gate are grouped the same way under a clkbuf_4 leaf
buffer, and every macro clock pin (clk0 and clk1 of each of the eight macros) gets a leaf buffer of its
own. The SRAM's view gives its clock pins no internal delay, so they are balanced with the register
clock pins as plain sinks. clk_mgmt keeps the tree builder's tree, with its gate copies formed the same
way.

The nets of the tree that reach no register or macro are routed on met3 and met4, since the router
otherwise gives the long tap nets met1 and met2 at six times the resistance. Once the tree is placed,
the clock stage routes the design globally and works on those routes:

* every cell is sized again on the capacitance of its net's global route;
* a node whose net carries more than 0.26 pF is split in two, each cell driving the loads on one side
  of a median cut, from the taps up and two rounds a level, because no inverter is larger than
  clkinv_16;
* a gate copy or leaf buffer more than 200 um from its tap moves to the nearest tap, if that is at
  most half as far.

The levels and sizes follow from the wire lengths of the floorplan, at the 0.18 fF/um that the placement
estimate gives clock nets and the cells' ss view:

================================ ============================================================
item                             derivation
================================ ============================================================
sinks                            7,287 flops and 16 macro pins; 2,145 gate copies of 122 gates
                                 and 353 leaf buffers give the distribution 2,506 loads
leaf                             6 registers (11 fF) and about 110 um of wire (20 fF): 0.17 ns of
                                 slew at ss from sdlclkp_4; run cts-28 reads at most 119 ps at tt
                                 on estimates, against sign-off's 150 ps
taps                             2,506 loads at 16 a tap need 157 taps, so 8 median cuts, four
                                 four-way levels and 256 taps
cell load limits                 0.25 ns of output slew at ss: clkinv_16 0.23 pF, clkinv_8 0.135,
                                 clkinv_4 0.08, clkinv_2 0.045; each cell gets the smallest that
                                 covers its pins and wire, on the placement estimate and then
                                 on its global route
trunk                            the pin sits next to the notch's inner corner and the sinks'
                                 centre about 770 um away at 20%: one clkinv_16 (0.18 pF on
                                 the placement estimate, 0.50 pF on its global route)
root                             driving the centres of its four quarters, it carries 2,046 um of
                                 wire (0.51 pF, twice its limit, 0.69 ns in run cts-26); each node
                                 therefore stands a third of the way from its parent to its sinks'
                                 centre, which leaves the root 869 um (0.30 pF) and the next level
                                 at most 462 um (0.22 pF)
polarity                         six inverters from the pin to every gate copy and leaf buffer
================================ ============================================================

The taps absorb what the wires leave unbalanced: a tap whose registers all switch more than 0.15 ns
before the latest register is made one size smaller, round by round, down to clkinv_1, and one that this
makes the latest goes back a size. A tap is made smaller only while its load on its global route, with
15% for the detailed route, stays within the smaller cell's max_capacitance. The balance reads its
arrivals on the global routes, and runs once more after the stage's repairs on a global route of the
repaired design. The cells and nets of the tree are held against later repairs. Once
the tree is built the constraints are read again, so that the port budgets count from the tree's mean
arrival. Setup is then repaired at ss and hold at ff, with a hold margin of 0.1 ns.

``make clock-check`` measures clk_core's insertion delay and skew over all its sinks, macro clock pins
included, at ss, tt and ff, on estimated parasitics after the tree and on extracted ones once the block
is routed, and gives the delay of each level at ss. At 46% after the tree (run cts-28, placement
estimates) it reads:

===== ====== ============== ============= ========================================
level cells  delay (ns)     arrival (ns)  cells
===== ====== ============== ============= ========================================
1     1      0.55           0.55          trunk, clkinv_16
2     1      0.46           1.01          root, clkinv_16
3     4      0.30 to 0.37   1.31 to 1.38  clkinv_16
4     16     0.24 to 0.34   1.55 to 1.69  clkinv_4 to clkinv_16
5     64     0.18 to 0.41   1.73 to 2.10  clkinv_4 to clkinv_16
6     256    0.33 to 0.56   2.15 to 2.50  taps, clkinv_1 to clkinv_16
7     2,506  0.32 to 0.62   2.57 to 2.98  gate copies (sdlclkp_4), leaf buffers (clkbuf_4)
===== ====== ============== ============= ========================================

That is 2.98 ns of insertion delay and 0.41 ns of skew at ss, 1.78 and 0.26 ns at tt, 1.28 and 0.21 ns
at ff, against the specification's 3.5 and 0.6 ns. The tree builder's tree on the same placement read
4.34 and 0.30 ns at ss (run cts-21), and on the routed build of run signoff-4 6.07 and 0.69 ns
(design review row I7). The 46% outline does not route, so the new tree has been routed only at 10%
(run route-6), where the trunk takes two cells. On sign-off's parasitics it read 3.45 ns of insertion
delay and 0.64 ns of skew at ss there. In the routed build of run signoff-7, with pipe 0's ports moved
to channel M2 and the taps held to their max_capacitance on routed wires, it reads 3.61 ns and 0.78 ns
at ss, 0.41 and 0.28 ns of skew at tt and ff, over both limits, while sign-off's clock check passes it
(131 ps of clock slew at tt, port registers within 0.32 ns of the mean).

With the tree sized, split and balanced on its global routes and its upper nets on met3 and met4 (run
record Clock tree 4), the routed build of run route-38 at 10% reads 3.22 ns of insertion delay and
0.59 ns of skew at ss on sign-off's parasitics, and 0.34 and 0.23 ns of skew at tt and ff, within both
limits. Sign-off's clock, slack and electrical checks pass on it. The skew is within its limit by 13 ps
only. At the routed build's 20% the same tree reads 3.53 ns and 0.77 ns at ss (runs route-15 and
signoff-8), so both limits are missed at that outline. There the latest level-4 branches drive 1,200 to
1,700 um of wire to taps up to 800 um away, and the trunk inverter drives 1,441 um and the four roots
(0.72 pF). Balancing the two levels above the taps as well brought it to 3.55 ns and 0.61 ns (run
route-41, not kept), so the latest branch and the trunk must be shortened next. The level table above is
cts-28's at 46%, from before these changes. At 46% the present tree has been built and estimated only,
on global routes that overflow (run cts-41). The figures of the macro clock pins rest on the SRAM's
typical view and are estimates.

Clock budget
~~~~~~~~~~~~

The budget is set at ss on sign-off's parasitics, where both limits bind. It starts from the routed 20%
build of run signoff-8 (3.530 ns and 0.771 ns), whose delays by level come from ``make clock-check``
and whose wires and loads come from the clock stage's global routes:

=========================== ================================ =============== ================
part                        wire and load (signoff-8)        delay (ns),     budget (ns)
                                                             signoff-8
=========================== ================================ =============== ================
port to root                a clkbuf_16 at the pin drives    0.784           0.40
                            300 um along the south edge, a
                            clkinv_16 1,410 um and the four
                            roots (0.68 pF)
roots, 4 cells              194 to 354 um, 0.13 to 0.22 pF   0.43 to 0.52    as built
levels 2 and 3, 8 and 22    111 to 743 um, 0.10 to 0.35 pF   0.22 to 0.35    as built
level 4, 73 cells           156 to 815 um, 0.09 to 0.45 pF   0.19 to 0.38    as built
taps, 256 cells             59 to 1,242 um, 0.05 to 0.21 pF  0.25 to 0.74    as built
gate copies and leaves      up to 109 um, 0.03 pF            0.29 to 0.68    as built
latest register             seven cells from the pin         3.535           3.15, limit 3.5
=========================== ================================ =============== ================

The trunk is the one part that the outline, not the tree, makes long. The registers' centre lies near
the L's inner corner (x 980 um, y 1,121 um at 20%), and the south edge's midpoint is 1,422 um from it,
while the notch's inner corner is about 760 um away. With clk_core entering the notch's west edge next
to that corner, one clkinv_16 at the pin drives about 760 um of met3 and met4 and the four roots (about
0.28 pF at 0.17 fF/um and 38 fF a root), which takes about 0.4 ns. That takes about 0.38 ns off every
register and leaves 0.35 ns of the insertion limit for the ECO and the estimates.

The skew limit is split as follows:

=============================================== ========== =============================================
share                                           ns         source
=============================================== ========== =============================================
window left by the post-route stage             0.44       the stage's own extraction, sign-off's rules
own extraction against sign-off's               0.05       0.043 wider at sign-off on signoff-8's routed
                                                           database, 0.010 on route-47
ECO revision, tree frozen                       0.02       signoff-8: skew alike, insertion 6 ps later
margin                                          0.09
limit                                           0.60
=============================================== ========== =============================================

The tree's structural spread, 0.40 ns at the taps' inputs in signoff-8, and the difference between
global and routed wires, up to 0.2 to 0.3 ns a tap (Clock tree 4), are both left to the post-route
stage, since it reads the routed wires themselves. Balancing the levels above the taps on global routes
took 0.145 ns off the skew in run route-41, but the routed wires moved the level-4 nodes by up to
0.2 ns again, so the stage that closes the window must come after routing. It delays early taps and
leaves with delay buffers at their inputs, and sizes up the drivers of the latest registers.

The other changes were judged against this budget and not made:

* Equal legs above the taps would make the structural spread small before the balance, but the
  post-route stage removes that spread and the routing spread in one step.
* A non-default rule of double width and spacing on the trunk and the upper levels would halve their
  wire resistance. The longest of those nets (815 um on met3 and met4, about 0.16 ohm/um) adds about
  15 ps of RC delay, so the rule would gain well under 0.03 ns along the latest path, and it takes
  tracks in channels that still end over their adjusted capacity.
* Routing the clock nets before the signal nets changes which wires the tree gets, but not the need to
  read them after routing.

The post-route stage (``flow/skew.tcl``, ``make skew``) reads every register of clk_core at ss on its
own extraction. A tap whose registers all switch before the window gets a delay cell at its input,
from clkbuf_16 for about 0.1 ns up to clkdlybuf4s50_1 for about 0.9 ns, or, where the tap's own spread
is wider than the window, each of its early gate copies and leaf buffers gets one. A delay cell that
pushes its registers past the latest takes the next shorter master, and the taps and leaf buffers of
the latest registers go up one size. The changed cells are legalized with every other cell locked,
their nets are routed again, and the design is extracted again, for at most five rounds or until the
window is 0.44 ns or less. The routed repair and the antenna check then run once more. The stage lists
every cell that it touched in ``skew_cells.txt`` and its rounds in ``skew_rounds.txt``.

With the pin at the notch's corner, the routed 20% build (run route-46) read 2.886 ns and 0.695 ns at ss
on sign-off's parasitics. The trunk took 0.515 ns instead of 0.784 ns, and the roots 0.37 to 0.39 ns.
The post-route stage then took the window from 0.747 ns to 0.415 ns in two rounds on its own extraction,
with 23 delay cells and six taps one size larger, and sign-off's parasitics read 2.885 ns and 0.425 ns
(run route-47, Clock tree 5). The release build of run signoff-9 reads the same on the base and on the
ECO revision, whose tree is frozen, so both limits hold with 0.61 ns and 0.17 ns to spare.

Aging fix
---------

Release 1.2 carries the aging hole of design review row N13. A relocation keeps the resident's age, so
a resident moved from a row that the scanner has passed to one that it has not reached is aged twice in
the pass and can be removed a period early. The frozen base (level ``fdb``) keeps it. The delivered base
revision (``fdb_fix``) carries the fix as a functional ECO on the base's routed database, and the ECO
revision (``fdb_eco``) is the neighbour ECO's unchanged script run on ``fdb_fix``.

The fix
~~~~~~~

When a relocation writes a dynamic resident whose age is not 0, it compares the two rows' distances
from the scanner's next row ``s``, ``(row - s) mod 512``. If the new row is nearer, the resident is
written one age younger, and word 1's parity is corrected for the changed bits. The engine takes ``s``
at the write's take and the sequencer in its write state. In both the scanner stands still, because a
visit starts only when no single write waits and a command runs alone. No register is added.

Take an entry's progress toward removal, in periods, as its age plus the part of a period since the
scanner last passed its row. It grows by one each period, and the entry is removed when it reaches 7.
Right after a learn or refresh it is below 1, so the removal comes more than 6 periods later. A move
from row ``x`` to row ``y`` changes the part of a period by the difference of the two rows' times to
their next visit. That difference is positive exactly when ``y`` comes first, and then the fix takes one
age off. Each move therefore lowers the progress by less than one period, the scanner's time from ``x``
to ``y`` in its order, and never raises it. At age 0 the correction is skipped, but the progress is then
below 1 at a time after the learn, so the removal still comes more than 6 periods after it. An entry
moved ``n`` times is removed within ``7 + n`` periods, as the interface note states, and two moves can
keep it for up to 9. A fix with no such tail would have to store the entry's phase, which the 64-bit
entry has no bit for.

Building the revision
~~~~~~~~~~~~~~~~~~~~~

* The RTL and bench change is ``eco/aging_fix.patch``. make applies it to a copy of ``rtl/`` and ``tb/``
  in ``build/fix/src`` and writes a design file for the copy. The frozen ``rtl/`` and the base's scripts
  stay as released, so make rebuilds ``fdb`` unchanged.
* The registers that the patch changes are taken from its diff. The corrected entry reaches only the
  write data of the moved resident's bank, so they are the banks' word-1 write registers of the age and
  parity bits, ``din0_pin[28]`` to ``[31]`` of each bank, 16 in all (``eco/aging_fix_registers.txt``).
* The patched copy is synthesized with the base's settings. Synthesis reorders the parity and hash XOR
  networks whenever its input changes, so the fresh netlist is not compared with the base's. The 16
  registers' fan-in cones are copied from it into the base's own synthesized netlist, the cone inputs
  joined to the base's registers by name, and the base's gates that then drive nothing are swept
  (``scripts/eco_splice.py``). The cones hold 963 cells (5,911 um2) and the sweep removes 95 (663 um2),
  because most of the old cones' logic also feeds the other write bits. The spliced netlist is
  ``files.synth`` of ``fdb_fix`` and ``fdb_eco``, and the equivalence job proves it equal to the patched
  RTL from reset (``make fix-equivalence``). Against the frozen RTL the same job does not pass: it
  names a cell of the new cones as the suspect but finds no trace within its budget, because the
  designs part only after a relocation at a particular scanner position, and it ends inconclusive.
* The fix's layout stage (``eco/fix.tcl``, ``make fix``) applies the same cones to the base's routed
  database, on the parasitics of the base's sign-off run. Register and port names match between the
  netlists, gate and net names do not, so each cone input is joined to the net on its register's pin.
  The stage then sweeps every cell that drives nothing, places the new cells at the centroid of their
  pins and legalizes them with every other cell locked, routes their nets globally and sizes and
  buffers only the new logic on those routes, routes the changed nets in detail, and runs the routed
  repair with the base's cells held, the antenna check and repair, fill, and the wiring checks. The
  cones at synthesis sizes missed setup by 4.92 ns after routing (run fix-1), which the sizing on global
  routes cured (run fix-2, record Aging fix 1).
* The spare cells in channel S were not used. 454 of the 963 new cells have a spare of their function,
  but the nearest lies 278 um from its cell's place and most 1,000 to 1,500 um, while the new logic sits
  at the banks' write registers. Four far spares on one path cost 4.0 ns of setup in a trial, so the
  stage takes a spare only within 100 um of its cell, and placed every new cell.
* No flop is added, so no clock leaf or chain changes. The stage still writes the fix's own chain and
  order files from its database, which the fix's scan shift and the neighbour ECO's disturbance report
  read, and the frozen table's exceptions: the base cells that the sweep removed, but for antenna
  diodes, which sign-off's placement compare passes over. Both the fix's stage and the neighbour ECO's
  script hold the buffers that scan stitching put at the scan inputs against repair, since the
  placement's repair once removed one (run route-48). The base's own flow stays as released, so holding
  them there waits for a later rebuild of the base.
* At release 1.3 the neighbour ECO ran, as the unchanged script, on the aging stage's routed database
  with the parasitics of its sign-off run (``ECO_START`` = fix). Since release 1.4 it runs on the
  relocation stage (Relocation fix).

Relocation fix
--------------

Release 1.3 still carries the relocation read race of design review row T1. The frozen base keeps it,
and the delivered revisions close it with a second functional ECO, the relocation stage of ``fdb_fix``,
on the aging stage's routed database. ``fdb_eco`` is then built on the relocation stage.

The fix
~~~~~~~

The read owner pipeline takes a context's stage-3 bit from its stage-2 bit only while the context is
busy, so a context takes only the return of a read granted in its current learn (Relocation, above).
Four owner registers change and no flop is added. Keeping a leaving context out of the read choice in
its grant cycle would also close the race, but it puts the key and row compares of the snoop into the
read request and through it onto the macro pins' grant path, while the chosen change adds a gate in
front of four flops. The reading of the fix found no case that it misses (rows L1 to L6).

Building the stage
~~~~~~~~~~~~~~~~~~

* ``eco/relocation_fix.patch`` applies after ``eco/aging_fix.patch`` to the copy in
  ``build/relocation/src``, with its own design file. The aging stage is built as in release 1.3, and its
  final DEF is byte-identical to that of run signoff-10.
* The changed registers come from the diff between the copy with the aging patch and the copy with both
  patches. Only the context owners' third stage changes, ``owner_s3[0]`` to ``[3]``
  (``eco/relocation_fix_registers.txt``).
* The copy with both patches is synthesized with the base's settings, and the four cones are spliced
  into the aging stage's spliced netlist. They hold 23 cells (92.6 um2), because synthesis rebuilds
  each context's busy decode from its state register, and the sweep removes none. New cells and nets
  take the prefix ``eco_relocation_``, and the splice fails on a name that its start already holds
  (row G2). The netlist is ``files.synth`` of ``fdb_fix`` and ``fdb_eco``, and the equivalence job
  proves it equal to the RTL with both patches from reset (``make relocation-equivalence``).
* The layout stage is the aging stage's script (``eco/fix.tcl``, ``make relocation``) on the aging
  stage's routed database. No sign-off run extracts the aging stage, so the stage times its start on
  the layout tool's extraction. On global routes the estimates of the start's own long nets showed slew
  and setup misses that its routed repair had closed, and the repair there buffered 23 of them and six
  paths in a trial (run reloc-1), which cost the reset tree's recovery path 0.24 ns. The stage therefore
  holds every net that no new cell touches during that repair. Run reloc-2 then added only the 23
  cells, moved none, routed 39 nets with no violation and no antenna fault, and kept the start's setup
  slack (+0.234 ns on the layout tool's extraction).
* The new cells sit beside the contexts in channel M2 (x 1,213 to 1,288 um, y 1,434 to 1,508 um). The
  nearest spare of a needed function lies about 1.5 mm away in channel S, far beyond the 100 um reach,
  so every cell is placed new (row G4).
* ``signoff/fdb_fix.toml``'s frozen table still starts from ``fdb``'s layout. Its exceptions are
  written by ``scripts/frozen_except.py``, which compares ``fdb``'s layout with the aging stage's and
  that with the relocation stage's and lists each base cell that a stage removed, moved or resized, with
  the stage and the reason (row G3). The aging stage's 123 removed cells are its only entries.
* The disturbance report runs for the stage against the aging stage and for ``fdb_fix`` in total
  against ``fdb``. The fix has used 1.731% of the 2% area limit in total, so only a small cone could
  fit after the aging stage's 1.715% (row G1).

Macro pin limit
---------------

The SRAM's timing tables reach 0.04 ns of input transition, and the macro library's default limit is
0.5 ns. Release 1.4 held the address, data, chip-select, write-enable and mask pins only to the cells'
1.5 ns, so setup and hold at those pins, on the half-cycle read path, were read far past the tables. The
SDC now sets ``sram_input_max_transition`` to 0.5 ns. The timer takes a max transition only on clocks,
ports and the design, so the flow puts the limit on the pins themselves in a second run-time view of
the macro, made from the kit's view by ``scripts/sram_view.awk``. The sign-off configurations name
that view as the macro's timing view, so the sign-off command's electrical check holds every such pin
to it on each level's parasitics, at every corner and in both modes (design review row C1).

The frozen base, and both stages of the fix, were built with the earlier view and are rebuilt as they
were. The frozen base's routed database had 280 pins over 0.5 ns at ss, worst 1.399 ns, 65 at tt and 4
at ff (run pins-1). Three in four of their drivers were buffers and inverters of the placement's
repair, and three in four lay 100 um or more away. The delivered revisions get the limit from a third
stage of ``fdb_fix`` on the relocation stage's routed database (``eco/macro_pins.tcl``, ``make pins``):

* The stage times on the layout tool's extraction, and aims 25% under the limit: in trials sign-off's
  extraction read up to 19% more than the layout tool's at these pins, median 2% less.
* Each net into a pin over the aim gets, where it can, a larger driver of its own function, smallest
  first, with every load of the net and of the nets into the driver within its limit. Scan flops may
  grow to their stronger twins. A larger driver adds no cell, and resizes count against the 3% limit,
  of which the fix had used none, while the 2% area limit had 0.27% left.
* Where the wire itself makes the transition, each macro's pins still over the aim get a ``buf_2`` at
  the macro's nearest edge, which leaves the long wire to the buffer's input.
* The router's repair, with every other net and cell held, takes what is left, and the stage fails if a
  pin or any other net misses its limit at the end. No register is added or removed, so the relocation
  stage's scan chain files stand.
* In runs signoff-13 and signoff-14 the stage found 321 pins over its aim, sized up 267 drivers (53 of
  them scan flops), put buffers at 64 pins and added 72 cells (355.3 um2); the sign-off command's
  electrical check finds every pin within 0.397 ns at ss (signoff-14). ``fdb_fix`` in total then has
  1.808% of the base's cell area added and 0.484% of its cells resized.
* ``fdb_fix``'s layout and hand-off views are the stage's. Its frozen exceptions come from the three
  stages in turn, and the disturbance report runs for the stage against the relocation stage and for
  ``fdb_fix`` in total against ``fdb``.
* The neighbour ECO is the unchanged script, run on the macro pin stage's routed database with the
  parasitics of ``fdb_fix``'s sign-off run (``ECO_START`` = pins, the default), and reads the view with
  the pins' limit. Its disturbance is counted against the macro pin stage, and its frozen table starts
  from that stage's layout.

Sizes and margins
-----------------

Rates
~~~~~

* Line rate is 12 ports of 64-byte frames a pipe. With preamble and gap a frame takes 84 bytes, 672 ns,
  so a pipe sees 17.9 million frames a second. Each frame makes a DA and an SA request, 35.7 million
  requests a second, which is 0.457 requests a clk_core cycle. 54% of pipe 1's cycles leave port 0 free
  for writes.
* One learn every 4 cycles is 19.5 million learns a second. A plain learn takes one write slot. A
  relocation takes two engine reads and one write slot.
* At high fill many learns relocate and many relocations fail. In the workload window at 82 to 88%
  fill, 156 learns committed and 57 relocations failed, so 1.37 attempts leave the queue for each
  learn that commits. A failed attempt takes one or two reads and no write. A committed learn takes
  exactly one write slot and at most two reads. One learn in 4 cycles therefore needs at most 1 write
  slot and about 2.7 read slots in 4 cycles. Pipe 1 at line rate leaves 2.2 write slots in 4 cycles,
  and pipe 0 leaves 2.2 read slots on port 1, plus the port-0 slots that no write takes. The slots
  suffice only when the next write can be chosen in the cycle in which the last one is taken, because
  a write register that is refilled one cycle after each write gives at most one write in 2.85 cycles.
* A relocation holds its context for at least 11 cycles: the candidate read returns three cycles after
  its grant, then the hash, the second read, its return and the wait for the write register. At about
  one relocation attempt in 5 cycles, two to three contexts are busy on average, and four cover the
  bursts.
* cfg_tx moves one byte a clk_mgmt cycle, 50 MB/s, so nine-byte trap events leave at most 5.56 million a
  second.

Table
~~~~~

* Four banks of 512 rows hold 2,048 entries.
* With ``age_tick`` at its default of 6,540,000 cycles the aging period is 512 x 6,540,000 x 12.8 ns =
  42.9 s, and an idle entry is removed on the seventh visit, 300 s after its last refresh on average.

Timing
~~~~~~

* Inputs have 12.8 - 0.38 - 4.5 = 7.92 ns from the pin to S0, and outputs 12.8 - 0.38 - 5.1 = 7.32 ns
  from S6, counted from the mean clock arrival. The ECO's 5.8 and 6.4 ns leave 6.62 and 6.02 ns.
* S3 has half a cycle, 6.4 ns. The macro's data follow the falling edge by up to 0.53 ns in its typical
  view, 1.11 ns with the 2.1 derate at ss, so the read register sits at the data pins. This figure rests
  on the typical view and is an estimate. The macro's input pins are held to 0.5 ns of transition (Macro
  pin limit), the library's default. Its setup and hold tables reach only 0.04 ns, so the checks at
  those pins are still read past them and are estimates too.
* Each reset lasts at least 8 cycles of both clocks, 160 ns. The configuration side needs 4 clk_mgmt
  cycles for a core reset and 4 clk_core cycles for a management reset, so the pointers of both FIFO
  halves are cleared and settled before release.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis of the whole RTL (run synth-1) gave 29,397 cells at 3 banks, 32,617 at 4 and
35,338 at 5, and ``NUM_BANKS`` was set to 5, the count nearest 37,000. The relocation contexts of review
row S4 then added about 3,500 cells to the engine: at that RTL four banks give 36,311 cells and five
give 39,793 (place_16.rst), so ``NUM_BANKS`` is now 4, nearest 37,000 again and the eight macros of the
requirements. The update engine is more than half of the cells, and each bank adds about 1,000.
