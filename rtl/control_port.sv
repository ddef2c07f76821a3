module control_port (
  input  logic        hclk,
  // hresetn is a synchronous reset here and also asserts the core side's
  // view of it at once through a reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic [12:0] cfg_block_size,
  output logic [7:0]  cfg_partition_blocks,
  output logic [5:0]  cfg_restart_interval,
  output logic [5:0]  cfg_bits_per_key,
  output logic [17:0] cfg_key_capacity,
  output logic        cfg_loaded,

  input  logic        event_file_done,
  input  logic        event_block_done,
  input  logic [1:0]  event_keys,
  input  logic [1:0]  event_drops,
  input  logic        event_framing,
  input  logic [6:0]  event_out_bytes,
  input  logic        event_stall,
  input  logic        file_open
);

  localparam logic [3:0] INDEX_BLOCK_SIZE = 4'd0;
  localparam logic [3:0] INDEX_PARTITION_BLOCKS = 4'd1;
  localparam logic [3:0] INDEX_RESTART_INTERVAL = 4'd2;
  localparam logic [3:0] INDEX_BITS_PER_KEY = 4'd3;
  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd5;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd6;
  localparam logic [3:0] INDEX_ID = 4'd7;
  localparam logic [3:0] INDEX_FILE_COUNT = 4'd8;
  localparam logic [3:0] INDEX_BLOCK_COUNT = 4'd9;
  localparam logic [3:0] INDEX_KEY_COUNT = 4'd10;
  localparam logic [3:0] INDEX_DROP_COUNT = 4'd11;
  localparam logic [3:0] INDEX_OUT_BYTES = 4'd12;
  localparam logic [3:0] INDEX_STALL_CYCLES = 4'd13;
  localparam logic [3:0] INDEX_UNMAPPED = 4'd15;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h5353_5442;

  localparam logic [12:0] DEFAULT_BLOCK_SIZE = 13'd4096;
  localparam logic [7:0] DEFAULT_PARTITION_BLOCKS = 8'd128;
  localparam logic [5:0] DEFAULT_RESTART_INTERVAL = 6'd16;
  localparam logic [5:0] DEFAULT_BITS_PER_KEY = 6'd10;
  localparam logic [15:0] DEFAULT_KEY_CAPACITY = 16'd13107;

  function automatic logic [12:0] clamp(
    input logic [31:0] value,
    input logic [12:0] low,
    input logic [12:0] high
  );
    if (value < 32'(low))
      return low;
    if (value > 32'(high))
      return high;
    return value[12:0];
  endfunction

  // reset views of the other domain
  logic core_reset_n_hclk;
  logic fabric_reset_n_clk;
  logic core_in_reset;
  logic fabric_in_reset;

  reset_sync u_core_reset_sync (
    .clk         (hclk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n_hclk)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (clk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n_clk)
  );

  assign core_in_reset = !core_reset_n_hclk;
  assign fabric_in_reset = !fabric_reset_n_clk;

  // resets on clock edges
  // the asynchronous assertion can reach the registers of one decision on
  // either side of an edge, which is harmless only where the reset clears
  // them all, so the state that survives a reset takes these views, two or
  // three cycles of their clock later
  logic reset_clocked;
  logic core_reset_clocked;
  logic fabric_reset_clocked;

  sync_bit u_reset_clocked_sync (
    .clk (clk),
    .d   (reset),
    .q   (reset_clocked)
  );

  sync_bit u_core_reset_clocked_sync (
    .clk (hclk),
    .d   (core_in_reset),
    .q   (core_reset_clocked)
  );

  sync_bit u_fabric_reset_clocked_sync (
    .clk (clk),
    .d   (fabric_in_reset),
    .q   (fabric_reset_clocked)
  );

  // request and acknowledge levels are cleared only when both domains are in
  // reset, so a reset of one side alone never shows the other a level change
  // that no transfer made
  logic fabric_both;
  logic core_both;

  assign fabric_both = !hresetn & core_in_reset;
  assign core_both = reset_clocked & fabric_reset_clocked;

  // a side sends nothing while it sees the other in reset and for three
  // cycles after, so a level that a reset forced is not taken for an
  // acknowledge; each side sees the other's reset late, and a configuration
  // sent meanwhile is sent again after the reset, while a snapshot sent
  // meanwhile is followed by the fabric side in its reset or taken after it
  logic [1:0] core_guard_count;
  logic       core_guard;
  logic [1:0] fabric_guard_count;
  logic       fabric_guard;

  always_ff @(posedge hclk) begin
    if (core_reset_clocked)
      core_guard_count <= 2'd3;
    else if (core_guard_count != 2'd0)
      core_guard_count <= core_guard_count - 2'd1;
  end

  assign core_guard = core_reset_clocked | (core_guard_count != 2'd0);

  always_ff @(posedge clk) begin
    if (fabric_reset_clocked)
      fabric_guard_count <= 2'd3;
    else if (fabric_guard_count != 2'd0)
      fabric_guard_count <= fabric_guard_count - 2'd1;
  end

  assign fabric_guard = fabric_reset_clocked | (fabric_guard_count != 2'd0);

  // ahb address phase
  logic       transfer;
  logic       transfer_error;
  logic       write_phase;
  logic       read_phase;
  logic       error_first;
  logic       error_second;
  logic [3:0] data_index;

  assign transfer = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign transfer_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase <= transfer & hwrite & !transfer_error;
      read_phase <= transfer & !hwrite & !transfer_error;
      error_first <= transfer & transfer_error;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    data_index <= (haddr[11:6] == 6'd0) ? haddr[5:2] : INDEX_UNMAPPED;
  end

  assign hreadyout = !error_first;
  assign hresp = error_first | error_second;

  // configuration registers
  logic        config_write;
  logic        config_register_clk;
  logic [12:0] block_size;
  logic [7:0]  partition_blocks;
  logic [5:0]  restart_interval;
  logic [5:0]  bits_per_key;

  assign config_write = write_phase & (data_index <= INDEX_BITS_PER_KEY);

  clock_gate u_config_register_gate (
    .clk         (hclk),
    .enable      (config_write | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (config_register_clk)
  );

  always_ff @(posedge config_register_clk) begin
    if (!hresetn) begin
      block_size <= DEFAULT_BLOCK_SIZE;
      partition_blocks <= DEFAULT_PARTITION_BLOCKS;
      restart_interval <= DEFAULT_RESTART_INTERVAL;
      bits_per_key <= DEFAULT_BITS_PER_KEY;
    end else begin
      if (data_index == INDEX_BLOCK_SIZE)
        block_size <= clamp(hwdata, 13'd256, 13'd4096);
      if (data_index == INDEX_PARTITION_BLOCKS)
        partition_blocks <= 8'(clamp(hwdata, 13'd1, 13'd128));
      if (data_index == INDEX_RESTART_INTERVAL)
        restart_interval <= 6'(clamp(hwdata, 13'd1, 13'd32));
      if (data_index == INDEX_BITS_PER_KEY)
        bits_per_key <= 6'(clamp(hwdata, 13'd4, 13'd32));
    end
  end

  // configuration transfer, fabric side
  logic        config_request;
  logic        config_acknowledge_hclk;
  logic        config_pending;
  logic        config_load;
  logic        config_held_clk;
  logic [12:0] held_block_size;
  logic [7:0]  held_partition_blocks;
  logic [5:0]  held_restart_interval;
  logic [5:0]  held_bits_per_key;

  assign config_load = hresetn & config_pending & !core_guard & (config_request == config_acknowledge_hclk);

  // a write in the cycle of a load misses the held copy and keeps it pending
  always_ff @(posedge hclk) begin
    if (!hresetn | core_reset_clocked | config_write)
      config_pending <= 1'b1;
    else if (config_load)
      config_pending <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (fabric_both)
      config_request <= 1'b0;
    else if (config_load)
      config_request <= !config_request;
  end

  clock_gate u_config_held_gate (
    .clk         (hclk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_held_clk)
  );

  always_ff @(posedge config_held_clk) begin
    held_block_size <= block_size;
    held_partition_blocks <= partition_blocks;
    held_restart_interval <= restart_interval;
    held_bits_per_key <= bits_per_key;
  end

  // configuration transfer, core side
  logic        config_request_clk;
  logic        config_acknowledge;
  logic        config_copy;
  logic        config_core_clk;
  logic [15:0] key_capacity_table [64];
  logic [15:0] key_capacity;

  sync_bit u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_clk)
  );

  sync_bit u_config_acknowledge_sync (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_hclk)
  );

  always_ff @(posedge clk) begin
    if (core_both)
      config_acknowledge <= 1'b0;
    else
      config_acknowledge <= config_request_clk;
  end

  assign config_copy = !reset & (config_request_clk != config_acknowledge);

  // key capacity, floor(131072 / bits per key); bits per key is at least 4,
  // so it fits in 16 bits
  for (genvar bits = 0; bits < 64; bits++) begin : g_key_capacity
    localparam int CLAMPED_BITS = (bits < 4) ? 4 : ((bits > 32) ? 32 : bits);
    assign key_capacity_table[bits] = 16'(131072 / CLAMPED_BITS);
  end

  clock_gate u_config_core_gate (
    .clk         (clk),
    .enable      (config_copy | reset),
    .test_enable (scan_en),
    .gated_clk   (config_core_clk)
  );

  always_ff @(posedge config_core_clk) begin
    if (reset) begin
      cfg_block_size <= DEFAULT_BLOCK_SIZE;
      cfg_partition_blocks <= DEFAULT_PARTITION_BLOCKS;
      cfg_restart_interval <= DEFAULT_RESTART_INTERVAL;
      cfg_bits_per_key <= DEFAULT_BITS_PER_KEY;
      key_capacity <= DEFAULT_KEY_CAPACITY;
    end else begin
      cfg_block_size <= held_block_size;
      cfg_partition_blocks <= held_partition_blocks;
      cfg_restart_interval <= held_restart_interval;
      cfg_bits_per_key <= held_bits_per_key;
      key_capacity <= key_capacity_table[held_bits_per_key];
    end
  end

  assign cfg_key_capacity = {2'b00, key_capacity};

  always_ff @(posedge clk) begin
    if (reset)
      cfg_loaded <= 1'b0;
    else if (config_copy)
      cfg_loaded <= 1'b1;
  end

  // event registers
  logic       file_done_event;
  logic       block_done_event;
  logic [1:0] key_event;
  logic [1:0] drop_event;
  logic       framing_event;
  logic [6:0] out_bytes_event;
  logic       stall_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_done_event <= 1'b0;
      key_event <= 2'd0;
      out_bytes_event <= 7'd0;
      stall_event <= 1'b0;
    end else begin
      block_done_event <= event_block_done;
      key_event <= event_keys;
      out_bytes_event <= event_out_bytes;
      stall_event <= event_stall;
    end
  end

  // the interrupt events load in reset too, so that an event that its unit
  // raised in the cycle before a core reset still reaches interrupt_pending;
  // the counters ignore them while the reset clears the counters
  always_ff @(posedge clk) begin
    file_done_event <= event_file_done;
    drop_event <= event_drops;
    framing_event <= event_framing;
  end

  // counters
  logic        file_count_clk;
  logic        block_count_clk;
  logic        key_count_clk;
  logic        drop_count_clk;
  logic        out_bytes_clk;
  logic        stall_cycles_clk;
  logic [31:0] file_count;
  logic [31:0] block_count;
  logic [31:0] key_count;
  logic [31:0] drop_count;
  logic [31:0] out_bytes;
  logic [31:0] stall_cycles;

  clock_gate u_file_count_gate (
    .clk         (clk),
    .enable      (file_done_event | reset),
    .test_enable (scan_en),
    .gated_clk   (file_count_clk)
  );

  always_ff @(posedge file_count_clk) begin
    if (reset)
      file_count <= 32'd0;
    else
      file_count <= file_count + 32'd1;
  end

  clock_gate u_block_count_gate (
    .clk         (clk),
    .enable      (block_done_event | reset),
    .test_enable (scan_en),
    .gated_clk   (block_count_clk)
  );

  always_ff @(posedge block_count_clk) begin
    if (reset)
      block_count <= 32'd0;
    else
      block_count <= block_count + 32'd1;
  end

  clock_gate u_key_count_gate (
    .clk         (clk),
    .enable      ((key_event != 2'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (key_count_clk)
  );

  always_ff @(posedge key_count_clk) begin
    if (reset)
      key_count <= 32'd0;
    else
      key_count <= key_count + 32'(key_event);
  end

  clock_gate u_drop_count_gate (
    .clk         (clk),
    .enable      ((drop_event != 2'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk) begin
    if (reset)
      drop_count <= 32'd0;
    else
      drop_count <= drop_count + 32'(drop_event);
  end

  clock_gate u_out_bytes_gate (
    .clk         (clk),
    .enable      ((out_bytes_event != 7'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (out_bytes_clk)
  );

  always_ff @(posedge out_bytes_clk) begin
    if (reset)
      out_bytes <= 32'd0;
    else
      out_bytes <= out_bytes + 32'(out_bytes_event);
  end

  clock_gate u_stall_cycles_gate (
    .clk         (clk),
    .enable      (stall_event | reset),
    .test_enable (scan_en),
    .gated_clk   (stall_cycles_clk)
  );

  always_ff @(posedge stall_cycles_clk) begin
    if (reset)
      stall_cycles <= 32'd0;
    else
      stall_cycles <= stall_cycles + 32'd1;
  end

  // interrupt events, collected until the next snapshot
  logic [2:0] interrupt_events;
  logic [2:0] interrupt_pending;
  logic       snapshot_load;

  assign interrupt_events = {framing_event, drop_event != 2'd0, file_done_event};

  // pending events survive a core reset so that none is lost by it, and are
  // dropped while the fabric side is in reset, whose status is cleared anyway.
  // A snapshot can still load at the first two or three edges after hresetn
  // asserts, before the clocked view holds it, but an event that its unit
  // registers at one of them reaches a snapshot three edges later at the
  // earliest, so the snapshots carry no event from inside the reset
  always_ff @(posedge clk) begin
    if (fabric_guard)
      interrupt_pending <= 3'd0;
    else if (snapshot_load)
      interrupt_pending <= interrupt_events;
    else
      interrupt_pending <= interrupt_pending | interrupt_events;
  end

  // counter snapshot, core side
  logic        snapshot_request;
  logic        snapshot_acknowledge_clk;
  logic        snapshot_clk;
  logic [31:0] held_file_count;
  logic [31:0] held_block_count;
  logic [31:0] held_key_count;
  logic [31:0] held_drop_count;
  logic [31:0] held_out_bytes;
  logic [31:0] held_stall_cycles;
  logic        held_file_open;
  logic [2:0]  held_interrupts;
  logic        held_core_reset;

  assign snapshot_load = !reset_clocked & !fabric_guard & (snapshot_request == snapshot_acknowledge_clk);

  always_ff @(posedge clk) begin
    if (core_both)
      snapshot_request <= 1'b0;
    else if (snapshot_load)
      snapshot_request <= !snapshot_request;
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load | core_both),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // held_interrupts carries one toggle for each interrupt source
  always_ff @(posedge snapshot_clk) begin
    held_file_count <= file_count;
    held_block_count <= block_count;
    held_key_count <= key_count;
    held_drop_count <= drop_count;
    held_out_bytes <= out_bytes;
    held_stall_cycles <= stall_cycles;
    held_file_open <= file_open;
    // the reset as it asserts, which may be caught either way at its first
    // edge, where the counters taken are still whole
    held_core_reset <= reset;
    if (core_both)
      held_interrupts <= 3'd0;
    else
      held_interrupts <= held_interrupts ^ interrupt_pending;
  end

  // counter snapshot, fabric side
  logic        snapshot_request_hclk;
  logic        snapshot_acknowledge;
  logic        snapshot_receive;
  logic        snapshot_accept;
  logic [1:0]  fabric_reset_delayed;
  logic        fabric_reset_recent;
  logic        counter_copy_clk;
  logic [31:0] copy_file_count;
  logic [31:0] copy_block_count;
  logic [31:0] copy_key_count;
  logic [31:0] copy_drop_count;
  logic [31:0] copy_out_bytes;
  logic [31:0] copy_stall_cycles;
  logic        copy_file_open;

  sync_bit u_snapshot_request_sync (
    .clk (hclk),
    .d   (snapshot_request),
    .q   (snapshot_request_hclk)
  );

  sync_bit u_snapshot_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_clk)
  );

  always_ff @(posedge hclk) begin
    if (fabric_both)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= snapshot_request_hclk;
  end

  assign snapshot_receive = snapshot_request_hclk != snapshot_acknowledge;

  // the counters of a snapshot taken in a core reset may be cleared in part,
  // and in the first two cycles after hresetn a reset of both sides may still
  // be rewriting the held copy, so neither is taken
  always_ff @(posedge hclk) begin
    fabric_reset_delayed <= {fabric_reset_delayed[0], !hresetn};
  end

  assign fabric_reset_recent = fabric_reset_delayed != 2'b00;
  assign snapshot_accept = snapshot_receive & !held_core_reset & !fabric_reset_recent;

  clock_gate u_counter_copy_gate (
    .clk         (hclk),
    .enable      (snapshot_accept | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (counter_copy_clk)
  );

  always_ff @(posedge counter_copy_clk) begin
    if (!hresetn) begin
      copy_file_count <= 32'd0;
      copy_block_count <= 32'd0;
      copy_key_count <= 32'd0;
      copy_drop_count <= 32'd0;
      copy_out_bytes <= 32'd0;
      copy_stall_cycles <= 32'd0;
      copy_file_open <= 1'b0;
    end else begin
      copy_file_count <= held_file_count;
      copy_block_count <= held_block_count;
      copy_key_count <= held_key_count;
      copy_drop_count <= held_drop_count;
      copy_out_bytes <= held_out_bytes;
      copy_stall_cycles <= held_stall_cycles;
      copy_file_open <= held_file_open;
    end
  end

  // interrupt toggles, fabric side
  logic [2:0] interrupt_copy;
  logic [2:0] interrupt_seen;
  logic       copy_valid;
  logic       seen_valid;
  logic [2:0] irq_set;

  // every snapshot is taken here, else two toggles could cancel out
  always_ff @(posedge hclk) begin
    if (snapshot_receive)
      interrupt_copy <= held_interrupts;
  end

  always_ff @(posedge hclk) begin
    interrupt_seen <= interrupt_copy;
  end

  // the core clears its toggles when it sees both resets, and its clocked
  // view of hresetn releases at the fourth core edge after hresetn rises, so
  // two more fabric cycles are covered here
  always_ff @(posedge hclk) begin
    if (core_in_reset & (!hresetn | fabric_reset_recent))
      copy_valid <= 1'b0;
    else if (snapshot_receive)
      copy_valid <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    seen_valid <= copy_valid;
  end

  assign irq_set = (interrupt_copy ^ interrupt_seen) & {3{copy_valid & seen_valid}};

  // interrupt status and enable
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_clear;

  assign irq_clear = (write_phase & (data_index == INDEX_IRQ_STATUS)) ? hwdata[2:0] : 3'd0;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      irq_status <= 3'd0;
    else
      irq_status <= irq_set | (irq_status & ~irq_clear);
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      irq_enable <= 3'd0;
    else if (write_phase & (data_index == INDEX_IRQ_ENABLE))
      irq_enable <= hwdata[2:0];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

  // read data
  logic config_busy;

  assign config_busy = config_pending | (config_request != config_acknowledge_hclk);

  always_comb begin
    hrdata = 32'd0;
    if (read_phase) begin
      case (data_index)
        INDEX_BLOCK_SIZE: hrdata = 32'(block_size);
        INDEX_PARTITION_BLOCKS: hrdata = 32'(partition_blocks);
        INDEX_RESTART_INTERVAL: hrdata = 32'(restart_interval);
        INDEX_BITS_PER_KEY: hrdata = 32'(bits_per_key);
        INDEX_STATUS: hrdata = {29'd0, config_busy, core_reset_clocked, copy_file_open};
        INDEX_IRQ_STATUS: hrdata = 32'(irq_status);
        INDEX_IRQ_ENABLE: hrdata = 32'(irq_enable);
        INDEX_ID: hrdata = BLOCK_ID;
        INDEX_FILE_COUNT: hrdata = copy_file_count;
        INDEX_BLOCK_COUNT: hrdata = copy_block_count;
        INDEX_KEY_COUNT: hrdata = copy_key_count;
        INDEX_DROP_COUNT: hrdata = copy_drop_count;
        INDEX_OUT_BYTES: hrdata = copy_out_bytes;
        INDEX_STALL_CYCLES: hrdata = copy_stall_cycles;
        default: hrdata = 32'd0;
      endcase
    end
  end

endmodule
