Row fetcher
===========

The row fetcher (``row_fetch``, instance ``u_fetch``) reads the decoded source
rows from memory over AXI4 and writes them into the ring of each eye's
row-strip cache. It works on four streams: luma and CbCr of eye 0 and of
eye 1. Each stream has its own slot table, its own pointers and its own frame
tag, and the four streams share one table pipeline, one read master and one
fill port.

The protocol state is kept in core_clk. The noc_clk side holds the token
port, the AXI4 address register, the count of outstanding bursts and the
descriptors of those bursts. The fetcher takes the committed configuration
into its own core_clk registers while its clock gate is open, and at the
latest with ``frame_go``, which is before the first allocation of a frame. Three asynchronous FIFOs with Gray pointers
(``lsr_async_fifo``) connect the two sides.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Direction
     - Entries
     - Contents
   * - tokens
     - noc_clk to core_clk
     - 4
     - eye, plane, frame tag and row of a token (22 bits)
   * - read requests
     - core_clk to noc_clk
     - 8
     - word address, beats less one, and the burst's descriptor (56 bits)
   * - read data
     - noc_clk to core_clk
     - 8
     - a beat with its descriptor, word number and error flag (146 bits)

Normal operation
----------------

Tokens and frames
~~~~~~~~~~~~~~~~~

A token says that its row and every earlier row of its frame, eye and plane
are complete in memory. The core side keeps, for each eye, the newest frame
tag seen in a token and, for each plane, the highest row count of that tag.
A tag counts as newer when it is ahead of the kept tag by 1 to 127 (modulo
256). A newer tag restarts the counts of both planes of its eye.

At ``frame_go`` each eye takes the newest tag and its counts as the frame to
fetch, and every slot becomes free. Tokens with that tag raise the stream's
token count during the frame. Tokens of a later tag only update the kept
values, which the next ``frame_go`` takes. An eye that has seen no token
fetches nothing in that frame.

The frame that a running frame reads must stay unchanged in memory until the
frame ends, for example by committing alternate bases for alternate frames.
The header check cannot see a row that the decoder starts to overwrite after
its header was read.

Memory reads
~~~~~~~~~~~~

Row ``r`` of a stream starts at ``BASE + r*ROW_STRIDE`` with its 16-byte
header (tag in bits 7:0, row in bits 19:8). The pixels follow at 16 bytes,
``ceil(SRC_WIDTH/16)`` words in all. CbCr streams have ``SRC_HEIGHT/2`` rows.

.. list-table::
   :header-rows: 1

   * - Read
     - ``axi_arlen``
     - Address
   * - header
     - 0
     - the row start
   * - pixel burst
     - 15, less at the row end or at a 4 KB boundary
     - the next pixel word of the row

Every burst uses ARID 0, ``axi_arsize`` 4 and INCR. A row of 2,048 pixels is
one header read and eight bursts of 16 beats when the pixel words start on a
256-byte boundary. Otherwise a burst is cut at each 4 KB boundary, because
AXI4 forbids an INCR burst that crosses one, and the row takes one more
burst per boundary. Up to 16 bursts are outstanding, counted on the noc side
from the address handshake to the last beat. The next request waits in a
noc_clk register, and the address register is loaded only when it is empty,
so that ``axi_arready`` drives only a few flip-flops. The fetcher therefore
issues at most one address in two noc_clk cycles, which is far more than
bursts of up to 16 beats need.

Slot states
~~~~~~~~~~~

Luma row ``r`` can only use slot ``r mod 32`` and CbCr row ``r`` slot
``r mod 16``. Each slot holds a row number and one of these states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - ``ring_*_ok``
   * - ``FREE``
     - no row
     - 0
   * - ``HEAD``
     - speculative header read in flight, row beyond the token count
     - 0
   * - ``WAIT``
     - the header was stale, the row waits for its token
     - 0
   * - ``FULL``
     - token seen, header and pixels requested, header not yet back
     - 0
   * - ``PIXL``
     - header matched, pixel words being written
     - 0
   * - ``SKIP``
     - token seen but the header did not match, pixels discarded
     - 0
   * - ``DONE``
     - every word written and the header matched
     - 1
   * - ``FAIL``
     - header mismatch or an error response, not retried in this frame
     - 0

A header matches when its response is OKAY, its tag equals the eye's frame
tag and its row field equals the slot's row. A pixel beat with an error
response fails its row.

