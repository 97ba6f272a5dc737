Interface specification
=======================

Clavichord-IPW takes eight 200 Gb/s receive lanes, packs every accepted packet
byte-contiguously into pages of a 128 KB shared buffer, and reports each packet
to the queue manager with a descriptor. The first 128 B of each packet also go
out as a header copy to the packet processor. An egress reader reads the pages
back through eight read channels and a link port, and returns pages when it is
done with them. This document gives everything seen at the pins of ``ipw_top``
and at the boundary of its partition ``ipw_port``. Numbers that verification
needs are given here once.

Conventions
-----------

Byte ``j`` of any 256-bit word is bits ``[8j+7:8j]``. Byte 0 is the first byte
in time. Signals named ``*_n`` are active low. A valid/ready transfer happens on
a rising clock edge where both are high. An output's valid, once high, stays
high with its data unchanged until the transfer, unless its domain is reset.
Bytes above ``hdr{p}_bytes`` and the fields of a descriptor slot whose valid
bit is 0 are undefined and may change while the output waits for ready.
Fields marked reserved read as 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.0625 GHz (941.18 ps)
     - main clock, from the chip PLL
   * - ``rx_clk[p]``, p = 0 to 7
     - 781.25 MHz +/-100 ppm, 45 to 55% duty
     - forwarded with lane p, asynchronous to every other clock
   * - ``pclk``
     - 100 MHz
     - APB, asynchronous
   * - ``scan_clk``
     - 100 MHz
     - scan shift only
   * - ``core_rst_n``
     - asynchronous assertion
     - resets all core logic
   * - ``rx_rst_n[p]``
     - asynchronous assertion
     - resets lane p's receive side
   * - ``presetn``
     - asynchronous assertion
     - resets the APB registers

Each reset is synchronised inside the design, so it may be asserted and
released at any time relative to its clock. A reset must be held low for at
least four cycles of its own clock and of ``core_clk``.

Receive lanes
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rx{p}_data[255:0]``
     - in
     - 32 bytes a beat, sampled on the rising edge of ``rx_clk[p]``
   * - ``rx{p}_ctl[9:0]``
     - in
     - sideband, sampled with the data

Every rising edge of ``rx_clk[p]`` samples one beat. Data and sideband are
valid from 250 ps before to 250 ps after each rising edge at the pins.

.. list-table:: Sideband ``rx{p}_ctl``
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - start
     - a packet starts in this beat, at byte ``8 * lane``
   * - 1
     - end
     - a packet ends in this beat, at byte ``count``
   * - 2
     - error
     - the packet that ends in this beat is bad (meaningful with end)
   * - 7:3
     - count
     - index of the last byte of the ending packet (0 to 31), that is the
       byte count of the end beat minus one
   * - 9:8
     - lane
     - start lane: the first byte of the starting packet is byte ``8 * lane``

A packet is the run of bytes from its start to its end. Bytes of a beat that
belong to no packet are idle and are ignored. The MAC uses these forms:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - receiver in a packet
     - meaning
   * - 1
     - 0
     - no
     - a packet starts at byte ``8 * lane`` and runs to byte 31
   * - 0
     - 0
     - yes
     - all 32 bytes belong to the packet
   * - 0
     - 1
     - yes
     - the packet ends with bytes 0 to ``count``
   * - 1
     - 1
     - yes
     - the packet ends with bytes 0 to ``count``, and the next packet starts at
       byte ``8 * lane``, which must be above ``count``
   * - 0
     - 0 or 1
     - no
     - idle beat; a stray end is ignored
   * - 1
     - 1
     - no
     - with ``8 * lane <= count``, a packet of one beat, always shorter than
       64 B
   * - 1
     - 1
     - no
     - with ``8 * lane > count``, a stray end and a packet starting at byte
       ``8 * lane`` (a shared beat whose ending packet began before a reset)
   * - 1
     - 0
     - yes
     - the MAC started a new packet without ending the previous one

The shared beat (start and end while in a packet) is the normal case at line
rate with short packets, because the MAC starts a packet at the next 8-byte
lane after the previous end. For example, packet A ends with bytes 0 to 3
(``count`` = 3) and packet B starts at ``lane`` = 1: bytes 0 to 3 are A's last
four bytes, bytes 4 to 7 are idle, and bytes 8 to 31 are B's first 24 bytes.
Every combination of ``count`` and ``lane`` with ``8 * lane > count`` is legal.

Packet handling
---------------

