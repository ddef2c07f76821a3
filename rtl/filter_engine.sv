module filter_engine #(
  parameter int RECORD_LANES = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [RECORD_LANES-1:0]        key_valid,
  input  logic [RECORD_LANES-1:0][191:0] key_data,
  input  logic [RECORD_LANES-1:0][4:0]   key_length,
  input  logic                           partition_close,
  output logic                           switch_ready,
  output logic                           hold,
  output logic                           filter_ready,
  output logic                           drain_valid,
  input  logic                           drain_ready,
  output logic [511:0]                   drain_data,
  output logic                           drain_last
);

  // hold rises once a pair's queued and pending requests reach the threshold,
  // and at most seven more arrive after that (ten keys from hash stage 1 and
  // the three offering cycles, less four reads), so a queue never overflows
  localparam int QUEUE_DEPTH = 16;
  localparam int RESERVE = 8;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int THRESHOLD = QUEUE_DEPTH - RESERVE;

  logic active_set;
  logic key_set;

  assign key_set = active_set ^ partition_close;

  // hash lanes
  logic [RECORD_LANES-1:0]       hash_valid;
  logic [RECORD_LANES-1:0][2:0]  hash_bank;
  logic [RECORD_LANES-1:0][7:0]  hash_word;
  logic [RECORD_LANES-1:0][35:0] hash_bits;
  logic                          stage_set;
  logic                          hash_set;

  for (genvar l = 0; l < RECORD_LANES; l++) begin : g_lane
    hash_lane u_hash (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .key_valid  (key_valid[l] & filter_ready),
      .key_data   (key_data[l]),
      .key_length (key_length[l]),
      .hash_valid (hash_valid[l]),
      .hash_bank  (hash_bank[l]),
      .hash_word  (hash_word[l]),
      .hash_bits  (hash_bits[l])
    );
  end

  always_ff @(posedge clk) begin
    stage_set <= key_set;
    hash_set <= stage_set;
  end

  // request register 1, beside the hash lanes
  logic [RECORD_LANES-1:0]       request_valid;
  logic                          request_set;
  logic [RECORD_LANES-1:0][2:0]  request_bank;
  logic [RECORD_LANES-1:0][7:0]  request_word;
  logic [RECORD_LANES-1:0][35:0] request_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end
    else begin
      request_valid <= hash_valid;
    end
    request_set <= hash_set;
  end

  for (genvar l = 0; l < RECORD_LANES; l++) begin : g_request
    logic        request_clk;
    logic [2:0]  bank;
    logic [7:0]  word;
    logic [35:0] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hash_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      bank <= hash_bank[l];
      word <= hash_word[l];
      bits <= hash_bits[l];
    end

    assign request_bank[l] = bank;
    assign request_word[l] = word;
    assign request_bits[l] = bits;
  end

  // request register 2 and queue of each bank pair
  logic [7:0][COUNT_BITS-1:0]   queue_count;
  logic [7:0][1:0]              set_busy;
  logic [7:0][RECORD_LANES-1:0] pair_target;
  logic [7:0][1:0][63:0]        read_data;
  logic [1:0]                   clear_write;
  logic [1:0]                   drain_read;
  logic [7:0]                   row;
  logic [7:0]                   bank_row;

  for (genvar i = 0; i < 8; i++) begin : g_pair
    logic [RECORD_LANES-1:0]       target;
    logic                          pair_clk;
    logic [RECORD_LANES-1:0]       target_reg;
    logic                          set;
    logic [RECORD_LANES-1:0][7:0]  word;
    logic [RECORD_LANES-1:0][35:0] bits;

    for (genvar l = 0; l < RECORD_LANES; l++) begin : g_target
      assign target[l] = request_valid[l] && request_bank[l] == 3'(i);
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|target),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        target_reg <= '0;
      end
      else begin
        target_reg <= target;
      end
    end

    always_ff @(posedge pair_clk) begin
      set <= request_set;
      word <= request_word;
      bits <= request_bits;
    end

    assign pair_target[i] = target_reg;

    filter_bank #(
      .RECORD_LANES (RECORD_LANES),
      .QUEUE_DEPTH  (QUEUE_DEPTH)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .request_set   (set),
      .request_valid (target_reg),
      .request_word  (word),
      .request_bits  (bits),
      .clear_write   (clear_write),
      .drain_read    (drain_read),
      .row           (bank_row),
      .queue_count   (queue_count[i]),
      .set_busy      (set_busy[i]),
      .read_data     (read_data[i])
    );
  end

  // requests between hash stage 2 and the queues
  logic [7:0][2:0] pending;
  logic [7:0][1:0] hashed;
  logic [7:0][1:0] queued;
  logic [7:0]      pair_full;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hashed[i] = '0;
      queued[i] = '0;
      for (int l = 0; l < RECORD_LANES; l++) begin
        hashed[i] += {1'b0, hash_valid[l] && hash_bank[l] == 3'(i)};
        queued[i] += {1'b0, pair_target[i][l]};
      end
      pair_full[i] = {2'b0, queue_count[i]} + (COUNT_BITS + 2)'(pending[i]) + (COUNT_BITS + 2)'(hashed[i])
                     >= (COUNT_BITS + 2)'(THRESHOLD);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        pending[i] <= '0;
      end
      else begin
        pending[i] <= pending[i] + 3'(hashed[i]) - 3'(queued[i]);
      end
    end
  end

  // clear after reset, then drain and clear of each closed set
  logic       closed_set;
  logic       clearing;
  logic       draining;
  logic       reading;
  logic [1:0] flush;
  logic       closed_busy;
  logic       closed_idle;
  logic       last_row;
  logic       output_free;
  logic       fetch_valid;
  logic [7:0] fetch_row;
  logic       issue;
  logic       take;
  logic       refetch;
  logic       pause;
  logic       wipe;
  logic [8:0] read_row;
  logic [8:0] delivered;
  logic [8:0] wipe_row;

  assign closed_set = ~active_set;
  assign last_row = row == 8'hFF;
  assign output_free = !drain_valid || drain_ready;

  // rows are read one a cycle ahead of the drain register; a row that finds
  // it full is read again, and the row read behind it is dropped. rows that
  // have gone out are cleared in the cycles without a read
  assign issue = reading && !read_row[8] && !pause;
  assign take = fetch_valid && output_free;
  assign refetch = fetch_valid && !output_free;
  assign wipe = draining && !issue && wipe_row < delivered;
  assign bank_row = issue ? read_row[7:0] : (clearing ? row : wipe_row[7:0]);

  always_comb begin
    closed_busy = 1'b0;
    for (int i = 0; i < 8; i++) begin
      closed_busy |= set_busy[i][closed_set];
    end
  end

  always_comb begin
    clear_write = {2{clearing}};
    drain_read = '0;
    drain_read[closed_set] = issue;
    if (wipe) begin
      clear_write[closed_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_set <= 1'b0;
      clearing <= 1'b1;
      draining <= 1'b0;
      reading <= 1'b0;
      filter_ready <= 1'b0;
      switch_ready <= 1'b0;
      hold <= 1'b1;
      row <= '0;
      read_row <= '0;
      delivered <= '0;
      wipe_row <= '0;
      flush <= '0;
      fetch_valid <= 1'b0;
      pause <= 1'b0;
      closed_idle <= 1'b0;
    end
    else begin
      hold <= clearing || |pair_full;
      closed_idle <= draining && flush == '0 && !closed_busy;
      pause <= drain_valid && !drain_ready;

      if (clearing) begin
        row <= row + 8'd1;
        if (last_row) begin
          clearing <= 1'b0;
          filter_ready <= 1'b1;
          switch_ready <= 1'b1;
        end
      end

      // the closed set's last keys reach their queues three cycles on
      if (partition_close) begin
        active_set <= ~active_set;
        draining <= 1'b1;
        switch_ready <= 1'b0;
        flush <= 2'd3;
        delivered <= '0;
        wipe_row <= '0;
      end
      else if (flush != '0) begin
        flush <= flush - 2'd1;
      end

      if (draining && !reading && delivered == '0 && closed_idle) begin
        reading <= 1'b1;
        read_row <= '0;
      end

      fetch_valid <= issue && !refetch;
      fetch_row <= read_row[7:0];
      if (refetch) begin
        read_row <= {1'b0, fetch_row};
      end
      else if (issue) begin
        read_row <= read_row + 9'd1;
      end

      if (take) begin
        delivered <= delivered + 9'd1;
        if (fetch_row == 8'hFF) begin
          reading <= 1'b0;
        end
      end

      // the set may take keys again once its last row is cleared
      if (wipe) begin
        wipe_row <= wipe_row + 9'd1;
        if (wipe_row == 9'd255) begin
          draining <= 1'b0;
          switch_ready <= 1'b1;
        end
      end
    end
  end

  // drain output register
  logic         drain_clk;
  logic [511:0] closed_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      closed_data[64 * i +: 64] = read_data[i][closed_set];
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= closed_data;
    drain_last <= fetch_row == 8'hFF;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end
    else if (take) begin
      drain_valid <= 1'b1;
    end
    else if (drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  close_without_ready : assert property (@(posedge clk) disable iff (reset || $time == 0)
    partition_close |-> switch_ready);

endmodule
