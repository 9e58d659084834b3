Partition write edges
=====================

The specification (*Partition window*) said that a write to a partition
word acts on the samples that reach the partition after it. That holds
for ``FILTER``, ``FAST`` and ``HOLDOFF``, but the lane reads
``THRESHOLD``, ``LANE_CTRL`` and ``BASELINE`` at later stages of its
pipeline, so those three act on samples that are already inside the
partition. The specification now gives the edge of each setting. The RTL
of both builds is unchanged (release 1.6, commit f4641d1), because each
sample still sees one value of every setting and nothing is lost, while
aligning the three would need a new partition in both builds.

Edges in the RTL
----------------

``h`` is the ``aclk`` edge of the write's AW and W handshake and ``e``
the edge that captures a sample in the top's ADC registers. The write is
at the ``cfg_*`` pins after edge ``h + 3``, in the partition's input
register at ``h + 4`` and in ``pur_group_regs`` at ``h + 5``. The sample
is in the partition's input register at ``e + 1``. A register that reads
the setting at edge ``e + s`` sees the new value when
``h + 5 <= e + s - 1``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Read by
     - Edge ``e + s``
     - First sample with the new value
   * - ``FILTER``, ``FAST``
     - the fill start at ``h + 5``, then the ``*_active`` copies with sample 0
     - n/a
     - first captured at ``h + 4`` or later (sample 0)
   * - ``THRESHOLD``
     - the fast filter's decide stage (``candidate``, ``armed``)
     - ``e + 6``
     - first captured at ``h`` or later
   * - ``LANE_CTRL``
     - the inspector's prepare stage (``trigger``, ``live_now``)
     - ``e + 7``
     - first captured at ``h - 1`` or later
   * - ``BASELINE``
     - the baseline's difference stage (``distance``, ``shift_rest``)
     - ``e + 7``
     - first captured at ``h - 1`` or later

The late change's RTL patch leaves these registers and stages as they
are. ``HOLDOFF`` is loaded as the sample enters and keeps the rule at
the pins that *Over-range hold-off (ECO build)* gives.

Scratch bench run
-----------------

To check the table, a scratch bench drove ``pur_top`` (frozen RTL, the
simulator at RTL) with one lane (group 0, lane 0) enabled, ``FILTER``
k = 12, g = 8, offset 16, ``FAST`` 0, ``THRESHOLD`` 100 with hysteresis
20, ``adc_valid`` in every second cycle on both phases against ``aclk``,
and a reset before each position. A step of 400 codes was captured at
edge ``e`` and one write had its handshake at ``h``, swept from
``e - 7`` to ``e + 6`` (7 positions on each phase). The bench read
``lane_trig`` at the partition's pins. A write to an unused word gave
one trigger at every position.

.. list-table::
   :header-rows: 1

   * - Write
     - No trigger for
     - One trigger for
   * - ``THRESHOLD`` = 1000, hysteresis 20
     - ``h <= e``
     - ``h >= e + 1``
   * - ``LANE_CTRL`` = 0
     - ``h <= e + 1``
     - ``h >= e + 2``

For ``BASELINE`` the lane took a ramp of one code per sample, whose
trapezoid is constant, so the baseline tracks it and ``lane_trap``
decays. A write of ``bl_shift`` 0 (from 4) was compared with a run
without it at three handshake edges on each phase. At all six, the first
``lane_trap`` that differed was that of the sample after the first one
captured at ``h - 1`` or later, since a sample's shift changes the
baseline that the next sample subtracts. That puts the new shift where
the table does. For ``FILTER`` and ``FAST`` the bench took the
sample that was marked sample 0 of the fill: at all 28 positions it was
the first captured at ``h + 4`` or later.

The scratch bench is not kept, because the change is to the
specification alone. Not run: the late change's build, ``HOLDOFF`` (the
late change's bench checks its write timing at the pins), and whether
the samples before sample 0 of a fill finish with the old ``FILTER`` and
``FAST``, which rests on reading the ``*_active`` copies in
``pur_group``.
