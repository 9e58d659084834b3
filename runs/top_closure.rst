Top closure
===========

The top's first routed layout missed setup by 0.094 ns on a path from a
spectrum SRAM's capture flip-flops in one stack to a bank in the other.
The four spectrum SRAMs now share the north stack and the four event
buffers the south one, still as face-to-face pairs. Routed before repair,
setup then read -0.525 ns:

::

   _68278_/Y (sg13g2_a22oi_1)  cap 0.214  slew 2.750  delay 2.092
   _68279_/Y (sg13g2_inv_1)    cap 0.185  slew 1.496  delay 2.285
   -> u_event_path.u_spectrum.bank_high[1]/D     -0.525 slack (VIOLATED)

Small gates drive long nets into the pair channels, which have no exit on
the east. The top's own detailed routing stage therefore extracts at both
RC corners (capacitance times 1.12 at slow and 0.88 at fast), repairs
load, slew, setup and hold, and routes the changes, up to three rounds.
The SRAM clock advance went from 0.5 to 0.7 ns, since routing left only
0.27 to 0.39 ns of the 0.5, and a delay cell goes beside each SRAM input
under 0.15 ns of hold (750 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - One stack a kind
     - Shared scan net procedures
   * - setup, slow (ns)
     - -0.094
     - +0.326
     - +0.043
   * - hold, fast (ns)
     - -0.017
     - +0.079
     - +0.076
   * - global route edges over capacity
     - 1,304
     - 587
     - not read
   * - router violations
     - 0
     - 0
     - 0

The last column is the run after the top's scan stitching took the
partition's procedures, which also remove the ties and buffers left on
the cut ``scan_out`` nets. The netlist changed by those cells, placement
moved, and the routed setup margin fell to +0.043 ns. Figures are the
flow's own extraction. Sign-off's slack check has not been run on the top.
