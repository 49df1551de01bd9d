Suwannee-PDCP interface
=======================

The engine takes commands on a 64-bit stream, reads plaintext and writes
ciphertext over one AXI4 master with 256-bit data, and returns one
completion per PDU on a 64-bit stream. Every port of ``pdcp_engine`` is
on ``fabric_clk`` except the clocks, resets and test pins. This page
gives what can be seen at those ports, and at the ports of the
``pdcp_lane`` partition, fully enough to verify the block from.

Byte order follows the cryptographic standards. A byte string is
numbered from 0, and byte 0 is the most significant byte of any key,
block or MAC-I written as a number. On a data bus byte 0 sits in bits
7:0 (AXI byte lane 0), byte 1 in bits 15:8, and so on.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - core clock, 943 ps
   * - ``fabric_clk``
     - in
     -
     - fabric clock, 1250 ps, asynchronous to ``core_clk``; the figures
       and promises of this page hold at these two periods
   * - ``core_rst_n``, ``fabric_rst_n``
     - in
     - none
     - active-low resets, asserted and released at any time
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_last``, ``cmd_data[63:0]``
     - in, out, in, in
     - fabric
     - command stream; ``cmd_last`` marks the last word of a packet
   * - ``m_axi_arid[5:0]``, ``m_axi_araddr[39:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arcache[3:0]``,
       ``m_axi_arprot[2:0]``, ``m_axi_arvalid``, ``m_axi_arready``
     - out (ready in)
     - fabric
     - AXI4 read address
   * - ``m_axi_rid[5:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``
     - in (ready out)
     - fabric
     - AXI4 read data
   * - ``m_axi_awid[1:0]``, ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awcache[3:0]``,
       ``m_axi_awprot[2:0]``, ``m_axi_awvalid``, ``m_axi_awready``
     - out (ready in)
     - fabric
     - AXI4 write address
   * - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``, ``m_axi_wready``
     - out (ready in)
     - fabric
     - AXI4 write data
   * - ``m_axi_bid[1:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``
     - in (ready out)
     - fabric
     - AXI4 write response
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``
     - out, in, out
     - fabric
     - completion stream
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held at 0 in functional mode
   * - ``scan_in[63:0]``, ``scan_out[63:0]``
     - in, out
     - none
     - scan chains; outside scan shift ``scan_out`` follows the last register of each chain and has
       no functional meaning (the RTL ties it to 0, the stitched netlist does not)

All streams use the AXI-Stream rule: a word moves in a cycle where valid
and ready are both 1, and valid, once raised, stays with its word until
it moves. The engine may raise or drop a ready at any time.

AXI4 master
~~~~~~~~~~~

Every burst is INCR (``burst`` 1) of 32-byte beats (``size`` 5) with
``len`` 0 to 3, so at most four beats, and never crosses a 4 KB
boundary. ``cache`` is 3 (bufferable, modifiable) and ``prot`` is 0.
Addresses are 32-byte aligned.

A read ID is ``{lane, context}`` (2 and 4 bits). The data of one PDU
comes back in order under its ID, and beats of different IDs may
interleave in any way that AXI4 allows. A write ID is the lane number.
The engine takes B at any time (``bready`` drops only while the engine
is in reset). It may hold ``rready`` low for a while, because each lane
lands its read data in a buffer of four beats and drains it at 64 bits a
core cycle, and the reads in flight for a lane are bounded by the space
reserved in that lane's 1 KiB input buffer, and by 16 bursts counted
from the lane's oldest burst that still has beats owed.

Reads are issued only for the bytes of a segment, rounded out to whole
beats. Each segment's beats are read exactly once, so a beat that two
segments cover is read once for each. A write beat has ``wstrb`` set
exactly on the bytes of the PDU that it carries. A write burst is issued
on AW only when all of its beats are assembled, and its W beats follow in
AW order. The gaps between a burst's beats are free.

The rates hold while the read latency, from AR handshake to the first R
beat, stays under 200 core cycles (about 188 ns). Beyond it the lanes
wait for data, and the engine stays correct at any latency.

Command packets
---------------

A packet is one or more 64-bit words, the last with ``cmd_last`` set.
Bits 63:60 of the first word are the opcode. The length of a packet is
fixed by its opcode (and, for a PDU, its segment count).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Opcode
     - Packet
     - Words
     - Fields
   * - 1
     - key load
     - 3
     - word 0: slot in 51:48. Words 1 and 2: the 128-bit key, bytes 0 to 7
       in word 1 (byte 0 in 63:56) and bytes 8 to 15 in word 2.
   * - 2
     - bearer context
     - 2
     - word 0: context in 54:48. Word 1: BEARER in 4:0, DIRECTION in 5,
       cipher algorithm in 9:8, integrity algorithm in 13:12, cipher key
       slot in 19:16, integrity key slot in 23:20, header length in bytes
       (0 to 3) in 25:24.
   * - 3
     - PDU
     - 2 + *n*
     - word 0: context in 54:48, segment count minus 1 in 42:40 (1 to 8
       segments), COUNT in 31:0. Word 1: destination address in 39:0.
       Words 2 to 1 + *n*: one segment each, source address in 39:0 and
       length in bytes in 53:40.

Bits not named are ignored. Algorithms are coded as follows.

.. list-table::
   :header-rows: 1

   * - Code
     - Cipher
     - Integrity
   * - 0
     - EEA0 (copy)
     - none (no MAC-I)
   * - 1
     - EEA1 (SNOW 3G)
     - EIA1 (SNOW 3G)
   * - 2
     - EEA2 (AES-128 CTR)
     - EIA2 (AES-128 CMAC)
   * - 3
     - not allowed
     - EIA0 (a MAC-I of zeros)

A packet is malformed when its opcode is not 1, 2 or 3, when it does not
end on the word its opcode gives (``cmd_last`` early or late), when a
segment has length 0, when a PDU's length is over 9,216 bytes or smaller
than the header length of its bearer context, when its bearer context
has never been written, when that context names cipher code 3, or when a
key slot that its algorithms need has not been loaded. A malformed packet
is dropped up to its ``cmd_last`` and gets exactly one completion, with
status 3, in its place in the order. Key loads and bearer-context writes
that are well formed get no completion.

A PDU's length is the sum of its segment lengths. Its first
``header length`` bytes are the PDCP header and the rest is the data
part.

Operation on a PDU
~~~~~~~~~~~~~~~~~~

For each PDU the engine reads its segments in order as one byte string
P of ``length`` bytes, and writes ``length`` bytes C at the destination
address:

- C equals P on the header bytes;
- on the data part, C is P XOR the keystream of the cipher algorithm,
  keystream byte 0 meeting the first data byte (EEA0: a keystream of
  zeros);
- the integrity algorithm, when there is one, computes the 32-bit MAC-I
  over the whole of P, header included;
- when both are on, the MAC-I is ciphered with the four keystream bytes
  that follow the last data byte, as PDCP requires, and the completion
  carries the ciphered value. The engine does not write the MAC-I to
  memory.

A PDU's destination may be the source of its only segment (in place).
The engine keeps no order between the memory accesses of different PDUs,
so where one PDU's destination overlaps another's source or destination
while both are in flight, the order of those accesses is free. Any other
overlap of a PDU's own source and destination is not allowed.

The algorithm inputs are those of the 3GPP confidentiality and integrity
algorithms: KEY from the slot, COUNT from the PDU, BEARER and DIRECTION
from the bearer context, and the message length in bits as 8 times the
byte count. For EEA2 the counter block is COUNT, BEARER, DIRECTION and 26
zero bits, then 64 zero bits, and the 64 low bits count up from 0. For
EIA2 the CMAC message is COUNT, BEARER, DIRECTION and 26 zero bits
followed by P, and the MAC-I is the first 32 bits of the tag. For EIA1,
FRESH is BEARER followed by 27 zero bits.

Ordering of requests
~~~~~~~~~~~~~~~~~~~~

- A bearer-context write affects every PDU whose packet starts after the
  write's last word, including a PDU in the very next cycle, and no PDU
  before it.
- A key load affects only PDUs submitted after it. If a queued or running
  PDU uses the slot, the command stream stalls (``cmd_ready`` low) until
  every such PDU has completed, then the slot is written. PDUs that
  follow the load wait until the new schedule is complete, and no lane
  can use a mixed or old schedule of the slot.
- Completions leave in the order of submission, whatever order the lanes
  finish in, and two lanes finishing in one cycle are both recorded.
- The completion tag counts 0 to 127 from 0 after every reset, and
  wraps. The engine holds the
  command stream while 128 PDUs are in flight, so a tag is reused only
  after its previous completion has left the port.
- Read data for different PDUs may come back interleaved. A PDU's writes
  may interleave with other lanes' writes. All writes of a PDU have
  their B response before its completion leaves.
- An AXI error response on any read beat completes the PDU with status 1,
  and on any write response with status 2 (status 1 wins if both). All
  reads and writes of the PDU are still made and their responses taken,
  and the lane context is freed only then. The bytes written for a PDU
  with status 1 are undefined.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - status: 0 done, 1 read error, 2 write error, 3 malformed command
   * - 61:55
     - tag
   * - 54:32
     - zero
   * - 31:0
     - MAC-I, byte 0 in 31:24; zero with no integrity or status 3, and
       undefined with status 1

Resets
------

Both resets are asserted asynchronously at the pins and act on each
clock domain through its own synchronizer, which holds the domain in
reset while either pin is low and releases it a few cycles after both are
high. A reset of either domain aborts every command, PDU and completion
in both domains, invalidates every key slot and bearer context, and
resets the lanes. While either domain is in reset, ``cmd_ready`` and
``cpl_valid`` are 0. In the two or three fabric cycles after a pin falls,
before the ports close, a command word may still be taken and a
completion, of a command sent before, may still leave. At power-up
``fabric_rst_n`` must be asserted, alone or with ``core_rst_n``.

The AXI channels and two counters of owed read beats and write
responses run on ``fabric_rst_n`` alone. After a reset of ``core_rst_n``
alone, the fabric side keeps an address that it had raised until it is
taken, finishes any write burst it has started with zero strobes, takes
every owed R beat and B response and drops it, and keeps ``cmd_ready``
at 0 until both counters are zero and no address is raised. A command packet that was part-way
through when ``core_rst_n`` fell is dropped up to its ``cmd_last``
without a completion, so the sender finishes every packet it has begun.
A reset of ``fabric_rst_n`` drops every owed response and clears the
packet state, so the memory side and the command sender must be reset
with it, and the sender starts a new packet after it.

The minimum length of either reset, and the time from the release of the
later one to the first ``cmd_ready``, are given in the specification.

Lane partition ports
--------------------

Every port of ``pdcp_lane`` is on ``core_clk``, and every input and
output is registered inside the lane next to its pin. The top also
registers its side, so a value leaves a top register, crosses, and lands
in a lane register (and the reverse) with no logic on the way. All
valid signals are single-cycle events with no ready: the top owns lane
context allocation and both credit loops, so neither side can be refused.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Use
   * - ``wo_valid``
     - in
     - work order for one PDU
   * - ``wo_ctx[3:0]``, ``wo_tag[6:0]``
     - in
     - lane context (0 to 15, free in the lane) and completion tag
   * - ``wo_cipher[1:0]``, ``wo_integ[1:0]``
     - in
     - algorithm codes as in the bearer context
   * - ``wo_count[31:0]``, ``wo_bearer[4:0]``, ``wo_dir``
     - in
     - COUNT, BEARER, DIRECTION
   * - ``wo_hdr_len[1:0]``, ``wo_length[13:0]``
     - in
     - header bytes, and PDU bytes in all
   * - ``wo_cipher_entry[1:0]``, ``wo_integ_entry[1:0]``
     - in
     - round-key cache entries that hold the two keys
   * - ``rk_valid``, ``rk_inval``, ``rk_entry[1:0]``, ``rk_row[3:0]``,
       ``rk_data[127:0]``
     - in
     - round-key fill (rows 0 to 10 of an entry, in order, one a cycle or
       slower) and invalidate of an entry; ``rk_data`` is the round key as
       a number, byte 0 in bits 127:120
   * - ``in_valid``, ``in_ctx[3:0]``, ``in_data[63:0]``, ``in_bytes[3:0]``,
       ``in_last``
     - in
     - payload, 1 to 8 bytes in the low bytes of ``in_data``;
       ``in_last`` on the last word of the PDU
   * - ``in_credit``
     - out
     - one word of the input buffer freed (128 words at reset)
   * - ``out_valid``, ``out_ctx[3:0]``, ``out_data[63:0]``,
       ``out_strb[7:0]``, ``out_last``
     - out
     - ciphertext; ``out_strb`` is contiguous from bit 0; ``out_last``
       on the last word of the PDU
   * - ``out_credit``
     - in
     - one word of the top's output buffer for this lane freed (8 words at
       reset)
   * - ``done_valid``, ``done_ctx[3:0]``, ``done_tag[6:0]``,
       ``done_status[1:0]``, ``done_maci[31:0]``
     - out
     - PDU finished, after its last ``out_`` word; status 0, or 3 when the
       input bytes did not match ``wo_length``; ``done_maci`` is zero when
       ``wo_integ`` is 0
   * - ``core_rst_n``
     - in
     - synchronous reset from a top register
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - test

Rules the top keeps: a work order reaches the lane before any input word
of its context, and its key entries hold complete rows 0 to 10 (filled
after their last invalidate) before the work order is sent. A context is
given a new work order only after the previous one's ``done_valid``. The
top sends an input word only against a credit, and the lane sends an
output word only against a credit. The lane takes its words of all
contexts in arrival order, and words of one context keep their order
through the lane. ``wo_length`` is at least 1 and at least
``wo_hdr_len``.

The ``out_`` words of a work order whose input bytes do not match
``wo_length`` are free, and its context takes a new work order after its
``done_valid``.
