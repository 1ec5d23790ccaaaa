`timescale 1ns / 1ps

module tb_gate_ingest (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic start,
  input logic arrival_valid,
  input logic run_previous,
  input logic event_enable
);

  import tb_gate_tally::*;

  initial begin
    declare(INGEST_BASE, "u_ingest.u_event_gate", 105);
  end

  bit     reset_seen = 1'b0;
  longint cycle;

  // every event written or dropped is taken with run high, and the counters clear at a start
  always @(posedge clk or negedge rst_n) begin : edge_checks
    if (!rst_n) begin
      cycle = 0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      cycle++;
      open_gate(INGEST_BASE, SPINE, event_enable && !scan_en);
      expect_open(INGEST_EVENT, "ingest", cycle, event_enable && !scan_en, start || (arrival_valid && run_previous));
    end
  end

endmodule
