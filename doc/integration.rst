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
     - Placed cells
   * - partition
     - ``ipw_port``
     - ``u_port0`` to ``u_port7``
     - capture, clock crossing, header splitter, packer, page builder, four
       64x64 staging SRAMs
     - 47,592 each
   * - top
     - ``ipw_top``
     - 1
     - sixteen 256x256 bank SRAMs, four 256x32 link banks, two 256x32 free
       lists, page manager, descriptor collector, APB registers
     - 142,380 of its own

The cell counts leave out taps, fill and decap. They come from ``make
design-summary``, which runs ``flow/reports/design_summary.tcl`` on the final
layouts and writes ``build/reports/design_summary.txt``. The whole block has
523,116 placed cells (eight partitions and the top's own). That is 2.67 times
the requirements' estimate of 196,000 and 1.44 times the corrected plan's
364,000 (38,000 for each partition and 60,000 for the top, see
``doc/plan.rst``). Synthesis gives 38,454 and 97,209 cells
(``build/ipw_port/reports/synth_results.txt`` and
``build/ipw_top/reports/synth_results.txt``), and scan, the clock trees and
the repairs add the rest. SLVT cells are 0.8% of the partition, 1.4% of the
top and 1.0% of the whole block, against a limit of 35%.

The cell counts above, the wire-by-layer table, the hand-off views and the
clock figures below come from partition run Z and top run R49d (commit
``10c4a9c``), both signed off; the scan, outline and pin figures from runs Z
and R47 (commit ``8eadc9d``), whose partitions' placement top runs R48 to
R49d move by up to 1.3 um to keep the channels within 10 um. The state of
sign-off stands in the README.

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

The chip's clock tree must allow for the insertion inside the block, which
the table gives at each clock pin, from its earliest to its latest sink. The
figures are the clock tree paths of the top's timing views
(``build/handoff/ipw_top_{ss,tt,ff}.lib``, written by
``flow/handoff/top_views.tcl``) at a 20 ps transition at the pin, without
on-chip variation. They include the trees inside the partitions.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Limit
   * - ``core_clk``
     - 439.4 to 551.5
     - 350.6 to 446.2
     - 302.1 to 390.0
     - 595 ps insertion, 100 ps skew
   * - ``rx_clk[p]``, every lane
     - 101.2 to 204.7
     - 78.1 to 157.7
     - 65.2 to 133.4
     - 350 ps insertion
   * - ``pclk``
     - 200.4 to 264.8
     - 162.0 to 209.4
     - 140.4 to 178.8
     -
   * - ``scan_clk``
     - shift mode only, no view
     -
     -
     -

The earliest ``core_clk`` sinks are SRAM clock pins, which both levels'
trees clock ahead of the registers on purpose, so the spread in the table
is not the registers' skew. Flat timing
(``make flat-timing``) gives the skew at the registers. The runs that write
the views also print ``report_clock_latency`` into ``build/handoff/logs/``,
with the 5% derates.

The port budgets of the ``core_clk`` and APB groups count from the mean
clock arrival at the top's own registers (below). A chip register that
exchanges data with these ports should therefore be clocked that much later
than the block's clock pin, which is what the chip's tree must match.

.. list-table::
   :header-rows: 1

   * - Mean register clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 507.4
     - 401.6
     - 344.5
   * - ``pclk``
     - 224.6
     - 178.2
     - 153.1

The ``core_clk`` pin is on the south edge, on M5, under the spine. The lane
clocks sit on the west edge among their lanes' pins, and ``pclk`` on the
south edge with the APB pins.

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

The lane inputs are timed against the ``rx_clk[p]`` pin itself, and their
data must be valid from 250 ps before to 250 ps after each rising edge
(input delays of 250 ps minimum and 1,030 ps maximum in a 1,280 ps period).
Every other budget counts from the mean register clock given above, which
the constraints find once the tree is built. In functional mode the scan
pins take 283 ps, 30% of the core period. In shift mode every port takes
3,000 ps of the 10,000 ps ``scan_clk`` period, counted from the mean
``scan_clk`` arrival at the registers.

Resets
------

The block has one reset per clock domain (``core_rst_n``, ``rx_rst_n[p]`` and
``presetn``). Each is asserted asynchronously and released through a
synchroniser inside the block, so it can be driven from any domain. The
minimum width is given in the interface specification, section Clocks and
resets.

At power-up, the block is brought out of reset in this order:

1. Start every clock.
2. Hold all resets of the block low together, and hold the queue manager, the
   egress reader and the packet processor's header input in reset with them.
   The pointers of each clock-crossing FIFO clear only while both its lane and
   the core are in reset with the lane's clock running, so the overlap is
   required and must last the number of lane clock cycles that the interface
   specification gives in section Resets.
3. Release them in any order. After ``presetn`` every port stays disabled until
   software enables it, and no port admits a packet before the free list has
   been rebuilt after ``core_rst_n``.

A lane whose link is down at power-up, with its clock stopped, cannot be
brought up by its own reset later. It needs a core reset, overlapped with its
lane reset in the same way once its clock runs.

The constraints bound each reset's path to its synchroniser to one period
of its own domain, counted without clock latency, and check no hold or
removal on it, because the synchroniser retimes the release.
``core_rst_n`` also reaches the core's valid and ready outputs through gates
alone, bounded to two core periods less each output's budget outside, and
chip timing must cover that path as well.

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
     - Every port is disabled after its packet in progress. The page size,
       ``STATUS``, the counters with their snapshots and the buffer are kept,
       and software must enable the ports again.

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
bounding box, and the block puts no cells, wires or power grid there. The
partitions are stacked on the west edge in lane order, lane 0 at the north,
each beside its lane's pins. The figures below come from the final layouts,
the design summary and the top's abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bounding box
     - 758.0 x 564.0 um
   * - notch
     - x 322.0 to 758.0 um, y 260.0 to 564.0 um (31% of the box)
   * - partition outline
     - 237.6 x 60.21 um, core 236.52 x 59.13 um (4.00:1), 61.5% used
   * - partition placement
     - x 4.032 um, lane 0 at y 501.696 um and each further lane 70.08 um
       lower, down to 11.136 um for lane 7
   * - channel between partitions
     - 9.870 um
   * - top routing layers
     - M2 to M7 (M1 only inside the cells), supply pins on M7
   * - partition routing layers
     - M2 to M6, supply pins on M6
   * - static IR drop per rail
     - 3% at most (2% in the top, 1% in each partition)

Layers above M7 are left to the chip, outside the notch. The signal wire of
each level lies on its layers as follows (design summary, clock nets left
out).

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M2
     - 18.7%
     - 7.8%
   * - M3
     - 21.7%
     - 14.9%
   * - M4
     - 28.1%
     - 20.0%
   * - M5
     - 13.2%
     - 18.9%
   * - M6
     - 18.3%
     - 25.8%
   * - M7
     -
     - 12.6%
   * - in all
     - 327 mm
     - 3,653 mm

ASAP7's technology LEF defines no overlap layer, so the top's abstract
(``ipw_top.lef``, written by ``flow/handoff/top_abstract.tcl``) is a
rectangle of the bounding box with the notch fully blocked. M1 to M7 are
obstructed over the whole box, and M8, M9 and the pad layer over the notch
alone, so every routing layer is closed over the notch. The well, implant
and base layers are obstructed over the L only. The DEF
(``build/ipw_top/12_eco.def``) keeps the L as its die polygon. The chip's
floorplan must allow the packet processor to overlap the abstract in the
notch, since a tool that reads the LEF alone takes the whole box for the
block. In the layout itself the routing obstructions over the notch stand
50 nm off its edges.

The header pins on the notch's west edge touch the die's edge at x = 322.0 um,
as every other pin touches its own, so the packet processor's pins can abut
them. Each lane's 272 header pins take their own stretch of about 37.4 um,
on M4 and M6, from lane 7 at the corner (y 262.1 to 299.5 um) up to lane 0
(y 524.6 to 561.9 um). The pin counts below are taken from the abstract.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layers
     - Pins
   * - west
     - ``rx_clk[7:0]``, ``rx_rst_n[7:0]``, ``rx{p}_data``, ``rx{p}_ctl``, in
       lane order
     - M4, M6
     - 2,144
   * - notch west edge
     - ``hdr{p}_*``, and ``scan_in``, ``scan_out`` of chains 0 to 39 (lanes 0
       to 4), each level with its partition
     - M4, M6
     - 2,256
   * - east
     - ``rd{k}_*``
     - M4, M6
     - 2,144
   * - south
     - ``desc_*``, ``free_*``, ``lnk_*``, APB with ``pclk`` and ``presetn``,
       ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, and ``scan_in``, ``scan_out`` of chains 40 to 79
     - M5, M7
     - 483

Supply and IR drop
------------------

VDD and VSS reach the block on M7 straps 0.544 um wide, one of each net
every 10.8 um, over the whole L. The abstract also marks where the lower
supply wires end at the die's edges, but the chip connects on M7.

Sign-off computes the static drop at the typical corner's 0.7 V. The
partition drops 0.75% on its worse rail (whole sign-off of run Z). The top
drops 0.96% on VDD and 0.97% on VSS (whole sign-off of run R49d). The two
levels add, so they take 1.72% of the supply together, against the
specification's 3% per rail. By their shares the levels may take the whole
3% (2% for the top and 1% for each partition), which leaves nothing to the
chip. As measured, 1.28% of the supply is left
for the drop in the chip's grid down to the block's M7 straps. ``make
design-summary`` sums the two levels from both sign-off reports.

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

.. list-table::
   :header-rows: 1

   * - Chains
     - Lie in
     - Flops a chain
     - Pins
   * - 8p to 8p + 7, p = 0 to 4
     - ``u_port{p}``
     - 1,270 to 1,284
     - notch west edge, M4 and M6, level with the partition
   * - 8p to 8p + 7, p = 5 to 7
     - ``u_port{p}``
     - 1,270 to 1,284
     - south edge under the partition column, M5 and M7
   * - 64 to 79
     - top
     - 1,923 to 1,930
     - south edge under the spine, M5 and M7

``scan_clk``, ``scan_mode`` and ``scan_en`` are on the south edge, on M5,
beside ``core_rst_n``. The chains of each partition pass through 10,254
flops and 17 lockup latches, and those of the top through 30,850 flops and
236 latches
(``build/ipw_port/reports/scan_chains.txt`` and
``build/ipw_top/reports/scan_chains.txt``). ASAP7's scan flop has only an
inverted output, so some chains shift out the complement of what was
shifted in: chains 8p + 3 and 8p + 7 of every partition, and chains 64,
70, 75 and 79 of the top. The test program must
expect that.

The chains are stitched after the first global placement. Until then
``scan_out`` is 0.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final layouts, ``build/ipw_port/11_eco.odb`` and
``build/ipw_top/12_eco.odb`` with the DEF, netlist and GDS beside them, and
from the partition's views in ``build/ipw_port/views``. Its rules are in
``flow/handoff/rules.mk``. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ipw_top.gds``
     - layout of ``ipw_top``, with the partition's stream and the kit's cells
       merged in
   * - ``ipw_port.gds``
     - layout of ``ipw_port``, with the kit's cells merged in
   * - ``ipw_top.lef``
     - abstract of the top, the bounding box with the notch blocked on every
       routing layer (``flow/handoff/top_abstract.tcl``)
   * - ``ipw_port.lef``
     - abstract of the partition, blocked on M1 to M6
   * - ``ipw_top_ss.lib``, ``ipw_top_tt.lib``, ``ipw_top_ff.lib``
     - timing views of the top, with the partitions' views and the SRAMs
       inside (``flow/handoff/top_views.tcl``)
   * - ``ipw_port_ss.lib``, ``ipw_port_tt.lib``, ``ipw_port_ff.lib``
     - timing views of the partition (``flow/ipw_port/views.tcl``)
   * - ``ipw_top.v``
     - netlist of the top, with ``ipw_port`` and the SRAMs as macros
   * - ``ipw_port.v``
     - netlist of the partition
   * - ``ipw_top_with_port.v``
     - the partition's netlist followed by the top's, for flat simulation
       or timing
   * - ``ipw_top.spef``, ``ipw_port.spef``
     - parasitics of each level, one file for every corner
   * - ``ipw_top.func.sdc``, ``ipw_top.shift.sdc``, ``ipw_port.func.sdc``,
       ``ipw_port.shift.sdc``
     - constraints by level and mode, in ps and fF
   * - ``ipw_top.func.flat.sdc``, ``ipw_top.shift.flat.sdc``
     - the bounds that only flat timing reads, after the top's own file
   * - ``logs/``
     - a log of each run, and the constraints without drivers from which
       each timing view of the top was written

Each timing view is written in a run of its own, with one corner's
libraries loaded, from the functional constraints with their
``set_driving_cell`` lines taken out. With several corners loaded every view
would take the slow corner's clock-to-output and hide hold misses at the
next level up, and a driver in the constraints would be counted into every
arc, where the chip's own driver adds it again. The views model the
functional mode alone, and the shift mode is timed from the SDC. The
writer leaves out exceptions given with ``-to`` or ``-through``. Here these
are the clock-to-clock bounds of the crossings, the bound of the partition's
lane reset to its synchroniser, and at the top the bound of ``core_rst_n``
to the valid and ready outputs with the multicycle from the core reset
synchroniser to them, so the views can be tighter than the block on those
paths.

ASAP7 offers one set of extraction rules (``rcx_patterns.rules`` in the
platform), with one model and no minimum or maximum corner. Each level
therefore has one SPEF, named without a corner, and the same file serves SS,
TT and FF. Sign-off's own extraction shows the same, with equal wire
capacitance at all three corners.

The kit has no layout of the SRAMs, so their cells are empty in both GDS
files, and their timing views are typical only. Every corner's view takes
the typical one, with 10% derates in place of 5%, so every figure that
passes through an SRAM is an estimate at each corner.

The constraints source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for the budgets' reference. A chip flow without
it should put the mean register clock given under Clocks in its place. The
layout-only output budgets of the top's routed repair
(``ipw_top.func.layout.sdc``) are not handed off.
