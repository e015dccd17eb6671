Second routed pass
==================

The first routed pass left a short and two spacing markers where the two
residency-cache macros were stacked with no gap, one hold miss of 0.6 ps at
FF on a port path, and a reset port without a buffer (*Runs*, "First routed
pass"). This pass reran the flow from the floorplan with three changes: a
2.16 um gap under the upper residency macro, a hold margin of 20 ps in the
repair after the clock tree, and buffers on bare inputs.

The router now ends with no violation, and the hold miss is gone:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Detailed-route violations
     - 3 (one short, two spacing)
     - 0
   * - Setup at SS, extracted (flow's report)
     - +27.3 ps
     - +22.3 ps
   * - Hold at FF, extracted (flow's report)
     - +0.2 ps (sign-off: -0.6 ps)
     - +11.1 ps
   * - core_clk skew over all sinks, SS / FF
     - 46.5 / 33.2 ps
     - 50.8 / 40.7 ps
   * - reg_clk against the core_clk mean, SS
     - -15.8 ps
     - -14.7 ps

A sign-off run of the checks that the changes touch
(``--only structure,crossings,routing,slack,electrical,clocks``) passed
routing and every setup and hold item in all four modes at SS, TT and FF. It
also passed structure and crossings with the entries added to the
configuration for lockup latches, constant outputs, unread inputs, the test
clock's synchronizers and the resets by mode, and with core_clk and reg_clk
declared related. The clocks check of that run had not finished when this record was
written. Its only failure among the checks that finished is the port buffer:

.. code-block:: text

   OPEN  electrical   24 of 25 items passed, 907 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The input buffering added in this pass does not reach ``core_rst_n``, whose
first load is the reset synchronizer. Global routing took five rounds to
clear its overflow (5,614 tracks at the first routes, then 417, 139, 24, 5
and 1), and its tightest spot is again beside the pending buffer's pin edge.

Not run on this layout: DRC, LVS, the gate-level simulations, power and IR.
The DRC markers at the power grid's via stacks of the first pass are expected
again, since the grid did not change.
