First layout
============

Both levels were taken from the trial netlist through detailed routing,
with scan flip-flops swapped in after the floorplan, chains stitched by
location after global placement, clock trees and routing.

Partition
---------

The partition placed at +0.211 ns setup and routed at +0.061 ns setup and
+0.050 ns hold (slow corner, nominal RC), with no router violation, in
about 40 s on 4 threads. Utilization was 65.1% placed and 65.9% routed
from the 62% start. The two longest paths are both inside the target but
deep: ``fast_length_m1_active[1]`` to the fast filter's sum (about 30
gate levels) and the trapezoid's difference to its accumulator (about 28).

Top
---

The first run stopped at scan stitching, as it should:

::

   scan: 228 ADC strip flops, 8966 other clk flops, 95 aclk flops
   Error: 6_scan_stitch.tcl, 165 scan: chain 16 has 1150 flops, over 1000

The RTL had 8 ``clk`` chains for about 9,200 flip-flops. The package now
declares 12 chains (about 770 flip-flops each). In a scratch copy with the
chain limit raised, the top reached detailed routing with no router
violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - synthesis
     - -1.23
     -
   * - global placement
     - +0.053
     -
   * - detailed placement
     - +0.598
     -
   * - clock tree
     - +0.464
     - +0.050
   * - global route
     - +0.134
     -
   * - detailed route, extracted
     - -0.094 (TNS -0.114)
     - -0.017

The worst routed path ran from a spectrum SRAM's capture flip-flops,
``bank_capture[2][32]``, to ``bank_data[0][18]`` through two wires of
0.22 and 0.29 pF, because the floorplan split the four spectrum SRAMs
between the north and south stacks. The fix is to put the spectrum SRAMs
in one stack and the event buffers in the other. The hold misses (an SRAM
data pin and the AXI slave's ``ack_seen``, -0.017 to -0.046 ns) come from
having no hold repair after routing.

Global routing left 1,304 edges over their adjusted capacity, all with
free tracks, at the corridor in front of the pair channels and in the ADC
strip, and detailed routing ended clean. So the face-to-face pairs with
their 90 um channel routed on this kit (review R10).

Not run: sign-off on either layout, IR drop beyond an estimate (0.40% on
VDD and 0.29% on VSS at the typical corner with an input activity of 0.1).
