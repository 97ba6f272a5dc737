Design review
=============

Before any design work, the plan of Clavichord-IPW (its architecture,
floorplan and clocking) was reviewed from the requirements and the plan alone,
by reviews that had no part in writing it. Each review looked for one kind of
fault (ordinary operation, limits and mode changes, budgets), worked concrete
cases through the plan step by step, recomputed its budgets and reported only
faults it could show with a failing case. The plan was fixed for findings R1 to
R13. A second review of the plan worked further cases through it in the same
way and found S1 to S5, which were settled in the interface specification and
in the design.

The last column names the testbench run (``bench run NAME``) or the flow step
that covers each finding. Their results are kept with the run records, not
here. Rows marked planned are covered at a later milestone of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Word ``g = 4P + w`` puts a 128 B page in only four of the eight bank
       pairs, chosen by ``P[0]``. A port whose pages all have the same parity
       writes 0.5 words a cycle (about 0.67 with random parity) while 0.735
       arrive, so its staging overflows within a few hundred cycles and long
       packets lose their tails.
     - serious
     - The free list is split by page parity and every grant is a pair with
       one page from each half. A port's consecutive pages therefore use
       alternate halves of the pairs.
     - bench run dry_list (back-to-back 9,216 B packets on all eight lanes,
       128 B pages, shuffled free list)
   * - R2
     - Reads served in order, one a cycle per pair, stall behind writes to
       their bank in about 37% of cycles. That leaves about 0.63 reads a cycle
       against 0.735 needed. Letting a read overtake would reorder data on a
       bus that carries no tag. With 512 B pages a channel reads the two banks
       in turn while lanes in step write one bank of a pair for about 11
       cycles, and three data slots gave 0.64 reads a cycle. Eight lanes of
       long packets then filled the 256 pages and packets were cut.
     - serious
     - Each bank has its own read queue, a read issues to the bank of the pair
       that is not being written, and a reorder buffer returns data in request
       order. The buffer has six slots, so the free bank reads up to seven
       words ahead (0.90 reads a cycle in that pattern). With 512 B pages a
       port holds one pair of space ahead and one prepared pair. Both are
       derived in the design plan, Read rate and buffer margin.
     - bench run workload, with the egress model reading at line rate and the
       order of every word checked (128 B pages); bench run long_packets
       (eight lanes of 8,004 to 9,212 B packets 100 ppm fast with 20 idle
       bytes between them, every byte read once, at 128 B and then 512 B
       pages, nothing cut or dropped)
   * - R3
     - The entry ``link[K] = {L, N}`` was written only when the next pair was
       granted. With the free list empty, a packet spanning K and L is
       described while ``link[K]`` is stale, and the egress reader follows it
       into another port's bytes.
     - serious
     - For each pair (N, M) that follows (K, L), the page manager writes
       ``link[K]``, ``link[L]`` and ``link[N]`` before the grant reaches the
       port.
     - bench run dry_list (a two-page packet with the free list empty, read
       back through the link port)
   * - R4
     - Descriptors and header copies named neither port nor packet, so the
       queue manager could not join the packet processor's result for a header
       to that packet's descriptor.
     - moderate
     - Every descriptor slot carries a valid bit, the port and a per-port
       sequence number, and the header copy carries the same number.
     - bench scoreboard in every run, which pairs each header copy with its
       descriptor by port and sequence number
   * - R5
     - Rebuilding the free list (page-size change or core reset) while the
       egress side still holds pages lets a page be granted again before it is
       read, so it has two owners.
     - moderate
     - A page-size change is accepted only with every port disabled and idle
       and no page out, and otherwise ends with PSLVERR. ``free_ready`` is low
       during the rebuild. The queue manager and egress reader must be reset
       with the core, as the integration notes say.
     - bench run page_size (refused with pages out, accepted when idle), bench
       run reset_core
   * - R6
     - Packets share pages, so a return per packet frees a page that a later
       packet or the writer still uses. A page returned twice could also
       overflow a list.
     - serious
     - A page is returned once, by the egress side, under the rule in the
       interface specification, section Page returns. A page-out bit per page
       refuses and counts any other return. A per-page packet count in the
       page manager was not taken, because only the egress side knows when a
       packet has been read.
     - bench run returns (a page returned twice and a page never granted, both
       refused and counted), egress model in every run
   * - R7
     - Without a length limit, a lane that loses its end beat fills the buffer
       in about 4.6 us and the other lanes drop, and the length field wraps. A
       runt of one beat also broke the framing rules.
     - serious
     - A packet is cut with error at 9,216 B and at a start beat inside it.
       Packets under 64 B are dropped and counted.
     - bench run framing (missing end, 9,217 B, start inside a packet, 40 B
       runt, end with error)
   * - R8
     - A reset of one domain moved only one FIFO pointer. After an rx reset the
       core replayed stale entries as ghost packets, after a core reset it read
       more entries than the FIFO holds, and the core was never told that a
       lane was in reset.
     - serious
     - The pointers clear only while both domains are in reset, and the read
       pointer follows the synchronised write pointer while the core is in
       reset. Core-in-reset and rx-in-reset levels cross through ``ipw_sync``.
     - bench runs reset_core, reset_rx and reset_apb, each in mid-packet with
       a beat or access in the first cycle after release
   * - R9
     - A Gray code of a counter modulo 5, 6 or 7 changes two bits at the wrap,
       so the other domain can sample a false pointer.
     - moderate
     - The pointers count modulo ``2 * FIFO_DEPTH`` in a cyclic Gray
       sequence.
     - assertion in the FIFO's unit bench that one bit changes per step, at
       depths 5, 6 and 7
   * - R10
     - The read path had six registers (request, pair input, SRAM, pair
       output, return, output), so data reached the pins one cycle later than
       the limit of five.
     - serious
     - The request register drives the bank address directly, which leaves
       five registers from the request on the pins to the data on the pins.
     - bench figure read_latency_cycles from bench run workload, and the
       placed path from the request register to the farthest bank at SS
       (planned, placed top)
   * - R11
     - With 320 ps of capture clock insertion and the data about 30 ps behind
       the pin, capture hold fails by about 75 ps at SS. The window is wide
       enough but sits off centre.
     - serious
     - The capture flops hang on a short branch of their own (about 150 ps
       from the pin). Clock minus data is held to -35 to +85 ps at SS and
       checked at FF, and the capture-to-FIFO paths get hold buffers.
     - per-lane capture report at SS and FF from the routed top (planned,
       routed top)
   * - R12
     - The SRAMs' 50 ps hold time (55 ps derated, 63 ps with uncertainty)
       fails at FF against balanced clocks on about 8,300 top inputs and 560
       per partition, which would cost thousands of hold buffers.
     - moderate
     - Each SRAM is clocked about 50 ps ahead of its input registers, as a
       stated exception to clock balancing.
     - hold at FF after the clock tree, with the hold-buffer count of each
       level (planned, clock tree)
   * - R13
     - With the header pins of lanes 4 to 7 on the notch's south edge, a
       vertical cut through the westmost banks carries about 3,150 horizontal
       wires, while M6 over the banks has about 2,300 tracks.
     - serious
     - Every header pin is placed at the notch corner, and the headers of
       lanes 4 to 7 run north through a spine widened to about 80 um. Every
       vertical cut is counted before the floorplan is fixed.
     - cut count in the floorplan section of the specification, and the
       global-route congestion map of the top (planned, placed top)
   * - S1
     - A 65 B packet takes 85 B of line time with preamble and gap (3.40 ns)
       but three beats (3.84 ns) if a beat may not end one packet and start
       the next, so line rate needs such shared beats. The plan read a shared
       beat as a runt or as a start inside a packet, and cut or dropped good
       packets.
     - serious
     - The interface specification makes the shared beat a legal form, with
       the new packet starting at a lane above the old packet's last byte. The
       header splitter and the packer handle both parts of the beat at full
       rate.
     - bench run workload (drives shared beats), bench run framing
   * - S2
     - After a page shortage, port 0 can leave page K and the egress side can
       return it before port 0 gets its next pair. K is granted to port 1, and
       the late write ``link[K] = {L, N}`` for port 0 then overwrites port 1's
       chain, so the reader hands out port 0's bytes in port 1's packet without
       an error.
     - serious
     - The page manager cancels a port's pending ``link[K]`` write when K is
       returned.
     - bench run dry_list
   * - S3
     - If every port uses the even page of a pair first, the writes to
       ``link[K]`` and ``link[N]`` all go to even pages, and with back-to-back
       9,216 B packets so do the reader's link reads. Link banks 0 and 2 then
       need about 1.1 accesses a cycle each, which is more than one. The same
       holds for ``P[1]`` when it follows the order in which the egress
       returns pages. A run of returns with one value of ``P[1]`` then puts
       1.1 writes a cycle on each of two link banks.
     - serious
     - Ports 0 to 3 take the even page of a pair first and ports 4 to 7 the
       odd one. Each half of the free list is kept as two lists by ``P[1]``,
       and each port group takes its pairs from them in turn. The writes are
       then 0.55 a cycle on each link bank, 0.83 with the reader's link reads
       on one bank, whatever the return order.
     - bench run dry_list (back-to-back 9,216 B packets on all eight lanes,
       even and odd page first); bench run link_turns (returns of one value
       of ``P[1]`` for 150 cycles in every 600, nothing lost). Bench run
       link_banks holds one value of ``P[1]`` out of the list for 2.4 us, so
       that only two link banks are granted, and fails; it is listed in
       ``signoff/pending``
   * - S4
     - The page size was an APB register. An APB reset in mid-traffic with
       512 B pages either rebuilt the free list over unread pages or left the
       register reading 128 B while the core went on with 512 B.
     - serious
     - ``PAGE_SIZE`` is held in the core domain and the register reads that
       value. Only a core reset clears it, so an APB reset only disables the
       ports.
     - bench run reset_apb, with 512 B pages
   * - S5
     - A page could be returned only after a later packet of the same port
       ended in a later page. A disabled port's last page was therefore never
       returned and a page-size change was refused until a core reset. With
       9,216 B packets on all lanes, each packet's 72 pages also waited for the
       next packet, which needs 1,152 pages of the 1,024.
     - serious
     - A packet's own end counts as leaving its earlier pages. A disabled port
       that has gone idle sends a close for its open page and releases its
       unused pages.
     - bench run page_size
