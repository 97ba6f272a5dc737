Design plan
===========

Clavichord-IPW is the ingress page writer of a deep-buffer router. Eight
200 Gb/s receive lanes, each a 256-bit MAC bus on its own forwarded clock,
are captured at the west edge and crossed into ``core_clk``. From there each
packet goes two ways: its first 128 B leave as a header copy to the packet
processor, which sits in the north-east notch of the block, and the whole
packet is packed byte-contiguously into pages, staged per port and burst into
a 128 KB shared buffer of sixteen banks. The top keeps the free list and the
page links, collects packet descriptors for the queue manager, and serves
eight read channels to the egress reader. What is seen at the pins is given
in the interface specification. This document gives the structure, the
pipelines, the floorplan and the clocks, and derives their sizes.

The design is built in ASAP7 and timed at SS, 0.63 V, 100 C, with
``core_clk`` at 1.0625 GHz (941.18 ps) and 5% on-chip variation. Figures
marked (est.) are estimates that rest on an abstract or on the SRAMs'
typical-only views.

Structure
---------

The block has two levels. The port logic of one lane is hardened once as the
partition ``ipw_port`` and placed eight times, all in orientation R0. The top
``ipw_top`` holds the eight partitions, the shared buffer and the logic that
the lanes share.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - SRAMs
   * - ``ipw_port``
     - ``u_port0`` to ``u_port7``
     - ``rx_capture``, ``rx_fifo``, framing, ``hdr_split``, ``pack_shift``,
       ``page_build``, ``port_ctrl``
     - four ``fakeregfile_64x64`` (staging)
   * - ``ipw_top``
     - one
     - slot allocator, eight bank pairs, eight read channels, page manager,
       descriptor collector, APB registers, clock and reset logic, the
       control registers beside each partition
     - sixteen ``fakeram7_256x256`` (banks), four ``fakeram7_256x32`` (page
       links), two ``fakeram7_256x32`` (free lists)

The planned sizes were corrected at RTL freeze from the synthesized counts:
38,000 cells for each partition and 60,000 for the top, about 360,000 for
the block against the requirements' estimate of 196,000. Most of the
difference is registers. Every 256-bit path is registered at each stage
(capture, FIFO, realignment, packing, staging and the header output in the
partition; the write and read registers of every pair, the read channels and
the descriptor output at the top), and each ASAP7 scan flop has only an
inverted output, so every register bit also takes an inverter. The top adds
its own pipelines for the bank-write buses and the controls beside each
partition. The clock-crossing FIFO depth ``FIFO_DEPTH`` takes 5, the value of
its range (5 to 7) nearest the requirements' size. An entry is read about
four core cycles (under three rx_clk periods) after it is written, through
the pointer's two synchroniser flops, up to a cycle of phase and the read
register, so five entries leave about two rx_clk periods before the writer
comes round to it again. The partition synthesizes to 38,454 cells with it
(10,256 registers, run Y). The header slices, added at the top after the freeze,
brought the top to 75,425 cells (23,657 registers, run R19). The six data
slots of each bank pair (Read rate and buffer margin) and the two page
lists of each free-list half (Page lists and links) add about 22,000 more,
so the top synthesizes to 97,474 cells (30,854 registers, run R44), within
its limit of 120,000.

Port p owns bank pair (p + t) mod 8 in core cycle t, so every port writes
every pair, at most one word a cycle, and a page is burst at one word per
cycle in rotation. Writes go west to east: from the partitions, down or
along the spine, through one 8:1 write mux per pair at the west end of the
banks, into the pair. Reads go east to west and back: a request enters at
the east edge, the request register drives the bank address directly, and
the data returns east to the output register.

Pipelines
---------

The header copy must be on the notch pins at most 14 core cycles after the
rx_clk edge that samples the beat completing the word. The stages below are
counted from that edge, in core cycles, with one rx_clk period taken as
1.36 core cycles.

.. list-table:: Header path
   :header-rows: 1

   * - Stage
     - Level
     - Clock
     - Cycles
   * - capture flop
     - partition
     - rx_clk
     - 0 (the sampling edge)
   * - FIFO entry and write pointer
     - partition
     - rx_clk
     - 1.36
   * - pointer synchroniser, two flops and up to one cycle of phase
     - partition
     - core_clk
     - 3
   * - FIFO read register
     - partition
     - core_clk
     - 1
   * - framing and realignment into the header queue
     - partition
     - core_clk
     - 1
   * - partition output register
     - partition
     - core_clk
     - 1
   * - header slice at the notch pins
     - top
     - core_clk
     - 1
   * - total (est.)
     -
     -
     - 8.4

