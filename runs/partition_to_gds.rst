Partition to GDS
================

The partition flow gained a final stage (fill without decap cells,
antenna check and repair, the final database and DEF) and a GDS stream
with the SRAMs merged. The SRAM clock pins are driven from an earlier
branch of the tree than the registers, with hold repair at both corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.034
     - +0.311
   * - fast
     - +1.251
     - +0.093

The worst setup path at the slow corner is the recovery check from
``test_mode``, which in the flow's constraints is left free so that shift
paths get hold repair, through the gate that forces the partition's reset
inactive, to a fast filter register: 1.5 ns of wire and repeaters across
the whole partition. In both sign-off modes ``test_mode`` is held by case
analysis, so this path is a flow artefact that costs only repair effort.

Not run yet: sign-off on the final layout.
