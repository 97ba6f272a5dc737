Partition, first placement
==========================

The partition was taken from its first full synthesis through detailed
placement at SS, with scan flops swapped in, the clock gate in place, 5%
derates and 28 ps of setup uncertainty, and ideal clocks.

The synthesized netlist has 36,932 cells and 10,006 flops against the
22,000 cells of the estimate. The largest register groups are the header
queue (3,729 flops), the clock-crossing FIFO (1,898) and the packer (1,877).
The outline was therefore sized from the netlist: 7,523 um2 of cells, scan
growth and staging SRAMs at 55% give a core of 233.5 x 58.6 um (3.99:1).

The first placement missed by 0.6 ps on two endpoints of the framing unit's
space check. The capture flops had been left free, so the placer pulled them
inward and the lane's inputs crossed the partition. Fencing them in a 3.35 um
column at the west edge (found by tracing from the ``rx_data`` and ``rx_ctl``
ports) shortened those paths, and the second run met timing.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - capture flops free
     - -0.6
     - -1.1
     - 58.6%
   * - capture flops fenced at the west edge
     - +20.8
     - 0
     - 58.6%

Of the 300 worst ``core_clk`` endpoints after the fix, 267 are in the header
splitter, with the 300th at +30 ps. Hold, the clock tree and routing were not
run in this pass. The scan swap first dropped the capture fence, because it
recreates each instance; it now carries the group membership over.
