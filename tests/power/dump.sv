module power_dump;

  string file;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      // the scope argument is ignored by Verilator, which traces what dump.vlt leaves on
      $dumpfile(file);
      $dumpvars(0, bohorok_tex_tb.dut);
    end
  end

endmodule

bind bohorok_tex_tb power_dump u_power_dump ();
