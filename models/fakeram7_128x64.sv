// Behavioural model of the fakeram7_128x64 macro

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  logic [63:0] fail_mask;

  // report whether part occurs anywhere in text
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // invert one read bit when +sram_fail names this instance
  initial begin
    string fail_name;
    int fail_bit;
    fail_mask = '0;
    fail_bit = 0;
    if ($value$plusargs("sram_fail=%s", fail_name)) begin
      void'($value$plusargs("sram_fail_bit=%d", fail_bit));
      if (fail_name.len() > 0 && contains($sformatf("%m"), fail_name) && fail_bit >= 0 && fail_bit < 64) begin
        fail_mask[fail_bit] = 1'b1;
      end
    end
  end

  // read the old word and write the whole new word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] ^ fail_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
