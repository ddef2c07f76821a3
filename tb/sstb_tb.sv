module sstb_tb #(
  // the design's lane count; the configuration sstb_tb_one_lane sets both to 1
  parameter int RECORD_LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  import sstb_tb_pkg::*;

  localparam bit [11:0] REG_BLOCK_SIZE = 12'h000;
  localparam bit [11:0] REG_PARTITION_BLOCKS = 12'h004;
  localparam bit [11:0] REG_RESTART_INTERVAL = 12'h008;
  localparam bit [11:0] REG_BITS_PER_KEY = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam bit [11:0] REG_ID = 12'h01C;
  localparam bit [11:0] REG_FILE_COUNT = 12'h020;
  localparam bit [11:0] REG_BLOCK_COUNT = 12'h024;
  localparam bit [11:0] REG_KEY_COUNT = 12'h028;
  localparam bit [11:0] REG_DROP_COUNT = 12'h02C;
  localparam bit [11:0] REG_OUT_BYTES = 12'h030;
  localparam bit [11:0] REG_STALL_CYCLES = 12'h034;

  localparam int FILE_DONE = 0;
  localparam int RECORD_ERROR = 1;
  localparam int FRAMING_ERROR = 2;

  localparam int READY_EARLIEST = 258;
  localparam int READY_LATEST = 320;
  localparam int CONFIG_CYCLES = 12;
  localparam int COUNTER_AGE = 40;

  // run options
  string test_name = "workload";
  int seed = 1;
  real clk_period = 0.676;
  real hclk_period = 2.5;
  int max_errors = 1;
  real limit_ns = 100000.0;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic rec_valid = 1'b0;
  wire rec_ready;
  logic [511:0] rec_data = '0;
  logic [6:0] rec_bytes = '0;
  logic [1:0] rec_sop_valid = '0;
  logic [11:0] rec_sop_pos = '0;
  logic rec_last = 1'b0;

  wire out_valid;
  logic out_ready = 1'b0;
  wire [511:0] out_data;
  wire [6:0] out_bytes;
  wire [31:0] out_offset;
  wire [2:0] out_kind;
  wire out_last;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic other_wait = 1'b0;
  assign hready = hreadyout & ~other_wait;

  sstb dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_bytes(rec_bytes),
    .rec_sop_valid(rec_sop_valid),
    .rec_sop_pos(rec_sop_pos),
    .rec_last(rec_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_offset(out_offset),
    .out_kind(out_kind),
    .out_last(out_last),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  prng random = new(1);

  // failures
  int errors = 0;
  string first_failure = "";

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns FAIL %s", $realtime, message);
    if (first_failure == "")
      first_failure = message;
    if (errors >= max_errors)
      stop_failed();
  endfunction

  function automatic void stop_failed();
    $display("BENCH FAIL %s (%0d failures)", first_failure, errors);
    $error("%s", first_failure);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // reset state seen by the checkers
  bit power_up_done = 0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  int edges_since_release = 0;
  bit ready_window_open = 0;
  bit ready_window_check = 1;
  bit first_cycle_offer = 0;
  int ready_rise_edges = 0;
  bit check_unknown = 0;

  // stimulus state
  beat_t in_queue[$];
  beat_t offer;
  bit have_offer = 0;
  bit showing_junk = 0;
  bit offer_now = 0;
  int in_gap_percent = 0;
  int in_junk_percent = 0;
  int out_stall_percent = 0;
  int out_burst_percent = 0;
  int out_hold = 0;
  bit sink_blocked = 0;
  real footer_time = 0.0;
  int next_tag = 0;
  longint last_progress = 0;

  // bookkeeping per input file
  longint first_accept[int];
  longint last_accept[int];
  longint footer_cycle[int];
  int beats_in[int];
  bit input_done[int];

  // throughput window
  int measure_tag = -1;
  int measure_from = 0;
  int measure_to = 0;
  longint measure_start = 0;
  longint measure_end = 0;
  int measure_records = 0;
  int measure_stalls = 0;
  int measure_output_idle = 0;
  int measure_both_idle = 0;
  int stall_starts[$];
  longint stall_last = 0;
  bit measuring = 0;

  // the cycle and record starts of each beat taken of one file
  int beat_log_tag = -1;
  longint beat_log_cycle[$];
  int beat_log_starts[$];

  // input pauses before chosen beats, counted in beats taken from the input queue
  longint offers_taken = 0;
  int pause_before[longint];
  int pause_left = 0;

  // runs of rec_ready low, each with the cycle in which it ended
  bit ready_low_logging = 0;
  longint ready_low_since = -1;
  int ready_low_length[$];
  longint ready_low_end[$];

  // output side
  output_file expected[$];
  bit hold_pending = 0;
  logic [511:0] held_data;
  logic [6:0] held_bytes;
  logic [31:0] held_offset;
  logic [2:0] held_kind;
  logic held_last;
  longint out_beats = 0;
  longint last_footer_cycle = -1;
  int mismatch_reports = 0;

  // counters as the ports show them
  longint count_files = 0;
  longint count_blocks = 0;
  longint count_keys = 0;
  longint count_drops = 0;
  longint count_out_bytes = 0;
  longint count_stall = 0;
  longint count_started = 0;
  bit counts_exact = 1;
  int stall_slack = 0;
  longint history_files[64];
  longint history_out_bytes[64];
  longint history_stall[64];
  longint history_start = 0;

  // control port model
  config_t reg_cfg;
  config_t core_cfg;
  bit [2:0] irq_enable = 0;
  bit [2:0] irq_expected = 0;
  bit [2:0] irq_event_seen = 0;

  // record stream rules as the sender must keep them, followed over the beats taken
  int stream_header = 0;
  int stream_body = 0;
  bit [23:0] stream_fields;
  bit stream_resync = 0;
  string framing_seen[int];

  // where the record that opens a block starts: start 0 at byte 0, start 0 behind a
  // straddling record, start 1, and header and key running into the next beat
  int close_kinds[4];
  int close_positions[4];

  // clocks
  task automatic start_clocks();
    real phase = hclk_period * (random.below(1000) / 1000.0);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  endtask

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > limit_ns) begin
        $display("%0.3f ns FAIL watchdog: run exceeded %0.0f ns (%0d files expected, %0d beats queued, last transfer at cycle %0d of %0d)",
                 $realtime, limit_ns, expected.size(), in_queue.size(), last_progress, clk_cycle);
        if (expected.size() > 0)
          $display("%s: %0d beats of %0d seen", expected[0].name(), expected[0].beats_seen, expected[0].beats_total());
        if (first_failure == "")
          first_failure = "watchdog";
        errors++;
        stop_failed();
      end
    end
  end

  // core clock sampling
  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      if (power_up_done || core_reset_edges >= 2) begin
        if (rec_ready !== 1'b0)
          fail("rec_ready is not low while rst_n is asserted");
        if (out_valid !== 1'b0)
          fail("out_valid is not low while rst_n is asserted");
      end
      hold_pending = 0;
    end else begin
      core_reset_edges = 0;
      edges_since_release++;
      sample_input();
      sample_output();
    end
  end

  function automatic void sample_input();
    bit taken = rec_valid === 1'b1 && rec_ready === 1'b1;
    if (ready_low_logging && rec_ready !== 1'b1 && ready_low_since < 0)
      ready_low_since = clk_cycle;
    if (ready_low_since >= 0 && (rec_ready === 1'b1 || !ready_low_logging)) begin
      ready_low_length.push_back(int'(clk_cycle - ready_low_since));
      ready_low_end.push_back(clk_cycle);
      ready_low_since = -1;
    end
    if (check_unknown && $isunknown({rec_ready, out_valid}))
      fail($sformatf("rec_ready %b, out_valid %b unknown after reset", rec_ready, out_valid));
    if (edges_since_release == 1 && rec_valid === 1'b1) begin
      first_cycle_offer = 1;
      if (rec_ready !== 1'b0)
        fail("a beat offered in the first cycle after rst_n release was taken");
    end
    if (ready_window_open && rec_ready === 1'b1) begin
      ready_window_open = 0;
      ready_rise_edges = edges_since_release;
      // one cycle more is allowed because the release is asynchronous to clk
      if (ready_window_check && (edges_since_release - 1 < READY_EARLIEST || edges_since_release - 1 > READY_LATEST + 1))
        fail($sformatf("rec_ready rose %0d cycles after rst_n release, outside %0d to %0d",
                       edges_since_release - 1, READY_EARLIEST, READY_LATEST));
    end
    if (rec_valid === 1'b1 && rec_ready !== 1'b1) begin
      count_stall++;
      if (measuring) begin
        measure_stalls++;
        if (stall_starts.size() < 8 && clk_cycle != stall_last + 1)
          stall_starts.push_back(beats_in[measure_tag]);
        stall_last = clk_cycle;
      end
    end
    if (measuring && out_valid !== 1'b1) begin
      measure_output_idle++;
      if (rec_ready !== 1'b1)
        measure_both_idle++;
    end
    if (!taken)
      return;
    if (showing_junk || !have_offer) begin
      fail("a beat was taken in a cycle where rec_ready was low at mid-cycle");
      return;
    end
    have_offer = 0;
    check_stream_rules(offer.tag);
    count_started += offer.starts;
    if (!beats_in.exists(offer.tag))
      beats_in[offer.tag] = 0;
    beats_in[offer.tag]++;
    if (offer.first) begin
      first_accept[offer.tag] = clk_cycle;
      check_first_config(offer.tag);
    end
    if (offer.last) begin
      last_accept[offer.tag] = clk_cycle;
      input_done[offer.tag] = 1;
    end
    if (offer.tag == beat_log_tag) begin
      beat_log_cycle.push_back(clk_cycle);
      beat_log_starts.push_back(offer.starts);
    end
    if (offer.tag == measure_tag) begin
      if (measuring)
        measure_records += offer.starts;
      if (beats_in[offer.tag] == measure_from) begin
        measure_start = clk_cycle;
        measuring = 1;
      end
      if (beats_in[offer.tag] == measure_to) begin
        measure_end = clk_cycle;
        measuring = 0;
      end
    end
  endfunction

  // the model builds a file when it is queued, which holds only if the core still has that
  // configuration when it takes the file's first beat (Interface, section Configuration)
  function automatic void check_first_config(int tag);
    foreach (expected[i])
      if (expected[i].tag == tag && expected[i].checked) begin
        if (!same_config(reg_cfg, core_cfg))
          fail($sformatf("bench: %s: first beat taken while a configuration write had not landed", expected[i].name()));
        else if (!same_config(expected[i].cfg, core_cfg))
          fail($sformatf("bench: %s was modelled with %s, but its first beat was taken with %s", expected[i].name(),
                         config_text(expected[i].cfg), config_text(core_cfg)));
      end
  endfunction

  // the first four rules of the record input stream; a file that breaks one is followed again after rec_last
  function automatic void check_stream_rules(int tag);
    int size = rec_bytes;
    int starts = 0;
    string broken = "";
    if (stream_resync) begin
      if (rec_last === 1'b1)
        stream_resync = 0;
      return;
    end
    if (size < 1 || size > BEAT_BYTES)
      broken = $sformatf("rec_bytes is %0d", size);
    else if (rec_sop_valid == 2'b10)
      broken = "start 1 is marked without start 0";
    for (int p = 0; p < size && broken == ""; p++) begin
      if (stream_header == 0 && stream_body == 0) begin
        if (starts == 2)
          broken = $sformatf("a third record starts at byte %0d", p);
        else if (!rec_sop_valid[starts] || int'(rec_sop_pos[6 * starts +: 6]) != p)
          broken = $sformatf("the record at byte %0d is not marked as start %0d", p, starts);
        starts++;
      end
      if (stream_header < 3) begin
        stream_fields[8 * stream_header +: 8] = rec_data[8 * p +: 8];
        stream_header++;
        if (stream_header == 3) begin
          stream_body = int'(stream_fields[7:0]) + int'(stream_fields[23:8]);
          if (stream_body == 0)
            stream_header = 0;
        end
      end else begin
        stream_body--;
        if (stream_body == 0)
          stream_header = 0;
      end
    end
    for (int k = starts; k < 2 && broken == ""; k++)
      if (rec_sop_valid[k])
        broken = $sformatf("start %0d is marked at byte %0d, where no record starts", k, rec_sop_pos[6 * k +: 6]);
    if (broken == "" && (stream_header != 0 || stream_body != 0)) begin
      if (rec_last === 1'b1)
        broken = $sformatf("the rec_last beat of %0d bytes ends inside a record", size);
      else if (size < BEAT_BYTES)
        broken = $sformatf("a beat of %0d bytes without rec_last ends inside a record", size);
    end
    if (broken != "") begin
      if (!framing_seen.exists(tag))
        framing_seen[tag] = $sformatf("beat %0d: %s", beats_in.exists(tag) ? beats_in[tag] : 0, broken);
      stream_resync = rec_last !== 1'b1;
      stream_header = 0;
      stream_body = 0;
    end
  endfunction

  function automatic void reset_stream_rules();
    stream_header = 0;
    stream_body = 0;
    stream_resync = 0;
  endfunction

  function automatic void sample_output();
    if (hold_pending) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its beat was transferred");
      else if (out_bytes !== held_bytes || out_offset !== held_offset || out_kind !== held_kind
               || out_last !== held_last || out_data !== held_data)
        fail($sformatf("out_* changed while out_ready was low (offset %0d to %0d, bytes %0d to %0d, kind %0d to %0d)",
                       held_offset, out_offset, held_bytes, out_bytes, held_kind, out_kind));
    end
    if (out_valid === 1'b1 && $isunknown({out_bytes, out_offset, out_kind, out_last}))
      fail("out_bytes, out_offset, out_kind or out_last unknown while out_valid is high");
    hold_pending = out_valid === 1'b1 && out_ready !== 1'b1;
    if (hold_pending) begin
      held_data = out_data;
      held_bytes = out_bytes;
      held_offset = out_offset;
      held_kind = out_kind;
      held_last = out_last;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1)
      take_output();
  endfunction

  // output stream checker
  function automatic void take_output();
    output_file f;
    int size = out_bytes;
    out_beats++;
    count_out_bytes += size;
    if (size < 1 || size > BEAT_BYTES || out_kind > KIND_FOOTER) begin
      fail($sformatf("output beat with out_bytes %0d, out_kind %0d", size, out_kind));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("output beat (kind %0d, offset %0d) while no file is expected", out_kind, out_offset));
      return;
    end
    f = expected[0];
    f.beats_seen++;
    if (f.checked)
      check_known_beat(f);
    else
      check_unknown_beat(f);
    if (out_kind == KIND_FOOTER) begin
      if (out_last !== 1'b1)
        fail($sformatf("%s: footer beat without out_last", f.name()));
      if (f.checked && framing_seen.exists(f.tag))
        fail($sformatf("bench: %s was sent as legal, but its %s", f.name(), framing_seen[f.tag]));
      if (!f.checked && !framing_seen.exists(f.tag))
        fail($sformatf("bench: %s was sent with a framing error, but keeps every rule of the record stream", f.name()));
      if (f.last_part && !input_done.exists(f.tag))
        fail($sformatf("%s: footer went out before the file's rec_last beat was taken", f.name()));
      footer_cycle[f.tag] = clk_cycle;
      last_footer_cycle = clk_cycle;
      count_files++;
      irq_event_seen[FILE_DONE] = 1;
      irq_expected[FILE_DONE] = 1;
      if (f.checked) begin
        count_blocks += f.blocks;
        count_keys += f.records;
        count_drops += f.dropped;
        if (f.dropped > 0) begin
          irq_event_seen[RECORD_ERROR] = 1;
          irq_expected[RECORD_ERROR] = 1;
        end
      end else begin
        counts_exact = 0;
        irq_expected[FRAMING_ERROR] = 1;
      end
      expected.pop_front();
    end else if (out_last === 1'b1) begin
      fail($sformatf("%s: out_last on a beat of kind %0d", f.name(), out_kind));
    end
  endfunction

  function automatic void check_known_beat(output_file f);
    int offset = out_offset;
    int size = out_bytes;
    int number = f.find_object(offset);
    int bad = 0;
    int first_bad = -1;
    if (number < 0) begin
      fail($sformatf("%s: beat kind %0d at offset %0d lies in no object (file size %0d)",
                     f.name(), out_kind, offset, f.image.size()));
      return;
    end
    if (f.objects[number].kind != out_kind)
      fail($sformatf("%s: beat at offset %0d has kind %0d, the object there is kind %0d",
                     f.name(), offset, out_kind, f.objects[number].kind));
    if (offset != f.object_next[number])
      fail($sformatf("%s: kind %0d object at %0d: beat at offset %0d, expected the next at %0d",
                     f.name(), f.objects[number].kind, f.objects[number].offset, offset, f.object_next[number]));
    if (size != f.beat_length(number, offset))
      fail($sformatf("%s: kind %0d beat at offset %0d carries %0d bytes, expected %0d",
                     f.name(), out_kind, offset, size, f.beat_length(number, offset)));
    if (f.objects[number].kind == KIND_BLOCK) begin
      while (f.block_cursor < f.objects.size() && (f.objects[f.block_cursor].kind != KIND_BLOCK
             || f.object_next[f.block_cursor] == f.objects[f.block_cursor].offset + f.objects[f.block_cursor].size))
        f.block_cursor++;
      if (number != f.block_cursor)
        fail($sformatf("%s: data block at offset %0d went out before the block at %0d was complete",
                       f.name(), f.objects[number].offset, f.objects[f.block_cursor].offset));
    end
    for (int i = 0; i < size; i++) begin
      if (offset + i >= f.image.size() || out_data[8 * i +: 8] !== f.image[offset + i]) begin
        if (first_bad < 0)
          first_bad = i;
        bad++;
      end
    end
    if (bad > 0) begin
      int o = offset + first_bad;
      fail($sformatf("%s: kind %0d beat at offset %0d: %0d of %0d bytes differ, first at file offset %0d (object offset %0d): expected %02x, seen %02x",
                     f.name(), out_kind, offset, bad, size, o, o - f.objects[number].offset,
                     (o < f.image.size()) ? f.image[o] : 8'h00, out_data[8 * first_bad +: 8]));
    end
    f.object_next[number] = offset + size;
    if (out_kind == KIND_FOOTER) begin
      foreach (f.objects[i])
        if (f.object_next[i] != f.objects[i].offset + f.objects[i].size) begin
          fail($sformatf("%s: footer went out before the kind %0d object at %0d was complete (%0d of %0d bytes)",
                         f.name(), f.objects[i].kind, f.objects[i].offset,
                         f.object_next[i] - f.objects[i].offset, f.objects[i].size));
          break;
        end
    end
  endfunction

  function automatic void check_unknown_beat(output_file f);
    int offset = out_offset;
    int size = out_bytes;
    for (int i = 0; i < size; i++) begin
      if (f.seen.exists(offset + i)) begin
        fail($sformatf("%s: byte at offset %0d sent twice", f.name(), offset + i));
        break;
      end
      f.seen[offset + i] = 1;
    end
    f.bytes_seen += size;
    if (offset + size > f.highest)
      f.highest = offset + size;
    if (out_kind == KIND_FOOTER) begin
      if (size != FOOTER_BYTES)
        fail($sformatf("%s: footer of %0d bytes", f.name(), size));
      if (f.highest != offset + size || f.bytes_seen != offset + size)
        fail($sformatf("%s: footer at %0d, but %0d bytes were sent up to offset %0d",
                       f.name(), offset, f.bytes_seen, f.highest));
    end
  endfunction

  // core clock drive: sink first, then the record stream
  always @(negedge clk) begin
    bit ready_choice;
    logic valid_before;
    logic ready_before;
    logic ready_after;

    out_ready = 1'b0;
    #0.001;
    valid_before = out_valid;
    if (sink_blocked && valid_before === 1'b1 && out_kind === 3'(KIND_FOOTER)) begin
      ready_choice = 0;
    end else if (out_hold > 0) begin
      out_hold--;
      ready_choice = 0;
    end else if (random.chance(out_burst_percent)) begin
      out_hold = random.range(1, 24);
      ready_choice = 0;
    end else begin
      ready_choice = !random.chance(out_stall_percent);
    end
    out_ready = ready_choice;
    #0.001;
    if (rst_n === 1'b1 && out_valid !== valid_before)
      fail("out_valid changed with out_ready in the same cycle");

    if (!have_offer && in_queue.size() > 0 && rst_n === 1'b1) begin
      offer = in_queue.pop_front();
      have_offer = 1;
      if (pause_before.exists(offers_taken))
        pause_left = pause_before[offers_taken];
      offers_taken++;
    end
    offer_now = have_offer && pause_left == 0 && !random.chance(in_gap_percent);
    if (pause_left > 0)
      pause_left--;
    rec_valid = 1'b0;
    #0.001;
    ready_before = rec_ready;
    drive_record(offer_now);
    #0.001;
    ready_after = rec_ready;
    if (rst_n === 1'b1 && ready_after !== ready_before)
      fail("rec_ready changed with rec_valid in the same cycle");
    showing_junk = 0;
    if (offer_now && ready_after !== 1'b1 && random.chance(in_junk_percent)) begin
      if (random.chance(50)) begin
        rec_valid = 1'b0;
      end else begin
        for (int i = 0; i < 16; i++)
          rec_data[32 * i +: 32] = random.next32();
        rec_bytes = 7'(random.range(1, 64));
        rec_sop_valid = 2'(random.next32());
        rec_sop_pos = 12'(random.next32());
        rec_last = random.chance(50);
        showing_junk = 1;
      end
    end
  end

  function automatic void drive_record(bit valid);
    if (valid) begin
      rec_data = offer.data;
      rec_bytes = 7'(offer.bytes);
      rec_sop_valid = offer.sop_valid;
      rec_sop_pos = offer.sop_pos;
      rec_last = offer.last;
    end else begin
      for (int i = 0; i < 16; i++)
        rec_data[32 * i +: 32] = random.next32();
      rec_bytes = 7'(random.next32());
      rec_sop_valid = 2'(random.next32());
      rec_sop_pos = 12'(random.next32());
      rec_last = random.chance(50);
    end
    rec_valid = valid;
  endfunction

  // fabric clock sampling
  always @(posedge hclk) begin
    hclk_cycle++;
    history_files[hclk_cycle % 64] = count_files;
    history_out_bytes[hclk_cycle % 64] = count_out_bytes;
    history_stall[hclk_cycle % 64] = count_stall;
    if (hresetn !== 1'b1) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2) begin
        if (hreadyout !== 1'b1)
          fail("hreadyout is not high while hresetn is asserted");
        if (irq !== 1'b0)
          fail("irq is not low while hresetn is asserted");
      end
    end else begin
      fabric_reset_edges = 0;
      if (check_unknown && $isunknown({hreadyout, hresp, irq}))
        fail($sformatf("hreadyout %b, hresp %b, irq %b unknown after reset", hreadyout, hresp, irq));
    end
  end

  // hrdata changes only at hclk edges during a read's data phase. With zero delays it settles in the edge's
  // own time step, which this block may see before or after the edge itself.
  real hclk_rise = 0.0;
  bit read_data_phase = 0;
  bit [11:0] read_address = 0;
  logic [31:0] hrdata_last = '0;

  always @(posedge hclk) begin
    hclk_rise = $realtime;
    read_data_phase = hresetn === 1'b1 && hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;
    read_address = haddr;
  end

  always @(hrdata) begin
    bit at_edge;
    logic [31:0] changed;
    at_edge = hclk === 1'b1 && ($realtime == hclk_rise || $realtime - hclk_rise > 0.75 * hclk_period);
    changed = hrdata ^ hrdata_last;
    if (read_data_phase && !at_edge && test_mode !== 1'b1)
      fail($sformatf("hrdata changed from 0x%08h to 0x%08h %0.0f ps into the data phase of a read of 0x%03h, not at an hclk edge%s",
                     hrdata_last, hrdata, ($realtime - hclk_rise) * 1000.0, read_address,
                     choose(read_address == REG_STATUS && changed[1] === 1'b1, " (STATUS.CORE_RESET with rst_n)", "")));
    hrdata_last = hrdata;
  end

  // control port transfers
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
    int other_wait;
    bit [31:0] read_data;
    bit error;
    longint done_edge;
    real done_time;
  } ahb_op_t;

  function automatic ahb_op_t transfer(bit write, bit [11:0] address, bit [31:0] data = 0, bit [2:0] size = 3'd2);
    ahb_op_t op;
    op.select = 1'b1;
    op.trans = random.chance(20) ? 2'b11 : 2'b10;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = data;
    op.other_wait = 0;
    op.read_data = 0;
    op.error = 0;
    op.done_edge = 0;
    op.done_time = 0.0;
    return op;
  endfunction

  function automatic bit expect_error(ahb_op_t op);
    return op.select && op.trans[1] && (op.size != 3'd2 || op.address[1:0] != 2'b00);
  endfunction

  task automatic ahb_run(ref ahb_op_t ops[$]);
    int issue = 0;
    int data_op = -1;
    int waits = 0;
    bit error_first = 0;
    while (issue < ops.size() || data_op >= 0) begin
      logic ready_now;
      logic resp_now;
      logic [31:0] read_now;
      bit ours;
      @(negedge hclk);
      if (issue < ops.size()) begin
        hsel = ops[issue].select;
        htrans = ops[issue].trans;
        hwrite = ops[issue].write;
        haddr = ops[issue].address;
        hsize = ops[issue].size;
      end else begin
        idle_address();
      end
      ours = data_op >= 0 && ops[data_op].select;
      hwdata = (data_op >= 0 && ops[data_op].write) ? ops[data_op].data : random.next32();
      other_wait = data_op >= 0 && !ops[data_op].select && waits > 0;
      #0.001;
      ready_now = hready;
      resp_now = hresp;
      read_now = hrdata;
      if (ours) begin
        if (!error_first) begin
          if (resp_now === 1'b1 && ready_now === 1'b0)
            error_first = 1;
          else if (!(resp_now === 1'b0 && ready_now === 1'b1))
            fail($sformatf("control port: response hreadyout %b, hresp %b to the transfer at 0x%03h",
                           ready_now, resp_now, ops[data_op].address));
        end else if (!(resp_now === 1'b1 && ready_now === 1'b1)) begin
          fail($sformatf("control port: second ERROR cycle shows hreadyout %b, hresp %b", ready_now, resp_now));
        end
      end else if (hreadyout !== 1'b1) begin
        fail("control port: hreadyout low outside a data phase");
        ready_now = 1'b1;
      end
      @(posedge hclk);
      #0.001;
      if (ready_now === 1'b1) begin
        if (data_op >= 0) begin
          ops[data_op].read_data = read_now;
          ops[data_op].error = ours && resp_now === 1'b1;
          ops[data_op].done_edge = hclk_cycle;
          ops[data_op].done_time = $realtime - 0.001;
          if (ours && ops[data_op].error != expect_error(ops[data_op]))
            fail($sformatf("control port: %s of 0x%03h with hsize %0d gave %s", choose(ops[data_op].write, "write", "read"),
                           ops[data_op].address, ops[data_op].size, choose(ops[data_op].error, "ERROR", "OKAY")));
          if (ours && !ops[data_op].write && !ops[data_op].error && $isunknown(read_now))
            fail($sformatf("control port: read of 0x%03h returned unknown bits", ops[data_op].address));
        end
        error_first = 0;
        data_op = -1;
        if (issue < ops.size()) begin
          if (ops[issue].trans[1]) begin
            data_op = issue;
            waits = ops[issue].other_wait;
          end
          issue++;
        end
      end else if (waits > 0) begin
        waits--;
      end
    end
  endtask

  function automatic void idle_address();
    hsel = random.chance(50);
    htrans = 2'b00;
    hwrite = random.chance(50);
    haddr = 12'(random.next32()) & 12'hFFC;
    hsize = 3'd2;
  endfunction

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(transfer(1'b1, address, data));
    ahb_run(ops);
    note_register_write(address, data);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, output longint read_edge);
    ahb_op_t ops[$];
    ops.push_back(transfer(1'b0, address));
    ahb_run(ops);
    data = ops[0].read_data;
    read_edge = ops[0].done_edge;
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] value, string where);
    bit [31:0] data;
    longint read_edge;
    ahb_read(address, data, read_edge);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, address, data, value));
  endtask

  // register model
  function automatic void note_register_write(bit [11:0] address, bit [31:0] data);
    case (address)
      REG_BLOCK_SIZE: reg_cfg.block_size = clamp(data[12:0], 256, 4096);
      REG_PARTITION_BLOCKS: reg_cfg.partition_blocks = clamp(data[7:0], 1, 128);
      REG_RESTART_INTERVAL: reg_cfg.restart_interval = clamp(data[5:0], 1, 32);
      REG_BITS_PER_KEY: reg_cfg.bits_per_key = clamp(data[5:0], 4, 32);
      REG_IRQ_STATUS: irq_expected = irq_expected & ~data[2:0];
      REG_IRQ_ENABLE: irq_enable = data[2:0];
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address);
    case (address)
      REG_BLOCK_SIZE: return reg_cfg.block_size;
      REG_PARTITION_BLOCKS: return reg_cfg.partition_blocks;
      REG_RESTART_INTERVAL: return reg_cfg.restart_interval;
      REG_BITS_PER_KEY: return reg_cfg.bits_per_key;
      REG_IRQ_ENABLE: return irq_enable;
      REG_ID: return 32'h5353_5442;
      default: return 0;
    endcase
  endfunction

  task automatic write_config(config_t cfg);
    ahb_op_t ops[$];
    ops.push_back(transfer(1'b1, REG_BLOCK_SIZE, cfg.block_size));
    ops.push_back(transfer(1'b1, REG_PARTITION_BLOCKS, cfg.partition_blocks));
    ops.push_back(transfer(1'b1, REG_RESTART_INTERVAL, cfg.restart_interval));
    ops.push_back(transfer(1'b1, REG_BITS_PER_KEY, cfg.bits_per_key));
    ahb_run(ops);
    foreach (ops[i])
      note_register_write(ops[i].address, ops[i].data);
    wait_config(ops[3].done_edge, 1);
  endtask

  // one cycle is allowed beyond the bound for the sampling of the read itself
  task automatic wait_config(longint write_edge, bit expect_pending = 0);
    bit [31:0] status;
    longint read_edge;
    if (expect_pending) begin
      ahb_read(REG_STATUS, status, read_edge);
      if (!status[2])
        fail("CONFIG_PENDING was low in the transfer right after a configuration write");
    end
    do begin
      ahb_read(REG_STATUS, status, read_edge);
      if (status[2] && read_edge - 1 - write_edge > CONFIG_CYCLES + 1) begin
        fail($sformatf("CONFIG_PENDING still high %0d cycles of hclk after the configuration write", read_edge - write_edge));
        break;
      end
    end while (status[2]);
    core_cfg = reg_cfg;
  endtask

  // resets
  function automatic real random_phase(real period);
    return 0.010 + (period - 0.020) * (random.below(1000) / 1000.0);
  endfunction

  task automatic hold_for(int clk_edges, int hclk_edges);
    longint clk_start = clk_cycle;
    longint hclk_start = hclk_cycle;
    wait (clk_cycle >= clk_start + clk_edges && hclk_cycle >= hclk_start + hclk_edges);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_stream_rules();
    in_queue.delete();
    have_offer = 0;
    showing_junk = 0;
    expected.delete();
    hold_pending = 0;
    measuring = 0;
    measure_tag = -1;
    ready_window_open = 0;
    count_files = 0;
    count_blocks = 0;
    count_keys = 0;
    count_drops = 0;
    count_out_bytes = 0;
    count_stall = 0;
    count_started = 0;
    counts_exact = 1;
    stall_slack = 0;
    history_start = hclk_cycle + 1;
    #0.001;
    if (rec_ready !== 1'b0)
      fail("rec_ready did not fall when rst_n was asserted");
    if (out_valid !== 1'b0)
      fail("out_valid did not fall when rst_n was asserted");
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    if (!have_offer && in_queue.size() > 0) begin
      offer = in_queue.pop_front();
      have_offer = 1;
      showing_junk = 0;
      drive_record(1'b1);
    end
    edges_since_release = 0;
    first_cycle_offer = 0;
    ready_window_open = 1;
    ready_window_check = hresetn === 1'b1;
    stall_slack = 4;
    core_cfg = reg_cfg;
  endtask

  task automatic assert_fabric_reset();
    hresetn = 1'b0;
    reg_cfg = default_config();
    irq_enable = 0;
    irq_expected = 0;
  endtask

  // minimum lengths: 4 cycles of clk and 2 of hclk for either reset
  task automatic core_reset_pulse(int clk_edges = 4, int hclk_edges = 2);
    @(posedge clk);
    #(random_phase(clk_period));
    assert_core_reset();
    hold_for(clk_edges, hclk_edges);
    @(posedge clk);
    #(random_phase(clk_period));
    release_core_reset();
  endtask

  task automatic fabric_reset_pulse(int clk_edges = 4, int hclk_edges = 2);
    #(random_phase(hclk_period));
    assert_fabric_reset();
    hold_for(clk_edges, hclk_edges);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic both_reset_pulse(bit same_release);
    @(posedge clk);
    #(random_phase(clk_period));
    assert_fabric_reset();
    assert_core_reset();
    hold_for(4, 2);
    @(negedge hclk);
    hresetn = 1'b1;
    if (!same_release) begin
      @(posedge clk);
      #(random_phase(clk_period));
    end
    release_core_reset();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    hold_for(4, 2);
    @(negedge hclk);
    hresetn = 1'b1;
    release_core_reset();
    power_up_done = 1;
    check_unknown = 1;
    wait_core_ready();
  endtask

  // waits, bounded by progress on either stream
  always @(posedge clk)
    if ((rec_valid === 1'b1 && rec_ready === 1'b1) || (out_valid === 1'b1 && out_ready === 1'b1) || rst_n !== 1'b1)
      last_progress = clk_cycle;

  task automatic wait_progress(string what);
    @(posedge clk);
    if (clk_cycle - last_progress > 30000) begin
      fail($sformatf("no progress on either stream for 30000 cycles while waiting for %s", what));
      last_progress = clk_cycle;
    end
  endtask

  task automatic wait_core_ready();
    longint start = clk_cycle;
    while (!(rst_n === 1'b1 && rec_ready === 1'b1)) begin
      @(posedge clk);
      if (clk_cycle - start > 2000) begin
        fail("rec_ready did not rise after reset");
        return;
      end
    end
  endtask

  task automatic wait_input_idle();
    while (in_queue.size() > 0 || have_offer)
      wait_progress("the record stream to drain");
  endtask

  task automatic wait_output_idle();
    while (expected.size() > 0)
      wait_progress("the expected files");
  endtask

  task automatic wait_idle();
    wait_input_idle();
    wait_output_idle();
    repeat (8)
      @(posedge clk);
  endtask

  task automatic wait_accepted(int tag);
    while (!first_accept.exists(tag))
      wait_progress("a file's first beat");
  endtask

  // files
  function automatic int send_file(record_item records[$], int early_percent = 0);
    sstable_model model;
    int tag = next_tag++;
    frame(records, early_percent, random, tag, in_queue);
    model = new(core_cfg, tag);
    foreach (records[i])
      model.add(records[i]);
    model.finish();
    foreach (model.files[i]) begin
      expected.push_back(model.files[i]);
      foreach (model.files[i].opened_blocks[j]) begin
        int n = model.files[i].opened_blocks[j];
        record_item r = records[n];
        if (r.slot == 1)
          close_kinds[2]++;
        else
          close_kinds[r.position > 0]++;
        if (r.position + 3 + r.key.size() > BEAT_BYTES)
          close_kinds[3]++;
        close_positions[r.position / 16]++;
      end
    end
    return tag;
  endfunction

  function automatic output_file last_file_of(int tag);
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].tag == tag)
        return expected[i];
    return null;
  endfunction

  function automatic int send_broken_file(record_item records[$], int fault);
    beat_t beats[$];
    int tag = next_tag++;
    int pick = -1;
    output_file placeholder = new(core_cfg, tag, 0);
    frame(records, 0, random, tag, beats);
    for (int i = 1; i < beats.size() - 1; i++)
      if (beats[i].sop_valid == 2'b01 && beats[i].sop_pos[5:0] > 0 && beats[i].sop_pos[5:0] < 60) begin
        pick = i;
        if (random.chance(30))
          break;
      end
    case (fault)
      0: beats[pick].sop_pos[5:0] = beats[pick].sop_pos[5:0] + 6'd1;
      1: beats[pick].sop_valid = 2'b00;
      2: begin
        beats[pick].sop_valid = 2'b10;
        beats[pick].sop_pos[11:6] = beats[pick].sop_pos[5:0];
      end
      3: beats[beats.size() - 1].bytes = beats[beats.size() - 1].bytes + 1;
      4: begin
        beats[pick].sop_valid = 2'b11;
        beats[pick].sop_pos[11:6] = beats[pick].sop_pos[5:0] - 6'd1;
      end
      default: beats[0].sop_pos[5:0] = 6'd3;
    endcase
    foreach (beats[i])
      in_queue.push_back(beats[i]);
    expected.push_back(placeholder);
    return tag;
  endfunction

  // keys and records
  function automatic bytes_t next_key(bytes_t previous, int shortest, int longest, int near_end = 80);
    bytes_t key;
    int p = -1;
    int length;
    if (previous.size() == 0) begin
      length = random.range(shortest, longest);
      key.push_back(8'(random.below(16)));
      while (key.size() < length)
        key.push_back(8'(random.next32()));
      return key;
    end
    if (previous.size() < longest && random.chance(15)) begin
      key = previous;
      length = random.range(previous.size() + 1, longest);
      while (key.size() < length)
        key.push_back(8'(random.next32()));
      return key;
    end
    for (int attempt = 0; attempt < 32 && p < 0; attempt++) begin
      int at = previous.size() - 1 - random.below(random.chance(near_end) ? 3 : previous.size());
      if (at >= 0 && previous[at] < 8'hF8)
        p = at;
    end
    if (p < 0)
      for (int at = previous.size() - 1; at >= 0 && p < 0; at--)
        if (previous[at] < 8'hFF)
          p = at;
    for (int i = 0; i < p; i++)
      key.push_back(previous[i]);
    key.push_back(previous[p] + 8'(random.range(1, (previous[p] < 8'hF8) ? 4 : 1)));
    length = random.range((p + 1 > shortest) ? p + 1 : shortest, longest);
    while (key.size() < length)
      key.push_back(8'(random.next32()));
    return key;
  endfunction

  function automatic int mixed_value_length();
    int pick = random.below(100);
    if (pick < 60)
      return random.range(0, 24);
    if (pick < 85)
      return random.range(25, 200);
    if (pick < 95)
      return random.range(200, 1000);
    return random.range(1000, 2048);
  endfunction

  function automatic bytes_t sequence_key(longint unsigned number);
    bytes_t key;
    string prefix = "table007";
    for (int i = 0; i < 8; i++)
      key.push_back(prefix[i]);
    push_be(key, number, 8);
    return key;
  endfunction

  function automatic void push_be(ref bytes_t data, input longint unsigned value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(8'(value >> (8 * i)));
  endfunction

  function automatic void workload_records(int count, longint unsigned first, ref record_item records[$]);
    for (int i = 0; i < count; i++) begin
      bytes_t key = sequence_key(first + i);
      record_item r = new(key, 13, random);
      records.push_back(r);
    end
  endfunction

  function automatic void random_records(int count, int shortest, int longest, int value_mode,
                                         ref bytes_t previous, ref record_item records[$]);
    for (int i = 0; i < count; i++) begin
      int value;
      record_item r;
      previous = next_key(previous, shortest, longest);
      case (value_mode)
        0: value = mixed_value_length();
        1: value = random.chance(90) ? random.range(0, 12) : random.range(13, 40);
        2: value = random.range(0, 4);
        default: value = value_mode;
      endcase
      r = new(previous, value, random);
      records.push_back(r);
    end
  endfunction

  // sorted random 16-byte keys from random 128-bit steps of about 2^128 / 2^14
  function automatic void spread_records(int count, int value, ref record_item records[$]);
    bit [127:0] number = {random.next64(), random.next64()} >> 4;
    for (int i = 0; i < count; i++) begin
      bytes_t key;
      record_item r;
      bit [127:0] step = {random.next64(), random.next64()} >> 13;
      number = number + step + 1;
      for (int b = 15; b >= 0; b--)
        key.push_back(number[8 * b +: 8]);
      r = new(key, value, random);
      records.push_back(r);
    end
  endfunction

  // a 24-byte key that shares exactly its first shared bytes with the previous key
  function automatic bytes_t key_sharing(bytes_t previous, int shared);
    bytes_t key;
    for (int i = 0; i < shared; i++)
      key.push_back(previous[i]);
    key.push_back(previous[shared] + 8'd1);
    while (key.size() < MAX_KEY)
      key.push_back(8'(random.below(128)));
    return key;
  endfunction

  function automatic void push_record(ref record_item records[$], input bytes_t key, input int value);
    record_item r = new(key, value, random);
    records.push_back(r);
  endfunction

  // keys steered to one filter bank: for each word within a bank, the values of the key's two adjust bytes
  // that give it
  int steer_words[256][$];

  // The word within a bank is linear in the key bits, the bank is not: bytes 14 and 15 of a steered key are
  // chosen among the 256 values that give the target word, until one gives the target bank too
  function automatic bytes_t steered_key(longint unsigned number, int target);
    bytes_t key;
    int word;
    key.push_back(8'h6B);
    key.push_back(8'h65);
    key.push_back(8'h79);
    key.push_back(8'h00);
    key.push_back(8'h00);
    key.push_back(8'h00);
    push_be(key, number, 8);
    key.push_back(8'h00);
    key.push_back(8'h00);
    word = filter_word(key) >> 3;
    foreach (steer_words[(target >> 3) ^ word][i]) begin
      int a = steer_words[(target >> 3) ^ word][i];
      key[14] = 8'(a >> 8);
      key[15] = 8'(a);
      if (filter_word(key) == target)
        return key;
    end
    fail($sformatf("bench: no value of bytes 14 and 15 steers key %0d to filter word %0d", number, target));
    return key;
  endfunction

  int steer_low[65536];

  function automatic void build_steering();
    bytes_t key;
    int column[16];
    int base;
    int found = 0;
    repeat (16)
      key.push_back(8'h00);
    base = filter_word(key) >> 3;
    for (int j = 0; j < 16; j++) begin
      bytes_t probe = key;
      if (j < 8)
        probe[15] = 8'(1 << j);
      else
        probe[14] = 8'(1 << (j - 8));
      column[j] = (filter_word(probe) >> 3) ^ base;
    end
    foreach (steer_words[i])
      steer_words[i].delete();
    steer_low[0] = 0;
    steer_words[0].push_back(0);
    for (int a = 1; a < 65536; a++) begin
      int bit_index = 0;
      while (((a >> bit_index) & 1) == 0)
        bit_index++;
      steer_low[a] = steer_low[a & (a - 1)] ^ column[bit_index];
      steer_words[steer_low[a]].push_back(a);
    end
    foreach (steer_words[i])
      found += steer_words[i].size() > 0;
    if (found != 256)
      fail($sformatf("hash steering reaches only %0d of 256 words", found));
  endfunction

  // counters and interrupt
  task automatic check_counters(string where);
    bit [31:0] value;
    longint read_edge;
    wait_idle();
    repeat (COUNTER_AGE + 6)
      @(posedge hclk);
    read_expect(REG_FILE_COUNT, count_files, where);
    read_expect(REG_OUT_BYTES, count_out_bytes, where);
    ahb_read(REG_STALL_CYCLES, value, read_edge);
    if (value > count_stall || value + stall_slack < count_stall)
      fail($sformatf("%s: STALL_CYCLES reads %0d, the ports show %0d", where, value, count_stall));
    if (counts_exact) begin
      read_expect(REG_BLOCK_COUNT, count_blocks, where);
      read_expect(REG_KEY_COUNT, count_keys, where);
      read_expect(REG_DROP_COUNT, count_drops, where);
    end
    note($sformatf("%s: counters files %0d, blocks %0d, keys %0d, drops %0d, bytes %0d, stalls %0d%s", where,
                   count_files, count_blocks, count_keys, count_drops, count_out_bytes, count_stall,
                   choose(counts_exact, "", " (blocks, keys and drops not exact after a framing error)")));
  endtask

  // a read may be up to COUNTER_AGE cycles of hclk old
  task automatic check_counters_live();
    bit [31:0] value;
    longint read_edge;
    longint low;
    ahb_read(REG_OUT_BYTES, value, read_edge);
    low = (read_edge - COUNTER_AGE - 1 >= history_start) ? history_out_bytes[(read_edge - COUNTER_AGE - 1) % 64] : 0;
    if (value < low || value > count_out_bytes)
      fail($sformatf("OUT_BYTES reads %0d, the ports show %0d now and %0d forty cycles ago", value, count_out_bytes, low));
    ahb_read(REG_FILE_COUNT, value, read_edge);
    low = (read_edge - COUNTER_AGE - 1 >= history_start) ? history_files[(read_edge - COUNTER_AGE - 1) % 64] : 0;
    if (value < low || value > count_files)
      fail($sformatf("FILE_COUNT reads %0d, the ports show %0d now and %0d forty cycles ago", value, count_files, low));
    ahb_read(REG_STALL_CYCLES, value, read_edge);
    low = (read_edge - COUNTER_AGE - 1 >= history_start) ? history_stall[(read_edge - COUNTER_AGE - 1) % 64] : 0;
    if (value + stall_slack < low || value > count_stall)
      fail($sformatf("STALL_CYCLES reads %0d, the ports show %0d now and %0d forty cycles ago", value, count_stall, low));
    ahb_read(REG_KEY_COUNT, value, read_edge);
    if (value > count_started)
      fail($sformatf("KEY_COUNT reads %0d, but only %0d records have started", value, count_started));
  endtask

  task automatic check_irq(string where);
    bit [31:0] status;
    longint read_edge;
    repeat (12)
      @(posedge hclk);
    ahb_read(REG_IRQ_STATUS, status, read_edge);
    if (status !== {29'd0, irq_expected})
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%0h", where, status, irq_expected));
    @(negedge hclk);
    if (irq !== |(irq_expected & irq_enable))
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", where, irq, irq_expected, irq_enable));
  endtask

  task automatic clear_irq(bit [2:0] bits);
    ahb_write(REG_IRQ_STATUS, bits);
  endtask

  function automatic config_t make_config(int block_size, int partition_blocks, int restart_interval, int bits_per_key);
    config_t cfg;
    cfg.block_size = block_size;
    cfg.partition_blocks = partition_blocks;
    cfg.restart_interval = restart_interval;
    cfg.bits_per_key = bits_per_key;
    return cfg;
  endfunction

  function automatic config_t random_config();
    return make_config(random.chance(30) ? 4096 : random.range(256, 4096),
                       random.chance(70) ? 128 : random.range(1, 6),
                       random.chance(30) ? 16 : random.range(1, 32),
                       random.range(4, 32));
  endfunction

  function automatic int queued_beats(int tag);
    int total = 0;
    foreach (in_queue[i])
      if (in_queue[i].tag == tag)
        total++;
    return total;
  endfunction

  function automatic int output_beats(int tag);
    int total = 0;
    foreach (expected[i])
      if (expected[i].tag == tag)
        total += expected[i].beats_total();
    return total;
  endfunction

  // workload: two 32-byte records a beat into an always-ready sink
  task automatic test_workload();
    record_item records[$];
    int tag;
    int beats;
    longint cycles;
    output_file f;
    limit_ns = 30000.0 * clk_period;
    workload_records(16000, 64'h0000_0100_0000_0000 + random.below(1 << 20), records);
    tag = send_file(records);
    f = last_file_of(tag);
    beats = queued_beats(tag);
    measure_tag = tag;
    measure_from = 400;
    measure_to = beats - 16;
    wait_idle();
    cycles = measure_end - measure_start;
    note($sformatf("workload: %0d beats, %0d partitions, steady state from beat %0d to %0d in %0d cycles, %0d stall cycles",
                   beats, f.partitions, measure_from, measure_to, cycles, measure_stalls));
    if (stall_starts.size() > 0)
      note($sformatf("workload: stalls began after input beats %p", stall_starts));
    $display("FIGURE beats_per_kcycle %0d", (measure_to - measure_from) * 1000 / cycles);
    $display("FIGURE keys_per_kcycle %0d", measure_records * 1000 / cycles);
  endtask

  // Long keys straddling beats and block closes at every place in a beat. The interface, section Throughput: with
  // an always-ready output, rec_ready stays high inside the output budget, but for a few cycles at a time when a
  // filter bank's queue reaches the hold threshold, which random keys cause in about 0.03% of cycles
  // (specification, section Filter engine). The queue study held the intake for at most 8 cycles at a time on
  // random keys and 10 on sorted ones. So every fall of rec_ready here must last at most FULLRATE_LONGEST_HOLD
  // cycles, and all of them together at most 1% of the cycles, which keeps the README's 990 beats per kcycle
  localparam int FULLRATE_LONGEST_HOLD = 12;

  task automatic test_fullrate();
    record_item records[$];
    bytes_t previous;
    int tag;
    int beats;
    int holds = 0;
    int longest = 0;
    int held = 0;
    limit_ns = 20000.0 * clk_period;
    write_config(make_config(1024, 128, 16, 10));
    random_records(3000, 24, 24, 1, previous, records);
    beat_log_cycle.delete();
    beat_log_starts.delete();
    tag = send_file(records, 10);
    beat_log_tag = tag;
    beats = queued_beats(tag);
    measure_tag = tag;
    measure_from = 1;
    measure_to = beats;
    wait_idle();
    beat_log_tag = -1;
    if (beat_log_cycle.size() != beats)
      fail($sformatf("bench: %0d of %0d beats of the full-rate file were seen", beat_log_cycle.size(), beats));
    else
      for (int b = 1; b < beats; b++) begin
        int gap = int'(beat_log_cycle[b] - beat_log_cycle[b - 1]) - 1;
        if (gap > 0) begin
          holds++;
          held += gap;
          if (gap > longest)
            longest = gap;
        end
      end
    note($sformatf("full rate: %0d beats taken in %0d cycles, %0d stall cycles in %0d holds, the longest %0d cycles",
                   beats - 1, measure_end - measure_start, measure_stalls, holds, longest));
    if (held != measure_stalls || measure_end - measure_start != beats - 1 + held)
      fail($sformatf("bench: the full-rate file's %0d beats took %0d cycles with %0d stall cycles, but the taken beats show %0d",
                     beats - 1, measure_end - measure_start, measure_stalls, held));
    if (longest > FULLRATE_LONGEST_HOLD)
      fail($sformatf("rec_ready fell for %0d cycles in a row inside the output budget, more than the %0d of a filter hold",
                     longest, FULLRATE_LONGEST_HOLD));
    if (100 * held > measure_end - measure_start)
      fail($sformatf("rec_ready fell for %0d of %0d cycles inside the output budget, more than 1%%",
                     held, measure_end - measure_start));
    report_closes(1);
    fork check_reset_bypass(); join
    fork check_shared_lengths(); join
    fork check_long_headers(); join
    fork check_counter_keys(); join
  endtask

  // test_mode hands rst_n to the core without the synchronizer, so rec_ready rises two cycles sooner
  task automatic check_reset_bypass();
    int synchronized;
    int bypassed;
    bit [31:0] status;
    longint read_edge;
    wait_idle();
    core_reset_pulse();
    wait_core_ready();
    wait (!ready_window_open);
    synchronized = ready_rise_edges;

    test_mode = 1'b1;
    @(posedge clk);
    #(random_phase(clk_period));
    assert_core_reset();
    repeat (2)
      @(posedge hclk);
    ahb_read(REG_STATUS, status, read_edge);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h while rst_n is asserted in test_mode", status));
    hold_for(4, 2);
    @(posedge clk);
    #(random_phase(clk_period));
    release_core_reset();
    ready_window_check = 0;
    wait_core_ready();
    wait (!ready_window_open);
    bypassed = ready_rise_edges;
    test_mode = 1'b0;
    note($sformatf("rec_ready rose %0d cycles after rst_n release, %0d in test_mode", synchronized - 1, bypassed - 1));
    if (synchronized - bypassed != 2)
      fail($sformatf("rec_ready rose %0d cycles after rst_n release in test_mode and %0d without, expected two fewer",
                     bypassed - 1, synchronized - 1));
    small_file("after a core reset in test_mode");
  endtask

  // Every shared length from 1 to 23 bytes against each key that a lane can be compared with:
  // the second lane's key of the beat before, its first lane's key when the second was dropped,
  // and the last key ahead of a beat of drops. The second lane is compared with the same keys
  // when the first lane's record is dropped. Records of 32 bytes start at bytes 0 and 32 of
  // every beat, and each file of them fits one block.
  task automatic check_shared_lengths();
    limit_ns += 6000.0 * clk_period;
    write_config(make_config(4096, 128, 32, 10));
    for (int kept = 0; kept < 3; kept++)
      for (int lane = 0; lane < 2; lane++) begin
        record_item records[$];
        bytes_t last;
        int entries = 0;
        repeat (MAX_KEY)
          last.push_back(8'(random.below(64)));
        for (int shared = 1; shared < MAX_KEY; shared++) begin
          // a restart entry shares nothing, so the entry under test must not be one
          while ((entries + kept) % 32 == 0) begin
            repeat (2) begin
              last = key_sharing(last, 12);
              push_record(records, last, 5);
            end
            entries += 2;
          end

          // beat ahead: two drops, an entry and a drop, or two entries
          for (int slot = 0; slot < 2; slot++) begin
            if (slot < kept)
              last = key_sharing(last, 12);
            push_record(records, last, 5);
          end
          entries += kept;

          // beat under test
          if (lane == 1)
            push_record(records, last, 5);
          last = key_sharing(last, shared);
          push_record(records, last, 5);
          entries++;
          if (lane == 0) begin
            last = key_sharing(last, 12);
            push_record(records, last, 5);
            entries++;
          end
        end
        if (last_file_of(send_file(records)).blocks != 1)
          fail("bench: a shared length file does not fit one block");
      end
    wait_idle();
  endtask

  // entries with a two-byte value length whose key starts on either side of a beat boundary,
  // in the second lane behind a first lane that shares bytes, or alone in the first lane
  // behind a straddling record; each long record ends its last beat exactly
  task automatic check_long_headers();
    record_item records[$];
    bytes_t last;
    limit_ns += 3000.0 * clk_period;
    write_config(make_config(4096, 128, 16, 10));
    repeat (MAX_KEY)
      last.push_back(8'(random.below(64)));
    for (int start = 56; start < 64; start++)
      for (int lane = 0; lane < 2; lane++) begin
        last = key_sharing(last, random.range(8, 20));
        push_record(records, last, (lane == 1) ? start - 3 - MAX_KEY : 64 + start - 3 - MAX_KEY);
        last = key_sharing(last, random.range(8, 20));
        push_record(records, last, 256 - start - 3 - MAX_KEY);
      end
    void'(send_file(records));
    wait_idle();
  endtask

  function automatic void report_closes(bit required);
    string names[4] = '{"start 0 at byte 0", "start 0 behind a straddling record", "start 1",
                        "header and key running into the next beat"};
    note($sformatf("blocks opened by start 0 at byte 0: %0d, start 0 behind a straddling record: %0d, start 1: %0d",
                   close_kinds[0], close_kinds[1], close_kinds[2]));
    note($sformatf("blocks opened by a record whose header and key run into the next beat: %0d", close_kinds[3]));
    note($sformatf("opening record at bytes 0-15: %0d, 16-31: %0d, 32-47: %0d, 48-63: %0d",
                   close_positions[0], close_positions[1], close_positions[2], close_positions[3]));
    if (required) begin
      foreach (close_kinds[i])
        if (close_kinds[i] == 0)
          fail($sformatf("no block was opened by a record at %s", names[i]));
      foreach (close_positions[i])
        if (close_positions[i] == 0)
          fail($sformatf("no block was opened by a record at bytes %0d to %0d", 16 * i, 16 * i + 15));
    end
  endfunction

  // Sorted keys that are consecutive big-endian integers of each length from 1 to 24 bytes, two records a
  // beat with values of 0 to 3 bytes, offered every cycle into an always-ready sink. The 8-byte keys run
  // 12,000 records and the other lengths 600 (256 for one byte).
  // Sorted counter keys of every length from 1 to 24 bytes, one file each, two records a beat. The 8-byte file
  // is long and judged alone; the others are judged in groups of lengths in a row with at least 1,000 measured
  // beats, the README's measure, since a hold of a few cycles where a bank's queue reaches the threshold
  // (specification, section Filter engine) reads far below it over a few hundred beats
  task automatic check_counter_keys();
    int beats;
    int records;
    longint cycles;
    int group_beats = 0;
    int group_records = 0;
    longint group_cycles = 0;
    int group_first = 1;
    limit_ns += 50000.0 * clk_period;
    counter_key_rate(8, 12000, beats, records, cycles);
    judge_rate("sorted 8-byte counter keys", beats, records, cycles);
    for (int length = 1; length <= MAX_KEY; length++) begin
      if (length == 8)
        continue;
      counter_key_rate(length, (length == 1) ? 256 : 600, beats, records, cycles);
      group_beats += beats;
      group_records += records;
      group_cycles += cycles;
      if ((group_beats >= 1000 && 226 * (MAX_KEY - length) >= 1000) || length == MAX_KEY) begin
        judge_rate($sformatf("sorted counter keys of %0d to %0d bytes", group_first, length), group_beats,
                   group_records, group_cycles);
        group_beats = 0;
        group_records = 0;
        group_cycles = 0;
        group_first = length + 1;
      end
    end
  endtask

  // a beat with two starts takes two cycles with one lane, so the limit is then 99% of 500 beats per kcycle
  function automatic void judge_rate(string shape, int beats, int records, longint cycles);
    int beat_limit = (RECORD_LANES == 2) ? 990 : 495;
    real beat_rate = 1000.0 * beats / cycles;
    real record_rate = 1000.0 * records / cycles;
    note($sformatf("%s: %0.1f beats and %0.1f records per kcycle over %0d beats", shape, beat_rate, record_rate, beats));
    if (beat_rate < beat_limit || record_rate < 2 * beat_limit)
      fail($sformatf("%s, two records a beat, run at %0.1f beats and %0.1f records per kcycle, below %0d and %0d with RECORD_LANES %0d",
                     shape, beat_rate, record_rate, beat_limit, 2 * beat_limit, RECORD_LANES));
  endfunction

  task automatic counter_key_rate(int length, int count, output int measured_beats, output int measured_records,
                                  output longint measured_cycles);
    record_item records[$];
    bytes_t prefix;
    longint unsigned number = 0;
    int beats;
    longint cycles;
    real beat_rate;
    real record_rate;
    wait_idle();
    if (length > 1 && length < 8)
      number = random.next64() % ((64'd1 << (8 * length)) - count);
    else if (length >= 8)
      number = random.next64() >> 1;
    repeat ((length > 8) ? length - 8 : 0)
      prefix.push_back(8'(random.next32()));
    for (int i = 0; i < count; i++) begin
      bytes_t key = prefix;
      record_item r;
      push_be(key, number + i, (length > 8) ? 8 : length);
      r = new(key, random.range(0, 3), random);
      records.push_back(r);
    end
    measure_tag = send_file(records);
    beats = queued_beats(measure_tag);
    if (beats != (count + 1) / 2)
      fail($sformatf("bench: %0d counter keys of %0d bytes take %0d beats", count, length, beats));
    measure_from = beats / 8;
    measure_to = beats - beats / 8;
    measure_records = 0;
    measure_stalls = 0;
    wait_idle();
    cycles = measure_end - measure_start;
    beat_rate = 1000.0 * (measure_to - measure_from) / cycles;
    record_rate = 1000.0 * measure_records / cycles;
    note($sformatf("%0d-byte counter keys: %0.0f beats and %0.0f records per kcycle over beats %0d to %0d, %0d stall cycles",
                   length, beat_rate, record_rate, measure_from, measure_to, measure_stalls));
    measured_beats = measure_to - measure_from;
    measured_records = measure_records;
    measured_cycles = cycles;
  endtask

  // Sorted keys that end in a number rising by a fixed step, followed by a constant tail: one file for each key
  // length from 1 to 24 bytes, and in it one run of 48 keys for each byte at which the number ends, two records a
  // beat with values of 0 to 3 bytes, offered every cycle into an always-ready sink. In a run that ends at byte 0
  // the number is byte 0. Elsewhere byte 0 numbers the run, so that the file stays sorted, and the number is up to
  // 8 bytes that end at the run's byte, after random bytes; the tail is random and the same in every key of the
  // run. Each file is measured over its beats 8 to its last but 8, and the rate is judged over groups of files in
  // a row with at least 1,000 such beats, the README's measure: a hold of a few cycles where a bank's queue reaches
  // the threshold (specification, section Filter engine) reads far below it over a short run. Each run's own rate
  // over its beats 4 to 20 is reported. The default configuration is written first. check_counter_tails steps by
  // 1. check_step_tails steps by a number that depends on the key length and the byte: the steps of the
  // specification's section Filter partition at their bytes, and else in turn a power of two from 2 to 128 or a
  // random step of 3 to 999 (1 to 3 where the number is one byte, 1 where it is byte 0).
  localparam int TAIL_RUN_KEYS = 48;

  task automatic check_counter_tails();
    sweep_files(0);
  endtask

  task automatic check_step_tails();
    sweep_files(1);
  endtask

  task automatic sweep_files(bit stepped);
    int beat_limit = (RECORD_LANES == 2) ? 990 : 495;
    int group_beats = 0;
    int group_records = 0;
    longint group_cycles = 0;
    int group_first = 1;
    limit_ns += 25000.0 * clk_period;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(default_config());
    for (int length = 1; length <= MAX_KEY; length++) begin
      int file_beats;
      int file_records;
      longint file_cycles;
      sweep_file(length, stepped, file_beats, file_records, file_cycles);
      group_beats += file_beats;
      group_records += file_records;
      group_cycles += file_cycles;
      // the last lengths join the group before them if they are too few for a group of their own
      if ((group_beats >= 1000 && (length == MAX_KEY || sweep_beats(length + 1, MAX_KEY) >= 1000))
          || length == MAX_KEY) begin
        real beat_rate = 1000.0 * group_beats / group_cycles;
        real record_rate = 1000.0 * group_records / group_cycles;
        note($sformatf("%s with constant tails of %0d to %0d bytes: %0.1f beats and %0.1f records per kcycle over %0d beats",
                       stepped ? "stepped numbers" : "counter keys", group_first, length, beat_rate, record_rate,
                       group_beats));
        if (beat_rate < beat_limit || record_rate < 2 * beat_limit)
          fail($sformatf("%s with constant tails, keys of %0d to %0d bytes, run at %0.1f beats and %0.1f records per kcycle, below %0d and %0d with RECORD_LANES %0d",
                         stepped ? "stepped numbers" : "counter keys", group_first, length, beat_rate, record_rate,
                         beat_limit, 2 * beat_limit, RECORD_LANES));
        group_beats = 0;
        group_records = 0;
        group_cycles = 0;
        group_first = length + 1;
      end
    end
  endtask

  // the measured beats of the sweep's files for key lengths first to last
  function automatic int sweep_beats(int first, int last);
    int total = 0;
    for (int length = first; length <= last; length++)
      total += length * TAIL_RUN_KEYS / 2 - 16;
    return total;
  endfunction

  // the shapes that the specification's section Filter partition names: key length, last byte of the number, step
  function automatic int named_step(int length, int last);
    int shapes[19][3] = '{'{13, 12, 30}, '{19, 18, 31}, '{20, 18, 33}, '{17, 16, 8}, '{18, 16, 8}, '{14, 12, 60},
                          '{18, 17, 17}, '{15, 14, 50}, '{8, 7, 60}, '{5, 4, 41}, '{22, 16, 4}, '{23, 22, 11},
                          '{15, 14, 7}, '{16, 14, 9}, '{10, 9, 27}, '{24, 23, 100}, '{16, 14, 64}, '{12, 11, 64},
                          '{9, 8, 60}};
    foreach (shapes[i])
      if (shapes[i][0] == length && shapes[i][1] == last)
        return shapes[i][2];
    return 0;
  endfunction

  function automatic int sweep_step(int length, int last, int width);
    int step = named_step(length, last);
    if (last == 0)
      return 1;
    if (width == 1)
      return 1 + random.below(3);
    if (step > 0)
      return step;
    if ((length + last) % 2 == 0)
      return 2 << ((length + last) / 2 % 7);
    return random.range(3, 999);
  endfunction

  task automatic sweep_file(int length, bit stepped, output int measured_beats, output int measured_records,
                            output longint measured_cycles);
    record_item records[$];
    int beats;
    int run_beats = TAIL_RUN_KEYS / 2;
    int beat_limit = (RECORD_LANES == 2) ? 990 : 495;
    int steps[$];
    int lowest_run = 0;
    int from;
    int to;
    int records_in = 0;
    real lowest;
    real beat_rate;
    real record_rate;
    longint cycles;
    string kind = stepped ? "stepped numbers" : "counter keys";
    wait_idle();
    for (int last = 0; last < length; last++) begin
      bytes_t head;
      bytes_t tail;
      int width = (last == 0) ? 1 : ((last < 8) ? last : 8);
      int step = stepped ? sweep_step(length, last, width) : 1;
      longint unsigned number;
      if (last > 0)
        head.push_back(8'(8'h80 + last));
      while (head.size() < last + 1 - width)
        head.push_back(8'(random.next32()));
      while (tail.size() < length - 1 - last)
        tail.push_back(8'(random.next32()));
      if (width < 8)
        number = random.next64() % ((64'd1 << (8 * width)) - step * TAIL_RUN_KEYS);
      else
        number = random.next64() >> 1;
      if (last == 0)
        number = number % 2;
      steps.push_back(step);
      for (int i = 0; i < TAIL_RUN_KEYS; i++) begin
        bytes_t key = head;
        record_item r;
        push_be(key, number + i * step, width);
        foreach (tail[t])
          key.push_back(tail[t]);
        r = new(key, random.range(0, 3), random);
        records.push_back(r);
      end
    end
    beat_log_cycle.delete();
    beat_log_starts.delete();
    beat_log_tag = send_file(records);
    beats = queued_beats(beat_log_tag);
    if (beats != length * run_beats)
      fail($sformatf("bench: %0d-byte %s with tails take %0d beats", length, kind, beats));
    wait_idle();
    beat_log_tag = -1;
    if (beat_log_cycle.size() != beats) begin
      fail($sformatf("bench: %0d of %0d beats of the %0d-byte %s with tails were seen", beat_log_cycle.size(),
                     beats, length, kind));
      measured_beats = 0;
      measured_records = 0;
      measured_cycles = 1;
      return;
    end
    lowest = 1000.0;
    for (int last = 0; last < length; last++) begin
      int run_from = last * run_beats + 4;
      int run_to = last * run_beats + run_beats - 4;
      real run_rate = 1000.0 * (run_to - run_from) / (beat_log_cycle[run_to] - beat_log_cycle[run_from]);
      if (run_rate < lowest) begin
        lowest = run_rate;
        lowest_run = last;
      end
    end
    from = 8;
    to = beats - 8;
    for (int b = from + 1; b <= to; b++)
      records_in += beat_log_starts[b];
    cycles = beat_log_cycle[to] - beat_log_cycle[from];
    beat_rate = 1000.0 * (to - from) / cycles;
    record_rate = 1000.0 * records_in / cycles;
    measured_beats = to - from;
    measured_records = records_in;
    measured_cycles = cycles;
    note($sformatf("%0d-byte %s with constant tails, steps %p: %0.1f beats and %0.1f records per kcycle over beats %0d to %0d, the slowest run at %0.0f (ending at byte %0d, step %0d)",
                   length, kind, steps, beat_rate, record_rate, from, to, lowest, lowest_run, steps[lowest_run]));
  endtask

  // Long files of sorted keys that end in a number rising by a fixed step, of count records each,
  // measured over their middle 70%: the shapes of the specification's section Filter partition, every power of
  // two from 1 to 128 at bytes 4, 7, 11, 12, 14, 16, 19 and 23, and random steps at random bytes, with no tail, a
  // one-byte tail or a longer one. Bytes 0 to the number are 0x21.
  task automatic check_step_files(int count);
    int shapes[19][3] = '{'{13, 12, 30}, '{19, 18, 31}, '{20, 18, 33}, '{17, 16, 8}, '{18, 16, 8}, '{14, 12, 60},
                          '{18, 17, 17}, '{15, 14, 50}, '{8, 7, 60}, '{5, 4, 41}, '{22, 16, 4}, '{23, 22, 11},
                          '{15, 14, 7}, '{16, 14, 9}, '{10, 9, 27}, '{24, 23, 100}, '{16, 14, 64}, '{12, 11, 64},
                          '{9, 8, 60}};
    int ends[8] = '{4, 7, 11, 12, 14, 16, 19, 23};
    limit_ns += 2.0 * count * (19 + 64 + 24) * clk_period;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(default_config());
    foreach (shapes[i])
      step_file(shapes[i][0], shapes[i][1], shapes[i][2], count);
    foreach (ends[i])
      for (int e = 0; e < 8; e++)
        step_file(ends[i] + 1 + (e % 2) * ((ends[i] < 23) ? 1 : 0), ends[i], 1 << e, count);
    for (int i = 0; i < 24; i++) begin
      int last = random.range(2, 23);
      step_file(random.range(last + 1, MAX_KEY), last, random.range(2, 999), count);
    end
  endtask

  // The specification's named stepped shapes, a file of 400 records each, judged together over the middle 70% of
  // every file (2,520 beats), in the default configuration
  task automatic check_named_steps();
    int shapes[19][3] = '{'{13, 12, 30}, '{19, 18, 31}, '{20, 18, 33}, '{17, 16, 8}, '{18, 16, 8}, '{14, 12, 60},
                          '{18, 17, 17}, '{15, 14, 50}, '{8, 7, 60}, '{5, 4, 41}, '{22, 16, 4}, '{23, 22, 11},
                          '{15, 14, 7}, '{16, 14, 9}, '{10, 9, 27}, '{24, 23, 100}, '{16, 14, 64}, '{12, 11, 64},
                          '{9, 8, 60}};
    int total_beats = 0;
    int total_records = 0;
    longint total_cycles = 0;
    limit_ns += 19.0 * 260.0 * clk_period;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(default_config());
    foreach (shapes[i]) begin
      int beats;
      int records;
      longint cycles;
      step_file_rate(shapes[i][0], shapes[i][1], shapes[i][2], 400, 0, beats, records, cycles);
      total_beats += beats;
      total_records += records;
      total_cycles += cycles;
    end
    judge_rate("the named stepped shapes, 400 records each", total_beats, total_records, total_cycles);
  endtask

  task automatic step_file(int length, int last, int step, int count, bit judge = 1);
    int measured_beats;
    int measured_records;
    longint measured_cycles;
    step_file_rate(length, last, step, count, judge, measured_beats, measured_records, measured_cycles);
  endtask

  task automatic step_file_rate(int length, int last, int step, int count, bit judge, output int measured_beats,
                                output int measured_records, output longint measured_cycles);
    record_item records[$];
    bytes_t head;
    bytes_t tail;
    int width = (last < 8) ? last + 1 : 8;
    int beats;
    int from;
    int to;
    int records_in = 0;
    int beat_limit = (RECORD_LANES == 2) ? 990 : 495;
    real beat_rate;
    real record_rate;
    longint cycles;
    longint unsigned number;
    while (head.size() < last + 1 - width)
      head.push_back(8'h21);
    while (tail.size() < length - 1 - last)
      tail.push_back(8'(random.next32()));
    if (width < 8)
      number = random.next64() % ((64'd1 << (8 * width)) - longint'(step) * count);
    else
      number = random.next64() >> 2;
    for (int i = 0; i < count; i++) begin
      bytes_t key = head;
      record_item r;
      push_be(key, number + longint'(i) * step, width);
      foreach (tail[t])
        key.push_back(tail[t]);
      r = new(key, random.range(0, 3), random);
      records.push_back(r);
    end
    wait_idle();
    beat_log_cycle.delete();
    beat_log_starts.delete();
    beat_log_tag = send_file(records);
    beats = queued_beats(beat_log_tag);
    wait_idle();
    beat_log_tag = -1;
    if (beat_log_cycle.size() != beats) begin
      fail($sformatf("bench: %0d of %0d beats of the stepped file were seen", beat_log_cycle.size(), beats));
      measured_beats = 0;
      measured_records = 0;
      measured_cycles = 1;
      return;
    end
    from = beats * 15 / 100;
    to = beats - beats * 15 / 100;
    for (int b = from + 1; b <= to; b++)
      records_in += beat_log_starts[b];
    cycles = beat_log_cycle[to] - beat_log_cycle[from];
    beat_rate = 1000.0 * (to - from) / cycles;
    record_rate = 1000.0 * records_in / cycles;
    measured_beats = to - from;
    measured_records = records_in;
    measured_cycles = cycles;
    note($sformatf("%0d-byte keys, a number ending at byte %0d rising by %0d: %0.1f beats and %0.1f records per kcycle over beats %0d to %0d",
                   length, last, step, beat_rate, record_rate, from, to));
    if (judge && (beat_rate < beat_limit || record_rate < 2 * beat_limit))
      fail($sformatf("%0d-byte keys with a number ending at byte %0d rising by %0d run at %0.1f beats and %0.1f records per kcycle, below %0d and %0d with RECORD_LANES %0d",
                     length, last, step, beat_rate, record_rate, beat_limit, 2 * beat_limit, RECORD_LANES));
  endtask

  // Long files of small records whose partitions close at their key capacity (specification, Close rules, rule 1),
  // in the default configuration, offered every cycle into an always-ready sink, two records a beat. Each file is
  // measured over its middle 80%, and every hold of rec_ready in it is read from the cycles of the taken beats.
  // Shapes: 8-byte consecutive big-endian integers with no values (12.8 output bytes a beat), 16-byte counter keys
  // with 12-byte values, 20-byte counter keys with 8-byte values, and sorted random keys of 8 to 20 bytes with values
  // of 0 to 12 bytes; and, for closes by block count, 16-byte counter keys with 48-byte values, a record a beat, whose
  // partitions fill 128 blocks before their key capacity.
  task automatic check_capacity_closes(int count);
    limit_ns += 3.0 * count * clk_period;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(default_config());
    capacity_close_file("8-byte counter keys, no values", 0, count);
  endtask

  task automatic check_capacity_close_shapes(int count);
    limit_ns += 11.0 * count * clk_period;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(default_config());
    capacity_close_file("8-byte counter keys, no values", 0, count);
    capacity_close_file("16-byte counter keys, 12-byte values", 1, count);
    capacity_close_file("20-byte counter keys, 8-byte values", 2, count);
    capacity_close_file("sorted random keys of 8 to 20 bytes, values of 0 to 12 bytes", 3, count);
    capacity_close_file("16-byte counter keys, 48-byte values, partitions closing at 128 blocks", 4, 3 * count / 4);
  endtask

  task automatic capacity_close_file(string shape, int kind, int count);
    record_item records[$];
    bytes_t previous;
    bytes_t prefix;
    longint unsigned number = random.next64() >> 2;
    int beats;
    int from;
    int to;
    int records_in = 0;
    int longest = 0;
    int longest_at = 0;
    int holds = 0;
    int beat_limit = (RECORD_LANES == 2) ? 990 : 495;
    real beat_rate;
    real record_rate;
    longint cycles;
    output_file f;
    repeat ((kind == 1 || kind == 4) ? 8 : ((kind == 2) ? 12 : 0))
      prefix.push_back(8'(random.next32()));
    for (int i = 0; i < count; i++) begin
      bytes_t key = prefix;
      record_item r;
      if (kind == 3) begin
        previous = next_key(previous, 8, 20);
        r = new(previous, random.range(0, 12), random);
      end
      else begin
        push_be(key, number + i, 8);
        r = new(key, (kind == 0) ? 0 : ((kind == 1) ? 12 : ((kind == 4) ? 48 : 8)), random);
      end
      records.push_back(r);
    end
    wait_idle();
    beat_log_cycle.delete();
    beat_log_starts.delete();
    beat_log_tag = send_file(records);
    f = last_file_of(beat_log_tag);
    beats = queued_beats(beat_log_tag);
    wait_idle();
    beat_log_tag = -1;
    if (beat_log_cycle.size() != beats) begin
      fail($sformatf("bench: %0d of %0d beats of the file of %s were seen", beat_log_cycle.size(), beats, shape));
      return;
    end
    from = beats / 10;
    to = beats - beats / 10;
    for (int b = from + 1; b <= to; b++) begin
      int gap = int'(beat_log_cycle[b] - beat_log_cycle[b - 1]) - 1;
      records_in += beat_log_starts[b];
      if (gap > 0)
        holds++;
      if (gap > longest) begin
        longest = gap;
        longest_at = b;
      end
    end
    cycles = beat_log_cycle[to] - beat_log_cycle[from];
    beat_rate = 1000.0 * (to - from) / cycles;
    record_rate = 1000.0 * records_in / cycles;
    note($sformatf("capacity closes, %s: %0d records in %0d beats and %0d partitions, %0.1f beats and %0.1f records per kcycle over beats %0d to %0d, %0d holds, the longest %0d cycles before beat %0d",
                   shape, count, beats, f.partitions, beat_rate, record_rate, from, to, holds, longest, longest_at));
    if (f.partitions < 2)
      fail($sformatf("bench: the file of %s closed no partition at its key capacity", shape));
    if (beat_rate < beat_limit)
      fail($sformatf("%s, partitions closing at their key capacity, run at %0.1f beats per kcycle, below %0d with RECORD_LANES %0d",
                     shape, beat_rate, beat_limit, RECORD_LANES));
  endtask

  // rec_ready low at a partition close behind a full 4 KiB block (interface, section Throughput)
  localparam int CLOSE_HOLD_LIMIT = 80;

  // The key that fills the partition opens a block behind a full one and the next key closes that one-record
  // block, so the block after it waits for all 65 beats of the full block and for whatever the writer sends
  // ahead of them. Of the 128-block partitions, the first file runs a little over the output budget, which
  // leaves the full block queued behind the block ahead of it as the partition closes, and the second, a
  // record a beat, closes as it starts to go out. The other two shapes stay inside the budget.
  task automatic check_close_behind_full_block();
    string shapes[4] = '{"full block queued behind the block ahead", "full block starting to go out",
                         "full block, one record a beat, 32 bits a key", "full block, two records a beat, default configuration"};
    int longest[4];
    real rate;
    limit_ns += 40000.0 * clk_period;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(make_config(4096, 128, 1, 32));
    close_behind_full_block(shapes[0], 0, longest[0]);
    close_behind_full_block(shapes[1], 100, longest[1]);
    close_at_block_start(shapes[2], make_config(4096, 128, 16, 32), 47, 100, 1, 8, longest[2], rate);
    close_at_block_start(shapes[3], default_config(), 82, 0, 0, 2, longest[3], rate);
    foreach (longest[i])
      if (longest[i] > CLOSE_HOLD_LIMIT)
        fail($sformatf("partition close behind a %s: rec_ready low for %0d cycles, above the %0d cycles of the interface document, section Throughput",
                       shapes[i], longest[i], CLOSE_HOLD_LIMIT));
  endtask

  // the rate of the README's configuration when every partition closes at its key capacity as a full block
  // starts to go out, the alignment that holds the intake longest
  task automatic check_close_rate();
    int longest;
    real rate;
    int beat_limit = (RECORD_LANES == 2) ? 990 : 495;
    close_at_block_start("full block, two records a beat, default configuration", default_config(), 82, 0, 0, 6,
                         longest, rate);
    if (rate < beat_limit)
      fail($sformatf("partitions closing at their key capacity as a full block starts to go out run at %0.1f beats per kcycle, below %0d with RECORD_LANES %0d",
                     rate, beat_limit, RECORD_LANES));
  endtask

  // Inside the output budget, partitions of blocks filled to exactly 4096 bytes and a capacity key that opens
  // one more block, whose next record closes it and the partition as the full block starts to go out. With
  // pauses, the input waits before that record for one cycle more in each partition, so that the filter
  // becomes pending at every offset from the full block's first beat.
  task automatic close_at_block_start(string shape, config_t cfg, int blocks, int early_percent, bit pauses,
                                      int partitions, output int longest, output real beat_rate);
    record_item records[$];
    int trigger[$];
    int starts[$];
    longint unsigned number = 64'h0000_0b00_0000_0000 + random.below(1 << 20);
    int capacity;
    int tag;
    int beats;
    int from;
    int to;
    int records_in = 0;
    longint base;
    output_file f;
    longest = 0;
    in_gap_percent = 0;
    in_junk_percent = 0;
    out_stall_percent = 0;
    out_burst_percent = 0;
    wait_idle();
    write_config(cfg);
    capacity = CAPACITY_BITS / core_cfg.bits_per_key;
    for (int p = 0; p < partitions; p++) begin
      for (int b = 0; b < blocks; b++) begin
        starts.push_back(records.size());
        fill_exact_block(records, number, (capacity - 1) / blocks + ((b < (capacity - 1) % blocks) ? 1 : 0), core_cfg);
      end
      starts.push_back(records.size());
      push_counted_key(records, number, 20);
      trigger.push_back(records.size());
    end
    starts.push_back(records.size());
    void'(starts.pop_front());
    for (int i = 0; i < 200; i++)
      push_counted_key(records, number, 20);
    limit_ns += 1.2 * (records.size() / ((early_percent == 100 || RECORD_LANES == 1) ? 1 : 2) + 200 * partitions) * clk_period;

    wait_idle();
    base = offers_taken;
    beat_log_cycle.delete();
    beat_log_starts.delete();
    ready_low_length.delete();
    ready_low_end.delete();
    pause_before.delete();
    ready_low_logging = 1;
    beat_log_tag = send_file(records, early_percent);
    tag = beat_log_tag;
    beats = queued_beats(tag);
    if (pauses)
      foreach (trigger[p])
        pause_before[base + records[trigger[p]].beat] = p;
    f = last_file_of(tag);
    if (f.partitions != partitions + 1 || f.opened_blocks.size() < starts.size()
        || f.opened_blocks[0:starts.size() - 1] != starts)
      fail($sformatf("bench: the blocks of the file of %s do not open where they were filled", shape));
    wait_idle();
    ready_low_logging = 0;
    beat_log_tag = -1;
    pause_before.delete();
    if (beat_log_cycle.size() != beats) begin
      fail($sformatf("bench: %0d of %0d beats of the file of %s were seen", beat_log_cycle.size(), beats, shape));
      return;
    end

    foreach (trigger[p]) begin
      longint start = beat_log_cycle[records[trigger[p] - 1].beat];
      longint stop = beat_log_cycle[records[trigger[p]].beat + 16];
      int hold = 0;
      foreach (ready_low_end[i])
        if (ready_low_end[i] > start && ready_low_end[i] <= stop && ready_low_length[i] > hold)
          hold = ready_low_length[i];
      if (hold > longest)
        longest = hold;
    end

    // rate from the first partition's close to the last one's, which spans whole partitions
    from = records[trigger[0]].beat;
    to = records[trigger[partitions - 1]].beat;
    for (int i = from + 1; i <= to; i++)
      records_in += beat_log_starts[i];
    beat_rate = 1000.0 * (to - from) / (beat_log_cycle[to] - beat_log_cycle[from]);
    note($sformatf("capacity closes, one-record block behind a %s: %0d partitions, rec_ready low for %0d cycles at most, %0.1f beats and %0.1f records per kcycle from the first close to the last",
                   shape, partitions, longest, beat_rate, 1000.0 * records_in / (beat_log_cycle[to] - beat_log_cycle[from])));
  endtask

  // entries of counted keys whose values fill a block to exactly its size
  function automatic void fill_exact_block(ref record_item records[$], ref longint unsigned number, input int entries,
                                           input config_t cfg);
    int overhead = 0;
    int restarts = 0;
    int values;
    bytes_t previous;
    for (int i = 0; i < entries; i++) begin
      bytes_t key;
      int shared = 0;
      push_be(key, number + i, 8);
      if (i % cfg.restart_interval == 0)
        restarts++;
      else
        while (shared < 7 && key[shared] == previous[shared])
          shared++;
      overhead += 3 + 8 - shared;
      previous = key;
    end
    values = cfg.block_size - overhead - 4 * restarts - 4 - 5;
    for (int i = 0; i < entries; i++)
      push_counted_key(records, number, values / entries + ((i < values % entries) ? 1 : 0));
  endfunction

  function automatic void push_counted_key(ref record_item records[$], ref longint unsigned number, input int value);
    bytes_t key;
    record_item r;
    push_be(key, number, 8);
    number++;
    r = new(key, value, random);
    records.push_back(r);
  endfunction

  task automatic close_behind_full_block(string shape, int early_percent, output int longest);
    record_item records[$];
    int capacity = CAPACITY_BITS / core_cfg.bits_per_key;
    int size = core_cfg.block_size;
    int bytes = 0;
    int entries = 0;
    int position = 0;
    int starts = 0;
    int beats;
    int from;
    int to;
    int longest_at = 0;
    output_file f;
    longest = 0;

    // 126 blocks of 32 entries of 127 bytes, then a block of 63 entries of 64 bytes, 4041 bytes in 65 beats
    for (int i = 0; i < 126 * 32; i++)
      push_sized(records, 118, bytes, entries, position, starts, size);
    while (records.size() < capacity - 1)
      push_sized(records, 55, bytes, entries, position, starts, size);

    // the capacity key's entry is a byte too long for that block
    push_sized(records, size - bytes - 8, bytes, entries, position, starts, size);
    push_sized(records, 55, bytes, entries, position, starts, size);
    for (int i = 0; i < 96; i++)
      push_sized(records, 118, bytes, entries, position, starts, size);

    wait_idle();
    beat_log_cycle.delete();
    beat_log_starts.delete();
    beat_log_tag = send_file(records, early_percent);
    f = last_file_of(beat_log_tag);
    beats = queued_beats(beat_log_tag);
    if (f.partitions != 2 || f.opened_blocks.size() < 128 || f.opened_blocks[126] != capacity - 1
        || f.opened_blocks[127] != capacity || f.objects[126].size != 4041 || f.objects[129].kind != KIND_INDEX
        || f.objects[129].size != 128 * SLOT_BYTES)
      fail($sformatf("bench: the file of the %s does not close a one-record 128th block behind a full block", shape));
    wait_idle();
    beat_log_tag = -1;
    if (beat_log_cycle.size() != beats) begin
      fail($sformatf("bench: %0d of %0d beats of the file of the %s were seen", beat_log_cycle.size(), beats, shape));
      return;
    end

    // from the capacity key's beat to well past the intake's depth behind the next key
    from = records[capacity - 1].beat + 1;
    to = records[capacity].beat + 16;
    for (int b = from; b <= to; b++) begin
      int gap = int'(beat_log_cycle[b] - beat_log_cycle[b - 1]) - 1;
      if (gap > longest) begin
        longest = gap;
        longest_at = b;
      end
    end
    note($sformatf("capacity closes, one-record block behind a %s: %0d records in %0d beats, the capacity key in beat %0d, the longest hold %0d cycles before beat %0d",
                   shape, records.size(), beats, records[capacity - 1].beat, longest, longest_at));
  endtask

  // random stalls on both streams, random shapes and configurations
  task automatic test_stalls();
    limit_ns = 120000.0 * clk_period;
    in_gap_percent = 20;
    in_junk_percent = 40;
    out_stall_percent = 25;
    out_burst_percent = 2;
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    for (int group = 0; group < 8; group++) begin
      config_t cfg = random_config();
      int files = random.range(1, 3);
      wait_input_idle();
      write_config(cfg);
      note($sformatf("stalls: %0d files with %s", files, config_text(cfg)));
      for (int i = 0; i < files; i++) begin
        record_item records[$];
        bytes_t previous;
        random_records(random.range(1, 160), 1, 24, 0, previous, records);
        void'(send_file(records, 5));
      end
      repeat (random.range(50, 400))
        @(posedge clk);
      check_counters_live();
    end
    wait_idle();
    check_irq("stalls");
    report_closes(0);
  endtask

  // output-limited shapes
  task automatic test_output_limited();
    record_item records[$];
    limit_ns = 40000.0 * clk_period;
    spread_records(14000, 13, records);
    measure_rate("random 16-byte keys, 13-byte values", records, 927);
    records.delete();
    spread_records(140, 2048, records);
    measure_rate("16-byte keys, 2048-byte values", records, 935);
  endtask

  task automatic measure_rate(string shape, record_item records[$], int specified);
    int tag = send_file(records);
    int input_beats = queued_beats(tag);
    int out_total = output_beats(tag);
    longint cycles;
    real measured;
    real bound;
    real window;
    measure_tag = tag;
    measure_output_idle = 0;
    measure_both_idle = 0;
    measure_from = input_beats / 8;
    measure_to = input_beats - input_beats / 8;
    wait_idle();
    cycles = footer_cycle[tag] - first_accept[tag] + 1;
    measured = 1000.0 * input_beats / cycles;
    bound = (out_total > input_beats) ? 1000.0 * input_beats / out_total : 1000.0;
    window = 1000.0 * (measure_to - measure_from) / (measure_end - measure_start);
    note($sformatf("rate %s: %0d input and %0d output beats, %0d cycles to the footer", shape, input_beats, out_total, cycles));
    note($sformatf("rate %s: over its middle, out_valid low in %0d of %0d cycles, %0d of them with rec_ready low too",
                   shape, measure_output_idle, measure_end - measure_start, measure_both_idle));
    note($sformatf("rate %s: measured %0.0f beats per kcycle over the file (%0.0f over its middle), %0.0f from the beat counts, about %0d in the specification",
                   shape, measured, window, bound, specified));
    if (measured < 0.97 * bound)
      fail($sformatf("%s: %0.0f beats per kcycle, below 97%% of the %0.0f that the output allows", shape, measured, bound));
  endtask

  // close rules and back-to-back files
  task automatic test_closes();
    record_item records[$];
    bytes_t previous;
    limit_ns = 60000.0 * clk_period;

    // back-to-back short files, an empty one and the largest block
    for (int i = 0; i < 12; i++) begin
      records.delete();
      previous.delete();
      if (i == 3) begin
        record_item r = new(previous, 5, random);
        records.push_back(r);
      end else if (i == 7) begin
        bytes_t key;
        record_item r;
        repeat (24)
          key.push_back(8'hFF);
        r = new(key, 2048, random);
        records.push_back(r);
      end else begin
        random_records(random.range(1, 6), 1, 24, 0, previous, records);
      end
      void'(send_file(records));
    end
    wait_idle();
    fork check_close_rules(); join
    fork check_write_in_open_file(); join
    wait_idle();
    report_closes(0);
    fork check_three_block_beats(); join
    fork check_capacity_three_blocks(); join
    fork check_capacity_three_blocks(32, 10); join
    fork check_capacity_three_blocks(24, 32); join
    fork check_capacity_closes(16000); join
  endtask

  task automatic check_close_rules();
    record_item records[$];
    bytes_t previous;
    int tag;

    // block size, rec_last in mid-block
    write_config(make_config(256, 128, 16, 10));
    random_records(300, 1, 24, 1, previous, records);
    void'(send_file(records));

    // restart array full
    wait_input_idle();
    write_config(make_config(4096, 128, 1, 10));
    records.delete();
    previous.delete();
    random_records(300, 1, 4, 2, previous, records);
    void'(send_file(records));
    wait_input_idle();
    write_config(make_config(4096, 128, 2, 10));
    records.delete();
    previous.delete();
    random_records(300, 1, 4, 2, previous, records);
    void'(send_file(records));

    // partition by blocks
    wait_input_idle();
    write_config(make_config(512, 3, 16, 10));
    records.delete();
    previous.delete();
    random_records(300, 1, 24, 1, previous, records);
    void'(send_file(records));

    // partition by filter capacity, 4096 keys at 32 bits a key
    wait_input_idle();
    write_config(make_config(4096, 128, 16, 32));
    records.delete();
    for (int i = 1; i <= 4200; i++) begin
      bytes_t key;
      record_item r;
      push_be(key, i, 2);
      r = new(key, 0, random);
      records.push_back(r);
    end
    tag = send_file(records);
    if (last_file_of(tag).partitions != 2)
      fail("bench: the capacity file does not close a partition by capacity");

    // entries larger than the block
    wait_input_idle();
    write_config(make_config(1024, 4, 16, 10));
    records.delete();
    previous.delete();
    for (int i = 0; i < 24; i++) begin
      random_records(1, 24, 24, (i % 3 == 2) ? 1 : 2048, previous, records);
    end
    void'(send_file(records));
  endtask

  // a configuration write while a file is open changes only the next file
  task automatic check_write_in_open_file();
    record_item records[$];
    bytes_t previous;
    int tag;
    wait_input_idle();
    write_config(make_config(512, 2, 4, 12));
    random_records(400, 1, 24, 1, previous, records);
    tag = send_file(records);
    wait_accepted(tag);
    write_config(make_config(2048, 128, 16, 8));
    records.delete();
    previous.delete();
    random_records(100, 1, 24, 1, previous, records);
    void'(send_file(records));
  endtask

  // top-level index full at 128 one-block partitions, then a file right behind it
  task automatic test_top_full();
    record_item records[$];
    bytes_t previous;
    int tag;
    limit_ns = 90000.0 * clk_period;
    write_config(make_config(256, 1, 1, 10));
    random_records(131, 4, 4, 200, previous, records);
    tag = send_file(records);
    if (expected.size() != 2 || expected[0].partitions != 128)
      fail("bench: the top-level file does not split after 128 partitions");
    records.delete();
    previous.delete();
    random_records(20, 1, 24, 1, previous, records);
    void'(send_file(records));
    wait_idle();
    fork check_full_index_partition(); join
    fork check_capacity_blocks(); join
    fork check_split_in_second_lane(); join
    fork check_split_configuration(); join
  endtask

  // a full 128-slot index partition, then a one-block last partition right behind it
  task automatic check_full_index_partition();
    limit_ns += 20000.0 * clk_period;
    write_config(make_config(256, 128, 16, 10));
    for (int extra = 1; extra <= 2; extra++) begin
      record_item records[$];
      bytes_t previous;
      output_file f;
      random_records(128 + extra, 4, 4, 200, previous, records);
      f = last_file_of(send_file(records));
      if (f.partitions != 2 || f.blocks != 128 + extra)
        fail($sformatf("bench: the full index file has %0d partitions and %0d blocks", f.partitions, f.blocks));
      wait_idle();
    end
  endtask

  // The 128th partition closes in the second lane behind a dropped record, so that record
  // opens the next file. Its entry leaves 1077 bytes of room in a block of 2048, which the
  // small records behind it must fill before the block closes.
  task automatic check_split_in_second_lane();
    record_item records[$];
    bytes_t previous;
    int files = expected.size();
    limit_ns += 80000.0 * clk_period;
    write_config(make_config(2048, 1, 16, 10));
    random_records(128, 4, 4, 1100, previous, records);
    push_record(records, previous, 3);
    random_records(1, 4, 4, 950, previous, records);
    random_records(60, 4, 8, 20, previous, records);
    void'(send_file(records));
    if (expected.size() != files + 2 || expected[files].partitions != 128 || expected[files + 1].records != 61
        || expected[files + 1].blocks < 2)
      fail("bench: the file split in the second lane does not have the intended shape");
    wait_idle();
  endtask

  // The record that closes the 128th partition starts the next file, which keeps the configuration of the
  // file before it, though all four configuration registers are written during the first file, long before
  // the split. Each such split costs about 68,000 cycles, so one split judges the four at once: the second
  // file's first block of 260 bytes closes under BLOCK_SIZE 256 but not under 512, its five entries hold two
  // restart points under RESTART_INTERVAL 4 but one under 16, its partition closes with the file under
  // PARTITION_BLOCKS 1 but not under 3, and its filter has 10 bits a key, not 20.
  task automatic check_split_configuration();
    limit_ns += 80000.0 * clk_period;
    split_after_write(make_config(256, 1, 16, 10), make_config(512, 3, 4, 20));
  endtask

  // 127 records that each fill a block of 256 bytes, so each closes its partition; then a small record, and
  // one of 247 bytes that closes the 128th partition and opens the next file as entry 0 of a 260-byte block
  task automatic split_after_write(config_t cfg, config_t written);
    record_item records[$];
    output_file parts[$];
    ahb_op_t ops[$];
    longint unsigned number = 64'h0000_0900_0000_0000 + random.below(1 << 20);
    int position = 0;
    string kept = "";
    int tag;
    wait_idle();
    write_config(cfg);
    for (int i = 0; i < 127; i++)
      push_counted(records, number, random.range(220, 239), position);
    push_counted(records, number, 10, position);
    push_counted(records, number, 235, position);
    repeat (4)
      push_counted(records, number, random.range(0, 20), position);
    tag = send_file(records);
    foreach (expected[i])
      if (expected[i].tag == tag)
        parts.push_back(expected[i]);
    if (parts.size() != 2 || parts[0].partitions != 128 || parts[1].objects[0].size != 260
        || parts[1].objects[1].kind != KIND_FILTER)
      fail("bench: the file does not split at its 128th partition with the intended shape");

    if (written.block_size != cfg.block_size) begin
      ops.push_back(transfer(1'b1, REG_BLOCK_SIZE, written.block_size));
      kept = $sformatf("%s%sBLOCK_SIZE %0d", kept, (kept == "") ? "" : ", ", cfg.block_size);
    end
    if (written.partition_blocks != cfg.partition_blocks) begin
      ops.push_back(transfer(1'b1, REG_PARTITION_BLOCKS, written.partition_blocks));
      kept = $sformatf("%s%sPARTITION_BLOCKS %0d", kept, (kept == "") ? "" : ", ", cfg.partition_blocks);
    end
    if (written.restart_interval != cfg.restart_interval) begin
      ops.push_back(transfer(1'b1, REG_RESTART_INTERVAL, written.restart_interval));
      kept = $sformatf("%s%sRESTART_INTERVAL %0d", kept, (kept == "") ? "" : ", ", cfg.restart_interval);
    end
    if (written.bits_per_key != cfg.bits_per_key) begin
      ops.push_back(transfer(1'b1, REG_BITS_PER_KEY, written.bits_per_key));
      kept = $sformatf("%s%sBITS_PER_KEY %0d", kept, (kept == "") ? "" : ", ", cfg.bits_per_key);
    end
    wait_accepted(tag);
    ahb_run(ops);
    foreach (ops[i])
      note_register_write(ops[i].address, ops[i].data);
    wait_config(ops[ops.size() - 1].done_edge, 1);
    if (beats_in[tag] >= records[128].beat)
      fail("bench: the configuration write reached the core only at the split");
    parts[1].note = $sformatf("split off at the 128th partition, it keeps %s of the file before it, not what was written during that file",
                              kept);
    wait_idle();
  endtask

  // one hot filter bank at a time, with repeated words
  task automatic test_hot_bank();
    record_item records[$];
    longint unsigned number = 64'h0000_0200_0000_0000 + random.below(1 << 20);
    int target = 0;
    int misses = 0;
    limit_ns = 30000.0 * clk_period;
    build_steering();
    write_config(make_config(4096, 2, 16, 10));
    for (int segment = 0; segment < 8; segment++) begin
      int bank = (segment * 3 + 1) % 8;
      int word = random.below(256);
      for (int i = 0; i < 320; i++) begin
        record_item r;
        bytes_t key;
        int pick = random.below(100);
        if (pick < 55)
          target = (random.below(256) << 3) | bank;
        else if (pick < 90)
          target = (word << 3) | bank;
        key = steered_key(number++, target);
        if (filter_word(key) != target)
          misses++;
        r = new(key, 13, random);
        records.push_back(r);
      end
    end
    if (misses > 0)
      fail($sformatf("bench: %0d steered keys miss their filter word", misses));
    void'(send_file(records));
    wait_idle();
    fork check_partition_at_end(); join
  endtask

  // The record that closes a block and with it a partition of two blocks comes in the last beat
  // of its file, so the block it opens closes at rec_last. It starts at byte 0, behind the
  // straddling record, or in the second lane behind a dropped record. Each shape is sent twice
  // because each file has three blocks, so the closing block lies once in each block buffer.
  task automatic check_partition_at_end();
    int starts[3] = '{0, 40, 20};
    limit_ns += 8000.0 * clk_period;
    write_config(make_config(256, 2, 16, 10));
    for (int shape = 0; shape < 6; shape++) begin
      record_item records[$];
      bytes_t previous;
      output_file f;
      int start = starts[shape / 2];
      // the second record runs from byte 311 to the start in the eleventh beat
      random_records(1, 8, 8, 300, previous, records);
      random_records(1, 8, 8, 640 + start - 311 - 11, previous, records);
      if (shape / 2 == 2)
        push_record(records, previous, 10);
      random_records(1, 8, 8, 10, previous, records);
      f = last_file_of(send_file(records));
      if (f.partitions != 2 || f.blocks != 3)
        fail($sformatf("bench: the partition closing at the file end gives %0d partitions and %0d blocks",
                       f.partitions, f.blocks));
    end
    wait_idle();
  endtask

  // protocol errors and the control port
  task automatic test_errors();
    limit_ns = 40000.0 * clk_period;
    fork check_registers(); join
    fork check_file_open(); join
    fork check_drops(); join
    fork check_framing(); join
    fork check_clear_race(); join
    fork check_error_bursts(); join
    fork check_short_beats(); join
  endtask

  task automatic check_registers();
    ahb_op_t ops[$];
    bit [11:0] unused[$] = '{12'h040, 12'h044, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
    bit [11:0] read_only[$] = '{REG_STATUS, REG_ID, REG_FILE_COUNT, REG_BLOCK_COUNT, REG_KEY_COUNT,
                                 REG_DROP_COUNT, REG_OUT_BYTES, REG_STALL_CYCLES};
    int values[$] = '{0, 1, 3, 4, 31, 32, 33, 63, 77, 127, 128, 129, 255, 256, 300, 4095, 4096, 4097, 8191, -1};

    // reset values
    for (bit [11:0] address = 0; address < 12'h040; address += 4)
      read_expect(address, register_value(address), "reset value");

    // unused space and read-only registers
    foreach (unused[i]) begin
      ahb_write(unused[i], 32'hFFFF_FFFF);
      read_expect(unused[i], 0, "unused address");
    end
    foreach (read_only[i]) begin
      ahb_write(read_only[i], 32'h0000_1234);
      read_expect(read_only[i], register_value(read_only[i]), "read-only register after a write");
    end

    // clamped fields, each write read back in the next transfer
    for (bit [11:0] address = 0; address <= REG_BITS_PER_KEY; address += 4)
      foreach (values[i]) begin
        int width = (address == REG_BLOCK_SIZE) ? 13 : (address == REG_PARTITION_BLOCKS) ? 8 : 6;
        if (values[i] != -1 && values[i] >= (1 << width))
          continue;
        ops.delete();
        ops.push_back(transfer(1'b1, address, values[i]));
        ops.push_back(transfer(1'b0, address));
        ahb_run(ops);
        note_register_write(address, values[i]);
        if (ops[1].read_data !== register_value(address))
          fail($sformatf("register 0x%03h written with 0x%08h reads 0x%08h in the next transfer, expected 0x%08h",
                         address, values[i], ops[1].read_data, register_value(address)));
      end
    ops.delete();
    ops.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'hFFFF_FFFF));
    ops.push_back(transfer(1'b0, REG_IRQ_ENABLE));
    ahb_run(ops);
    note_register_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    if (ops[1].read_data !== 32'h7)
      fail($sformatf("IRQ_ENABLE reads 0x%08h after writing all ones", ops[1].read_data));

    // ERROR responses, which change nothing
    ops.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ops.push_back(transfer(1'b1, REG_IRQ_ENABLE, 0, 3'(size)));
        ops.push_back(transfer(1'b0, REG_BLOCK_SIZE, 0, 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      ops.push_back(transfer(1'b1, REG_BITS_PER_KEY + 12'(offset), 5));
      ops.push_back(transfer(1'b0, REG_ID + 12'(offset)));
    end
    ops.push_back(transfer(1'b0, REG_IRQ_ENABLE));
    ops.push_back(transfer(1'b0, REG_BITS_PER_KEY));
    ahb_run(ops);
    if (ops[ops.size() - 2].read_data !== 32'h7 || ops[ops.size() - 1].read_data !== register_value(REG_BITS_PER_KEY))
      fail("a transfer with an ERROR response changed a register");

    // idle transfers and wait states of another slave are not taken
    ops.delete();
    ops.push_back(transfer(1'b1, REG_BLOCK_SIZE, 1000));
    ops[0].select = 1'b0;
    ops[0].other_wait = 3;
    ops.push_back(transfer(1'b1, REG_PARTITION_BLOCKS, 9));
    ops.push_back(transfer(1'b1, REG_IRQ_ENABLE, 0));
    ops[2].trans = 2'b00;
    ops.push_back(transfer(1'b0, REG_IRQ_ENABLE));
    ops.push_back(transfer(1'b0, REG_BLOCK_SIZE));
    ops.push_back(transfer(1'b0, REG_PARTITION_BLOCKS));
    ahb_run(ops);
    note_register_write(REG_PARTITION_BLOCKS, 9);
    if (ops[3].read_data !== 32'h7 || ops[4].read_data !== register_value(REG_BLOCK_SIZE) || ops[5].read_data !== 32'd9)
      fail($sformatf("idle or other-slave transfers were taken (IRQ_ENABLE 0x%0h, BLOCK_SIZE %0d, PARTITION_BLOCKS %0d)",
                     ops[3].read_data, ops[4].read_data, ops[5].read_data));

    write_config(default_config());
    ahb_write(REG_IRQ_ENABLE, 0);
  endtask

  // the input pauses in mid-file, so the file stays open until it resumes
  task automatic check_file_open();
    record_item records[$];
    bytes_t previous;
    int tag;
    random_records(200, 1, 24, 1, previous, records);
    tag = send_file(records);
    wait_accepted(tag);
    repeat (20)
      @(posedge clk);
    in_gap_percent = 100;
    repeat (16)
      @(posedge hclk);
    read_expect(REG_STATUS, 32'h1, "input paused in mid-file");
    in_gap_percent = 0;
    wait_idle();
    repeat (16)
      @(posedge hclk);
    read_expect(REG_STATUS, 32'h0, "after the footer");
    clear_irq(3'h7);
  endtask

  task automatic check_drops();
    record_item records[$];
    bytes_t previous;
    bytes_t key;
    record_item r;
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    clear_irq(3'h7);
    random_records(10, 1, 24, 1, previous, records);
    r = new(key, 7, random);
    records.push_back(r);
    random_records(5, 1, 24, 1, previous, records);
    key.delete();
    repeat (25)
      key.push_back(8'hEE);
    r = new(key, 3, random);
    records.push_back(r);
    key.delete();
    repeat (30)
      key.push_back(8'h01);
    r = new(key, 40, random);
    records.push_back(r);
    random_records(5, 1, 24, 1, previous, records);
    key = next_key(previous, 1, 24);
    r = new(key, 2049, random);
    records.push_back(r);
    key = next_key(key, 1, 24);
    r = new(key, 3000, random);
    records.push_back(r);
    r = new(previous, 4, random);
    records.push_back(r);
    key = previous;
    key[key.size() - 1] = key[key.size() - 1] - 8'd1;
    r = new(key, 4, random);
    records.push_back(r);
    random_records(10, 1, 24, 1, previous, records);
    void'(send_file(records));
    wait_idle();
    check_irq("dropped records");
    clear_irq(3'h2);
    check_irq("RECORD_ERROR cleared");
    check_counters("dropped records");
  endtask

  task automatic check_framing();
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    for (int fault = 0; fault < 6; fault++) begin
      record_item records[$];
      bytes_t previous;
      random_records(30, 1, 24, 0, previous, records);
      void'(send_broken_file(records, fault));
      records.delete();
      previous.delete();
      random_records(40, 1, 24, 0, previous, records);
      void'(send_file(records, 5));
    end
    wait_idle();
    check_irq("framing errors");
    clear_irq(3'h7);
    check_irq("all cleared");
  endtask

  // A beat shorter than 64 bytes and without rec_last that ends strictly inside a record is a framing error.
  // The next beat carries on with the rest of the record, so the byte stream stays whole. Each file has one
  // such beat among its 3rd to 12th, cut in a record's header, key or value, and a legal file follows it.
  task automatic check_short_beats();
    string parts[3] = '{"header", "key", "value"};
    limit_ns += 12000.0 * clk_period;
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    for (int trial = 0; trial < 6; trial++) begin
      record_item records[$];
      bytes_t previous;
      beat_t beats[$];
      bit [31:0] status;
      longint read_edge;
      string where;
      int tag = next_tag++;
      int part = trial % 3;
      int cut_record = -1;
      int cut_byte = 0;
      int cut_beat = 0;
      output_file placeholder = new(core_cfg, tag, 0);
      wait_idle();
      clear_irq(3'h7);
      for (int i = 0; i < 40; i++) begin
        previous = next_key(previous, 1, 24);
        push_record(records, previous, random.range(0, 200));
      end
      frame(records, 0, random, tag, beats);

      // a cut inside the chosen part of a record, at neither end of a beat
      for (int attempt = 0; attempt < 400 && cut_record < 0; attempt++) begin
        int n = random.below(records.size());
        int low = (part == 0) ? 1 : (part == 1) ? 3 : 3 + records[n].key.size();
        int high = (part == 0) ? 2 : (part == 1) ? 2 + records[n].key.size() : records[n].length() - 1;
        int at = random.range(low, high);
        int beat = records[n].beat + (records[n].position + at) / BEAT_BYTES;
        if (high >= low && beat >= 2 && beat <= 11 && (records[n].position + at) % BEAT_BYTES != 0) begin
          cut_record = n;
          cut_byte = at;
          cut_beat = beat;
        end
      end
      if (cut_record < 0) begin
        fail($sformatf("bench: no record of the short-beat file could be cut in its %s", parts[part]));
        continue;
      end
      beats.delete();
      frame(records, 0, random, tag, beats, cut_record, cut_byte);
      if (beats[cut_beat].bytes >= BEAT_BYTES || beats[cut_beat].last)
        fail("bench: the cut did not end a beat early");
      foreach (beats[i])
        in_queue.push_back(beats[i]);
      expected.push_back(placeholder);
      where = $sformatf("beat %0d of a file, %0d bytes without rec_last, ending %0d bytes into the %0d-byte record %0d (in its %s)",
                        cut_beat + 1, beats[cut_beat].bytes, cut_byte, records[cut_record].length(), cut_record, parts[part]);

      records.delete();
      previous.delete();
      random_records(40, 1, 24, 1, previous, records);
      void'(send_file(records, 5));
      wait_idle();
      repeat (60)
        @(posedge hclk);
      ahb_read(REG_IRQ_STATUS, status, read_edge);
      if (!status[FRAMING_ERROR])
        fail($sformatf("a short beat that ends inside a record was taken without a framing error: %s; IRQ_STATUS reads 0x%0h",
                       where, status));

      // records of the broken file behind the faulty beat may be dropped, so RECORD_ERROR is free
      if (status[FILE_DONE] !== 1'b1 || status[31:3] != 0)
        fail($sformatf("%s: IRQ_STATUS reads 0x%08h after both footers", where, status));
      @(negedge hclk);
      if (irq !== 1'b1)
        fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x7", where, irq, status));
      irq_expected = status[2:0];
      clear_irq(3'h7);
      check_irq("short beat, cleared");
    end
    note("short beats: 6 files with a beat that ends inside a record, each followed by a legal file");
  endtask

  // a clearing write that meets a FILE_DONE event must leave the bit set
  always @(posedge clk)
    if (out_valid === 1'b1 && out_ready === 1'b1 && out_kind === 3'(KIND_FOOTER))
      footer_time = $realtime;

  task automatic check_clear_race();
    int kept = 0;
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    for (int trial = 0; trial < 10; trial++) begin
      record_item records[$];
      bytes_t previous;
      ahb_op_t ops[$];
      real write_time;
      bit [31:0] status;
      longint read_edge;
      clear_irq(3'h7);
      sink_blocked = 1;
      random_records(3, 1, 24, 1, previous, records);
      void'(send_file(records));
      while (!(out_valid === 1'b1 && out_kind === 3'(KIND_FOOTER)))
        wait_progress("a footer");
      ops.push_back(transfer(1'b1, REG_IRQ_STATUS, 32'h1));
      fork
        begin
          repeat (random.range(0, 3))
            @(negedge hclk);
          ahb_run(ops);
        end
        begin
          #(random.below(5000) * hclk_period / 1000.0);
          sink_blocked = 0;
        end
      join
      write_time = ops[0].done_time;
      wait_output_idle();
      repeat (12)
        @(posedge hclk);
      ahb_read(REG_IRQ_STATUS, status, read_edge);
      if (footer_time > write_time - hclk_period) begin
        kept++;
        if (!status[FILE_DONE])
          fail($sformatf("FILE_DONE was lost when a clearing write met its event (footer at %0.3f ns, write at %0.3f ns)",
                         footer_time, write_time));
      end
      irq_expected = status[2:0];
    end
    note($sformatf("clear race: %0d of 10 footers went out too late for the clearing write", kept));
    clear_irq(3'h7);
    check_irq("after the clear race");
  endtask

  // resets
  task automatic test_resets();
    config_t first = make_config(1024, 4, 8, 16);
    config_t second = make_config(512, 2, 3, 24);
    record_item records[$];
    limit_ns = 80000.0 * clk_period;

    // the first file after a start from random state and random memories
    workload_records(600, 64'h0000_0300_0000_0000 + random.below(1 << 20), records);
    void'(send_file(records));
    wait_idle();

    fork check_core_resets_in_traffic(first); join
    fork check_fabric_resets_in_traffic(first); join
    fork check_resets_in_transfers(first, second); join
    fork check_events_then_resets(); join
    fork check_reset_sweeps(); join
    fork check_events_before_reset(); join
    fork check_status_reads_in_reset(); join
    fork check_reset_phases(); join
  endtask

  task automatic check_core_resets_in_traffic(config_t first);
    record_item records[$];
    bytes_t previous;

    // rst_n alone in mid-traffic
    write_config(first);
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    clear_irq(3'h7);
    check_irq("before the core reset");
    out_stall_percent = 20;
    random_records(2000, 8, 24, 1, previous, records);
    void'(send_file(records));
    repeat (random.range(100, 400))
      @(posedge clk);
    while (expected.size() > 0 && expected[0].beats_seen == 0 && in_queue.size() > 0)
      @(posedge clk);
    repeat (random.range(0, 200))
      @(posedge clk);
    if (in_queue.size() == 0 || expected.size() == 0 || expected[0].beats_seen == 0)
      fail("bench: the core reset did not meet traffic on both streams");
    core_reset_with_file(0);
    read_expect(REG_IRQ_ENABLE, 32'h7, "after rst_n alone");
    for (bit [11:0] address = 0; address <= REG_BITS_PER_KEY; address += 4)
      read_expect(address, register_value(address), "after rst_n alone");
    check_irq("rst_n alone");
    check_counters("rst_n alone");

    // a long core reset shows in STATUS
    begin
      bit [31:0] status;
      longint read_edge;
      @(posedge clk);
      #(random_phase(clk_period));
      assert_core_reset();
      repeat (6)
        @(posedge hclk);
      ahb_read(REG_STATUS, status, read_edge);
      if (status[1] !== 1'b1)
        fail($sformatf("STATUS reads 0x%08h while rst_n is asserted", status));
      repeat (30)
        @(posedge hclk);
      @(posedge clk);
      #(random_phase(clk_period));
      release_core_reset();
      wait_core_ready();
      repeat (8)
        @(posedge hclk);
      read_expect(REG_STATUS, 0, "after a long core reset");
    end
  endtask

  task automatic check_fabric_resets_in_traffic(config_t first);
    record_item records[$];
    bytes_t previous;
    int tag;

    // hresetn alone in mid-traffic, then a write and a read at the first edge after release
    random_records(1500, 8, 24, 1, previous, records);
    tag = send_file(records);
    wait_accepted(tag);
    repeat (random.range(200, 600))
      @(posedge clk);
    fabric_reset_with_access();
    repeat (COUNTER_AGE + 1)
      @(posedge hclk);
    check_counters_live();
    wait_idle();
    wait_config(hclk_cycle);
    for (bit [11:0] address = 0; address < 12'h040; address += 4)
      if (address != REG_IRQ_ENABLE && address != REG_IRQ_STATUS && address != REG_STATUS && address < REG_FILE_COUNT)
        read_expect(address, register_value(address), "after hresetn alone");
    small_file("default configuration after hresetn");
    check_counters("hresetn alone");

    // both together in mid-traffic
    write_config(first);
    records.delete();
    previous.delete();
    random_records(1500, 8, 24, 1, previous, records);
    tag = send_file(records);
    wait_accepted(tag);
    repeat (random.range(100, 500))
      @(posedge clk);
    core_reset_with_file(1);
    check_counters("both resets");
  endtask

  task automatic check_resets_in_transfers(config_t first, config_t second);
    // resets in each cycle of a configuration transfer
    for (int k = 0; k <= CONFIG_CYCLES + 1; k++) begin
      config_write_then_reset(k[0] ? first : second, k, 0);
      config_write_then_reset(k[0] ? second : first, k, 1);
    end
    for (int k = 0; k <= CONFIG_CYCLES + 1; k += 3)
      config_write_then_reset(k[0] ? first : second, k, 2);

    // an hresetn long enough to offer transfers inside it
    write_config(first);
    #(random_phase(hclk_period));
    assert_fabric_reset();
    attempt_in_reset();
    hold_for(4, 2);
    @(negedge hclk);
    hresetn = 1'b1;
    read_expect(REG_BITS_PER_KEY, 10, "after transfers offered in hresetn");
    read_expect(REG_IRQ_ENABLE, 0, "after transfers offered in hresetn");
    wait_config(hclk_cycle);
    small_file("after transfers offered in hresetn");
  endtask

  task automatic check_events_then_resets();
    // interrupt events before each reset, odd and even counts
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    for (int events = 1; events <= 2; events++)
      for (int kind = 0; kind < 2; kind++)
        events_then_reset(events, kind);

    // a FILE_DONE event still crossing when rst_n is asserted
    for (int delay = 0; delay < 6; delay++) begin
      int files_before;
      clear_irq(3'h7);
      check_irq("before an event in flight");
      files_before = count_files;
      small_file_nowait();
      while (count_files == files_before)
        wait_progress("a footer");
      repeat (delay)
        @(posedge clk);
      core_reset_pulse();
      wait_core_ready();
      check_irq($sformatf("FILE_DONE %0d cycles before rst_n", delay));
    end
    clear_irq(3'h7);
  endtask

  task automatic small_file_nowait();
    record_item records[$];
    bytes_t previous;
    random_records(random.range(3, 12), 1, 24, 1, previous, records);
    void'(send_file(records));
  endtask

  task automatic small_file(string where);
    small_file_nowait();
    wait_idle();
  endtask

  // the next file goes into the queue during reset, so a beat is offered in the first cycle after release
  task automatic core_reset_with_file(bit fabric_too);
    record_item records[$];
    bytes_t previous;
    @(posedge clk);
    #(random_phase(clk_period));
    if (fabric_too)
      assert_fabric_reset();
    assert_core_reset();
    core_cfg = reg_cfg;
    random_records(300, 1, 24, 1, previous, records);
    void'(send_file(records));
    hold_for(4, 2);
    if (fabric_too) begin
      @(negedge hclk);
      hresetn = 1'b1;
      if (random.chance(50)) begin
        @(posedge clk);
        #(random_phase(clk_period));
      end
    end else begin
      @(posedge clk);
      #(random_phase(clk_period));
    end
    release_core_reset();
    wait_core_ready();
    if (!first_cycle_offer)
      fail("bench: no beat was offered in the first cycle after rst_n release");
    wait_idle();
  endtask

  task automatic fabric_reset_with_access();
    ahb_op_t ops[$];
    #(random_phase(hclk_period));
    assert_fabric_reset();
    hold_for(4, 2);
    ops.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h5));
    ops.push_back(transfer(1'b0, REG_IRQ_ENABLE));
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_run(ops);
    join
    note_register_write(REG_IRQ_ENABLE, 32'h5);
    if (ops[1].read_data !== 32'h5)
      fail($sformatf("a write at the first edge after hresetn was lost (IRQ_ENABLE reads 0x%08h)", ops[1].read_data));
  endtask

  task automatic attempt_in_reset();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_BITS_PER_KEY;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'd20;
    haddr = REG_IRQ_ENABLE;
    hsize = 3'd0;
    @(negedge hclk);
    hwdata = 32'h7;
    haddr = REG_IRQ_ENABLE;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'h7;
    idle_address();
    #0.001;
    if (hresp !== 1'b0 || hreadyout !== 1'b1)
      fail("the control port answered a transfer offered while hresetn was asserted");
  endtask

  // kind 0: rst_n alone, 1: hresetn alone, 2: both
  task automatic config_write_then_reset(config_t cfg, int delay, int kind);
    ahb_op_t ops[$];
    ops.push_back(transfer(1'b1, REG_BLOCK_SIZE, cfg.block_size));
    ops.push_back(transfer(1'b1, REG_PARTITION_BLOCKS, cfg.partition_blocks));
    ops.push_back(transfer(1'b1, REG_RESTART_INTERVAL, cfg.restart_interval));
    ops.push_back(transfer(1'b1, REG_BITS_PER_KEY, cfg.bits_per_key));
    ahb_run(ops);
    foreach (ops[i])
      note_register_write(ops[i].address, ops[i].data);
    repeat (delay)
      @(posedge hclk);
    case (kind)
      0: begin
        core_reset_pulse();
        wait_core_ready();
      end
      1: begin
        fabric_reset_pulse();
        wait_config(hclk_cycle);
        repeat (CONFIG_CYCLES + 4)
          @(posedge hclk);
      end
      default: begin
        both_reset_pulse(random.chance(50));
        wait_core_ready();
      end
    endcase
    small_file($sformatf("configuration write %0d cycles before reset kind %0d", delay, kind));
  endtask

  // kind 0: rst_n, 1: hresetn; no event may be faked by the reset
  task automatic events_then_reset(int events, int kind);
    clear_irq(3'h7);
    for (int i = 0; i < events; i++)
      small_file("interrupt events");
    check_irq($sformatf("%0d FILE_DONE events", events));
    clear_irq(3'h1);
    check_irq("FILE_DONE cleared");
    if (kind == 0) begin
      core_reset_pulse();
      wait_core_ready();
    end else begin
      fabric_reset_pulse();
      wait_config(hclk_cycle);
      ahb_write(REG_IRQ_ENABLE, 32'h7);
    end
    repeat (60)
      @(posedge hclk);
    check_irq($sformatf("%s after %0d events", choose(kind, "hresetn", "rst_n"), events));
    small_file("after the reset");
    check_irq("an event after the reset");
  endtask

  // records with 8-byte counter keys, tracked by their stream position in the beat
  function automatic void push_counted(ref record_item records[$], ref longint unsigned number, input int value,
                                       ref int position);
    bytes_t key;
    record_item r;
    push_be(key, number, 8);
    number++;
    r = new(key, value, random);
    records.push_back(r);
    position = (position + r.length()) % BEAT_BYTES;
  endfunction

  // a new block of restart entries, filled to 10 bytes short of 1 KiB, whose last record
  // ends `tail` bytes into a beat; every record is at least 41 bytes, so no beat needs a third start
  function automatic void fill_block(int tail, ref record_item records[$], ref longint unsigned number, ref int position);
    for (int count = 3; count < 32; count++)
      for (int long_count = 0; long_count < 4; long_count++) begin
        int stream = 1024 - 10 - 9 - 4 * count - long_count;
        int extra = stream - 11 * count - 30 * (count - long_count) - 128 * long_count;
        if ((position + stream) % BEAT_BYTES != tail || extra < 0 || extra > 97 * (count - long_count) + 1920 * long_count)
          continue;
        for (int i = count - 1; i >= 0; i--) begin
          int room = (i < long_count) ? 1920 : 97;
          int add = (extra < room) ? extra : room;
          extra -= add;
          push_counted(records, number, ((i < long_count) ? 128 : 30) + add, position);
        end
        return;
      end
    fail($sformatf("bench: no block filler ends %0d bytes into a beat from byte %0d", tail, position));
  endfunction

  // beats holding the tail of a block's last record, a record that opens the next block and
  // the start of one that opens a third, which needs the first block's buffer again
  function automatic int three_block_beats(record_item records[$], int tag);
    int total = 0;
    foreach (expected[i])
      if (expected[i].tag == tag) begin
        bit opens[int];
        foreach (expected[i].opened_blocks[j])
          opens[expected[i].opened_blocks[j]] = 1;
        for (int n = 1; n + 1 < records.size(); n++)
          if (opens.exists(n) && opens.exists(n + 1) && records[n].beat == records[n + 1].beat && records[n].position > 0
              && records[n - 1].beat < records[n].beat)
            total++;
      end
    return total;
  endfunction

  task automatic check_three_block_beats();
    record_item records[$];
    longint unsigned number = 64'h0000_0500_0000_0000;
    int position = 0;
    int tag;
    int built;
    limit_ns += 10000.0 * clk_period;
    write_config(make_config(1024, 128, 1, 10));

    // 16 tail bytes, a 32-byte record and a 1000-byte value, then the same with 24 tail
    // bytes, which runs the third record's header and key into the next beat
    for (int round = 0; round < 6; round++) begin
      int tail = (round % 2 == 0) ? 16 : 24;
      fill_block(tail, records, number, position);
      push_counted(records, number, 21, position);
      push_counted(records, number, 1000, position);
    end
    tag = send_file(records);
    built = three_block_beats(records, tag);
    if (built != 6)
      fail($sformatf("bench: %0d of 6 three-block beats were built", built));

    // a chain: each 992-byte record ends 16 bytes into the beat in which the next pair starts
    records.delete();
    position = 0;
    fill_block(16, records, number, position);
    for (int round = 0; round < 8; round++) begin
      push_counted(records, number, 21, position);
      push_counted(records, number, 981, position);
    end
    tag = send_file(records);
    built = three_block_beats(records, tag);
    if (built != 8)
      fail($sformatf("bench: %0d of 8 chained three-block beats were built", built));
    wait_idle();
    note("three-block beats: 14 built, output checked");
  endtask

  // frame() positions: a record that would be a beat's third start begins the next beat
  function automatic void frame_step(ref int position, ref int starts, input int length);
    if (position > 0 && starts == 2) begin
      position = 0;
      starts = 0;
    end
    starts++;
    position += length;
    while (position >= BEAT_BYTES) begin
      position -= BEAT_BYTES;
      starts = 0;
    end
  endfunction

  // bytes of an entry with its restart, for 2-byte keys and a restart at every entry, so
  // that a block also closes at 64 entries
  function automatic int restart_entry_bytes(int value);
    return ((value < 128) ? 3 : 4) + 2 + value + 4;
  endfunction

  function automatic void push_sized(ref record_item records[$], input int value, ref int bytes, ref int entries,
                                     ref int position, ref int starts, input int block_size);
    bytes_t key;
    record_item r;
    int entry = restart_entry_bytes(value);
    push_be(key, records.size() + 1, 2);
    r = new(key, value, random);
    records.push_back(r);
    if (entries > 0 && entries < MAX_RESTARTS && bytes + entry <= block_size) begin
      bytes += entry;
      entries++;
    end else begin
      bytes = 9 + entry;
      entries = 1;
    end
    frame_step(position, starts, r.length());
  endfunction

  // the key that fills the partition opens a block by size, and the next key, in the same
  // beat, closes that block by capacity, so the beat touches three blocks with records whose
  // keys and values are too small for a split pass. With written_bits, BITS_PER_KEY changes
  // during the file, whose capacity and split must still come from file_bits.
  task automatic check_capacity_three_blocks(int file_bits = 32, int written_bits = 0);
    config_t cfg = make_config(4096, 128, 1, file_bits);
    int capacity = CAPACITY_BITS / cfg.bits_per_key;
    record_item records[$];
    int bytes = 0;
    int entries = 0;
    int position = 0;
    int starts = 0;
    int chosen = -1;
    int tag;
    limit_ns += 20000.0 * clk_period;
    write_config(cfg);

    // the last fillers leave the block between 2100 and 3500 bytes
    for (int i = 0; i < capacity - 2; i++) begin
      int value = random.range(0, 20);
      if (i >= capacity - 12 && (bytes < 2100 || bytes > 3500))
        value = 400;
      push_sized(records, value, bytes, entries, position, starts, cfg.block_size);
    end

    // the last record of the block straddles into the beat that the next two start in
    for (int value = 0; value <= MAX_VALUE && chosen < 0; value++) begin
      int entry = restart_entry_bytes(value);
      int landing = position;
      int count = starts;
      int start = (position > 0 && starts == 2) ? 0 : position;
      frame_step(landing, count, 5 + value);
      if (bytes + entry <= cfg.block_size && entries < MAX_RESTARTS
          && (bytes + entry + restart_entry_bytes(5) > cfg.block_size || entries + 1 == MAX_RESTARTS)
          && start + 5 + value >= BEAT_BYTES && landing >= 1 && landing + 10 < BEAT_BYTES)
        chosen = value;
    end
    if (chosen < 0) begin
      fail("bench: no record ends its block inside a beat before the capacity key");
      return;
    end
    push_sized(records, chosen, bytes, entries, position, starts, cfg.block_size);
    for (int i = 0; i < 22; i++)
      push_sized(records, 5, bytes, entries, position, starts, cfg.block_size);

    tag = send_file(records);
    if (three_block_beats(records, tag) != 1 || records[capacity - 1].beat != records[capacity].beat)
      fail("bench: the capacity key and the one before it do not open blocks in one beat");
    if (written_bits == 0) begin
      wait_idle();
      note("three-block beat at a capacity close: output checked");
      return;
    end

    // write during the file, then a file with the written value
    write_bits_in_file(tag, written_bits, records[capacity - 1].beat);
    wait_idle();
    small_file($sformatf("the file after a write of BITS_PER_KEY %0d", written_bits));
    note($sformatf("three-block beat at a capacity close of %0d bits a key, BITS_PER_KEY %0d written in the file: output checked",
                   file_bits, written_bits));
  endtask

  // a BITS_PER_KEY write once the file's first beat is taken, which must land well before
  // the beat that holds the capacity key
  task automatic write_bits_in_file(int tag, int bits, int capacity_beat);
    ahb_op_t ops[$];
    wait_accepted(tag);
    ops.push_back(transfer(1'b1, REG_BITS_PER_KEY, bits));
    ahb_run(ops);
    note_register_write(REG_BITS_PER_KEY, bits);
    wait_config(ops[0].done_edge, 1);
    note($sformatf("BITS_PER_KEY %0d landed after %0d beats of the file, the capacity key is in beat %0d", bits,
                   beats_in[tag], capacity_beat));
    if (beats_in[tag] + 100 > capacity_beat)
      fail("bench: CONFIG_PENDING fell too close to the capacity beat");
  endtask

  // output bytes of the next file, by offset
  bit capture_on = 0;
  byte unsigned captured[int];
  int captured_end = -1;

  always @(posedge clk)
    if (capture_on && rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      for (int i = 0; i < int'(out_bytes); i++)
        captured[int'(out_offset) + i] = out_data[8 * i +: 8];
      if (out_last === 1'b1) begin
        captured_end = int'(out_offset) + int'(out_bytes);
        capture_on = 0;
      end
    end

  function automatic longint unsigned read_le(bytes_t image, int at, int count);
    longint unsigned value = 0;
    for (int i = count - 1; i >= 0; i--)
      value = (value << 8) | longint'(image[at + i]);
    return value;
  endfunction

  function automatic bit filter_has(bytes_t image, int filter, bytes_t key);
    longint unsigned h = key_hash(key);
    longint unsigned word = read_le(image, filter + 8 * filter_word(key), 8);
    for (int f = 0; f < 6; f++)
      if (!word[int'((h >> (11 + 6 * f)) & 63)])
        return 0;
    return 1;
  endfunction

  // walks the emitted file: partitions from the top-level index, blocks from each index
  // partition, keys from each block, each key looked up in its partition's filter
  function automatic void check_partition_keys(bytes_t image, record_item records[$], config_t cfg, string where);
    int capacity = CAPACITY_BITS / cfg.bits_per_key;
    int footer = image.size() - FOOTER_BYTES;
    int top = int'(read_le(image, footer, 8));
    int partitions = int'(read_le(image, footer + 12, 4));
    int record = 0;
    for (int p = 0; p < partitions; p++) begin
      int index = int'(read_le(image, top + SLOT_BYTES * p + 25, 5));
      int index_size = int'(read_le(image, top + SLOT_BYTES * p + 30, 2));
      int filter = index - FILTER_BYTES;
      int keys = 0;
      int last_block = 0;
      for (int s = 0; s < index_size / SLOT_BYTES; s++) begin
        int offset = int'(read_le(image, index + SLOT_BYTES * s + 25, 5));
        int size = int'(read_le(image, index + SLOT_BYTES * s + 30, 2));
        int body = offset + size - TRAILER_BYTES;
        int entries_end = body - 4 - 4 * int'(read_le(image, body - 4, 4));
        int at = offset;
        bytes_t key;
        while (at < entries_end) begin
          int shared = image[at];
          int unshared = image[at + 1];
          int value = image[at + 2] & 127;
          bytes_t next;
          if (image[at + 2] >= 128) begin
            value = value | (int'(image[at + 3]) << 7);
            at++;
          end
          at += 3;
          for (int i = 0; i < shared && i < key.size(); i++)
            next.push_back(key[i]);
          for (int i = 0; i < unshared; i++)
            next.push_back(image[at + i]);
          at += unshared + value;
          key = next;
          if (record >= records.size() || compare_keys(key, records[record].key) != 0) begin
            fail($sformatf("%s: key %0d of the file is %s in block %0d of partition %0d, expected %s", where, record,
                           key_text(key), s, p, (record < records.size()) ? key_text(records[record].key) : "none"));
            return;
          end
          if (!filter_has(image, filter, key))
            fail($sformatf("%s: key %s of block %0d is not in the filter of its partition %0d", where, key_text(key), s, p));
          record++;
          keys++;
        end
        last_block = size;
      end
      if (p < partitions - 1 && keys != capacity)
        fail($sformatf("%s: partition %0d holds %0d keys, its capacity is %0d", where, p, keys, capacity));
      if (p < partitions - 1 && last_block + 16 > cfg.block_size)
        fail($sformatf("bench: %s: partition %0d did not reach its capacity in mid-block", where, p));
    end
    if (record != records.size())
      fail($sformatf("%s: the file holds %0d keys, %0d were sent", where, record, records.size()));
  endfunction

  // the filter fills in mid-block at 32 bits a key; the capacity key lands in lane 0, then in
  // lane 1 behind a first record that leaves its beat a single start
  task automatic check_capacity_blocks();
    config_t cfg = make_config(4096, 128, 16, 32);
    int capacity = CAPACITY_BITS / cfg.bits_per_key;
    limit_ns += 20000.0 * clk_period;
    write_config(cfg);
    for (int lane = 0; lane < 2; lane++) begin
      record_item records[$];
      bytes_t image;
      string where = $sformatf("capacity key in lane %0d", lane);
      for (int i = 1; i <= capacity + 60; i++) begin
        bytes_t key;
        record_item r;
        push_be(key, i, 2);
        r = new(key, (lane == 1 && i == 1) ? 70 : random.range(0, 3), random);
        records.push_back(r);
      end
      wait_idle();
      captured.delete();
      captured_end = -1;
      capture_on = 1;
      void'(send_file(records));
      if (records[capacity].slot != lane)
        fail($sformatf("bench: the key after the capacity is in lane %0d", records[capacity].slot));
      wait_idle();
      if (captured_end < 0 || captured.num() != captured_end) begin
        fail($sformatf("%s: %0d bytes captured up to the footer at %0d", where, captured.num(), captured_end));
        continue;
      end
      for (int i = 0; i < captured_end; i++)
        image.push_back(captured[i]);
      check_partition_keys(image, records, cfg, where);
    end
    note("capacity in mid-block: keys of each block found in their partition's filter");
  endtask

  // one-beat file whose first record is marked at byte 3, a framing error
  function automatic void send_misframed_beat();
    record_item records[$];
    beat_t beats[$];
    longint unsigned number = 64'h0000_0600_0000_0000 + random.below(1 << 20);
    int position = 0;
    output_file placeholder = new(core_cfg, next_tag, 0);
    push_counted(records, number, 9, position);
    push_counted(records, number, 9, position);
    frame(records, 0, random, next_tag++, beats);
    beats[0].sop_pos[5:0] = 6'd3;
    in_queue.push_back(beats[0]);
    expected.push_back(placeholder);
  endfunction

  // protocol errors in back-to-back beats, whose events reach the fabric side close together
  task automatic check_error_bursts();
    limit_ns += 20000.0 * clk_period;
    ahb_write(REG_IRQ_ENABLE, 32'h7);

    // keys out of order in 2 and 3 beats in a row, in either lane
    for (int burst = 2; burst <= 3; burst++)
      for (int lane = 0; lane < 2; lane++) begin
        record_item records[$];
        longint unsigned number = 64'h0000_0700_0000_0000 + random.below(1 << 20);
        int position = 0;
        bit [31:0] earlier;
        bit [31:0] later;
        longint read_edge;
        string where = $sformatf("%0d dropped records in a row of beats, lane %0d", burst, lane);
        clear_irq(3'h7);
        check_irq("before an error burst");
        repeat (COUNTER_AGE + 6)
          @(posedge hclk);
        ahb_read(REG_DROP_COUNT, earlier, read_edge);
        for (int i = 0; i < 24; i++) begin
          if (i >= 8 && i < 8 + 2 * burst && i % 2 == lane) begin
            record_item r = new(records[i - 1].key, 21, random);
            records.push_back(r);
            position = (position + r.length()) % BEAT_BYTES;
          end else begin
            push_counted(records, number, 21, position);
          end
        end
        void'(send_file(records));
        if (records[8 + lane].beat + burst - 1 != records[8 + lane + 2 * (burst - 1)].beat)
          fail("bench: the dropped records are not in consecutive beats");
        wait_idle();
        check_irq(where);
        repeat (COUNTER_AGE + 6)
          @(posedge hclk);
        ahb_read(REG_DROP_COUNT, later, read_edge);
        if (later - earlier != burst)
          fail($sformatf("%s: DROP_COUNT went from %0d to %0d", where, earlier, later));
      end

    // framing errors in 2 and 3 one-beat files in a row, then a drop right before one
    for (int burst = 2; burst <= 3; burst++) begin
      clear_irq(3'h7);
      check_irq("before a framing burst");
      for (int i = 0; i < burst; i++)
        send_misframed_beat();
      wait_idle();
      check_irq($sformatf("framing errors in %0d beats in a row", burst));
    end
    begin
      record_item records[$];
      longint unsigned number = 64'h0000_0800_0000_0000;
      int position = 0;
      clear_irq(3'h7);
      check_irq("before a drop and a framing error");
      for (int i = 0; i < 6; i++)
        push_counted(records, number, 21, position);
      begin
        record_item r = new(records[4].key, 21, random);
        records.push_back(r);
      end
      void'(send_file(records));
      send_misframed_beat();
      wait_idle();
      check_irq("a drop in the last beat of a file, then a framing error");
    end
    clear_irq(3'h7);
  endtask

  // after a reset: counters read twice with a file between them, and a new configuration used
  task automatic check_after_reset(string where, config_t cfg);
    bit [31:0] files;
    bit [31:0] bytes;
    longint read_edge;
    repeat (COUNTER_AGE + 6)
      @(posedge hclk);
    ahb_read(REG_FILE_COUNT, files, read_edge);
    ahb_read(REG_OUT_BYTES, bytes, read_edge);
    write_config(cfg);
    small_file(where);
    repeat (COUNTER_AGE + 6)
      @(posedge hclk);
    read_expect(REG_FILE_COUNT, count_files, where);
    read_expect(REG_OUT_BYTES, count_out_bytes, where);
    if (count_files != files + 1 || count_out_bytes <= bytes)
      fail($sformatf("%s: counters did not advance (FILE_COUNT %0d, then %0d)", where, files, count_files));
  endtask

  // A one-record file whose footer the sink holds and then takes at the edge E, one period after the edge at
  // which the bench saw it offered. rst_n falls at offset ns from E, before the transfer when negative.
  task automatic reset_near_footer(real offset, output bit taken);
    record_item records[$];
    bytes_t previous;
    longint footer_before = last_footer_cycle;
    int stall_percent = out_stall_percent;
    out_stall_percent = 0;
    out_hold = 0;
    sink_blocked = 1;
    random_records(1, 1, 24, 1, previous, records);
    void'(send_file(records));
    do begin
      @(posedge clk);
      #0.001;
    end while (!(out_valid === 1'b1 && out_kind === 3'(KIND_FOOTER)));
    sink_blocked = 0;
    #(clk_period - 0.001 + offset);
    assert_core_reset();
    taken = last_footer_cycle != footer_before;
    out_stall_percent = stall_percent;
    hold_for(4, 2);
    @(posedge clk);
    #(random_phase(clk_period));
    release_core_reset();
    wait_core_ready();
  endtask

  // the event has crossed long before rec_ready is back, so a short wait serves the sweeps
  task automatic footer_reset_trial(real offset, int settle = 60);
    bit [31:0] status;
    longint read_edge;
    bit taken;
    wait_idle();
    clear_irq(3'h7);
    reset_near_footer(offset, taken);
    if (taken != (offset > 0))
      fail($sformatf("bench: the footer was%s taken with rst_n falling %0.0f ps from its edge", choose(taken, "", " not"),
                     offset * 1000.0));
    repeat (settle)
      @(posedge hclk);
    ahb_read(REG_IRQ_STATUS, status, read_edge);
    if (taken && !status[FILE_DONE])
      fail($sformatf("FILE_DONE lost by a core reset: the footer went out at the edge %0.0f ps before rst_n fell, and IRQ_STATUS reads 0x%0h",
                     offset * 1000.0, status));
    else if (status != 32'(taken))
      fail($sformatf("rst_n %0.0f ps from the footer's edge: IRQ_STATUS reads 0x%08h, expected 0x%0h", offset * 1000.0,
                     status, taken));
    @(negedge hclk);
    if (irq !== |(status[2:0] & irq_enable))
      fail($sformatf("irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, irq_enable));
    irq_expected = status[2:0];
  endtask

  // kind 0: a misframed first start, 1: a key length of 0, 2: a key out of order; each in a one-beat file
  // taken into an idle intake, with rst_n falling in the cycle that follows the edge `cycles` after it
  task automatic error_reset_trial(int kind, int cycles);
    string names[3] = '{"FRAMING_ERROR of a misframed start", "RECORD_ERROR of a key length of 0",
                        "RECORD_ERROR of a key out of order"};
    record_item records[$];
    longint unsigned number = 64'h0000_0A00_0000_0000 + random.below(1 << 20);
    int position = 0;
    int tag = next_tag;
    int event_bit = (kind == 0) ? FRAMING_ERROR : RECORD_ERROR;
    bit [2:0] required;
    bit [2:0] open_bits = 0;
    bit [31:0] status;
    longint read_edge;
    wait_idle();
    clear_irq(3'h7);
    if (kind == 0) begin
      send_misframed_beat();
    end else begin
      bytes_t key;
      record_item r;
      push_counted(records, number, 9, position);
      if (kind == 2)
        key = records[0].key;
      r = new(key, 9, random);
      records.push_back(r);
      void'(send_file(records));
    end
    while (!last_accept.exists(tag)) begin
      @(posedge clk);
      #0.001;
    end
    repeat (cycles)
      @(posedge clk);
    #(random_phase(clk_period));
    assert_core_reset();
    hold_for(4, 2);
    @(posedge clk);
    #(random_phase(clk_period));
    release_core_reset();
    wait_core_ready();
    repeat (12)
      @(posedge hclk);
    ahb_read(REG_IRQ_STATUS, status, read_edge);

    // footers that went out before the reset raise their events as the bench expects them
    required = irq_expected;
    if (cycles >= ((kind == 2) ? 3 : 2))
      required[event_bit] = 1'b1;
    else if (!required[event_bit])
      open_bits[event_bit] = 1'b1;
    if (required[event_bit] && !status[event_bit])
      fail($sformatf("%s lost by a core reset: rst_n fell between edges %0d and %0d after its beat was taken, and IRQ_STATUS reads 0x%0h",
                     names[kind], cycles, cycles + 1, status));
    else if (((status[2:0] ^ required) & ~open_bits) != 0 || status[31:3] != 0)
      fail($sformatf("%s, rst_n %0d cycles after its beat: IRQ_STATUS reads 0x%08h, expected 0x%0h", names[kind], cycles,
                     status, required));
    irq_expected = status[2:0];
  endtask

  // An event counts as raised before the reset, and must be set after it, when rst_n falls after the edge that
  // registers it, which is the footer's transfer for FILE_DONE and, for a beat that carries rec_last into an
  // idle intake, edge 2 after its acceptance for a framing error or a bad key length and edge 3 for a key out
  // of order (the specification's Pipeline section decodes starts and headers at edge 1 and compares keys for
  // the shared lengths of edge 3). A reset before that edge abandons the beat with its file, so either outcome
  // is then allowed.
  task automatic check_events_before_reset();
    limit_ns += 45000.0 * clk_period;
    ahb_write(REG_IRQ_ENABLE, 32'h7);

    // within the cycle after the footer's transfer and 1 to 6 cycles after it, the two seeds on alternate
    // points, and just before it
    for (int at = (seed % 2 == 1) ? 50 : 100; at <= 550; at += 100)
      footer_reset_trial(at / 1000.0);
    footer_reset_trial(-0.050);
    for (int cycles = 1 + seed % 2; cycles <= 6; cycles += 2)
      footer_reset_trial(cycles * clk_period + random_phase(clk_period), 12);

    for (int kind = 0; kind < 3; kind++)
      for (int cycles = 0; cycles <= 5; cycles++)
        error_reset_trial(kind, cycles);
    clear_irq(3'h7);
    note("events before a core reset: FILE_DONE around its footer's edge, and each error at 0 to 5 cycles after its beat");
  endtask

  // rst_n falls inside the data phase of a STATUS read, at phases that the two seeds take in turn
  task automatic check_status_reads_in_reset();
    limit_ns += 6000.0 * clk_period;
    for (int step = seed % 2; step < 12; step += 2) begin
      ahb_op_t ops[$];
      real phase = 0.100 + 0.200 * step;
      wait_idle();
      ops.push_back(transfer(1'b0, REG_STATUS));
      @(posedge hclk);
      fork
        ahb_run(ops);
        begin
          real since_edge;
          @(negedge hclk);
          @(posedge hclk);
          #(phase);

          // rst_n in the time step of a clk edge would race the bench's own sampling of rec_ready
          since_edge = $realtime - clk_period / 2.0 * $floor($realtime / (clk_period / 2.0));
          if (since_edge < 0.002 || since_edge > clk_period / 2.0 - 0.002)
            #0.004;
          assert_core_reset();
        end
      join
      hold_for(4, 2);
      @(posedge clk);
      #(random_phase(clk_period));
      release_core_reset();
      wait_core_ready();
      repeat (8)
        @(posedge hclk);
      read_expect(REG_STATUS, 0, $sformatf("after rst_n %0.0f ps into a STATUS read", phase * 1000.0));
    end
  endtask

  // rst_n just before and just after the edges at which FILE_DONE is pending in the core, from the second
  // after the footer's transfer on; with zero delays only the side of the edge matters, but a netlist with
  // clock skew needs the steps
  task automatic check_reset_phases();
    real steps[6] = '{-0.020, -0.005, -0.001, 0.001, 0.005, 0.020};
    limit_ns += 10000.0 * clk_period;
    for (int edge_number = 2 + seed % 2; edge_number <= 5; edge_number += 2)
      foreach (steps[i])
        footer_reset_trial(edge_number * clk_period + steps[i], 12);
    clear_irq(3'h7);
    note("reset phases: FILE_DONE kept with rst_n 1 to 20 ps from each of the edges 2 to 5 after its footer");
  endtask

  // a reset of one domain alone at each core cycle of a transfer from the other; the two
  // seeds take alternate cycles
  task automatic check_reset_sweeps();
    config_t first = make_config(512, 3, 4, 20);
    config_t second = make_config(2048, 2, 7, 12);
    limit_ns += 80000.0 * clk_period;

    // hresetn across the first counter snapshot after an hresetn release, which starts
    // the snapshots again at the same point each time
    for (int step = 1 + seed % 2; step <= 24; step += 2) begin
      fabric_reset_pulse();
      #(step * clk_period);
      assert_fabric_reset();
      hold_for(4, 2);
      @(negedge hclk);
      hresetn = 1'b1;
      wait_config(hclk_cycle);
      check_after_reset($sformatf("hresetn %0d core cycles after an hresetn release", step), step[1] ? first : second);
    end

    // rst_n across a configuration transfer, from the write on
    for (int step = seed % 2; step <= 46; step += 2) begin
      config_t cfg = step[1] ? second : first;
      ahb_op_t ops[$];
      ops.push_back(transfer(1'b1, REG_BLOCK_SIZE, cfg.block_size));
      ops.push_back(transfer(1'b1, REG_PARTITION_BLOCKS, cfg.partition_blocks));
      ops.push_back(transfer(1'b1, REG_RESTART_INTERVAL, cfg.restart_interval));
      ops.push_back(transfer(1'b1, REG_BITS_PER_KEY, cfg.bits_per_key));
      ahb_run(ops);
      foreach (ops[i])
        note_register_write(ops[i].address, ops[i].data);
      #(step * clk_period);
      assert_core_reset();
      hold_for(4, 2);
      @(posedge clk);
      #(random_phase(clk_period));
      release_core_reset();
      wait_core_ready();
      check_after_reset($sformatf("rst_n %0d core cycles after a configuration write", step), step[1] ? first : second);
    end
    note("reset sweeps: counters and configuration after each reset");
  endtask

  task automatic finish_run();
    wait_idle();
    check_counters(test_name);
    $display("FIGURE cycles %0d", clk_cycle);
    if (errors > 0)
      stop_failed();
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    random = new(seed);
    build_tables();
    reg_cfg = default_config();
    core_cfg = reg_cfg;
    foreach (close_kinds[i])
      close_kinds[i] = 0;
    foreach (close_positions[i])
      close_positions[i] = 0;
    start_clocks();
    note($sformatf("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_period));
    power_up();

    // each test, and each check within a test, runs in a process of its own: Verilator inlines every task
    // into the process that calls it, and one process that held them all compiled for over half an hour
    case (test_name)
      "workload": fork test_workload(); join
      "fullrate": fork test_fullrate(); join
      "counter_keys": begin
        limit_ns = 0.0;
        fork check_counter_keys(); join
        fork check_counter_tails(); join
        fork check_step_tails(); join
      end
      "rates": begin
        limit_ns = 0.0;
        fork check_step_files(4000); join
        fork check_capacity_close_shapes(40000); join
        fork check_close_behind_full_block(); join
      end
      "close_rate": begin
        limit_ns = 0.0;
        fork check_close_rate(); join
      end
      "stalls": fork test_stalls(); join
      "output_limited": fork test_output_limited(); join
      "closes": fork test_closes(); join
      "top_full": fork test_top_full(); join
      "hot_bank": begin
        fork test_hot_bank(); join
        fork check_counter_tails(); join
        fork check_step_tails(); join
        fork check_named_steps(); join
      end
      "errors": fork test_errors(); join

      "resets": fork test_resets(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
