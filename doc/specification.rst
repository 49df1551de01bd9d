Suwannee-PDCP block specification
=================================

Suwannee-PDCP is the uplink PDCP ciphering and integrity engine of the handset modem. It takes PDU
descriptors and configuration packets on a 64-bit command stream, reads each PDU's plaintext over
an AXI4 master with 256-bit data, ciphers it with EEA0, EEA1 or EEA2, protects it with EIA0, EIA1
or EIA2, writes the ciphertext back over the same master and returns one completion per PDU in
submission order. What is seen at the ports, including the command and completion formats and the
lane partition ports, is given in *Suwannee-PDCP interface* and is not repeated here.

The engine has two levels, and each is hardened and signed off on its own. The top, ``pdcp_engine``,
holds the command parser, the keys and bearer contexts, the AXI logic and the completion reorder.
Four instances of the lane partition, ``pdcp_lane`` (``u_lane0`` to ``u_lane3``), do the
cryptography. A lane holds up to 16 PDUs, ciphers one at a time, and switches to another when the
data of the running PDU has not arrived yet. The top is also timed flat.

The block is built in the ASAP7 PDK for a 943 ps core clock at the slow corner (SS, 0.63 V,
100 C). Cell and SRAM figures below are estimates until the first routed run of each level, and
every figure that rests on the SRAMs' timing or power model is an estimate, because the macros
have only a typical view.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 16

   * - Clock
     - Period
     - Where
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - 943 ps
     - top core side and all lanes
     - 28 ps, 8 ps
   * - ``fabric_clk``
     - 1250 ps
     - top interface side only, asynchronous to ``core_clk``
     - 38 ps, 8 ps

Every crossing between the two clocks is in the top, in the south band beside the pins. The lanes
see only ``core_clk``. The core clock's arrival at every register and macro of the flattened block
must stay within 100 ps at every corner.

The figures and promises of *Suwannee-PDCP interface* hold at these two periods.

There are two modes. In ``func`` the clocks run at the periods above with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both clocks run at 200 MHz (5 ns), ``scan_en`` and ``test_mode``
are 1, and only the scan chains are timed.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and released at any time.
The ASAP7 scan flops have no asynchronous reset, so every flop outside the reset synchronizers has
a synchronous reset or none (datapath). Each clock domain has its own synchronizer, and both
synchronizers take both pins. A third, in the fabric domain, takes ``fabric_rst_n`` alone for the
AXI channel logic. A low level on either pin is caught at once by an asynchronously
cleared flop inside the synchronizer and then passed through the synchronizer stages, so each
domain's reset asserts and releases on an edge of its own clock. We synchronize the assertion as
well as the release because the fabric AXI logic keeps running through a core-only reset, and a
reset that changed the crossing halves at an arbitrary moment would hand it torn pointers. In
``test_mode`` each domain reset follows the pins directly, so the resets are controllable during
scan test.

The handshakes at the ports and at the crossing boundaries are gated by the synchronized reset of
their own domain. A port therefore closes in the first cycle of its domain's reset, before the
registers behind it are cleared at the end of that cycle, and it cannot move a word into logic
that is in reset. While either domain is in reset, ``cmd_ready`` and ``cpl_valid`` are 0.

The core halves of the crossings take ``core_rst_n_sync`` directly. Every other core unit of the top
takes it through a register of its own: the parser, key expander, descriptor pool, dispatcher and
completion reorder, the gather engine, the I/O done tracker, the read distributor and write packer,
and each lane's read buffer and write buffer. Each register is placed among the registers it
resets, so no single net has to reach all of them in one cycle. These units therefore enter and
leave reset one core cycle after the crossing halves. Nothing is lost in that cycle, because the
crossing halves gate their handshakes with their own reset, and after a release no command, read
beat or write response can cross until the command port has opened, which takes at least two
fabric cycles.

The top also registers ``core_rst_n_sync`` once for each lane, and the lane registers it again at
its pin (the lane reset pipeline), so a lane enters and leaves reset two core cycles after the
crossing halves and one after the other core units. Nothing reaches a lane that early after a
release, because the first work order follows a whole command packet through the parser and the
dispatcher.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 18 28 30 24

   * - Reset
     - Core domain and lanes
     - Fabric domain
     - Ports
   * - ``core_rst_n`` alone
     - Everything is reset. Every command, PDU and completion is aborted, every key slot and bearer
       context becomes invalid, and the lanes are reset.
     - The command and completion crossings are reset. The AXI channel logic, the two counters of
       owed read beats and owed write responses, and the mid-packet flag run on ``fabric_rst_n``
       alone and go on working (the drain below).
     - ``cmd_ready`` and ``cpl_valid`` are 0 until the drain has ended. The rest of a command
       packet cut by the reset is taken and dropped.
   * - ``fabric_rst_n`` alone
     - As for ``core_rst_n`` alone.
     - Everything is reset, including the AXI channel logic, both counters and the mid-packet flag.
       Owed responses are forgotten.
     - AXI outputs go idle. ``rready`` and ``bready`` may drop. The memory side and the command
       sender must be reset with ``fabric_rst_n``.
   * - Both
     - As for ``core_rst_n`` alone.
     - As for ``fabric_rst_n`` alone.
     - As for ``fabric_rst_n`` alone.

The drain after a reset of ``core_rst_n`` alone works as follows. The fabric side keeps any
address it had raised on AR or AW until it is taken, finishes any write burst whose AW it had
raised with beats of zero strobes (the data behind it has been reset), and takes every R beat and
B response that is owed and drops it. It raises no new address. The drain ends when no address is
raised and both counters are zero, and only then does ``cmd_ready`` rise. A PDU after the reset may
reuse the read ID of an aborted one, so an old beat must never reach it. Note that the counters
alone are not enough. An address raised before the reset but taken after the counters reach zero
would bring its beats back after the drain, which the message model found (see
`Protocol models`_).

The mid-packet flag is set when a word without ``cmd_last`` moves at the command port and cleared
when a word with ``cmd_last`` moves. It runs on ``fabric_rst_n`` alone. If it is set when a core
reset cuts a packet, the fabric side takes the rest of that packet after the drain, up to and
including its ``cmd_last``, and drops it without a completion. The sender therefore finishes every
packet it has begun, and the parser only ever sees whole packets. A fabric reset clears the flag,
so after it the next word is taken as the first word of a packet.