Allocation and the retire bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane reports with ``row_low`` the lowest luma row that its last complete
output row read. For each eye the fetcher takes the minimum over its four
lanes, less ``cfg_reserve`` rows, as the luma retire bound, and half of it
as the CbCr bound. The bound never moves back within a frame. Rows below the
bound are retired.

The lanes report only after their first output row, so at ``frame_go`` the
bound starts from the rows that output row 0 reads under the pose sample of
that cycle (``pose_sample`` from the pose unit). At ``y = 0`` these rows
depend only on ``h3``, ``h5`` and ``h6``. Along the row, v is a ratio of two
linear functions of x, so its lowest value lies at one of the two ends, and
every interpolated pixel lies between the ends of its span. The fetcher
evaluates both ends in ``u_bound``:

* at ``x = 0``, W is exactly 2^30 and v is ``h5*16``,
* at ``x = 3,840``, v is ``Y*2^22/W``, divided out one bit per cycle in 23
  steps, less 64 units of v (a quarter of a row) when ``h6`` is not 0,
  because the lane's rounded reciprocal can read that much lower.

The lower of the two, clamped to rows 0 to ``SRC_HEIGHT - 2`` as the texel
clamp does, less ``cfg_reserve``, is loaded as the luma bound of both eyes 28
cycles after ``frame_go``. The start row is never above the lowest row that
output row 0 reads, and it can be one row below it. The table allocates
and confirms nothing in these 28 cycles, so that its first allocation of the
frame starts from the new bound. The copies of the lanes' reports are
cleared at ``frame_go``, and the reports of the frame then raise the bound as
above.

Each stream allocates its rows in ascending order from
``max(fill pointer, bound)``. A row is allocated when all of these hold:

* the row is inside the image,
* the row lies within the ring above the bound (``bound + 31`` luma,
  ``bound + 15`` CbCr),
* the row is below the token count plus ``cfg_spec_ahead``,
* two job credits are free.

A row below the token count becomes ``FULL`` and its header and pixels are
requested together. A row at or above the token count becomes ``HEAD`` and
only its header is requested. A separate confirm pointer follows the token
count and moves ``WAIT`` rows to ``FULL``.

Table pipeline
~~~~~~~~~~~~~~

Stage 0 picks one operation per cycle: a row end first, then a returned
header, then an allocation or a confirmation of one stream, taken in a
rotating order, with a confirmation before an allocation of the same stream.
Stage 1 reads the slot, and takes the stage 2 result when stage 2 writes the
same slot in that cycle. Stage 2 computes the new state, writes the table and
the pointers, and queues the read job. A stream is not picked while an
allocation or confirmation of it is in stage 1 or 2. The window top and the
token limit are registered, one cycle late, which can only delay an
allocation. Each stream's candidate row and its checks against the bound,
the window, the image and the tokens are also registered a cycle before the
pick, and a stream whose operation was in stage 1 or 2 in that cycle is not
picked, so a stream is picked at most once in four cycles. The job credits
and the run state are checked in the cycle of the pick.

.. list-table::
   :header-rows: 1

   * - Operation
     - Slot state in stage 2
     - Result
   * - allocation
     - ``DONE`` with the same row
     - kept, the pointer moves on
   * - allocation
     - ``HEAD``, ``FULL``, ``PIXL``, ``SKIP``
     - waits, tried again later
   * - allocation
     - any other
     - ``FULL`` and a header and pixel job, or ``HEAD`` and a header job
   * - confirmation
     - ``WAIT`` with the same row
     - ``FULL`` and a header and pixel job
   * - header
     - ``HEAD``
     - match: ``PIXL`` and a pixel job; stale with the token seen: ``FULL``
       and a header and pixel job; stale: ``WAIT``
   * - header
     - ``FULL``
     - match: ``PIXL``; stale: ``SKIP``
   * - row end
     - ``PIXL`` or ``SKIP``
     - ``DONE`` when ``PIXL`` and no beat had an error, else ``FAIL``

The job queue holds eight jobs and is guarded by eight credits. Every
allocation and confirmation takes two credits in stage 0, so that the count
does not wait for the choice of stream, and stage 2 returns what it does not
use: one for a ``FULL`` allocation or a confirmation that queues a job, two
when no job is queued. A ``HEAD`` slot keeps its second credit for the job
that its header decides, so a returning header always finds room. A job's
credit comes back one cycle after the job leaves the queue.

