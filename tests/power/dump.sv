module power_dump;

  string file;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bohorok_tex_tb.dut.u_part_sw);
    end
  end

endmodule

bind bohorok_tex_tb power_dump u_power_dump ();
