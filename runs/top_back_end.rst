Top, clock trees to GDS
=======================

The first pass of the top's back end took run R7's placement through the
clock trees, global routing with repair, detailed routing and the GDS merge.
Setup is at SS and hold at FF, from the router's estimates before detailed
routing and from its extraction after.

Clock trees
-----------

The tree builder works from the core clock mux at the south edge and takes
each partition's clock pin as a sink with the insertion that the partition's
timing view gives (about 199 ps at SS), so that the top's registers are
balanced against the partitions' registers rather than their pins. The
SRAMs' clock pins are held out of the tree and hung on it afterwards at the
tap that leads the mean register clock by about 50 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Register clock at SS
     - After the tree's repair
   * - R8
     - RVT, clusters of 30, skew bound 30 ps
     - 483 to 704 ps, 17 levels deep; the scan enable's 19,000 loads, left
       free of case analysis, led a repair that started at -2,030 ps
     - stopped
   * - R9
     - SLVT, clusters of 40, skew bound 40 ps, scan enable held
     - partition pins 186 ps, top registers up to 543 ps, mean 486 ps at the
       SRAM hook-up
     - setup -213.0 ps, hold +32.2 ps (SS) and +10.1 ps (FF)

The tree is the weak part of this pass. The builder reaches the clock gates
up to 310 ps before their registers and balances their branches against the
rest, so the top's registers sit 100 to 170 ps after the partitions'
registers (their pins at 186 to 275 ps plus about 192 ps inside), and the
mean register clock (486 ps at the hook-up, over 600 ps once repair had
sized the tree's loads) leaves little of the 595 ps insertion limit. A
trunk of our own to the partition column, as the plan draws it, is the next
step.

Setup after the tree
--------------------

The worst ends after the tree are the partitions' ``scan_in`` pins in
functional mode, up to -229 ps. Each partition chain begins on a lane
register, so the path from a top scan input to it is a crossing from
core_clk into the lane clock, bounded to one lane period without clock
latency. The input's own delay, however, counts from the mean register
clock (at_mean_arrival), which puts about 620 ps of tree into the arrival,
and the chain pins of lanes 0 to 2 are 350 to 550 um from the scan ports.
Starting each partition chain on the core register nearest its ``scan_in``
pin makes these paths core to core, as the chain ends already are.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS / TNS (SS)
     - Hold WNS (FF)
   * - R9
     - clock trees, after repair
     - -213.0 ps / -7.6 ns
     - +10.1 ps (shift +1.2 ps)
   * - R9
     - global route, after repair
     - -207.4 ps / -44.1 ns
     - +11.8 ps (shift +1.2 ps)
   * - R10
     - clock trees, after repair
     - -354.3 ps / -7.0 ns
     - +6.6 ps (shift +5.8 ps)
   * - R10
     - global route, after repair
     - -261.4 ps / -14.0 ns
     - +3.9 ps (shift +11.9 ps)
   * - R10
     - detailed route (router's extraction)
     - -163.1 ps / -4.0 ns
     - +11.4 ps

Detailed routing
----------------

R9's detailed route stopped at once: 8,602 pins had no access point
(DRT-0073). The partitions stood on the row grid, 6 nm off the M4 tracks
that their own pins sit on, and the SRAMs' 24 nm pin squares missed the M4
and M5 track crossings by a few nanometres. Run R10 puts the partitions on a
192 nm grid (channels of 9.948 um) and moves each SRAM onto the track
crossings; it also gives the route stage SLVT fill for the clock tree's
cells, whose lack had stopped fill placement (DPL-0050). The rest of R10 is
R9 again, placed anew from the moved macros.

R10 routed in four minutes but did not converge: 22,611 markers after the
first pass, 680 after the fifth, and 684 at the end. The router's own check
of the result counts 7,590:

.. list-table::
   :header-rows: 1

   * - Where
     - Markers
     - Cause
   * - the notch's west edge, x = 320 um
     - 6,528
     - every header pin's M4 or M6 end abuts the notch's routing blockage
       (end-of-line spacing and overlap against a blockage, not against
       metal)
   * - the tops of the six list SRAMs, y = 10.2 um
     - about 830
     - the lists lie on their side, so their pins on the north edge sit
       beside the SRAMs' own M4 supply shapes; shorts and spacing on M4
   * - the partitions' east edge, x = 240 um, and the notch corner
     - about 230
     - via spacing at the dense east-edge pins (V5), a few on M5 and M6

The extraction of the routed top refuses the 96 shorts among these
(RCX-0577), so flat timing could not run on R10. Setup at SS is -163.1 ps
by the router's extraction, led by the partitions' ``scan_in`` paths
described above; hold is met at FF (+11.4 ps).

Next steps, by cause: set the notch's routing blockage back from its edge
by a spacing, stand the list SRAMs upright again or give their pin edge a
routing halo clear of their supply shapes, spread the partition's east-edge
pins over M4 and M6 with a via pitch between neighbours, start each
partition chain on a core register, and build the trunk of the core clock
to the partition column as the plan draws it.

Flat timing
-----------

``make flat-timing`` read both levels' netlists with sign-off's own
parasitics of run N and run R10 (the router's own extraction of R10
refuses its shorts), each partition copy by its instance path, at SS and FF
in both modes:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS / failing ends
     - Hold WNS / failing ends
     - core_clk insertion, skew
   * - func SS
     - -369.4 ps / 1,017
     - +43.3 ps / 0
     - 548.6 ps, 94.9 ps
   * - func FF
     - +128.4 ps / 0
     - +10.5 ps / 0
     - 388.9 ps, 81.2 ps
   * - shift SS
     - met
     - -150.8 ps / 525
     -
   * - shift FF
     - met
     - -120.8 ps / 804
     -

Every lane passes at both corners across the two levels: capture skew
5.7 ps, rx_clk insertion 117 ps to the capture flops and 203 ps to the
other lane sinks at SS. The core clock's insertion and skew over all 84,582
registers of both levels meet the specification's 595 ps and 100 ps, the
skew by 5 ps.

Functional setup fails in two classes: the partitions' ``scan_in``
crossings (up to -369 ps, as at the top alone) and, new in flat timing, the
header output stage behind ``hdr_ready`` in every partition (444 ends of
``out_word_q`` and 36 of ``next_copy``), where the partitions' registers
are clocked earlier than the top's mean, which the ports' budgets count
from. Both follow from the clock tree described above.

In shift mode the first flat run found every lane capture flop's D pin
short of hold by up to 416 ps, because the top's shift constraints timed the
lane pins against the scan clock; the partition's own shift constraints
take them as asynchronous, and the top's now do the same (the layout of
R10 predates that change). What remains are the D pins of the partition's
core-side FIFO registers, fed by lane registers: in shift mode the scan clock
reaches the lane registers straight from the partition's pin and the core
registers through the top's tree, 500 ps later. These D pins are not
selected in shift mode, but the timer times them; one chain's first scan
input is among them too.
