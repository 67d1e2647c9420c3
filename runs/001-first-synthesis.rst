001 First synthesis and the lane count
======================================

Commit d3628cb, ORFS synthesis of the whole block with ``flow/config.mk``
(flat, ABC_AREA = 1, slow-corner Liberty), once with ``LANES = 4`` and once
with a copy of the RTL at ``LANES = 5`` to measure the cost of a lane.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (with ABC buffers)
     - ABC buffers
     - Logic cells
     - Area with macros (um2)
   * - 4
     - 34,990
     - 7,446
     - 27,544
     - 732,923
   * - 5
     - 40,084
     - 8,451
     - 31,633
     - 804,099

From Yosys's statistics (``synth_stat.txt``)::

    34994 7.33E+05 cells                         (LANES = 4)
    40088 8.04E+05 cells                         (LANES = 5)

A lane costs about 4,090 logic cells. The flow drops the ABC buffers as the
netlist enters the floorplan and placement repairs the nets again; the first
placement at ``LANES = 4`` (run 002) holds 33,658 standard cells. Three lanes
would place about 29,600 cells and five about 37,700, so four lanes come
nearest the planned 33,000 and stay. The frame then takes 16,384 cycles.

Not run: a placement at three or five lanes; their placed counts above are
the four-lane figure plus or minus one lane's logic cells, with the same
share of repair buffers.