Reset lengths and release to ready
""""""""""""""""""""""""""""""""""

Each domain's synchronizer is a capture flop, cleared at once by either pin, and two stages on the
domain's clock, so a domain enters reset two or three of its cycles after a pin falls, and a
writer's FIFO pointer is cleared at most four of its cycles after it. The reader of that pointer
needs up to three of its own cycles to see it and leaves reset no earlier than two of its cycles
after the pins rise. A reset must therefore last 4 T\ :sub:`slow` + T\ :sub:`fast` to keep both halves
of every crossing in reset together whatever the phase between the clocks, and the lanes follow the
core domain two core cycles later (the top register and the lane input register) on both edges.
We round the minimum up to the sum of both chains and the lane pipeline, 3 T\ :sub:`fabric` +
5 T\ :sub:`core`, which covers 4 T\ :sub:`slow` + T\ :sub:`fast` while T\ :sub:`fabric` is at most
4 T\ :sub:`core`.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Formula
     - Value
   * - Minimum low time of ``core_rst_n`` alone, of ``fabric_rst_n`` alone, and of each pin when
       both are asserted
     - at least 4 T\ :sub:`fabric` + T\ :sub:`core` (5.94 ns); taken as 3 T\ :sub:`fabric` + 5 T\ :sub:`core`
     - 8.5 ns
   * - Release of the later pin to the first ``cmd_ready``, with nothing owed
     - at most 4 T\ :sub:`core` + 4 T\ :sub:`fabric`
     - 8.8 ns
   * - The same after a reset of ``core_rst_n`` alone with responses owed
     - the above, or the end of the drain if later
     - set by the memory side

The drain ends only when no read beat or write response is owed, no read or write address is
raised and waiting for its ready, and no started write burst has beats left to send.

The testbench asserts each reset alone and both together at this length, from a random state and
in every cycle of a transfer through each crossing. It also sends a command word in the first
cycle that ``cmd_ready`` is 1 after each reset.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Domain
     - Job
   * - command ingress
     - fabric, crossing
     - command port, mid-packet flag, 8-word FIFO into the core domain
   * - parser
     - core
     - decodes key loads, bearer-context writes and PDUs, checks framing, resolves the bearer
       context into the descriptor, assigns the 7-bit completion tag
   * - key expander
     - core
     - four S-boxes, one round key every two cycles, writes each new schedule once
   * - descriptor pool
     - core
     - one 256 x 128 store in two single-port macros, entries taken in ring order and freed one by one
   * - dispatcher
     - core
     - sends PDUs in submission order to a lane with a free context whose round-key cache holds the
       keys or can take them, keeps the cache directory and the key-slot use counts
   * - gather engine
     - core
     - reads each PDU's segments from the pool and cuts them into read bursts
   * - read distributor
     - core
     - hands each R beat to its lane's read buffer and drains it into the lane 64 bits a cycle
   * - write packer
     - core
     - assembles each lane's ciphertext into 256-bit beats and bursts, counts write responses per PDU
   * - AXI read and write
     - fabric, crossing
     - the AXI4 channels, the owed counters and the drain
   * - completion reorder
     - core, crossing
     - records done and I/O done per lane context, frees the context, returns completions in tag order

Parser
~~~~~~

Command words cross into the core domain and pass a two-word buffer. The parser decodes one word
a cycle against the packet length that its opcode gives, and every effect of a packet takes place
in stream order. A packet that breaks its framing or fails a check in *Suwannee-PDCP interface*
(Command packets) is dropped up to its ``cmd_last`` and leaves exactly one completion with status
3. After the last word of a key load or a PDU the parser spends one or more finishing cycles, in
which it takes no word, before the packet takes effect. A bearer-context write needs no finishing
cycle.

The bearer-context RAM is a single-port ``fakeram7_128x64`` whose read data is valid two cycles
after the address. A bearer-context write is made in the cycle its last word is decoded, and a
PDU's context is read in the cycle after its first word is decoded. The earliest read therefore
comes two cycles after the latest write, the two never meet on the port, and a PDU right behind a
bearer-context write on the same context reads the new value from the RAM. No write bypass is
needed (see `Protocol models`_). Which contexts have been written is kept in 128 flops, cleared by
reset. A PDU has at least three words, so its context is back by its first finishing cycle, in
which it is resolved.

The parser stalls (takes no further word, so ``cmd_ready`` falls once the buffers fill) in these
cases only:

- A PDU or a malformed packet needs a tag while all 128 are in flight. A tag is free again when its
  completion has left the port. The completion egress counts the completions taken at the port in
  Gray code, and the count crosses back to the core domain through a two-flop synchronizer. The
  parser takes each step of that count through a register between the east end of the band and the
  parser, so a tag comes free four to six core cycles after its completion has left.
- A PDU needs descriptor-pool entries that are still in use.
- A key word arrives while the expander is still writing the previous schedule.
- A key load finishes while the use count of its slot is not zero.

Each PDU raises the use count of every key slot it needs when it is resolved, and the count falls
when the PDU's lane context is freed. A key load whose slot is in use waits in its finishing cycle
until the count is zero. When it retires, it marks the slot loaded and busy, invalidates every
cached copy of the slot (see `Dispatcher and round-key cache directory`_) and starts the expander.

Key expander
~~~~~~~~~~~~

The key-schedule RAM is a single-port ``fakeram_256x128`` of 16 slots with 16 rows each. The raw
key is written to row 0, and the expander then derives one round key every two cycles with four
S-boxes and writes rows 1 to 10, 21 cycles in all. The slot is busy from the start until row 10 is
written, and no fill reads a busy slot. Fills read the RAM in every cycle in which the expander does
not write it.

Descriptor pool
~~~~~~~~~~~~~~~

The two single-port ``fakeram_256x64`` macros are used as one 256 x 128 store, written on even
cycles and read in pairs on odd ones, with a word-pair staging register on each side. The pool is
addressed, not a FIFO. For each PDU the parser reserves, in ring order, one header entry (the
resolved descriptor) and then one entry for every two segments (segment *k* of a PDU sits in entry
``seg_ptr + k/2``, in the low half for even *k*). A PDU has at most 8 segments, so it takes 2 to 5
entries. The writer waits on an entry that is still in use. The gather engine keeps a next-entry
pointer for each live context and reads its PDU's entries by address, so the four lanes work on
scattered PDUs in parallel. Entries are freed one by one, one a cycle after the PDU's last segment
entry has been read, so an entry comes free as soon as its own PDU is done with it. The entries of
a PDU that failed its checks stay reserved for the next PDU.

Dispatcher and round-key cache directory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PDUs leave the dispatcher in submission order. The dispatcher keeps a directory of every lane's
four round-key cache entries, each with the key slot it holds and a pin count of the live contexts
that use it. A PDU is sent only to a lane that has a free context and, for each key it needs, an
entry that holds the slot or an unpinned entry to fill, and never while one of its slots is busy.
Among such lanes the least loaded is taken. A pinned entry is never refilled or invalidated.

A fill reads rows 0 to 10 of the slot from the key-schedule RAM and sends them on the lane's
``rk_`` port, one a cycle or slower. The work order goes out on ``wo_`` only after the last row of
every fill it needs, and the dispatch to the data path goes with it. When a key load retires, the
dispatcher clears the slot from the directory and sends ``rk_inval`` for every lane entry that held
it. An invalidate takes the first cycle in which the lane's ``rk_`` port carries no fill row, and no
fill row is read for a lane while an invalidate for it waits. Because a retiring load invalidates
every copy, the directory needs no generation tag, and a slot can be reloaded any number of times.

A PDU holds a lane context from dispatch until the completion reorder frees it. The context is
freed only when the lane has reported ``done_valid`` for it, every read beat of the PDU has
returned and every write response has arrived. This holds after an error response too, so an
aborted PDU's outstanding reads can never land in the next PDU that takes the same read ID.

Gather engine and read distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather engine takes each lane's dispatched PDUs in order, reads their segment entries from the
pool with one request a segment, and cuts each segment into INCR bursts of at most four 32-byte
beats that stay inside a 4 KB page. Bursts are started round-robin over the lanes. A burst is
started only when its lane has a free read-buffer slot for each of its beats and input-buffer
credits for every word it will deliver, so R never has to wait and ``rready`` stays 1. The read ID
is ``{lane, context}``, so a PDU's beats return in order and different PDUs may interleave.

The read distributor hands each R beat, after the crossing, to the read buffer of its lane. Each
lane's buffer has a slot per beat taken in burst order, which already holds the segment's byte
range within the beat. A beat lands in the oldest waiting slot of its context. The slots drain in
order into the lane at one 64-bit word a cycle, with the segment's bytes moved to the low end
(``in_bytes`` gives the count), so four lanes take data in parallel.

Each burst takes the next entry of its lane's 16-entry burst table in ring order, so a lane's reads
in flight are bounded by the space reserved in its input buffer, and by 16 bursts counted from its
oldest burst that still has beats owed. A burst whose beats come back late therefore holds its
lane's later bursts, with no effect on the data.

Write packer
~~~~~~~~~~~~

The write packer keeps a destination cursor and an outstanding-write count for every lane context.
It assembles each lane's ``out_`` words into 256-bit beats with byte strobes, closes a partial
beat when the context of the next word changes (a lane switches PDUs on suspension), and raises AW
only for a burst whose beats are all assembled. W beats follow in AW order. The write ID is the
lane, so B responses of one lane return in AW order and the packer charges each to the PDU that
raised the burst. The top's output buffer has 8 words a lane, returned to the lane as
``out_credit``.

Completion reorder
~~~~~~~~~~~~~~~~~~

Each lane context records the lane's ``done_`` and the data path's I/O done (every beat back, every
B in). A non-zero MAC-I is written into the reorder register file at its tag when the lane reports
it, from a holding register per lane, so the one write port serves four lanes that finish in the
same cycle. When both reports are in, the status is written at the tag (1 for a read error, else 2
for a write error, else the lane's status) and the context is freed. Malformed packets write status
3 at their own tag. The register file is read out in tag order, and a completion leaves only when
every earlier tag has left.

Lane units
----------

Every lane port is registered next to its pin, and the top registers its side as well, so every
boundary path is flop to flop. The top owns context allocation and both credit loops, so no lane
port has a ready.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - input buffer
     - ``fakeregfile_128x64`` (1 KiB) with a context, byte count and last flag per word in flops,
       filled by reservation, one ``in_credit`` back per word taken
   * - round-key cache
     - two ``fakeregfile_64x64`` (low and high 64 bits) holding four entries of 16 rows, with the
       round keys in rows 0 to 10 (row 0 the raw key) and the CMAC subkey K1 in row 11
   * - state RAM
     - ``fakeram7_64x256``, 16 contexts of four 256-bit rows, for suspended PDUs
   * - sequencer
     - context table of 16, picks the running PDU from the head word of the input buffer, suspends
       and resumes
   * - AES core
     - AES-128 round datapath with CTR and CMAC slots (EEA2 keystream, EIA2 chaining)
   * - SNOW 3G and EIA1
     - keystream generator for EEA1 and EIA1, GF(2^64) multiply-accumulate for EIA1
   * - packer, framing, output
     - byte alignment, header bypass, MAC-I ciphering, ``out_`` words against credits, ``done_``

Sequencer and suspension
~~~~~~~~~~~~~~~~~~~~~~~~

The lane takes its input words in arrival order, whatever their context. When the head word
belongs to the running PDU, it is ciphered. When it belongs to another context, the sequencer
saves the running PDU's AES, SNOW 3G and EIA1 state and byte position to that context's four rows
of the state RAM and restores the other. A context's data is consumed in order, so buffered data
always belongs to a runnable context and the lane never waits on a word it cannot take. The saved
state fits the four rows (1,024 bits). The SNOW 3G state (640 bits) and the PDU's position take
rows 0 to 2, and row 3 holds the EIA2 chaining value or the EIA1 state (224 bits). Rows that a PDU's
algorithms leave unused are neither written nor read.

The lane derives the CMAC subkey after row 10 of an entry is filled. It computes L = AES\ :sub:`K`\ (0)
on the CTR slot when that slot is free and stores K1 in row 11 (K2 is derived from K1 when used).
A fill or an invalidate of an entry cancels any subkey computation that is pending for it.

AES round datapath
~~~~~~~~~~~~~~~~~~

The S-boxes use the composite field GF((2^4)^2). With ``SBOXES_PER_ROUND`` at 16, a round takes
exactly two cycles as a two-stage pipeline, with each S-box split across the stages. The CTR and
CMAC blocks sit in alternate stages, so both finish their ten rounds in 20 cycles. With one cycle
to load and one to unload, each slot starts a block every 22 cycles, and the CMAC chaining value is
back in time for the next block. That gives one 128-bit block ciphered and one CMAC-protected every
22 cycles.

At 8, one block is in flight. Each two-cycle round substitutes half the state a cycle, and CTR and
CMAC alternate by block, so each runs at half rate with its chaining value still back in 22 cycles.
The second cycle of a round then carries a whole S-box with MixColumns and AddRoundKey, which needs
a low-depth S-box. Elaboration rejects any value other than 16 or 8, because a count between still
needs two passes of the S-boxes a round. With split S-boxes each pass takes two cycles, so a round
takes four and the CMAC chaining value comes back after 42 cycles instead of 22. With whole S-boxes
it runs no faster than 8 and costs up to seven more S-boxes. The lane stays at 16. The unit synthesis at
8 did not close at 943 ps (see the run record *lane-synth-1: first synthesis of the lane*, S-box
count).

SNOW 3G and EIA1
~~~~~~~~~~~~~~~~

The SNOW 3G generator follows the 3GPP SNOW 3G specification. One clock is one LFSR step and one
FSM step. After 32 initialization clocks and one discarded clock it gives a 32-bit word a cycle. The
FSM loop (R1 through S1 to R2, R2 through S2 to R3, and the adder back to R1) cannot be pipelined
and must close in one cycle at 943 ps, so its S-boxes are built as tables, chosen for delay. The
EIA1 unit multiplies in GF(2^64) 16 bits a cycle, so it takes 64 bits of message every four
cycles. For EIA1 the generator first runs with the integrity key to give the five words that start
f9.

PDCP framing
------------

A PDU's first ``header length`` bytes (0 to 3) are the PDCP header, which is written unchanged
and not ciphered. The rest is the data part. The integrity algorithm runs over the whole PDU,
header included, and the cipher over the data part with keystream byte 0 on the first data
byte. When both are on, the lane also ciphers the MAC-I with the four keystream bytes that follow
the last data byte, before it raises ``done_``, as PDCP requires. The ciphered MAC-I goes only into
the completion, never to memory.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Algorithm
     - What the lane does
   * - EEA0
     - keystream of zeros, so C equals P and a MAC-I is returned unciphered
   * - EEA1
     - SNOW 3G keystream from KEY, COUNT, BEARER and DIRECTION, with word z1 giving data bytes 0
       to 3, most significant byte first
   * - EEA2
     - AES-128 CTR, counter block COUNT, BEARER, DIRECTION, 26 zero bits and 64 zero bits, the
       low 64 bits counting up from 0
   * - EIA0
     - a MAC-I of 32 zero bits, ciphered like any MAC-I when the cipher is on
   * - EIA1
     - f9 with FRESH as BEARER and 27 zero bits, message length 8 times the byte count
   * - EIA2
     - AES-128 CMAC over COUNT, BEARER, DIRECTION and 26 zero bits followed by the PDU, MAC-I the
       first 32 bits of the tag

For example, take an EEA2 and EIA2 PDU with a 2-byte header and 30 data bytes. The data part uses
keystream bytes 0 to 29, the last 14 of them from the second counter block. The MAC-I is XORed with
keystream bytes 30 to 33. Bytes 30 and 31 are the last two of the second block, and bytes 32 and 33
are the first two of a third block that the lane computes only for the MAC-I. With 28 data bytes
the MAC-I would use bytes 28 to 31 and no third block.

Throughput and read latency
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Rate a lane
     - Value
     - Figure printed by the sustained workload
   * - EEA2 and EIA2
     - one block of each every 22 cycles (44 at 8 S-boxes)
     - ``FIGURE aes_cycles_per_block``
   * - EEA1
     - one 32-bit word a cycle
     - ``FIGURE eea1_cycles_per_word``
   * - EIA1
     - 64 bits every 4 cycles
     - ``FIGURE eia1_cycles_per_block``

The workload also prints ``FIGURE sboxes_per_round``. Each figure is the worst steady-state value of
any lane.

The rates hold while the read latency, from the AR handshake to the first R beat, stays under 200
core cycles (about 188 ns), as *Suwannee-PDCP interface* (AXI4 master) states. The bound comes from
the lane's input buffer. Its 1,024 bytes last 256 cycles at the SNOW 3G rate of 4 bytes a cycle.
A burst can be started only when room for all its words is free, so one burst of 128 bytes (32
cycles) is always held back, leaving 224 cycles. The round trip then adds about 24 cycles beyond
the latency: AR through the crossing and the port registers (about 7 core cycles), R through the
port registers and the crossing (about 7), the burst's four beats on R (5), and the read buffer,
the ``in_`` registers and the credit return (about 5). That leaves about 200 cycles for the
memory. The AES rates need only 0.73 bytes a cycle, so for them the lane buffer alone would allow
over 1,000 cycles.

Beyond the bound a lane waits for data, and its SNOW 3G rate falls to about 896 / (L + 24) bytes
a cycle at a latency of L cycles, for example about 2.1 bytes a cycle at 400 cycles. The engine
stays correct at any latency. The sequencer uses the wait to run other contexts that have data.
The testbench's AXI model keeps to the bound in the sustained workload and runs beyond it in a
second run that records the rate.

The read buffer slots of the distributor set a second bound, which is open (see `Open points`_).
Every beat of a started burst holds its slot until it has drained into the lane, and a slot comes
round again only after the latency and about 18 cycles of crossing and drain. With *S* slots a lane
the SNOW 3G rate holds up to a latency of about 8 *S* - 18 cycles. The four slots a lane of the
present RTL hold it only to about 14 cycles, and 200 cycles need about 28 slots a lane.

Memories
--------

Each macro sits behind a wrapper whose read data is registered, valid two cycles after the address,
and every read is registered before any logic. The kit's models are empty or have the wrong ports,
so the project has its own behavioural models. The macros have only a typical view (218 ps clock to
output before the 10% derate), so every timing figure through them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 7 16 29

   * - Level
     - Role
     - Macro
     - Count
     - Size (um)
     - Use
   * - top
     - bearer contexts
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.60
     - 128 contexts, single port
   * - top
     - key schedules
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.00
     - 16 slots of 16 rows, row 0 the raw key
   * - top
     - descriptor pool
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.00
     - one 256 x 128 store in ring order
   * - top
     - completion reorder
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - one entry a tag, 1R1W
   * - lane
     - round-key cache
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.00
     - low and high halves, 4 entries of 16 rows
   * - lane
     - suspended state
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 16 contexts of 4 rows
   * - lane
     - gathered input
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - 1 KiB, allocated by reservation

That is 5 macros at the top (3,451 um2) and 4 in each lane (2,305 um2), 21 in all.

Floorplan and clocking
----------------------

Sizes
~~~~~

The first estimate gave a lane about 26,000 cells in about 3,900 um2 at synthesis, beside its
2,305 um2 of macros. The layout adds hold buffers at the SRAM inputs (about five an input), taps,
the clock tree and 8 to 24% growth from the scan netlist, so we sized the lane core 10% above the
synthesized cell area. At the partitions' 53% utilization that is (1.10 x 3,900 + 2,305) / 0.53, or
about 12,440 um2. The block must be a 2:1 rectangle with the four lanes in a row above a south
band about 40 um tall and beside a west column about 36 um wide (both derived below), with channels
of about 6 um between lanes and about 3.5 um between the band and the lanes. With a lane w wide
and h tall, 36 + 4 (w + 6) = 2 (40 + 3.5 + h), and with w h = 12,440 um2 that gives h = 151 um and
w = 82 um, so the block is about 390 x 195 um.

The first synthesis came out larger (38,317 cells, 5,005 um2 of cells and 2,254 um2 of macros, see
*lane-synth-1: first synthesis of the lane*), and the outline was set from it. The top also came
out far larger than planned (96,620 cells, see *top-place-2*), which widened the west column and the
band. The lane is 98.496 x 172.8 um with a 96.3 x 170.6 um core (16,439 um2). The first routed lane
holds 8,543 um2 of cells, taps and SRAMs there, 52.0% (*lane-signoff-2*). At 53% that content needs a
16,119 um2 core, 96.6 x 172.8 um at the same height, which still takes twelve grid steps with its
channel, so the outline fixed at RTL freeze is the present one: the block is 483.84 x 241.92 um,
exactly 2:1.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Dimension
     - First estimate
     - Outline at RTL freeze
     - Grid steps of 8.64 um
   * - block
     - 390 x 195 um
     - 483.84 x 241.92 um
     - 56 x 28
   * - lane
     - 82 x 151 um
     - 98.496 x 172.8 um
     - lane and channel 12, height 20
   * - west column
     - 36 um
     - 60.48 um
     - 7
   * - south band
     - 40 um
     - 60.48 um
     - 7
   * - channel between lanes
     - 5 to 8 um
     - 5.184 um
     -
   * - strip above the lanes, and to the east edge
     -
     - 8.64 um and 13.82 um
     -

Top size
""""""""

The top was first estimated at about 17,000 cells, which left out the 256-bit storage of the
crossings and of the per-lane buffers. Its trial synthesis set the plan at 90,000 cells, and the
size check allows 1.5 times that (135,000), counting every cell of the top besides buffers, ties,
SRAMs and lanes. In the last build the top synthesized to 96,611 cells besides its lanes and SRAMs,
25,639 of them flops, and to 89,973 cells without buffers and ties, just under the plan
(top-signoff-1). The routed top has 119,550 cells, with what the layout adds (the hold buffers and
the clock tree among them).

To see where the cells go we synthesized the top's RTL with its hierarchy kept. That run has no
run record of its own. It used the flow's own synthesis (``flow/synth/synth.tcl`` through OpenROAD-flow-scripts, with the settings of
``flow/pdcp_engine/config.mk`` as built in top-signoff-1, so without ``SYNTH_KEEP_REGISTERS``),
with ``-flatten`` dropped so that each unit stays a module, and counted each module with Yosys
``stat -top pdcp_engine``. Units kept apart cannot share logic or merge registers across their
ports, so this synthesis comes to 99,478 cells (91,886 without buffers and ties) and 25,719 flops,
3% and 80 flops more than the flat one. With ``SYNTH_KEEP_REGISTERS`` set, as the top's settings now
have it, the same synthesis gives 99,196 cells and 25,680 flops.

.. list-table:: Top units, hierarchical synthesis (cells besides SRAMs and lanes)
   :header-rows: 1
   :widths: 20 10 10 60

   * - Unit
     - Flops
     - Cells
     - Where the flops are
   * - command ingress
     - 685
     - 2,004
     - command FIFO of 8 words of 65 bits (520), port registers
   * - completion egress
     - 607
     - 1,827
     - completion FIFO of 8 words of 64 bits (512), port registers
   * - AXI read
     - 3,109
     - 8,900
     - R FIFO of 8 beats of 265 bits (2,120), AR FIFO of 8 entries of 43 bits (344), the R port
       and FIFO output registers (about 530)
   * - AXI write
     - 3,106
     - 9,360
     - W FIFO of 8 beats of 288 bits (2,304), AW FIFO of 8 entries of 39 bits (312), B FIFO (32),
       the W port registers
   * - parser
     - 610
     - 3,273
     - two-word buffer, the PDU being resolved, 128 written-context flags, the bearer-context RAM's
       read word
   * - key expander
     - 339
     - 2,266
     - round-key state, S-box stages, the key-schedule RAM's read word (128)
   * - descriptor pool
     - 805
     - 4,120
     - 256 entry-busy flags, word-pair staging on both sides, both RAMs' read words
   * - dispatcher
     - 775
     - 5,210
     - busy flag and cache entries of the 64 lane contexts (320), directory of the 16 cache
       entries with their pin counts (160)
   * - completion reorder
     - 1,438
     - 7,268
     - tag, I/O status and done flags of the 64 lane contexts (896), per-lane done and MAC-I
       holding registers (about 360)
   * - gather engine
     - 1,072
     - 5,124
     - per-lane queues of four PDUs, segment, burst and credit state of each lane
   * - I/O done
     - 137
     - 824
     - read and write error flags of the 64 lane contexts (128)
   * - read distributor
     - 6,301
     - 21,080
     - per lane a landing buffer of 4 beats with their byte ranges (1,088) and a 16-burst table
       (304), and the beat and allocation staging in front of the four lanes (285)
   * - write packer
     - 6,702
     - 28,101
     - per lane a 7-word output queue (504), a two-beat assembly ring with its strobes (576), the
       cursors of four contexts (180) and the burst and write lists
   * - reset synchronizers and glue
     - 33
     - 121
     - synchronizer stages, the units' and lanes' reset registers
   * - total
     - 25,719
     - 99,478
     -

Storage sets the size. The seven dual-clock FIFOs hold 6,242 flops besides their synchronizers,
the four lanes' read and write buffers 12,644, and the dispatcher, gather engine and completion reorder 3,285, mostly in
per-context tables. A stored bit costs about 3.9 cells in all (its flop, its enable and select
logic and its share of the read multiplexer), so the 25,700 flops account for the 99,000 cells.
The lanes' read and write buffers alone are half of the top, so the band can shrink only if they
do.

The west column and the band were first derived for the planned top of about 17,000 cells, as
below. The placed top (*top-place-2*) fills the 60.48 um band nearly completely, and its first
global route did not converge (*top-groute-1*). Either the top's storage shrinks to fit the band, or
the band grows and the outline with it, which would then change the outline given to the limits.

The west column holds the key-schedule macro and the two descriptor-pool macros stacked (168 um,
under 180 um with halos), 16.72 um wide. Its width is the macro, 1.08 um to the edge, a 2 um halo,
a 3 to 4 um pin channel for the hold buffers, and about 12 um of rows for the key expander and the
pool's staging registers, which meet the macro pins. Most of the top's cells (about 3,400 um2,
estimate) sit in the south band, mainly the flops of the crossings, the read buffers and the write
buffers. At the top's utilization of about 30% they need about 11,300 um2, which is 32 um over the
354 um east of the column. About 5 um more holds the top's registers of the lane ports under each
lane's pins, and rounding up gives 40 um, which also clears the bearer-context macro (21.6 um) with
its halos.

Lane origins lie on an 8.64 um grid because that is the least common multiple of the row height
(0.27 um), the site (0.054 um) and every routing pitch (0.036 to 0.080 um). A lane placed on it
has its rows, sites and tracks on the top's own, so its reserved M6 tracks (every fifth, a 0.32 um
period, 27 to the step) fall on the top's M6 tracks. Note that an 82 um lane could not keep its
origins on the grid with channels of 5 to 8 um, because a pitch of 87 to 90 um holds no multiple of
8.64 um (86.40 and 95.04 lie either side). The present lane and its 5.184 um channel make exactly
12 steps.

Block floorplan
~~~~~~~~~~~~~~~

The west column runs the full height. East of it the south band holds the fabric side and the
crossings, the gather engine, read distributor, dispatcher, write packer and completion reorder,
each below the pins it serves, with the bearer-context macro at the band's west end and the
completion reorder register file at its east end. The four lanes stand in a row above the band, all
R0, at x = 34.56 + 103.68 i and y = 43.20 um. Each lane's pins are on its south edge, facing the
band, with its ``in_`` and ``wo_`` groups on the west half, ``core_clk`` near the middle and its
``rk_``, ``out_`` and ``done_`` groups on the east half.

Every ``fakeram`` and ``fakeregfile`` has its signal pins on its west edge (M4), so the orientation
sets which way they face. Each pin side keeps a row channel of 3 to 4 um for the hold buffers. The
floorplan check holds these orientations, the lane's in CI.

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 10 30

   * - Level
     - Macro
     - Place
     - Orient.
     - Pins face
   * - top
     - ``fakeram_256x64`` (2), ``fakeram_256x128``
     - west column, stacked
     - MY
     - east, to the parser and key expander
   * - top
     - ``fakeram7_128x64``
     - west end of the band
     - R0
     - west
   * - top
     - ``fakeregfile_128x64``
     - east end of the band
     - R0
     - west, into the band
   * - top
     - ``pdcp_lane`` (4)
     - row above the band
     - R0
     - south, to the band
   * - lane
     - ``fakeregfile_128x64``
     - south-west corner
     - MY
     - east, into the lane
   * - lane
     - ``fakeram7_64x256``
     - west edge above it
     - MY
     - east, into the lane
   * - lane
     - ``fakeregfile_64x64`` (2)
     - east edge, stacked
     - R0
     - west, to the AES datapath

Pins
~~~~

Every wide interface is on the long south edge, in the pin order of the L2 data mover beside us,
west to east: command, AXI read, AXI write, completion, each bus LSB first. The clock and reset pins
sit in the middle of the south edge, between the AXI read and AXI write groups. Scan and test pins
are on the west edge. The team keeps this order in the level's pin-order file, and the flow places
the pins from it.

Clock trees
~~~~~~~~~~~

The clock trunks, from the root to the inputs of the last buffer level, run on M5 and M6 in a lane
and on M6 and M7 at the top. The kit allows only set widths on these layers (M5 0.024 or 0.12 um,
M6 and M7 0.032, 0.16 or 0.288 um), its deck rejects even multiples of the minimum, and a wide wire
needs 0.072 um spacing. Between two reserved M6 tracks in a lane (0.32 um apart) or two reserved M7
tracks at the top (0.256 um apart) a 0.16 um wire would leave only 0.064 or 0.032 um. The trunks
therefore use minimum width with double spacing on lane M6 and top M7, centred between reserved
tracks. A minimum-width trunk centred there keeps 0.128 um (lane M6) or 0.096 um (top M7) to the
edges of the reserved wires, which is more than double spacing. The wider widths are used only
where no track is reserved. Vias and landing shapes inside the footprint of the cell whose pin they
reach count as pin access, and every other piece of trunk wire counts against the layer rule.

In a lane the tree builder builds the whole tree from the ``core_clk`` pin (about 245 ps to the
registers, 49 ps of spread at SS in *lane-signoff-4*), with the SRAM clock pins handled as at the
top (below).

The top's own registers lie in an L, the west column and the south band, and the lanes stand above
the band, where no top buffer can be placed. The core clock therefore runs on a trunk that the
clock stage places by script (``clock_trunk.tcl``), not on the tree builder's H-tree over the
whole block, which spanned the lanes and reached the top's registers after 500 to 650 ps
(*top-cts-3*). We treat the L as one line, 665 um long, down the centre of the column from its top
and east along the centre of the band. A ``BUFx16f`` at the middle of the line drives one at the
middle of each half, those drive one at the middle of each quarter, and those drive a tap at the
middle of the registers of each eighth. Every tap is then five buffers and about 360 um of wire from
the clock pin, whichever end of the L it serves, and two neighbouring regions part only at the
lowest level. The four lane pins hang on a small H of their own just below them, from one buffer
at their middle to one between each pair, fed from the same root buffer by the clock pin. The
lane's ``core_clk`` pin is an M5 shape near the middle of its south edge, under a reserved M6 track,
so the top lands its trunk on it with a via stack and no wire below M6.

Before the trunk is placed, every clock gate with more than 20 registers, or whose registers span
more than 60 um (half perimeter), is split by halving its registers along the longer side, and
each copy is placed at its own registers and sized for them (``ICGx1`` to ``ICGx3``). A gate then
drives its registers with no tree below it, as a leaf buffer does, so gated and free registers sit
at about the same depth. The tree builder builds only the trees below the eight taps, and the
fabric clock's tree (``clock_tree_synthesis -clk_nets``).

The built tree is then balanced with ``BUFx4`` delay buffers (about 26 ps each at SS). Leaves that
come early within their region get buffers in front of their driver up to the region's 90th
percentile, then each region is held to the latest region, each lane to the latest lane, and the
line's H to the lanes' H at their roots. A lane counts as its pin arrival plus 245 ps, the mean
latency of its own registers. In *top-cts-9* the core registers are clocked from 420 to 538 ps and
the lane pins at 203 ps, so the lanes' registers arrive within the same window, all at the slow
corner with placement parasitics. The SRAM clock pins hang on the register tree, each behind a
buffer of its own fed where the nearest leaf buffer is fed.

The fabric clock keeps the tree builder's tree. Its branches are few and high, and the clock stage
pulls them into a 60 ps window with delay buffers only. Once both trees are built they are
legalized and their cells are fixed, so that hold repair and the scan_en repair after it place
their cells around the trees and never move a tree buffer off its loads. Flops and clock buffers
are LVT. The top's logic is kept out of the strips above and east of the lanes (the rows there
are removed), because its registers there were the tree's latest sinks.

Scan chains are stitched by location at placement and ordered again once the tree is built. At the
top the leaves of each chain then run from the latest clock to the earliest, taps in order of their
mean arrival, so that a scan path from one leaf to the next launches on the later clock and needs
no hold buffer for the skew between them.

Reserved tracks and power
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane routes on M1 to M6 and leaves every fifth M6 track free for top nets, with blockages in its
own layout and an abstract that opens only those tracks. The top routes on M1 to M7 and leaves every
fourth M7 track across the whole block free for the SoC. M8 and M9 carry power.

The lane grid has M1 and M2 rails, M5 straps (0.12 um, a pair every 2.16 um) and minimum-width M6
straps on the middle track between two reserved tracks, three a net in every 5.44 um, which are also
the lane's supply pins. The
top grid has its own rails, M5 and M6 straps outside the lanes, minimum-width M7 straps clear of
the reserved M7 tracks that land on the lanes' M6 pins, and an M8 and M9 mesh with the block's
supply pins on M9. Because the narrow straps make the drop depend on their number, both grids are
checked for IR drop at the first placement.

The static IR drop of 2% a rail is split between the levels, since their drops add, so each level
may drop 1%. We budget 1.5 mW a SRAM (6 mW in a lane, 7.5 mW at the top). Sign-off adds this
1.5 mW to each SRAM's own Liberty power, so every SRAM draws at least 1.5 mW, which is the stricter
reading. A round-key register file of the lane, for example, draws 7.35 mW in that analysis
(lane-route-2). The SRAMs' power model is typical only, so the drop figures are estimates. The first
estimate of the lane (SS, 10% activity, minimum-width M5 straps) dropped 2.8%, which led to the
present M5 straps (see *lane-place-1: first placement of the lane*). With one M6 strap a net every
5.44 um the routed lane dropped 1.48% (lane-signoff-3), mostly in the single M5-M6 vias under the
straps near the round-key register files, so the lane now has three, and dropped 0.72% on VDD and
0.69% on VSS (lane-route-2). The top grid dropped 4.7% at the completion reorder
register file in the south-east corner (top-signoff-1). Its current came down to the register
file through only 18 vias between M6 and M8, with the M8 straps 21.6 um apart, so most of it ran
along minimum-width M7 and then up to 160 um along M6. The grid now has an M8 strap over every M6
strap row, joined to it by via arrays, the VSS M6 straps half a pitch from VDD so that the wide M8
straps keep their spacing, M5 pairs every 2.7 um (every 0.54 um over the register file and 1.08 um
over the SRAMs) and short M7 straps over each SRAM on unreserved tracks. The same static analysis
as sign-off's, run on the cells of the top-signoff-1 layout over the new grid, gives 0.37% on VDD
and 0.58% on VSS. That is an estimate until a layout built on this grid is judged. The grid takes
7.8% of the M5 tracks, against 3.5% before.

Placement
~~~~~~~~~

Cells with five or more signal pins, found by a query of the library, get one site of padding on
each side before global placement and every legalization (273 masters in the lane's first
placement). Flops and clock buffers are LVT, repair may use SLVT, and SLVT stays at or under 35% of
each level's cells.

Scan
~~~~

Every flop is on a scan chain. The flow swaps the flops for ``SDFH`` scan flops by script (the
chains invert) and stitches by location, one clock domain at a time, so no chain passes from one
clock tree to another and none needs a lockup latch. A lane has 8 chains (6,069 flops in the first
synthesis, so about 760 a chain). The top routes the lanes' 32 chains to ``scan_in[31:0]`` and
``scan_out[31:0]`` (lane *i* chain *j* on bit 8 *i* + *j*) and stitches its own 25,000 flops into 32
chains on ``scan_in[63:32]`` and ``scan_out[63:32]``, none over 1,000 flops. Clock gates are ``ICGx1``
cells inserted in synthesis, with the test enable driven by ``scan_en``. The flops of
the reset synchronizers that clear asynchronously are left out of scan.

A chain runs out and back along a strip of the placed flops, so both of its ends lie by the edge
that holds its pins. A lane's chains run up and down vertical strips and end by its south edge. The
top's own chains run east and back along horizontal strips and end by the west edge. The lanes' scan
pins stand at the east end of each lane's south edge, so ``scan_in[31:0]`` crosses the block to
reach them. In functional mode no flop takes its scan input and nothing reads ``scan_out``, so the
functional constraints cut setup from every ``scan_in`` bit and to every ``scan_out`` bit, and keep
their hold checks. The shift mode times both.

At the top, once the clock tree is built, each chain is reordered so that the flops of one clock
leaf net follow each other, leaves in the order in which the chain first reaches them. A chain keeps
its flops and its ends. A scan path then crosses between two branches of the tree only once a leaf.
In the first tree, 21,813 of the 25,636 links of the top's chains joined flops of different leaves,
and about as many scan inputs missed hold at the fast corner.

Protocol models
---------------

The ordering rules of the parser, dispatcher and reorder, with lanes finishing out of order and AXI
responses interleaving, are model-checked in Murphi (``model/``, run by ``model/run.sh``). Each
model runs in under five minutes on two threads. The message model found one fault in the drain
as we first wrote it, described below. Neither model finds an error in the design as now specified.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``messages.m``
     - 2 lanes of 2 contexts, 2 tags, 1 key slot, one two-beat read burst and one write burst a PDU,
       up to two resets
     - 1,266,626
     - 56 s
     - no error
   * - ``pipeline.m``
     - 1 lane of 2 contexts, 1 cache entry, 2 key slots, 2 bearer contexts, 2-row schedules,
       cycle by cycle
     - 1,305,977
     - 51 s
     - no error

The message model has the command sender, the fabric side, the parser, the dispatcher, the data
path, the lanes and the memory as agents that exchange messages. A message that its receiver does
not expect in its state is an error, for example a read beat for a context with no PDU or a
continuation word that reaches the parser as a new command. It checks that no lane ciphers with an
old, invalid or half-written key schedule, that no read ID is reused while an earlier PDU's beats
are owed, that every beat and write response reaches the PDU that asked for it, that completions
leave in submission order with the status their responses call for, and that from every state all
work can finish and every drain can end.

The pipeline model clocks the parser, the bearer-context RAM, the key slots, the expander, the
dispatcher, the ``rk_`` and ``wo_`` port registers and the lane once a cycle, with only the stalls
above and no bypass. It checks that each PDU is resolved with the bearer context and judged against
the key slots that were in force when its first word was submitted, that a work order finds a whole
schedule of the key in force, that no entry in use is refilled or invalidated, that no key load
retires over a pinned entry, and that from every state the engine can return to idle.

What the models found
~~~~~~~~~~~~~~~~~~~~~

- With the owed counters counted at the AR handshake and the drain ending when they are zero, an
  address raised before a core reset but taken after the drain ended brought its beat back to the
  first new PDU on that read ID. The drain now also waits until no address is raised.
- The bearer-context write bypass is not needed. The write is made in the cycle the last word is
  decoded, so the earliest read of a following PDU comes two cycles later. The model checks that
  the port is never read and written in one cycle.
- At the present timing, and at the size modelled, three rules are not needed: the busy flag of a
  slot being loaded, the wait of a fill row behind a pending invalidate, and the wait of a PDU's
  resolution for the bearer-context data. The expander takes every other cycle of the key-schedule port and a fill
  behind a key load can start at the earliest five cycles after it retires, so a fill never
  overtakes the expander. We checked this with 3-row schedules as well (3,117,272 states). We keep
  all three so that the rules do not depend on the expander's rate or the parser's latency.

To make sure that the checks can fail, we removed each safeguard in turn from a copy of a model.
Every removal below gave a counterexample, and each of these is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Safeguard removed
     - Counterexample
     - Model
   * - drain after a core reset
     - a beat from before the reset reaches the first new PDU on its read ID
     - ``messages.m``
   * - mid-packet flag
     - the rest of a cut key load reaches the parser as a new command
     - ``messages.m``
   * - free only when done and every response is in
     - after a read error completion the context is reused and the last beat of the old PDU arrives
     - ``messages.m``
   * - key-load stall on a slot in use
     - the load retires over a pinned entry
     - both
   * - use count raised when the PDU is resolved
     - the load retires while a PDU on its slot is being filled
     - ``pipeline.m``
   * - directory cleared on a retiring load
     - a PDU after the reload is sent to the entry of the old schedule
     - both
   * - never refill a pinned entry
     - an entry pinned for one slot is refilled for another, the pins no longer match the use
       counts, and a later load retires over a pinned entry
     - ``pipeline.m``
   * - work order after the last fill row
     - the work order finds an incomplete schedule
     - ``pipeline.m``
   * - tag stall at 128 in flight
     - a tag is reused while its completion is outstanding
     - ``messages.m``

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models were cut down to finish in under five minutes. We had to decide the following when
writing them, and what they leave out is left to the testbench:

- Data values are ghost flags, not bytes. The MAC-I, the keystream, the segment pool, the write
  packer's cursors and partial beats, and the descriptor contents are not modelled.
- In the message model each PDU has one read burst of two beats, one write burst and one key. A
  key load's expansion, a lane's fill and its work order are single steps, because the ``rk_`` and
  ``wo_`` ports share one register pipeline and keep their order. Bearer-context writes take effect
  when parsed, and their timing is left to the pipeline model.
- Each reset is one step, so the synchronizer timing and the reset lengths are left to the
  testbench. A reset is allowed at most twice on any path, so that every state after the last reset
  must reach quiescence without another.
- The pipeline model has one lane, because the directory, pins and invalidation work the same way
  in every lane, and invalidation in every lane is covered by the message model. A lane there has
  one round-key entry for two key slots, the smallest size at which an entry must be replaced.
- In the pipeline model PDUs have one segment and one key, the words of a packet come back to back,
  the descriptor queue holds one PDU, a schedule has 2 rows, and the lane finishes a PDU at any
  cycle after its work order. The dispatcher's lane choice is taken from the present state rather
  than a registered evaluation, and the lane's I/O done is folded into its done.
- Tags are counted free when the completion leaves the port. With 2 tags the wrap is covered but not
  the stall at 128.

Open points
-----------

- The read distributor first reserved a landing slot for every beat in flight, which held the
  SNOW 3G rate only to about 14 cycles of read latency. The landing buffers stay at four beats a
  lane, the reads in flight are bounded by the lanes' input buffers and burst tables (see `Gather
  engine and read distributor`_), and R is back-pressured when
  a lane's landing buffer is full. The rate at 200 cycles of latency is measured by the sustained
  workload.