A packet is *admitted* at its start beat when all of these hold: its port is
enabled, the free list is initialised, the port's header queue has room for a
full header copy, the port's descriptor queue has room, and the port's granted pages have room
for the start beat's bytes. Otherwise the packet is dropped whole and
counted in ``DROP``. A one-beat packet and the starting packet of a shared
beat with ``8 * lane <= count`` are the exception, as they count in ``RUNT``
whether or not the port would admit them. An admitted packet is stored,
copied and described as below, except in these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - packet shorter than 64 B, including a one-beat packet
     - dropped whole: no bytes stored, no header copy, no descriptor
     - ``RUNT``
   * - shared beat with ``8 * lane <= count``
     - the ending packet ends normally; the starting packet is dropped whole
     - ``RUNT``
   * - start beat inside a packet (start without end)
     - the packet in progress ends with error after its last full beat; the
       new packet starts at this beat
     - ``TRUNC``
   * - no end beat by byte 9,216
     - the first 9,216 bytes are stored and the packet ends with error; the
       rest, to the next start beat, is dropped
     - ``TRUNC``
   * - no room in the granted pages or in staging for a beat
     - the bytes of earlier beats stand and the packet ends with error; the
       rest is dropped
     - ``TRUNC``
   * - lane reset while in a packet
     - the packet ends with error after the bytes already crossed into the core
     - ``TRUNC``
   * - end beat with error set
     - the packet is stored whole and its descriptor carries error
     - ``TRUNC``

A packet of exactly 9,216 B with its end beat is good. A packet whose stored
part is shorter than 64 B for any reason (a lane reset, a start inside it, or
no room) is handled as a runt: nothing of it is stored or copied, and it counts
in ``RUNT`` only. Each admitted packet that
is not dropped as a runt gets exactly one header copy and one descriptor, with
the same sequence number. ``PKT`` counts them. The sequence number is 8 bits per
port, starts at 0 after a core reset and adds one for each such packet.
A packet that turns out to be a runt uses no sequence number.

With every output ready and the egress side returning pages once read, no
packet of 64 B to 9,216 B is dropped or cut at full bus occupancy, that is
with each packet starting at the next 8-byte lane after the previous end.

Packing
-------

The buffer holds 4,096 words of 32 B. For byte address ``A[16:0]`` the word is
``g = A[16:5]`` and the byte in it is ``A[4:0]``. The word's bank pair is
``g[2:0]``, its bank in the pair is ``g[3]`` and its row is ``g[11:4]``.
Page numbers ``P[9:0]`` count 128 B units, so page ``P`` starts at byte address
``128 * P``. The page size ``S`` is 128 B or 512 B for all ports. With 512 B
pages only page numbers with ``P[1:0] = 0`` are used.

Each port keeps one byte stream. Its pages are taken in the order in which they
were granted to it, and its stored bytes fill them in arrival order, with no gap
between packets: byte ``i`` of the stream, counted from the last core reset or
page close, lies in the port's ``i / S``-th page at offset ``i mod S``.
Bytes that are dropped take no place in the stream.

A descriptor names the page and offset of a packet's first stored byte and its
stored length, so the packet is found by following the port's page chain from
there. Words that hold bytes of no packet yet may hold any value.

Page chain and links
--------------------

Pages are granted to a port in pairs, one page from each half of the free list.
The page manager writes the port's chain into the link banks before the pair is
handed over. When pair (N, M) follows pair (K, L) at a port, it writes

* ``link[K] = {second: N, next: L, second_valid: 1}``
* ``link[L] = {second: M, next: N, second_valid: 1}``
* ``link[N] = {second: -, next: M, second_valid: 0}``

and after a core reset or a page close the port's first pair (N, M) writes only
``link[N]``. The write to ``link[K]`` is left out if page K has been returned
since it was granted, because K may already belong to another port's chain.
One page of each pair comes from the even half of the free list (``P[0] = 0``
with 128 B pages, ``P[2] = 0`` with 512 B pages) and one from the odd half.
Ports 0 to 3 use the even page of each pair first and ports 4 to 7 the odd one,
which spreads link accesses evenly over the four link banks.

Header copies
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``hdr{p}_data[255:0]``
     - out
     - header word; byte ``j`` is packet byte ``32 * k + j`` of word ``k``
   * - ``hdr{p}_valid``
     - out
     - word valid
   * - ``hdr{p}_ready``
     - in
     - the packet processor takes the word
   * - ``hdr{p}_last``
     - out
     - last word of this header copy
   * - ``hdr{p}_bytes[4:0]``
     - out
     - valid bytes in this word minus one (31 on every word but the last);
       bytes above it are undefined
   * - ``hdr{p}_seq[7:0]``
     - out
     - the packet's sequence number, on every word

