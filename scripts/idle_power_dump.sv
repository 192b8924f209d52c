// Bench wrapper that writes the DUT's activity over one window of a run
`timescale 1ns / 1ps

module idle_power_dump;

  cte_tb tb ();

  // +dump_file=NAME +dump_from_ns=T0 +dump_to_ns=T1 dump from T0 and end the run at T1.
  // Without them the run goes on as the bench's own.
  initial begin
    string file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $display("DUMP %s from %0.0f to %0.0f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
