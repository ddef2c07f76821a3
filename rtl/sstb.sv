module sstb #(
  parameter int RECORD_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [511:0] rec_data,
  input  logic [6:0]   rec_bytes,
  input  logic [1:0]   rec_sop_valid,
  input  logic [11:0]  rec_sop_pos,
  input  logic         rec_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic [31:0]  out_offset,
  output logic [2:0]   out_kind,
  output logic         out_last,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // core reset

  logic core_reset_n;
  logic reset;

  reset_sync u_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  assign reset = !core_reset_n;

  // configuration and events

  logic [12:0] cfg_block_size;
  logic [7:0]  cfg_partition_blocks;
  logic [5:0]  cfg_restart_interval;
  logic [5:0]  cfg_bits_per_key;
  logic [17:0] cfg_key_capacity;
  logic        cfg_loaded;
  logic [1:0]  event_keys;
  logic [1:0]  event_drops;
  logic        event_framing;
  logic        event_stall;
  logic        event_file_start;
  logic        file_done;
  logic        block_done;
  logic [6:0]  output_bytes;
  logic [1:0]  open_files;
  logic        file_open;

  // a file counts as open from its first beat to its footer, and the next may begin first
  always_ff @(posedge clk) begin
    if (reset) begin
      open_files <= '0;
    end
    else begin
      open_files <= open_files + {1'b0, event_file_start} - {1'b0, file_done};
    end
  end

  assign file_open = open_files != 2'd0;

  // intake to filter engine
  logic [RECORD_LANES-1:0]        key_valid;
  logic [RECORD_LANES-1:0][191:0] key_data;
  logic [RECORD_LANES-1:0][4:0]   key_length;
  logic                           partition_close;
  logic                           switch_ready;
  logic                           hold;
  logic                           filter_ready;

  // intake to assembler
  logic                           pipe_advance;
  logic                           assembler_stall;
  logic                           assembly_slot_go;
  logic                           assembly_slot_open_go;
  logic                           assembly_slot_valid;
  logic [511:0]                   assembly_slot_data;
  logic [6:0]                     assembly_slot_end;
  logic [RECORD_LANES-1:0][6:0]   lane_start;
  logic [RECORD_LANES:0][7:0]     region_record;
  logic [RECORD_LANES:0]          region_keep;
  logic [RECORD_LANES:0][4:0]     region_shared;
  logic [RECORD_LANES:0]          region_long;
  logic [RECORD_LANES:0][31:0]    region_header;
  logic [RECORD_LANES-1:0]        restart_write;
  logic [RECORD_LANES-1:0][5:0]   restart_index;
  logic [RECORD_LANES-1:0][11:0]  restart_offset;
  logic                           assembly_slot_buffer;
  logic                           assembly_slot_open;
  logic                           assembly_slot_open_lane;
  logic                           assembly_slot_close_old;
  logic                           assembly_slot_close_partition;
  logic                           assembly_slot_close_file;
  logic                           assembly_slot_close_end;
  logic                           assembly_slot_empty_file;
  logic [12:0]                    assembly_slot_block_size;
  logic [7:0]                     assembly_slot_partition_blocks;
  logic [5:0]                     assembly_slot_restart_interval;
  logic [5:0]                     assembly_slot_bits_per_key;

  // intake to index builder
  logic                           separator_valid;
  logic                           separator_ready;
  logic [191:0]                   separator_data;
  logic [4:0]                     separator_length;
  logic                           index_release;
  logic                           top_release;

  // assembler to writer
  logic                           done_valid;
  logic                           done_ready;
  logic                           done_buffer;
  logic [11:0]                    done_bytes;
  logic [11:0]                    done_entries;
  logic                           done_partition_close;
  logic                           done_file_close;
  logic                           done_empty;
  logic [12:0]                    done_block_size;
  logic [7:0]                     done_partition_blocks;
  logic [5:0]                     done_restart_interval;
  logic [5:0]                     done_bits_per_key;
  logic [1:0]                     drain_read;
  logic [5:0]                     drain_address;
  logic [1:0][511:0]              drain_row;
  logic [1:0]                     buffer_release;

  // filter engine to writer
  logic                           filter_drain_valid;
  logic                           filter_drain_ready;
  logic [511:0]                   filter_drain_data;
  logic                           filter_drain_last;

  // writer and index builder
  logic                           slot_valid;
  logic                           slot_empty;
  logic [39:0]                    slot_offset;
  logic [15:0]                    slot_size;
  logic                           slot_partition_close;
  logic                           slot_file_close;
  logic [31:0]                    slot_index_offset;
  logic [31:0]                    slot_top_offset;
  logic                           slot_credit;
  logic                           index_valid;
  logic                           index_ready;
  logic [511:0]                   index_data;
  logic [6:0]                     index_bytes;
  logic [31:0]                    index_offset;
  logic [2:0]                     index_kind;
  logic                           index_last;

  // streams close as soon as rst_n asserts
  logic intake_ready;
  logic writer_valid;

  assign rec_ready = intake_ready && core_reset_n;
  assign out_valid = writer_valid && core_reset_n;

  record_intake #(
    .RECORD_LANES (RECORD_LANES)
  ) u_intake (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .rec_valid             (rec_valid),
    .rec_ready             (intake_ready),
    .rec_data              (rec_data),
    .rec_bytes             (rec_bytes),
    .rec_sop_valid         (rec_sop_valid),
    .rec_sop_pos           (rec_sop_pos),
    .rec_last              (rec_last),
    .cfg_block_size        (cfg_block_size),
    .cfg_partition_blocks  (cfg_partition_blocks),
    .cfg_restart_interval  (cfg_restart_interval),
    .cfg_bits_per_key      (cfg_bits_per_key),
    .cfg_key_capacity      (cfg_key_capacity),
    .cfg_loaded            (cfg_loaded),
    .key_valid             (key_valid),
    .key_data              (key_data),
    .key_length            (key_length),
    .partition_close       (partition_close),
    .switch_ready          (switch_ready),
    .hold                  (hold),
    .filter_ready          (filter_ready),
    .separator_valid       (separator_valid),
    .separator_ready       (separator_ready),
    .separator_data        (separator_data),
    .separator_length      (separator_length),
    .index_release         (index_release),
    .top_release           (top_release),
    .buffer_release        (buffer_release),
    .pipe_advance          (pipe_advance),
    .assembler_stall       (assembler_stall),
    .slot_go               (assembly_slot_go),
    .slot_open_go          (assembly_slot_open_go),
    .slot_valid            (assembly_slot_valid),
    .slot_data             (assembly_slot_data),
    .slot_end              (assembly_slot_end),
    .lane_start            (lane_start),
    .region_record         (region_record),
    .region_keep           (region_keep),
    .region_shared         (region_shared),
    .region_long           (region_long),
    .region_header         (region_header),
    .restart_write         (restart_write),
    .restart_index         (restart_index),
    .restart_offset        (restart_offset),
    .slot_buffer           (assembly_slot_buffer),
    .slot_open             (assembly_slot_open),
    .slot_open_lane        (assembly_slot_open_lane),
    .slot_close_old        (assembly_slot_close_old),
    .slot_close_partition  (assembly_slot_close_partition),
    .slot_close_file       (assembly_slot_close_file),
    .slot_close_end        (assembly_slot_close_end),
    .slot_empty_file       (assembly_slot_empty_file),
    .slot_block_size       (assembly_slot_block_size),
    .slot_partition_blocks (assembly_slot_partition_blocks),
    .slot_restart_interval (assembly_slot_restart_interval),
    .slot_bits_per_key     (assembly_slot_bits_per_key),
    .event_keys            (event_keys),
    .event_drops           (event_drops),
    .event_framing         (event_framing),
    .event_stall           (event_stall),
    .event_file_start      (event_file_start)
  );

  block_assembler #(
    .RECORD_LANES (RECORD_LANES)
  ) u_assembler (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .pipe_advance          (pipe_advance),
    .assembler_stall       (assembler_stall),
    .slot_go               (assembly_slot_go),
    .slot_open_go          (assembly_slot_open_go),
    .slot_valid            (assembly_slot_valid),
    .slot_data             (assembly_slot_data),
    .slot_end              (assembly_slot_end),
    .lane_start            (lane_start),
    .region_record         (region_record),
    .region_keep           (region_keep),
    .region_shared         (region_shared),
    .region_long           (region_long),
    .region_header         (region_header),
    .restart_write         (restart_write),
    .restart_index         (restart_index),
    .restart_offset        (restart_offset),
    .slot_buffer           (assembly_slot_buffer),
    .slot_open             (assembly_slot_open),
    .slot_open_lane        (assembly_slot_open_lane),
    .slot_close_old        (assembly_slot_close_old),
    .slot_close_partition  (assembly_slot_close_partition),
    .slot_close_file       (assembly_slot_close_file),
    .slot_close_end        (assembly_slot_close_end),
    .slot_empty_file       (assembly_slot_empty_file),
    .slot_block_size       (assembly_slot_block_size),
    .slot_partition_blocks (assembly_slot_partition_blocks),
    .slot_restart_interval (assembly_slot_restart_interval),
    .slot_bits_per_key     (assembly_slot_bits_per_key),
    .done_valid            (done_valid),
    .done_ready            (done_ready),
    .done_buffer           (done_buffer),
    .done_bytes            (done_bytes),
    .done_entries          (done_entries),
    .done_partition_close  (done_partition_close),
    .done_file_close       (done_file_close),
    .done_empty            (done_empty),
    .done_block_size       (done_block_size),
    .done_partition_blocks (done_partition_blocks),
    .done_restart_interval (done_restart_interval),
    .done_bits_per_key     (done_bits_per_key),
    .drain_read            (drain_read),
    .drain_address         (drain_address),
    .drain_row             (drain_row),
    .buffer_release        (buffer_release)
  );

  filter_engine #(
    .RECORD_LANES (RECORD_LANES)
  ) u_filter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_length      (key_length),
    .partition_close (partition_close),
    .switch_ready    (switch_ready),
    .hold            (hold),
    .filter_ready    (filter_ready),
    .drain_valid     (filter_drain_valid),
    .drain_ready     (filter_drain_ready),
    .drain_data      (filter_drain_data),
    .drain_last      (filter_drain_last)
  );

  index_builder u_index (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .separator_valid      (separator_valid),
    .separator_ready      (separator_ready),
    .separator_data       (separator_data),
    .separator_length     (separator_length),
    .slot_valid           (slot_valid),
    .slot_empty           (slot_empty),
    .slot_offset          (slot_offset),
    .slot_size            (slot_size),
    .slot_partition_close (slot_partition_close),
    .slot_file_close      (slot_file_close),
    .slot_index_offset    (slot_index_offset),
    .slot_top_offset      (slot_top_offset),
    .slot_credit          (slot_credit),
    .index_valid          (index_valid),
    .index_ready          (index_ready),
    .index_data           (index_data),
    .index_bytes          (index_bytes),
    .index_offset         (index_offset),
    .index_kind           (index_kind),
    .index_last           (index_last),
    .index_release        (index_release),
    .top_release          (top_release)
  );

  output_writer u_writer (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .done_valid            (done_valid),
    .done_ready            (done_ready),
    .done_buffer           (done_buffer),
    .done_bytes            (done_bytes),
    .done_entries          (done_entries),
    .done_partition_close  (done_partition_close),
    .done_file_close       (done_file_close),
    .done_empty            (done_empty),
    .done_block_size       (done_block_size),
    .done_partition_blocks (done_partition_blocks),
    .done_restart_interval (done_restart_interval),
    .done_bits_per_key     (done_bits_per_key),
    .drain_read            (drain_read),
    .drain_address         (drain_address),
    .drain_row             (drain_row),
    .buffer_release        (buffer_release),
    .filter_drain_valid    (filter_drain_valid),
    .filter_drain_ready    (filter_drain_ready),
    .filter_drain_data     (filter_drain_data),
    .filter_drain_last     (filter_drain_last),
    .intake_waiting        (!intake_ready),
    .slot_valid            (slot_valid),
    .slot_empty            (slot_empty),
    .slot_offset           (slot_offset),
    .slot_size             (slot_size),
    .slot_partition_close  (slot_partition_close),
    .slot_file_close       (slot_file_close),
    .slot_index_offset     (slot_index_offset),
    .slot_top_offset       (slot_top_offset),
    .slot_credit           (slot_credit),
    .index_valid           (index_valid),
    .index_ready           (index_ready),
    .index_data            (index_data),
    .index_bytes           (index_bytes),
    .index_offset          (index_offset),
    .index_kind            (index_kind),
    .index_last            (index_last),
    .out_valid             (writer_valid),
    .out_ready             (out_ready),
    .out_data              (out_data),
    .out_bytes             (out_bytes),
    .out_offset            (out_offset),
    .out_kind              (out_kind),
    .out_last              (out_last),
    .file_done             (file_done),
    .block_done            (block_done),
    .output_bytes          (output_bytes)
  );

  control_port u_control (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .clk                  (clk),
    .reset                (reset),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .cfg_block_size       (cfg_block_size),
    .cfg_partition_blocks (cfg_partition_blocks),
    .cfg_restart_interval (cfg_restart_interval),
    .cfg_bits_per_key     (cfg_bits_per_key),
    .cfg_key_capacity     (cfg_key_capacity),
    .cfg_loaded           (cfg_loaded),
    .event_file_done      (file_done),
    .event_block_done     (block_done),
    .event_keys           (event_keys),
    .event_drops          (event_drops),
    .event_framing        (event_framing),
    .event_out_bytes      (output_bytes),
    .event_stall          (event_stall),
    .file_open            (file_open)
  );

  assign scan_out = '0;

endmodule
