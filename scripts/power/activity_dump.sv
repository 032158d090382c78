// Value dump of the design under the bench, for the workload activity figures.
module ullapool_activity_dump;

  string dump_file;

  // Arrays are dumped only when the simulator is asked for them as well
  initial begin
    if (!$value$plusargs("activity_vcd=%s", dump_file))
      dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, ullapool_tb.dut);
  end

endmodule
