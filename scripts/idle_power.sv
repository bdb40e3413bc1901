// Power run top that wraps the testbench and dumps the net activity of the design over one window.
`timescale 1ns/1ps

module idle_power;

  tre_tb bench ();

  string vcd_file;
  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns) || end_ns <= start_ns) begin
        $display("POWER ERROR the dump needs +start_ns and +end_ns with end_ns after start_ns");
        $finish;
      end
      #(start_ns);
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
      $display("POWER DUMP START %0.1f", $realtime);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
      $display("POWER DUMP END %0.1f", $realtime);
    end
  end

endmodule
