`timescale 1ns / 1ps

module tb_cycle_trace;

  import "DPI-C" function void cycle_trace_edge(input bit rising);
  import "DPI-C" function void cycle_trace_access(input int unsigned port, input int unsigned state);

  tb_mulloway_acq bench ();

  always @(posedge bench.clk_core) cycle_trace_edge(1'b1);
  always @(negedge bench.clk_core) cycle_trace_edge(1'b0);

  // memory ports, sampled at their clock's rising edge before the registers behind it load
  `include "cycle_trace_memories.svh"

  // the workload window by the same rule as the testbench's rate report, in absolute time
  final begin
    int first;
    int last;
    first = -1;
    last = -1;
    foreach (bench.batches_value[index]) begin
      if (bench.batches_value[index] >= 1 && bench.batches_time[index] <= bench.last_event_time) begin
        if (first < 0) begin
          first = index;
        end
        last = index;
      end
    end
    if (first < 0) begin
      $display("trace window: none");
    end else begin
      $display("trace window: batches %0d to %0d from %.3f ns to %.3f ns", bench.batches_value[first],
               bench.batches_value[last], bench.batches_time[first], bench.batches_time[last]);
    end
  end

endmodule
