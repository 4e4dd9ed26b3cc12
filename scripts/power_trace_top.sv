// Testbench top for power runs that dumps the activity of the design under test to a SAIF file.
`timescale 1ns/1ps
module power_trace_top;
  osimo_ipf_tb bench ();

  // ACTIVITY FILE
  string activity_file;
  real   stop_ns;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

  // A run stopped early gives the counts up to the start of a window, to be subtracted.
  initial
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $finish;
    end

  // WINDOWS
  // Cut times lie a quarter period before a rising edge, where no core signal changes.
  real    traffic_from_ns = -1.0;
  real    traffic_to_ns = -1.0;
  real    both_from_ns = -1.0;
  real    both_to_ns = -1.0;
  real    run_from_ns = -1.0;
  longint traffic_cycles;
  longint both_cycles;
  longint run_cycles;

  always @(posedge bench.core_clk) begin
    real cut_ns;
    cut_ns = $realtime - bench.core_period / 4.0;
    if (traffic_from_ns < 0.0 && ((bench.miss0_valid && bench.miss0_ready) || (bench.miss1_valid && bench.miss1_ready)))
      traffic_from_ns = cut_ns;
    if (traffic_from_ns >= 0.0 && (bench.pf0_valid || bench.pf1_valid))
      traffic_to_ns = cut_ns + bench.core_period;
    if (bench.pf0_valid && bench.pf1_valid) begin
      if (run_from_ns < 0.0) begin
        run_from_ns = cut_ns;
        run_cycles = 0;
      end
      run_cycles++;
      if (run_cycles > both_cycles) begin
        both_cycles = run_cycles;
        both_from_ns = run_from_ns;
        both_to_ns = cut_ns + bench.core_period;
      end
    end else
      run_from_ns = -1.0;
  end

  final begin
    traffic_cycles = longint'((traffic_to_ns - traffic_from_ns) / bench.core_period + 0.5);
    $display("POWER window traffic %.4f %.4f %0d cycles", traffic_from_ns, traffic_to_ns, traffic_cycles);
    $display("POWER window both_channels %.4f %.4f %0d cycles", both_from_ns, both_to_ns, both_cycles);
  end
endmodule
