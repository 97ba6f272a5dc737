Integration notes
=================

Clavichord-IPW (module ``ipw_top``) is the ingress page writer of a deep-buffer
router. It takes eight 200 Gb/s receive lanes, each on its own forwarded clock,
packs every packet into pages of a 128 KB shared buffer and reports it to the
queue manager with a descriptor. The first 128 B of each packet also go to the
packet processor as a header copy, and the egress reader reads the pages back
through eight read channels. A chip with 72 lanes of 200GE uses nine of these
blocks. Everything seen at the pins is defined in the interface specification.
These notes add what chip integration needs beyond it.

Levels
------

The block is built in two levels. The port partition ``ipw_port`` holds one
lane's logic. It is hardened once and placed eight times, all in orientation R0.
The top ``ipw_top`` holds the shared buffer, the page manager and the
interfaces toward the rest of the chip. Chip integration sees only
``ipw_top``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Cells (est.)
   * - partition
     - ``ipw_port``
     - ``u_port0`` to ``u_port7``
     - capture, clock crossing, header splitter, packer, page builder, four
       64x64 staging SRAMs
     - 22,000 each
   * - top
     - ``ipw_top``
     - 1
     - sixteen 256x256 bank SRAMs, four 256x32 link banks, two 256x32 free
       lists, page manager, descriptor collector, APB registers
     - 20,000 of its own

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``core_clk``
     - 1.0625 GHz (941.18 ps)
     - chip PLL
     - all logic except the lanes' capture and the APB slave
   * - ``rx_clk[p]``
     - 781.25 MHz +/-100 ppm
     - MAC/PCS, sent along with lane p
     - lane p's capture flops and the write side of its clock-crossing FIFO
   * - ``pclk``
     - 100 MHz
     - chip
     - APB slave
   * - ``scan_clk``
     - 100 MHz
     - tester
     - scan shift only

The four clocks are asynchronous to each other and the block does its own
crossings, so the chip needs to keep no phase or frequency relation between
them. Each lane's data and sideband must meet the window given in the
interface specification, section Receive lanes, at the block's west pins. The
wires from the MAC/PCS to those pins are the chip's, and they must keep each
lane's data matched to its own clock. Lanes need not be matched to each other.

The chip's clock tree sees the following figures inside the block. They are
the block's limits and have not been measured yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - ``core_clk`` insertion, pin to every sink
     - 595 ps
   * - ``core_clk`` skew across the block
     - 100 ps
   * - ``rx_clk[p]`` insertion
     - 350 ps

The ``core_clk`` pin is on the south edge.

Port budgets
------------

The block is constrained with the external delays below. They are the share of
each cycle left to the logic and wires outside the block, and chip timing must
fit inside them. The minimum external delay is 0 for the ``core_clk`` and APB
groups. The block assumes a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on
each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``hdr*`` (outputs and ``hdr{p}_ready``)
     - ``core_clk``
     - 380 ps
   * - ``rd*``, ``lnk*``
     - ``core_clk``
     - 425 ps
   * - ``desc*``, ``free*``
     - ``core_clk``
     - 470 ps
   * - APB (``p*``)
     - ``pclk``
     - 4 ns
   * - ``rx*``
     - ``rx_clk[p]``
     - the lane's window at the pins
   * - ``scan*`` in shift mode
     - ``scan_clk``
     - 30% of the period

Descriptors and page returns are given the most time of the ``core_clk``
groups, because the queue manager is placed far from the block.

Resets
------

The block has one reset per clock domain (``core_rst_n``, ``rx_rst_n[p]`` and
``presetn``). Each is asserted asynchronously and released through a
synchroniser inside the block, so it can be driven from any domain. The
minimum width is given in the interface specification, section Clocks and
resets.

At power-up we recommend this order:

1. Start every clock.
2. Hold all resets of the block low together, and hold the queue manager, the
   egress reader and the packet processor's header input in reset with them.
   The pointers of each clock-crossing FIFO clear only while both its lane and
   the core are in reset, so the resets should overlap.
3. Release them in any order. After ``presetn`` every port stays disabled until
   software enables it, and no port admits a packet before the free list has
   been rebuilt after ``core_rst_n``.

A reset of one domain alone is allowed at any time. The table gives what the
rest of the chip sees.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Seen by the rest of the chip
   * - ``core_rst_n``
     - The buffer's contents and every page are lost, sequence numbers restart
       at 0 and the page size returns to 128 B. The queue manager and the
       egress reader must be reset with the core, since the descriptors and
       pages they hold now point at lost data. The packet processor should
       drop a header copy it has only partly received. ``PORT_EN`` is kept, so
       the ports start again as soon as the free list is ready.
   * - ``rx_rst_n[p]``
     - Only lane p is affected. A packet in progress ends with its descriptor
       marked in error. A lane can be reset this way when its link goes down.
   * - ``presetn``
     - Every port is disabled after its packet in progress. The page size and
       the buffer are kept, and software must enable the ports again.

Note that a core reset alone leaves the ports enabled at 128 B pages. A system
that runs 512 B pages should clear ``PORT_EN`` before it resets the core, and
then follow the start-up sequence below.

Page returns
------------

Pages are returned by the egress side. Because packets are packed back to back,
most pages hold bytes of more than one packet, so a page cannot go back when
the first packet in it has been read. The rule is given in the interface
specification, section Page returns. A page goes back once, after every packet
with bytes in it has been read and the writer has moved past it.

