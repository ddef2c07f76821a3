module index_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // separators from the intake, one for each block
  input  logic         separator_valid,
  output logic         separator_ready,
  input  logic [191:0] separator_data,
  input  logic [4:0]   separator_length,

  // block handles from the output writer
  input  logic         slot_valid,
  input  logic         slot_empty,
  input  logic [39:0]  slot_offset,
  input  logic [15:0]  slot_size,
  input  logic         slot_partition_close,
  input  logic         slot_file_close,
  input  logic [31:0]  slot_index_offset,
  input  logic [31:0]  slot_top_offset,
  output logic         slot_credit,

  // index beats to the output writer
  output logic         index_valid,
  input  logic         index_ready,
  output logic [511:0] index_data,
  output logic [6:0]   index_bytes,
  output logic [31:0]  index_offset,
  output logic [2:0]   index_kind,
  output logic         index_last,

  // credits back to the intake
  output logic         index_release,
  output logic         top_release
);

  localparam int SEPARATOR_DEPTH = 4;
  localparam logic [2:0] KIND_INDEX = 3'd2;
  localparam logic [2:0] KIND_TOP = 3'd3;
  localparam logic [1:0] SOURCE_TOP = 2'd2;

  // separator queue

  logic [SEPARATOR_DEPTH-1:0][191:0] separator_entry_data;
  logic [SEPARATOR_DEPTH-1:0][4:0]   separator_entry_length;
  logic [SEPARATOR_DEPTH-1:0]        separator_clock;
  logic [1:0]   separator_write_pointer;
  logic [1:0]   separator_read_pointer;
  logic [2:0]   separator_count;
  logic [2:0]   separator_count_next;
  logic         separator_push;
  logic         separator_pop;
  logic [191:0] separator_head;
  logic [4:0]   separator_head_length;

  assign separator_push = separator_valid && separator_ready;

  for (genvar entry = 0; entry < SEPARATOR_DEPTH; entry++) begin : g_separator
    logic [191:0] data;
    logic [4:0]   length;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (separator_push && separator_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (separator_clock[entry])
    );

    always_ff @(posedge separator_clock[entry]) begin
      data <= separator_data;
      length <= separator_length;
    end

    assign separator_entry_data[entry] = data;
    assign separator_entry_length[entry] = length;
  end

  assign separator_count_next = separator_count + {2'd0, separator_push} - {2'd0, separator_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      separator_write_pointer <= '0;
      separator_read_pointer <= '0;
      separator_count <= '0;
      separator_ready <= 1'b0;
    end
    else begin
      if (separator_push) begin
        separator_write_pointer <= separator_write_pointer + 2'd1;
      end
      if (separator_pop) begin
        separator_read_pointer <= separator_read_pointer + 2'd1;
      end
      separator_count <= separator_count_next;
      separator_ready <= separator_count_next < 3'(SEPARATOR_DEPTH);
    end
  end

  assign separator_head = separator_entry_data[separator_read_pointer];
  assign separator_head_length = separator_entry_length[separator_read_pointer];

  // slot queue, sized by the writer's credits

  logic [1:0]        slot_entry_empty;
  logic [1:0][39:0]  slot_entry_offset;
  logic [1:0][15:0]  slot_entry_size;
  logic [1:0]        slot_entry_partition_close;
  logic [1:0]        slot_entry_file_close;
  logic [1:0][31:0]  slot_entry_index_offset;
  logic [1:0][31:0]  slot_entry_top_offset;
  logic [1:0]        slot_clock;
  logic              slot_write_pointer;
  logic              slot_read_pointer;
  logic [1:0]        slot_count;
  logic              slot_pop;
  logic              head_empty;
  logic              head_partition_close;
  logic              head_file_close;

  for (genvar entry = 0; entry < 2; entry++) begin : g_slot
    logic        empty;
    logic [39:0] offset;
    logic [15:0] size;
    logic        partition_close;
    logic        file_close;
    logic [31:0] index_base;
    logic [31:0] top_base;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_valid && slot_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[entry])
    );

    always_ff @(posedge slot_clock[entry]) begin
      empty <= slot_empty;
      offset <= slot_offset;
      size <= slot_size;
      partition_close <= slot_partition_close;
      file_close <= slot_file_close;
      index_base <= slot_index_offset;
      top_base <= slot_top_offset;
    end

    assign slot_entry_empty[entry] = empty;
    assign slot_entry_offset[entry] = offset;
    assign slot_entry_size[entry] = size;
    assign slot_entry_partition_close[entry] = partition_close;
    assign slot_entry_file_close[entry] = file_close;
    assign slot_entry_index_offset[entry] = index_base;
    assign slot_entry_top_offset[entry] = top_base;
  end

  assign head_empty = slot_entry_empty[slot_read_pointer];
  assign head_partition_close = slot_entry_partition_close[slot_read_pointer];
  assign head_file_close = slot_entry_file_close[slot_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write_pointer <= 1'b0;
      slot_read_pointer <= 1'b0;
      slot_count <= '0;
      slot_credit <= 1'b0;
    end
    else begin
      if (slot_valid) begin
        slot_write_pointer <= !slot_write_pointer;
      end
      if (slot_pop) begin
        slot_read_pointer <= !slot_read_pointer;
      end
      slot_count <= slot_count + {1'b0, slot_valid} - {1'b0, slot_pop};
      slot_credit <= slot_pop;
    end
  end

  // slot writes: two words a slot, then the top-level slot at a partition close

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_HIGH,
    SLOT_TOP_LOW,
    SLOT_TOP_HIGH,
    SLOT_CLOSE
  } slot_state_t;

  slot_state_t  slot_state;
  logic         open_buffer;
  logic [7:0]   partition_slots;
  logic [7:0]   top_slots;
  logic [191:0] last_separator;
  logic [4:0]   last_length;
  logic         stream_busy;
  logic         slot_start;
  logic         slot_close_ready;
  logic         slot_close;
  logic [2:0]   write_select;
  logic [7:0]   write_address;
  logic [127:0] write_word;

  assign slot_start = slot_state == SLOT_IDLE && slot_count != 2'd0 && !head_empty && separator_count != 3'd0;
  assign slot_close_ready = !stream_busy;
  assign slot_close = slot_state == SLOT_CLOSE && slot_close_ready;
  assign separator_pop = slot_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= SLOT_IDLE;
      open_buffer <= 1'b0;
      partition_slots <= '0;
      top_slots <= '0;
    end
    else begin
      case (slot_state)
        SLOT_IDLE: begin
          if (slot_start) begin
            slot_state <= SLOT_HIGH;
          end
          else if (slot_count != 2'd0 && head_empty && slot_close_ready) begin
            slot_state <= head_partition_close ? SLOT_TOP_LOW : SLOT_CLOSE;
          end
        end
        SLOT_HIGH: begin
          partition_slots <= partition_slots + 8'd1;
          if (head_partition_close) begin
            slot_state <= SLOT_TOP_LOW;
          end
          else if (head_file_close) begin
            slot_state <= SLOT_CLOSE;
          end
          else begin
            slot_state <= SLOT_IDLE;
          end
        end
        SLOT_TOP_LOW: begin
          if (slot_close_ready) begin
            slot_state <= SLOT_TOP_HIGH;
          end
        end
        SLOT_TOP_HIGH: begin
          top_slots <= top_slots + 8'd1;
          slot_state <= SLOT_CLOSE;
        end
        default: begin
          if (slot_close) begin
            if (head_partition_close) begin
              open_buffer <= !open_buffer;
              partition_slots <= '0;
            end
            if (head_file_close) begin
              top_slots <= '0;
            end
            slot_state <= SLOT_IDLE;
          end
        end
      endcase
    end
  end

  assign slot_pop = slot_close
                 || (slot_state == SLOT_HIGH && !head_partition_close && !head_file_close);

  always_ff @(posedge clk) begin
    if (slot_start) begin
      last_separator <= separator_head;
      last_length <= separator_head_length;
    end
  end

  // one word register serves all three memories
  always_comb begin
    write_select = '0;
    write_address = '0;
    write_word = {last_separator[119:0], 3'd0, last_length};
    if (slot_start) begin
      write_select[{1'b0, open_buffer}] = 1'b1;
      write_address = {partition_slots[6:0], 1'b0};
      write_word = {separator_head[119:0], 3'd0, separator_head_length};
    end
    else if (slot_state == SLOT_HIGH) begin
      write_select[{1'b0, open_buffer}] = 1'b1;
      write_address = {partition_slots[6:0], 1'b1};
      write_word = {slot_entry_size[slot_read_pointer], slot_entry_offset[slot_read_pointer], last_separator[191:120]};
    end
    else if (slot_state == SLOT_TOP_LOW && slot_close_ready) begin
      write_select[SOURCE_TOP] = 1'b1;
      write_address = {top_slots[6:0], 1'b0};
    end
    else if (slot_state == SLOT_TOP_HIGH) begin
      write_select[SOURCE_TOP] = 1'b1;
      write_address = {top_slots[6:0], 1'b1};
      write_word = {3'd0, partition_slots, 5'd0, 8'd0, slot_entry_index_offset[slot_read_pointer], last_separator[191:120]};
    end
  end

  // stream jobs and their beats

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_RUN,
    STREAM_WAIT
  } stream_state_t;

  stream_state_t stream_state;
  logic        job_partition;
  logic        job_top;
  logic        job_buffer;
  logic [7:0]  job_partition_slots;
  logic [31:0] job_partition_offset;
  logic [7:0]  job_top_slots;
  logic [31:0] job_top_offset;
  logic [1:0]  stream_source;
  logic        stream_top;
  logic [7:0]  stream_remaining;
  logic [7:0]  stream_address;
  logic [1:0]  stream_lane;
  logic [1:0]  stream_final_lane;
  logic [31:0] stream_offset;
  logic        stream_issue;
  logic        stream_beat_start;
  logic        fetch_valid;
  logic [1:0]  fetch_lane;
  logic        fetch_final;
  logic [1:0]  fetch_source;
  logic        data_valid;
  logic [1:0]  data_lane;
  logic        data_final;
  logic [1:0]  data_source;
  logic [2:0]  read_select;
  logic        transfer;

  assign stream_busy = stream_state != STREAM_IDLE || job_partition || job_top;
  assign transfer = index_valid && index_ready;
  assign stream_beat_start = stream_state == STREAM_RUN && !stream_issue && !fetch_valid && !data_valid && !index_valid;

  always_ff @(posedge clk) begin
    if (slot_close) begin
      job_buffer <= open_buffer;
      job_partition_slots <= partition_slots;
      job_partition_offset <= slot_entry_index_offset[slot_read_pointer];
      job_top_slots <= top_slots;
      job_top_offset <= slot_entry_top_offset[slot_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_state <= STREAM_IDLE;
      job_partition <= 1'b0;
      job_top <= 1'b0;
      stream_issue <= 1'b0;
      index_release <= 1'b0;
      top_release <= 1'b0;
    end
    else begin
      index_release <= 1'b0;
      top_release <= 1'b0;
      if (slot_close) begin
        job_partition <= head_partition_close;
        job_top <= head_file_close;
      end
      case (stream_state)
        STREAM_IDLE: begin
          if (job_partition) begin
            job_partition <= 1'b0;
            if (job_partition_slots == 8'd0) begin
              index_release <= 1'b1;
            end
            else begin
              stream_state <= STREAM_RUN;
            end
          end
          else if (job_top) begin
            job_top <= 1'b0;
            if (job_top_slots == 8'd0) begin
              top_release <= 1'b1;
            end
            else begin
              stream_state <= STREAM_RUN;
            end
          end
        end
        STREAM_RUN: begin
          if (stream_beat_start) begin
            stream_issue <= 1'b1;
          end
          else if (stream_issue && stream_lane == stream_final_lane) begin
            stream_issue <= 1'b0;
          end
          if (transfer && index_last) begin
            stream_state <= STREAM_WAIT;
          end
        end
        default: begin
          index_release <= !stream_top;
          top_release <= stream_top;
          stream_state <= STREAM_IDLE;
        end
      endcase
    end
  end

  // beat bookkeeping
  logic stream_load;
  logic offset_clock;
  logic beat_clock;

  assign stream_load = stream_state == STREAM_IDLE && (job_partition || job_top);

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (stream_load || stream_beat_start),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (stream_beat_start),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (stream_load) begin
      stream_offset <= job_partition ? job_partition_offset : job_top_offset;
    end
    else begin
      stream_offset <= stream_offset + 32'd64;
    end
  end

  always_ff @(posedge beat_clock) begin
    index_bytes <= stream_remaining == 8'd1 ? 7'd32 : 7'd64;
    index_offset <= stream_offset;
    index_kind <= stream_top ? KIND_TOP : KIND_INDEX;
    index_last <= stream_remaining <= 8'd2;
  end

  always_ff @(posedge clk) begin
    if (stream_state == STREAM_IDLE && job_partition) begin
      stream_source <= {1'b0, job_buffer};
      stream_top <= 1'b0;
      stream_remaining <= job_partition_slots;
      stream_address <= '0;
    end
    else if (stream_state == STREAM_IDLE && job_top) begin
      stream_source <= SOURCE_TOP;
      stream_top <= 1'b1;
      stream_remaining <= job_top_slots;
      stream_address <= '0;
    end
    else if (stream_beat_start) begin
      stream_lane <= '0;
      stream_final_lane <= stream_remaining == 8'd1 ? 2'd1 : 2'd3;
      stream_remaining <= stream_remaining == 8'd1 ? 8'd0 : stream_remaining - 8'd2;
    end
    else if (stream_issue) begin
      stream_lane <= stream_lane + 2'd1;
      stream_address <= stream_address + 8'd1;
    end
  end

  // memory read pipeline: command, then data a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
      index_valid <= 1'b0;
    end
    else begin
      fetch_valid <= stream_issue;
      data_valid <= fetch_valid;
      if (data_valid && data_final) begin
        index_valid <= 1'b1;
      end
      else if (transfer) begin
        index_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_lane <= stream_lane;
    fetch_final <= stream_lane == stream_final_lane;
    fetch_source <= stream_source;
    data_lane <= fetch_lane;
    data_final <= fetch_final;
    data_source <= fetch_source;
  end

  always_comb begin
    read_select = '0;
    if (stream_issue) begin
      read_select[stream_source] = 1'b1;
    end
  end

  // memories

  logic [2:0]        memory_enable;
  logic [2:0]        memory_write;
  logic [2:0][7:0]   memory_address;
  logic [127:0]      memory_word;
  logic [2:0][127:0] memory_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= '0;
      memory_write <= '0;
    end
    else begin
      memory_enable <= write_select | read_select;
      memory_write <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 3; memory++) begin
      memory_address[memory] <= write_select[memory] ? write_address : stream_address;
    end
    memory_word <= write_word;
  end

  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    sram_256x128 u_sram (
      .clk          (clk),
      .enable       (memory_enable[memory]),
      .write_enable (memory_write[memory]),
      .address      (memory_address[memory]),
      .write_data   (memory_word),
      .read_data    (memory_read[memory])
    );
  end

  // beat lanes, a word each
  logic [3:0] lane_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid && data_lane == 2'(lane)),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    logic [127:0] word;

    always_ff @(posedge lane_clock[lane]) begin
      word <= data_source == SOURCE_TOP ? memory_read[2] : memory_read[{1'b0, data_source[0]}];
    end

    assign index_data[128 * lane +: 128] = word;
  end

  // slot writes and stream reads never meet on one memory
  assert property (@(posedge clk) disable iff (reset || $time == 0) (write_select & read_select) == 3'd0);

endmodule
