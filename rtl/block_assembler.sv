module block_assembler #(
  parameter int RECORD_LANES = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           pipe_advance,
  input  logic                           slot_go,
  input  logic                           slot_open_go,
  output logic                           assembler_stall,
  input  logic                           slot_valid,
  input  logic [511:0]                   slot_data,
  input  logic [6:0]                     slot_end,
  input  logic [RECORD_LANES-1:0][6:0]   lane_start,
  input  logic [RECORD_LANES:0][7:0]     region_record,
  input  logic [RECORD_LANES:0]          region_keep,
  input  logic [RECORD_LANES:0][4:0]     region_shared,
  input  logic [RECORD_LANES:0]          region_long,
  input  logic [RECORD_LANES:0][31:0]    region_header,
  input  logic [RECORD_LANES-1:0]        restart_write,
  input  logic [RECORD_LANES-1:0][5:0]   restart_index,
  input  logic [RECORD_LANES-1:0][11:0]  restart_offset,
  input  logic                           slot_buffer,
  input  logic                           slot_open,
  input  logic                           slot_open_lane,
  input  logic                           slot_close_old,
  input  logic                           slot_close_partition,
  input  logic                           slot_close_file,
  input  logic                           slot_close_end,
  input  logic                           slot_empty_file,
  input  logic [12:0]                    slot_block_size,
  input  logic [7:0]                     slot_partition_blocks,
  input  logic [5:0]                     slot_restart_interval,
  input  logic [5:0]                     slot_bits_per_key,

  output logic                           done_valid,
  input  logic                           done_ready,
  output logic                           done_buffer,
  output logic [11:0]                    done_bytes,
  output logic [11:0]                    done_entries,
  output logic                           done_partition_close,
  output logic                           done_file_close,
  output logic                           done_empty,
  output logic [12:0]                    done_block_size,
  output logic [7:0]                     done_partition_blocks,
  output logic [5:0]                     done_restart_interval,
  output logic [5:0]                     done_bits_per_key,

  input  logic [1:0]                     drain_read,
  input  logic [5:0]                     drain_address,
  output logic [1:0][511:0]              drain_row,
  input  logic [1:0]                     buffer_release
);

  localparam int LANES = RECORD_LANES;
  localparam int REGIONS = RECORD_LANES + 1;
  localparam int CONFIG_BITS = 33;

  logic advance;
  logic back_advance;
  logic s4_clk;
  logic s5_clk;

  // a slot waiting at s4 for a resource leaves s5 and s6 running, because the
  // block it waits for may still be closing behind it
  assign advance = pipe_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_advance <= 1'b1;
    end else begin
      back_advance <= ~assembler_stall;
    end
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (back_advance),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  // edit network, first half: deletion runs, header overlay, insertion
  logic [REGIONS-1:0][6:0]  region_low;
  logic [REGIONS-1:0][6:0]  region_high;
  logic [REGIONS-1:0][6:0]  run_low;
  logic [REGIONS-1:0][6:0]  run_high;
  logic [REGIONS-1:0][6:0]  run_total;
  logic                     insert;
  logic [5:0]               insert_at;
  logic [7:0]               insert_byte;
  logic [63:0][7:0]         edit_byte;
  logic [63:0]              edit_keep;
  logic [63:0][REGIONS-1:0] edit_run;
  logic [64:0][7:0]         spread_byte;
  logic [64:0]              spread_keep;
  logic [64:0][REGIONS-1:0] spread_run;
  logic [REGIONS-1:0]       insert_pick;
  logic [64:0]              insert_after;
  logic [64:0]              insert_here;
  logic [6:0]               split_low;
  logic                     split_insert;
  logic [REGIONS-1:0][63:0] region_mask;
  logic [REGIONS-1:0][63:0] run_mask;
  logic [REGIONS-1:0][63:0] past_mask;
  logic [REGIONS-1:0][2:0][63:0] header_at;

  function automatic logic [63:0] from_position(input logic [6:0] position);
    logic [63:0] mask;
    for (int j = 0; j < 64; j++) begin
      mask[j] = 7'(j) >= position;
    end
    return mask;
  endfunction

  function automatic logic [6:0] clip(input logic signed [9:0] value, input logic [6:0] low, input logic [6:0] high);
    if (value < $signed({3'd0, low})) begin
      return low;
    end
    if (value > $signed({3'd0, high})) begin
      return high;
    end
    return value[6:0];
  endfunction

  always_comb begin
    logic signed [9:0] start;
    logic signed [9:0] key_low;
    logic signed [9:0] key_high;
    logic signed [9:0] offset;
    logic [6:0]        removed;

    // region bounds, which the intake keeps in order and inside the beat
    removed = 7'd0;
    insert = 1'b0;
    insert_at = 6'd0;
    insert_byte = 8'd0;
    for (int r = 0; r < REGIONS; r++) begin
      region_low[r] = (r == 0) ? 7'd0 : lane_start[(r + LANES - 1) % LANES];
      region_high[r] = (r == REGIONS - 1) ? slot_end : lane_start[r % LANES];
      start = 10'($signed(region_record[r]));
      key_low = start + 10'sd3;
      key_high = key_low + $signed({5'd0, region_shared[r]});
      if (region_keep[r]) begin
        run_low[r] = clip(key_low, region_low[r], region_high[r]);
        run_high[r] = clip(key_high, region_low[r], region_high[r]);
        if (region_long[r] && key_low >= $signed({3'd0, region_low[r]}) && key_low < $signed({3'd0, region_high[r]})) begin
          insert = 1'b1;
          insert_at = key_low[5:0];
          insert_byte = region_header[r][31:24];
        end
      end else begin
        run_low[r] = region_low[r];
        run_high[r] = region_high[r];
      end
      removed = removed + (run_high[r] - run_low[r]);
      run_total[r] = removed;
    end

    // byte masks decoded straight from the region registers, so that the
    // clipped run bounds above only feed the totals
    for (int r = 0; r < REGIONS; r++) begin
      logic [63:0] low_mask;
      logic [63:0] high_mask;
      logic [63:0] key_from;
      logic [63:0] key_before;
      start = 10'($signed(region_record[r]));
      key_high = start + 10'sd3 + $signed({5'd0, region_shared[r]});
      low_mask = from_position(region_low[r]);
      high_mask = from_position(region_high[r]);
      for (int j = 0; j < 64; j++) begin
        key_from[j] = $signed(10'(j) - 10'sd3) >= start;
        key_before[j] = $signed(10'(j)) < key_high;
      end
      if (region_keep[r]) begin
        run_mask[r] = low_mask & ~high_mask & key_from & key_before;
        past_mask[r] = low_mask & (~key_before | high_mask);
      end else begin
        run_mask[r] = low_mask & ~high_mask;
        past_mask[r] = high_mask;
      end
    end

    // header bytes replace the old header in place, one decoded position each
    for (int r = 0; r < REGIONS; r++) begin
      region_mask[r] = from_position(region_low[r]) & ~from_position(region_high[r]);
      for (int d = 0; d < 3; d++) begin
        offset = 10'($signed(region_record[r])) + 10'(d);
        header_at[r][d] = (offset >= 10'sd0 && offset < 10'sd64) ? 64'd1 << offset[5:0] : 64'd0;
        header_at[r][d] = header_at[r][d] & region_mask[r];
      end
    end

    for (int j = 0; j < 64; j++) begin
      edit_byte[j] = slot_data[8*j +: 8];
      edit_keep[j] = 7'(j) < slot_end;
      edit_run[j] = '0;
      for (int r = 0; r < REGIONS; r++) begin
        if (past_mask[r][j]) begin
          edit_run[j] = REGIONS'(1) << r;
        end
        if (run_mask[r][j]) begin
          edit_keep[j] = 1'b0;
        end
        for (int d = 0; d < 3; d++) begin
          if (header_at[r][d][j]) begin
            edit_byte[j] = region_header[r][8*d +: 8];
          end
        end
      end
    end

    // insert position decoded from the record starts, the last region first
    insert_pick = '0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      start = 10'($signed(region_record[r]));
      key_low = start + 10'sd3;
      if (region_keep[r] && region_long[r] && key_low >= $signed({3'd0, region_low[r]}) && key_low < $signed({3'd0, region_high[r]})) begin
        insert_pick[r] = insert_pick == '0;
      end
    end
    insert_after = '0;
    insert_here = '0;
    for (int i = 0; i < 65; i++) begin
      for (int r = 0; r < REGIONS; r++) begin
        start = 10'($signed(region_record[r]));
        if (insert_pick[r] && $signed(10'(i) - 10'sd3) > start) begin
          insert_after[i] = 1'b1;
        end
        if (insert_pick[r] && $signed(10'(i) - 10'sd3) == start) begin
          insert_here[i] = 1'b1;
        end
      end
    end

    // the fourth header byte goes ahead of the first key byte
    for (int i = 0; i < 65; i++) begin
      if (i < 64 && !insert_here[i] && !insert_after[i]) begin
        spread_byte[i] = edit_byte[i];
        spread_keep[i] = edit_keep[i];
        spread_run[i] = edit_run[i];
      end else if (i < 64 && insert_here[i]) begin
        spread_byte[i] = insert_byte;
        spread_keep[i] = 1'b1;
        spread_run[i] = edit_run[i];
      end else if (insert_after[i]) begin
        spread_byte[i] = edit_byte[i - 1];
        spread_keep[i] = edit_keep[i - 1];
        spread_run[i] = edit_run[i - 1];
      end else begin
        spread_byte[i] = 8'd0;
        spread_keep[i] = 1'b0;
        spread_run[i] = '0;
      end
    end

    split_low = 7'd0;
    split_insert = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (slot_open_lane == 1'(k)) begin
        split_low = region_low[k + 1];
        split_insert = insert && {1'b0, insert_at} < region_low[k + 1];
      end
    end
  end

  // s4 registers
  logic                    s4_valid;
  logic                    s4_leave;
  logic [1:0]              leave;
  logic                    s4_old_left;
  logic                    s4_done;
  logic [64:0][7:0]        s4_byte;
  logic [64:0]             s4_keep;
  logic [64:0][REGIONS-1:0] s4_run;
  logic [REGIONS-1:0][6:0] s4_run_total;
  logic [3:0][REGIONS-1:0][5:0] s4_shift_total;
  logic                    s4_insert;
  logic [6:0]              s4_end;
  logic [6:0]              s4_split_low;
  logic                    s4_split_insert;
  logic [1:0]              s4_open;
  logic [1:0]              s4_close;
  logic                    s4_old;
  logic                    s4_new_block;
  logic                    s4_close_old;
  logic                    s4_close_partition;
  logic                    s4_close_file;
  logic                    s4_close_end;
  logic                    s4_empty_file;
  logic [LANES-1:0]        s4_entry;
  logic                    s4_open_lane;
  logic [LANES-1:0]        s4_restart_write;
  logic [LANES-1:0][5:0]   s4_restart_index;
  logic [LANES-1:0][11:0]  s4_restart_offset;
  logic [CONFIG_BITS-1:0]  s4_config;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= slot_valid;
    end else if (s4_done) begin
      s4_valid <= 1'b0;
    end
  end

  always_ff @(posedge s4_clk) begin
    logic final_buffer;
    s4_byte <= spread_byte;
    s4_keep <= spread_keep;
    for (int i = 0; i < 65; i++) begin
      s4_run[i] <= spread_keep[i] ? spread_run[i] : '0;
    end
    s4_run_total <= run_total;
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r < REGIONS; r++) begin
        s4_shift_total[g][r] <= run_total[r][5:0];
      end
    end
    s4_insert <= insert;
    s4_end <= slot_end;
    s4_split_low <= split_low;
    s4_split_insert <= split_insert;
    s4_old <= slot_buffer;
    s4_new_block <= slot_open;
    s4_close_old <= slot_close_old;
    s4_close_partition <= slot_close_partition;
    s4_close_file <= slot_close_file;
    s4_close_end <= slot_close_end;
    s4_empty_file <= slot_empty_file;
    s4_open_lane <= slot_open_lane;
    s4_restart_write <= restart_write;
    s4_restart_index <= restart_index;
    s4_restart_offset <= restart_offset;
    s4_config <= {slot_bits_per_key, slot_restart_interval, slot_partition_blocks, slot_block_size};
    for (int k = 0; k < LANES; k++) begin
      s4_entry[k] <= region_keep[k + 1];
    end
    final_buffer = slot_open ? ~slot_buffer : slot_buffer;
    for (int b = 0; b < 2; b++) begin
      s4_open[b] <= slot_open & (1'(b) != slot_buffer);
      s4_close[b] <= (slot_close_old & (1'(b) == slot_buffer)) | (slot_close_end & (1'(b) == final_buffer));
    end
  end

  // shift amounts and buffer bounds, worked out behind the s4 registers
  logic [64:0][5:0] spread_shift;
  logic [6:0]       edit_count;
  logic [6:0]       edit_split;
  logic [1:0][6:0]  buffer_low;
  logic [1:0][6:0]  buffer_high;
  logic [1:0]       fills_row;

  // a slot holds at most 64 bytes and one inserted header byte, so its part
  // of a buffer fills a row only when the edit removes at most one byte
  function automatic logic row_filled(input logic [6:0] bytes, input logic [6:0] removed, input logic inserted);
    return (removed == 7'd0 && (bytes[6] || (bytes == 7'd63 && inserted)))
        || (removed == 7'd1 && bytes[6] && inserted);
  endfunction

  always_comb begin
    logic count_filled;
    logic split_filled;
    for (int i = 0; i < 65; i++) begin
      spread_shift[i] = 6'd0;
      for (int r = 0; r < REGIONS; r++) begin
        if (s4_run[i][r]) begin
          spread_shift[i] = spread_shift[i] | s4_shift_total[(i / 16) % 4][r];
        end
      end
    end

    edit_count = s4_end - s4_run_total[REGIONS - 1] + {6'd0, s4_insert};
    edit_split = 7'd0;
    split_filled = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (s4_open_lane == 1'(k)) begin
        edit_split = s4_split_low - s4_run_total[k] + {6'd0, s4_split_insert};
        split_filled = row_filled(s4_split_low, s4_run_total[k], s4_split_insert);
      end
    end
    count_filled = row_filled(s4_end, s4_run_total[REGIONS - 1], s4_insert);
    for (int b = 0; b < 2; b++) begin
      if (s4_new_block) begin
        buffer_low[b] = (1'(b) == s4_old) ? 7'd0 : edit_split;
        buffer_high[b] = (1'(b) == s4_old) ? edit_split : edit_count;
      end else begin
        buffer_low[b] = 7'd0;
        buffer_high[b] = (1'(b) == s4_old) ? edit_count : 7'd0;
      end
      // the new block's part is taken as filling whenever the whole slot does
      fills_row[b] = (s4_new_block && 1'(b) == s4_old) ? split_filled : count_filled;
    end
  end

  // block state taken as the slot leaves s4
  logic [1:0][63:0][11:0]      restart_table;
  logic [1:0][6:0]             restart_count;
  logic [1:0][11:0]            entry_count;
  logic [1:0][CONFIG_BITS-1:0] block_config;
  logic [1:0]                  block_partition_close;
  logic [1:0]                  block_file_close;
  logic                        empty_pending;
  logic [CONFIG_BITS-1:0]      empty_config;
  // a slot that opens a block in a buffer still being read leaves in two
  // passes, the closing block's part first, so that its done event is not
  // held up by the writer
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (1'(b) == s4_old) begin
        leave[b] = back_advance & s4_valid & slot_go & ~s4_old_left;
      end else begin
        leave[b] = back_advance & s4_valid & slot_go & s4_new_block & slot_open_go;
      end
    end
  end

  assign s4_leave = |leave;
  assign s4_done = s4_leave & (~s4_new_block | leave[~s4_old]);

  always_ff @(posedge clk) begin
    if (reset || advance) begin
      s4_old_left <= 1'b0;
    end else if (leave[s4_old]) begin
      s4_old_left <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0][1:0] entries;
    logic [1:0][1:0] restarts;
    logic            lane_buffer;
    entries = '0;
    restarts = '0;
    if (s4_leave) begin
      for (int k = 0; k < LANES; k++) begin
        lane_buffer = (s4_new_block && 1'(k) >= s4_open_lane) ? ~s4_old : s4_old;
        if (s4_entry[k]) begin
          entries[lane_buffer] = entries[lane_buffer] + 2'd1;
        end
        if (s4_restart_write[k]) begin
          restarts[lane_buffer] = restarts[lane_buffer] + 2'd1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (leave[b] && s4_open[b]) begin
          restart_count[b] <= {5'd0, restarts[b]};
          entry_count[b] <= {10'd0, entries[b]};
          block_config[b] <= s4_config;
        end else if (leave[b]) begin
          restart_count[b] <= restart_count[b] + {5'd0, restarts[b]};
          entry_count[b] <= entry_count[b] + {10'd0, entries[b]};
        end
      end
      if (s4_close_old && leave[s4_old]) begin
        block_partition_close[s4_old] <= s4_close_partition;
        block_file_close[s4_old] <= s4_close_file;
      end
      if (s4_close_end && leave[s4_new_block ? ~s4_old : s4_old]) begin
        block_partition_close[s4_new_block ? ~s4_old : s4_old] <= 1'b1;
        block_file_close[s4_new_block ? ~s4_old : s4_old] <= 1'b1;
      end
      if (s4_empty_file) begin
        empty_config <= s4_config;
      end
    end
  end

  // restart table, one gated clock for each entry
  logic [1:0][63:0]       restart_load;
  logic [1:0][63:0][11:0] restart_value;

  always_comb begin
    logic lane_buffer;
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 64; e++) begin
        restart_load[b][e] = 1'b0;
        restart_value[b][e] = s4_restart_offset[0];
        for (int k = 0; k < LANES; k++) begin
          lane_buffer = (s4_new_block && 1'(k) >= s4_open_lane) ? ~s4_old : s4_old;
          if (s4_restart_write[k] && lane_buffer == 1'(b) && s4_restart_index[k] == 6'(e)) begin
            restart_load[b][e] = leave[b];
            restart_value[b][e] = s4_restart_offset[k];
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_restart
    for (genvar e = 0; e < 64; e++) begin : g_entry
      logic        entry_clk;
      logic [11:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (restart_load[b][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= restart_value[b][e];
      end

      assign restart_table[b][e] = entry;
    end
  end

  // edit network, second half: compaction in six shift levels
  logic [64:0][7:0] pack_byte;
  logic [64:0]      pack_keep;
  logic             pack_clash;

  always_comb begin
    logic [64:0][7:0] level_byte;
    logic [64:0]      level_keep;
    logic [64:0][5:0] level_shift;
    logic [64:0][5:0] moved_shift;
    logic             from_right;
    logic             stay;
    pack_byte = s4_byte;
    pack_keep = s4_keep;
    level_shift = spread_shift;
    pack_clash = 1'b0;
    for (int level = 0; level < 6; level++) begin
      for (int p = 0; p < 65; p++) begin
        // a dropped byte carries a zero shift, so its bit alone moves a byte
        from_right = (p + (1 << level) < 65) && level_shift[(p + (1 << level)) % 65][level];
        stay = pack_keep[p] && !level_shift[p][level];
        pack_clash = pack_clash | (from_right & stay);
        level_byte[p] = from_right ? pack_byte[(p + (1 << level)) % 65] : pack_byte[p];
        level_keep[p] = from_right | stay;
        moved_shift[p] = from_right ? level_shift[(p + (1 << level)) % 65] : (level_shift[p][level] ? 6'd0 : level_shift[p]);
      end
      level_shift = moved_shift;
      pack_byte = level_byte;
      pack_keep = level_keep;
    end
  end

  logic             s5_valid;
  logic [64:0][7:0] s5_byte;
  logic [1:0][6:0]  s5_low;
  logic [1:0][6:0]  s5_high;
  logic [1:0]       s5_open;
  logic [1:0]       s5_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else if (back_advance) begin
      s5_valid <= s4_leave;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_byte <= pack_byte;
    s5_low <= buffer_low;
    for (int b = 0; b < 2; b++) begin
      s5_high[b] <= leave[b] ? buffer_high[b] : buffer_low[b];
    end
    s5_open <= s4_open & leave;
    s5_close <= s4_close & leave;
  end

  // row rotators and staging, one path for each buffer
  logic [1:0][5:0]    fill;
  logic [1:0][5:0]    row;
  logic [1:0][11:0]   total;
  logic [1:0]         emit_wait;
  logic [1:0]         emit_active;
  logic [1:0][2:0]    emit_chunk;

  logic [1:0]         s6_fresh;
  logic [1:0][511:0]  s6_rotated;
  logic [1:0][63:0]   s6_low_mask;
  logic [1:0][5:0]    s6_offset;
  logic [1:0][6:0]    s6_count;
  logic [1:0][5:0]    s6_row;
  logic [1:0]         s6_flush;
  logic [1:0]         s6_complete;

  logic [1:0][511:0]  partial;
  logic [1:0]         partial_write;
  logic [1:0]         partial_next;
  logic [1:0][5:0]    partial_row;

  logic [1:0]         staged_write;
  logic [1:0][511:0]  spare;
  logic [1:0][5:0]    spare_row;
  logic [1:0]         spare_valid;
  logic [1:0]         spare_load;
  logic [1:0]         spare_next;

  logic [1:0]         path_load;
  logic [1:0][511:0]  path_rotated;
  logic [1:0][63:0]   path_low_mask;
  logic [1:0][5:0]    path_offset;
  logic [1:0][6:0]    path_count;
  logic [1:0][5:0]    path_row;
  logic [1:0][7:0]    path_extra;
  logic [1:0]         path_extra_valid;
  logic [1:0]         path_flush;
  logic [1:0]         path_last_chunk;
  logic [1:0]         path_complete;
  logic [1:0]         path_two_rows;
  logic [1:0]         path_write;

  always_comb begin
    logic [63:0][7:0] source;
    logic [63:0][7:0] turned;
    logic [5:0]       base;
    logic [5:0]       amount;
    logic [8:0]       restart_bytes;
    logic [2:0]       last_chunk;
    logic [6:0]       word;
    logic [11:0]      value;
    source = '0;
    turned = '0;
    base = '0;
    amount = '0;
    restart_bytes = '0;
    last_chunk = '0;
    word = '0;
    value = '0;
    path_row = '0;
    path_count = '0;
    path_load = '0;
    path_rotated = '0;
    path_offset = '0;
    path_low_mask = '0;
    path_complete = '0;
    path_two_rows = '0;
    path_write = '0;
    for (int b = 0; b < 2; b++) begin
      restart_bytes = {restart_count[b], 2'b00} + 9'd4;
      last_chunk = restart_bytes[8:6] - {2'd0, restart_bytes[5:0] == 6'd0};
      path_last_chunk[b] = emit_chunk[b] == last_chunk;
      path_extra[b] = s5_byte[64];
      path_extra_valid[b] = 1'b0;
      path_flush[b] = 1'b0;
      if (emit_active[b]) begin
        // restart array words in order, then their count
        for (int i = 0; i < 16; i++) begin
          word = {emit_chunk[b], 4'(i)};
          value = restart_table[b][word[5:0]];
          if (word == restart_count[b]) begin
            value = {5'd0, restart_count[b]};
          end else if (word > restart_count[b]) begin
            value = 12'd0;
          end
          source[4*i] = value[7:0];
          source[4*i + 1] = {4'd0, value[11:8]};
          source[4*i + 2] = 8'd0;
          source[4*i + 3] = 8'd0;
        end
        base = fill[b];
        path_row[b] = row[b];
        amount = base;
        path_count[b] = path_last_chunk[b] ? 7'(restart_bytes - {emit_chunk[b], 6'd0}) : 7'd64;
        path_flush[b] = path_last_chunk[b];
        path_load[b] = 1'b1;
      end else begin
        for (int i = 0; i < 64; i++) begin
          source[i] = s5_byte[i];
        end
        base = s5_open[b] ? 6'd0 : fill[b];
        path_row[b] = s5_open[b] ? 6'd0 : row[b];
        amount = base - s5_low[b][5:0];
        path_count[b] = s5_high[b] - s5_low[b];
        path_load[b] = back_advance & s5_valid & (s5_high[b] != s5_low[b]);
      end
      turned = source;
      for (int level = 0; level < 6; level++) begin
        if (amount[level]) begin
          for (int i = 0; i < 64; i++) begin
            turned[i] = source[(i + 64 - (1 << level)) % 64];
          end
        end
        source = turned;
      end
      if (!emit_active[b] && s5_high[b] == 7'd65) begin
        if (s5_low[b] == 7'd0) begin
          path_extra_valid[b] = 1'b1;
        end else begin
          turned[amount] = s5_byte[64];
        end
      end
      path_rotated[b] = turned;
      path_offset[b] = base;
      for (int i = 0; i < 64; i++) begin
        path_low_mask[b][i] = 6'(i) < base;
      end
      path_complete[b] = ({2'd0, base} + {1'b0, path_count[b]}) >= 8'd64;
      path_two_rows[b] = ({2'd0, base} + {1'b0, path_count[b]}) >= 8'd128;
      path_write[b] = path_load[b] & (path_complete[b] | path_flush[b]);
    end
    // the slot behind a two-row slot puts its row in the spare while the port
    // writes the partial row, so hold only when the spare will still be full then
    assembler_stall = back_advance & s5_valid & (|(path_two_rows & ~emit_active & leave & fills_row & (spare_next | partial_next)));
  end

  always_ff @(posedge clk) begin
    logic [7:0] reach;
    logic       emit_start;
    logic       emit_go;
    if (reset) begin
      fill <= '0;
      row <= '0;
      total <= '0;
      emit_wait <= '0;
      emit_active <= '0;
      emit_chunk <= '0;
      s6_fresh <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        s6_fresh[b] <= path_load[b];
        if (path_load[b]) begin
          reach = {2'd0, path_offset[b]} + {1'b0, path_count[b]};
          fill[b] <= reach[5:0];
          row[b] <= path_row[b] + {4'd0, reach[7:6]};
          total[b] <= ((!emit_active[b] && s5_open[b]) ? 12'd0 : total[b]) + {5'd0, path_count[b]};
        end else if (back_advance && s5_valid && s5_open[b]) begin
          fill[b] <= 6'd0;
          row[b] <= 6'd0;
          total[b] <= 12'd0;
        end
        // the restart array waits until its first row will find the port and the
        // spare free, so it never needs the spare and leaves it empty for the drain
        emit_start = back_advance & s5_valid & s5_close[b];
        emit_go = ~(path_load[b] & path_two_rows[b]) & ~(path_write[b] & (partial_next[b] | spare_next[b]))
                & ~(spare_next[b] & partial_next[b]);
        emit_wait[b] <= (emit_start | emit_wait[b]) & ~emit_go;
        if ((emit_start || emit_wait[b]) && emit_go) begin
          emit_active[b] <= 1'b1;
          emit_chunk[b] <= 3'd0;
        end else if (emit_active[b]) begin
          emit_chunk[b] <= emit_chunk[b] + 3'd1;
          if (path_last_chunk[b]) begin
            emit_active[b] <= 1'b0;
          end
        end
      end
    end
  end

  // row staging and partial rows, clocked only when they load
  logic [1:0] s6_clk;
  logic [1:0] partial_clk;

  for (genvar b = 0; b < 2; b++) begin : g_staging
    clock_gate u_s6_gate (
      .clk         (clk),
      .enable      (path_load[b]),
      .test_enable (scan_en),
      .gated_clk   (s6_clk[b])
    );

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (s6_fresh[b]),
      .test_enable (scan_en),
      .gated_clk   (partial_clk[b])
    );

    logic [511:0] staged_rotated;
    logic [63:0] staged_low_mask;
    logic [5:0] staged_offset;
    logic [6:0] staged_count;
    logic [5:0] staged_row;
    logic [7:0] staged_extra;
    logic       staged_extra_valid;
    logic       staged_flush;
    logic       staged_complete;
    logic [5:0] held_row;
    logic [511:0] held;

    always_ff @(posedge s6_clk[b]) begin
      staged_rotated <= path_rotated[b];
      staged_low_mask <= path_low_mask[b];
      staged_offset <= path_offset[b];
      staged_count <= path_count[b];
      staged_row <= path_row[b];
      staged_extra <= path_extra[b];
      staged_extra_valid <= path_extra_valid[b];
      staged_flush <= path_flush[b];
      staged_complete <= path_complete[b];
    end

    always_ff @(posedge partial_clk[b]) begin
      logic [7:0] reach;
      reach = {2'd0, staged_offset} + {1'b0, staged_count};
      held_row <= staged_row + 6'd1;
      if (reach >= 8'd64) begin
        held <= staged_rotated;
        for (int i = 0; i < 64; i++) begin
          if (staged_extra_valid && staged_offset == 6'(i)) begin
            held[8*i +: 8] <= staged_extra;
          end
        end
      end else begin
        held <= merged[b];
      end
    end

    assign s6_rotated[b] = staged_rotated;
    assign s6_low_mask[b] = staged_low_mask;
    assign s6_offset[b] = staged_offset;
    assign s6_count[b] = staged_count;
    assign s6_row[b] = staged_row;
    assign s6_flush[b] = staged_flush;
    assign s6_complete[b] = staged_complete;
    assign partial_row[b] = held_row;
    assign partial[b] = held;
  end

  // row merge and block buffer writes
  logic [1:0]         write;
  logic [1:0][5:0]    write_row;
  logic [1:0][511:0]  write_data;
  logic [1:0][511:0]  merged;
  logic [1:0]         block_closing;
  logic [1:0][11:0]   closing_size;

  always_comb begin
    logic [7:0] reach;
    logic       complete;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 64; i++) begin
        merged[b][8*i +: 8] = s6_low_mask[b][i] ? partial[b][8*i +: 8] : s6_rotated[b][8*i +: 8];
      end
      reach = {2'd0, s6_offset[b]} + {1'b0, s6_count[b]};
      complete = reach >= 8'd64;
      partial_next[b] = s6_fresh[b] & ((reach >= 8'd128) | (s6_flush[b] & complete & (reach > 8'd64)));

      // the partial row goes first, then the spare, then the staged row, and
      // a staged row that finds the port taken waits in the spare
      staged_write[b] = s6_fresh[b] & (s6_complete[b] | s6_flush[b]);
      spare_load[b] = staged_write[b] & (partial_write[b] | spare_valid[b]);
      spare_next[b] = spare_load[b] | (spare_valid[b] & partial_write[b]);
      write[b] = staged_write[b] | partial_write[b] | spare_valid[b];
      write_row[b] = partial_write[b] ? partial_row[b] : (spare_valid[b] ? spare_row[b] : s6_row[b]);
      write_data[b] = partial_write[b] ? partial[b] : (spare_valid[b] ? spare[b] : merged[b]);

      // the done event leaves with the last restart chunk; the writer's first
      // read of the buffer comes three cycles later, behind the chunk's writes
      block_closing[b] = emit_active[b] & path_last_chunk[b];
      closing_size[b] = total[b] + {5'd0, path_count[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_write <= '0;
      spare_valid <= '0;
    end else begin
      partial_write <= partial_next;
      spare_valid <= spare_next;
    end
  end

  // spare rows
  for (genvar b = 0; b < 2; b++) begin : g_spare
    logic         spare_clk;
    logic [5:0]   spare_address;
    logic [511:0] spare_data;

    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load[b]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_address <= s6_row[b];
      spare_data <= merged[b];
    end

    assign spare_row[b] = spare_address;
    assign spare[b] = spare_data;
  end

  // block buffer: two macros side by side for each buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_64x256 u_sram (
        .clk          (clk),
        .enable       (write[b] | drain_read[b]),
        .write_enable (write[b]),
        .address      (write[b] ? write_row[b] : drain_address),
        .write_data   (write_data[b][256*h +: 256]),
        .read_data    (drain_row[b][256*h +: 256])
      );
    end
  end

  // done events in block order
  logic [1:0]                  done_pending;
  logic [1:0][11:0]            done_size;
  logic                        done_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= '0;
      done_next <= 1'b0;
      empty_pending <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_closing[b]) begin
          done_pending[b] <= 1'b1;
          done_size[b] <= closing_size[b];
        end
      end
      if (done_valid && done_ready) begin
        if (done_empty) begin
          empty_pending <= 1'b0;
        end else begin
          done_pending[done_next] <= 1'b0;
          done_next <= ~done_next;
        end
      end
      if (s4_leave && s4_empty_file) begin
        empty_pending <= 1'b1;
      end
    end
  end

  always_comb begin
    // an empty file closes only with the top-level credit, so every older
    // block has already gone and the empty file goes first
    done_empty = empty_pending;
    done_valid = done_pending[done_next] | block_closing[done_next] | done_empty;
    done_buffer = done_next;
    done_bytes = done_pending[done_next] ? done_size[done_next] : closing_size[done_next];
    done_entries = entry_count[done_next];
    done_partition_close = block_partition_close[done_next];
    done_file_close = block_file_close[done_next];
    {done_bits_per_key, done_restart_interval, done_partition_blocks, done_block_size} = done_empty ? empty_config : block_config[done_next];
    if (done_empty) begin
      done_bytes = 12'd0;
      done_entries = 12'd0;
      done_partition_close = 1'b0;
      done_file_close = 1'b1;
    end
  end

`ifndef SYNTHESIS
  // checks
  logic [1:0] buffer_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (leave[b] && s4_open[b]) begin
          buffer_busy[b] <= 1'b1;
        end
        if (buffer_release[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // edges that a slot has spent since s4, less the cycles it waited there for a claim
  // or for the new block's buffer
  logic [2:0] s4_age;
  logic [2:0] s5_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_age <= '0;
      s5_age <= '0;
    end else begin
      if (advance) begin
        s4_age <= '0;
      end else if (s4_valid && slot_go && !back_advance && (slot_open_go || !s4_old_left)) begin
        s4_age <= s4_age + {2'd0, s4_age != 3'd7};
      end
      if (s4_leave) begin
        s5_age <= s4_age + 3'd1;
      end else if (s5_valid && !back_advance) begin
        s5_age <= s5_age + {2'd0, s5_age != 3'd7};
      end
    end
  end

  // a random start state can clock gated flops at time zero, before reset acts
  always_ff @(posedge clk) begin
    if (!reset) begin
      // a slot staged now is written to its row, or to the partial row, at the next edge,
      // which is edge 7 when it entered s4 at edge 4
      for (int b = 0; b < 2; b++) begin
        assert ($time == 0 || !(path_load[b] && !emit_active[b] && s5_age != 3'd1))
          else $error("block_assembler: slot bytes reach buffer %0d at edge %0d after s4 entry, not 3", b, s5_age + 3'd2);
      end
      assert ($time == 0 || !pack_clash)
        else $error("block_assembler: compaction clash");
      assert ($time == 0 || (|insert_pick) == insert)
        else $error("block_assembler: insert decode out of step");
      for (int b = 0; b < 2; b++) begin
        assert ($time == 0 || !(write[b] && drain_read[b]))
          else $error("block_assembler: write and drain meet on one buffer");
        assert ($time == 0 || !(staged_write[b] && partial_write[b] && spare_valid[b]))
          else $error("block_assembler: three row writes in one cycle");
        assert ($time == 0 || !(s6_fresh[b] && partial_write[b] && s6_offset[b] != 6'd0))
          else $error("block_assembler: slot merged with a row still to be written");
        assert ($time == 0 || !(back_advance && s5_valid && s5_high[b] != s5_low[b] && (emit_active[b] || emit_wait[b])))
          else $error("block_assembler: slot bytes meet a restart array");
        assert ($time == 0 || !(leave[b] && s4_open[b] && buffer_busy[b]))
          else $error("block_assembler: block opened in a busy buffer");
        assert ($time == 0 || !(block_closing[b] && done_pending[b]))
          else $error("block_assembler: done event overflow");
        assert ($time == 0 || !(path_load[b] && {1'b0, total[b]} + {6'd0, path_count[b]} > 13'd4095 && !(s5_open[b] && !emit_active[b])))
          else $error("block_assembler: block buffer overflow");
      end
    end
  end
`endif

endmodule
