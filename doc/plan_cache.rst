Row-strip cache and crossbar
============================

Each eye has one ``row_cache``. It holds the eye's ring of 32 luma rows and 16
CbCr rows in 24 banks of 256 words of 128 bits, placed as the Banks table of
the design specification gives, and it serves the eye's four lanes. A lane
sends one request for P pixels per cycle at most. For every pixel the cache
returns a luma quad and a CbCr quad, in request order, with
``quad_valid``. The fill writer (``fill_*``) writes the rows that the row
fetcher reads from memory.

Every lane keeps the last word that it read from each bank, with its address,
so a request reads only the words that the lane does not already hold. A
request reads at most one word per bank in a cycle. All banks of the eye use
one priority order over the lanes, and a lane's read is granted only when every
bank that it needs is granted in the same cycle.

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
     - 1
     - registered one-cycle pulse for each substituted row

``fill_ready`` comes from a register of the cache. ``ring_*_row`` of slot ``s``
must be congruent to ``s`` (modulo 32 for luma, 16 for CbCr), because the cache
compares only the row bits above the slot number.

Pipeline
--------

A request that is served in one part, meets an empty queue and meets no other
lane or urgent fill word on its banks passes five registers. Its quads
leave the cache five cycles after ``req_valid`` arrives, and the lane's
registers at both ends make the texel latency eight cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
     - Work before the edge
   * - 1
     - request register (the lane's queue head and its plan)
     - middle of the array's south edge
     - check the rows for residency, compare the needed words with the held
       words, plan the first read
   * - 2
     - bank address register
     - each bank's pin channel
     - grant the banks, select each bank's address
   * - 3
     - bank read data
     - inside the bank
     - read or write the bank
   * - 4
     - held words of every lane
     - array's south edge, below each bank
     - carry the read data down the array
   * - 5
     - quad return register
     - above each lane
     - select each quad byte from the held words

No stage carries data across more than the width of the array (about 283 um).
Each region's six banks take the fill data from their own register, so that the
fill write data does not fan out across the whole array.

Requests and held words
-----------------------

A pixel can need eight words: the luma row ``y`` at words ``w`` and ``w+1``
(the second only when the quad straddles a word, at column ``16k+15``), the
luma row ``y+1`` likewise, and the same four for CbCr with a straddle at column
``8k+7``. The four luma words of a quad always lie in four banks. The two CbCr
words of a straddling row lie in one bank unless they cross a region.

Every bank word belongs to one role, given by the plane and the row and word
parities: four luma roles and two CbCr roles, each with one bank in each of
the four regions. Within one part of a request every role reads at most one
word, in one region.

.. list-table::
   :header-rows: 1

   * - State per lane and bank
     - Contents
     - Updated
   * - held word
     - the 128-bit word last read
     - when the read data reaches the array edge (edge 4)
   * - held tag
     - the word's address in the bank, and a valid bit
     - when the read is granted; cleared by any fill write to the bank
   * - previous edges (CbCr banks)
     - pairs 0 and 7 of the word that the last read replaced, with its tag
     - with the held word

A straddling CbCr quad needs pair 7 of word ``w`` and pair 0 of word ``w+1``.
When the lane holds ``w``, the request reads ``w+1`` and takes pair 7 of ``w``
from the previous edges. When it holds ``w+1`` and the previous edges hold
``w``, it reads nothing. A lane that scans to the right therefore crosses a
CbCr word in one part.

Parts
-----

The planner forms the first part of a request in the cycle before the request
is arbitrated. It takes, for each role, the word of the request's first pixel
that needs the role. The part captures every need on those words, and the
left edge of a straddle as described above. A request whose needs all fit in
this part is served in one part. Otherwise the step logic forms each further
part in the cycle in which the previous one is granted: in each role it serves
the held words first, then reads the first word still missing. Every part
captures at least one word, so a request takes at most ``8*P`` parts besides
the empty part that starts a substituted request.

These requests take more than one part:

* two different words of one bank, for example luma rows ``y`` and ``y+2`` in
  one request, or two pixels in different words of one parity,
* a straddling CbCr quad when the lane holds neither of its two words, or
  holds the right word without the left word's edges,
* a straddling CbCr quad of one pixel while the other pixel needs the whole
  left word,
* two needs of one role in different regions, which occurs only at a region
  boundary,
* a request with substituted rows, which always starts with an empty part.

Each part's bytes are loaded into the lane's quad register at that part's
edge 5, and ``quad_valid`` is raised with the last part. The parts of a request
follow each other in the pipeline, so quads always return in request order.

Arbitration
-----------

The four lanes are ordered from a head lane. The head moves to the next lane
when the head lane has no request or when the last part of its request is
granted, so the head lane keeps its place until its whole request is served. In
every cycle the lanes are taken in this order, and a lane's part is granted
when none of its banks is granted to a lane ahead of it. A part that reads no
bank is always granted.

The fill writer writes the bank of its oldest word when no granted lane and not
the head lane needs that bank. A word that has waited 8 cycles becomes urgent.
An urgent word is written in the next cycle, and no lane that needs its bank is
granted in that cycle.

Request queue and credits
-------------------------

Each lane has a queue of ``TEX_QUEUE`` requests (6). The head of the queue is
the request being planned or served, and it leaves the queue when its last part
is granted. ``req_credit`` then pulses once in the next cycle. The lane starts
with ``TEX_QUEUE`` credits, spends one for each request and regains one for
each pulse, so the queue can never hold more requests than it has entries.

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
     - the request is in the cache's request register, and its part is granted
   * - 3
     - ``req_credit`` is 1
   * - 4
     - the credit is in the lane's input register
   * - 5
     - the lane's credit count has it back, and the lane can spend it again

A credit returns five cycles after it is spent, so five credits keep a lane
sending one request per cycle without a conflict. The sixth entry absorbs one
extra part or one conflict without stalling the lane.

Progress bounds
---------------

A request at the head of the priority order takes at most ``T`` cycles:

``T = ceil((8*P + 1 + 4*(2*P + 1) + 3) * 9 / 8)``

The first term counts the parts and one empty part. The second counts the
substitution engine, which may serve the other three lanes first (``2*P + 1``
cycles each) before this one, and three cycles to load and refresh the plan.
The factor 9/8 allows one cycle lost to an urgent fill word in every nine. Every
lane with a request becomes the head within three other requests, so a request
at the head of its lane's queue leaves the queue within ``4*T`` cycles: 180
cycles at P = 2 and 108 at P = 1. The bound holds while the ring's ok bits of
the rows that a request uses do not fall during the request.

A fill word waits at most 8 cycles at the head of the fill buffer and is then
written, so a word offered on ``fill_valid`` is accepted within 10 cycles. The
fill buffer holds two words and accepts one word per cycle while the banks are
free.

Row residency and substitution
------------------------------

The cache keeps a registered copy of the ring state. A slot counts as complete
when its ok bit is 1 and no word for it is still in the fill buffer. The planner
checks the request's rows (``y``, ``y+1`` and the CbCr rows) against this copy
in the cycle before the request is first arbitrated, by slot and by the row
bits above the slot number. While a request waits, the slots of its rows are
checked again every cycle, and a request whose slot is no longer complete is
not arbitrated.

A request with a missing row goes to the eye's substitution engine, which
serves one lane at a time in rotation and one pixel in two cycles. Each row is
replaced by its nearest complete row, tried in the order ``r - 1``, ``r + 1``,
``r - 2``, ``r + 2`` within the source image (rows ``0`` to ``src_height - 1``
for luma, ``src_height/2 - 1`` for CbCr). A row without a complete neighbour
reads 0. Rows that are complete keep their own row. The request is then planned
again with the chosen rows.

Every missing row of such a request counts once, including a row that reads 0,
and a row that two pixels of one request share counts once. Each count leaves
the cache as one pulse on ``repeat_count_inc``. A request that is substituted a
second time, because a chosen row became incomplete, counts again.

The cache needs this behaviour from the fill writer:

* a slot's ok bit falls at least one cycle before the first fill word of a new
  row for it is offered, and stays low while the row is written,
* the ok bit rises no earlier than two cycles after the row's last word is
  accepted.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more lanes need one bank in a cycle
     - the lane nearest the head is granted, with all the other banks of its
       part; the others try again in the next cycle
   * - Two lanes need the same word of one bank
     - each reads the word in its own cycle into its own held word
   * - Fill word and a lane read on one bank in a cycle
     - the lane reads when it is granted or is the head lane; the fill word
       waits, unless it is urgent, in which case it is written and the lane
       waits one cycle
   * - Fill word for a bank in which lanes hold words
     - every lane's held word of that bank is dropped when the fill word is
       granted; the next request that needs the bank reads it again
   * - Fill word for a slot that a request uses
     - cannot meet a read of the same word: the slot is incomplete from its ok
       bit or from the fill buffer, so the request is substituted or held back;
       a read granted in the same cycle as a write is ordered before it
   * - A request that needs two words of one bank
     - served in consecutive parts as above, with one ``quad_valid``
   * - Ok bit rises while the slot's last word is in the fill buffer
     - the slot stays incomplete until that word is written
   * - Two lanes wait for substitution
     - served one after the other in rotation

Clock gating and reset
----------------------

The datapath, the banks and the ring copy are behind one ``lsr_clock_gate``. It
opens while any lane sends a request or has one queued, a part is in flight, a
bank is accessed, a quad or credit pulse is out, a fill word is offered or
buffered, the substitution engine works, a ring ok bit changes, or ``rst_n`` is
low. A bank is enabled only in a cycle in which it is read or written. The
gate's test enable is tied low here, and scan insertion connects it.

``rst_n`` clears every queue, the plans, the held tags, the fill buffer, the
substitution engine and the priority order, and holds ``fill_ready``,
``req_credit`` and ``quad_valid`` low. Held words and quad data are not reset.
The lanes must be reset with the cache, because a lane's credit count and the
cache's queues start together.

Bank model
----------

``lsr_bank`` wraps one ``fakeram_256x128``. The simulation model in
``tb/models`` replaces the word on a write and returns the old word in that
cycle, and it keeps its last read data while it is not enabled. The cache uses
the read data only in the cycle after a read.

Unit testbench
--------------

``tests/unit/row_cache/run.sh`` builds and runs the unit testbench
(``PIXELS`` 1 or 2, ``SEED``). It fills the ring through the fill port and
drives four lane models that keep the lane's registered credit loop. Each quad
is compared with quads computed from the source image and the ring state, and
the testbench checks these rules on every cycle:

* no queue holds more than ``TEX_QUEUE`` requests and no credit count leaves 0
  to ``TEX_QUEUE``,
* every request leaves its queue within ``4*T`` cycles of reaching its head,
* the head of the priority order does not move while its request is unserved,
* every fill word is accepted within 10 cycles,
* the repeat pulses match the missing rows of the substituted requests.

.. list-table::
   :header-rows: 1

   * - Check
     - Traffic
   * - ``latency``
     - one lane, single-part requests into an empty queue, each quad exactly 5
       cycles after its request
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
   * - ``substitute``
     - missing rows, neighbours and rows that read 0