That leaves about 5.6 cycles. The first word of a packet is held in the
header queue until the packet is known to reach 64 B, which takes one more
rx_clk beat (1.36 cycles), so the first word arrives at about 9.8 cycles. The
bench measures the figure on every header word (10 cycles in its workload
run).

The header slice is a register pair beside each lane's stretch of the notch
pins: an output register that drives the pins and a skid entry. Under the
valid/ready rule the pin ready must pick hold or load at the register that
drives the pins in the same cycle, so that register has to stand next to
the pins; lanes 4 to 7's partitions are up to 300 um away. The partition's
``hdr_ready`` then comes from a flop of the slice, and the skid entry takes
the word that the partition sends in the cycle before that ready falls, so a
word can still pass every cycle. The route between a partition and its slice
now has a whole cycle. The partition's budgets outside it are 310 ps for
``hdr_ready`` (the slice's clock to output, 170 ps for up to 280 um of
buffered wire at 0.6 ps/um and the 40 ps skew share) and 260 ps for the
header outputs (wire, the slice's setup and the skew share).

A read request on the pins in cycle c returns its data on the pins in cycle
c + 5 when its bank is not being written.

.. list-table:: Read path
   :header-rows: 1

   * - Register
     - Place
     - Cycle
   * - request register (``rd_chan``)
     - east edge
     - c + 1
   * - bank read queue head, which drives the bank address
     - bank pair
     - c + 2
   * - SRAM output
     - bank pair
     - c + 3
   * - data slot of the pair, in request order
     - bank pair
     - c + 4
   * - data output register (``rd_chan``)
     - east edge
     - c + 5

Every core-domain input of the top (``rd*``, ``lnk*``, ``free_*``) lands in a
flop at its pin, with no gate ahead of it, and every output of those groups
comes straight from a register, a valid or ready through one AND gate after
it. Hold buffers at a pin then sit on a path with most of a cycle to spare,
rather than ahead of a whole fan-out. The AND gate, shared by every valid and
ready output of the core, is closed by ``core_rst_n`` itself, because the
logic behind the pins takes its synchronous reset from copies two flops after
the core reset synchroniser. The synchroniser opens the gate again while that
logic is still held in reset, so no valid or ready shows at the pins while
any of it is in reset. The handshake is decided a cycle later from registered
values: the request register holds the raw valid and address, and a request
counts as taken when the registered valid meets a registered copy of the
ready ahead of the gate, which differs from the pin only while the core
enters reset. The request register still drives the bank address, so the
read latency stays 5. Since the credit count learns of a take a cycle late, each
bank queue has a sixth entry and the ready holds one credit back while it is
high. ``desc_ready`` is the exception: the descriptor output's valid/ready
rule needs it in the same cycle. The descriptor output is therefore a pair
of words that take turns at the pins, behind a 2:1 mux. ``desc_ready`` only
advances the read select, clears the shown word's flag and sets
``desc_valid`` for the next cycle, a few flops beside the pin. A word is
refilled from the collector's stage the cycle after it was seen empty, which
registers alone decide, while the other word is shown, so the output still
moves a descriptor every cycle (unit bench: 3.98 descriptors a cycle with
every port busy). In runs R17 to R19 the ready steered the load of all 181
bits of a single output register, spread along 240 um of pins, and missed
setup at SS by 19 to 90 ps. No port drives a clock-gate enable.

A pair reads both banks in one cycle when neither is written, and each read
takes a data slot; the slots hand the words to the output register in request
order. The request register and the data slots each drive up to 350 um of
wire across the south arm, with a whole cycle for wire and buffers.

Read rate and buffer margin
---------------------------

Eight lanes at 781.25 MHz and 100 ppm bring 0.735 words a core cycle each,
so every pair takes 0.735 writes a cycle, and an egress that reads every
stored byte once needs the same 0.735 reads a cycle on every channel. A bank
does one access a cycle and its write goes first, so the pair has two
bank-cycles a cycle for 1.47 accesses. Since data returns in request order,
a read that waits behind writes to its bank holds back every later read,
unless the other bank reads ahead into a data slot. The number of slots
therefore sets the read rate, and it depends on how the writes fall on the
two banks.

With 128 B pages the bank of a word is ``P[1]`` of its page, which comes from
the free list, so writes and reads fall on the banks at random. With 512 B
pages words 0 to 7 of a page lie in bank 0 of each pair and words 8 to 15 in
bank 1. A channel then reads the two banks in turn, and each port writes a
pair's banks in turn as well. Every port stores at the same rate, so lanes
that start together stay in step, and then all of them write the same bank
of a pair: eight writes in about 11 cycles, then eight to the other bank.
That bank has three free cycles in those 11, and the other bank must read
ahead by several words to keep the channel going.

We measured the pair with its read channel alone, with writes at 0.735 a
cycle and a reader that requests whenever the channel takes it:

.. list-table:: Reads a cycle under 0.735 writes a cycle (ten credits)
   :header-rows: 1

   * - Data slots
     - Writes and reads at random
     - Reads in turn, writes at random
     - Reads in turn, writes in runs of 11 cycles a bank
   * - 3
     - 0.796
     - 0.873
     - 0.641
   * - 4
     - 0.864
     - 0.950
     - 0.791
   * - 5
     - 0.900
     - 0.970
     - 0.808
   * - 6
     - 0.913
     - 0.984
     - 0.897
   * - 8
     - 0.929
     - 0.992
     - 0.955

A pair has six slots. A read may issue when its tag lies within eight of the
oldest read (the six slots and the two that leave in this cycle and the next),
which lets the free bank run up to seven words ahead. In the whole design,
with eight lanes in step on 512 B pages and every channel busy, the channels
take 0.78 to 0.81 of the cycles in which a read waits, still above 0.735, and
each slot more than six costs 256 flops a pair.

The buffer must also hold what the ports have not written yet. Each port
asks for a pair when its granted space falls to a threshold, and the page
manager keeps pairs prepared for it, with their links already written.

.. list-table:: Pages held ahead of the writes
   :header-rows: 1

   * - Page size
     - Port asks at
     - Port holds at most
     - Prepared pairs
     - Pages a port
     - Eight ports
   * - 128 B
     - 512 B
     - 768 B
     - 2
     - 10
     - 80 of 1,024 (8%)
   * - 512 B
     - 1,024 B
     - 2,048 B
     - 1
     - 6
     - 48 of 256 (19%)

A port fills at most 23.5 B a cycle. A pair of 128 B pages lasts 11 cycles,
and the page manager makes pairs for all eight ports at 0.735 a cycle, so
two prepared pairs and 512 B of space are kept there. A pair of 512 B pages
lasts 43 cycles. With an offer waiting beside the port, the take comes three
cycles after the port asks. The next offer needs three link writes, and with
512 B pages all of them go to link bank 0 (``P[1:0]`` is 0), so when eight
ports ask at once we expect the last offer after about 24 cycles of link
writes and 8 of pipeline. That is well inside the 43 cycles until the same
port asks again, and asking at 1,024 B leaves another 43 cycles.

The worst case for the buffer is eight lanes that end 9,216 B packets
together. Nothing of a packet is read before its descriptor, so each lane
then holds the packet's 19 pages (18 and the page shared with the packet
before) and 6 pages ahead, 200 of 256. Until the first pages come back
(descriptor, link read and reads, about 40 cycles) the lanes take another
0.37 pages a cycle, about 15, so the count peaks near 215. After that the
channels free pages faster than the lanes take them. At the 0.78 reads a
cycle seen with the lanes in step, the 288 words that each channel then has
to read take about 370 cycles, close to the 392 cycles until the next
packets end, so little is left over when they do. With 10 pages ahead, as
128 B pages keep, the same case needs 247 pages before any read is late. In
the whole design, with eight lanes of 8,000 to 9,216 B or of 9,216 B packets
on 512 B pages, at most 186 pages were out (STATUS), with up to 16 more in
offers.

