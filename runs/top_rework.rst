Top, after the RTL rework
=========================

The top's RTL was reworked for size and timing (no header registers, one
write register per pair, read data slots that double as the pair output
register, registered partition signals and reset tree). Its synthesis fell
from 142,614 cells with 38,843 flops to 56,774 cells with 18,229 flops, under
the 60,000 cells that the specification's planned size allows.

The first placement of the new RTL reported WNS -653 ps. Three causes were
found in the flow, not the RTL:

* Placement estimates priced every signal wire at the kit's value for small
  flat blocks, 32 ohm/um, a mean over wires that lie mostly on M2 and M3. A
  183 um wire cost 94 ps. Pricing signal wires on M4 and M5, where the top's
  long buses run, gives 60 ps.
* Repair gave up early, because the partition's abstract was stale
  (583 ps of setup at ``hdr_ready``) and the lanes' crossing through the
  partitions' scan outputs had no bound. It left slew-fix chains of small
  buffers 40 to 50 um apart at 1 to 2 ps/um. The abstract was rebuilt, the
  crossing bounded in the top's SDC, and repair allowed to close what it can
  reach.
* The old write-mux fence held 48 flops of the new rotation in a 54 x 208 um
  exclusive zone, which pushed the rotation muxes into the spine, where paths
  detoured three to nine times their length. It was removed, and each lane's
  control registers were fenced beside its partition instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS / TNS
     - Global route WNS / TNS
   * - R1
     - new RTL, old flow and abstract
     - -653.0 ps / -304.7 ns
     - -835.2 ps / -455.9 ns
   * - R2
     - wire estimate, fences, abstract, SDC bound
     - -460.4 ps / -25.0 ns
     - -441.7 ps / -72.1 ns
   * - R3
     - the same, with the RTL's later timing fixes in progress
     - -453.1 ps / -25.8 ns
     - -424.0 ps / -88.4 ns
   * - R4
     - the RTL with those fixes committed (58,067 cells)
     - -453.4 ps / -27.5 ns
     - -443.5 ps / -79.5 ns

What is left, by cause:

* Header pass-through of lanes 3 to 7: up to -330 ps at global route. The
  partition meets its share (``hdr_ready`` setup 355 to 380 ps against 363),
  but repair buffers lane 7's 300 um ``hdr_ready`` wire with small buffers
  every 40 um and spends 275 ps, where about 120 ps is reachable. A repeater
  plan for these 1,100 nets, or a register stage in the top for lanes 4 to 7,
  is the next step.
* Scan pins: the partitions' chain pins sit on the south edge, 480 to 770 um
  from lanes 0 to 4, and miss by up to 424 ps in functional mode, where they
  carry 30% of the period. They also cause the congestion peak (145%) over
  partition 5.
* RTL: the write rotation's select has a very large fan-out (-213 ps), and a
  few write, counter and read-return paths miss by 8 to 75 ps.

The trial global route left one gcell edge over capacity, at the notch
corner. Hold, clock trees and routing of the top were not run.

In run R4, 280 endpoints fail at placement: 207 on the header pins of lanes 4
to 7 and their ``hdr_ready`` inputs, 69 on the partitions' scan pins, and
four inside the top (two write-register bits, one pair bank select and one
page-manager register).

Run R5 took on the causes found in R4. Repair had cut the 300 um header
wires of lanes 4 to 7 into small buffers about every 48 um, whatever the
slew and load limits (320 ps and 92 fF, both loose), and it did the same to
repeaters placed by script unless they were held. The repair stage now
removes the buffers between each partition pin and its port buffer, places
BUFx12f repeaters about 160 um apart along the net (turning at the spine's
west edge for nets that end under the partition column) and holds them:
3,294 repeaters on 1,589 nets. The partitions' chain pins, on the south edge
as the plan gives, were also put in lane order from the spine westward, 16 um
a lane, so that lane 0's chain no longer runs the whole edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS
     - Global route WNS / TNS
   * - R4, before
     - -453.4 ps / -27.48 ns
     - -443.5 ps / -79.52 ns
   * - repeaters only
     - -407.2 ps / -8.76 ns
     - -379.4 ps / -10.14 ns
   * - R5, repeaters and chain pin order
     - -276.3 ps / -4.81 ns
     - -279.5 ps / -5.63 ns

A placement region for the lane 0 and 1 spine registers was also tried and
dropped: it helped lane 0 at placement and hurt both lanes at global route.

What R5 leaves: the partitions' ``scan_out`` pins miss by up to 280 ps
(lane 0), because their route of about 600 um takes about 230 ps at best
and the specification gives scan ports 30% of the period in every mode; the
fix lies in the partition (a shorter path to ``scan_out``) or in the pin
sides. The write registers of lanes 6 and 7 miss by up to 156 ps, a
page-manager check by 59 ps, two read outputs by 39 ps, and the header of
lane 7 by 38 ps.

Second pass
-----------

The second pass placed the top with the partition's second-pass layout
(run L and after in the partition's record), first as the placed
abstract and then through the routed partition's own views, and added the
top's own scan chains.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS / TNS
     - Global route WNS / TNS
   * - R5
     - (last session)
     - -276.3 ps / -4.81 ns
     - -279.5 ps / -5.63 ns
   * - R6
     - partition chains end on core registers (placed abstract)
     - -54.2 ps / -0.34 ns
     - -168.9 ps / -3.87 ns
   * - R7
     - the routed partition's views, no rows in the channels between
       partitions, sixteen top chains, repair once more after legalizing
     - -33.0 ps / -0.17 ns
     - -30.3 ps / -0.14 ns

In R6 the partitions' scan ends left the failing paths, and the write buses
of lanes 2 and 7 led them (-169 ps at global route). Their buffers stood in
the 10 um channels between the partitions, on the straight line from each
partition's south-edge bus to the write muxes, and their pins pulled the
routes down into the channels, where the buses of all eight lanes run: a
38 um hop between two such buffers came out at 41 fF, a detour of about
200 um. The rows in the channels now end at the partitions' east edge, so
the buses' buffers stand in the spine; the write paths left the list.

The views of the routed partition carry its clock insertion (about 199 ps
at SS). The router's timer already counts that before the top's tree is
built, taking the partition's clock pin to be reached 176 ps early for a
launch and 98 ps early for a capture. A negative latency set on the pins
on top of that counted the insertion twice and showed the header-ready
inputs 150 ps short; it was taken out again.

Legalizing moved one repair buffer of a read channel's request path 217 um,
out of the crowded strip between the north banks and the notch, and that
path showed -200 ps. The detailed placement stage now repairs timing once
more on the legal placement.

What R7 leaves at placement: eleven ends, lane 7's header outputs (up to
-33 ps; the partition launches them about 450 ps after its clock pin, its
share is 530) and one read channel's address-ready flag (-6 ps). The trial
global route adds the read channels' data select (-30 ps), the address of
pair 7's banks (-26 ps) and a write rotation (-2 ps).