Fill port
~~~~~~~~~

Pixel beats go to the fill port of the eye's cache through an output
register and a skid register, so ``fill_ready`` reaches only flip-flops.
``fill_valid`` has one bit per eye, and ``fill_plane``, ``fill_slot``,
``fill_word`` and ``fill_data`` are shared. A slot's ok bit falls at the
stage 2 write of its allocation, at least one header round trip through two
crossings before its first fill word. It rises at the third core_clk edge
after the handshake of the row's last word.

Supported warp range
--------------------

The ring holds every row that the lanes read while the rows that each output
row reads fit between the bound and the ring's top. Take ``D`` as the number
of luma rows between the lowest and the highest source row that one output
row of an eye reads, ``s`` as the source rows per output row, and ``R`` as
``cfg_reserve``. The lanes of an eye stay within one output row of each
other while the display drains the four links of the eye at one rate
(Meaford-LSR interface, Link), and rows can be repeated for a lane that runs
further ahead. With the lanes that close, no row is repeated when:

* luma: ``D + s + 2 + R <= 32``,
* CbCr: ``D + s + 2 + R <= 26``, which is the tighter one.

``R`` must cover the largest upward move, in luma rows, of an output row's
lowest source row between two row reports, which includes a pose change
between a slice's deadline and its tiles' pose latch, and for output row 0 a
pose change between ``frame_go`` and the latch of its tiles. For a roll ``a``
over a source width ``W``, ``D`` is about ``W*tan(a) + 1``:

.. list-table::
   :header-rows: 1

   * - Source width
     - ``R``
     - Largest roll at ``s = 1``
   * - 2,048
     - 4
     - 0.50 degrees
   * - 2,048
     - 0
     - 0.61 degrees
   * - 1,024
     - 4
     - 1.01 degrees

Rows outside this range are served by the cache's neighbour substitution,
and the ``REPEATS`` counter counts them.

The fetcher starts reading a frame when frame control takes the frame's
configuration, ``VBLANK`` core cycles before the lanes start, and it reads
from the lowest row of output row 0 less ``R`` upward (Allocation and the
retire bound). A 2,048-pixel row takes 129 beats, so the blanking must cover
the fill of the rows that the first output row reads, or those rows are
substituted.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - token for a row whose speculative header is in flight
     - the header decides: a match makes the row ``PIXL`` with no second
       header read; a stale header makes it ``FULL``, so it is read again
       with a new header
   * - token for a row in ``WAIT``
     - the confirmation makes it ``FULL``
   * - token for a resident row (``DONE``) or one being written
     - no change, the confirm pointer moves past it
   * - token of a later frame
     - updates only the kept tag and counts, used at the next ``frame_go``
   * - fill word against a lane read of the same slot
     - cannot meet: the slot's ok bit is 0 from the allocation until 3
       cycles after the last word, and the cache substitutes or holds back
       a request whose slot is not complete
   * - allocation of a slot whose previous row is still being read
     - waits until that row is ``DONE`` or ``FAIL``
   * - row end and returned header in one cycle
     - the row end goes first, the header one cycle later
   * - ``frame_go`` with reads in flight
     - every slot becomes free, and beats are discarded until all reads
       issued before it have returned; nothing is allocated meanwhile
   * - a lane report that would lower the bound
     - the bound keeps its value

Clock gates
-----------

Each side of the fetcher has a clock gate of its own, and each gate is open
only while its side has work. Neither gate changes what the fetcher does,
so a fetcher whose gates are held open gives the same outputs in every
cycle.

Core side
~~~~~~~~~

