module filter_bank #(
  parameter int RECORD_LANES = 2,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             request_set,
  input  logic [RECORD_LANES-1:0]          request_valid,
  input  logic [RECORD_LANES-1:0][7:0]     request_word,
  input  logic [RECORD_LANES-1:0][35:0]    request_bits,
  input  logic [1:0]                       clear_write,
  input  logic [1:0]                       drain_read,
  input  logic [7:0]                       row,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  output logic [1:0]                       set_busy,
  output logic [1:0][63:0]                 read_data
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  function automatic logic [63:0] bit_mask(input logic [35:0] bits);
    logic [63:0] mask;
    mask = '0;
    for (int field = 0; field < 6; field++) begin
      mask[bits[6 * field +: 6]] = 1'b1;
    end
    return mask;
  endfunction

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_set;
  logic [7:0]             entry_word [QUEUE_DEPTH];
  logic [35:0]            entry_bits [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] head;
  logic [COUNT_BITS-1:0]  count;
  logic                   write_phase;
  logic                   compare_phase;
  logic                   flight_set;
  logic [7:0]             flight_word;
  logic [63:0]            flight_mask;

  assign queue_count = count;

  // head entry, its set and word held in registers for the compare
  logic                   head_set;
  logic [7:0]             head_word;
  logic [35:0]            head_bits;
  logic [QUEUE_DEPTH-1:0] head_second;
  logic                   second_set;
  logic [7:0]             second_word;
  logic                   read_now;

  assign head_second = {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};

  always_comb begin
    head_bits = '0;
    second_set = 1'b0;
    second_word = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_bits |= head[e] ? entry_bits[e] : '0;
      second_set |= head_second[e] & entry_set[e];
      second_word |= head_second[e] ? entry_word[e] : '0;
    end
  end

  assign read_now = (count != '0) && !write_phase;

  // the word in flight is the head while it is read and the flight register
  // while it is written back, and a request for it joins the write data so
  // that no bit set between the read and the write-back is lost
  // compare_phase is a copy of write_phase that keeps the compare off the
  // phase's other loads
  logic [7:0]              target_word;
  logic [RECORD_LANES-1:0] hit;
  logic [63:0]             merge_mask;

  assign target_word = write_phase ? flight_word : head_word;

  always_comb begin
    merge_mask = '0;
    for (int l = 0; l < RECORD_LANES; l++) begin
      hit[l] = request_valid[l]
               && ((compare_phase && request_set == flight_set && request_word[l] == flight_word)
                   || (read_now && request_set == head_set && request_word[l] == head_word));
      merge_mask |= hit[l] ? bit_mask(request_bits[l]) : '0;
    end
  end

  // new entries at the tail
  logic [RECORD_LANES-1:0]                  allocate;
  logic [RECORD_LANES-1:0][QUEUE_DEPTH-1:0] slot;
  logic [QUEUE_DEPTH-1:0]                   tail_second;
  logic [QUEUE_DEPTH-1:0]                   tail_third;
  logic [QUEUE_DEPTH-1:0]                   fresh;
  logic [1:0]                               allocations;

  assign allocate = request_valid & ~hit;
  assign tail_second = {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
  assign tail_third = {tail[QUEUE_DEPTH-3:0], tail[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};

  always_comb begin
    fresh = '0;
    allocations = '0;
    for (int l = 0; l < RECORD_LANES; l++) begin
      slot[l] = (l > 0 && allocate[0]) ? tail_second : tail;
      fresh |= allocate[l] ? slot[l] : '0;
      allocations += {1'b0, allocate[l]};
    end
  end

  // the tail takes the first new request, the slot after it the second
  logic [7:0]  first_word;
  logic [35:0] first_bits;

  assign first_word = allocate[0] ? request_word[0] : request_word[RECORD_LANES-1];
  assign first_bits = allocate[0] ? request_bits[0] : request_bits[RECORD_LANES-1];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        set;
    logic [7:0]  word;
    logic [35:0] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fresh[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set <= request_set;
      word <= tail[e] ? first_word : request_word[RECORD_LANES-1];
      bits <= tail[e] ? first_bits : request_bits[RECORD_LANES-1];
    end

    assign entry_set[e] = set;
    assign entry_word[e] = word;
    assign entry_bits[e] = bits;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      tail <= QUEUE_DEPTH'(1);
      count <= '0;
      write_phase <= 1'b0;
      compare_phase <= 1'b0;
    end
    else begin
      entry_valid <= (entry_valid & ~(read_now ? head : '0)) | fresh;
      case (allocations)
        2'd1: tail <= tail_second;
        2'd2: tail <= tail_third;
        default: tail <= tail;
      endcase
      case ({allocations, read_now})
        3'b001: count <= count - COUNT_BITS'(1);
        3'b010: count <= count + COUNT_BITS'(1);
        3'b100: count <= count + COUNT_BITS'(2);
        3'b101: count <= count + COUNT_BITS'(1);
        default: count <= count;
      endcase
      write_phase <= read_now;
      compare_phase <= read_now;
    end
  end

  // head pointer
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset || read_now),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head <= QUEUE_DEPTH'(1);
    end
    else begin
      head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
    end
  end

  // the next head is stored already, or the queue runs empty and the first new
  // entry becomes the head; taking that from the count keeps the word compare
  // out of the select
  logic empty_after;
  logic head_word_clk;

  assign empty_after = count == '0 || (count == COUNT_BITS'(1) && read_now);

  clock_gate u_head_word_gate (
    .clk         (clk),
    .enable      (empty_after || read_now),
    .test_enable (scan_en),
    .gated_clk   (head_word_clk)
  );

  always_ff @(posedge head_word_clk) begin
    head_set <= empty_after ? request_set : second_set;
    head_word <= empty_after ? first_word : second_word;
  end

  // flight register
  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_set <= head_set;
    flight_word <= head_word;
    flight_mask <= bit_mask(head_bits) | merge_mask;
  end

  always_comb begin
    set_busy = {write_phase & flight_set, write_phase & ~flight_set};
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      set_busy |= entry_valid[e] ? {entry_set[e], ~entry_set[e]} : 2'b00;
    end
  end

  // one macro for each set
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        rmw_read;
    logic        rmw_write;
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign rmw_read = read_now && head_set == 1'(s);
    assign rmw_write = write_phase && flight_set == 1'(s);
    assign enable = rmw_read | rmw_write | clear_write[s] | drain_read[s];
    assign write_enable = rmw_write | clear_write[s];
    assign address = (clear_write[s] || drain_read[s]) ? row : target_word;
    assign write_data = rmw_write ? (read_data[s] | flight_mask | merge_mask) : '0;

    sram_256x64 u_sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[s])
    );

    set_in_use : assert property (@(posedge clk) disable iff (reset || $time == 0)
      (clear_write[s] || drain_read[s]) |-> !(rmw_read || rmw_write));
  end

  queue_overflow : assert property (@(posedge clk) disable iff (reset || $time == 0)
    count + COUNT_BITS'(allocations) - COUNT_BITS'(read_now) <= COUNT_BITS'(QUEUE_DEPTH));

endmodule