Page lists and links
--------------------

Eight lanes at line rate fill 1.47 pages of 128 B a cycle, so the page
manager must make 0.735 pairs a cycle. Each pair writes three link entries
(``link[K]``, ``link[L]`` and ``link[N]``), 2.2 writes a cycle in all, and
the entry of page P lies in link bank ``P[1:0]``. A link bank does one access
a cycle, and the egress reader's link reads can add up to 0.28 a cycle to a
single bank. Spread evenly, the writes put 0.55 a cycle on each bank, 0.83
with those reads.

``P[0]`` is the half of the free list, and the port group sets which half is
used first. Ports 0 to 3 take the even page of a pair first and ports 4 to 7
the odd one. A pair's first page gets two link writes (as ``link[N]`` now and
as ``link[K]`` with the port's next pair) and its second page one, so the two
groups together load both halves alike. ``P[1]`` is chosen as well. Each half
is kept as two lists, one for ``P[1] = 0`` and one for ``P[1] = 1``, and each
port group takes its pairs from the two lists in turn, so every link bank
gets a quarter of the writes whatever order pages come back in. If the pages
came off one list per half instead, ``P[1]`` would follow the egress's return
order. A run of returns with one value of ``P[1]`` would then put 1.5 writes
per pair on two banks, 1.1 a cycle each, which no depth of write queue can
absorb.