A header copy is the first ``min(length, 128)`` bytes of the stored packet,
realigned to byte 0, in 2 to 4 words. Header words of one port leave in packet
order and are never interleaved. A word may leave before the packet has ended.
With ``hdr{p}_ready`` held high, each header word is on the pins at most 14
core cycles after it is complete. A word is complete at the rx_clk edge that
samples its last byte or the packet's end. The last word of a copy that a
lane reset cut short is complete when ``rx_rst_n[p]`` falls.
When ``hdr{p}_ready`` stays low, the header queue fills and new packets of that
port are dropped at their start beat and counted in ``DROP``.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``desc_data[255:0]``
     - out
     - four 64-bit slots, slot ``s`` in bits ``[64s+63:64s]``
   * - ``desc_valid``
     - out
     - at least one slot is valid
   * - ``desc_ready``
     - in
     - the queue manager takes all valid slots

.. list-table:: Descriptor slot
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - slot holds a descriptor
   * - 3:1
     - port
     - receive lane
   * - 11:4
     - seq
     - the packet's sequence number (0 in a close)
   * - 21:12
     - page
     - page of the first stored byte; in a close, the page closed
   * - 30:22
     - offset
     - byte offset of the first stored byte in that page; in a close, the
       offset at which the next byte would have gone, modulo 512 (a full
       128 B page gives 128, a full 512 B page gives 0)
   * - 44:31
     - length
     - stored bytes, 64 to 9,216 (0 in a close)
   * - 45
     - error
     - packet truncated or marked bad
   * - 46
     - close
     - page close, not a packet
   * - 63:47
     - reserved
     -

A port's descriptors leave in arrival order, each in its own transfer or in a
higher slot than the port's earlier ones in the same transfer. The order
between ports is free. A descriptor leaves only after every stored byte of its
packet is in its bank, so a read issued after the descriptor is taken returns
the bytes. With no further traffic on the port, a descriptor leaves within 100
core cycles of the end beat at the pins.

A *close* names the port's open page: the page holding the last stored byte.
A port sends one when it has been disabled and has gone idle, if it stored any
byte since its last close or core reset. Its next packet then starts at offset 0
of a new page.

Read channels
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rd{k}_addr[8:0]``
     - in
     - ``{bank, row}`` in pair k: bit 8 is ``g[3]``, bits 7:0 are ``g[11:4]``
   * - ``rd{k}_addr_valid``
     - in
     - read request
   * - ``rd{k}_addr_ready``
     - out
     - the request is taken
   * - ``rd{k}_data[255:0]``
     - out
     - the word read
   * - ``rd{k}_data_valid``
     - out
     - one cycle per word; the reader always takes it

Channel k reads words with ``g[2:0] = k``. Data returns in request order. A read
whose bank is not written meanwhile returns its data 5 cycles after the request
was taken (a request taken at the edge ending cycle ``c`` is on ``rd{k}_data``
during cycle ``c + 5``), or in the cycle after the previous read's data on the
channel, whichever is later. A write to the same bank in the same cycle goes
first and the read waits. A read returns the word as written by every bank write that
reached the bank before the read, which includes every byte of every
descriptor already taken. ``rd{k}_addr_ready`` is low while the channel's read
queue is full and while the core is in reset.

Link port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lnk_addr[9:0]``
     - in
     - page whose link entry is read
   * - ``lnk_addr_valid``
     - in
     - request
   * - ``lnk_addr_ready``
     - out
     - the request is taken
   * - ``lnk_data[20:0]``
     - out
     - ``[9:0]`` next page, ``[19:10]`` page after next, ``[20]`` page after
       next valid
   * - ``lnk_data_valid``
     - out
     - one cycle per entry; the reader always takes it

Entries return in request order, at most 8 cycles after the request is taken.
A link entry is defined only where a chain has been written. When a read and a
link write meet on one link bank, the write goes first.

Page returns
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``free_valid[1:0]``
     - in
     - bit i: ``free_page{i}`` holds a returned page
   * - ``free_page0[9:0]``, ``free_page1[9:0]``
     - in
     - returned pages
   * - ``free_ready``
     - out
     - both pages are taken

Byte-contiguous packing makes shared pages normal, so a page is returned once,
by the egress side, when both of these hold:

