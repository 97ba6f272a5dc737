Partition, second pass
======================

The second pass through the partition started from run J and changed three
things that the top's first placements had pointed at: where the scan chains
end, the header-ready path and the parser's admission path. Every run here
went from synthesis to the routed database at eight threads; setup is at SS
and hold at FF, after routing from the router's extraction.

Scan chains ending on core registers
------------------------------------

In run J chain 0 held only lane registers, so its ``scan_out`` was launched
by rx_clk. The partition's timing view then carried the lane tree's whole
insertion into that arc, and at the top, where lane 0's chain pin is about
600 um from the scan ports, the path missed by 280 ps in functional mode
(run R5). The stitch now gives every chain its share of the lane registers
first and its share of the core registers after, and ends each chain on the
core register nearest its ``scan_out`` pin. Each chain has one or two
lockup latches (ten in all, as before). At the top the scan ends dropped out
of the failing paths (run R6).

Header ready and the parser
---------------------------

Two RTL changes followed the failing paths of run K:

* ``hdr_ready`` chose the next state of the header queue's valid copies
  through the slot pointer's own update. Both outcomes of a take are now
  worked out ahead of ``hdr_ready``, which picks one through a single mux.
* The parser's worst paths started at the beat's byte count in the FIFO's
  read register and ran through an adder and a compare before the space and
  admission logic. The read register now also holds the byte count and the
  shared-beat flag, decoded ahead of it from the FIFO entry. The header
  latency is unchanged (9 cycles in the workload run).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Tree WNS / TNS
     - Global route WNS / TNS
     - Routed WNS / TNS
     - Routed hold
   * - J
     - first pass (last session)
     - -9.4 ps
     - -30.5 ps
     - -26.8 ps
     - -9.9 ps / -0.17 ns
     - +12.8 ps
   * - K
     - chains end on core registers, header-ready mux
     - -26.3 ps
     - -44.2 ps / -19.6 ns
     - -59.5 ps / -44.8 ns
     - -51.9 ps / -22.6 ns
     - +9.0 ps
   * - K0
     - as K with the old header-ready logic (trial, stopped at global route)
     - -17.4 ps
     - -37.2 ps / -9.6 ns
     - -51.1 ps / -14.8 ns
     - not run
     -
   * - K1
     - as K with the router's high effort (trial, stopped at the tree)
     - -26.2 ps
     - not run
     - not run
     - not run
     -
   * - L
     - byte count decoded ahead of the read register; repair goes on with
       the ends in reach
     - +0.2 ps
     - -22.1 ps / -1.5 ns
     - -38.1 ps / -8.9 ns
     - -22.0 ps / -0.57 ns
     - +11.2 ps
   * - M
     - lockup latches by the receiving flop (the stitch shared with the top)
     - -10.2 ps
     - -12.9 ps / -0.67 ns
     - -15.1 ps / -1.3 ns
     - +1.5 ps / 0
     - +12.5 ps

Run J's -9.9 ps and run K's -51.9 ps differ more than their changes can
explain, so some of it is the placement's own spread at this margin. The
higher effort gained nothing at placement and was stopped. Run L's placed
and tree figures are the best so far, and 0.57 ns of TNS is left at routing.

Run M changed only where the lockup latches stand and met setup at the
router's extraction, which again shows the spread at this margin rather
than a gain of its own.

A routed repair on run L's database (scratch, from the extracted wires)
took back its first round and left 144 ends at -12.5 ps, the same count as
before. These ends run from the packet's remaining length limit through the
compare, the byte take and the header slot or the staging count, so they
are RTL depth, not wire.

Routed repair and sign-off
--------------------------

The first whole sign-off run on run M's layout (stopped once its timing
checks had reported) passed placement, grid, structure, macros, crossings,
equivalence, parasitics, electrical, corners, bench and LVS, and met setup
at SS. It failed one hold check by 4.7 ps: shift mode at FF, from
``scan_in[2]`` to the first register of its chain, a lane FIFO entry, whose
clock comes the long way from the scan clock pin through the lane's mux. The
router's extraction had read that path 18 ps longer.

A stage of routed repair now follows the route (``11_eco``). It aims hold
20 ps past zero and setup 2 ps, routes and extracts again, and keeps a round
only if it gains. On run M it kept its first round: 1,467 hold buffers at
608 ends, setup +3.6 ps at SS and hold +21.8 ps at FF (router's extraction).
This is run N; the partition's GDS, views and sign-off come from it.
