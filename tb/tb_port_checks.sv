`timescale 1ns / 1ps

module tb_port_checks (
  input  logic        armed,
  input  logic        clk_core,
  input  logic        clk_hk,
  input  logic        core_rst_n,
  input  logic        hk_rst_n,
  input  logic        ts_div2_phase,
  input  logic        ho_div4_phase,
  input  logic        ho_valid,
  input  logic        ho_ready,
  input  logic [31:0] ho_phase,
  input  logic [31:0] ho_freq,
  input  logic [15:0] ho_sig_rate,
  input  logic [15:0] ho_bkg_rate,
  input  logic [7:0]  ho_index,
  input  logic        hk_req,
  input  logic        hk_we,
  input  logic        hk_ack,
  input  logic [31:0] hk_rdata,
  output int          error_count
);

  int errors = 0;

  assign error_count = errors;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR: %s", $realtime, message);
    end
  endtask

  // register port, sampled away from the clk_hk edge that moves it
  realtime hk_edge_time = -1.0;
  logic request_at_edge = 1'b0;
  logic write_at_edge = 1'b0;
  logic core_low_at_edge = 1'b0;
  int core_edges_at_edge = 0;
  logic hk_low_at_edge = 1'b0;
  logic ack_before = 1'b0;
  logic read_in_ack = 1'b0;
  realtime reset_time = -1.0;
  realtime ack_rise_time = 0.0;
  logic [31:0] rdata_held = '0;
  int core_reset_edges = 0;

  always @(posedge clk_hk) begin
    hk_edge_time = $realtime;
    request_at_edge = hk_req;
    write_at_edge = hk_we;
    core_low_at_edge = !core_rst_n;
    hk_low_at_edge = !hk_rst_n;
    if (!core_rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    core_edges_at_edge = core_reset_edges;
  end

  always @(negedge core_rst_n) begin
    reset_time = $realtime;
  end

  // the clk_hk front end is reset asynchronously by its own reset
  always @(negedge hk_rst_n) begin
    reset_time = $realtime;
    #1;
    if (armed && !hk_rst_n && hk_ack !== 1'b0) begin
      report("hk_ack not low 1 ns after hk_rst_n fell");
    end
  end

  always @(hk_ack) begin
    if (armed && hk_rst_n && $realtime != hk_edge_time) begin
      report("hk_ack changed away from a clk_hk edge");
    end
  end

  always @(negedge clk_hk) begin
    if (armed) begin
      if ($isunknown(hk_ack)) begin
        report("hk_ack unknown");
      end else begin
        if (hk_ack && !ack_before) begin
          if (!request_at_edge) begin
            report("hk_ack rose without hk_req");
          end
          // the clk_hk side sees core_rst_n through two flip-flops, so an access completed
          // before the reset may still be acknowledged at the first two clk_hk edges of it
          if (core_low_at_edge && core_edges_at_edge > 2) begin
            report("hk_ack rose while core_rst_n was low, later than the second clk_hk edge of the reset");
          end
          if (hk_low_at_edge) begin
            report("hk_ack rose while hk_rst_n was low");
          end
          ack_rise_time = hk_edge_time;
          read_in_ack = !write_at_edge;
          rdata_held = hk_rdata;
          if (read_in_ack && $isunknown(hk_rdata)) begin
            report("hk_rdata unknown with hk_ack high");
          end
        end
        if (hk_ack && ack_before && read_in_ack && hk_rdata !== rdata_held) begin
          report("hk_rdata changed while hk_ack was high");
        end
        if (!hk_ack && ack_before && request_at_edge && !core_low_at_edge && reset_time < ack_rise_time) begin
          report("hk_ack fell while hk_req was still high");
        end
        if (!hk_rst_n && hk_ack) begin
          report("hk_ack high during hk_rst_n");
        end
        if (!core_rst_n && core_reset_edges >= 4 && hk_ack) begin
          report("hk_ack still high four clk_hk edges into core_rst_n");
        end
        ack_before = hk_ack;
      end
    end
  end

  // divider phases and the handover port, sampled mid-cycle of clk_core
  logic phase_running = 1'b0;
  logic div2_before = 1'b0;
  logic div4_at_last_div2 = 1'b0;
  logic div4_tracked = 1'b0;
  logic record_held = 1'b0;
  logic core_reset_seen = 1'b0;
  logic [103:0] held_record = '0;
  logic [104:0] port_before = '0;
  logic port_sampled = 1'b0;
  logic div4_before = 1'b0;
  logic [103:0] record;

  assign record = {ho_phase, ho_freq, ho_sig_rate, ho_bkg_rate, ho_index};

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(negedge clk_core) begin
    if (armed) begin
      if ($isunknown({ts_div2_phase, ho_div4_phase, ho_valid})) begin
        report("control output unknown (ts_div2_phase, ho_div4_phase or ho_valid)");
      end
      if (!core_rst_n) begin
        if (ho_valid !== 1'b0) begin
          report("ho_valid high during core_rst_n");
        end
        phase_running = 1'b0;
        div4_tracked = 1'b0;
        record_held = 1'b0;
        port_sampled = 1'b0;
      end else begin
        if (port_sampled && !div4_before && {ho_valid, record} !== port_before) begin
          report("ho_valid or the record changed away from a clk_div4 edge");
        end
        port_before = {ho_valid, record};
        div4_before = ho_div4_phase;
        port_sampled = 1'b1;
        if (phase_running) begin
          if (ts_div2_phase === div2_before) begin
            report("ts_div2_phase did not alternate");
          end
          if (ho_div4_phase && !ts_div2_phase) begin
            report("ho_div4_phase high in a cycle without ts_div2_phase");
          end
          if (ts_div2_phase) begin
            if (div4_tracked && ho_div4_phase === div4_at_last_div2) begin
              report("ho_div4_phase not on every second clk_div2 edge");
            end
            div4_at_last_div2 = ho_div4_phase;
            div4_tracked = 1'b1;
          end
        end else if (ts_div2_phase && !div2_before) begin
          phase_running = 1'b1;
          div4_at_last_div2 = ho_div4_phase;
          div4_tracked = 1'b1;
        end
        if (ho_div4_phase) begin
          if (record_held && !core_reset_seen) begin
            if (!ho_valid) begin
              report("ho_valid fell before the record was taken");
            end else if (record !== held_record) begin
              report("handover record changed while ho_valid was high and ho_ready low");
            end
          end
          if (ho_valid && $isunknown(record)) begin
            report("handover record unknown with ho_valid high");
          end
          record_held = ho_valid && !ho_ready;
          held_record = record;
          core_reset_seen = 1'b0;
        end
      end
      div2_before = ts_div2_phase;
    end
  end

endmodule
