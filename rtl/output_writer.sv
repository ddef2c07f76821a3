module output_writer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // closed blocks from the assembler
  input  logic              done_valid,
  output logic              done_ready,
  input  logic              done_buffer,
  input  logic [11:0]       done_bytes,
  input  logic [11:0]       done_entries,
  input  logic              done_partition_close,
  input  logic              done_file_close,
  input  logic              done_empty,
  input  logic [12:0]       done_block_size,
  input  logic [7:0]        done_partition_blocks,
  input  logic [5:0]        done_restart_interval,
  input  logic [5:0]        done_bits_per_key,

  // block buffer drain
  output logic [1:0]        drain_read,
  output logic [5:0]        drain_address,
  input  logic [1:0][511:0] drain_row,
  output logic [1:0]        buffer_release,

  // filter partitions from the filter engine
  input  logic              filter_drain_valid,
  output logic              filter_drain_ready,
  input  logic [511:0]      filter_drain_data,
  input  logic              filter_drain_last,
  input  logic              intake_waiting,

  // block handles to the index builder
  output logic              slot_valid,
  output logic              slot_empty,
  output logic [39:0]       slot_offset,
  output logic [15:0]       slot_size,
  output logic              slot_partition_close,
  output logic              slot_file_close,
  output logic [31:0]       slot_index_offset,
  output logic [31:0]       slot_top_offset,
  input  logic              slot_credit,

  // index beats from the index builder
  input  logic              index_valid,
  output logic              index_ready,
  input  logic [511:0]      index_data,
  input  logic [6:0]        index_bytes,
  input  logic [31:0]       index_offset,
  input  logic [2:0]        index_kind,
  input  logic              index_last,

  // output stream
  output logic              out_valid,
  input  logic              out_ready,
  output logic [511:0]      out_data,
  output logic [6:0]        out_bytes,
  output logic [31:0]       out_offset,
  output logic [2:0]        out_kind,
  output logic              out_last,

  // events for the control port
  output logic              file_done,
  output logic              block_done,
  output logic [6:0]        output_bytes
);

  localparam logic [2:0] KIND_BLOCK = 3'd0;
  localparam logic [2:0] KIND_FILTER = 3'd1;
  localparam logic [2:0] KIND_TOP = 3'd3;
  localparam logic [2:0] KIND_FOOTER = 3'd4;

  localparam logic [1:0] SLOT_CREDITS = 2'd2;
  // rows are read far enough ahead that a block's crc is ready when its trailer reaches the head
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  localparam logic [31:0] CRC_POLY = 32'h82F6_3B78;
  localparam logic [31:0] CRC_MASK_DELTA = 32'hA282_EAD8;
  localparam logic [63:0] FOOTER_MAGIC = 64'h3152_444C_4254_5353;

  // crc32c tables

  typedef logic [31:0][511:0] row_matrix_t;
  typedef logic [31:0][31:0] state_matrix_t;
  typedef logic [31:0][62:0] reduce_matrix_t;
  typedef logic [63:0][31:0] tail_table_t;

  function automatic logic [31:0] zero_bit(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? CRC_POLY : 32'h0);
  endfunction

  function automatic logic [31:0] zero_bit_inverse(input logic [31:0] state);
    logic [30:0] unfolded;
    unfolded = state[30:0] ^ (state[31] ? CRC_POLY[30:0] : 31'h0);
    return {unfolded, state[31]};
  endfunction

  // column j is the state that data bit j alone leaves after 512 bits
  function automatic row_matrix_t row_matrix();
    row_matrix_t matrix;
    logic [31:0] column;
    column = CRC_POLY;
    for (int bit_index = 511; bit_index >= 0; bit_index--) begin
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        matrix[out_bit][bit_index] = column[out_bit];
      end
      column = zero_bit(column);
    end
    return matrix;
  endfunction

  function automatic logic [31:0] zero_row(input logic [31:0] state);
    logic [31:0] result;
    result = state;
    for (int step = 0; step < 512; step++) begin
      result = zero_bit(result);
    end
    return result;
  endfunction

  function automatic state_matrix_t state_matrix();
    state_matrix_t matrix;
    logic [31:0] column;
    for (int in_bit = 0; in_bit < 32; in_bit++) begin
      column = zero_row(32'h1 << in_bit);
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        matrix[out_bit][in_bit] = column[out_bit];
      end
    end
    return matrix;
  endfunction

  // the state is reflected: bit i holds the coefficient of x^(31-i)
  function automatic reduce_matrix_t reduce_matrix();
    reduce_matrix_t matrix;
    logic [31:0] power;
    matrix = '0;
    power = 32'h8000_0000;
    for (int degree = 0; degree < 63; degree++) begin
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        matrix[out_bit][degree] = power[out_bit];
      end
      power = zero_bit(power);
    end
    return matrix;
  endfunction

  // x^(-8z) for the z padding bytes after the type byte, x^8 for a full row
  function automatic tail_table_t tail_table();
    tail_table_t table_value;
    logic [31:0] factor;
    for (int tail = 0; tail < 64; tail++) begin
      factor = 32'h8000_0000;
      if (tail == 0) begin
        for (int step = 0; step < 8; step++) begin
          factor = zero_bit(factor);
        end
      end
      else begin
        for (int step = 0; step < 8 * (63 - tail); step++) begin
          factor = zero_bit_inverse(factor);
        end
      end
      table_value[tail] = factor;
    end
    return table_value;
  endfunction

  localparam row_matrix_t ROW_MATRIX = row_matrix();
  localparam state_matrix_t STATE_MATRIX = state_matrix();
  localparam reduce_matrix_t REDUCE_MATRIX = reduce_matrix();
  localparam tail_table_t TAIL_TABLE = tail_table();
  localparam logic [31:0] INITIAL_STEP = zero_row(32'hFFFF_FFFF);

  // event register

  logic        event_valid;
  logic        event_buffer;
  logic [12:0] event_size;
  logic [11:0] event_bytes;
  logic [11:0] event_entries;
  logic        event_partition_close;
  logic        event_file_close;
  logic        event_empty;
  logic [12:0] event_block_size;
  logic [7:0]  event_partition_blocks;
  logic [5:0]  event_restart_interval;
  logic [5:0]  event_bits_per_key;
  logic        event_load;
  logic        event_clock;
  logic        footer_pending;

  // the footer reads the configuration from here, so the next file waits
  assign done_ready = !event_valid && !footer_pending;
  assign event_load = done_valid && done_ready;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_buffer <= done_buffer;
    event_size <= {1'b0, done_bytes} + 13'd5;
    event_bytes <= done_bytes;
    event_entries <= done_entries;
    event_partition_close <= done_partition_close;
    event_file_close <= done_file_close;
    event_empty <= done_empty;
    event_block_size <= done_block_size;
    event_partition_blocks <= done_partition_blocks;
    event_restart_interval <= done_restart_interval;
    event_bits_per_key <= done_bits_per_key;
  end

  // offset allocation

  typedef enum logic [2:0] {
    ALLOCATE_IDLE,
    ALLOCATE_FILTER,
    ALLOCATE_INDEX,
    ALLOCATE_TOP,
    ALLOCATE_SEND
  } allocate_state_t;

  allocate_state_t allocate_state;
  logic [31:0] file_offset;
  logic [31:0] file_addend;
  logic [7:0]  file_partitions;
  logic [14:0] file_blocks;
  logic [23:0] file_records;
  logic [7:0]  partition_blocks;
  logic [1:0]  slot_credits;
  logic        allocate_start;
  logic        filter_pending;
  logic [31:0] filter_offset;
  logic [31:0] index_base;
  logic [31:0] top_base;
  logic        job_valid;
  logic        job_buffer;
  logic [11:0] job_bytes;
  logic [31:0] job_offset;
  logic        job_take;
  logic        job_direct;
  logic        sequence_load;
  logic        filter_pick;
  logic        footer_pick;
  logic        filter_advance;

  // a new file waits for the previous footer, a partition for the previous filter
  assign allocate_start = allocate_state == ALLOCATE_IDLE
                       && event_valid
                       && !footer_pending
                       && !(event_partition_close && filter_pending)
                       && (event_empty || !job_valid)
                       && slot_credits != 2'd0;

  always_comb begin
    case (allocate_state)
      ALLOCATE_IDLE: file_addend = {19'd0, event_size};
      ALLOCATE_FILTER: file_addend = 32'd16384;
      ALLOCATE_INDEX: file_addend = {19'd0, partition_blocks, 5'd0};
      default: file_addend = {19'd0, file_partitions, 5'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_state <= ALLOCATE_IDLE;
      event_valid <= 1'b0;
      file_offset <= '0;
      file_partitions <= '0;
      file_blocks <= '0;
      file_records <= '0;
      partition_blocks <= '0;
      footer_pending <= 1'b0;
      job_valid <= 1'b0;
      slot_valid <= 1'b0;
    end
    else begin
      slot_valid <= 1'b0;
      if (event_load) begin
        event_valid <= 1'b1;
      end
      if (job_take) begin
        job_valid <= 1'b0;
      end
      case (allocate_state)
        ALLOCATE_IDLE: begin
          if (allocate_start) begin
            if (!event_empty) begin
              file_offset <= file_offset + file_addend;
              file_blocks <= file_blocks + 15'd1;
              file_records <= file_records + {12'd0, event_entries};
              partition_blocks <= partition_blocks + 8'd1;
              job_valid <= !job_direct;
            end
            if (event_partition_close) begin
              allocate_state <= ALLOCATE_FILTER;
            end
            else if (event_file_close) begin
              allocate_state <= ALLOCATE_TOP;
            end
            else begin
              allocate_state <= ALLOCATE_SEND;
            end
          end
        end
        ALLOCATE_FILTER: begin
          file_offset <= file_offset + file_addend;
          file_partitions <= file_partitions + 8'd1;
          allocate_state <= ALLOCATE_INDEX;
        end
        ALLOCATE_INDEX: begin
          file_offset <= file_offset + file_addend;
          allocate_state <= event_file_close ? ALLOCATE_TOP : ALLOCATE_SEND;
        end
        ALLOCATE_TOP: begin
          file_offset <= file_offset + file_addend;
          allocate_state <= ALLOCATE_SEND;
        end
        default: begin
          slot_valid <= 1'b1;
          event_valid <= 1'b0;
          footer_pending <= event_file_close;
          if (event_partition_close) begin
            partition_blocks <= '0;
          end
          allocate_state <= ALLOCATE_IDLE;
        end
      endcase
      if (footer_pick) begin
        footer_pending <= 1'b0;
        file_offset <= '0;
        file_partitions <= '0;
        file_blocks <= '0;
        file_records <= '0;
      end
    end
  end

  logic job_clock;
  logic index_base_clock;
  logic top_base_clock;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (allocate_start && !event_empty),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  clock_gate u_index_base_gate (
    .clk         (clk),
    .enable      (allocate_state == ALLOCATE_INDEX),
    .test_enable (scan_en),
    .gated_clk   (index_base_clock)
  );

  clock_gate u_top_base_gate (
    .clk         (clk),
    .enable      (allocate_state == ALLOCATE_TOP),
    .test_enable (scan_en),
    .gated_clk   (top_base_clock)
  );

  always_ff @(posedge job_clock) begin
    job_buffer <= event_buffer;
    job_bytes <= event_bytes;
    job_offset <= file_offset;
  end

  always_ff @(posedge index_base_clock) begin
    index_base <= file_offset;
  end

  always_ff @(posedge top_base_clock) begin
    top_base <= file_offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_pending <= 1'b0;
    end
    else if (allocate_state == ALLOCATE_FILTER) begin
      filter_pending <= 1'b1;
    end
    else if (filter_advance) begin
      filter_pending <= 1'b0;
    end
  end

  logic filter_offset_clock;

  clock_gate u_filter_offset_gate (
    .clk         (clk),
    .enable      (allocate_state == ALLOCATE_FILTER || filter_pick),
    .test_enable (scan_en),
    .gated_clk   (filter_offset_clock)
  );

  always_ff @(posedge filter_offset_clock) begin
    if (allocate_state == ALLOCATE_FILTER) begin
      filter_offset <= file_offset;
    end
    else begin
      filter_offset <= filter_offset + 32'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_credits <= SLOT_CREDITS;
    end
    else begin
      slot_credits <= slot_credits - {1'b0, slot_valid} + {1'b0, slot_credit};
    end
  end

  // the slot fields stay put until the next allocation starts
  assign slot_empty = event_empty;
  assign slot_offset = {8'd0, job_offset};
  assign slot_size = {3'd0, event_size};
  assign slot_partition_close = event_partition_close;
  assign slot_file_close = event_file_close;
  assign slot_index_offset = index_base;
  assign slot_top_offset = top_base;

  // drain sequencer

  logic        sequence_active;
  logic        sequence_trailer;
  logic        sequence_buffer;
  logic [5:0]  sequence_row;
  logic [5:0]  sequence_last_row;
  logic [5:0]  sequence_tail;
  logic [31:0] sequence_offset;
  logic        sequence_last;
  logic [6:0]  sequence_bytes;
  logic        issue_space;
  logic        issue_row;
  logic        issue_trailer;

  logic        issue_valid;
  logic        issue_is_trailer;
  logic        issue_buffer;
  logic [6:0]  issue_bytes;
  logic [31:0] issue_offset;
  logic        issue_first;
  logic        issue_last;
  logic [5:0]  issue_tail;

  logic        read_valid;
  logic        read_is_trailer;
  logic [6:0]  read_bytes;
  logic [31:0] read_offset;
  logic        read_first;
  logic        read_last;
  logic [5:0]  read_tail;
  logic [1:0][63:0] read_select;

  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS:0] queue_count_next;
  logic        queue_pick;

  assign issue_space = ({1'b0, queue_count} + (QUEUE_BITS + 2)'(issue_valid) + (QUEUE_BITS + 2)'(read_valid)) < (QUEUE_BITS + 2)'(QUEUE_DEPTH);
  assign issue_row = sequence_active && !sequence_trailer && issue_space;
  assign issue_trailer = sequence_active && sequence_trailer && issue_space;
  assign job_take = job_valid && (!sequence_active || issue_trailer);
  // a block goes straight to a sequencer that is free, a cycle ahead of the job register
  assign job_direct = allocate_start && !event_empty && (!sequence_active || issue_trailer);
  assign sequence_load = job_take || job_direct;
  assign sequence_last = sequence_row == sequence_last_row;
  assign sequence_bytes = (sequence_last && sequence_tail != 6'd0) ? {1'b0, sequence_tail} : 7'd64;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      sequence_trailer <= 1'b0;
    end
    else if (sequence_load) begin
      sequence_active <= 1'b1;
      sequence_trailer <= 1'b0;
    end
    else if (issue_trailer) begin
      sequence_active <= 1'b0;
    end
    else if (issue_row && sequence_last) begin
      sequence_trailer <= 1'b1;
    end
  end

  logic sequence_clock;
  logic job_fields_clock;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load || issue_row),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  clock_gate u_job_fields_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (job_fields_clock)
  );

  logic [11:0] load_bytes;

  assign load_bytes = job_valid ? job_bytes : event_bytes;

  always_ff @(posedge job_fields_clock) begin
    sequence_buffer <= job_valid ? job_buffer : event_buffer;
    sequence_last_row <= load_bytes[11:6] - {5'd0, load_bytes[5:0] == 6'd0};
    sequence_tail <= load_bytes[5:0];
  end

  always_ff @(posedge sequence_clock) begin
    if (sequence_load) begin
      sequence_row <= '0;
      sequence_offset <= job_valid ? job_offset : file_offset;
    end
    else begin
      sequence_row <= sequence_row + 6'd1;
      sequence_offset <= sequence_offset + {25'd0, sequence_bytes};
    end
  end

  // a buffer is released up to two cycles before its last row is read, when
  // the queue is sure to take the rows left, because a new block's first
  // write reaches the buffer three cycles after the release
  logic [QUEUE_BITS+1:0] queue_ahead;
  logic                  release_ahead;
  logic                  release_row;
  logic                  sequence_released;

  assign queue_ahead = {1'b0, queue_count_next} + (QUEUE_BITS + 2)'(issue_valid);
  assign release_ahead = issue_row
                      && ((sequence_row + 6'd2 == sequence_last_row && queue_ahead + (QUEUE_BITS + 2)'(2) < (QUEUE_BITS + 2)'(QUEUE_DEPTH))
                          || (sequence_row + 6'd1 == sequence_last_row && queue_ahead + (QUEUE_BITS + 2)'(1) < (QUEUE_BITS + 2)'(QUEUE_DEPTH)));
  assign release_row = (release_ahead || (issue_row && sequence_last)) && !sequence_released;

  always_ff @(posedge clk) begin
    if (reset || sequence_load) begin
      sequence_released <= 1'b0;
    end
    else if (release_ahead) begin
      sequence_released <= 1'b1;
    end
  end

  // read issue, one cycle ahead of the buffer data
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      drain_read <= '0;
      read_valid <= 1'b0;
      buffer_release <= '0;
    end
    else begin
      issue_valid <= issue_row || issue_trailer;
      drain_read[0] <= issue_row && !sequence_buffer;
      drain_read[1] <= issue_row && sequence_buffer;
      read_valid <= issue_valid;
      buffer_release[0] <= release_row && !sequence_buffer;
      buffer_release[1] <= release_row && sequence_buffer;
    end
  end

  always_ff @(posedge clk) begin
    drain_address <= sequence_row;
    issue_is_trailer <= issue_trailer;
    issue_buffer <= sequence_buffer;
    issue_bytes <= issue_trailer ? 7'd5 : sequence_bytes;
    issue_offset <= sequence_offset;
    issue_first <= sequence_row == 6'd0;
    issue_last <= sequence_last;
    issue_tail <= sequence_tail;
    read_is_trailer <= issue_is_trailer;
    read_bytes <= issue_bytes;
    read_offset <= issue_offset;
    read_first <= issue_first;
    read_last <= issue_last;
    read_tail <= issue_tail;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      read_select[0][byte_index] <= !issue_buffer && 7'(byte_index) < issue_bytes;
      read_select[1][byte_index] <= issue_buffer && 7'(byte_index) < issue_bytes;
    end
  end

  // row select and byte mask, zero beyond the block so the crc sees the type byte.
  // the byte selects are decoded a cycle early, which leaves one gate after the macros
  logic [511:0] row_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      row_data[8 * byte_index +: 8] = ({8{read_select[0][byte_index]}} & drain_row[0][8 * byte_index +: 8])
                                    | ({8{read_select[1][byte_index]}} & drain_row[1][8 * byte_index +: 8]);
    end
  end

  // beat queue

  logic [QUEUE_DEPTH-1:0][511:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_trailer;
  logic [QUEUE_DEPTH-1:0][6:0]   queue_bytes;
  logic [QUEUE_DEPTH-1:0][31:0]  queue_offset;
  logic [QUEUE_DEPTH-1:0]        queue_clock;
  logic [QUEUE_BITS-1:0]         queue_write_pointer;
  logic [QUEUE_BITS-1:0]         queue_read_pointer;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && queue_write_pointer == QUEUE_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[entry])
    );

    logic [511:0] data;
    logic         trailer;
    logic [6:0]   bytes;
    logic [31:0]  offset;

    always_ff @(posedge queue_clock[entry]) begin
      data <= row_data;
      trailer <= read_is_trailer;
      bytes <= read_bytes;
      offset <= read_offset;
    end

    assign queue_data[entry] = data;
    assign queue_trailer[entry] = trailer;
    assign queue_bytes[entry] = bytes;
    assign queue_offset[entry] = offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end
    else begin
      if (read_valid) begin
        queue_write_pointer <= queue_write_pointer + QUEUE_BITS'(1);
      end
      if (queue_pick) begin
        queue_read_pointer <= queue_read_pointer + QUEUE_BITS'(1);
      end
      queue_count <= queue_count_next;
    end
  end

  // crc32c: row contribution, accumulate, tail correction, reduction and mask

  logic [511:0] crc_row;
  logic         crc_row_clock;
  logic         crc_row_valid;
  logic         crc_row_first;
  logic         crc_row_last;
  logic [5:0]   crc_row_tail;
  logic [31:0]  crc_row_step;
  logic         crc_sum_clock;
  logic         crc_sum_valid;
  logic         crc_sum_first;
  logic         crc_sum_last;
  logic [5:0]   crc_sum_tail;
  logic [31:0]  crc_sum;
  logic         crc_state_clock;
  logic [31:0]  crc_state;
  logic [31:0]  crc_state_next;
  logic [31:0]  crc_state_step;
  logic         crc_result_clock;
  logic [31:0]  crc_result;
  logic [31:0]  crc_factor;
  logic         crc_final_valid;
  logic         crc_final_clock;
  logic [62:0]  crc_polynomial;
  logic [62:0]  crc_polynomial_held;
  logic         crc_product_valid;
  logic         crc_product_clock;
  logic [31:0]  crc_product;
  logic [31:0]  crc_product_held;
  logic [31:0]  crc_inverted;
  logic [31:0]  crc_masked;
  logic         trailer_push;
  logic [62:0][31:0] crc_terms;

  clock_gate u_crc_row_gate (
    .clk         (clk),
    .enable      (read_valid && !read_is_trailer),
    .test_enable (scan_en),
    .gated_clk   (crc_row_clock)
  );

  always_ff @(posedge crc_row_clock) begin
    crc_row <= row_data;
    crc_row_first <= read_first;
    crc_row_last <= read_last;
    crc_row_tail <= read_tail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_row_valid <= 1'b0;
      crc_sum_valid <= 1'b0;
      crc_final_valid <= 1'b0;
      crc_product_valid <= 1'b0;
      trailer_push <= 1'b0;
    end
    else begin
      crc_row_valid <= read_valid && !read_is_trailer;
      crc_sum_valid <= crc_row_valid;
      crc_final_valid <= crc_sum_valid && crc_sum_last;
      crc_product_valid <= crc_final_valid;
      trailer_push <= crc_product_valid;
    end
  end

  always_comb begin
    for (int out_bit = 0; out_bit < 32; out_bit++) begin
      crc_row_step[out_bit] = ^(crc_row & ROW_MATRIX[out_bit]);
      crc_state_step[out_bit] = ^(crc_state & STATE_MATRIX[out_bit]);
    end
  end

  // row contribution
  clock_gate u_crc_sum_gate (
    .clk         (clk),
    .enable      (crc_row_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_sum_clock)
  );

  always_ff @(posedge crc_sum_clock) begin
    crc_sum <= crc_row_step;
    crc_sum_first <= crc_row_first;
    crc_sum_last <= crc_row_last;
    crc_sum_tail <= crc_row_tail;
  end

  // accumulate, with a copy of the last row's state for the product
  assign crc_state_next = (crc_sum_first ? INITIAL_STEP : crc_state_step) ^ crc_sum;

  clock_gate u_crc_state_gate (
    .clk         (clk),
    .enable      (crc_sum_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_state_clock)
  );

  clock_gate u_crc_result_gate (
    .clk         (clk),
    .enable      (crc_sum_valid && crc_sum_last),
    .test_enable (scan_en),
    .gated_clk   (crc_result_clock)
  );

  always_ff @(posedge crc_state_clock) begin
    crc_state <= crc_state_next;
  end

  always_ff @(posedge crc_result_clock) begin
    crc_result <= crc_state_next;
    crc_factor <= TAIL_TABLE[crc_sum_tail];
  end

  // carry-less product of two reflected polynomials
  always_comb begin
    crc_terms = '0;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      for (int factor_bit = 0; factor_bit < 32; factor_bit++) begin
        crc_terms[62 - state_bit - factor_bit][state_bit] = crc_result[state_bit] & crc_factor[factor_bit];
      end
    end
    for (int degree = 0; degree < 63; degree++) begin
      crc_polynomial[degree] = ^crc_terms[degree];
    end
  end

  clock_gate u_crc_final_gate (
    .clk         (clk),
    .enable      (crc_final_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_final_clock)
  );

  always_ff @(posedge crc_final_clock) begin
    crc_polynomial_held <= crc_polynomial;
  end

  // reduce modulo the polynomial, then mask a cycle later
  always_comb begin
    for (int out_bit = 0; out_bit < 32; out_bit++) begin
      crc_product[out_bit] = ^(crc_polynomial_held & REDUCE_MATRIX[out_bit]);
    end
  end

  clock_gate u_crc_product_gate (
    .clk         (clk),
    .enable      (crc_product_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_product_clock)
  );

  always_ff @(posedge crc_product_clock) begin
    crc_product_held <= crc_product;
  end

  assign crc_inverted = ~crc_product_held;
  assign crc_masked = {crc_inverted[14:0], crc_inverted[31:15]} + CRC_MASK_DELTA;

  // finished crcs in block order; every one waits behind a trailer entry of the beat queue, so the
  // queue's depth bounds them
  localparam int TRAILER_DEPTH = QUEUE_DEPTH;
  localparam int TRAILER_BITS = QUEUE_BITS;

  logic [TRAILER_DEPTH-1:0][31:0] trailer_value;
  logic [TRAILER_BITS:0]          trailer_count;
  logic [TRAILER_BITS:0]          trailer_count_next;
  logic [TRAILER_BITS-1:0]        trailer_write_pointer;
  logic [TRAILER_BITS-1:0]        trailer_read_pointer;
  logic                           trailer_pop;
  logic [TRAILER_DEPTH-1:0]       trailer_clock;
  logic [31:0]                    trailer_masked;

  for (genvar entry = 0; entry < TRAILER_DEPTH; entry++) begin : g_trailer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (trailer_push && trailer_write_pointer == TRAILER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (trailer_clock[entry])
    );

    logic [31:0] value;

    always_ff @(posedge trailer_clock[entry]) begin
      value <= crc_masked;
    end

    assign trailer_value[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trailer_count <= '0;
      trailer_write_pointer <= '0;
      trailer_read_pointer <= '0;
    end
    else begin
      if (trailer_push) begin
        trailer_write_pointer <= trailer_write_pointer + TRAILER_BITS'(1);
      end
      if (trailer_pop) begin
        trailer_read_pointer <= trailer_read_pointer + TRAILER_BITS'(1);
      end
      trailer_count <= trailer_count_next;
    end
  end

  // a trailer can go out in the cycle its crc is pushed, straight from the mask
  assign trailer_masked = trailer_count == '0 ? crc_masked : trailer_value[trailer_read_pointer];

  // filter and index beats

  logic         filter_held_valid;
  logic [511:0] filter_held_data;
  logic         filter_held_last;
  logic         filter_load;
  logic         filter_clock;
  logic         index_held_valid;
  logic [511:0] index_held_data;
  logic [6:0]   index_held_bytes;
  logic [31:0]  index_held_offset;
  logic [2:0]   index_held_kind;
  logic         index_held_last;
  logic         index_load;
  logic         index_clock;
  logic         index_pick;
  logic         top_done;

  assign filter_drain_ready = !filter_held_valid || filter_pick;
  assign filter_load = filter_drain_valid && filter_drain_ready;
  assign filter_advance = filter_pick && filter_held_last;
  assign index_ready = !index_held_valid;
  assign index_load = index_valid && !index_held_valid;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_load),
    .test_enable (scan_en),
    .gated_clk   (filter_clock)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge filter_clock) begin
    filter_held_data <= filter_drain_data;
    filter_held_last <= filter_drain_last;
  end

  always_ff @(posedge index_clock) begin
    index_held_data <= index_data;
    index_held_bytes <= index_bytes;
    index_held_offset <= index_offset;
    index_held_kind <= index_kind;
    index_held_last <= index_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_held_valid <= 1'b0;
      index_held_valid <= 1'b0;
      top_done <= 1'b0;
    end
    else begin
      if (filter_load) begin
        filter_held_valid <= 1'b1;
      end
      else if (filter_pick) begin
        filter_held_valid <= 1'b0;
      end
      if (index_load) begin
        index_held_valid <= 1'b1;
      end
      else if (index_pick) begin
        index_held_valid <= 1'b0;
      end
      if (index_pick && index_held_last && index_held_kind == KIND_TOP) begin
        top_done <= 1'b1;
      end
      else if (footer_pick) begin
        top_done <= 1'b0;
      end
    end
  end

  // arbitration: index, then blocks, then filter, footer when the file is out

  logic         skid_valid;
  logic         queue_head_trailer;
  logic         queue_eligible;
  logic         filter_eligible;
  logic         footer_ready;
  logic         beat_push;
  logic [511:0] beat_data;
  logic [6:0]   beat_bytes;
  logic [31:0]  beat_offset;
  logic [2:0]   beat_kind;
  logic         beat_last;
  logic         beat_block_end;
  logic [511:0] footer_data;

  // head state is registered, so the picks and the filter ready are a few gates from flops
  logic [QUEUE_BITS-1:0] queue_head_next;
  logic       queue_head_trailer_next;

  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(read_valid) - (QUEUE_BITS + 1)'(queue_pick);
  assign queue_head_next = queue_read_pointer + QUEUE_BITS'(queue_pick);
  assign trailer_count_next = trailer_count + (TRAILER_BITS + 1)'(trailer_push) - (TRAILER_BITS + 1)'(trailer_pop);
  assign queue_head_trailer_next = (queue_count - (QUEUE_BITS + 1)'(queue_pick)) == '0 ? read_is_trailer : queue_trailer[queue_head_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_eligible <= 1'b0;
    end
    else begin
      queue_eligible <= queue_count_next != '0 && (!queue_head_trailer_next || trailer_count_next != '0 || crc_product_valid);
    end
    queue_head_trailer <= queue_head_trailer_next;
  end
  assign filter_eligible = filter_held_valid && filter_pending;
  assign footer_ready = footer_pending
                     && !job_valid
                     && !sequence_active
                     && !issue_valid
                     && !read_valid
                     && queue_count == '0
                     && !filter_pending
                     && (top_done || file_partitions == 8'd0);

  // While the intake waits, the filter goes ahead of the blocks so that its set is clear before the next
  // partition closes. Between blocks a pending filter then holds the next block back, even in a cycle in
  // which its next beat is not yet there. Within a block it goes ahead only once it has been pending for
  // FILTER_PATIENCE cycles. It never goes ahead of, or within, a block that the writer already held when it
  // became pending, queued or going out: those are the closing partition's own blocks, whose buffers the
  // intake may be waiting for, and they take at most a few dozen cycles more.
  // Both decisions are registered from the next state, so the picks stay a few gates from flops
  localparam int FILTER_PATIENCE = 32;
  localparam int AGE_BITS = $clog2(FILTER_PATIENCE);
  logic                block_open;
  logic [3:0]          writer_blocks;
  logic [3:0]          closing_blocks;
  logic [AGE_BITS-1:0] filter_age;
  logic                filter_late;
  logic                block_open_next;
  logic [3:0]          writer_blocks_next;
  logic [3:0]          closing_blocks_next;
  logic                filter_late_next;
  logic                filter_pending_next;
  logic                filter_between;
  logic                filter_within;

  always_comb begin
    block_open_next = queue_pick ? !queue_head_trailer : block_open;
    filter_pending_next = allocate_state == ALLOCATE_FILTER || (filter_pending && !filter_advance);
    writer_blocks_next = writer_blocks + 4'(allocate_start && !event_empty) - 4'(trailer_pop);
    if (allocate_state == ALLOCATE_FILTER) begin
      closing_blocks_next = writer_blocks - 4'(trailer_pop);
    end
    else begin
      closing_blocks_next = closing_blocks - 4'(trailer_pop && closing_blocks != 4'd0);
    end
    if (!filter_pending) begin
      filter_late_next = 1'b0;
    end
    else begin
      filter_late_next = filter_late || filter_age == AGE_BITS'(FILTER_PATIENCE - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      writer_blocks <= '0;
      closing_blocks <= '0;
      filter_age <= '0;
      filter_late <= 1'b0;
      filter_between <= 1'b0;
      filter_within <= 1'b0;
    end
    else begin
      block_open <= block_open_next;
      writer_blocks <= writer_blocks_next;
      closing_blocks <= closing_blocks_next;
      filter_late <= filter_late_next;
      if (!filter_pending) begin
        filter_age <= '0;
      end
      else if (!filter_late) begin
        filter_age <= filter_age + AGE_BITS'(1);
      end
      filter_between <= intake_waiting && !block_open_next && filter_pending_next && closing_blocks_next == 4'd0;
      filter_within <= intake_waiting && filter_late_next && closing_blocks_next == 4'd0;
    end
  end

  assign index_pick = !skid_valid && index_held_valid;
  assign filter_pick = !skid_valid && !index_held_valid && filter_eligible
                    && (filter_between || filter_within || !queue_eligible);
  assign queue_pick = !skid_valid && !index_held_valid && queue_eligible
                   && !filter_between && !(filter_within && filter_eligible);
  assign footer_pick = !skid_valid && !index_held_valid && !queue_eligible && !filter_eligible && footer_ready;
  assign trailer_pop = queue_pick && queue_head_trailer;
  assign beat_push = queue_pick || index_pick || filter_pick || footer_pick;

  always_comb begin
    footer_data = '0;
    footer_data[31:0] = top_base;
    footer_data[95:64] = {19'd0, file_partitions, 5'd0};
    footer_data[103:96] = file_partitions;
    footer_data[142:128] = file_blocks;
    footer_data[183:160] = file_records;
    footer_data[197:192] = event_bits_per_key;
    footer_data[205:200] = event_restart_interval;
    footer_data[220:208] = event_block_size;
    footer_data[231:224] = event_partition_blocks;
    footer_data[511:448] = FOOTER_MAGIC;
  end

  always_comb begin
    if (queue_pick) begin
      beat_data = queue_data[queue_read_pointer];
      if (queue_head_trailer) begin
        beat_data[39:0] = {trailer_masked, 8'h00};
      end
      beat_bytes = queue_bytes[queue_read_pointer];
      beat_offset = queue_offset[queue_read_pointer];
      beat_kind = KIND_BLOCK;
      beat_last = 1'b0;
    end
    else if (index_pick) begin
      beat_data = index_held_data;
      beat_bytes = index_held_bytes;
      beat_offset = index_held_offset;
      beat_kind = index_held_kind;
      beat_last = 1'b0;
    end
    else if (filter_pick) begin
      beat_data = filter_held_data;
      beat_bytes = 7'd64;
      beat_offset = filter_offset;
      beat_kind = KIND_FILTER;
      beat_last = 1'b0;
    end
    else begin
      beat_data = footer_data;
      beat_bytes = 7'd64;
      beat_offset = file_offset;
      beat_kind = KIND_FOOTER;
      beat_last = 1'b1;
    end
    beat_block_end = trailer_pop;
  end

  // output register with a skid entry, so nothing upstream waits on out_ready

  logic [511:0] skid_data;
  logic [6:0]   skid_bytes;
  logic [31:0]  skid_offset;
  logic [2:0]   skid_kind;
  logic         skid_last;
  logic         skid_block_end;
  logic         out_block_end;
  logic         output_load;
  logic         output_take;
  logic         skid_clock;
  logic         transfer;

  assign output_load = !out_valid || out_ready;
  assign output_take = output_load && (skid_valid || beat_push);
  assign transfer = out_valid && out_ready;

  // the output registers take an enable rather than a clock gate: out_ready arrives late in the cycle, and
  // a gate over these registers sits far up the clock tree, where its enable would have to settle early
  always_ff @(posedge clk) begin
    if (output_take) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_bytes <= skid_bytes;
        out_offset <= skid_offset;
        out_kind <= skid_kind;
        out_last <= skid_last;
        out_block_end <= skid_block_end;
      end
      else begin
        out_data <= beat_data;
        out_bytes <= beat_bytes;
        out_offset <= beat_offset;
        out_kind <= beat_kind;
        out_last <= beat_last;
        out_block_end <= beat_block_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (output_load) begin
      out_valid <= skid_valid || beat_push;
      skid_valid <= 1'b0;
    end
    else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid entry loads with every pushed beat, since it is read only while skid_valid is set; its gate
  // then needs no out_ready
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_bytes <= beat_bytes;
    skid_offset <= beat_offset;
    skid_kind <= beat_kind;
    skid_last <= beat_last;
    skid_block_end <= beat_block_end;
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      file_done <= 1'b0;
      block_done <= 1'b0;
      output_bytes <= '0;
    end
    else begin
      file_done <= transfer && out_last;
      block_done <= transfer && out_block_end;
      output_bytes <= transfer ? out_bytes : 7'd0;
    end
  end

  // never more trailers or beats than the queue can hold
  assert property (@(posedge clk) disable iff (reset || $time == 0) !(trailer_push && trailer_count == (TRAILER_BITS + 1)'(TRAILER_DEPTH) && !trailer_pop));
  assert property (@(posedge clk) disable iff (reset || $time == 0) !(read_valid && queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH) && !queue_pick));

  // the block counts neither wrap nor fall below zero
  assert property (@(posedge clk) disable iff (reset || $time == 0) !(writer_blocks == 4'd15 && allocate_start && !event_empty && !trailer_pop));
  assert property (@(posedge clk) disable iff (reset || $time == 0) !(writer_blocks == 4'd0 && trailer_pop));
  assert property (@(posedge clk) disable iff (reset || $time == 0) closing_blocks <= writer_blocks);

endmodule