Every core_clk register of the fetcher, except those of the three FIFOs, the
copies of the lanes' reports, the retimer of the noc reset and the gate's
count of eight cycles, is behind one ``lsr_clock_gate``
(``u_fetch.u_gate``). The FIFOs' core side, with its pointer synchronizers,
stays on the free clock, so that a token or a read beat that arrives while
the gate is closed is seen at once. The copies of the lanes' reports
(``u_bound.g_eye[e].low``, 96 bits) are on the free clock too, because a
report comes from a lane across the die and arrives too late for the gate's
early clock. The retimer of the noc reset (``u_fetch.u_abandon``) is on the
free clock, so that it sees the reset while the gate is closed and opens
the gate. The gate is open in every
cycle in which one of the following holds, and for eight cycles after the
last such cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds the gate open
   * - crossings
     - a token or read beat waits in its FIFO, the synchronized core reset
       is asserted, or the retimed noc reset (``u_fetch.u_abandon``) is
       asserted
   * - frame
     - ``frame_go``
   * - retire bound
     - the start row of the frame is being computed, from ``frame_go``
       until the bound is loaded
   * - token state
     - a token in its two registers
   * - table
     - an operation in stage 1 or 2, a job or a credit on its way to the
       issue engine, or a stream that can be picked
   * - issue engine
     - a queued job, or a state other than idle
   * - read data
     - a beat in the head, output or skid register, a row end on its way to
       the table, a flush, or a read that has been pushed and not yet
       returned

