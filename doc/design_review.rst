Design review
=============

Each row is a fault that was shown with a concrete failing case against the design, the fix that
the design now carries, and the testbench run (``+test=NAME``) or flow run that covers it. No fix
eases a target. Runs that have not been made yet are marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-01
     - A lane suspends PDU A and resumes PDU B. With no context on ``out_``, B's ciphertext lands
       at A's destination and B's writes are counted against A.
     - serious
     - ``out_`` carries the context and a last flag. The write packer keeps a cursor and an
       outstanding-write count per lane context and closes a partial beat when the context changes.
     - ``+test=scatter`` (suspension on scattered PDUs, every written byte checked)
   * - DR-02
     - Four lanes on EEA1 need 0.66 read beats a fabric cycle. A beat drained into one lane at 64
       bits a core cycle holds R for about three fabric cycles, so one lane's burst stalls all of R
       and each lane gets about 16 bits a cycle.
     - serious
     - A read distributor splits R by ID into a four-beat buffer per lane after the crossing, and
       holds ``rready`` low while the target lane's buffer is full. Reads in flight are bounded by
       the lane's 1 KiB input buffer. Read bursts have at most four beats and start round-robin over
       the lanes. AW is raised only for an assembled burst. The read-latency bound is stated.
     - ``+test=workload`` (``eea1_cycles_per_word`` 1.0 inside the bound, 2.06 at 400 ns) and the
       data path's unit bench (1.0 up to 200 cycles of latency)
   * - DR-03
     - The descriptor store's two 256 x 64 macros are single-port. With word interleaving a write
       and a read want the same bank whenever the fill is even, and entries are corrupted.
     - minor
     - One 256 x 128 store with a word-pair staging register on each side, written on even cycles
       and read on odd ones.
     - ``+test=stalls`` (a gapless command stream into a draining pool)
   * - DR-04
     - A 1,500-byte segment from a page boundary gives a 47-beat burst, more than the lane's 1 KiB
       input buffer. Its reservation is never granted and its tag blocks every later completion.
     - serious
     - Read bursts are capped at four beats as well as at the 4 KB boundary.
     - ``+test=scatter`` (single segments of 1,500 and 9,000 bytes, aligned and unaligned)
   * - DR-05
     - Three key pairs on one lane: an entry that a suspended context still needs is refilled. A
       slot reloaded as often as a generation tag wraps matches a stale copy on an idle lane. A PDU
       right behind a key load caches a half-written schedule.
     - serious
     - A directory of every lane's entries with a live-context pin count, no refill of a pinned
       entry, invalidation of every copy when a load retires, and the slot busy until row 10 is
       written.
     - ``+test=keys`` (three pairs on one lane, many reloads of one slot), ``+test=framing``
       (a PDU right after a key load) and ``model/run.sh`` (``pipeline.m``, ``messages.m``)
   * - DR-06
     - A core reset clears the core half of the completion crossing at once while the fabric half
       learns of it cycles later, compares against a torn pointer and sends stale completions.
       ``cmd_ready`` stays high while the parser is in reset.
     - serious
     - Each domain's synchronizer takes both pins. The crossing halves and the port handshakes take
       their domain's synchronized reset, and release is synchronized in each domain.
     - ``+test=reset_sweep`` (each reset in every cycle of a transfer), ``+test=resets``
   * - DR-07
     - A minimum-length core reset ends before a slow read and a write response return. The first
       new PDU reuses read ID {0,0} and takes the old beats, and the old B is counted against it.
     - serious
     - Owed-beat and owed-response counters on ``fabric_rst_n`` alone. After a core reset the fabric
       side drops owed responses, finishes a started burst with zero strobes and holds
       ``cmd_ready`` at 0 until no address is raised and both counters are zero.
     - ``+test=resets`` (core reset in slow traffic, a command in the first cycle of
       ``cmd_ready``) and ``model/run.sh`` (``messages.m``)
   * - DR-08
     - The command stream has no framing. A corrupted key-load opcode makes key words land in a
       bearer context, and a PDU that promises three segments and carries two takes the next
       header as an address.
     - serious
     - ``cmd_last`` ends each packet. A packet whose length does not match its opcode is dropped to
       ``cmd_last`` with exactly one status-3 completion in its place.
     - ``+test=framing`` (corrupted opcode, short, long, and a packet that ends during a stall)
   * - DR-09
     - Trunks of double width and spacing are illegal in the deck, and a legal wide wire fits neither
       between reserved M6 tracks in a lane nor between reserved M7 tracks at the top. The top can
       reach an M5 lane clock pin only with top M5 wire.
     - serious
     - Minimum-width trunks with double spacing, centred between reserved tracks. The lane clock
       pin is an M5 shape under a reserved M6 track, reached by a via stack.
     - lane (*lane-signoff-3*): ``make measure-trunk-lane`` finds 546 um of trunk wire on M2 to M4
       at pin access against 4,963 um on M5 and M6, a miss that stays open; ``make
       measure-reserved-lane`` finds none of the 540 reserved M6 tracks used; ``signoff`` DRC passed.
       Top (*top-signoff-1*): 9,680 um of trunk wire on M2 to M5 against 32,472 um on M6 and M7, a
       miss; none of the 1,890 reserved M7 tracks used, but 8 M6 shapes over the lanes off their
       tracks, where the lanes' abstract was open (since closed); ``signoff`` DRC passed.
   * - DR-10
     - The west column stopped above the band at 152 um, but the three stacked macros need about
       176 um with halos, and side by side they are wider than the column.
     - serious
     - The column runs the full height and the band starts east of it, with the bearer-context
       macro at its west end.
     - floorplan check of the top (``make check-floorplan-top``, passes on *top-place-2*);
       ``signoff`` placement check of the routed top passes (*top-signoff-1*)
   * - DR-11
     - Every SRAM has its pins on its west edge, and as placed every lane macro faced the lane
       boundary. 1,147 pins would have had to climb over their macros on M6 with one track in five
       reserved.
     - serious
     - The state RAM and input register file are mirrored on the west edge and the round-key files
       stacked at R0 on the east edge, all facing in, each with a 3 to 4 um pin channel.
     - floorplan check of the lane (``make check-floorplan-lane``, in CI); global route of the lane
       without overflow, 8.8% of M6 used (*lane-cts-1*)
   * - DR-12
     - With 9 to 15 S-boxes a round needs four cycles and the CMAC chaining value returns after 42
       cycles instead of 22.
     - serious
     - ``SBOXES_PER_ROUND`` takes only 16 or 8. At 8 one block is in flight and 8 needs a low-depth
       S-box and a timing study first.
     - elaboration check in ``pdcp_aes_core``, unit synthesis at 8 (*lane-synth-1*, S-box count),
       ``+test=workload`` (``aes_cycles_per_block``)
   * - DR-13
     - A lane core sized at exactly 53% of its synthesized content ends at 56 to 59% once hold
       buffers, taps, the clock tree and scan growth are in.
     - minor
     - The first lane core is sized 10% above its synthesized cell area, and the outline is fixed
       at RTL freeze from the first routed lane.
     - 52.0% on the routed lane (*lane-signoff-3*, ``signoff`` placement and
       ``make measure-utilization``)
   * - tags
     - Completions held back while more than 128 PDUs are sent would reuse a tag.
     - minor
     - The parser stalls while all 128 tags are in flight, and counts a tag free only once its
       completion has left the port.
     - ``+test=tags``, ``+test=stalls`` (tag stall)
   * - in_bytes
     - Unaligned segment ends leave a partial word per context in the top.
     - minor
     - ``in_`` carries a byte count, so the lane joins them.
     - ``+test=scatter`` (unaligned segments)
   * - MAC-I
     - With cipher and integrity both on, the MAC-I was returned unciphered, though PDCP ciphers
       the data part and the MAC-I together.
     - serious
     - The lane ciphers the MAC-I with the four keystream bytes after the last data byte before it
       raises ``done_``.
     - ``+test=random`` (every MAC-I checked against the reference model), planned: data parts
       ending at every byte of a counter block
   * - context reuse
     - After an error completion a lane context was reused while reads or writes of its old PDU
       were still outstanding, so the late beats landed in the new PDU.
     - serious
     - A context is freed only when the lane is done, every read beat has returned and every write
       response has arrived.
     - ``+test=errors`` (a context reused at once after an error, with late reads) and
       ``model/run.sh`` (``messages.m``)
   * - segment FIFO
     - Segment lists in a FIFO kept the four lanes from working in parallel on scattered PDUs,
       because a lane's entries could only leave in order.
     - serious
     - The descriptor store is an addressed pool in ring order with individual frees, a next-entry
       pointer per live context and at most 8 segments a PDU.
     - ``+test=scatter`` (parallel lanes)
   * - reset assertion
     - A core-only reset was asserted asynchronously into fabric logic that kept running, so that
       logic saw the crossing halves change at any moment.
     - serious
     - Assertion is synchronized into each running domain, and the ports are gated by the
       synchronized reset of their own domain.
     - ``+test=reset_sweep``, planned: clock-domain crossing check in ``signoff``, four-state reset
       simulation
   * - cut packet
     - After a core-only reset the rest of a half-sent packet was parsed as a new command.
     - serious
     - A mid-packet flag on ``fabric_rst_n`` alone drops the rest through ``cmd_last`` with no
       completion, and the sender finishes every packet.
     - ``+test=resets`` (cut packet) and ``model/run.sh`` (``messages.m``)
