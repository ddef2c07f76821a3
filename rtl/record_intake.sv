module record_intake #(
  parameter int RECORD_LANES = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           rec_valid,
  output logic                           rec_ready,
  input  logic [511:0]                   rec_data,
  input  logic [6:0]                     rec_bytes,
  input  logic [1:0]                     rec_sop_valid,
  input  logic [11:0]                    rec_sop_pos,
  input  logic                           rec_last,

  input  logic [12:0]                    cfg_block_size,
  input  logic [7:0]                     cfg_partition_blocks,
  input  logic [5:0]                     cfg_restart_interval,
  input  logic [5:0]                     cfg_bits_per_key,
  input  logic [17:0]                    cfg_key_capacity,
  input  logic                           cfg_loaded,

  output logic [RECORD_LANES-1:0]        key_valid,
  output logic [RECORD_LANES-1:0][191:0] key_data,
  output logic [RECORD_LANES-1:0][4:0]   key_length,
  output logic                           partition_close,
  input  logic                           switch_ready,
  input  logic                           hold,
  input  logic                           filter_ready,

  output logic                           separator_valid,
  input  logic                           separator_ready,
  output logic [191:0]                   separator_data,
  output logic [4:0]                     separator_length,
  input  logic                           index_release,
  input  logic                           top_release,
  input  logic [1:0]                     buffer_release,

  output logic                           pipe_advance,
  output logic                           slot_go,
  output logic                           slot_open_go,
  input  logic                           assembler_stall,
  output logic                           slot_valid,
  output logic [511:0]                   slot_data,
  output logic [6:0]                     slot_end,
  output logic [RECORD_LANES-1:0][6:0]   lane_start,
  output logic [RECORD_LANES:0][7:0]     region_record,
  output logic [RECORD_LANES:0]          region_keep,
  output logic [RECORD_LANES:0][4:0]     region_shared,
  output logic [RECORD_LANES:0]          region_long,
  output logic [RECORD_LANES:0][31:0]    region_header,
  output logic [RECORD_LANES-1:0]        restart_write,
  output logic [RECORD_LANES-1:0][5:0]   restart_index,
  output logic [RECORD_LANES-1:0][11:0]  restart_offset,
  output logic                           slot_buffer,
  output logic                           slot_open,
  output logic                           slot_open_lane,
  output logic                           slot_close_old,
  output logic                           slot_close_partition,
  output logic                           slot_close_file,
  output logic                           slot_close_end,
  output logic                           slot_empty_file,
  output logic [12:0]                    slot_block_size,
  output logic [7:0]                     slot_partition_blocks,
  output logic [5:0]                     slot_restart_interval,
  output logic [5:0]                     slot_bits_per_key,

  output logic [1:0]                     event_keys,
  output logic [1:0]                     event_drops,
  output logic                           event_framing,
  output logic                           event_stall,
  output logic                           event_file_start
);

  localparam int LANES = RECORD_LANES;
  localparam int CANDIDATES = RECORD_LANES + 1;
  localparam int CONFIG_BITS = 51;

  // configuration word fields
  localparam int BLOCK_SIZE_AT = 0;
  localparam int PARTITION_BLOCKS_AT = 13;
  localparam int RESTART_INTERVAL_AT = 21;
  localparam int BITS_PER_KEY_AT = 27;
  localparam int KEY_CAPACITY_AT = 33;

  // key order: longer wins on equal padded bytes
  function automatic logic key_after(
    input logic [191:0] key,
    input logic [23:0]  key_mask,
    input logic [191:0] base,
    input logic [23:0]  base_mask
  );
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    for (int i = 0; i < 24; i++) begin
      greater[i] = key[8*i +: 8] > base[8*i +: 8];
      equal[i] = key[8*i +: 8] == base[8*i +: 8];
    end
    greater[24] = |(key_mask & ~base_mask);
    for (int level = 1; level < 32; level = level * 2) begin
      for (int i = 0; i < 32; i = i + 2 * level) begin
        greater[i] = greater[i] | (equal[i] & greater[i + level]);
        equal[i] = equal[i] & equal[i + level];
      end
    end
    return greater[0];
  endfunction

  // common prefix length, found as the first unequal byte
  function automatic logic [4:0] key_common(
    input logic [191:0] key,
    input logic [23:0]  key_mask,
    input logic [191:0] base,
    input logic [23:0]  base_mask
  );
    logic [23:0] ones;
    logic [23:0] below;
    logic [4:0]  count;
    for (int i = 0; i < 24; i++) begin
      ones[i] = (key[8*i +: 8] == base[8*i +: 8]) & key_mask[i] & base_mask[i];
    end
    count = '0;
    for (int i = 0; i <= 24; i++) begin
      below = 24'((25'd1 << i) - 25'd1);
      if ((ones & below) == below && (i == 24 || !ones[i % 24])) begin
        count = count | 5'(i);
      end
    end
    return count;
  endfunction

  function automatic logic [23:0] length_mask(input logic [7:0] length);
    logic [23:0] mask;
    for (int i = 0; i < 24; i++) begin
      mask[i] = length > 8'(i);
    end
    return mask;
  endfunction

  logic                   advance;
  logic                   advance_low;
  logic                   advance_low_next;
  logic                   stall_next;

  // beat queue
  logic                   head_valid;
  logic                   tail_valid;
  logic                   head_load;
  logic [511:0]           head_data;
  logic [6:0]             head_bytes;
  logic [1:0]             head_sop_valid;
  logic [11:0]            head_sop_pos;
  logic                   head_last;
  logic [CONFIG_BITS-1:0] head_config;
  logic [511:0]           tail_data;
  logic [6:0]             tail_bytes;
  logic [1:0]             tail_sop_valid;
  logic [11:0]            tail_sop_pos;
  logic                   tail_last;
  logic [CONFIG_BITS-1:0] tail_config;
  logic                   second_pass;
  logic [CONFIG_BITS-1:0] config_now;
  logic                   accept;
  logic                   head_two;
  logic                   issue;
  logic                   issue_final;
  logic                   head_free;
  logic                   head_valid_next;
  logic                   tail_valid_next;
  logic                   head_last_next;
  logic [1:0]             head_sop_valid_next;
  logic                   second_pass_next;
  logic                   final_pass_next;
  logic                   issue_final_next;
  logic                   head_clk;
  logic                   tail_clk;
  logic                   pipe_clk;
  logic                   low_clk;

  assign config_now = {cfg_key_capacity, cfg_bits_per_key, cfg_restart_interval, cfg_partition_blocks, cfg_block_size};
  assign accept = rec_valid & rec_ready;
  assign head_two = (LANES == 1) && (head_sop_valid == 2'b11);
  assign issue = head_valid & (tail_valid | head_last) & advance_low;
  assign issue_final = issue & ~(head_two & ~second_pass);
  assign head_free = ~head_valid | issue_final;

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid | accept;
    head_last_next = head_last;
    head_sop_valid_next = head_sop_valid;
    if (head_free) begin
      head_valid_next = tail_valid | accept;
      tail_valid_next = tail_valid & accept;
      head_last_next = tail_valid ? tail_last : rec_last;
      head_sop_valid_next = tail_valid ? tail_sop_valid : rec_sop_valid;
    end
    second_pass_next = second_pass;
    if (issue) begin
      second_pass_next = ~issue_final;
    end
    final_pass_next = ~((LANES == 1) && (head_sop_valid_next == 2'b11) && !second_pass_next);
    issue_final_next = head_valid_next & (tail_valid_next | head_last_next) & advance_low_next & final_pass_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_load <= 1'b1;
      second_pass <= 1'b0;
      rec_ready <= 1'b0;
      advance <= 1'b1;
      advance_low <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      head_load <= ~head_valid_next | issue_final_next;
      second_pass <= second_pass_next;
      rec_ready <= filter_ready & cfg_loaded & (~(head_valid_next & tail_valid_next) | issue_final_next);
      advance <= ~stall_next;
      advance_low <= advance_low_next;
    end
  end

  assign pipe_advance = advance;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (rec_ready),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (advance_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= rec_data;
    tail_bytes <= rec_bytes;
    tail_sop_valid <= rec_sop_valid;
    tail_sop_pos <= rec_sop_pos;
    tail_last <= rec_last;
    tail_config <= config_now;
  end

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_data <= tail_data;
      head_bytes <= tail_bytes;
      head_sop_valid <= tail_sop_valid;
      head_sop_pos <= tail_sop_pos;
      head_last <= tail_last;
      head_config <= tail_config;
    end else begin
      head_data <= rec_data;
      head_bytes <= rec_bytes;
      head_sop_valid <= rec_sop_valid;
      head_sop_pos <= rec_sop_pos;
      head_last <= rec_last;
      head_config <= config_now;
    end
  end

  // start and header decode
  logic [727:0]                 window;
  logic [LANES-1:0]             issue_present;
  logic [LANES-1:0][5:0]        issue_pos;
  logic [LANES-1:0][215:0]      issue_bytes;
  logic [LANES-1:0][23:0]       issue_mask;
  logic [6:0]                   issue_size;
  logic [6:0]                   issue_end;
  logic                         issue_error;

  assign window = {tail_data[215:0], head_data};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (LANES == 1 && second_pass) begin
        issue_pos[k] = head_sop_pos[11:6];
        issue_present[k] = head_sop_valid[1];
      end else begin
        issue_pos[k] = head_sop_pos[6*k +: 6];
        issue_present[k] = head_sop_valid[k];
      end
      issue_bytes[k] = 216'(window >> {issue_pos[k], 3'b000});
      issue_mask[k] = length_mask(issue_bytes[k][7:0]);
    end
    issue_size = (head_bytes > 7'd64) ? 7'd64 : head_bytes;
    issue_end = issue_size;
    if (head_two && !second_pass) begin
      issue_end = {1'b0, head_sop_pos[11:6]};
    end
    issue_error = (head_bytes == 7'd0) | (head_bytes > 7'd64) | (head_sop_valid == 2'b10);
    if (head_sop_valid == 2'b11 && head_sop_pos[11:6] <= head_sop_pos[5:0]) begin
      issue_error = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      if (head_sop_valid[k] && {1'b0, head_sop_pos[6*k +: 6]} >= head_bytes) begin
        issue_error = 1'b1;
      end
    end
  end

  logic                         s1_valid;
  logic [511:0]                 s1_data;
  logic [LANES-1:0]             s1_present;
  logic [LANES-1:0][5:0]        s1_pos;
  logic [LANES-1:0][7:0]        s1_key_length;
  logic [LANES-1:0][15:0]       s1_value_length;
  logic [LANES-1:0][191:0]      s1_key_bytes;
  logic [LANES-1:0][191:0]      s1_key;
  logic [LANES-1:0][23:0]       s1_key_mask;
  logic [6:0]                   s1_size;
  logic [6:0]                   s1_end;
  logic [6:0]                   s1_next_size;
  logic                         s1_beat_last;
  logic                         s1_final;
  logic                         s1_first;
  logic                         s1_error;
  logic [CONFIG_BITS-1:0]       s1_config;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance_low) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge low_clk) begin
    s1_data <= head_data;
    s1_size <= issue_size;
    s1_end <= issue_end;
    s1_next_size <= tail_bytes;
    s1_beat_last <= head_last;
    s1_final <= ~(head_two & ~second_pass);
    s1_first <= ~second_pass;
    s1_error <= issue_error;
    s1_config <= head_config;
    for (int k = 0; k < LANES; k++) begin
      s1_present[k] <= issue_present[k];
      s1_pos[k] <= issue_pos[k];
      s1_key_length[k] <= issue_bytes[k][7:0];
      s1_value_length[k] <= issue_bytes[k][23:8];
      s1_key_bytes[k] <= issue_bytes[k][215:24];
      s1_key_mask[k] <= issue_mask[k];
    end
  end

  // keys are zero padded behind their length here, off the extraction path
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 24; i++) begin
        s1_key[k][8*i +: 8] = s1_key_mask[k][i] ? s1_key_bytes[k][8*i +: 8] : 8'd0;
      end
    end
  end

  // framing and key order
  logic                         s2_valid;
  logic [511:0]                 s2_data;
  logic [LANES-1:0]             s2_present;
  logic [LANES-1:0]             s2_accept;
  logic [LANES-1:0][5:0]        s2_pos;
  logic [LANES-1:0][191:0]      s2_key;
  logic [LANES-1:0][23:0]       s2_key_mask;
  logic [LANES-1:0][4:0]        s2_key_length;
  logic [LANES-1:0][11:0]       s2_value_length;
  logic [LANES-1:0][4:0]        s2_common;
  logic [LANES-1:0]             s2_long;
  logic [LANES-1:0][11:0]       s2_entry_size;
  logic [12:0]                  s2_entry_total;
  logic [6:0]                   s2_size;
  logic [6:0]                   s2_end;
  logic                         s2_lead_drop;
  logic                         s2_file_end;
  logic                         s2_drop_all;
  logic                         s2_split;
  logic                         s2_second;
  logic                         split_needed;
  logic [17:0]                  partition_keys;
  logic                         split_hold_next;
  logic [CONFIG_BITS-1:0]       s2_config;
  logic [CONFIG_BITS-1:0]       active_config;

  logic [16:0]                  remain;
  logic [16:0]                  carry;
  logic                         resync;
  logic [191:0]                 previous_key;
  logic [23:0]                  previous_mask;
  logic                         previous_valid;

  logic [16:0]                  extent_end;
  logic [16:0]                  remain_next;
  logic                         framing_error;
  logic                         drop_all;
  logic [LANES-1:0]             length_ok;
  logic [LANES-1:0]             accept_lane;
  logic [LANES-1:0]             drop_lane;
  logic [LANES-1:0][4:0]        common_lane;
  logic [LANES-1:0][11:0]       entry_size;
  logic [12:0]                  entry_total;
  logic [CANDIDATES-1:0][191:0] candidate_key;
  logic [CANDIDATES-1:0][23:0]  candidate_mask;
  logic [LANES-1:0][CANDIDATES-1:0] after_candidate;
  logic [LANES-1:0][CANDIDATES-1:0][4:0] common_candidate;
  logic [LANES-1:0][LANES-1:0]  after_lane;
  logic [LANES-1:0][LANES-1:0][4:0] common_same;
  logic [$clog2(CANDIDATES)-1:0] base_select;
  logic [1:0]                   accept_count;
  logic [1:0]                   drop_count;
  logic                         base_valid;

  always_comb begin
    candidate_key[0] = previous_key;
    candidate_mask[0] = previous_mask;
    for (int j = 0; j < LANES; j++) begin
      candidate_key[j + 1] = s2_key[j];
      candidate_mask[j + 1] = s2_key_mask[j];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_compare
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
      assign after_candidate[k][c] = key_after(s1_key[k], s1_key_mask[k], candidate_key[c], candidate_mask[c]);
      assign common_candidate[k][c] = key_common(s1_key[k], s1_key_mask[k], candidate_key[c], candidate_mask[c]);
    end
    for (genvar j = 0; j < LANES; j++) begin : g_same
      if (j < k) begin : g_before
        assign after_lane[k][j] = key_after(s1_key[k], s1_key_mask[k], s1_key[j], s1_key_mask[j]);
        assign common_same[k][j] = key_common(s1_key[k], s1_key_mask[k], s1_key[j], s1_key_mask[j]);
      end else begin : g_none
        assign after_lane[k][j] = 1'b0;
        assign common_same[k][j] = 5'd0;
      end
    end
  end

  always_comb begin
    logic [16:0] expect_start;
    logic [8:0]  key_end;
    logic [7:0]  key_limit;
    logic        order_ok;
    logic        have_same;
    logic [4:0]  common;
    logic [LANES-1:0] accepted;
    logic [LANES-1:0] ordered;

    // last accepted key ahead of this slot
    base_select = '0;
    base_valid = previous_valid;
    if (s2_valid) begin
      if (s2_file_end) begin
        base_valid = 1'b0;
      end else begin
        for (int j = 0; j < LANES; j++) begin
          if (s2_accept[j]) begin
            base_select = ($clog2(CANDIDATES))'(j + 1);
            base_valid = 1'b1;
          end
        end
      end
    end

    expect_start = s1_first ? remain : carry;
    key_end = '0;
    framing_error = s1_error;
    key_limit = (s1_size == 7'd64 && !s1_beat_last) ? 8'd64 + {1'b0, s1_next_size} : {1'b0, s1_size};
    for (int k = 0; k < LANES; k++) begin
      length_ok[k] = (s1_key_length[k] != 8'd0) && (s1_key_length[k] <= 8'd24) && (s1_value_length[k] <= 16'd2048);
      if (s1_present[k]) begin
        if (expect_start != {11'd0, s1_pos[k]}) begin
          framing_error = 1'b1;
        end
        expect_start = {11'd0, s1_pos[k]} + 17'd3 + {9'd0, s1_key_length[k]} + {1'b0, s1_value_length[k]};
        key_end = {3'd0, s1_pos[k]} + 9'd3 + {1'b0, s1_key_length[k]};
        if (length_ok[k] && key_end > {1'b0, key_limit}) begin
          framing_error = 1'b1;
        end
      end
    end
    if (s1_final && expect_start < {10'd0, s1_size}) begin
      framing_error = 1'b1;
    end
    if (s1_final && (s1_beat_last || s1_size != 7'd64) && expect_start != {10'd0, s1_size}) begin
      framing_error = 1'b1;
    end
    extent_end = expect_start;
    remain_next = s1_beat_last ? 17'd0 : expect_start - {10'd0, s1_size};
    drop_all = framing_error | resync;

    // a framing error drops every lane, so the lanes are chained without it
    accepted = '0;
    ordered = '0;
    for (int k = 0; k < LANES; k++) begin
      have_same = 1'b0;
      order_ok = ~base_valid | after_candidate[k][base_select];
      common = base_valid ? common_candidate[k][base_select] : 5'd0;
      for (int j = 0; j < k; j++) begin
        if (ordered[j]) begin
          have_same = 1'b1;
          order_ok = after_lane[k][j];
          common = common_same[k][j];
        end
      end
      ordered[k] = s1_present[k] & length_ok[k] & order_ok;
      accepted[k] = ordered[k] & ~drop_all;
      drop_lane[k] = s1_present[k] & ~drop_all & ~accepted[k];
      common_lane[k] = (have_same | base_valid) ? common : 5'd0;
    end
    // a small record then one too large to share a block with it may close
    // two blocks in one beat, so such a beat is decided in two passes
    split_needed = 1'b0;
    if (LANES == 2 && s1_present[0] && s1_present[LANES - 1]) begin
      split_needed = ({9'd0, s1_key_length[0]} + {1'b0, s1_value_length[0]} + {9'd0, s1_key_length[LANES - 1]}
                      + {1'b0, s1_value_length[LANES - 1]}) > 17'd231;
      // so may a first record that opens a block when the second then finds the
      // partition full; the beat still being decided adds at most two keys, so
      // every beat within three keys of the capacity takes two passes
      if ({1'b0, partition_keys} + 19'd3 >= {1'b0, active_config[KEY_CAPACITY_AT +: 18]}) begin
        split_needed = 1'b1;
      end
    end
    accept_lane = accepted;
    accept_count = '0;
    drop_count = '0;
    for (int k = 0; k < LANES; k++) begin
      accept_count = accept_count + {1'b0, accept_lane[k]};
      drop_count = drop_count + {1'b0, drop_lane[k]};
    end
  end

  // entry sizes before prefix sharing, and their sum for the second lane's room check
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      entry_size[k] = ((s1_value_length[k] >= 16'd128) ? 12'd4 : 12'd3) + {4'd0, s1_key_length[k]} + s1_value_length[k][11:0];
    end
    // summed from the lengths, not from entry_size, so that it is one adder tree
    entry_total = 13'(3 * LANES);
    for (int k = 0; k < LANES; k++) begin
      entry_total = entry_total + {5'd0, s1_key_length[k]} + {1'b0, s1_value_length[k][11:0]} + {12'd0, s1_value_length[k] >= 16'd128};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      remain <= '0;
      carry <= '0;
      resync <= 1'b0;
      previous_valid <= 1'b0;
      event_keys <= '0;
      event_drops <= '0;
      event_framing <= 1'b0;
    end else begin
      event_keys <= '0;
      event_drops <= '0;
      event_framing <= 1'b0;
      if (advance_low) begin
        s2_valid <= s1_valid;
        if (s1_valid) begin
          if (s1_final) begin
            remain <= remain_next;
          end else begin
            carry <= extent_end;
          end
          if (s1_final && s1_beat_last) begin
            resync <= 1'b0;
          end else if (framing_error) begin
            resync <= 1'b1;
          end
          event_framing <= framing_error & ~resync;
          event_keys <= accept_count;
          event_drops <= drop_count;
        end
        if (s2_valid) begin
          if (s2_file_end) begin
            previous_valid <= 1'b0;
          end else begin
            for (int j = 0; j < LANES; j++) begin
              if (s2_accept[j]) begin
                previous_valid <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge low_clk) begin
    if (s2_valid && !s2_file_end) begin
      for (int j = 0; j < LANES; j++) begin
        if (s2_accept[j]) begin
          previous_key <= s2_key[j];
          previous_mask <= s2_key_mask[j];
        end
      end
    end
  end

  always_ff @(posedge low_clk) begin
    s2_split <= split_needed;
    s2_data <= s1_data;
    s2_size <= s1_size;
    s2_end <= s1_end;
    s2_lead_drop <= ~s1_first;
    s2_file_end <= s1_final & s1_beat_last;
    s2_drop_all <= drop_all;
    s2_config <= s1_config;
    for (int k = 0; k < LANES; k++) begin
      s2_present[k] <= s1_present[k];
      s2_accept[k] <= accept_lane[k];
      s2_pos[k] <= s1_pos[k];
      s2_key[k] <= s1_key[k];
      s2_key_mask[k] <= s1_key_mask[k];
      s2_key_length[k] <= s1_key_length[k][4:0];
      s2_value_length[k] <= s1_value_length[k][11:0];
      s2_common[k] <= common_lane[k];
      s2_long[k] <= s1_value_length[k] >= 16'd128;
      s2_entry_size[k] <= entry_size[k];
    end
    s2_entry_total <= entry_total;
  end

  // close decisions, restarts and entry headers
  //
  // restart and full carry the restart position and the capacity check of the
  // block as it stands, and restart_next and full_next those one entry later,
  // so that no decision waits for a compare of the phase or the key count
  typedef struct packed {
    logic                   open;
    logic                   buffer;
    logic [11:0]            bytes;
    logic signed [14:0]     room;
    logic [6:0]             restarts;
    logic [5:0]             phase;
    logic                   restart;
    logic                   restart_next;
    logic [17:0]            keys;
    logic                   full;
    logic                   full_next;
    logic [7:0]             blocks;
    logic [7:0]             partitions;
    logic [CONFIG_BITS-1:0] settings;
    logic                   file_start;
  } block_state_t;

  typedef struct packed {
    block_state_t           state;
    logic                   close;
    logic                   close_partition;
    logic                   close_file;
    logic                   open;
    logic                   restart;
    logic [5:0]             restart_index;
    logic [11:0]            restart_offset;
    logic [4:0]             shared;
    logic [31:0]            header;
  } lane_step_t;

  // lane modes: decide, or assume the block stays open, or assume it
  // closes alone, with its partition or with its file
  localparam logic [2:0] STEP_DECIDE = 3'd0;
  localparam logic [2:0] STEP_APPEND = 3'd1;
  localparam logic [2:0] STEP_BLOCK = 3'd2;
  localparam logic [2:0] STEP_PARTITION = 3'd3;
  localparam logic [2:0] STEP_FILE = 3'd4;

  function automatic logic [5:0] phase_step(input logic [5:0] phase, input logic [5:0] interval);
    return (phase + 6'd1 == interval) ? 6'd0 : phase + 6'd1;
  endfunction

  // room is the block size less bytes, restart array and trailer; its sign
  // bit tells that an entry does not fit
  function automatic logic [15:0] room_left(
    input logic signed [14:0] room,
    input logic [12:0]        bytes,
    input logic [4:0]         overhead,
    input logic [4:0]         first_shared,
    input logic [4:0]         second_shared
  );
    return 16'(room) - 16'(bytes) - 16'(overhead) + 16'(first_shared) + 16'(second_shared);
  endfunction

  // the room check and the block after the entry is appended come in from
  // outside, each summed at once from registers
  function automatic lane_step_t lane_step(
    input block_state_t           state,
    input logic                   taken,
    input logic [2:0]             mode,
    input logic [11:0]            size,
    input logic [4:0]             common,
    input logic                   long,
    input logic [4:0]             length,
    input logic [11:0]            value_length,
    input logic                   short,
    input logic signed [14:0]     room_kept,
    input logic [11:0]            bytes_kept
  );
    lane_step_t  step;
    logic        over;
    logic        close;
    logic        restart_kept;
    logic [4:0]  shared_kept;
    logic [5:0]  phase_kept;
    logic [5:0]  phase_fresh;
    logic [17:0] capacity;
    logic signed [14:0] room_fresh;
    logic [31:0] header_kept;
    logic [31:0] header_fresh;

    step = '0;
    step.state = state;
    restart_kept = state.restart;
    over = short | (restart_kept ? state.restarts + 7'd1 > 7'd64 : state.restarts > 7'd64);
    case (mode)
      STEP_APPEND: close = 1'b0;
      STEP_BLOCK: close = state.open;
      STEP_PARTITION: close = state.open;
      STEP_FILE: close = state.open;
      default:     close = state.open & (state.full | over);
    endcase
    // both outcomes are worked out ahead of the close decision, which only selects
    shared_kept = restart_kept ? 5'd0 : common;
    phase_kept = phase_step(state.phase, state.settings[RESTART_INTERVAL_AT +: 6]);
    room_fresh = 15'($signed({2'b00, state.settings[BLOCK_SIZE_AT +: 13]}) - 15'sd13 - 15'(size));
    phase_fresh = (state.settings[RESTART_INTERVAL_AT +: 6] == 6'd1) ? 6'd0 : 6'd1;
    capacity = state.settings[KEY_CAPACITY_AT +: 18];
    header_kept = {3'd0, value_length[11:7], long, value_length[6:0], 3'd0, length - shared_kept, 3'd0, shared_kept};
    header_fresh = {3'd0, value_length[11:7], long, value_length[6:0], 3'd0, length, 8'd0};
    if (taken) begin
      step.close = close;
      step.close_partition = close & (state.full | (state.blocks + 8'd1 >= state.settings[PARTITION_BLOCKS_AT +: 8]));
      step.close_file = step.close_partition & (state.partitions == 8'd127);
      case (mode)
        STEP_BLOCK: begin
          step.close_partition = 1'b0;
          step.close_file = 1'b0;
        end
        STEP_PARTITION: begin
          step.close_partition = close;
          step.close_file = 1'b0;
        end
        STEP_FILE: begin
          step.close_partition = close;
          step.close_file = close;
        end
        default: begin
        end
      endcase
      step.state.keys = state.keys + 18'd1;
      step.state.full = state.full_next;
      step.state.full_next = state.keys + 18'd2 >= capacity;
      if (close) begin
        step.state.blocks = step.close_partition ? 8'd0 : state.blocks + 8'd1;
        if (step.close_partition) begin
          step.state.keys = 18'd1;
          step.state.full = 18'd1 >= capacity;
          step.state.full_next = 18'd2 >= capacity;
          step.state.partitions = state.partitions + 8'd1;
        end
        if (step.close_file) begin
          step.state.partitions = 8'd0;
          step.state.file_start = 1'b1;
        end
      end
      step.open = close | ~state.open;
      step.state.open = 1'b1;
      if (step.open) begin
        step.state.buffer = ~state.buffer;
        step.restart = 1'b1;
        step.shared = 5'd0;
        step.restart_index = 6'd0;
        step.restart_offset = 12'd0;
        step.state.bytes = size;
        step.state.room = room_fresh;
        step.state.restarts = 7'd1;
        step.state.phase = phase_fresh;
        step.state.restart = phase_fresh == 6'd0;
        step.state.restart_next = phase_step(phase_fresh, state.settings[RESTART_INTERVAL_AT +: 6]) == 6'd0;
      end else begin
        step.restart = restart_kept;
        step.shared = shared_kept;
        step.restart_index = state.restarts[5:0];
        step.restart_offset = state.bytes;
        step.state.bytes = bytes_kept;
        step.state.room = room_kept;
        step.state.restarts = state.restarts + {6'd0, restart_kept};
        step.state.phase = phase_kept;
        step.state.restart = state.restart_next;
        step.state.restart_next = phase_step(phase_kept, state.settings[RESTART_INTERVAL_AT +: 6]) == 6'd0;
      end
      step.header = step.open ? header_fresh : header_kept;
    end
    return step;
  endfunction

  // the first lane under an assumed outcome, of which only the state is read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic block_state_t first_state(input block_state_t state, input logic [2:0] mode, input logic [11:0] size,
                                               input logic [4:0] common, input logic signed [14:0] room_kept,
                                               input logic [11:0] bytes_kept);
    lane_step_t step;
    step = lane_step(state, 1'b1, mode, size, common, 1'b0, 5'd0, 12'd0, 1'b0, room_kept, bytes_kept);
    return step.state;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic                         file_active;
  logic                         block_open;
  logic                         block_buffer;
  logic [11:0]                  block_bytes;
  logic signed [14:0]           block_room;
  logic [6:0]                   block_restarts;
  logic [5:0]                   block_phase;
  logic                         block_restart;
  logic                         block_restart_next;
  logic                         partition_full;
  logic                         partition_full_next;
  logic [7:0]                   partition_blocks;
  logic [7:0]                   file_partitions;
  logic [7:0]                   continue_record;
  logic                         continue_keep;
  logic [4:0]                   continue_shared;
  logic                         continue_long;
  logic [31:0]                  continue_header;

  block_state_t                 decide_state;
  logic                         decide_file_active;
  logic [7:0]                   decide_continue_record;
  logic                         decide_continue_keep;
  logic [4:0]                   decide_continue_shared;
  logic                         decide_continue_long;
  logic [31:0]                  decide_continue_header;
  logic                         decide_open;
  logic                         decide_open_lane;
  logic                         decide_close_old;
  logic                         decide_close_partition;
  logic                         decide_close_file;
  logic                         decide_split_lane;
  logic                         decide_close_end;
  logic                         decide_empty_file;
  logic [LANES-1:0]             decide_restart;
  logic [LANES-1:0][5:0]        decide_restart_index;
  logic [LANES-1:0][11:0]       decide_restart_offset;
  logic [LANES:0][7:0]          decide_region_record;
  logic [LANES:0]               decide_region_keep;
  logic [LANES:0][4:0]          decide_region_shared;
  logic [LANES:0]               decide_region_long;
  logic [LANES:0][31:0]         decide_region_header;
  logic [LANES-1:0][6:0]        decide_lane_start;

  logic [LANES-1:0]             pass_accept;
  logic [LANES-1:0]             pass_present;
  logic                         pass_file_end;
  logic                         pass_lead_drop;
  block_state_t                 state_now;
  lane_step_t [LANES-1:0]       lane_result;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pass_present[k] = s2_present[k] & (~s2_split | (s2_second == (k != 0)));
      pass_accept[k] = s2_accept[k] & pass_present[k];
    end
    pass_file_end = s2_file_end & (~s2_split | s2_second);
    pass_lead_drop = s2_lead_drop | (s2_split & s2_second);
  end

  always_comb begin
    state_now.open = block_open;
    state_now.buffer = block_buffer;
    state_now.bytes = block_bytes;
    state_now.room = block_room;
    state_now.restarts = block_restarts;
    state_now.phase = block_phase;
    state_now.restart = block_restart;
    state_now.restart_next = block_restart_next;
    state_now.keys = partition_keys;
    state_now.full = partition_full;
    state_now.full_next = partition_full_next;
    state_now.blocks = partition_blocks;
    state_now.partitions = file_partitions;
    state_now.settings = active_config;
    state_now.file_start = ~file_active;
  end

  // each lane appended to the block as it stands
  logic [LANES-1:0][4:0]        lane_shared;
  logic [LANES-1:0][15:0]       lane_room;
  logic [LANES-1:0][11:0]       lane_bytes;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_shared[k] = block_restart ? 5'd0 : s2_common[k];
      lane_room[k] = room_left(block_room, {1'b0, s2_entry_size[k]}, block_restart ? 5'd4 : 5'd0, lane_shared[k], 5'd0);
      lane_bytes[k] = block_bytes + s2_entry_size[k] - {7'd0, lane_shared[k]};
    end
  end

  // the second lane is decided for each outcome of the first, in parallel
  lane_step_t                   lead_result;

  assign lead_result = lane_step(state_now, pass_accept[0], STEP_DECIDE, s2_entry_size[0], s2_common[0], s2_long[0],
                                 s2_key_length[0], s2_value_length[0], lane_room[0][15], lane_room[0][14:0],
                                 lane_bytes[0]);
  assign lane_result[0] = lead_result;

  if (LANES == 2) begin : g_second
    block_state_t first_append;
    block_state_t [2:0] first_reopen;
    lane_step_t second_keep;
    lane_step_t second_append;
    lane_step_t [2:0] second_reopen;
    lane_step_t second_closed;
    logic [4:0] append_shared;
    logic [4:0] append_overhead;
    logic [15:0] append_room;
    logic [11:0] append_bytes;
    logic reopen_restart;
    logic [4:0] reopen_shared;
    logic [15:0] reopen_room;
    logic [11:0] reopen_bytes;

    // behind an appended first entry, both entries are taken from the block at once
    assign append_shared = block_restart_next ? 5'd0 : s2_common[1];
    assign append_overhead = (block_restart ? 5'd4 : 5'd0) + (block_restart_next ? 5'd4 : 5'd0);
    assign append_room = room_left(block_room, s2_entry_total, append_overhead, lane_shared[0], append_shared);
    assign append_bytes = 12'(block_bytes + s2_entry_total - {8'd0, lane_shared[0]} - {8'd0, append_shared});

    // behind a first entry that opens a block
    assign reopen_restart = active_config[RESTART_INTERVAL_AT +: 6] == 6'd1;
    assign reopen_shared = reopen_restart ? 5'd0 : s2_common[1];
    assign reopen_room = room_left($signed({2'b00, active_config[BLOCK_SIZE_AT +: 13]}), s2_entry_total,
                                   reopen_restart ? 5'd17 : 5'd13, 5'd0, reopen_shared);
    assign reopen_bytes = 12'(s2_entry_total - {8'd0, reopen_shared});

    assign first_append = first_state(state_now, STEP_APPEND, s2_entry_size[0], s2_common[0],
                                      lane_room[0][14:0], lane_bytes[0]);
    assign first_reopen[0] = first_state(state_now, STEP_BLOCK, s2_entry_size[0], s2_common[0],
                                         lane_room[0][14:0], lane_bytes[0]);
    assign first_reopen[1] = first_state(state_now, STEP_PARTITION, s2_entry_size[0], s2_common[0],
                                         lane_room[0][14:0], lane_bytes[0]);
    assign first_reopen[2] = first_state(state_now, STEP_FILE, s2_entry_size[0], s2_common[0],
                                         lane_room[0][14:0], lane_bytes[0]);
    assign second_keep = lane_step(state_now, pass_accept[LANES - 1], STEP_DECIDE, s2_entry_size[LANES - 1],
                                   s2_common[LANES - 1], s2_long[LANES - 1], s2_key_length[LANES - 1],
                                   s2_value_length[LANES - 1], lane_room[LANES - 1][15],
                                   lane_room[LANES - 1][14:0], lane_bytes[LANES - 1]);
    assign second_append = lane_step(first_append, pass_accept[LANES - 1], STEP_DECIDE, s2_entry_size[LANES - 1],
                                     s2_common[LANES - 1], s2_long[LANES - 1], s2_key_length[LANES - 1],
                                     s2_value_length[LANES - 1], append_room[15], append_room[14:0],
                                     append_bytes);
    for (genvar v = 0; v < 3; v++) begin : g_reopen
      assign second_reopen[v] = lane_step(first_reopen[v], pass_accept[LANES - 1], STEP_DECIDE, s2_entry_size[LANES - 1],
                                          s2_common[LANES - 1], s2_long[LANES - 1], s2_key_length[LANES - 1],
                                          s2_value_length[LANES - 1], reopen_room[15], reopen_room[14:0],
                                          reopen_bytes);
    end

    // the first lane's close only picks among outcomes already worked out
    assign second_closed = lead_result.close_file ? second_reopen[2]
                         : (lead_result.close_partition ? second_reopen[1] : second_reopen[0]);
    assign lane_result[LANES - 1] = !pass_accept[0] ? second_keep : (lead_result.open ? second_closed : second_append);
  end

  always_comb begin
    logic [6:0] last_start;
    logic       last_found;
    logic [6:0] start_floor;

    decide_state = lane_result[LANES - 1].state;
    decide_open = 1'b0;
    decide_open_lane = 1'b0;
    decide_close_old = 1'b0;
    decide_close_partition = 1'b0;
    decide_close_file = 1'b0;
    decide_split_lane = 1'b0;
    decide_close_end = 1'b0;
    decide_empty_file = 1'b0;

    // continuation of the record open at the beat start
    decide_region_record[0] = continue_record;
    decide_region_keep[0] = continue_keep & ~s2_drop_all & ~pass_lead_drop;
    decide_region_shared[0] = continue_shared;
    decide_region_long[0] = continue_long;
    decide_region_header[0] = continue_header;

    // record starts kept in order and inside the beat, even for a faulty beat
    start_floor = 7'd0;
    for (int k = 0; k < LANES; k++) begin
      decide_lane_start[k] = s2_present[k] ? {1'b0, s2_pos[k]} : s2_end;
      if (decide_lane_start[k] > s2_end) begin
        decide_lane_start[k] = s2_end;
      end
      if (decide_lane_start[k] < start_floor) begin
        decide_lane_start[k] = start_floor;
      end
      start_floor = decide_lane_start[k];
    end

    for (int k = 0; k < LANES; k++) begin
      decide_region_record[k + 1] = {2'b00, s2_pos[k]};
      decide_region_keep[k + 1] = pass_accept[k];
      decide_region_shared[k + 1] = lane_result[k].shared;
      decide_region_long[k + 1] = s2_long[k];
      decide_region_header[k + 1] = lane_result[k].header;
      decide_restart[k] = lane_result[k].restart;
      decide_restart_index[k] = lane_result[k].restart_index;
      decide_restart_offset[k] = lane_result[k].restart_offset;
      if (lane_result[k].close) begin
        decide_close_old = 1'b1;
        decide_split_lane = 1'(k);
        decide_close_partition = lane_result[k].close_partition;
        decide_close_file = lane_result[k].close_file;
      end
      if (lane_result[k].open) begin
        decide_open = 1'b1;
        decide_open_lane = 1'(k);
      end
    end
    decide_file_active = 1'b1;

    // continuation state for the next beat
    last_found = 1'b0;
    last_start = 7'd0;
    decide_continue_record = continue_record;
    decide_continue_keep = continue_keep & ~s2_drop_all;
    decide_continue_shared = continue_shared;
    decide_continue_long = continue_long;
    decide_continue_header = continue_header;
    for (int k = 0; k < LANES; k++) begin
      if (pass_present[k]) begin
        last_found = 1'b1;
        last_start = {1'b0, s2_pos[k]};
        decide_continue_keep = pass_accept[k];
        decide_continue_shared = decide_region_shared[k + 1];
        decide_continue_long = s2_long[k];
        decide_continue_header = decide_region_header[k + 1];
      end
    end
    if (last_found) begin
      decide_continue_record = 8'(last_start) - 8'(s2_size);
    end else if ($signed(continue_record) > -8'sd64) begin
      decide_continue_record = continue_record - 8'(s2_size);
    end

    // file end closes the open block, its partition and the file
    if (pass_file_end) begin
      if (decide_state.open) begin
        decide_close_end = 1'b1;
      end else begin
        decide_empty_file = 1'b1;
      end
      decide_file_active = 1'b0;
      decide_state.open = 1'b0;
      decide_state.keys = '0;
      // a partition holds at least 4096 keys, so one with none or one key is not full
      decide_state.full = 1'b0;
      decide_state.full_next = 1'b0;
      decide_state.blocks = '0;
      decide_state.partitions = '0;
      decide_continue_record = 8'hc0;
      decide_continue_keep = 1'b0;
    end
  end

  // decision registers
  logic                         s3_valid;
  logic [LANES-1:0]             s3_accept;
  logic [LANES-1:0][191:0]      s3_key;
  logic [LANES-1:0][4:0]        s3_key_length;
  logic [LANES-1:0][4:0]        s3_common;
  logic [191:0]                 s3_previous_key;
  logic [4:0]                   s3_previous_length;
  logic                         s3_split_lane;

  function automatic logic [4:0] mask_length(input logic [23:0] mask);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 24; i++) begin
      length = length + {4'd0, mask[i]};
    end
    return length;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      file_active <= 1'b0;
      block_open <= 1'b0;
      block_buffer <= 1'b1;
      block_bytes <= '0;
      block_room <= '0;
      block_restarts <= '0;
      block_phase <= '0;
      block_restart <= 1'b1;
      block_restart_next <= 1'b0;
      partition_keys <= '0;
      partition_full <= 1'b0;
      partition_full_next <= 1'b0;
      partition_blocks <= '0;
      file_partitions <= '0;
      continue_record <= 8'hc0;
      continue_keep <= 1'b0;
      event_file_start <= 1'b0;
      s2_second <= 1'b0;
    end else begin
      event_file_start <= 1'b0;
      if (advance_low) begin
        s2_second <= 1'b0;
      end else if (advance && s2_valid) begin
        s2_second <= 1'b1;
      end
      if (advance) begin
        s3_valid <= s2_valid;
        if (s2_valid) begin
          file_active <= decide_file_active;
          block_open <= decide_state.open;
          block_buffer <= decide_state.buffer;
          block_bytes <= decide_state.bytes;
          block_room <= decide_state.room;
          block_restarts <= decide_state.restarts;
          block_phase <= decide_state.phase;
          block_restart <= decide_state.restart;
          block_restart_next <= decide_state.restart_next;
          partition_keys <= decide_state.keys;
          partition_full <= decide_state.full;
          partition_full_next <= decide_state.full_next;
          partition_blocks <= decide_state.blocks;
          file_partitions <= decide_state.partitions;
          continue_record <= decide_continue_record;
          continue_keep <= decide_continue_keep;
          event_file_start <= decide_state.file_start;
        end
      end
    end
  end

  // the open file's configuration, or the one of the beat in s2 while no file
  // is open, so that the decision starts from a register
  always_ff @(posedge clk) begin
    logic                   active_next;
    logic [CONFIG_BITS-1:0] s2_config_next;
    active_next = file_active;
    if (advance && s2_valid) begin
      active_next = decide_file_active;
    end
    if (reset) begin
      active_next = 1'b0;
    end
    s2_config_next = advance_low ? s1_config : s2_config;
    active_config <= active_next ? active_config : s2_config_next;
  end

  always_ff @(posedge pipe_clk) begin
    if (s2_valid) begin
      continue_shared <= decide_continue_shared;
      continue_long <= decide_continue_long;
      continue_header <= decide_continue_header;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_data <= s2_data;
    slot_end <= s2_end;
    lane_start <= decide_lane_start;
    region_record <= decide_region_record;
    region_keep <= decide_region_keep;
    region_shared <= decide_region_shared;
    region_long <= decide_region_long;
    region_header <= decide_region_header;
    restart_write <= decide_restart;
    restart_index <= decide_restart_index;
    restart_offset <= decide_restart_offset;
    slot_buffer <= block_buffer;
    slot_open <= decide_open;
    slot_open_lane <= decide_open_lane;
    slot_close_old <= decide_close_old;
    slot_close_partition <= decide_close_partition;
    slot_close_file <= decide_close_file;
    slot_close_end <= decide_close_end;
    slot_empty_file <= decide_empty_file;
    slot_block_size <= decide_state.settings[BLOCK_SIZE_AT +: 13];
    slot_partition_blocks <= decide_state.settings[PARTITION_BLOCKS_AT +: 8];
    slot_restart_interval <= decide_state.settings[RESTART_INTERVAL_AT +: 6];
    slot_bits_per_key <= decide_state.settings[BITS_PER_KEY_AT +: 6];
    s3_accept <= pass_accept;
    s3_key <= s2_key;
    s3_common <= s2_common;
    s3_split_lane <= decide_split_lane;
    if (s2_second && s2_accept[0]) begin
      s3_previous_key <= s2_key[0];
      s3_previous_length <= s2_key_length[0];
    end else begin
      s3_previous_key <= previous_key;
      s3_previous_length <= previous_valid ? mask_length(previous_mask) : 5'd0;
    end
    for (int k = 0; k < LANES; k++) begin
      s3_key_length[k] <= s2_key_length[k];
    end
  end

  assign slot_valid = s3_valid;

  // filter offers and credits
  //
  // a slot offers in up to three phases: keys ahead of a partition close, the
  // close with the keys behind it, then the close at a file end. each phase is
  // granted one cycle ahead so that the stall comes from a flop.
  logic                         s4_valid;
  logic [LANES-1:0][191:0]      s4_key;
  logic [LANES-1:0][4:0]        s4_key_length;
  logic [LANES-1:0]             s4_keys_first;
  logic [LANES-1:0]             s4_keys_second;
  logic                         s4_close_first;
  logic                         s4_file_first;
  logic                         s4_file_second;
  logic                         s4_close_third;
  logic                         s4_file_third;
  logic [2:0]                   s4_remain;
  logic                         s4_claim;
  logic                         s4_buffer_claim;
  logic                         s4_open_buffer;
  logic [1:0]                   s4_separators;
  logic [1:0][191:0]            s4_separator_data;
  logic [1:0][4:0]              s4_separator_length;
  logic                         offer;
  logic                         buffer_grant;

  logic [LANES-1:0]             phase_keys_first;
  logic [LANES-1:0]             phase_keys_second;
  logic                         phase_close_first;
  logic                         phase_file_first;
  logic                         phase_file_second;
  logic                         phase_close_third;
  logic                         phase_file_third;
  logic [2:0]                   phase_need;
  logic [1:0]                   separator_count;
  logic [1:0][191:0]            separator_make;
  logic [1:0][4:0]              separator_make_length;

  always_comb begin
    logic        split_partition;
    logic [191:0] last_key;
    logic [4:0]  last_length;
    logic [191:0] low_key;
    logic [4:0]  low_length;
    logic [191:0] high_key;
    logic [4:0]  high_length;
    logic [4:0]  prefix;
    logic [7:0]  low_byte;
    logic [7:0]  high_byte;
    logic        shorten;
    logic [191:0] short_key;
    logic [1:0][191:0] shortest;
    logic [1:0][4:0] shortest_length;
    logic        low_select;

    split_partition = slot_close_old & slot_close_partition;
    for (int k = 0; k < LANES; k++) begin
      if (split_partition && s3_split_lane != 1'b0) begin
        phase_keys_first[k] = s3_accept[k] & (1'(k) < s3_split_lane);
        phase_keys_second[k] = s3_accept[k] & (1'(k) >= s3_split_lane);
      end else begin
        phase_keys_first[k] = s3_accept[k];
        phase_keys_second[k] = 1'b0;
      end
    end
    phase_close_first = split_partition & (s3_split_lane == 1'b0);
    phase_file_first = phase_close_first & slot_close_file;
    phase_file_second = split_partition & (s3_split_lane != 1'b0) & slot_close_file;
    phase_close_third = slot_close_end;
    phase_file_third = slot_close_end | slot_empty_file;
    separator_count = {1'b0, slot_close_old} + {1'b0, slot_close_end};
    phase_need[0] = (|phase_keys_first) | phase_close_first | slot_open | (separator_count != 2'd0);
    phase_need[1] = split_partition & (s3_split_lane != 1'b0);
    phase_need[2] = phase_file_third;

    // shortest separator, made for both lower keys and picked last
    high_key = s3_key[s3_split_lane];
    high_length = s3_key_length[s3_split_lane];
    prefix = s3_common[s3_split_lane];
    high_byte = 8'(high_key >> {prefix, 3'b000});
    for (int c = 0; c < 2; c++) begin
      low_key = (c == 0) ? s3_previous_key : s3_key[0];
      low_length = (c == 0) ? s3_previous_length : s3_key_length[0];
      low_byte = 8'(low_key >> {prefix, 3'b000});
      shorten = (prefix < low_length) & (prefix < high_length) & ({1'b0, low_byte} + 9'd1 < {1'b0, high_byte}) & ~slot_close_file;
      for (int i = 0; i < 24; i++) begin
        short_key[8*i +: 8] = (5'(i) < prefix) ? low_key[8*i +: 8] : ((5'(i) == prefix) ? low_byte + 8'd1 : 8'd0);
      end
      shortest[c] = shorten ? short_key : low_key;
      shortest_length[c] = shorten ? prefix + 5'd1 : low_length;
    end
    low_select = (s3_split_lane != 1'b0) & s3_accept[0];

    last_key = s3_previous_key;
    last_length = s3_previous_length;
    for (int k = 0; k < LANES; k++) begin
      if (s3_accept[k]) begin
        last_key = s3_key[k];
        last_length = s3_key_length[k];
      end
    end

    separator_make[0] = shortest[low_select];
    separator_make_length[0] = shortest_length[low_select];
    separator_make[1] = last_key;
    separator_make_length[1] = last_length;
    if (!slot_close_old) begin
      separator_make[0] = last_key;
      separator_make_length[0] = last_length;
    end
  end

  // resources as they will stand next cycle
  logic [1:0]                   buffer_free;
  logic [1:0]                   index_credit;
  logic [1:0]                   top_credit;
  logic [1:0]                   separator_fill;
  logic [1:0][191:0]            separator_queue;
  logic [1:0][4:0]              separator_queue_length;
  logic                         switch_taken;

  logic [2:0]                   current_phase;
  logic [1:0]                   buffer_free_next;
  logic [1:0]                   index_credit_next;
  logic [1:0]                   top_credit_next;
  logic [1:0]                   separator_fill_next;
  logic                         separator_pop;
  logic                         take_close;
  logic                         take_file;
  logic                         take_claim;
  logic                         next_valid;
  logic [2:0]                   next_remain;
  logic [2:0]                   next_phase;
  logic                         next_claim;
  logic                         next_keys;
  logic                         next_close;
  logic                         next_file;
  logic                         next_ok;
  logic                         offer_next;
  logic                         next_buffer_claim;
  logic                         next_buffer_free;
  logic                         grant_next;

  always_comb begin
    current_phase = s4_remain & ~(s4_remain - 3'd1);
    take_claim = offer & s4_claim;
    take_close = offer & ((current_phase[0] & s4_close_first) | current_phase[1] | (current_phase[2] & s4_close_third));
    take_file = offer & ((current_phase[0] & s4_file_first) | (current_phase[1] & s4_file_second) | (current_phase[2] & s4_file_third));
    separator_pop = separator_valid & separator_ready;

    buffer_free_next = buffer_free | buffer_release;
    if (buffer_grant) begin
      buffer_free_next[s4_open_buffer] = 1'b0;
    end
    // a credit can come back before the close that took it is offered to
    // the filter, because the block itself has already gone out
    index_credit_next = index_credit - {1'b0, take_close} + {1'b0, index_release};
    top_credit_next = top_credit - {1'b0, take_file} + {1'b0, top_release};
    separator_fill_next = separator_fill - {1'b0, separator_pop} + (take_claim ? s4_separators : 2'd0);

    // the slot in s4 next cycle, and its phase
    if (advance) begin
      next_valid = s3_valid;
      next_remain = s3_valid ? phase_need : 3'd0;
      next_claim = 1'b1;
    end else begin
      next_valid = s4_valid;
      next_remain = s4_remain & ~(offer ? current_phase : 3'd0);
      next_claim = s4_claim & ~offer;
    end
    next_phase = next_remain & ~(next_remain - 3'd1);
    if (advance) begin
      next_keys = (next_phase[0] & (|phase_keys_first)) | (next_phase[1] & (|phase_keys_second));
      next_close = (next_phase[0] & phase_close_first) | next_phase[1] | (next_phase[2] & phase_close_third);
      next_file = (next_phase[0] & phase_file_first) | (next_phase[1] & phase_file_second) | (next_phase[2] & phase_file_third);
    end else begin
      next_keys = (next_phase[0] & (|s4_keys_first)) | (next_phase[1] & (|s4_keys_second));
      next_close = (next_phase[0] & s4_close_first) | next_phase[1] | (next_phase[2] & s4_close_third);
      next_file = (next_phase[0] & s4_file_first) | (next_phase[1] & s4_file_second) | (next_phase[2] & s4_file_third);
    end
    next_ok = 1'b1;
    if (next_keys && hold) begin
      next_ok = 1'b0;
    end
    if (next_close && !(switch_ready && !switch_taken && !take_close && index_credit_next != 2'd0 && top_credit_next != 2'd0)) begin
      next_ok = 1'b0;
    end
    if (next_file && top_credit_next == 2'd0) begin
      next_ok = 1'b0;
    end
    if (next_claim) begin
      if (advance) begin
        if ({1'b0, separator_fill_next} + {1'b0, separator_count} > 3'd2) begin
          next_ok = 1'b0;
        end
      end else begin
        if ({1'b0, separator_fill_next} + {1'b0, s4_separators} > 3'd2) begin
          next_ok = 1'b0;
        end
      end
    end
    offer_next = next_valid & (next_remain != 3'd0) & next_ok;

    // the new block's buffer is claimed apart from the offers, so that the
    // closing block goes ahead while the writer still reads that buffer
    if (advance) begin
      next_buffer_claim = s3_valid & slot_open;
      next_buffer_free = buffer_free_next[~slot_buffer];
    end else begin
      next_buffer_claim = s4_buffer_claim & ~buffer_grant;
      next_buffer_free = buffer_free_next[s4_open_buffer];
    end
    grant_next = next_valid & next_buffer_claim & next_buffer_free;
    stall_next = (next_valid & (((next_remain != 3'd0) & ~(offer_next & ((next_remain & ~next_phase) == 3'd0)))
                                | (next_buffer_claim & ~grant_next))) | assembler_stall;
    if (advance_low) begin
      split_hold_next = s1_valid & split_needed;
    end else if (advance) begin
      split_hold_next = 1'b0;
    end else begin
      split_hold_next = s2_valid & s2_split & ~s2_second;
    end
    advance_low_next = ~stall_next & ~split_hold_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_remain <= '0;
      s4_claim <= 1'b0;
      s4_buffer_claim <= 1'b0;
      offer <= 1'b0;
      buffer_grant <= 1'b0;
      buffer_free <= 2'b11;
      index_credit <= 2'd1;
      top_credit <= 2'd1;
      separator_fill <= '0;
      switch_taken <= 1'b0;
    end else begin
      s4_valid <= next_valid;
      s4_remain <= next_remain;
      s4_claim <= next_claim;
      s4_buffer_claim <= next_buffer_claim;
      offer <= offer_next;
      buffer_grant <= grant_next;
      buffer_free <= buffer_free_next;
      index_credit <= index_credit_next;
      top_credit <= top_credit_next;
      separator_fill <= separator_fill_next;
      switch_taken <= take_close;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s4_key <= s3_key;
    s4_key_length <= s3_key_length;
    s4_keys_first <= phase_keys_first;
    s4_keys_second <= phase_keys_second;
    s4_close_first <= phase_close_first;
    s4_file_first <= phase_file_first;
    s4_file_second <= phase_file_second;
    s4_close_third <= phase_close_third;
    s4_file_third <= phase_file_third;
    s4_open_buffer <= ~slot_buffer;
    s4_separators <= separator_count;
    s4_separator_data <= separator_make;
    s4_separator_length <= separator_make_length;
  end

  // the slot's bytes may go on once its claims are granted, while later
  // phases wait for credits that this very slot's earlier close returns
  assign slot_go = s4_valid & ~(s4_claim & (s4_remain != 3'd0) & ~offer);
  assign slot_open_go = buffer_grant | ~s4_buffer_claim;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      key_valid[k] = offer & ((current_phase[0] & s4_keys_first[k]) | (current_phase[1] & s4_keys_second[k]));
      key_data[k] = s4_key[k];
      key_length[k] = s4_key_length[k];
    end
    partition_close = take_close;
  end

  // separator queue
  logic [1:0] separator_base;

  assign separator_base = separator_fill - {1'b0, separator_pop};

  always_ff @(posedge clk) begin
    if (separator_pop) begin
      separator_queue[0] <= separator_queue[1];
      separator_queue_length[0] <= separator_queue_length[1];
    end
    if (take_claim) begin
      for (int i = 0; i < 2; i++) begin
        if (2'(i) >= separator_base && 2'(i) - separator_base < s4_separators) begin
          separator_queue[i] <= s4_separator_data[1'(2'(i) - separator_base)];
          separator_queue_length[i] <= s4_separator_length[1'(2'(i) - separator_base)];
        end
      end
    end
  end

  assign separator_valid = separator_fill != 2'd0;
  assign separator_data = separator_queue[0];
  assign separator_length = separator_queue_length[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stall <= 1'b0;
    end else begin
      event_stall <= rec_valid & ~rec_ready;
    end
  end

`ifndef SYNTHESIS
  // checks
  // edges that a slot has spent since its beat's window was complete, that is since
  // the next beat was accepted, or the beat itself with rec_last once it is the head;
  // a cycle held for a downstream unit, a second decision pass or a later filter phase
  // is not counted
  logic       window_now;
  logic       window_next;
  logic       hold_counted;
  logic [2:0] head_age;
  logic [2:0] s1_age;
  logic [2:0] s2_age;
  logic [2:0] s3_age;

  assign window_now = head_valid & (tail_valid | head_last);
  assign window_next = head_valid_next & (tail_valid_next | head_last_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_counted <= 1'b0;
      head_age <= '0;
      s1_age <= '0;
      s2_age <= '0;
      s3_age <= '0;
    end else begin
      hold_counted <= assembler_stall & ~(next_valid & (next_remain != 3'd0)) & ~split_hold_next;
      if (window_next && (head_free || !window_now)) begin
        head_age <= '0;
      end else if (window_now) begin
        head_age <= head_age + {2'd0, hold_counted && head_age != 3'd7};
      end
      if (advance_low) begin
        s1_age <= head_age + 3'd1;
        s2_age <= s1_age + 3'd1;
      end else begin
        s1_age <= s1_age + {2'd0, hold_counted && s1_age != 3'd7};
        s2_age <= s2_age + {2'd0, hold_counted && s2_age != 3'd7};
      end
      if (advance) begin
        s3_age <= s2_age + 3'd1;
      end else begin
        s3_age <= s3_age + {2'd0, hold_counted && s3_age != 3'd7};
      end
    end
  end

  // a random start state can clock gated flops at time zero, before reset acts
  always_ff @(posedge clk) begin
    if (!reset) begin
      // s4 at edge 4 keeps edge 7 for the block buffer write
      assert ($time == 0 || !(advance && s3_valid && s3_age != 3'd3))
        else $error("record_intake: slot enters s4 at edge %0d after its window was complete, not 4", s3_age + 3'd1);
      assert ($time == 0 || head_load == head_free)
        else $error("record_intake: head load enable out of step");
      assert ($time == 0 || file_active || active_config == s2_config)
        else $error("record_intake: configuration copy out of step");
      assert ($time == 0 || !block_open || (block_restart == (block_phase == 6'd0)
              && block_restart_next == (phase_step(block_phase, active_config[RESTART_INTERVAL_AT +: 6]) == 6'd0)))
        else $error("record_intake: restart position out of step");
      assert ($time == 0 || (partition_full == (partition_keys >= active_config[KEY_CAPACITY_AT +: 18])
              && partition_full_next == (partition_keys + 18'd1 >= active_config[KEY_CAPACITY_AT +: 18])))
        else $error("record_intake: capacity check out of step");
      assert ($time == 0 || !(accept && tail_valid && !head_free))
        else $error("record_intake: beat queue overflow");
      assert ($time == 0 || separator_fill_next <= 2'd2)
        else $error("record_intake: separator queue overflow");
      assert ($time == 0 || !(index_release && index_credit == 2'd2))
        else $error("record_intake: index credit returned twice");
      assert ($time == 0 || !(top_release && top_credit == 2'd2))
        else $error("record_intake: top-level credit returned twice");
      assert ($time == 0 || !(advance && s4_valid && (s4_remain & ~(offer ? current_phase : 3'd0)) != 3'd0))
        else $error("record_intake: slot left with offers pending");
      assert ($time == 0 || !(advance && s4_valid && s4_buffer_claim && !buffer_grant))
        else $error("record_intake: slot left without its buffer");
    end
  end
`endif

endmodule