As an example with 512 B pages, suppose port 5 has been granted pages 68, 200
and 132, in that order, and stores two packets.

.. list-table::
   :header-rows: 1

   * - Packet
     - Length
     - First byte
     - Last byte
   * - X
     - 1,000 B
     - page 68, offset 0
     - page 200, offset 487
   * - Y
     - 80 B
     - page 200, offset 488
     - page 132, offset 55

Page 68 can be returned as soon as X has been read, because X itself ends in a
later page. Page 200 can be returned once both X and Y have been read, because
Y ends in page 132. Page 132 has to wait for a later packet of port 5 that ends
beyond it, or for a close. If port 5 is disabled at this point, it sends a
close that names page 132 at offset 56, and page 132 can then be returned as
soon as Y has been read.

A return of a page that is not out is refused and counted in ``RET_REFUSED``.
A return that comes too early cannot be detected, because the page is out.
The page is granted again and its bytes are overwritten, so the egress reader
must follow the rule itself.

Programming
-----------

The registers are listed in the interface specification, section APB
registers. ``STATUS`` and the counters are read after a write to
``SNAPSHOT``. After reset, software brings the block up as follows:

1. Write ``SNAPSHOT`` and read ``STATUS`` until list ready (bit 0) is set. A
   ``SNAPSHOT`` write while the core is still in reset ends with ``pslverr``
   and can be repeated.
2. For 512 B pages, write 1 to ``PAGE_SIZE`` now, while every port is
   disabled, and wait for list ready again.
3. Write ``PORT_EN`` with a bit set for each lane in use.

The page size can change only while every port is disabled and idle and no
page is out. To change it in service:

1. Clear ``PORT_EN``. Each port finishes its packet in progress, sends a close
   for its open page, hands back the pages it has not used and sets its idle
   bit.
2. Let the egress side read and return every page, including the closed ones.
3. Poll with ``SNAPSHOT`` and ``STATUS`` until all eight idle bits are set and
   the count of pages out is 0.
4. Write ``PAGE_SIZE``. If a port is still busy or a page is still out, the
   write ends with ``pslverr`` and changes nothing, and software goes back to
   step 3.
5. Wait for list ready, then set ``PORT_EN`` again.

Outline and pins
----------------

The top is an L. The packet processor fills the north-east notch of its
bounding box, and the block puts no cells, wires or power grid there. The flow
builds the outline as a rectilinear die. If it has to fall back to a rectangle
with the notch fully blocked, the LEF will cover the notch and these notes will
say so. The partitions are stacked on the west edge in lane order, lane 0 at
the north, each beside its lane's pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned value
   * - bounding box
     - about 680 x 450 um
   * - notch
     - x 264 to 680 um, y 230 to 450 um (about 30% of the box)
   * - partition outline
     - about 184 x 46 um
   * - channel between partitions
     - 10 um at most
   * - top routing layers
     - M1 to M7, supply pins on M7
   * - partition routing layers
     - M1 to M6, supply pins on M6
   * - static IR drop per rail
     - 3% at most (2% in the top, 1% in each partition)

Layers above M7 are left to the chip. The IR drop in the chip's grid down to
the block's supply pins adds to the block's share.

The header pins on the notch's west edge touch the die's edge, as every
other pin touches its own, so the packet processor's pins can abut them. The
block's routing obstructions over the notch stand 50 nm off its edges.

The pin counts below are taken from the port list of ``ipw_top``.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
   * - west
     - ``rx_clk[7:0]``, ``rx_rst_n[7:0]``, ``rx{p}_data``, ``rx{p}_ctl``, in
       lane order
     - 2,144
   * - notch west edge
     - ``hdr{p}_*``, and ``scan_in``, ``scan_out`` of chains 0 to 39 (lanes 0
       to 4), each level with its partition
     - 2,256
   * - east
     - ``rd{k}_*``
     - 2,144
   * - south
     - ``desc_*``, ``free_*``, ``lnk_*``, APB, ``core_clk``, ``core_rst_n``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, and ``scan_in``,
       ``scan_out`` of chains 40 to 79
     - 467

Scan
----

The block is full scan with 80 chains, each of at most 2,000 flops. Chains 8p
to 8p + 7 lie in ``u_port{p}`` (eight per partition) and chains 64 to 79 lie in
the top. In shift mode ``scan_mode`` and ``scan_en`` are 1, ``scan_clk`` is
selected at every clock root, the reset synchronisers are held inactive and
the clock gates are open. A lockup latch sits wherever a chain passes from one
clock tree to another, to absorb the skew between the trees. In functional mode
both controls must be 0. The block's constraints cover the functional and
shift modes only.

The chains are stitched after the first global placement. Until then
``scan_out`` is 0.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout into the build
directory. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of ``ipw_top`` merged with the eight partitions
   * - LEF
     - abstract of ``ipw_top`` with its outline, pins and obstructions on M1 to
       M7
   * - Liberty
     - timing model of ``ipw_top`` at the sign-off corners
   * - netlist
     - Verilog netlist of ``ipw_top`` and ``ipw_port``
   * - SPEF
     - parasitics of the routed top and partition
   * - SDC
     - constraints of ``ipw_top`` in the modes ``func`` and ``shift``, in ps
       and fF
   * - reports
     - per-lane capture timing and Gray pointer skew at SS and FF

No view has been built yet, and no figure in these notes has been measured.
Timing through the SRAMs rests on typical-only models, so every figure that
passes through them will be an estimate at each corner.