A lane report (any ``row_low_valid``) opens the gate only through the count
of eight cycles, so the gate opens in the cycle after the report, when the
report is in its free-clock copy and the next stage of the bound takes it.
The report pins thus reach the copies and the count, never the gate's
enable. The eight cycles cover the retire bound (five register stages from a
lane's report to the bound) and the table's stage 0, which load every cycle
and must reach the values of their last inputs before the clock stops. With no
input changing after that, a cycle with the gate open would change no
register, so the gate never alters what the fetcher does. The committed
configuration registers are behind the gate too, and take the new set at the
latest in the ``frame_go`` cycle, ahead of the frame's first allocation.
``scan_en`` drives the gate's test enable.

Noc side
~~~~~~~~

The noc side is behind ``u_fetch.u_noc_gate`` on noc_clk. The gate drives
the staging register, the address, length and descriptor of the address
register, the outstanding and discard counts, the descriptors, the read data
register and the noc side of the three FIFOs: the write pointers and storage
of the token and read data FIFOs and the read pointer of the request FIFO.
These stay on the free noc_clk:

* the three pointer synchronizers from the core side, so that a request is
  seen while the gate is closed and the levels that set the ready outputs
  stay current,
* the gate's enable register (``u_noc.gate_enable``),
* the address valid (``u_noc.ar_valid``), so that the noc reset clears
  ``axi_arvalid`` at its first edge whatever the enable register holds at
  power-up,
* the ``tok_ready`` and ``axi_rready`` flip-flops, which stay valid while
  the gate is closed,
* the two-flop retimer of the core reset (``u_noc.u_core_reset``).

The enable comes straight from a register, because a gate's enable is timed
against the early clock at the gate. The register is loaded with 1 in every
noc_clk cycle in which one of the following holds, so the gate opens at the
first edge after such a cycle and closes at the first edge after a cycle in
which none holds.

.. list-table::
   :header-rows: 1

   * - Condition
     - Work that it stands for
   * - ``tok_valid``
     - a token is offered
   * - the request FIFO is not empty, as its synchronized write pointer
       shows it
     - a read request waits in the FIFO
   * - the staging register holds a request
     - a request waits for the address register
   * - ``axi_arvalid``
     - a request waits for ``axi_arready``
   * - the outstanding count is above 0
     - beats of a burst are still to come
   * - the noc reset, or the core reset after its retiming by two noc_clk
       edges
     - the registers behind the gate are to be cleared

Nothing else needs the gate. A beat in the read data register belongs to an
outstanding burst, because the count falls only with the push of a burst's
last beat. The discard count never exceeds the outstanding bursts and the
waiting address, and the descriptor pointers are equal and the beat number
is 0 when no burst is outstanding.

Two rules keep the gate out of the noc side's behaviour. ``tok_ready`` is
loaded with 0 in every cycle in which the enable is loaded with 0, so no
token is taken at an edge that the gate holds back. The request FIFO is
popped only in a cycle whose enable is 1. The cost is one noc_clk cycle at
a closed gate:

.. list-table::
   :header-rows: 1

   * - Event
     - Taken at a closed gate
     - Taken at an open gate
   * - ``tok_valid`` first sampled at edge ``n``
     - edge ``n + 1``
     - edge ``n``
   * - the synchronized write pointer of the request FIFO shows a request
       from edge ``n``
     - popped at edge ``n + 2``
     - popped at edge ``n + 1``

``tok_ready`` is therefore 0 while the noc side is idle and no token is
offered. A closed gate holds no data that the core side waits for, since
every beat has been pushed before the outstanding count reaches 0.

In a noc reset the enable register is loaded with 1 at the first noc_clk
edge, and the registers behind the gate clear from the second. In a core
reset alone the enable register is loaded with 1 one edge after the retimer
shows the reset, at the third or fourth edge, and the crossing registers
behind the gate clear from the next edge, while the synchronized core reset
is still asserted. ``axi_arvalid``, ``axi_rready`` and ``tok_ready`` are all
on the free clock, so each closes at the first edge of the reset that closes
it (Resets).
``scan_en`` drives the gate's test enable.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Driven by
     - Closes
   * - ``tok_ready``
     - free noc_clk flip-flop
     - at the first noc_clk edge after either synchronized reset asserts
   * - ``axi_arvalid``
     - free noc_clk flip-flop (``u_noc.ar_valid``)
     - at the first noc_clk edge after ``noc_rst_noc_n`` asserts; a core
       reset leaves it
   * - ``axi_rready``
     - free noc_clk flip-flop
     - at the first noc_clk edge after ``noc_rst_noc_n`` asserts; it is 1
       while the retimed core reset is asserted
   * - ``fill_valid``
     - core_clk register
     - cleared with the core reset

Core reset alone
~~~~~~~~~~~~~~~~

The core side returns to its reset state: no frame and every slot free.
Both sides of the request and read data FIFOs are cleared, and ``tok_ready``
closes. The token FIFO, the token path and the newest tag and row counts of
each eye (``seen_valid``, ``seen_tag``, ``seen_count`` in ``u_token``) are
kept, so every token taken at the port before the reset still counts. The
counts are cleared only while the core and noc resets are both asserted,
through a two-flop retimed term. The fetcher reads nothing until the next
``frame_go``, which then fetches the frame of the newest tag.

The address register keeps a waiting request until its handshake, as AXI4
requires. A request in the noc_clk staging register is dropped with the
FIFOs, unless it moves to the address register at the first noc_clk edge of
the reset, and it then goes out and is discarded with its beats. The noc
side sees the core reset through its retimer two or three noc_clk edges
after the pin falls. While the retimed reset is asserted, the noc side keeps
``axi_rready`` at 1, marks a waiting address as one to discard, sets its
discard count to the outstanding bursts plus the waiting one and drops every
beat. After it, beats are dropped until that count reaches 0. Because ARID
is single, these beats come before any beat of a burst issued after the
reset.

Noc reset alone
~~~~~~~~~~~~~~~

The interconnect is reset with ``noc_rst_n``, so every outstanding read is
lost. The noc side clears its address register, counts and descriptors, and
``tok_ready``, ``axi_arvalid`` and ``axi_rready`` close.

Only the core sides of the three FIFOs take the synchronized reset
``noc_rst_core_n`` at once, and they are cleared at the first core_clk edge
of the reset. The rest of the core side takes it from one two-flop retimed
copy on the free core_clk (``u_fetch.u_abandon``), which feeds the gate
enable, the table's abandon, the clear of the token path and the resets of
``u_issue`` and ``u_fill``. So no register that the reset leaves uncleared
loads at an edge that its assertion straddles, and the gate and every load
see the reset in the same cycle. The core side abandons its reads from the
second core_clk edge after ``noc_rst_core_n`` falls until the second edge
after it rises. The table, the token path and the read data keep working up
to that point. A token that the token path has taken from the FIFO by the
first edge is counted, and the tokens still in the FIFO are lost. A row end
or header that is in stage 1 or 2 of the table when ``noc_rst_core_n`` falls
is written, and one that is still in the fill port then raises nothing.

While the retimed reset is asserted, every slot in ``HEAD``, ``FULL``,
``PIXL`` or ``SKIP`` becomes free, the pointers return to the bound, and the
job queue, the issue engine, the credits and the read data head are
cleared. Words already in the fill port's output and skid registers are
still written, into slots whose ok bit is 0. The slot states, the frame tags
and the token counts are kept otherwise, so allocation then reissues every
row from the bound up that is not ``DONE``. A ``WAIT`` row gets a new
speculative header and a ``FAIL`` row a second read. The decoder, which is
reset with the interconnect, must then send the newest token of each stream
again.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` and ``noc_rst_n`` must each stay low for at least 3 ns for the
fetcher. Each must span a rising edge of both core_clk and noc_clk, so that
both sides of every crossing clear and the noc side takes its discard count
during the reset. The registers behind the noc side's gate clear from the
second noc_clk edge of a noc reset and from the fourth or fifth of a core
reset alone. The synchronized reset stays low for two edges after the pin
rises, so a pin that is low for three noc_clk periods keeps it asserted at
five edges. The top's minimum is the largest over all units.

Protocol models
---------------

Two Murphi models in ``models/`` check the protocol, and ``make -C models
model`` builds and runs them with Rumur (4 threads, 300 s limit each). The
run fails on any error, deadlock or time-out.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``fetch_messages.m``
     - 4 slots, 5 rows, 2 frames, 1 speculative row, reserve 1, 2 words a
       row, 2 jobs, 2 bursts outstanding, FIFOs of 1
     - 8,772,698
     - 87 s
   * - ``fetch_pipeline.m``
     - 2 slots, 3 rows, 1 speculative row, 2 words a row, 2 jobs, 2 reads
     - 1,318,641
     - 64 s

The message model has the decoder, the token port, the three crossings, the
address register, the discard count, an in-order interconnect, the slot
table and a lane, with core and noc resets at any step. A message that a
state does not expect is an error. It checks that every beat delivered
matches its request, that no beat from before a reset is delivered, that a
live read always owns its slot, that a lane reads its row or a substitute
and never a wrong row, the discard count, the credit count, and that the
read path never stops. A drain phase then stops new input, and a state from
which the fetcher cannot settle is a deadlock. It leaves out the second eye
and plane, the four lanes (one minimum stands for them), the pose, bursts
(a row is one pixel read of two words), the address and the row field of the
header, and it gives each frame its own buffer. Its core reset clears the
token FIFO and the newest tag and counts with the rest of the core side,
whereas the RTL keeps them across a core reset alone.

The pipeline model runs the table pipeline cycle by cycle with stages 0 to
2, the bypass, the pointer lock, the registered limits, the credits, the job
queue, the issue engine, a read queue and the fill port, against a memory,
decoder and lane that may act in any cycle. It has the two credits of every
stream operation and the credit that returns one cycle after a job leaves the
queue. It checks the entry that stage 2 works on, the pointers under an operation, that a row becomes ``DONE`` only
with every word written, a matching header and the ok delay, and progress
while draining. It leaves out the other three streams, which only share the
stage 0 pick, the skid register of the fill port, the address arithmetic and
the crossings, which it replaces by a reset rule that abandons the reads.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each finding was seen as a counterexample, on an earlier version or on a
copy with the fix taken out. The bypass and the pointer lock are kept
although no unit case can tell them apart, because they keep the rule that
the pipeline model checks: stage 2 always works on the current entry and
pointer.

.. list-table::
   :header-rows: 1

   * - Finding
     - Decision
     - Testbench case
   * - A matching speculative header at the head of the read data could not
       queue its pixel job because new header jobs filled the queue, and
       those waited behind the read data (deadlock, 2,222,538 states)
     - a speculative allocation takes two credits and keeps one for the job
       that its header decides
     - ``header_job_credit``
   * - A discard count without the waiting address request let that
       burst's beats through as answers to new reads (invariant fails in
       467 states)
     - the address register is cleared only by the noc reset, and the count
       includes its request
     - ``core_reset_ar_held``
   * - A token that arrived while a stale speculative header was in flight
       left the row in ``WAIT`` behind the confirm pointer, and it was never
       read (no progress, 461,699 states)
     - a stale header of a row whose token has come makes it ``FULL``
     - ``token_race``
   * - Without the stage 2 to stage 1 bypass, stage 2 worked on an old entry
       (8,484 states)
     - stage 1 takes stage 2's result for the same slot
     - none can fail: with the present operations an old entry gives the
       same result, and a copy of the RTL without the bypass passes every
       unit case; ``token_race`` and ``retire_in_flight`` count the bypasses
   * - Without the pointer lock, a second allocation of a stream read a
       pointer that the first then changed
     - a stream is not picked while its allocation or confirmation is in
       stage 1 or 2
     - none can fail: the second pick finds the slot busy and tries again,
       and a copy of the RTL without the lock passes every unit case

Besides these, the following were decided here: the frame tag is taken per
eye at ``frame_go``; a newer tag is one ahead by 1 to 127; reads in flight at
``frame_go`` are flushed rather than tagged; a row whose header fails after
its token is not retried in the frame; bursts are cut at 4 KB boundaries and
at the row end; the fetcher reads nothing after a core reset until the next
``frame_go``.

Unit testbench
--------------

``tests/unit/row_fetch/run.sh`` builds the testbench in the simulator and
runs 15 cases (``SEED`` selects the random stalls, 1 by default), and exits
non-zero when one fails. An AXI4 slave with random address and data stalls
checks the address channel rules, the 4 KB rule and the 16-burst limit, and a
cache model with random ``fill_ready`` checks every row's words, its slot and
the ok bit timing when the ok bit rises, and that no fill word is offered to
a slot whose ok bit is set. A twin of the fetcher with both gates held open
takes the same inputs, and every output of both must be equal in every cycle
of every case. The bench reports this as a sixteenth result, which also
counts the lane reports that arrive while the core side's gate is closed
and fails if there are none, or if the noc side's gate never closed, or if
a request that found the noc side's gate closed, or a token that found it
closed with room in the token FIFO, waited more than two noc_clk cycles.
The cases that depend on an internal event also check that the event
happened. The fetcher gets a pose sample of 0, so the
bound of every frame starts at row 0.

``noc_wake`` idles the noc side until its gate has been closed for 200
cycles and then starts a frame, whose first requests reach the closed gate.
It idles the noc side again and then sends the tokens of the remaining
rows, the first of which reaches the closed gate. Every token taken at the
port must reach the core side, every request queued by the core side must
be issued, and every row must land.

The testbench was seen to fail on a copy whose
discard count leaves out the waiting request (``core_reset_ar_held``) and on
one in which a speculative allocation keeps no credit for its header
(``rows_land``). The twin check failed on a copy whose report copies were
behind the gate. On a copy whose ``tok_ready`` ignores the noc side's
enable, ``noc_wake`` found 2 of 192 tokens lost, and three other cases and
the twin check failed. On a copy whose request synchronizer is behind the
noc side's gate, the fetcher never woke for a request, four cases failed
and the watchdog stopped the run in ``frame_flush``.

Top testbench cases
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Expected outcome
   * - ``fetch_decoder_early``
     - every token arrives before ``frame_go``, zero warp
     - ``REPEATS`` stays 0, pixels match the reference model
   * - ``fetch_spec_hit``
     - rows written ahead of their tokens, ``cfg_spec_ahead`` 4
     - rows land before their tokens, ``REPEATS`` 0
   * - ``fetch_stale_header``
     - rows beyond the newest token still hold the previous frame
     - no pixel burst of those rows before their tokens, then they land
   * - ``fetch_late_token``
     - tokens arrive after the lanes need the rows
     - those rows are substituted and counted, later rows land
   * - ``fetch_missing_row``
     - one row's token never arrives before the lanes pass it
     - the row is repeated from a neighbour, nothing hangs
   * - ``fetch_bad_header``
     - a token for a row whose header has the wrong tag
     - the row fails and is substituted, other rows land
   * - ``fetch_largest_roll``
     - the largest roll of the warp range table at 2,048 pixels
     - ``REPEATS`` stays 0
   * - ``fetch_pose_jump``
     - a pose change of ``cfg_reserve`` rows upward between slices
     - ``REPEATS`` stays 0
   * - ``fetch_core_reset_ar_held``
     - core reset alone at 3 ns while ``axi_arvalid`` is 1 and
       ``axi_arready`` is 0
     - ``axi_arvalid`` and ``axi_araddr`` hold, the burst's beats are
       dropped, the next frame is correct
   * - ``fetch_noc_reset``
     - noc reset alone at 3 ns with bursts outstanding
     - the rows in flight are read again and land, resident rows stay
   * - ``fetch_first_access``
     - a token held on ``tok_valid`` through each reset
     - taken once after the reset ends
   * - ``fetch_frame_flush``
     - ``frame_go`` with reads in flight
     - no beat of the old frame reaches the cache
   * - ``fetch_retire_in_flight``
     - slow memory, lanes passing rows that are still being read
     - slots are reused once their rows end, nothing hangs, resident rows
       match
   * - ``fetch_4k_boundary``
     - ``ROW_STRIDE`` and bases that put bursts across 4 KB boundaries
     - no burst crosses one, rows land
