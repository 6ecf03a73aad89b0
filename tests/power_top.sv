module power_top;

  coot_hzp_tb bench ();

  // dump the activity of one steady-state window, then stop
  real window_start_ns;
  real window_end_ns;
  string vcd_file;

  initial begin
    if ($value$plusargs("window_start_ns=%f", window_start_ns)
        && $value$plusargs("window_end_ns=%f", window_end_ns)) begin
      if (!$value$plusargs("vcd=%s", vcd_file)) begin
        vcd_file = "activity.vcd";
      end
      #(window_start_ns);
      $dumpfile(vcd_file);
      $dumpvars;
      #(window_end_ns - window_start_ns);
      $dumpflush;
      $display("WINDOW DUMPED %0.3f %0.3f", window_start_ns, $realtime);
      $finish;
    end
  end

endmodule
