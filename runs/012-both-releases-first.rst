012 Both releases, first clean run
==================================

A clean clone of commit ca8cfc7 with an empty build/ ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, the first run that builds
and signs off release 1.0 and, beside it, release 1.1 by the ECO. The clone
was started at 20e2f66 and advanced to ca8cfc7 while release 1.0's stages
ran; the two commits differ only in eco/route.tcl and eco/repair.tcl, which
no stage had read by then, so every file that the run read is ca8cfc7's.

Release 1.0
-----------

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa), so the
released layout is rebuilt exactly. The own checks include the two new ones
on release 1.0's views, both of which passed:

::

    Liberty strict read PASS: build/views/lenoir_boa_slow.lib
    Liberty strict read PASS: build/views/lenoir_boa_fast.lib
    LEF check PASS: lenoir_boa.lef matches lenoir_boa.gds

Release 1.1
-----------

The ECO's sign-off run failed five checks; the rest passed, lvs, power, ir,
routing, clocks, crossings, bench (twelve runs), coverage and mutants among
them:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
   * - slack
     - setup -0.011 ns at slow, ``u_reg_file.access_address[3]`` to
       ``u_reg_file.core_rdata[4]``, one endpoint
     - a released read path of the register file; the global-route repair
       had sized the tap on the launching register's net to sg13g2_buf_8,
       which loads that net, and the repair stage sized only new gates up
   * - equiv, rtl
     - "70 of 4943 registers' resets and sets differ from the synthesised
       netlist"; in rtl also the outputs and registers behind them
     - the new registers' resets came from the reset synchronizer's output
       ahead of its scan-mode multiplexer, so with ``scan_mode`` high they
       did not follow ``rst_core_n``
   * - electrical
     - "u_banks.u_bank_a.u_macro/A_DOUT[42] 127 fF (at most 64)", 14 pins
     - the restored read registers were legalized after the other new cells
       had taken the free sites above bank A
   * - frozen
     - "1 frozen.except names that match no change: FILLER_*"
     - fill cells are not counted as changes, so the exception was wrong

Commit 05f52d2 answers each: the reset tree is found from a released core
register's reset pin; the restored read registers are placed and legalized
first and held while the other new cells are placed; the repair stage takes
a tap on a failing path's released net back to sg13g2_buf_1; the fill
exception is gone. On the development layout the tap alone turned -0.011 ns
into +0.016 ns. Run 013 is the clean run of that commit.
