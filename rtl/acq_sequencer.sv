module acq_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        div2_last,
  input  logic [3:0]  closed_count,
  input  logic [6:0]  batch_length [8],
  input  logic [7:0]  count_batches,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  kf_shift,
  input  logic [15:0] window,
  input  logic [4:0]  decay,
  input  logic [31:0] f_center,
  input  logic [31:0] f_step,
  input  logic [31:0] event_data,
  output logic        event_read,
  output logic [8:0]  event_address,
  output logic [3:0]  started_count,
  output logic [3:0]  freed_count,
  output logic        lane_start [LANES],
  output logic [31:0] lane_f_center [LANES],
  output logic [31:0] lane_f_step [LANES],
  output logic        word_first [LANES],
  output logic [1:0]  word_kind [LANES],
  output logic [15:0] word_delta [LANES],
  output logic        word_count_clear [LANES],
  output logic        word_pass_first [LANES],
  output logic        word_pass_end [LANES],
  output logic [2:0]  word_group [LANES],
  output logic        word_batch_first [LANES],
  output logic [4:0]  lane_kp_shift [LANES],
  output logic [4:0]  lane_kf_shift [LANES],
  output logic [15:0] lane_window [LANES],
  output logic [4:0]  lane_decay [LANES],
  output logic [31:0] batch_last,
  output logic [31:0] batch_elapsed
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_PREDICT = 2'd2;
  localparam int BRANCHES = LANES / 2;

  // a pass lasts at least 34 words (136 cycles): the scorer needs 128 cycles to drain the
  // 64 beats of a pass and a few more for its grant and table pipeline
  localparam logic [5:0] LAST_PAD_WORD = 6'd33;

  // the broadcast in three parts: strobes copied every cycle, the word, which changes only
  // after a strobe, and the batch's parameters
  typedef struct packed {
    logic        start;
    logic        first;
    logic        parameters_loaded;
  } broadcast_strobe_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] delta;
    logic        count_clear;
    logic        pass_first;
    logic        pass_end;
    logic [2:0]  group;
    logic        batch_first;
  } broadcast_word_t;

  typedef struct packed {
    logic [31:0] f_center;
    logic [31:0] f_step;
    logic [4:0]  kp_shift;
    logic [4:0]  kf_shift;
    logic [15:0] window;
    logic [4:0]  decay;
  } broadcast_parameters_t;

  // start and phase
  logic        run_previous;
  logic        start;
  logic [6:0]  guard_count;
  logic [1:0]  word_phase;
  logic        word_boundary;

  // batch accounting
  logic [3:0]  batches_started;
  logic [3:0]  batches_freed;
  logic [31:0] batch_number;
  logic [31:0] next_batch_number;
  logic        begin_batch;

  // window remainder
  logic        divide_restart;
  logic [31:0] divide_dividend;
  logic [7:0]  divide_divisor;
  logic [7:0]  divide_remainder;
  logic [8:0]  divide_trial;
  logic [5:0]  divide_step;
  logic        divide_done;
  logic        window_ready;
  logic        window_open;

  // fetch
  logic        fetch_active;
  logic [2:0]  fetch_slot;
  logic [5:0]  fetch_last_index;
  logic [5:0]  fetch_index;
  logic [2:0]  fetch_group;
  logic        fetch_window;
  logic        fetch_at_last;
  logic        read_now;
  logic        read_first;
  logic        read_last;
  logic [2:0]  read_group;
  logic        read_count_clear;
  logic        read_delay_first;
  logic        read_delay_second;

  // capture
  logic [31:0] capture_data;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [2:0]  capture_group;
  logic        capture_count_clear;
  logic        capture_batch_first;
  logic        move;

  // delta
  logic [31:0] previous_timestamp;
  logic [31:0] batch_base;
  logic        base_valid;
  logic        any_batch;
  logic [31:0] delta_operand;
  logic        delta_defined;
  logic [31:0] delta;

  // pending event
  logic        pending_valid;
  logic [31:0] pending_delta;
  logic        pending_first;
  logic        pending_last;
  logic [2:0]  pending_group;
  logic        pending_count_clear;
  logic        pending_batch_first;
  logic        pending_long;
  logic        predict_sent;

  // batch time
  logic [31:0] current_last;
  logic [31:0] first_timestamp;
  logic        span_window;
  logic        span_compute;
  logic        span_accumulate;
  logic [31:0] span;
  logic [32:0] elapsed_sum;
  logic [31:0] window_elapsed;

  // word stream
  logic        pass_open;
  logic        events_done;
  logic [5:0]  word_count;
  logic        emit_pending;
  logic        emit_predict;
  logic        emit_event;
  logic        emit_pass_first;
  logic        emit_pass_end;
  logic        root_start;
  logic [31:0] root_f_center;
  logic [31:0] root_f_step;
  logic        root_first;
  logic [1:0]  root_kind;
  logic [15:0] root_delta;
  logic        root_count_clear;
  logic        root_pass_first;
  logic        root_pass_end;
  logic [2:0]  root_group;
  logic        root_batch_first;
  logic [4:0]  active_kp_shift;
  logic [4:0]  active_kf_shift;
  logic [15:0] active_window;
  logic [4:0]  active_decay;

  // clocks of the gated banks
  logic        batch_idle;
  logic        batch_clk;
  logic        fetch_clk;
  logic        span_clk;
  logic        batch_time_clk;
  logic        batch_base_clk;
  logic        move_clk;
  logic        capture_clk;
  logic        root_word_clk;
  logic        read_clk;

  // broadcast tree
  logic                  parameters_load;
  logic                  root_parameters_loaded;
  logic                  seeds_clk;
  logic                  active_parameters_clk;
  broadcast_strobe_t     root_strobe;
  broadcast_word_t       root_word;
  broadcast_parameters_t root_parameters;
  broadcast_strobe_t     branch_strobe [BRANCHES];
  broadcast_word_t       branch_word [BRANCHES];
  broadcast_parameters_t branch_parameters [BRANCHES];
  broadcast_strobe_t     leaf_strobe [LANES];
  broadcast_word_t       leaf_word [LANES];
  broadcast_parameters_t leaf_parameters [LANES];

  // acquisition start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
      start <= 1'b0;
    end else begin
      run_previous <= run;
      start <= run && !run_previous;
    end
  end

  // lanes prepare their seeds while the guard runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= 7'd0;
    end else if (start) begin
      guard_count <= 7'd0;
    end else if (!guard_count[6]) begin
      guard_count <= guard_count + 7'd1;
    end
  end

  // word phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_phase <= 2'd0;
    end else begin
      word_phase <= word_phase + 2'd1;
    end
  end

  assign word_boundary = (word_phase == 2'd3);

  // batch start
  assign begin_batch = !fetch_active && (closed_count != batches_started) && guard_count[6]
    && window_ready && !start;
  assign next_batch_number = batch_number + 32'd1;

  // batch registers, open while the sequencer waits for a batch, since whether one is closed
  // is ingest's count
  assign batch_idle = !fetch_active && guard_count[6] && window_ready;

  acq_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (!rst_n | start | divide_done | batch_idle),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk or negedge rst_n) begin
    if (!rst_n) begin
      batches_started <= 4'd0;
      batch_number <= 32'd0;
    end else if (start) begin
      batches_started <= 4'd0;
      batch_number <= 32'd0;
    end else if (begin_batch) begin
      batches_started <= batches_started + 4'd1;
      batch_number <= next_batch_number;
    end
  end

  // ingest samples the counters on clk_div2, so they change only on its edges. a start falls
  // on the clk_div2 edge at which ingest clears its closed count, so the copies clear on that
  // same edge instead of one clk_div2 cycle later, which would show ingest a full ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_count <= 4'd0;
      freed_count <= 4'd0;
    end else if (div2_last) begin
      if (start) begin
        started_count <= 4'd0;
        freed_count <= 4'd0;
      end else begin
        started_count <= batches_started;
        freed_count <= batches_freed;
      end
    end
  end

  // window remainder
  // batch_number mod count_batches is worked out one bit per cycle and repeated, so a new
  // count_batches is followed within 33 cycles, long before the next batch can start
  assign divide_done = (divide_step == 6'd32);
  assign divide_restart = start || begin_batch || divide_done;
  assign divide_trial = {divide_remainder, divide_dividend[31]};

  always_ff @(posedge batch_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_divisor <= 8'd1;
    end else if (divide_restart) begin
      divide_divisor <= (count_batches == 8'd0) ? 8'd1 : count_batches;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_dividend <= 32'd0;
      divide_remainder <= 8'd0;
      divide_step <= 6'd0;
    end else if (divide_restart) begin
      if (start) begin
        divide_dividend <= 32'd0;
      end else if (begin_batch) begin
        divide_dividend <= next_batch_number;
      end else begin
        divide_dividend <= batch_number;
      end
      divide_remainder <= 8'd0;
      divide_step <= 6'd0;
    end else begin
      divide_dividend <= {divide_dividend[30:0], 1'b0};
      if (divide_trial >= {1'b0, divide_divisor}) begin
        divide_remainder <= 8'(divide_trial - {1'b0, divide_divisor});
      end else begin
        divide_remainder <= divide_trial[7:0];
      end
      divide_step <= divide_step + 6'd1;
    end
  end

  always_ff @(posedge batch_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      window_open <= 1'b0;
    end else if (start || begin_batch) begin
      window_ready <= 1'b0;
    end else if (divide_done) begin
      window_ready <= 1'b1;
      window_open <= (divide_remainder == 8'd0);
    end
  end

  // fetch
  assign fetch_at_last = (fetch_index == fetch_last_index);
  assign read_now = (word_phase == 2'd2) && fetch_active && (!capture_valid || !pending_valid)
    && !start;

  always_ff @(posedge batch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= 3'd0;
      fetch_last_index <= 6'd0;
      fetch_window <= 1'b0;
    end else if (begin_batch) begin
      fetch_slot <= batches_started[2:0];
      fetch_last_index <= 6'(batch_length[batches_started[2:0]] - 7'd1);
      fetch_window <= window_open;
    end
  end

  // reads take the second cycle of a word
  acq_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (!rst_n | start | batch_idle | ((word_phase == 2'd2) & fetch_active)),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_index <= 6'd0;
      fetch_group <= 3'd0;
      batches_freed <= 4'd0;
    end else if (start) begin
      fetch_active <= 1'b0;
      batches_freed <= 4'd0;
    end else if (begin_batch) begin
      fetch_active <= 1'b1;
      fetch_index <= 6'd0;
      fetch_group <= 3'd0;
    end else if (read_now) begin
      if (fetch_at_last) begin
        fetch_index <= 6'd0;
        fetch_group <= fetch_group + 3'd1;
        if (fetch_group == 3'd7) begin
          fetch_active <= 1'b0;
          batches_freed <= batches_freed + 4'd1;
        end
      end else begin
        fetch_index <= fetch_index + 6'd1;
      end
    end
  end

  // event buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_read <= 1'b0;
    end else begin
      event_read <= read_now;
    end
  end

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n | read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_address <= 9'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_group <= 3'd0;
      read_count_clear <= 1'b0;
    end else begin
      event_address <= {fetch_slot, fetch_index};
      read_first <= (fetch_index == 6'd0);
      read_last <= fetch_at_last;
      read_group <= fetch_group;
      read_count_clear <= (fetch_index == 6'd0) && fetch_window;
    end
  end

  // the read data take 6.6 ns from the macro, so they are captured two cycles after the
  // read (a multicycle path). reads at least four cycles apart keep the macro output
  // stable until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_first <= 1'b0;
      read_delay_second <= 1'b0;
    end else begin
      read_delay_first <= event_read && !start;
      read_delay_second <= read_delay_first && !start;
    end
  end

  acq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (!rst_n | read_delay_second),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= 32'd0;
    end else begin
      capture_data <= event_data;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_group <= 3'd0;
      capture_count_clear <= 1'b0;
    end else begin
      capture_first <= read_first;
      capture_last <= read_last;
      capture_group <= read_group;
      capture_count_clear <= read_count_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (start) begin
      capture_valid <= 1'b0;
    end else if (read_delay_second) begin
      capture_valid <= 1'b1;
    end else if (move) begin
      capture_valid <= 1'b0;
    end
  end

  assign capture_batch_first = capture_first && (capture_group == 3'd0);

  // delta
  // event 0 of a pass takes the batch base instead of the event before it in the buffer.
  // on pass 0 the base is loaded by this same move, so it is taken from current_last.
  assign move = capture_valid && !pending_valid && !start;

  always_comb begin
    if (!capture_first) begin
      delta_operand = previous_timestamp;
      delta_defined = 1'b1;
    end else if (capture_group == 3'd0) begin
      delta_operand = current_last;
      delta_defined = any_batch;
    end else begin
      delta_operand = batch_base;
      delta_defined = base_valid;
    end
  end

  assign delta = delta_defined ? (capture_data - delta_operand) : 32'd0;

  acq_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (!rst_n | move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_timestamp <= 32'd0;
    end else begin
      previous_timestamp <= capture_data;
    end
  end

  // batch base and times, which move only with the first and last event of pass 0
  acq_clock_gate u_batch_base_gate (
    .clk         (clk),
    .enable      (!rst_n | start
                  | (capture_valid & !pending_valid & (capture_first | capture_last) & (capture_group == 3'd0))),
    .test_enable (scan_en),
    .gated_clk   (batch_base_clk)
  );

  always_ff @(posedge batch_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_base <= 32'd0;
      base_valid <= 1'b0;
      any_batch <= 1'b0;
      first_timestamp <= 32'd0;
      current_last <= 32'd0;
      span_window <= 1'b0;
    end else if (start) begin
      base_valid <= 1'b0;
      any_batch <= 1'b0;
    end else if (move) begin
      if (capture_batch_first) begin
        batch_base <= current_last;
        base_valid <= any_batch;
        any_batch <= 1'b1;
        first_timestamp <= capture_data;
        span_window <= capture_count_clear;
      end
      if (capture_last && (capture_group == 3'd0)) begin
        current_last <= capture_data;
      end
    end
  end

  // pending event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (start) begin
      pending_valid <= 1'b0;
    end else if (move) begin
      pending_valid <= 1'b1;
    end else if (emit_event) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_delta <= 32'd0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      pending_group <= 3'd0;
      pending_count_clear <= 1'b0;
      pending_batch_first <= 1'b0;
    end else begin
      pending_delta <= delta;
      pending_first <= capture_first;
      pending_last <= capture_last;
      pending_group <= capture_group;
      pending_count_clear <= capture_count_clear;
      pending_batch_first <= capture_batch_first;
    end
  end

  assign pending_long = (pending_delta[31:16] != 16'd0);

  // batch time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_compute <= 1'b0;
      span_accumulate <= 1'b0;
    end else if (start) begin
      span_compute <= 1'b0;
      span_accumulate <= 1'b0;
    end else begin
      span_compute <= move && capture_last && (capture_group == 3'd0);
      span_accumulate <= span_compute;
    end
  end

  assign elapsed_sum = {1'b0, window_elapsed} + {1'b0, span};

  acq_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (!rst_n | start | span_compute | span_accumulate),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n) begin
      span <= 32'd0;
      window_elapsed <= 32'd0;
    end else begin
      if (span_compute) begin
        span <= current_last - (base_valid ? batch_base : first_timestamp);
      end
      if (start) begin
        window_elapsed <= 32'd0;
      end else if (span_accumulate) begin
        if (span_window) begin
          window_elapsed <= span;
        end else if (elapsed_sum[32]) begin
          window_elapsed <= 32'hFFFF_FFFF;
        end else begin
          window_elapsed <= elapsed_sum[31:0];
        end
      end
    end
  end

  // word stream
  assign emit_pending = word_boundary && pending_valid && !(pass_open && events_done);
  assign emit_predict = emit_pending && pending_long && !predict_sent;
  assign emit_event = emit_pending && !emit_predict;
  assign emit_pass_first = emit_pending && !pass_open;
  assign emit_pass_end = word_boundary && (word_count == LAST_PAD_WORD)
    && ((emit_event && pending_last) || (pass_open && events_done));

  acq_clock_gate u_root_word_gate (
    .clk         (clk),
    .enable      (!rst_n | start | word_boundary),
    .test_enable (scan_en),
    .gated_clk   (root_word_clk)
  );

  always_ff @(posedge root_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      events_done <= 1'b0;
      word_count <= 6'd0;
      predict_sent <= 1'b0;
    end else if (start) begin
      pass_open <= 1'b0;
      events_done <= 1'b0;
      word_count <= 6'd0;
      predict_sent <= 1'b0;
    end else if (word_boundary) begin
      if (emit_pass_end) begin
        pass_open <= 1'b0;
        events_done <= 1'b0;
        word_count <= 6'd0;
      end else begin
        if (emit_pass_first) begin
          pass_open <= 1'b1;
        end
        if (emit_event && pending_last) begin
          events_done <= 1'b1;
        end
        if ((pass_open || emit_pass_first) && (word_count != LAST_PAD_WORD)) begin
          word_count <= word_count + 6'd1;
        end
      end
      if (emit_predict) begin
        predict_sent <= 1'b1;
      end else if (emit_event) begin
        predict_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge root_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_kind <= KIND_IDLE;
      root_delta <= 16'd0;
      root_count_clear <= 1'b0;
      root_pass_first <= 1'b0;
      root_pass_end <= 1'b0;
      root_batch_first <= 1'b0;
      root_group <= 3'd0;
    end else if (start) begin
      root_kind <= KIND_IDLE;
      root_delta <= 16'd0;
      root_count_clear <= 1'b0;
      root_pass_first <= 1'b0;
      root_pass_end <= 1'b0;
      root_batch_first <= 1'b0;
    end else if (word_boundary) begin
      if (emit_predict) begin
        root_kind <= KIND_PREDICT;
        root_delta <= pending_delta[31:16];
      end else if (emit_event) begin
        root_kind <= KIND_EVENT;
        root_delta <= pending_delta[15:0];
      end else begin
        root_kind <= KIND_IDLE;
        root_delta <= 16'd0;
      end
      root_count_clear <= emit_event && pending_count_clear;
      root_pass_first <= emit_pass_first;
      root_pass_end <= emit_pass_end;
      root_batch_first <= emit_pass_first && pending_batch_first;
      if (emit_pass_first) begin
        root_group <= pending_group;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_first <= 1'b0;
    end else begin
      root_first <= word_boundary;
    end
  end

  // loop parameters change with the first word of a batch
  assign parameters_load = word_boundary && emit_pass_first && pending_batch_first && !start;

  acq_clock_gate u_parameters_gate (
    .clk         (clk),
    .enable      (parameters_load),
    .test_enable (scan_en),
    .gated_clk   (active_parameters_clk)
  );

  always_ff @(posedge active_parameters_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_kp_shift <= 5'd0;
      active_kf_shift <= 5'd0;
      active_window <= 16'd0;
      active_decay <= 5'd0;
    end else begin
      active_kp_shift <= kp_shift;
      active_kf_shift <= kf_shift;
      active_window <= window;
      active_decay <= decay;
    end
  end

  // batch time to the scorer with pass 7
  acq_clock_gate u_batch_time_gate (
    .clk         (clk),
    .enable      (!rst_n | (word_boundary & emit_pass_first & (pending_group == 3'd7) & !start)),
    .test_enable (scan_en),
    .gated_clk   (batch_time_clk)
  );

  always_ff @(posedge batch_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_last <= 32'd0;
      batch_elapsed <= 32'd0;
    end else begin
      batch_last <= current_last;
      batch_elapsed <= window_elapsed;
    end
  end

  // seeds
  acq_clock_gate u_seeds_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (seeds_clk)
  );

  always_ff @(posedge seeds_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_f_center <= 32'd0;
      root_f_step <= 32'd0;
    end else begin
      root_f_center <= f_center;
      root_f_step <= f_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_start <= 1'b0;
      root_parameters_loaded <= 1'b0;
    end else begin
      root_start <= start;
      root_parameters_loaded <= start || parameters_load;
    end
  end

  // broadcast tree
  // two register stages of equal depth: one branch per pair of facing lanes, then one leaf
  // per lane, so every lane sees each word in the same cycle
  // a stage takes the word only after a start or first strobe and the parameters only after
  // a parameter strobe, since the stage before it changes them in no other cycle
  assign root_strobe.start = root_start;
  assign root_strobe.first = root_first;
  assign root_strobe.parameters_loaded = root_parameters_loaded;
  assign root_word.kind = root_kind;
  assign root_word.delta = root_delta;
  assign root_word.count_clear = root_count_clear;
  assign root_word.pass_first = root_pass_first;
  assign root_word.pass_end = root_pass_end;
  assign root_word.group = root_group;
  assign root_word.batch_first = root_batch_first;
  assign root_parameters.f_center = root_f_center;
  assign root_parameters.f_step = root_f_step;
  assign root_parameters.kp_shift = active_kp_shift;
  assign root_parameters.kf_shift = active_kf_shift;
  assign root_parameters.window = active_window;
  assign root_parameters.decay = active_decay;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic                  word_clk;
    logic                  parameters_clk;
    broadcast_word_t       word;
    broadcast_parameters_t parameters;

    acq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (root_strobe.first || root_strobe.start),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    acq_clock_gate u_parameters_gate (
      .clk         (clk),
      .enable      (root_strobe.parameters_loaded),
      .test_enable (scan_en),
      .gated_clk   (parameters_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_strobe[b] <= '0;
      end else begin
        branch_strobe[b] <= root_strobe;
      end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= root_word;
      end
    end

    always_ff @(posedge parameters_clk or negedge rst_n) begin
      if (!rst_n) begin
        parameters <= '0;
      end else begin
        parameters <= root_parameters;
      end
    end

    assign branch_word[b] = word;
    assign branch_parameters[b] = parameters;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    logic                  word_clk;
    logic                  parameters_clk;
    broadcast_word_t       word;
    broadcast_parameters_t parameters;

    acq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (branch_strobe[l % BRANCHES].first || branch_strobe[l % BRANCHES].start),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    acq_clock_gate u_parameters_gate (
      .clk         (clk),
      .enable      (branch_strobe[l % BRANCHES].parameters_loaded),
      .test_enable (scan_en),
      .gated_clk   (parameters_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaf_strobe[l] <= '0;
      end else begin
        leaf_strobe[l] <= branch_strobe[l % BRANCHES];
      end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= branch_word[l % BRANCHES];
      end
    end

    always_ff @(posedge parameters_clk or negedge rst_n) begin
      if (!rst_n) begin
        parameters <= '0;
      end else begin
        parameters <= branch_parameters[l % BRANCHES];
      end
    end

    assign leaf_word[l] = word;
    assign leaf_parameters[l] = parameters;

    assign lane_start[l] = leaf_strobe[l].start;
    assign lane_f_center[l] = leaf_parameters[l].f_center;
    assign lane_f_step[l] = leaf_parameters[l].f_step;
    assign word_first[l] = leaf_strobe[l].first;
    assign word_kind[l] = leaf_word[l].kind;
    assign word_delta[l] = leaf_word[l].delta;
    assign word_count_clear[l] = leaf_word[l].count_clear;
    assign word_pass_first[l] = leaf_word[l].pass_first;
    assign word_pass_end[l] = leaf_word[l].pass_end;
    assign word_group[l] = leaf_word[l].group;
    assign word_batch_first[l] = leaf_word[l].batch_first;
    assign lane_kp_shift[l] = leaf_parameters[l].kp_shift;
    assign lane_kf_shift[l] = leaf_parameters[l].kf_shift;
    assign lane_window[l] = leaf_parameters[l].window;
    assign lane_decay[l] = leaf_parameters[l].decay;
  end

`ifndef SYNTHESIS
  // checks
  // a scan shift leaves any state, so the checks are off from a shift until the next reset
  bit checks_off;

  shift_seen : assert property (@(posedge scan_en) 1'b1) checks_off = 1'b1;

  reset_seen : assert property (@(negedge rst_n) 1'b1) checks_off = scan_en;

  shift_ended_in_reset : assert property (@(negedge scan_en) 1'b1) if (!rst_n) checks_off = 1'b0;

  read_spacing : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    event_read |-> !$past(event_read, 1) && !$past(event_read, 2) && !$past(event_read, 3));

  pass_fed : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (word_boundary && pass_open && !events_done && !start) |-> pending_valid);

  pass_opens_at_event_zero : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (emit_pass_first && !start) |-> pending_first);

  start_on_div2_edge : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    start |-> div2_last);

  batch_length_legal : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    begin_batch |-> ((batch_length[batches_started[2:0]] != 7'd0)
      && (batch_length[batches_started[2:0]] <= 7'd64)));
`endif

endmodule
