Both levels routed again
========================

This pass took the misses of the first routed top (run R10) and of flat
timing by cause, changed the partition and the top, and routed both levels
again. Setup is at SS and hold at FF; "router" figures are the router's own
extraction after detailed routing, the rest its estimates.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Miss in run R10 or its flat timing
     - Cause found
     - Change
   * - setup -214 ps on the partitions' ``scan_in`` pins (79 ends)
     - each partition chain began on a lane register, so the top's scan
       input was a crossing into the lane clock timed against the mean
       register clock
     - every chain starts on the core register nearest its ``scan_in`` pin
   * - RTL comparison stopped (``$mem_v2``)
     - per-entry arrays written under clock gates of their own read as
       memories with several write clocks
     - the descriptor collector's entries, the bank pairs' queue entries and
       slot data and the page manager's page-out rows are packed registers
   * - flat shift-mode hold -151 ps
     - each partition's ``scan_clk`` pin came from the scan port, its
       ``core_clk`` pin through the top's tree: its lane side was clocked
       300 ps ahead of its core side
     - both pins take the core clock root (RTL), and the tree stage puts
       both on one net
   * - LVS 2 shorts, about 830 router markers at the list SRAMs
     - lying on their side, the lists' M4 pins ran across the M4 direction
       beside their own supply lines
     - the six list SRAMs stand upright, pins west
   * - V5 cut spacing, M5 and M6 end-of-line at the partitions' east edge
     - pins one track apart: two V5 cuts 64 nm apart leave 32 nm of the
       34 nm the rule wants
     - pins two tracks apart, three M6 tracks clear of a strap
   * - slew of 38 pins on the scan enable's tree (499 ps)
     - held at 0 by case analysis, the enable had no slew for the repair
     - the electrical repair frees it of its case analysis
   * - crossings and structure
     - entries and reasons not yet written
     - 7 crossing entries; 76 constant descriptor bits and 24 unread APB
       data bits listed with their reasons
   * - timing audit timed out after 60 minutes
     - 4,551 outputs and 4,779 inputs
     - ``patience = 4``

The changes met new causes on the way, each found in a run of this pass:

- Four-track pin spacing (run P) spread the partition's logic so far that
  its gated core tree came out with five levels and 30 ps after the free
  tree; setup ended at -15.1 ps. Two tracks (run Q) ended at -0.9 ps. The
  tree stage now measures both trees and pads the earlier one; in run S
  they came out 7.5 ps apart and took no pad, and in run T the gated tree
  took one (191 to 209 ps, against 204 ps for the free tree).
- The setup repair used the kit's delay cells as buffers: an HB1xp67 stood
  twice on run P's worst path and once on the top's worst scan input
  (run R11). The delay cells now serve the hold repair alone.
- With the chain's end registers taken from any clock tree, the top's
  chains jumped from their last share to a register under another clock
  gate through a lockup latch by the far end, which left the jump half a
  cycle: -191 ps in functional mode (run R11). Each end register now comes
  from its neighbour's tree where one is near.
- Hanging the partitions' clock pins on taps of the finished tree (trial
  T2) could not reach them in time: the tree's earliest taps arrive at
  about 220 ps, up to 560 um away, and the pins came out at 440 to 525 ps.
  The tree builder's own placing, with both clock pins of a partition on
  the core clock, left the partitions' registers 15 to 50 ps after the
  top's mean register clock, so it stands, with pad buffers for any
  partition that comes out early.
- The partition's scan pins were budgeted with the top's 283 ps alone, so
  the partition took 250 ps inside and the top's scan paths missed by 114
  to 136 ps (run R12). They now get the top's wire too, as the header pins
  do (630 ps, run T). A 200 um scan input below the repeater step had been
  left to the repair, which took 410 ps over it; nets from 60 um get a
  repeater.
- In run R12 the top's M6 straps ended 96 nm from the partitions' pins, and
  the router's wires to the pins beside each strap end broke end-of-line
  and spacing rules (161 markers); the core grid now keeps 1 um off each
  partition's east edge. One read-channel pin sat on the notch corner; the
  pin plan now keeps every pin inside its stretch.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Result
   * - P
     - ipw_port
     - chains start on a core register; pins four tracks apart
     - routed repair -15.1 ps; gated tree five levels, 30 ps late
   * - Q
     - ipw_port
     - pins two tracks apart (6 threads, its own folder)
     - routed repair -0.9 ps on one ``hdr_ready`` path
   * - S
     - ipw_port
     - end registers from their neighbour's tree; delay cells for hold only;
       tree balance (no pad taken)
     - routed repair +3.3 ps, hold +20.3 ps (FF); sign-off run stopped after
       slack, routing, LVS, RTL and equivalence had passed, when run R12
       showed the scan budgets
   * - T1, T2
     - ipw_top
     - trials on run N's views: lists upright, scan enable tree, partitions'
       clock pins held out of the tree and hung on taps (T2)
     - T2 stopped at the tree: pins at 440 to 525 ps against an aim of 274
   * - R11
     - ipw_top
     - run P's views
     - stopped at global route: setup -191.6 ps after the tree (lockup jump),
       -161.8 ps on a scan input
   * - R12
     - ipw_top
     - run S's views; every change above but the scan budgets, repeaters,
       grid halo and pin clamp
     - routed: -81.4 ps (router), hold +9.1 ps; router's check 6,723
       markers, 6,528 of them at the notch's edge, 187 at the partitions'
       east edge, none at the list SRAMs
   * - T
     - ipw_port
     - scan pins budgeted with the top's wire (630 ps)
     - routed repair +2.7 ps, hold +20.4 ps (FF); whole sign-off below
   * - R13
     - ipw_top
     - run T's views; repeaters from 60 um, grid 1 um off the partitions'
       east edge, pin plan inside its stretches, routed repair stage
     - routed: -66.5 ps (router), hold +10.6 ps (FF); the routed repair
       declined to work on a miss of that size and left the layout as
       routed
   * - T3
     - ipw_top
     - trial on R13's placement: the partitions fed by a trunk of their own
     - lane 0's pins at 405 to 418 ps, so its registers over the 595 ps
       limit; not taken