1. every packet with stored bytes in the page has been read, and
2. the writer has left the page: a descriptor of the same port has been taken
   for a packet whose last byte lies in a later page of that port's chain
   (the packet's own end counts), or a close of that port names this page or a
   later one.

Example with 128 B pages: port 2 stores packet A (100 B) at page 40 offset 0,
then packet B (300 B) from page 40 offset 100 through pages 41 and 42, ending
at page 42 offset 15. Page 40 may be returned once A and B have been read. Page
41 may be returned once B has been read. Page 42 waits for a later packet of
port 2 that ends in page 43 or beyond, or for a close of page 42.

A return of a page that is not out (never granted, or already returned) is
refused and counted in ``RET_REFUSED``; the page lists are unchanged. When both
returns of one cycle name the same page, slot 0 is taken and slot 1 is refused.
A grant and a return in the same cycle are independent: a page returned in
cycle c can be granted again from cycle c + 2 on. ``free_ready`` is low while
the core is in reset and while the free list is being built.

APB registers
-------------

The APB slave (``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``) runs on ``pclk``.
Accesses are 32 bits wide at word addresses. An access may add wait states with
``pready`` low, at most 40 pclk cycles. An unmapped address reads 0 and ignores
writes, without error. A write to a read-only register is ignored and a read
of ``SNAPSHOT`` returns 0, also without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``PORT_EN``
     - RW
     - 0
     - bit p enables port p; bits 31:8 reserved
   * - 0x004
     - ``PAGE_SIZE``
     - RW
     - 0
     - bit 0: 0 for 128 B pages, 1 for 512 B pages. Reads the core's active
       value.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 list ready; bit 1 core in reset; bits 15:8 port p idle;
       bits 26:16 pages out
   * - 0x00C
     - ``SNAPSHOT``
     - W
     - \-
     - writing 1 copies every counter into its register
   * - 0x010
     - ``RET_REFUSED``
     - RO
     - 0
     - refused page returns, at the last snapshot
   * - 0x100 + 16p
     - ``PKT[p]``
     - RO
     - 0
     - packets with a descriptor, at the last snapshot
   * - 0x104 + 16p
     - ``DROP[p]``
     - RO
     - 0
     - packets dropped at admission
   * - 0x108 + 16p
     - ``RUNT[p]``
     - RO
     - 0
     - packets dropped for framing
   * - 0x10C + 16p
     - ``TRUNC[p]``
     - RO
     - 0
     - packets whose descriptor carries error

``PORT_EN`` lives on the APB side and is cleared by ``presetn``. Every other
register is kept in the core, so its reset value is that of a core reset and
an APB reset leaves it unchanged.

Counters are 32 bits, wrap, and count in the core domain. A core reset clears
them. ``STATUS`` and the snapshot registers are updated at each ``SNAPSHOT``
write; ``STATUS`` reads its value from the last snapshot.

A ``PORT_EN`` write takes effect in the core within 40 core cycles of the
access's end. From then on an enabled port admits packets, its first pages
granted. A port that is disabled finishes the packet in progress and then
admits none. Once idle, it sends its close if it has an open page, returns its
unused pages to the free list, and sets its idle bit.

A ``PAGE_SIZE`` write of a new value is accepted only when every port is
disabled and idle and no page is out. It then rebuilds the free list, with list
ready low until done. Otherwise the write ends with ``pslverr`` and changes
nothing. Out of core reset, a write of the current value is accepted and does
nothing.

While the core is in reset, a ``STATUS`` read returns 0x00000002 (core in
reset) without a snapshot. Reads of ``PAGE_SIZE``, ``RET_REFUSED`` and the
counters and writes to ``PAGE_SIZE`` and ``SNAPSHOT`` end with ``pslverr``
and change nothing, a ``PAGE_SIZE`` write of the current value included. An
access already under way when the core enters reset may also end with
``pslverr``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Its domain
     - Other domains
   * - ``core_rst_n``
     - all core logic, counters, ``STATUS`` and the snapshot registers,
       sequence numbers, page size (to 128 B); the free list is rebuilt after
       release; every page is free again
     - rx sides discard beats until the core is out of reset and then wait for
       a start beat; APB keeps ``PORT_EN``; the queue manager and egress reader
       must be reset with the core, since the buffer's contents are lost
   * - ``rx_rst_n[p]``
     - lane p's capture and framing state
     - port p ends a packet in progress with error and waits for the next start
       beat after the lane's reset ends
   * - ``presetn``
     - ``PORT_EN`` to 0, so every port is disabled; ``PAGE_SIZE``,
       ``STATUS`` and the snapshot registers are kept
     - ports finish the packet in progress, then admit none

While the core is in reset, ``hdr{p}_valid``, ``desc_valid``,
``rd{k}_data_valid`` and ``lnk_data_valid`` are low and
``rd{k}_addr_ready``, ``lnk_addr_ready`` and ``free_ready`` are low.
``core_rst_n`` closes these outputs through gates alone, so they are low at
every ``core_clk`` edge that comes two periods or more after its assertion.
The core's logic takes the reset at the third edge after the assertion, so
no transfer is taken while the logic behind a port is in reset. Ports
admit packets only after the free list is ready. The lane's reset is
synchronised to its clock, so beats sampled at the first two rising edges of
``rx_clk[p]`` after ``rx_rst_n[p]`` rises are ignored. A packet whose start
beat is ignored is ignored whole and counted nowhere.

The pointers of lane p's clock-crossing FIFO are cleared only while
``rx_rst_n[p]`` and ``core_rst_n`` are both low and ``rx_clk[p]`` runs. The
reset at power-up must therefore hold both low together for at least six
rising edges of ``rx_clk[p]``, with ``core_clk`` running. A lane whose clock
was stopped through that overlap (a link down at power-up) starts with
undefined pointers and would lose packets, so it must be brought up only
together with a later core reset that gives it the same overlap.

An APB access that starts in the first pclk cycle after ``presetn`` rises is
served, with wait states while the slave leaves reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_mode``
     - in
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - shift enable, and test enable of every clock gate
   * - ``scan_clk``
     - in
     - shift clock, selected at every clock root when ``scan_mode`` is 1
   * - ``scan_in[79:0]``
     - in
     - chain inputs
   * - ``scan_out[79:0]``
     - out
     - chain outputs

Chains 8p to 8p + 7 belong to partition ``u_port{p}``; chains 64 to 79 belong to
the top, whose 18,800 flops need sixteen chains of at most 2,000. In
functional mode ``scan_mode`` and ``scan_en`` are 0. Each chain ends on a
core_clk register, so ``scan_out`` then shows that register's inverted state,
and it is 0 in the RTL and the synthesized netlist, before the chains are
stitched.

Partition boundary
------------------

``ipw_port`` is one receive lane's port logic, placed eight times. Its ports,
all on ``core_clk`` unless stated:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data[255:0]``, ``rx_ctl[9:0]``
     - in
     - the lane, as at the top
   * - ``core_clk``
     - in
     - core clock, after the top's scan clock mux
   * - ``core_rst_n``
     - in
     - core reset, synchronous, from the top's reset pipeline
   * - ``port_en``
     - in
     - admission enabled (``PORT_EN`` bit, free list ready, APB out of reset)
   * - ``page_512``
     - in
     - page size, changes only while the port is idle and disabled
   * - ``wr_pair[2:0]``
     - in
     - the bank pair that a word put on ``wr_*`` in this cycle must address
   * - ``wr_valid``, ``wr_addr[11:0]``, ``wr_data[255:0]``
     - out
     - bank write: word ``g = wr_addr`` with ``g[2:0] = wr_pair``
   * - ``grant_valid``, ``grant_first[9:0]``, ``grant_second[9:0]``
     - in
     - a page pair, in the order of use, with its links written
   * - ``grant_ready``
     - out
     - the port takes the pair
   * - ``rel_valid``, ``rel_page[9:0]``
     - out
     - an unused page handed back after a disable
   * - ``rel_ready``
     - in
     - the page manager takes it
   * - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_last``, ``hdr_bytes[4:0]``, ``hdr_seq[7:0]``
     - out
     - header words, as at the top
   * - ``hdr_ready``
     - in
     - the top takes the word
   * - ``desc_valid``, ``desc_data[42:0]``
     - out
     - descriptor bits 46:4 of a slot (no valid, no port)
   * - ``desc_ready``
     - in
     - the top takes it
   * - ``port_idle``
     - out
     - disabled, no packet in progress, close sent, unused pages released
   * - ``count_pkt``, ``count_drop``, ``count_runt``, ``count_trunc``
     - out
     - one-cycle pulses that step the counters
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - scan control; ``scan_clk`` feeds the lane's own clock mux, and the top
       ties it to the core clock root, which carries the scan clock in scan
       mode, so that both clock pins come off one tree
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - the partition's chains

The top drives ``wr_pair`` so that a word on ``wr_*`` reaches bank pair
``wr_pair`` through the top's fixed pipeline: port p sees pair
``(p + t + d) mod 8`` in cycle t, where d is the depth of that port's
pipeline (lanes nearer the banks have one register fewer). The port
writes a word only in a cycle whose ``wr_pair`` equals the word's ``g[2:0]``.
