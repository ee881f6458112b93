Mweru-FDB interface
===================

Mweru-FDB answers one lookup request per pipe per clk_core cycle, learns source addresses into a hashed
table of ``NUM_BANKS`` banks of 512 entries, ages them out, and takes configuration commands in band on
clk_mgmt. This note gives everything that can be seen at the ports and in the configuration registers.
The table's internal layout, the hash and the pipeline are in the plan.

Ports
-----

============================== ====== ===== ========= =========================================
port                           dir    width clock     meaning
============================== ====== ===== ========= =========================================
clk_core                       in     1               78.125 MHz lookup clock
rst_core_n                     in     1     async     core reset, active low
clk_mgmt                       in     1               50 MHz management clock
rst_mgmt_n                     in     1     async     management reset, active low
p0_req_valid, p1_req_valid     in     1     clk_core  request present
p0_req_mac, p1_req_mac         in     48    clk_core  MAC address (bit 47 is the first bit on the wire's first byte)
p0_req_vid, p1_req_vid         in     12    clk_core  VLAN ID
p0_req_port, p1_req_port       in     5     clk_core  source port of the frame, 0 to 23
p0_req_sa, p1_req_sa           in     1     clk_core  1 for a source lookup, 0 for a destination lookup
p0_res_valid, p1_res_valid     out    1     clk_core  result present
p0_res_data, p1_res_data       out    24    clk_core  result word
cfg_rx_data                    in     8     clk_mgmt  command byte
cfg_rx_valid, cfg_rx_last      in     1     clk_mgmt  byte present, last byte of a command
cfg_rx_ready                   out    1     clk_mgmt  block takes the byte
cfg_tx_data                    out    8     clk_mgmt  response or event byte
cfg_tx_valid, cfg_tx_last      out    1     clk_mgmt  byte present, last byte of a message
cfg_tx_ready                   in     1     clk_mgmt  host takes the byte
scan_en, test_mode             in     1               scan shift enable, test mode
scan_in, scan_out              in/out 8               scan chains
============================== ====== ===== ========= =========================================

A byte moves on either stream in a cycle where valid and ready are both high at the rising clk_mgmt edge.
test_mode and scan_en are low in functional operation.

Requests and results
--------------------

A request is sampled at a rising clk_core edge when its valid is high. Its result is driven with valid high
so that it is sampled exactly seven rising edges later. Each pipe returns exactly one result for each
accepted request, in request order, and a result valid never rises for any other reason. A request's
key is ``{vid, mac}`` (60 bits). Either pipe may carry any port.

Result word
~~~~~~~~~~~

========= ========= =======================================================================
bits      field     meaning
========= ========= =======================================================================
4:0       port      egress port of the hit entry, else 0
5         hit       the key was found in a valid entry with good parity, and the lookup was not
                    trapped as unauthorized
8:6       action    what the switch does with the frame, below
11:9      reason    reason code, below
20:12     row       row of the hit entry, else 0
22:21     bank      bank of the hit entry, else 0
23        static    the hit entry is static, else 0
========= ========= =======================================================================

This is the layout at the chosen ``NUM_BANKS`` of 4, at which every bit of the word can be set. At five
banks the bank takes bits 23:21 and there is no static bit.

====== ====== ===========================================================================
action name   used when
====== ====== ===========================================================================
0      none   forward as usual (a hit, or a source lookup that needs nothing)
1      flood  destination lookup that found nothing, or a lookup during the clear that is
              not trapped
2      learn  the table will be updated for this source: a learn or a move was queued
3      trap   the frame goes to the CPU
4      drop   the frame is dropped
====== ====== ===========================================================================

====== ============ =============================================================================
code   name         used when
====== ============ =============================================================================
0      none         normal result
1      init         the request falls in the clear that follows a core reset
2      unauthorized source lookup from a port that is not authorized, trapped
3      move         source hit on another port, dynamic entry, move queued
4      secure       source hit on another port, secure entry, trapped
5      static       source hit on another port, static entry, dropped
6      limit        a learn or move into a port at its address limit, dropped
7      queue full   a learn that found the learn queue full, not learned
====== ============ =============================================================================

Destination lookup (``sa`` = 0), in order of precedence:

#. In the clear: action flood, reason init.
#. Hit: hit, port and location of the entry, reason none.
#. Miss: action flood, reason none.

Source lookup (``sa`` = 1), in order of precedence:

#. Source port not authorized (ports 24 to 31 never are): trap, reason unauthorized. This holds in the
   clear too, where every port is unauthorized because the settings are at their defaults.
#. In the clear (authorized port): flood, reason init. Nothing is learned.
#. Hit on the same port: hit, port and location, reason none. A dynamic entry with non-zero age also
   queues a refresh, which may be dropped without a count.
#. Hit on another port: hit, port and location of the old entry, and

   * secure entry: trap, reason secure;
   * static entry: drop, reason static;
   * dynamic entry, new port at its limit: drop, reason limit;
   * dynamic entry, learn queue full: reason queue full, counted in ``learn_drops``;
   * dynamic entry otherwise: learn, reason move;
   * dynamic entry that pipe 0 moves in the same cycle (pipe 1's lookup): nothing beyond the hit.
#. Miss, source port at its limit (count not below limit): drop, reason limit.
#. Miss with a learn of the same key already pending (a queued move is not a pending learn), or with the
   key written valid since the lookup's read: nothing set, reason none.
#. Miss, learn queue full: reason queue full, counted in ``learn_drops``.
#. Miss otherwise: learn, reason none.

A source lookup that is trapped also sends a trap event on cfg_tx if the response FIFO has room for it
and one largest response, else the event is dropped and counted in ``trap_drops``. A source lookup never
floods outside the clear.

Parity
~~~~~~

An entry with bad parity in either word is a miss for lookups and for commands, counts as occupied for
learning, is never relocated, and is cleared by the aging scanner, which counts it in ``parity_errors``.

Table entries
-------------

The table holds ``NUM_BANKS`` x 512 entries. A key has one candidate row in each bank, given by the bank's
hash in the plan. An entry is dynamic (learned), or static (added by command). A static entry may also be
secure. Dynamic entries carry an age from 0 to 6, and static entries hold 0. An age of 7, which only a
raw write can store, is removed at the entry's next visit. Every key is valid in at most one row at any
time. A delete, a removal and a parity clear write the row to all zeros.

A learn writes the key into the leftmost (lowest-numbered) bank whose candidate row is free. When every
candidate row is occupied, one dynamic resident may be relocated to its own free candidate row in another
bank, and the new key takes its place. If that fails the learn is dropped and counted in
``relocation_fails``. Which bank a key lands in is otherwise free, and a verifier should accept any
candidate row. A relocation never overwrites a live entry.

A relocating learn is dropped and counted in ``relocation_fails`` exactly when one of these happens:

* Its candidate read finds no free row and no dynamic resident with good parity, or the read of the
  resident's rows finds no free row in another bank.
* A table write taken after the candidate read's grant cycle and before its return reaches one of the
  key's candidate rows.
* From the candidate read's return until the resident's rows are read back, a table write reaches the
  resident's row. From the cycle after the second read's grant on, a write to any of the resident's
  candidate rows counts as well.
* While its write waits to be taken, a table write reaches one of the rows it holds (the key's
  candidate rows for a free row, the resident's candidate rows for a relocation).

A table write of the key itself ends the learn without a count. That is a static add of the key, and
an add of the key that finds no room (status table full) as well, which cancels the learn. A delete of
the key cancels nothing, because a relocating key is not yet in the table. A refusal at the port's
limit or authorization ends the learn without a count too. A learn that ends in the cycle in which one
of its reads is granted has no effect on the next learn, whichever context takes it.

Aging
~~~~~

The scanner visits every row once per aging period, ``512 * age_tick`` clk_core cycles, in row order
from 0 to 511. It raises the age of each valid dynamic entry by one, and removes the entry when the age
would reach 7. A source hit on the entry's own port sets its age back to 0 through a refresh, and a
station move writes the entry on its new port with age 0.

A relocation keeps the resident's age, with one exception. A dynamic resident whose age is not 0 is
written one age younger when its new row comes before its old row in the scanner's order. The order is
counted from the next row that the scanner will visit, ``s``, taken when the relocation is written: row
``r`` is at distance ``(r - s) mod 512``, and the row at the smaller distance comes first. Without this a
resident moved from a row that the scanner has passed to one that it has not yet reached would be aged
twice in one pass. No write takes place during a row visit, so a relocation that falls at the visit of
its old or new row is written either before or after that visit, and a verifier must accept both.

Bounds are counted in row visits, 512 to a period. A dynamic entry that sees no traffic is removed no
earlier than 6 periods after its last refresh or learn. It is removed within 7 periods if it stays in its
row, within 8 if it was relocated once since, and within ``7 + n`` periods if it was relocated ``n``
times, so two relocations can keep an entry for up to 9 periods. A relocation of a resident with a
non-zero age never brings its removal forward and delays it by less than one period, the scanner's time
from the old row to the new one. A resident of age 0 keeps its age, so its move can bring the removal
forward, but never to less than 6 periods after the refresh or learn. The 3-bit age leaves no room to
record where in a pass an entry was last aged, so every relocation adds its delay: an idle entry that
relocations move about twice a pass is never removed.

A new ``age_tick`` keeps the scanner's position and restarts its timer, so the next visit follows the
setting by one ``age_tick``, and the first visit after a core reset is of row 0, one ``age_tick`` after
the clear ends.

``age_tick`` = 0 stops the scanner, and every age stays as it is. A row visit takes the engine up to about 16 cycles, plus the waits
for free read and write slots, so the aging period holds only for an ``age_tick`` of 16 or more with
slots free. A smaller ``age_tick`` makes every pass as fast as the engine can visit the rows, and a pass
under traffic takes longer. A verifier of aging should wait for passes by time only with an
``age_tick`` of 64 or more.

Address limits
~~~~~~~~~~~~~~

Each port counts its valid dynamic entries. A learn or a move into a port whose count is not below its
limit is refused. Lowering a limit below the count removes nothing. The check of a source lookup sees
learns committed up to three cycles before it, and the engine checks the limit again, exactly, when it
commits, so a port never holds more entries than its limit. A read port command takes the count in one
cycle between its last byte on cfg_rx and the first byte of its response on cfg_tx, and may return it one
event behind a learn or removal that is committed in the same cycles. The count is 12 bits. A raw write
changes no count, so after raw writes a count can exceed the entries of its port and even the size of the
table. Learns and moves are then taken until the count reaches the port's limit, which is 4,095 at most.
A removal that finds the count at 0 leaves it there.

Configuration
-------------

A command is one packet on cfg_rx, ended by cfg_rx_last. Multi-byte fields are big-endian. A key field is
eight bytes: the VID in the low 12 bits of two bytes (upper four bits zero), then the six MAC bytes, bit
47 first.

The block takes one command at a time. cfg_rx_ready is low at every rising clk_mgmt edge after the one
that takes a command's last byte, up to the edge that first samples the first byte of that command's
response on cfg_tx. That edge samples cfg_rx_ready high, also when cfg_tx_ready holds the byte, and
cfg_rx_ready then stays high until the next command's last byte is taken. A management reset ends this
sequence. After a core reset an outstanding command's response is the aborted one, and the sequence ends
as for any response. The section Resets says when cfg_rx_ready is high again.

Commands
~~~~~~~~

====== ================ ======================================================= ========
opcode command          bytes after the opcode and sequence tag                 length
====== ================ ======================================================= ========
0x01   add              key (8), port (1), flags (1: bit 0 secure, others       12
                        ignored)
0x02   delete           key (8)                                                 10
0x03   read by key      key (8)                                                 10
0x04   read location    bank (1), row (2)                                       5
0x05   raw write        bank (1), row (2), entry (8, word 1 first)              13
0x06   set port         port (1), authorized (1: bit 0, others ignored),        6
                        limit (2)
0x07   set aging        age_tick (3)                                            5
0x08   read port        port (1)                                                3
0x09   read counters    none                                                    2
====== ================ ======================================================= ========

Byte 0 is the opcode and byte 1 a sequence tag that the response repeats. A packet with an unknown opcode,
the wrong length, a port above 23, a bank at or above ``NUM_BANKS`` or a row above 511 is answered with
status bad command and changes nothing.

* add writes a static entry. If the key is present it is made static on the given port in place, and a
  dynamic entry's count is returned to its port. Otherwise it takes the leftmost free candidate row, or
  relocates one dynamic resident as a learn does. A pending learn of the key is cancelled. Status table
  full if no candidate row is free after that one relocation attempt, which ``relocation_fails`` does not
  count.
* delete removes the key, static or dynamic. Status not found if absent.
* read by key returns the entry of a valid key. Status not found if absent.
* read location returns the stored 64 bits of one row as they are, parity included.
* raw write stores the 64 bits as given, parity included, so that parity faults can be tested. It changes
  no count.
* set port sets a port's authorization and address limit. A limit above 4095 is taken as 4095. A
  setting holds for every request sampled after the first byte of its response leaves on cfg_tx.

Responses and events
~~~~~~~~~~~~~~~~~~~~

A response is ``0x80 | opcode``, the sequence tag and a status byte, then data. A packet too short to
hold a tag is answered with tag 0x00.

================ ===============================================================================
command          data after the status byte (only with status ok)
================ ===============================================================================
read by key      bank (1), row (2), port (1), flags (1: bit 0 static, bit 1 secure, bits 4:2 age)
read location    entry (8, word 1 first)
read port        authorized (1), limit (2), count (2)
read counters    learn_drops (2), trap_drops (2), parity_errors (2), relocation_fails (2)
others           none
================ ===============================================================================

====== ===========
status meaning
====== ===========
0x00   ok
0x01   not found
0x02   bad command
0x03   table full
0x04   aborted by a core reset
====== ===========

A trap event is nine bytes: ``0x40 + port``, then ``{secure, 3'b000, vid[11:8]}`` (secure is 1 for reason
secure), ``vid[7:0]`` and the six MAC bytes. A reset event is two bytes, 0x7f and 0x00, sent once when the
clear after a core reset ends. Messages are never interleaved. Counters are 16 bits and stop at 0xffff.

Settings and their defaults
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ======= ============= ==================================================
setting         bits    default       meaning
=============== ======= ============= ==================================================
authorized[p]   1       0             source lookups from port p are not trapped
limit[p]        12      4095          address limit of port p
age_tick        24      6,540,000     clk_core cycles between scanner row visits (300 s aging)
=============== ======= ============= ==================================================

All settings, counters and table contents live in the clk_core domain and are cleared by a core reset.

Resets
------

Both resets assert asynchronously and are released through a two-stage synchronizer in their own domain.
In test mode the ports drive the resets directly. Each reset must stay low for at least 8 cycles of
clk_core and 8 cycles of clk_mgmt, whichever is longer (160 ns with the functional clocks), so that the
other domain sees it through its synchronizer and both FIFO halves are cleared.

Core reset alone
~~~~~~~~~~~~~~~~

* While rst_core_n is low, requests are ignored, no result is returned, and results in flight are lost at
  once. Let edge 1 be the first rising clk_core edge after rst_core_n rises. Requests sampled at edges 1 and
  2 are ignored. The first request accepted is sampled at edge 3.
* The table is then cleared, one row a cycle for 512 cycles. Requests sampled at edges 3 to 514 get the
  clear's results above. Requests sampled from edge 515 on are looked up normally. The clear ends at
  edge 514.
* Settings and counters return to their defaults, so every port is unauthorized.
* A command whose last byte has been taken and whose response has not started on cfg_tx is lost, and the
  host receives its response with status aborted. A command whose last byte is taken after the clear
  executes as usual, wherever its first bytes fell. A message already being sent on cfg_tx is completed.
* When the clear ends, the reset event is sent.
* cfg_rx_ready is low in every cycle sampled from the fourth rising clk_mgmt edge after rst_core_n falls
  (the fifth when the fall is in the synchronizer's setup window). A command byte taken before that is
  harmless, because a command completed then is answered as aborted.
* cfg_rx_ready stays low until the clear has ended. It is first high in the cycle sampled at the fourth
  rising clk_mgmt edge after the clear ends (the fifth when the end falls in the synchronizer's setup
  window), and, when the reset made an outstanding command's response the aborted one, no earlier than
  the edge that first samples that response's first byte.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

* The command parser, the transmitter and both FIFOs are cleared. A message being sent is cut short.
* The lookup pipes, the table and the settings are untouched. A command that was already taken by the
  core still executes, but its response is discarded.
* Let edge 1 be the first rising clk_mgmt edge after rst_mgmt_n rises. If the core is out of reset and not
  clearing, cfg_rx_ready is first high in the cycle sampled at edge 4, and the first byte can be taken
  there. cfg_tx_valid stays low until a new message is ready.

Both resets
~~~~~~~~~~~

Each side behaves as above. The first command byte can be taken once both releases have been seen and
the clear has ended. No aborted response is sent, because the parser holds no command after its own
reset.

Where requests meet
-------------------

================================ ==============================================================================
case                             outcome
================================ ==============================================================================
both pipes, one new key, same    one learn. Pipe 0's request gets learn, pipe 1's gets neither learn nor a
cycle                            reason (the learn is pending). If pipe 0's learn finds the queue full,
                                 pipe 0's result says queue full and pipe 1's still sets nothing. This
                                 holds when both lookups would learn. If pipe 0's is trapped or dropped,
                                 pipe 1's is decided alone.
one key on both pipes, different a later source lookup of a key whose learn is pending sets nothing (pending
cycles                           learn), and the key is stored once.
lookup and table write, one row  a lookup sees every write committed before its read. A write committed in the
                                 same cycle as the read is seen too, through the bypass. Which lookups fall
                                 before a learn's commit is free; a verifier accepts a miss or a hit for
                                 lookups issued while a learn or move of the key is pending.
learn and static add, one key    the add wins: the pending learn is cancelled, or the learned entry is made
                                 static in place. The key is stored once, static, on the add's port.
learn and relocation             a relocation never overwrites a live entry. A pending learn whose free row is
                                 taken by the relocation picks another free row or relocates in turn. A
                                 relocation whose rows are written by anything else before its own write drops
                                 its learn and counts it in ``relocation_fails``, as Table entries states.
                                 Which of two such writes comes first is free.
two relocations                  relocations run side by side. When two of them pick one victim or one target
                                 row, the first to commit wins and the other drops its learn and counts it.
relocation and its own key       a relocation whose key is written meanwhile (by an add, or by a learn of the
                                 key) ends without a count. A relocation refused at the port's limit or
                                 authorization at commit ends without a count.
refresh and removal              a refresh pending on a row that is written meanwhile (delete, age-out,
                                 relocation, learn) is dropped. A removed key stays removed.
move and removal                 a move pending on a row that is written meanwhile is dropped. The next frame
                                 asks again.
delete and pending learn         order is free: a learn queued before the delete may commit after it and store
                                 the key again.
command and learn                commands and learns share one write path. Their order is free, except that an
                                 add cancels a pending learn of its key.
trap events and responses        trap events never take the response FIFO's room for one largest response,
                                 so a command is never held back by them. A response leaves after the
                                 events queued before it, and the core never waits on cfg_tx.
================================ ==============================================================================

Rates and waits
---------------

* Lookups: one per pipe per cycle, two per cycle in all, with no gaps.
* Table writes (learns, moves, refreshes, aging, clear and commands) take a cycle in which pipe 1 has no
  request one stage after S0. While pipe 1 sends a request every cycle, all of them wait. At line rate
  (12 ports of 64-byte frames a pipe, 0.457 requests a cycle) 54% of the cycles are free.
* With both pipes at line rate and new sources, one new address is learned at least every 4 cycles, also
  when the table is nearly full and learns relocate. The interval is a mean over many windows at 82 to 88%
  fill, each with its own keys: the cycles of the windows over the learns committed in them. A window
  from 82 to 88% fill holds about 120 learns at four banks, and its interval scatters by about 0.2 cycles
  from one set of keys to another, so a single window can read above 4. Up to four relocations are in
  flight at once, and learns, moves and refreshes keep committing meanwhile.
* A single write can take every free write slot. An aging visit or a command runs alone: a command waits
  for no write, and while it runs no learn, move, relocation or refresh commits.
* The learn queue holds 8 learns and moves. A learn that relocates leaves the queue for a relocation and
  counts as pending there until its write.
