package sstb_tb_pkg;

  localparam int KIND_BLOCK = 0;
  localparam int KIND_FILTER = 1;
  localparam int KIND_INDEX = 2;
  localparam int KIND_TOP = 3;
  localparam int KIND_FOOTER = 4;

  localparam int BEAT_BYTES = 64;
  localparam int TRAILER_BYTES = 5;
  localparam int FILTER_WORDS = 2048;
  localparam int FILTER_BYTES = 16384;
  localparam int SLOT_BYTES = 32;
  localparam int FOOTER_BYTES = 64;
  localparam int MAX_KEY = 24;
  localparam int MAX_VALUE = 2048;
  localparam int MAX_RESTARTS = 64;
  localparam int MAX_PARTITIONS = 128;
  localparam int CAPACITY_BITS = 131072;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    int block_size;
    int partition_blocks;
    int restart_interval;
    int bits_per_key;
  } config_t;

  typedef struct {
    int offset;
    int size;
    int kind;
  } object_t;

  typedef struct {
    bit [511:0] data;
    int bytes;
    bit [1:0] sop_valid;
    bit [11:0] sop_pos;
    bit last;
    bit first;
    int tag;
    int starts;
  } beat_t;

  function automatic config_t default_config();
    config_t cfg;
    cfg.block_size = 4096;
    cfg.partition_blocks = 128;
    cfg.restart_interval = 16;
    cfg.bits_per_key = 10;
    return cfg;
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic int clamp(longint value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return int'(value);
  endfunction

  function automatic bit same_config(config_t a, config_t b);
    return a.block_size == b.block_size && a.partition_blocks == b.partition_blocks
           && a.restart_interval == b.restart_interval && a.bits_per_key == b.bits_per_key;
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("block %0d, partition %0d blocks, restart %0d, %0d bits per key",
                     cfg.block_size, cfg.partition_blocks, cfg.restart_interval, cfg.bits_per_key);
  endfunction

  // xorshift64* generator, so that every simulator draws the same stimulus
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      longint unsigned value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % $unsigned(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // checksums
  longint unsigned crc64_table[256];
  int unsigned crc32c_table[256];

  function automatic void build_tables();
    for (int i = 0; i < 256; i++) begin
      longint unsigned wide = longint'(i) << 56;
      int unsigned narrow = i;
      for (int b = 0; b < 8; b++) begin
        wide = wide[63] ? ((wide << 1) ^ 64'h42F0_E1EB_A9EA_3693) : (wide << 1);
        narrow = narrow[0] ? ((narrow >> 1) ^ 32'h82F6_3B78) : (narrow >> 1);
      end
      crc64_table[i] = wide;
      crc32c_table[i] = narrow;
    end
  endfunction

  function automatic longint unsigned crc64_step(longint unsigned crc, byte unsigned value);
    longint unsigned top = crc >> 56;
    return (crc << 8) ^ crc64_table[top[7:0] ^ value];
  endfunction

  function automatic int unsigned crc32c_step(int unsigned crc, byte unsigned value);
    int unsigned low = crc ^ value;
    return (crc >> 8) ^ crc32c_table[low[7:0]];
  endfunction

  function automatic longint unsigned crc64_of(bytes_t data);
    longint unsigned crc = 0;
    foreach (data[i])
      crc = crc64_step(crc, data[i]);
    return crc;
  endfunction

  function automatic int unsigned crc32c_of(bytes_t data);
    int unsigned crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32c_step(crc, data[i]);
    return ~crc;
  endfunction

  function automatic int unsigned mask_crc(int unsigned crc);
    return ((crc >> 15) | (crc << 17)) + 32'hA282_EAD8;
  endfunction

  function automatic longint unsigned key_hash(bytes_t key);
    longint unsigned crc = 0;
    // bounds that depend on the key, so that Verilator does not unroll the hash into each caller
    for (int i = 0; i < MAX_KEY && i < key.size(); i++)
      crc = crc64_step(crc, key[i]);
    for (int i = key.size(); i < MAX_KEY; i++)
      crc = crc64_step(crc, 8'd0);
    return crc64_step(crc, 8'(key.size()));
  endfunction

  // the word of a key in its filter partition: bank bit b is the XOR over the eleven nibbles i of h[46:3] of bit
  // (b + i) mod 4 of the nibble's substitution, and word h[10:3] within the bank
  localparam bit [63:0] BANK_SUBSTITUTION = 64'h2174_8FE3_DA09_B65C;

  function automatic int filter_word(bytes_t key);
    longint unsigned h = key_hash(key);
    bit [2:0] bank = '0;
    for (int i = 0; i < 11; i++) begin
      bit [3:0] substituted = BANK_SUBSTITUTION[4 * h[4 * i + 3 +: 4] +: 4];
      for (int b = 0; b < 3; b++)
        bank[b] ^= substituted[(b + i) % 4];
    end
    return 8 * int'(h[10:3]) + int'(bank);
  endfunction

  // byte strings
  function automatic int common_prefix(bytes_t a, bytes_t b);
    int n = (a.size() < b.size()) ? a.size() : b.size();
    for (int i = 0; i < n; i++)
      if (a[i] != b[i])
        return i;
    return n;
  endfunction

  function automatic int compare_keys(bytes_t a, bytes_t b);
    int p = common_prefix(a, b);
    if (p < a.size() && p < b.size())
      return (a[p] < b[p]) ? -1 : 1;
    if (a.size() == b.size())
      return 0;
    return (a.size() < b.size()) ? -1 : 1;
  endfunction

  function automatic bytes_t separator(bytes_t last, bytes_t first);
    bytes_t result;
    int p = common_prefix(last, first);
    if (p < last.size() && p < first.size() && int'(last[p]) + 1 < int'(first[p])) begin
      for (int i = 0; i < p; i++)
        result.push_back(last[i]);
      result.push_back(last[p] + 8'd1);
      return result;
    end
    return last;
  endfunction

  function automatic string key_text(bytes_t key);
    string text = "";
    foreach (key[i])
      text = {text, $sformatf("%02x", key[i])};
    return text;
  endfunction

  function automatic void push_le(ref bytes_t data, input longint unsigned value, input int count);
    for (int i = 0; i < count; i++)
      data.push_back(8'(value >> (8 * i)));
  endfunction

  function automatic void push_varint(ref bytes_t data, input int value);
    while (value >= 128) begin
      data.push_back(8'(value | 128));
      value = value >> 7;
    end
    data.push_back(8'(value));
  endfunction

  function automatic void push_slot(ref bytes_t data, input bytes_t key, input longint offset, input int size);
    data.push_back(8'(key.size()));
    for (int i = 0; i < MAX_KEY; i++)
      data.push_back((i < key.size()) ? key[i] : 8'd0);
    push_le(data, offset, 5);
    push_le(data, size, 2);
  endfunction

  // one input record as the sender frames it; the header fields may be illegal
  class record_item;
    int key_length;
    int value_length;
    bytes_t key;
    bytes_t value;
    int beat;
    int slot;
    int position;

    function new(bytes_t key_bytes, int value_bytes, prng random);
      key = key_bytes;
      key_length = key_bytes.size();
      value_length = value_bytes;
      for (int i = 0; i < value_bytes; i++)
        value.push_back(8'(random.next32()));
      beat = -1;
      slot = -1;
      position = -1;
    endfunction

    function int length();
      return 3 + key.size() + value.size();
    endfunction

    function bit legal();
      return key_length >= 1 && key_length <= MAX_KEY && value_length <= MAX_VALUE;
    endfunction
  endclass

  // one output file as the output stream must carry it
  class output_file;
    bytes_t image;
    object_t objects[$];
    config_t cfg;
    int records;
    int blocks;
    int partitions;
    int dropped;
    bit checked;
    bit last_part;
    int tag;
    int opened_blocks[$];
    string note;

    // stream checker state
    int object_next[$];
    int block_cursor;
    int beats_seen;
    int bytes_seen;
    bit seen[int];
    int highest;

    function new(config_t file_config, int file_tag, bit content_known);
      cfg = file_config;
      tag = file_tag;
      checked = content_known;
      last_part = 1;
      note = "";
      records = 0;
      blocks = 0;
      partitions = 0;
      dropped = 0;
      block_cursor = 0;
      beats_seen = 0;
      bytes_seen = 0;
      highest = 0;
    endfunction

    function void prepare();
      object_next.delete();
      foreach (objects[i])
        object_next.push_back(objects[i].offset);
    endfunction

    function int find_object(int offset);
      int low = 0;
      int high = objects.size() - 1;
      while (low <= high) begin
        int middle = (low + high) / 2;
        if (offset < objects[middle].offset)
          high = middle - 1;
        else if (offset >= objects[middle].offset + objects[middle].size)
          low = middle + 1;
        else
          return middle;
      end
      return -1;
    endfunction

    function int beat_length(int number, int offset);
      int relative = offset - objects[number].offset;
      int size = objects[number].size;
      if (objects[number].kind == KIND_BLOCK) begin
        if (relative >= size - TRAILER_BYTES)
          return TRAILER_BYTES;
        size = size - TRAILER_BYTES;
      end
      return (size - relative < BEAT_BYTES) ? size - relative : BEAT_BYTES;
    endfunction

    function int beats_total();
      int total = 0;
      foreach (objects[i]) begin
        int size = objects[i].size;
        if (objects[i].kind == KIND_BLOCK)
          total += (size - TRAILER_BYTES + BEAT_BYTES - 1) / BEAT_BYTES + 1;
        else
          total += (size + BEAT_BYTES - 1) / BEAT_BYTES;
      end
      return total;
    endfunction

    function string name();
      string text = $sformatf("file %0d", tag);
      if (!last_part)
        text = {text, " (split)"};
      if (note != "")
        text = {text, " (", note, ")"};
      return text;
    endfunction
  endclass

  // file images from the specification's format and close rules
  class sstable_model;
    config_t cfg;
    int capacity;
    int tag;
    output_file files[$];
    output_file file;
    int record_number;

    bytes_t block;
    int restarts[$];
    int entries;
    bytes_t last_key;
    bit have_key;

    longint unsigned filter[FILTER_WORDS];
    int partition_keys;
    int partition_blocks;
    bytes_t index_slots;
    bytes_t top_slots;
    bytes_t last_separator;

    function new(config_t file_config, int file_tag);
      cfg = file_config;
      capacity = CAPACITY_BITS / cfg.bits_per_key;
      tag = file_tag;
      file = null;
      record_number = 0;
      entries = 0;
      have_key = 0;
      partition_keys = 0;
      partition_blocks = 0;
      foreach (filter[i])
        filter[i] = 0;
    endfunction

    function void open_file();
      file = new(cfg, tag, 1);
      have_key = 0;
      last_key.delete();
    endfunction

    function void add(record_item r);
      bit close_block_now = 0;
      bit close_partition_now = 0;
      bit close_file_now;
      if (file == null)
        open_file();
      record_number++;
      if (!r.legal() || (have_key && compare_keys(r.key, last_key) <= 0)) begin
        file.dropped++;
        return;
      end

      // close decisions
      if (partition_keys == capacity) begin
        close_block_now = 1;
        close_partition_now = 1;
      end else if (entries > 0) begin
        bit restart = (entries % cfg.restart_interval) == 0;
        int shared = restart ? 0 : common_prefix(r.key, last_key);
        int entry = entry_size(shared, r);
        int restarts_after = restarts.size() + (restart ? 1 : 0);
        if (block.size() + entry + 4 * restarts_after + 4 + TRAILER_BYTES > cfg.block_size
            || restarts_after > MAX_RESTARTS)
          close_block_now = 1;
      end
      if (close_block_now && partition_blocks + 1 == cfg.partition_blocks)
        close_partition_now = 1;
      close_file_now = close_partition_now && file.partitions + 1 == MAX_PARTITIONS;

      if (close_block_now) begin
        file.opened_blocks.push_back(record_number - 1);
        close_block(close_file_now ? last_key : separator(last_key, r.key));
      end
      if (close_partition_now)
        close_partition();
      if (close_file_now) begin
        file.last_part = 0;
        close_file();
        open_file();
      end
      append(r);
    endfunction

    function int entry_size(int shared, record_item r);
      return 2 + ((r.value_length < 128) ? 1 : 2) + r.key_length - shared + r.value_length;
    endfunction

    function void append(record_item r);
      bit restart = (entries % cfg.restart_interval) == 0;
      int shared = restart ? 0 : common_prefix(r.key, last_key);
      longint unsigned h = key_hash(r.key);
      int word = filter_word(r.key);
      if (restart)
        restarts.push_back(block.size());
      push_varint(block, shared);
      push_varint(block, r.key_length - shared);
      push_varint(block, r.value_length);
      for (int i = shared; i < r.key_length; i++)
        block.push_back(r.key[i]);
      foreach (r.value[i])
        block.push_back(r.value[i]);
      entries++;
      last_key = r.key;
      have_key = 1;
      for (int f = 0; f < 6; f++) begin
        longint unsigned field_value = (h >> (11 + 6 * f)) & 63;
        filter[word] = filter[word] | (64'd1 << field_value);
      end
      partition_keys++;
      file.records++;
    endfunction

    function void close_block(bytes_t block_separator);
      int offset = file.image.size();
      foreach (restarts[i])
        push_le(block, restarts[i], 4);
      push_le(block, restarts.size(), 4);
      block.push_back(8'd0);
      push_le(block, mask_crc(crc32c_of(block)), 4);
      foreach (block[i])
        file.image.push_back(block[i]);
      file.objects.push_back('{offset, block.size(), KIND_BLOCK});
      push_slot(index_slots, block_separator, offset, block.size());
      last_separator = block_separator;
      partition_blocks++;
      file.blocks++;
      block.delete();
      restarts.delete();
      entries = 0;
    endfunction

    function void close_partition();
      int offset = file.image.size();
      for (int w = 0; w < FILTER_WORDS; w++) begin
        push_le(file.image, filter[w], 8);
        filter[w] = 0;
      end
      file.objects.push_back('{offset, FILTER_BYTES, KIND_FILTER});
      offset = file.image.size();
      foreach (index_slots[i])
        file.image.push_back(index_slots[i]);
      file.objects.push_back('{offset, index_slots.size(), KIND_INDEX});
      push_slot(top_slots, last_separator, offset, index_slots.size());
      file.partitions++;
      index_slots.delete();
      partition_keys = 0;
      partition_blocks = 0;
    endfunction

    function void close_file();
      int offset = file.image.size();
      int footer = offset + top_slots.size();
      foreach (top_slots[i])
        file.image.push_back(top_slots[i]);
      if (top_slots.size() > 0)
        file.objects.push_back('{offset, top_slots.size(), KIND_TOP});
      push_le(file.image, offset, 8);
      push_le(file.image, top_slots.size(), 4);
      push_le(file.image, file.partitions, 4);
      push_le(file.image, file.blocks, 4);
      push_le(file.image, file.records, 4);
      push_le(file.image, cfg.bits_per_key, 1);
      push_le(file.image, cfg.restart_interval, 1);
      push_le(file.image, cfg.block_size, 2);
      push_le(file.image, cfg.partition_blocks, 1);
      repeat (27)
        file.image.push_back(8'd0);
      push_le(file.image, 64'h3152_444C_4254_5353, 8);
      file.objects.push_back('{footer, FOOTER_BYTES, KIND_FOOTER});
      file.prepare();
      files.push_back(file);
      file = null;
      top_slots.delete();
    endfunction

    function void finish();
      if (file == null)
        open_file();
      if (entries > 0)
        close_block(last_key);
      if (partition_blocks > 0)
        close_partition();
      close_file();
    endfunction
  endclass

  // pack records into beats: at most two starts a beat, junk above rec_bytes; a cut ends a beat
  // early, before byte cut_byte of record cut_record
  function automatic void frame(record_item records[$], int early_percent, prng random, int tag,
                                ref beat_t beats[$], input int cut_record = -1, input int cut_byte = 0);
    beat_t beat;
    int position = 0;
    int first = beats.size();

    start_beat(beat, random, tag);
    foreach (records[n]) begin
      bytes_t header;
      record_item r = records[n];
      if (position > 0 && (beat.starts == 2 || random.chance(early_percent))) begin
        beat.bytes = position;
        beats.push_back(beat);
        start_beat(beat, random, tag);
        position = 0;
      end
      beat.sop_valid[beat.starts] = 1'b1;
      beat.sop_pos[6 * beat.starts +: 6] = 6'(position);
      r.beat = beats.size() - first;
      r.slot = beat.starts;
      r.position = position;
      beat.starts++;
      header.push_back(8'(r.key_length));
      push_le(header, r.value_length, 2);
      for (int i = 0; i < r.length(); i++) begin
        byte unsigned value;
        if (n == cut_record && i == cut_byte && position > 0) begin
          beat.bytes = position;
          beats.push_back(beat);
          start_beat(beat, random, tag);
          position = 0;
        end
        if (i < 3)
          value = header[i];
        else if (i < 3 + r.key.size())
          value = r.key[i - 3];
        else
          value = r.value[i - 3 - r.key.size()];
        beat.data[8 * position +: 8] = value;
        position++;
        if (position == BEAT_BYTES) begin
          beat.bytes = BEAT_BYTES;
          beats.push_back(beat);
          start_beat(beat, random, tag);
          position = 0;
        end
      end
    end
    if (position > 0) begin
      beat.bytes = position;
      beats.push_back(beat);
    end
    beats[first].first = 1'b1;
    beats[beats.size() - 1].last = 1'b1;
  endfunction

  function automatic void start_beat(ref beat_t beat, input prng random, input int tag);
    for (int i = 0; i < 16; i++)
      beat.data[32 * i +: 32] = random.next32();
    beat.bytes = 0;
    beat.sop_valid = 2'b00;
    beat.sop_pos = 12'(random.next32());
    beat.last = 1'b0;
    beat.first = 1'b0;
    beat.tag = tag;
    beat.starts = 0;
  endfunction

endpackage