The turn is kept per port group, not per port, because ``P[1]`` also picks
the bank within a bank pair (``g[3]`` of word ``g = 4P + w``). At line rate
each port needs a new pair every 10.9 cycles, so the ports' pair counts stay
in step. With a turn per port they would all write the same bank of every
pair for 11 cycles at a time, and the reads queued for that bank would wait.
With a turn per group, consecutive pairs of a group alternate, and about half
the ports write each bank.

With 512 B pages every link lies in bank 0. The pages then come at 0.184
pairs a cycle, which is 0.55 writes a cycle on that bank, and the lists split
by ``P[3]`` only to share out the list SRAM.

Each list keeps a flop queue of 12 entries in front of its own 128 words of
the half's list SRAM (256 pages at two a word), which works as a stack. A list
reads two pages from its stack when it holds 3 or fewer and writes two back
when it holds 6 or more, and ``free_ready`` falls while a list holds 7. The
two lists share the SRAM's one access a cycle. A write-back goes first, from
the fuller list, so that returns arriving two a cycle cannot outgrow the
flops. A list whose read has to wait can run dry, and the pair then takes the
other list of the half rather than wait. A read lands its two pages a cycle
after the request, so with two returns in each of those cycles a list goes
from 3 to 9 pages. While both lists hold 6 or more, the one that is not
written back can still gain two, so a list holds 11 at most.

Descriptor queue
----------------

Each port keeps its packets' descriptors in a queue of 16 entries
(``DESC_DEPTH``) in the page builder. An entry is taken when a start is
admitted and given back when the descriptor is loaded into the port's output
register, so a start that finds all 16 in use is dropped. Descriptors are
loaded in packet order, each once the last byte of its packet has been put
on the bank write port.

The densest traffic that the interface allows is a run of 64 B packets, each
starting at the next 8-byte lane after the previous end, so one packet every
two beats (0.37 a core cycle). The queue is fullest when such a run follows a
long packet whose last word has just missed its bank pair slot, because the
short packets queue behind the long one. Counted from the long packet's end
beat, which also starts the first short packet, its entry is held for the
steps below.

.. list-table:: Long packet's entry after its end beat
   :header-rows: 1

   * - Step
     - Cycles
   * - the end beat waits in the hold stage until the short packet that
       starts in it is known to reach 64 B (two more beats)
     - 2.7
   * - hold stage, four packer stages and the staging write
     - 6
   * - the last word is completed by the next beat
     - 1.4
   * - the last word waits for its pair slot, which has just passed
     - 8
   * - staging read, bank write register and the written mark
     - 3
   * - total, to the load of its descriptor
     - 21.1

In 21.1 cycles up to eight short packets are admitted, so nine entries are
in use when the long packet's descriptor leaves. The short packets' last
words follow in slot order, and their descriptors then leave at one every two
cycles, the rate of the collector's credit loop for one port (two credits on
a four-cycle loop). That is faster than one packet every 2.7 cycles, so the
queue drains from there. Sixteen entries leave seven to spare, which covers
about 19 cycles of further delay. In simulation of this traffic on all eight
lanes, behind 9,216 B and behind 1,500 B packets, at most nine entries were
in use.

Partition outline
-----------------

The partition is sized from its synthesized netlist, not from the estimate of
22,000 cells, which the first synthesis exceeds by about two thirds.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis
   * - cells
     - 22,000
     - 36,932, of which 10,006 flops
   * - cell area
     - 
     - 5,877 um2
   * - growth of the flops into scan flops
     - 
     - 729 um2
   * - staging SRAMs
     - 
     - 936 um2
   * - total
     - 4,440 um2
     - 7,543 um2
   * - core at 55% and 4:1
     - 180 x 45 um
     - 234.1 x 58.6 um
   * - outline, with a 0.54 um margin
     - 184 x 46 um
     - 235.2 x 59.7 um

The sixteen-entry descriptor queue adds about 440 um2 of cells. The core is
sized at 55%, and the outline comes to 237.6 x 60.2 um, 14,306 um2, within
the specification's 14,400 um2.

