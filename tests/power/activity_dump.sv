module activity_dump;
  string path;

  // Only the block's own nets are dumped, since the analysis gives each net's activity to the
  // pins on it. The cells' ports would multiply the dump for nothing.
  initial begin
    if (!$value$plusargs("vcd=%s", path)) path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(1, pacg_tb.dut);
  end
endmodule

bind pacg_tb activity_dump u_activity_dump ();
