module mulloway_acq #(
  parameter int LANES = 8
) (
  input  logic        ts_valid,
  input  logic [31:0] ts_data,
  output logic        ts_div2_phase,
  output logic        ho_valid,
  output logic [31:0] ho_phase,
  output logic [31:0] ho_freq,
  output logic [15:0] ho_sig_rate,
  output logic [15:0] ho_bkg_rate,
  output logic [7:0]  ho_index,
  input  logic        ho_ready,
  output logic        ho_div4_phase,
  input  logic        hk_req,
  input  logic        hk_we,
  input  logic [15:0] hk_addr,
  input  logic [31:0] hk_wdata,
  output logic        hk_ack,
  output logic [31:0] hk_rdata,
  input  logic        clk_core,
  input  logic        clk_hk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        hk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // every lane holds whole groups of four hypotheses
  if ((LANES < 2) || ((256 % (4 * LANES)) != 0)) begin : g_lanes_check
    $error("LANES must divide 256 into groups of four");
  end

  // clocks and resets
  logic        core_clk;
  logic        div2_clk;
  logic        div4_clk;
  logic        hk_clk;
  logic        rst_n;
  logic        hk_side_rst_n;
  logic        div2_last;
  logic        unused_div4_last;
  logic        core_down_hk;
  logic        hk_down_div4;

  // registers
  logic        run;
  logic [4:0]  kp_shift;
  logic [4:0]  kf_shift;
  logic [15:0] window;
  logic [4:0]  decay;
  logic [31:0] f_center;
  logic [31:0] f_step;
  logic [15:0] timeout;
  logic [7:0]  count_batches;
  logic [3:0]  score_shift;
  logic [31:0] margin;
  logic [31:0] separation;
  logic [7:0]  lock_batches;

  // ingest and event buffer
  logic        event_write;
  logic [8:0]  event_write_address;
  logic [31:0] event_write_data;
  logic [3:0]  closed_count;
  logic [6:0]  batch_length [8];
  logic [31:0] event_count;
  logic [31:0] drop_count;
  logic        event_read;
  logic [8:0]  event_address;
  logic [31:0] event_data;
  logic [3:0]  started_count;
  logic [3:0]  freed_count;

  // broadcast
  logic        lane_start [LANES];
  logic [31:0] lane_f_center [LANES];
  logic [31:0] lane_f_step [LANES];
  logic        word_first [LANES];
  logic [1:0]  word_kind [LANES];
  logic [15:0] word_delta [LANES];
  logic        word_count_clear [LANES];
  logic        word_pass_first [LANES];
  logic        word_pass_end [LANES];
  logic [2:0]  word_group [LANES];
  logic        word_batch_first [LANES];
  logic [4:0]  lane_kp_shift [LANES];
  logic [4:0]  lane_kf_shift [LANES];
  logic [15:0] lane_window [LANES];
  logic [4:0]  lane_decay [LANES];
  logic [31:0] batch_last;
  logic [31:0] batch_elapsed;

  // lane records
  logic        rec_valid [LANES];
  logic [63:0] rec_data [LANES];
  logic [5:0]  rec_tag [LANES];
  logic        rec_ready [LANES];

  // scorer, handover and register file
  logic        survivor_request;
  logic [31:0] survivor_phase;
  logic [31:0] survivor_freq;
  logic [15:0] survivor_sig;
  logic [15:0] survivor_bkg;
  logic [7:0]  survivor_index;
  logic [31:0] survivor_last;
  logic [31:0] survivor_elapsed;
  logic        handover_ack;
  logic        handover_busy;
  logic        table_request;
  logic [8:0]  table_address;
  logic        table_ack;
  logic [31:0] table_data;
  logic [31:0] batch_count;
  logic [7:0]  run_count;
  logic        locked;
  logic [7:0]  best_index;
  logic [7:0]  rival_index;
  logic        rival_found;
  logic [31:0] best_metric;
  logic [31:0] rival_metric;

  // scan chains are stitched after placement
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 16'd0;

  acq_clocks u_clocks (
    .clk_core      (clk_core),
    .clk_hk        (clk_hk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .hk_rst_n      (hk_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .div2_clk      (div2_clk),
    .div4_clk      (div4_clk),
    .hk_clk        (hk_clk),
    .rst_n         (rst_n),
    .hk_side_rst_n (hk_side_rst_n),
    .div2_last     (div2_last),
    .div4_last     (unused_div4_last),
    .ts_div2_phase (ts_div2_phase),
    .ho_div4_phase (ho_div4_phase),
    .core_down_hk  (core_down_hk),
    .hk_down_div4  (hk_down_div4)
  );

  acq_ingest u_ingest (
    .clk                 (div2_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .run                 (run),
    .timeout             (timeout),
    .ts_valid            (ts_valid),
    .ts_data             (ts_data),
    .started_count       (started_count),
    .freed_count         (freed_count),
    .event_write         (event_write),
    .event_write_address (event_write_address),
    .event_write_data    (event_write_data),
    .closed_count        (closed_count),
    .batch_length        (batch_length),
    .event_count         (event_count),
    .drop_count          (drop_count)
  );

  acq_sram_event u_event_buffer (
    .write_clk     (div2_clk),
    .write_enable  (event_write),
    .write_address (event_write_address),
    .write_data    (event_write_data),
    .read_clk      (core_clk),
    .read_enable   (event_read),
    .read_address  (event_address),
    .read_data     (event_data)
  );

  acq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .div2_last        (div2_last),
    .closed_count     (closed_count),
    .batch_length     (batch_length),
    .count_batches    (count_batches),
    .kp_shift         (kp_shift),
    .kf_shift         (kf_shift),
    .window           (window),
    .decay            (decay),
    .f_center         (f_center),
    .f_step           (f_step),
    .event_data       (event_data),
    .event_read       (event_read),
    .event_address    (event_address),
    .started_count    (started_count),
    .freed_count      (freed_count),
    .lane_start       (lane_start),
    .lane_f_center    (lane_f_center),
    .lane_f_step      (lane_f_step),
    .word_first       (word_first),
    .word_kind        (word_kind),
    .word_delta       (word_delta),
    .word_count_clear (word_count_clear),
    .word_pass_first  (word_pass_first),
    .word_pass_end    (word_pass_end),
    .word_group       (word_group),
    .word_batch_first (word_batch_first),
    .lane_kp_shift    (lane_kp_shift),
    .lane_kf_shift    (lane_kf_shift),
    .lane_window      (lane_window),
    .lane_decay       (lane_decay),
    .batch_last       (batch_last),
    .batch_elapsed    (batch_elapsed)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    acq_lane #(
      .LANE_INDEX (i)
    ) u_lane (
      .clk              (core_clk),
      .common_rst_n     (rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .lane_start       (lane_start[i]),
      .lane_f_center    (lane_f_center[i]),
      .lane_f_step      (lane_f_step[i]),
      .word_first       (word_first[i]),
      .word_kind        (word_kind[i]),
      .word_delta       (word_delta[i]),
      .word_count_clear (word_count_clear[i]),
      .word_pass_first  (word_pass_first[i]),
      .word_pass_end    (word_pass_end[i]),
      .word_group       (word_group[i]),
      .word_batch_first (word_batch_first[i]),
      .lane_kp_shift    (lane_kp_shift[i]),
      .lane_kf_shift    (lane_kf_shift[i]),
      .lane_window      (lane_window[i]),
      .lane_decay       (lane_decay[i]),
      .div2_last        (div2_last),
      .rec_ready        (rec_ready[i]),
      .rec_valid        (rec_valid[i]),
      .rec_data         (rec_data[i]),
      .rec_tag          (rec_tag[i])
    );
  end

  acq_scorer #(
    .LANES (LANES)
  ) u_scorer (
    .clk              (div2_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_tag          (rec_tag),
    .batch_last       (batch_last),
    .batch_elapsed    (batch_elapsed),
    .score_shift      (score_shift),
    .margin           (margin),
    .separation       (separation),
    .lock_batches     (lock_batches),
    .handover_ack     (handover_ack),
    .handover_busy    (handover_busy),
    .table_request    (table_request),
    .table_address    (table_address),
    .rec_ready        (rec_ready),
    .survivor_request (survivor_request),
    .survivor_phase   (survivor_phase),
    .survivor_freq    (survivor_freq),
    .survivor_sig     (survivor_sig),
    .survivor_bkg     (survivor_bkg),
    .survivor_index   (survivor_index),
    .survivor_last    (survivor_last),
    .survivor_elapsed (survivor_elapsed),
    .table_ack        (table_ack),
    .table_data       (table_data),
    .batch_count      (batch_count),
    .run_count        (run_count),
    .locked           (locked),
    .best_index       (best_index),
    .rival_index      (rival_index),
    .rival_found      (rival_found),
    .best_metric      (best_metric),
    .rival_metric     (rival_metric)
  );

  acq_handover u_handover (
    .clk              (div4_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .survivor_request (survivor_request),
    .survivor_phase   (survivor_phase),
    .survivor_freq    (survivor_freq),
    .survivor_sig     (survivor_sig),
    .survivor_bkg     (survivor_bkg),
    .survivor_index   (survivor_index),
    .survivor_last    (survivor_last),
    .survivor_elapsed (survivor_elapsed),
    .ho_ready         (ho_ready),
    .handover_ack     (handover_ack),
    .handover_busy    (handover_busy),
    .ho_valid         (ho_valid),
    .ho_phase         (ho_phase),
    .ho_freq          (ho_freq),
    .ho_sig_rate      (ho_sig_rate),
    .ho_bkg_rate      (ho_bkg_rate),
    .ho_index         (ho_index)
  );

  acq_regs u_regs (
    .scan_en       (scan_en),
    .hk_clk        (hk_clk),
    .hk_side_rst_n (hk_side_rst_n),
    .core_down_hk  (core_down_hk),
    .clk           (div4_clk),
    .rst_n         (rst_n),
    .hk_down_div4  (hk_down_div4),
    .hk_req        (hk_req),
    .hk_we         (hk_we),
    .hk_addr       (hk_addr),
    .hk_wdata      (hk_wdata),
    .hk_ack        (hk_ack),
    .hk_rdata      (hk_rdata),
    .batch_count   (batch_count),
    .run_count     (run_count),
    .locked        (locked),
    .best_index    (best_index),
    .rival_index   (rival_index),
    .rival_found   (rival_found),
    .best_metric   (best_metric),
    .rival_metric  (rival_metric),
    .event_count   (event_count),
    .drop_count    (drop_count),
    .ho_valid      (ho_valid),
    .table_ack     (table_ack),
    .table_data    (table_data),
    .run           (run),
    .kp_shift      (kp_shift),
    .kf_shift      (kf_shift),
    .window        (window),
    .decay         (decay),
    .f_center      (f_center),
    .f_step        (f_step),
    .timeout       (timeout),
    .count_batches (count_batches),
    .score_shift   (score_shift),
    .margin        (margin),
    .separation    (separation),
    .lock_batches  (lock_batches),
    .table_request (table_request),
    .table_address (table_address)
  );

endmodule