The partition keeps its rx pins and capture flops on its west edge, its bank
write bus on the east part of its south edge (M5), and all other pins on its
east edge (M4 and M6). Its supply pins are M6 straps.

Top outline
-----------

The top is an L. Its size follows from the partition and the banks, by the
rules below, and the flow computes it the same way from the partition's
abstract.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
     - From the estimate
     - From the first synthesis
   * - height
     - eight partitions, each above a 10 um channel, and 2 um at the north edge
     - 450 um
     - 560 um
   * - notch west edge
     - 4 um of pin wiring, the partition, and an 80 um spine
     - 268 um
     - 320 um
   * - width
     - notch west edge plus the 436 um south arm
     - 704 um
     - 756 um
   * - notch south edge
     - south strip of 52 um, two rows of 84 um banks, gaps of 6, 18 and 16 um
     - 260 um
     - 260 um
   * - notch
     - the packet processor's corner, blocked for cells, wires and the grid
     - 26% of the box
     - 31% of the box

The L is set by the partitions and the banks, not by the top's own logic.
At its first synthesis that logic is 142,614 cells (38,843 of them flops,
21,700 um2), far above the estimate of 20,000 cells, and with the buffers of
placement it fills about an eighth of the rows that the macros leave.

The die is a rectilinear polygon with its notch cut out. The router's grid
still covers the bounding box, so the notch also carries routing
obstructions on M1 to M7 and a placement blockage. They stand 50 nm off
the notch edges, so that the header pins on the edge keep their spacing
while no wire fits in the gap. The router takes an obstruction for metal as
wide as itself and wants 72 nm from it, so ours carry each layer's minimum
width for the spacing rules, and the obstructions that the polygon die
brings on the notch's exact outline are removed from the routing and cut
layers. The header pins then sit on the notch's edge, where the packet
processor's pins abut them (``runs/closure.rst``). Any tool that reads the
DEF back gets the die's own obstructions again, so while the router routes
it also gets wide obstructions on the notch's exact outline, and every wire
keeps 72 nm from the notch. During the routed repair they stand 80 nm off
the edge on the header pins' layers, so that no pin touches them
(``runs/burndown.rst``, runs R31 to R33).

The south arm is 436 um wide: a 54 um zone for the write muxes, four pairs of
2 x 33.25 um banks around a 12 um channel each, 8 um between pairs, and a
44 um zone for the read channels' registers at the east edge. The write-mux
zone takes all eight port buses (2,152 wires) and gives out eight pair buses,
so it is the busiest place of the arm. It was 34 um at first, and it and the
notch corner above it overflowed the global route until the zone was widened
and the header pins left the corner (see the cut counts below).

Floorplan
---------

.. list-table:: Placement at the first synthesis (lower-left corners, um)
   :header-rows: 1

   * - Object
     - Position
     - Orientation
   * - ``u_port0`` to ``u_port7``
     - x 4.03; y 498.15 for lane 0 and 69.66 lower for each further lane,
       down to 10.53 for lane 7
     - R0
   * - channels between partitions
     - 9.99 um (37 rows)
     -
   * - spine
     - x 239.2 to 320, full height
     -
   * - write-mux zone
     - x 320 to 374, y 52 to 260
     -
   * - bank pairs 0 to 3 (north row)
     - y 159.84; bank 0 of pair k at x 374.0 + 86.5 k, bank 1 45.25 further
       east
     - bank 0 MY, bank 1 R0
   * - bank pairs 4 to 7 (south row)
     - y 57.78; bank 0 of pair k at x 374.0 + 86.5 (k - 4)
     - bank 0 MY, bank 1 R0
   * - read-channel zone
     - x 716 to 756, channel k from y 260 - 32.5 (k + 1) to 260 - 32.5 k
     -
   * - free lists 0 and 1, then link banks 0 to 3
     - y 2; x 356, then every 48.6 um
     - R0

The kit's SRAMs have every signal pin on their west edge. Bank 0 of each pair
is mirrored, so that the two banks face the pair's channel, where the read
queues, the reorder buffer and the 2:1 read mux of the pair sit between the
pins. The six list SRAMs stand along the bottom of the south strip, pins to
the west, with the free lists nearest the spine because the partitions'
releases and idle flags end there. An earlier floorplan laid them on their
side, pins facing north, to keep M1 to M4 of the strip open; but turned so,
their M4 pins run across the M4 direction beside the ends of their own M4
supply lines, and the router's pin access shorted to those lines (run R10:
2 LVS shorts and about 830 router markers). Upright, each closes M1 to M4
over 8.4 um of the strip's width and 42 um of its 52 um height, and M6
passes over it. No row lies within 2 um of a macro.