Run R13, routed
---------------

The router's check of run R13 counts 6,529 markers: the 6,528 where each
header pin's end abuts the edge of the notch (the die's outline, which the
router takes as an obstruction; sign-off's rule checks have not flagged
these), and one M1 corner spacing at (715.66, 2.59) um. There are none at
the list SRAMs, the partitions' east edge or the notch corner any more. The
global route left 6 gcell edges over capacity, by one or two tracks each, in
the south arm.

The clock tree put the top's registers at 465 to 500 ps and the
partitions' registers at 503 to 543 ps at SS (flat timing, below): the
partitions sit about 40 ps after the top's mean, not before it as in run
R10, and no partition needed a pad. The plan's trunk to the partition
column, which would let the partitions meet the top's mean exactly, is not
built yet.

The worst paths after the route are inputs and outputs of the top whose
budgets count from the mean register clock: the read channels' address
inputs into ``rd_addr_ready`` and the credit counters (nine levels of logic
behind a 425 ps input budget), lane 7's header outputs, the link banks'
address from ``read_head`` (the SRAM clocked 135 ps ahead of that register),
and the partitions' scan outputs of lanes 0 and 1.

Trial T3: the plan's trunk
--------------------------

On run R13's placement, a trial script (not part of the flow) held the
partitions' clock pins out of the tree builder and fed them from a trunk of
its own: buffers from the core clock mux west along the south edge and north
along the spine's west side, a driver beside each partition's pins, pads to
bring the partitions level. Without the partitions, the builder put the
top's registers at 386 ps mean, not 495 ps. The trunk, timed by the
placement estimate on M5 wire, reached lane 7's pins at 168 to 180 ps and
lane 0's at 405 ps (BUFx16f every 90 um) or 418 ps (BUFx24 every 120 um).
With the partition's 197 ps inside, lane 0's registers would sit at 600 ps
or more, over the 595 ps insertion limit, so the trunk was not taken. It
needs faster wire than the estimate gives (upper metal at double width) or
the clock's entry nearer the middle of the column.

Partition run T, whole sign-off
-------------------------------

Every check passed but two: ``drc`` failed only on its pending row, whose
marker no longer appears (the row is gone), and ``record`` had no row. The
rerun on the same layout with the row removed and ``--record`` ended with
SIGNOFF PASS (27 checks) and wrote the partition's figures to
``runs/signoff.csv``.
Setup +4.8 ps and hold +19.9 ps at sign-off's extraction, IR drop 0.94%,
power 49.0 mW, mutants 27 of 30 and 16 of 20, gatesim 20 of 20, 0 DRC
markers outside the 13 rules that stock blocks break too.

The project's reports on run T (``make port-reports``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - capture skew
     - 4.9 ps
     - 5.1 ps
     - 60 ps (share)
   * - rx_clk insertion to the capture flops
     - 90.2 ps
     - 57.9 ps
     - 110 ps (share)
   * - data-minus-clock spread
     - 10.8 ps
     - 7.1 ps
     - 80 ps (share)
   * - clock-minus-data at the capture flops
     - +13.6 to +24.4 ps
     - +19.8 to +26.8 ps
     - -35 to +85 ps at SS
   * - core_clk insertion, skew
     - 209.5 ps, 21.3 ps
     - 140.0 ps, 16.2 ps
     - 180 ps and 40 ps (shares)
   * - Gray pointer skew
     - 55.8 ps
     - 26.6 ps
     - 300 ps
   * - SLVT share
     - 342 of 46,444 cells, 0.7%
     -
     - 35%
   * - utilization, aspect
     - 61.1%, 3.99:1
     -
     - 65%, 4:1

The staging RAMs' clock pins lead the mean register clock by 12 ps at SS,
not the 50 ps aimed at: the tap chosen at placement lost its lead once the
wires were extracted. Hold into the RAMs is met.

Flat timing of R13 with T
-------------------------

``make flat-timing`` with the router's extraction of both levels, each
partition copy by its instance path:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Clocks
   * - func SS
     - -107.2 ps, 1,549 ends
     - +32.9 ps
     - core_clk insertion 543.2 ps, skew 78.5 ps over 84,354 registers;
       every lane's capture skew 4.9 ps, insertion 117 ps at the capture
       flops and 200 ps at the other sinks
   * - func FF
     - +149.7 ps
     - +1.4 ps
     - core_clk insertion 381.9 ps, skew 75.0 ps
   * - shift SS
     - met
     - +32.9 ps
     -
   * - shift FF
     - met
     - -26.0 ps, 363 ends
     -

The shift-mode hold of run R10 (-151 ps inside the partitions) is gone.
What fails now are the top's output ports in shift mode at FF (``rd*_data``,
``prdata``): flat timing takes the mean register clock over both levels,
which the partitions' later registers move out, so the outputs' zero hold
budget counts from a later edge than in the top's own timing. Setup at SS
fails on the read channels' address inputs (-107 ps), the partitions' header
output stage behind ``hdr_ready`` and the APB command registers, for the
same reason and for the logic depth named above.

The scan shift runs pass through the partition's 8 chains and the top's 80
(``make port-scan-sim``, ``make top-scan-sim``), and the planted broken
chain fails the top's run (72 of 147 bits wrong on chain 73).
