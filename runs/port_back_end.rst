Partition, clock trees to GDS
=============================

These runs took the partition from its stitched placement through clock
trees, routing and the GDS merge. Setup figures are at SS and hold at FF
unless stated; after routing they come from the router's extraction, and
the last row from sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Result
   * - A
     - the tree builder on each clock net alone (RVT)
     - clock tree, stopped
     - 
     - 
     - core tree 295 ps; the clock gate hung on a core leaf, so gated
       registers saw about 600 ps
   * - B
     - hand-built trees of fixed depth (RVT)
     - clock tree
     - -151
     - 
     - core_clk 132 to 563 ps, the root net spanning the partition; dropped
   * - C
     - builder behind own root buffers, clock gate at the pin
     - detailed route, stopped
     - -0.9 (tree)
     - 
     - the RAMs' M4 pins lay off the track grid (DRT-0073)
   * - D
     - RAMs on the track grid
     - detailed route, stopped
     - -86 (global route)
     - 
     - 26 west M6 pins shut in by M6 straps
   * - E
     - pins after the grid, ICGx3, capture on two BUFx24 leaves
     - route
     - -0.4
     - +11.2
     - capture clock 140 ps, clock-minus-data 112 to 118 ps, out of the
       -35 to +85 ps window
   * - F
     - SLVT clock cells (2.3% of cells)
     - route
     - +12.0
     - +11.9
     - capture 83 to 88 ps, clock-minus-data 57 to 69 ps
   * - G
     - global-route adjustments M2 0.3, M6 0.2
     - route, GDS
     - +15.2
     - +11.8
     - shift-mode hold -190 ps: scan_clk reached the lane mux late
   * - I
     - shift mode repaired beside func; the header budget raised to 630 ps
       outside the partition
     - route, GDS
     - -105.0
     - +9.5
     - every failing path starts at ``hdr_ready``
   * - J
     - lane pins asynchronous in shift mode, header budget 550 ps, header
       queue select copies
     - route, GDS
     - -9.9 (-13.5 at sign-off)
     - +12.8
     - 0 DRC markers, 0 antenna violations, 8,475 um2 of cells, 61.4%

Run A showed that the tree builder, given each clock net alone, does not
balance a clock gate's branch against the rest of the tree. Taking the gate's
clock straight from the pin and sizing it up (ICGx3) cured that. Runs C and D
stopped in detailed routing on pin access, each fixed in the floorplan. Run E
met timing, but its capture branch was late enough to break the capture
window of the lane, which needs clock-minus-data between -35 and +85 ps at
SS. SLVT clock cells in run F halved the capture insertion.

Run I timed shift mode beside the functional mode, and the header budget had
been set to 630 ps outside the partition, which left ``hdr_ready`` 283 ps
inside. Run J took the budget back to 550 ps, from the longest route to the
notch corner, and the header output stage was rebuilt with select copies.

The whole sign-off run on run I's layout passed lvs, drc, routing, grid,
placement, macros, equiv, structure, size, sdc, constrained, exceptions,
corners, parasitics and electrical. On run J's layout the timing and logic
checks were rerun: slack fails at setup, func, SS by 13.5 ps on 20 endpoints
from ``hdr_ready``; clocks, crossings, rtl, equiv and structure pass. Power
and IR could not run, because the partition's bench file list named a removed
file. These stand in ``signoff/pending``.

.. list-table:: Run J, the project's own reports
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit or share
   * - capture branch insertion
     - 82 to 87 ps
     - 51 to 57 ps
     - 110 ps
   * - capture skew
     - 5.2 ps
     - 5.4 ps
     - 60 ps
   * - other lane sinks
     - 157 ps
     - 100 ps
     - 280 ps
   * - data-minus-clock spread
     - 9.9 ps
     - 7.2 ps
     - 80 ps
   * - clock-minus-data at the capture flops
     - +11.7 to +21.6 ps
     - +18.4 to +25.6 ps
     - -35 to +85 ps at SS
   * - core_clk insertion
     - 197.6 ps
     - 135.0 ps
     - 180 ps (missed at SS)
   * - core_clk skew
     - 15.3 ps
     - 13.2 ps
     - 40 ps
   * - SRAM clocks ahead of the registers
     - 54.8 ps
     - 35.3 ps
     - about 50 ps
   * - Gray pointer skew
     - 60.3 ps
     - 29.7 ps
     - 300 ps
   * - SLVT share of cells
     - 5.2%
     -
     - 35%