Two groups of registers are fenced to the zones that the data flow gives
them: each read channel's registers to the 40 um at the east edge beside its
own pins, and each lane's control registers (grant, release, descriptor
ready, enable and page size) to a small zone beside its partition's control
pins. The write rotation and the pair registers are placed freely, so that
the placer can draw each pair's register toward its banks. Synthesis keeps
only the names of registers, so the logic between them is placed freely.

The partitions sit at the west edge in lane order, lane 0 at the north, so
each lane's 268 receive pins face the capture flops of their own partition.
Lanes 0 to 3 lie beside the notch: their header buses run straight east across
the spine to the notch's west edge, and their bank-write buses run south in
the spine. Lanes 4 to 7 lie south of the notch corner: their header buses run
north in the spine to the lower part of the notch's west edge, and their
bank-write buses run east from their channels to the write muxes. No header
wire crosses the banks.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Count
   * - ``rx_clk[p]``, ``rx_rst_n[p]``, ``rx{p}_ctl``, ``rx{p}_data``
     - west, in front of partition p, in the order of its pins
     - M4, M6
     - 2,144
   * - ``hdr{p}*``
     - notch west edge, 37 um a lane: lanes 7, 6, 5 and 4 from the corner
       up, then lanes 3 to 0, each lane's ready, valid and last first
     - M4, M6
     - 2,176
   * - ``rd{k}*``
     - east, channel 0 at the top, 32.5 um per channel, beside its pair's
       row
     - M4, M6
     - 2,144
   * - ``scan_in``, ``scan_out`` of lanes 0 to 4's chains
     - notch west edge, each level with its partition's chain pin
     - M4
     - 80
   * - ``scan_in``, ``scan_out`` of lanes 5 to 7's chains
     - south, under the partition column
     - M5, M7
     - 48
   * - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en``
     - south, under the spine, ``core_clk`` in the middle
     - M5
     - 5
   * - ``scan_in``, ``scan_out`` of the top's chains
     - south, east of the clock pins
     - M5, M7
     - 32
   * - ``lnk*``, ``free*``
     - south, beside the page manager
     - M5, M7
     - 57
   * - ``desc*``
     - south, east of the page manager
     - M5, M7
     - 258
   * - APB, ``pclk``, ``presetn``
     - south, at the east end
     - M5, M7
     - 83

Pins stand on their layer's tracks and skip every track that a supply strap
touches at the edge.

Cut counts
----------

About 2,100 write and read wires cross the south arm from west to east. The
banks block M1 to M4, so over them only M6 runs east-west; elsewhere M2, M4
and M6 do. Before the floorplan was fixed, every vertical cut through the
south arm was counted against these tracks, with the pitches of the kit's
technology LEF (M2 36 nm, of which one track in seven lies under a rail; M4
48 nm; M6 64 nm, less 14% for the supply straps).

.. list-table:: Usable tracks per micron across a cut
   :header-rows: 1

   * - Layer
     - Tracks per um
   * - M2
     - 22.2
   * - M4
     - 20.8
   * - M6
     - 13.5
   * - all three, outside the banks
     - 56.6

A pair's write bus is 266 wires (valid, 9 address bits, 256 data bits), and
its read side 269 (request valid and address west, two room flags, return
valid and 256 data bits east). At a cut through bank b of the pairs in
column j, each row carries the writes of the pairs still to the east and the
reads of the pairs already to the west. The south strip adds the partitions'
grants, releases, descriptors and counters (696 wires at its west end, fewer
as they reach the page manager and the descriptor collector).

.. list-table:: Vertical cuts through the south arm
   :header-rows: 1

   * - Cut
     - Row wires
     - Row wires against M6 over the banks (2,267)
     - All wires
     - Usable tracks
     - Share
   * - spine edge (x 320): port write buses and the strip
     - 
     - 
     - 2,848
     - 14,703
     - 19%
   * - write muxes (x 372), over a free list
     - 
     - 
     - 2,824
     - 14,343
     - 20%
   * - pair column 0, bank 0
     - 2,128
     - 94%
     - 2,824
     - 7,110
     - 40%
   * - pair column 0, bank 1
     - 2,134
     - 94%
     - 2,830
     - 7,110
     - 40%
   * - pair column 1, bank 1
     - 2,140
     - 94%
     - 2,700
     - 7,110
     - 38%
   * - pair column 2, bank 1
     - 2,146
     - 95%
     - 2,570
     - 7,110
     - 36%
   * - pair column 3, bank 1
     - 2,152
     - 95%
     - 2,252
     - 7,470
     - 30%
   * - read registers (x 736)
     - 
     - 
     - 2,212
     - 14,703
     - 15%

