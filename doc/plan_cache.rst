Row-strip cache and crossbar
============================

Each eye has one ``row_cache``. It holds the eye's ring of 32 luma rows and 16
CbCr rows in 24 banks of 256 words of 128 bits, placed as the Banks table of
the design specification gives, and it serves the eye's four lanes. A lane
sends one request for P pixels per cycle at most. For every pixel the cache
returns a luma quad and a CbCr quad, in request order, with ``quad_valid``.
The fill writer (``fill_*``) writes the rows that the row fetcher reads from
memory.

A bank read returns one quarter of the bank word: 4 bytes, which are four
luma pixels or two CbCr pairs. Every lane keeps the last quarter that it read
for each of eight roles, with its place, so a request reads only the quarters
that the lane does not already hold. All banks of the eye use one priority
order over the lanes, and a lane's read is granted only when every bank that
it needs is granted in the same cycle.

Ports
-----

Lane ``j`` uses slice ``j`` of every lane bus, and pixel ``i`` of a lane uses
slice ``i`` within it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the synchronized core reset (synchronous use)
   * - ``req_valid``
     - in
     - 4
     - a request of lane ``j`` in this cycle, straight from the lane's output register
   * - ``req_luma_x``, ``req_luma_y``
     - in
     - 4*P*11, 4*P*12
     - luma quad position of each pixel
   * - ``req_chroma_x``, ``req_chroma_y``
     - in
     - 4*P*10, 4*P*11
     - CbCr quad position of each pixel
   * - ``req_credit``
     - out
     - 4
     - registered one-cycle pulse, one request of lane ``j`` has left its queue
   * - ``quad_valid``
     - out
     - 4
     - registered, the quads of lane ``j``'s oldest outstanding request
   * - ``quad_luma``, ``quad_cb``, ``quad_cr``
     - out
     - 4*P*32 each
     - registered, per pixel ``{p11, p10, p01, p00}``
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill word handshake, a word moves when both are 1
   * - ``fill_plane``, ``fill_slot``, ``fill_word``
     - in
     - 1, 5, 7
     - plane (0 luma, 1 CbCr), ring slot and word of the row
   * - ``fill_data``
     - in
     - 128
     - the word, byte 0 in bits 7:0
   * - ``ring_luma_row``, ``ring_luma_ok``
     - in
     - 32*12, 32
     - row held by each luma slot, and whether it is complete
   * - ``ring_chroma_row``, ``ring_chroma_ok``
     - in
     - 16*12, 16
     - the same for the CbCr slots
   * - ``src_width``, ``src_height``
     - in
     - 12, 12
     - committed source size; only the height is used, for the substitution range
   * - ``repeat_count_inc``
     - out
     - 6
     - registered, the rows that the eye's lanes took as substituted one or
       two cycles before, 0 in a cycle without any

``fill_ready`` comes from a register of the cache. ``ring_*_row`` of slot ``s``
must be congruent to ``s`` (modulo 32 for luma, 16 for CbCr), because the cache
compares only the row bits above the slot number.

Pipeline
--------

