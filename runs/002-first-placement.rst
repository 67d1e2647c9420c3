002 First placement: 4.1 ns short at the slow corner
====================================================

RTL of commit d3628cb with the flow scripts as later committed in b5a4f83,
``make place`` (8 threads), slow corner, functional constraints, ideal
clocks, placement parasitics, 5% derates and 0.219 ns setup uncertainty.
Placement repaired only slew, capacitance and fanout (``repair_design``).

From ``build/flow/logs/place.log``::

    Timing at the slow corner, functional mode, ideal clocks
    worst slack max -4.146
    tns max -459.325
      worst slack of s6_     0.372 ns  g_lane[3].u_lane.s6_remainder[11]$_DFF_P_/D
      worst slack of s7_    -0.122 ns  g_lane[2].u_lane.s7_quotient[1]$_DFF_P_/D
      worst slack of s8_    -0.757 ns  g_lane[3].u_lane.s8_position[15]$_DFF_P_/D
      standard cells 33658, 544051 um2
      utilization, cells entering the floorplan over the core less the macros  52.6%

Grouped by start and end, the failing paths were (slack in ns)::

    -4.146 pix_valid -> g_lane[*].u_lane.s1_threshold[*]
    -3.860 u_reg_port.hold_addr[*] -> u_reg_file.core_rdata[*]
    -1.635 rec_ready -> u_records.slot_one[*]
    -1.153 u_tracker.extreme[*] -> u_tracker.neck_min[*]
    -0.913 u_kalman.operand_a[*] -> u_kalman.product[*]
    -0.757 g_lane[*].u_lane.s7_remainder[2] -> g_lane[*].u_lane.s8_position[15]
    -0.374 g_lane[*].u_lane.s9_right_found -> u_center.center[*]

Diagnosis. Each of these is a structure, not a sizing problem:

- The settings snapshot was enabled by ``pix_valid & pix_frame_first`` straight
  from the north pins and reached every lane's snapshot registers and the
  register file at the west end, with 4.4 ns left after the input delay.
- The register file decoded the ``clk_reg`` holding registers directly into
  its read register, so the decode sat inside the 7.30 ns crossing bound.
- ``rec_ready`` (3.3 ns input delay) selected about 200 mux inputs.
- The Kalman product was one 18x18 multiply in a cycle, the neck results one
  long compare-and-add cone, and the edge position a 16-bit carry after the
  last divider digit.
- The lane pairs crossed the strip to the group center and back in a cycle.

Fix (commit 8d2cff4): the snapshot is taken one cycle later from registered
strobes, everywhere at once; the register file captures the held access
before decoding it; the record port has one-hot slot pointers so
``rec_ready`` has 21 loads; the multiplier has two stages; the neck results
are registered a cycle later; the position is formed without a carry; the
center update is registered once more. The placement stage also gained setup
repair after legalization. Run 003 has the result.

Not kept: the layout picture of this run, which was drawn before the picture
script coloured the units.
