`timescale 1ns/1ps

module ttp_profile_tb;

  // the workload runs unchanged around the routed netlist
  ttp_tb bench ();

  real dump_from_ns = 0.0;
  real dump_to_ns = 0.0;
  int dump_depth = 0;
  string dump_file = "profile.vcd";

  // The run stops at the end of the dump, long before the workload's last frame, so it prints no
  // bench verdict of its own.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)
        || dump_to_ns <= dump_from_ns) begin
      $display("PROFILE FAIL: +dump_from_ns and +dump_to_ns must give a window");
      $fatal(1, "no dump window");
    end
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_depth=%d", dump_depth));
    $dumpfile(dump_file);
    #(dump_from_ns);
    $dumpvars(dump_depth, bench.dut);
    #(dump_to_ns - dump_from_ns);
    $dumpflush;
    $display("PROFILE PASS: dumped %0.3f to %0.3f ns into %s", dump_from_ns, dump_to_ns, dump_file);
    $finish;
  end

endmodule