A request that is served in one part, meets an empty queue and meets no other
lane or urgent fill word on its banks passes six registers. Its quads
leave the cache six cycles after ``req_valid`` arrives. With the lane's
port register, which takes the request, and its input register, which takes
the quad, the texel latency is eight cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
     - Work before the edge
   * - 1
     - next request register
     - middle of the array's south edge
     - take the oldest waiting request, or the arriving one, and work out
       the static plan of its first part
   * - 2
     - part register (the lane's head request and its part)
     - middle of the array's south edge
     - check the rows for residency, compare the role keys with the held
       tags, plan the part
   * - 3
     - bank grant register, and a copy of each lane's part addresses
     - between the arbiter and the banks
     - grant the banks
   * - 4
     - bank read data
     - inside the bank
     - select each bank's address and quarter from the granted part, carry
       it to the bank's pins, read or write the bank
   * - 5
     - held quarters of every lane
     - array's south edge
     - select the quarter at the bank, carry it down the array
   * - 6
     - quad return register
     - above each lane
     - select each quad byte from the held quarters

No stage carries data across more than the width of the array (about 283 um).
Each lane's return path registers the banks' grant registers as its read
selects, a cycle ahead of the read data, so the held quarters load on an
enable from the lane's own flip-flops.
Each region's six banks take the fill data from their own register, so that the
fill write data does not fan out across the whole array.

The first part of a request is planned in two cycles. While the request
waits in the next request register, it carries the part of its plan that
depends on the request alone: the quarter after each straddled one, the
slots and row bits of its four rows, and for each role the key of its first
need and whether the role has one. A first part serves no need yet, so these
are known before the request becomes the head. In the cycle in which the
request becomes the head, only the role keys are compared with the held tags,
and the deferred odd quarters, the captures, the last flag and the bank
requests follow from that. The next part of a head that is already served in
part is planned from the head registers in the same cycle, and the result
of one of the two plans is taken at the end.

Requests and held quarters
--------------------------

A pixel needs up to eight quarters: the luma row ``y`` at the quarter of
column ``x`` and, when the quad straddles a quarter boundary (``x`` is
``4k+3``), the next quarter, the luma row ``y+1`` likewise, and the same four
for CbCr, which straddles at every odd column. Every quarter belongs to one
role, given by the plane, the row parity and the quarter parity, so there are
four luma and four CbCr roles. The two quarters that a straddling quad needs
always have opposite parity.

.. list-table::
   :header-rows: 1

   * - State per lane and role
     - Contents
     - Updated
   * - held quarter
     - the 32 bits last read for the role
     - when the read data reaches the array edge (edge 5)
   * - held tag
     - the quarter's place (row bits above the parity, quarter index) and a
       valid bit
     - when the read is granted; cleared in every cycle in which a fill word
       for the word that holds the quarter waits at the head of the fill
       buffer, up to the cycle that writes it

A lane holds quarters rather than whole words to save area. Every bit that a
lane can hold must be able to arrive from each bank that serves its role, and
every quad byte is picked from the held bits, so both the crossbar and the
byte select grow with the held width. Selecting the quarter once at each bank
is shared by the four lanes. The cost is a read every fourth luma column of a
row instead of every sixteenth, which the banks of a region have ample time
for.

The even and odd quarters of one row parity form an 8-byte window, and the
low column bits point at the near texel in it. The far texel is the next
byte (or pair), which wraps into the other quarter when the quad straddles.

Parts
-----

A part reads at most one quarter per role, and at most one of the two
quarters of a plane and row parity, because both return to the lane over one
path. In each role the part takes the quarter of the first open need, in the
order of the pixels and then of the needs above, and it serves every open need
on that quarter. When the even and the odd quarter of one row parity must
both be read, the odd one waits for the next part. Every part serves at least
one of the quarters of each row parity that still has an open need, so a
request takes at most ``4*P`` parts.

The next part is formed in the cycle before it is arbitrated, as if the
current part is granted, and is loaded only when it is. This holds for the
first part of the next request too: its role keys are compared with the held
tags as the current part's reads leave them. So a split request takes one
cycle per part, and the first part of the next request follows the last part
of the current one without a gap. A second or later part is counted as a
conflict on the lane's own return path, so its quad comes one cycle later
for each part after the first.

These requests take more than one part:

* two rows of one parity in one request, for example luma rows ``y`` and
  ``y+2`` across the pixels, or rows that substitution made equal in parity,
* two quarters of one role, for example two pixels four or more columns apart,
* a straddle or a pixel pair whose even and odd quarters of one row parity
  are both new, as after a row change or a jump.

Each part's bytes are loaded into the lane's quad register at that part's
edge 6, and ``quad_valid`` is raised with the last part. The parts of a request
follow each other in the pipeline, so quads always return in request order.

Arbitration
-----------

The four lanes are ordered from a head lane. In an active cycle (see Clock
gating and reset) the head moves to the next lane when the head lane has no
request in its part register or when the last part of its request is granted,
so the head lane keeps its place until its whole request is served. In a cycle
that is not active the head stays where it is. A cycle in which any lane holds
a request in its part register is always active, so holding the head in idle
cycles never delays a request. In every cycle the lanes are taken in this
order, and a lane's part is granted when none of its banks is granted to a
lane ahead of it. A part that reads no bank is always granted.

The fill writer writes the bank of its oldest word when no granted lane and not
the head lane needs that bank. A word that has waited 8 cycles becomes urgent.
An urgent word is written in the next cycle, and no lane that needs its bank is
granted in that cycle.

Request queue and credits
-------------------------

Each lane has room for ``TEX_QUEUE`` requests (6): the head request in the
part register, the next request in its own register and ``TEX_QUEUE - 2``
waiting in the queue. The next request register loads from the queue, or
straight from the lane when the queue is empty, whenever it is empty or its
request becomes the head. The head leaves when its last part is granted, and
``req_credit`` then pulses once in the next cycle. The lane starts with
``TEX_QUEUE`` credits, spends one for each request and regains one for each
pulse, so the cache can never hold more requests than it has room for.
``TEX_QUEUE`` must be 3 or more.

The depth covers the registered credit loop at one request per cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the lane decides to send, and spends a credit
   * - 1
     - the request is in the lane's output register
   * - 2
     - the request is in the cache's next request register
   * - 3
     - the request is in the part register, and its part is granted
   * - 4
     - ``req_credit`` is 1
   * - 5
     - the credit is in the lane's input register
   * - 6
     - the lane's credit count has it back, and the lane can spend it again

A credit returns six cycles after it is spent, so the six credits keep a lane
sending one request per cycle without a conflict, with none to spare. Every
extra part and every cycle that a head waits for its banks costs the lane one
request slot.

Progress bounds
---------------

A request at the head of the priority order takes at most ``T`` cycles:

``T = ceil((4*P + 1 + 4*(2*P + 1) + 3) * 9/8)``

The first term counts the parts and the cycle that plans a substituted
request again. The second covers the substitution engine with room to
spare, because a request waits at most three cycles while the engine starts
the lanes ahead of it, and then spends three cycles in the engine. The factor
9/8 allows one cycle lost to an urgent fill word in every nine. Every lane
with a request becomes the head within three other requests, so a request
at the head of its lane's queue leaves the queue within ``4*T`` cycles: 144
cycles at P = 2 and 92 at P = 1. The bound holds while the ring's ok bits of
the rows that a request uses do not fall during the request.

A fill word waits at most 8 cycles at the head of the fill buffer and is then
written, so a word offered on ``fill_valid`` is accepted within 10 cycles. The
fill buffer holds two words and accepts one word per cycle while the banks are
free.

Row residency and substitution
------------------------------

The cache keeps a registered copy of the ring state. A slot counts as complete
when its ok bit is 1 and no word for it is still in the fill buffer. The rows
of a request (``y``, ``y+1`` and the CbCr rows) are checked against this copy
in the cycle before the request becomes the head, by slot and by the row bits
above the slot number. The next request register holds the slot of each top row
as a one-hot select, which turned by one selects the bottom row, and the row
bits that each of the four rows must show, so the check is a lookup and a
compare. While the head waits, the slots of its rows are checked again every
cycle, and a head whose slot is no longer complete is not arbitrated.

A request with a missing row goes to the eye's substitution engine
(``u_subst``). The engine is a pipeline of three stages (take, prepare,
pick). In every cycle it can take the request of one lane that is not
already in it, choosing among the waiting lanes in rotation, and it looks up
all P pixels of the request in one pass. Each row is replaced by its nearest
complete row, tried in the order ``r - 1``, ``r + 1``, ``r - 2``, ``r + 2``
within the source image (rows ``0`` to ``src_height - 1`` for luma,
``src_height/2 - 1`` for CbCr). A row without a complete neighbour reads 0.
Rows that are complete keep their own row. The lane takes the chosen rows in
the cycle after the pick, and the request is then planned again with them.

Each lane keeps the last result that the engine gave it, with the rows that
the result was for. A head in substitution whose rows are the same takes the
kept result in its first cycle of substitution, without the engine, unless
the engine has flagged a change. The engine flags every change in the ring's
complete rows one cycle after it, and the flag drops every kept result. A
kept result can therefore miss a change of the last cycle, as a result fresh
from the engine can, and the residency check of the head that follows
catches a row that has become incomplete. A head that takes the kept result
is arbitrated again three cycles after the cycle in which it was found
incomplete, against six through the engine when no other lane is ahead of
it.

Every missing row of such a request counts once, including a row that reads 0,
and a row that two pixels of one request share counts once. A request that
takes a kept result counts its rows as the engine did. The cache adds the
counts of each cycle, from the engine and from the four lanes, and gives the
sum on ``repeat_count_inc``. A request that is substituted a second time,
because a chosen row became incomplete, counts again.

The cache needs this behaviour from the fill writer:

* a slot's ok bit falls at least one cycle before the first fill word of a new
  row for it is offered, and stays low while the row is written,
* the ok bit rises no earlier than two cycles after the row's last word is
  accepted,
* every word of a row that a lane reads is written again before the slot is
  complete with a new row, because a held quarter is dropped only by a fill
  word for its word,
* a slot's row changes only while its ok bit is low or in the cycle in which
  it falls, because the cache copies the rows only while its shared gate is
  open, which the row's fill words ensure before the bit rises.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more lanes need one bank in a cycle
     - the lane nearest the head is granted, with all the other banks of its
       part; the others try again in the next cycle
   * - Two lanes need the same quarter of one bank
     - each reads it in its own cycle into its own held quarter
   * - One lane needs the even and the odd quarter of one row parity
     - the even quarter is read in this part and the odd one in the next,
       unless one of them is held
   * - Fill word and a lane read on one bank in a cycle
     - the lane reads when it is granted or is the head lane; the fill word
       waits, unless it is urgent, in which case it is written and the lane
       waits one cycle
   * - Fill word for a bank word of which lanes hold a quarter
     - every lane's held quarter of that word is dropped while the fill word
       waits at the head of the fill buffer and when it is granted; the next
       request that needs it reads it again
   * - Fill word for a slot that a request uses
     - cannot meet a read of the same word: the slot is incomplete from its ok
       bit or from the fill buffer, so the request is substituted or held back;
       a read granted in the same cycle as a write is ordered before it
   * - A request that needs more than one quarter of one role
     - served in consecutive parts as above, with one ``quad_valid``
   * - Ok bit rises while the slot's last word is in the fill buffer
     - the slot stays incomplete until that word is written
   * - Two lanes wait for substitution
     - started in consecutive cycles, in rotation

Clock gating and reset
----------------------

The datapath, the banks and the ring rows are behind nine instances of
``lsr_clock_gate``. The cache is active in a cycle in which a lane sends a
request or has one queued, a part is in flight or its quad is on the way back,
a credit pulse is out, a fill word is offered, buffered or being written, the
substitution engine works, or a ring ok bit differs from the ring copy. A bank
that is granted or reads shows in the return pipeline of its lane. Every gate
has its own register that holds whether the cache was active in the cycle
before (``active_shared``, ``active_lane[k]``, ``active_region[r]``), and a
gate opens on its register and on the inputs that can load its own registers
in the same cycle. A bank is enabled only in a cycle in which it is read or
written. The gates' test enables are tied low here, and scan insertion
connects them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens on
   * - ``u_gate``
     - fill buffer, each lane's copy of the head fill word, substitution
       engine, ring rows
     - ``active_shared``, ``fill_valid``
   * - ``g_lane_gate[k].u_gate``
     - request side ``g_lane[k]`` and quad return ``g_return[k]`` of lane k
     - ``active_lane[k]``, ``req_valid[k]``
   * - ``g_region_gate[r].u_gate``
     - the six banks of region r (``g_bank``) and the region's write data
       register
     - ``active_region[r]``

Each gate stands at the top of its own branch of the clock tree and takes its
clock about 150 ps before its registers, so its enable must be a short path.
Every enable is an OR of the gate's activity register and at most one port
register, and each activity register is placed next to its gate. The ring
copy's ok bits, the arbiter head, ``fill_ready`` and the activity registers
are on the free clock, so that no gate waits for the ring compare, the reset
tree or the OR over the array. The gates are split so that the layout can
place each among its own registers. One gate for the whole eye would drive a
tree across the whole array.

The activity registers also take ``rst_n`` low as activity, so every gate is
open from the second cycle of a reset to the first cycle after it. A reset
must therefore be at least two cycles long. ``fill_ready`` is cleared at the
first edge of a reset. After reset it rises at the end of the first active
cycle, and from then on it is 1 whenever the fill buffer has room.

Idle stability
~~~~~~~~~~~~~~

The registered activity opens every gate in time because the cache is
idle-stable. In a cycle in which it is not active, a clock edge leaves every
term of the activity at 0 and changes no register that is read before it is
loaded again. Work in a cycle therefore always follows activity in the cycle
before, and a gate that is closed hides no change. A gate can stay open for one
cycle after the work ends. The arbiter head steps only in an active cycle, so
that this cycle does not move the priority order, and the outputs are the same
in every cycle as with the gates held open.

.. list-table::
   :header-rows: 1

   * - Registers (gate)
     - Load on
     - On an edge in a cycle that is not active
   * - ring rows ``luma_high``, ``chroma_high`` (shared)
     - every edge, from ``ring_*_row``
     - unchanged for every slot whose ok bit is set, because a row changes
       only when its ok bit falls
   * - fill buffer (``u_fill``): count, indexes, words, ``head_select``,
       ``waited``, pending marks, write flag (shared)
     - an accepted or a granted word
     - unchanged, since each register already holds its next value
   * - ``fill_addr`` (shared)
     - every edge, from the head word
     - may change, but is read only in the cycle after a fill grant
   * - ``fill_head``, ``fill_head_rows``, ``fill_head_key`` of each lane
       (shared)
     - every edge, from the fill buffer's next head
     - unchanged
   * - substitution engine ``u_subst`` (shared)
     - a head in substitution, a request in the engine, rows to count, a
       change in the ring's complete rows
     - unchanged
   * - lane queue, next request register, ``has_next`` (lane)
     - ``req_valid[k]`` or a waiting request
     - unchanged
   * - head, part, forward, pair and tag registers, ``served``, ``mode``,
       ``req_credit`` (lane)
     - a head, a next request, a grant or a substitution result
     - unchanged
   * - kept result ``memo_*``, ``memo_valid``, ``head_memo``,
       ``reuse_count`` (lane)
     - a result from the engine, a new head, the engine's change flag, a
       head that takes the kept result
     - unchanged
   * - ``stale`` (lane)
     - every edge, from the ring copy
     - may change, but is read only while the lane has a head, and cleared
       when a head is loaded
   * - ``read_addr`` (lane)
     - every edge, from the part register
     - may change, but is read by a bank only in the cycle after a grant,
       one cycle after the part register is loaded
   * - return pipeline ``valid``, ``desc_*``, ``from_bank``, ``held``,
       quads, ``quad_valid`` (lane)
     - a grant of the lane or of a bank to it
     - unchanged
   * - ``from_odd`` (lane), ``granted_odd`` (region)
     - every edge, from the banks' grants
     - may change, but is read only with a bank grant
   * - bank ``granted``, ``filled``, ``read_valid``, ``read_quarter``, the
       bank itself (region)
     - a lane or fill grant of the bank
     - unchanged
   * - ``write_data`` of the region (region)
     - a buffered fill word for the region
     - unchanged

Synthesis infers clock gates below these for the registers that share an
enable, but not for the lane side's registers that load on the bank grant of
the same cycle (the next request, head, part and tag registers, and the return
path's part descriptor). Their enable is the end of the arbitration, which
cannot meet a gate's early clock. These registers keep their enable
multiplexers and are clocked whenever the lane's gate is open.

``rst_n`` clears every queue, the next request, the head and part state, the
held tags, the fill buffer, the substitution engine and the priority order,
drops every lane's kept substitution result, and holds ``fill_ready``,
``req_credit`` and ``quad_valid`` low. Held quarters and quad data are not
reset. The lanes must be reset with the cache, because a lane's credit
count and the cache's queues start together.

Bank model
----------

``lsr_bank`` wraps one ``fakeram_256x128``. The simulation model in
``tb/models`` replaces the word on a write and returns the old word in that
cycle, and it keeps its last read data while it is not enabled. The cache uses
the read data only in the cycle after a read.

Unit testbench
--------------

``tests/unit/row_cache/run.sh`` builds and runs the unit testbench
(``PIXELS`` 1 or 2, ``SEED``), and exits non-zero when a check fails. It fills
the ring through the fill port and drives four lane models that keep the
lane's registered credit loop. Each quad is compared with quads computed from
the source image and the ring state, and the testbench checks these rules on
every cycle:

* no lane holds more than ``TEX_QUEUE`` requests and no credit count leaves 0
  to ``TEX_QUEUE``,
* every request leaves its queue within ``4*T`` cycles of reaching its head,
* the head of the priority order does not move while its lane's head request
  is unserved,
* every fill word is accepted within 10 cycles,
* the repeat counts add up to the missing rows of the substituted requests,
* every output equals that of a twin cache whose gates are held open once the
  first input has woken the gates after reset,
* no work is present while an activity register is low.

.. list-table::
   :header-rows: 1

   * - Check
     - Traffic
   * - ``latency``
     - one lane, requests that step right by a quarter at most into an empty
       queue, each quad exactly 6 cycles after its request
   * - ``cbcr_straddle``
     - four lanes, CbCr quads at column ``8k+7`` with the other pixel at
       ``8k+6`` to ``8k+8``, fills running
   * - ``row_cross``
     - four lanes, luma rows ``y`` and ``y+2`` (and CbCr rows ``y`` and
       ``y+2``) in one request, fills running
   * - ``one_bank``
     - four lanes on one luma bank and one CbCr bank, a new word in every
       request, fills running
   * - ``nominal``
     - four lanes at the nominal scale, one region each, fills running
   * - ``wide_1024``
     - a 1,024-pixel source, lanes 0 and 1 on region 0, lanes 2 and 3 on
       region 1, every lane at full rate, fills running
   * - ``random``
     - random positions and rates, fills running
   * - ``refill``
     - every slot refilled with a new row, then each lane's last 16 requests
       repeated on the new rows of the same slots
   * - ``idle_refill``
     - every slot refilled one word at a time, each word reaching closed
       gates, then each lane's last 16 requests repeated on the new rows
   * - ``substitute``
     - missing rows, neighbours and rows that read 0