The row traffic alone would fill M6 over the banks to 95%, which the router
will not reach. That is why the south arm has 40 um of gaps between and
beside the bank rows: with M2, M4 and M6 there they add 2,262 tracks, and a
cut through the banks then runs at 30 to 40%. Where a cut also crosses one of
the list SRAMs standing in the south strip, the strip loses M2 and M4 over
42 um of its height. The notch south edge moved from
230 to 260 um to make room for them.

The spine is 80.8 um wide. At the notch corner it carries lanes 0 to 3's
bank-write buses south (1,076 wires), lanes 4 to 7's header buses north
(1,088) and lanes 0 to 3's grants, releases and descriptors (360), in all
2,524 wires against 4,928 usable vertical tracks on M3, M5 and M7 (51%).
Each 10 um channel carries its partition's 269-wire bank-write bus on 565
horizontal tracks (48%). The header wires turn east onto the notch's west
edge over its whole height (294 um of M4 and M6, 10,084 tracks, 22%).

The global-route congestion map of the placed top was read against these
counts. With lanes 4 to 7's header pins on the notch's south edge next to the
corner, as first planned, all 1,088 of those wires had to turn into a 16 um
gap above the north bank row that offers 549 tracks on M4 and M6, on top of
the write-mux zone below it; the global route overflowed there by up to 17
times a gcell's capacity. Spreading all header pins along the west edge
removed that turn. With that, the wider write-mux zone and the list SRAMs
then lying down, the global route of the placed top leaves two gcell edges over
capacity, both at the notch corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup and hold
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 941.18 ps
     - 28 and 8 ps
     - func
   * - ``rx_clk0`` to ``rx_clk7``
     - ``rx_clk[p]``
     - 1,280 ps
     - 38 and 8 ps
     - func
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 300 and 8 ps
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - 300 and 8 ps
     - shift

All functional clocks are asynchronous to each other. In shift mode a clock
mux at every domain root selects ``scan_clk``, which is then the only clock.

The ``core_clk`` pin is on the south edge under the middle of the spine. A
trunk runs north in the spine to the middle of the partition column, and
branches from there to the eight partitions' ``core_clk`` pins on their east
edges at equal delay; the short branches to lanes 3 and 4 are padded to the
long ones to lanes 0 and 7 (about 245 um each way). The top's own registers
are balanced to the arrival at the partitions' registers (the top's share
plus the partition's own insertion), not to the partition pins. The SRAM
clock pins are the stated exception: each SRAM is clocked about 50 ps ahead
of its input registers, because its 50 ps hold time (55 ps with the derate)
would otherwise need buffers on every input.

Each lane's ``rx_clk[p]`` runs straight from its west pin into its own
partition. The capture flops hang on a short branch of their own, since the
data reaches them about 30 ps after the pin and hold needs the clock there
early; the partition's paths from them into the FIFO take hold buffers where
the branches differ.

.. list-table:: Shares of the clock and supply limits
   :header-rows: 1

   * - Figure
     - Limit
     - Top
     - Partition
   * - ``core_clk`` insertion, pin to every sink
     - 595 ps
     - 340 ps to each partition's ``core_clk`` pin
     - 220 ps
   * - ``core_clk`` skew, flat
     - 100 ps
     - 40 ps between partition pins and top sinks
     - 40 ps
   * - ``rx_clk`` insertion to the capture flops
     - 350 ps
     - 40 ps
     - 110 ps
   * - ``rx_clk`` insertion to other rx sinks
     - 350 ps
     - 40 ps
     - 280 ps
   * - capture skew per lane
     - 80 ps
     -
     - 60 ps
   * - data-minus-clock spread per lane
     - 120 ps
     - 20 ps
     - 80 ps
   * - clock-minus-data at every capture flop
     - about -180 to +230 ps
     -
     - -35 to +85 ps at SS, checked at FF
   * - static IR drop
     - 3%
     - 2%
     - 1%

