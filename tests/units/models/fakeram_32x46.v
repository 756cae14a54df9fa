module fakeram_32x46 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] mem [32];

  // read data is garbage except in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 46'({$urandom, $urandom});
    end
  end

endmodule
