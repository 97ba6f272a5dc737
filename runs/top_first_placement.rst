Top, first placements
=====================

The top was placed at full size five times on its first RTL, with the eight
partitions as blocks (an abstract from the partition's placed layout), at SS
with ideal clocks. Each run changed the floorplan for a cause read from the
paths or from the congestion of a trial global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Trial global route
   * - A
     - first full placement
     - -1,066
     - -2,078
     - not read
   * - B
     - read channels, write muxes and descriptor collector fenced
     - -927
     - -2,086
     - 9% of the die over capacity, the worst at the notch corner
   * - C
     - every header pin on the notch's west edge, write-mux zone 54 um wide
     - -966
     - -2,058
     - 8% over, a hot spot in the south strip by the upright list SRAMs
   * - D
     - list SRAMs laid down, descriptor fence dropped
     - -1,149
     - -2,359
     - 2 gcell edges over, one wire each
   * - E
     - free lists nearest the spine
     - -986.5
     - -2,276
     - 2 gcell edges over

Lanes 4 to 7 had their header pins on the notch's south edge in run B, so
their buses crossed the banks' west end and the notch corner overflowed by
a factor of 17. With every header pin on the notch's west edge the corner
cleared. Laying the list SRAMs down, with their pins facing north, cleared
the south strip.

Timing is set by the RTL, not the floorplan. The worst paths were:

* partition outputs (``port_idle``, ``rel_valid``, ``grant_ready``) into the
  page manager with no register after up to 600 ps of wire, -986 ps
* ``desc_ready`` into the descriptor collector, -795 ps, and ``desc_data`` out,
  -654 ps
* the counters fed straight from the partitions' count pulses, -450 to -536 ps
* ``hdr{p}_valid`` and ``rd{k}_addr_ready`` gated by the central core reset,
  -560 and -336 ps
* the write-mux output register to the banks' inputs, -498 ps

The top's logic also synthesized to 142,614 cells with 38,843 flops, above
the 60,000 cells that the specification's planned size allows. The RTL was
reworked for both (see the next record).