The insertion shares were first 380 ps for the top and 180 ps for the
partition. The partition's tree as built takes 205 to 210 ps at SS (run T):
its clock passes the scan clock mux and the port's clock gate, about 60 ps,
before a four-level tree over its 235 um width. Only the sum across the
levels counts against the limit, so the split follows what was built. The
top's trunk and branches, some 570 um of wire from the pin to the farthest
partition pin, reach the partition pins in about 320 ps at SS (flat timing
of R15 with T: the partitions' registers at 478.5 to 526.8 ps). The split is
therefore 340 ps for the top and 220 ps for the partition, 560 ps in all,
which leaves 35 ps of the 595 ps limit. With these shares a top register is
due at about 540 ps and an SRAM clock pin at about 490 ps.

The routed repair aims hold at 20 ps past zero in the partition, because
sign-off's extraction read a shift-mode hold path 18 ps shorter than the
router's, and at 12 ps at the top. Run R15 aimed 20 ps at the top and
signed off at +18.7 ps, with flat timing at +11.8 ps in shift mode, and each
hold buffer beyond the need sits on a path that setup also needs. In run
R19 the flat shift-mode hold at FF came out at -5.0 ps on lanes 6 and 7's
header outputs, which leave from the slices' registers beside the pins.
From run R21 on, the tree's branches that hold only top registers are
padded to the partitions' mean register clock, which takes those registers
later by the 30 to 60 ps that the builder leaves between the levels.

Hold repair before the route works on estimated wires, and on the pins'
inputs, whose budget allows a minimum of 0 ps, it left more delay than
routed hold needs (R20: 64 ps of hold slack to spare at FF behind three
HB4xp67 that cost 356 ps at SS). The routed repair therefore first takes
out any hold buffer on a path within 60 ps of a setup miss whose removal
keeps 12 ps of hold at FF in both modes, or else makes it the smallest
delay cell. The margin covers two readings that come out later than the
router's. Sign-off's extraction read pin-to-register paths up to 16 ps
worse (run R23). Flat timing reads the top's outputs up to about 40 ps
worse, because its port reference is a partition's register, which shares
less of the clock path with the launching register than the top's
reference does (run R26: ``desc_data[10]`` at +27.2 ps in the router and
-14.2 ps flat, behind three hold buffers with 84 ps of hold to spare).

Padding only the pins' registers later, rather than the whole top, does
not pay on inputs: each picosecond of clock taken later at SS is about
0.6 ps at FF, which the hold repair buys back with delay cells that are
about twice as slow at SS as at FF (run R20).

Supply grid
-----------

The top's grid has rails on M1 and M2 along the rows, straps on M5 (5.4 um
pitch, vertical), M6 (5.4 um, horizontal) and M7 (10.8 um, vertical), and its
supply pins on M7. The partitions bring their supply on M6 straps, which the
top's M7 straps join over them; the SRAMs bring theirs on M4, which the M5
straps join. The grid is drawn only inside the L. The top's share of the
static drop is 2% of the supply, the partitions' 1%.

Status
------

Both levels are routed and have had a whole sign-off run each (the records
in ``runs/``). The top's clock trees are still built by the tree builder
rather than the trunk drawn above. In runs R19 and V the partitions'
registers came 18 to 42 ps after the top's (flat timing at SS: the top's
at 419.5 to 457.1 ps, the partitions' at 437.4 to 499.5 ps); from run R21
on, the top's branches are padded to the partitions' mean register clock
(run R23 at the tree stage: the top's mean from 503 to 564 ps against the
partitions' 550 ps). Run R26's tree came out about 75 ps shorter than
R23's, with the same settings and a netlist that differs only in the
descriptor collector's stage: flat at SS the top's registers lie at 437.8
to 498.7 ps (mean 462.8 ps) and the partitions' at 426.5 to 493.2 ps (mean
456.0 ps).

Scan
----

The top's 18,800 flops need at least ten chains of 2,000, so the top has
sixteen (chains 64 to 79), and the block eighty in all. Every chain starts
on the core register nearest its ``scan_in`` pin and ends on the core
register nearest its ``scan_out`` pin, so that in functional mode a chain's
input is captured and its output launched by core_clk, each with a short wire
inside its level. Each end register is taken from the clock tree of its
neighbour in the chain where one is near, so that the long hop to it needs
no lockup latch. Between its two ends a partition chain takes its share of
the lane registers and then its share of the core registers; a lockup
latch, placed by the receiving flop, stands at each change of clock tree.

The scan enable gets a buffer tree from the electrical repair, which frees
it of its case analysis for that step alone. Each partition's ``scan_clk``
pin takes the core clock root, as its ``core_clk`` pin does, so that in
shift mode the lane and core sides of a partition are clocked off one tree
with one latency.
