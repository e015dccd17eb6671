// Dump switched off

// Bad input for make check-ir-modes-fail. Bound into the bench beside the dump
// of tests/ir_modes.py, it switches the dump off a tenth of a nanosecond after
// it starts, so the window holds no value change and the check must fail
// rather than take the power of a silent window.
module ir_dump_off;
  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    real from_ns;
    if ($value$plusargs("power_from_ns=%f", from_ns)) begin
      #(from_ns + 0.1);
      $dumpoff;
      $display("ir_dump_off: the dump is off from %0.3f ns", $realtime);
    end
  end
endmodule

bind its_tb ir_dump_off u_ir_dump_off();
