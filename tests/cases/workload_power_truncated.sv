// Bad input for make check-power-fail: an activity run that stops halfway
// through its window. Bound into the bench beside the dump of
// tests/workload_power.py, it ends the run at the middle of the dump, so the
// activity covers half the window; the power check must fail rather than
// report power over the half it has.

module power_truncated;
  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    real from_ns;
    real to_ns;
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #((from_ns + to_ns) / 2.0);
      $display("power_truncated: the activity run stops at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

bind its_tb power_truncated u_power_truncated();
