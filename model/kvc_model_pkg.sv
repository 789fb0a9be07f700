package kvc_model_pkg;

  import kvc_pkg::*;

  // HASH

  localparam logic [31:0] CRC32C_REFLECTED = 32'h82F63B78;

  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ CRC32C_REFLECTED) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32c_text(string text);
    logic [31:0] crc = '1;
    for (int i = 0; i < text.len(); i++)
      crc = crc32c_byte(crc, text[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] key_hash(logic [127:0] key);
    logic [31:0] crc = '1;
    for (int i = 0; i < 16; i++)
      crc = crc32c_byte(crc, key[8*i +: 8]);
    return ~crc;
  endfunction

  function automatic int hash_shard(logic [31:0] hash);
    return int'(hash[1:0]);
  endfunction

  function automatic int hash_bucket(logic [31:0] hash);
    return int'(hash[9:2]);
  endfunction

  function automatic logic [11:0] hash_tag(logic [31:0] hash);
    return hash[21:10];
  endfunction

  // Rewrites key bytes 12 to 15 so that hash bits 21:0 equal target. The CRC
  // of the last 32 message bits is a bijection of those bits, so the system
  // below always has exactly one solution.
  function automatic logic [127:0] key_for_hash(logic [127:0] seed, logic [21:0] target, logic [9:0] upper);
    logic [31:0] base;
    logic [31:0] column [32];
    logic [32:0] row [32];   // coefficients in 31:0, right-hand side in 32
    logic [31:0] wanted;
    logic [31:0] solution;
    logic [32:0] swap;
    int pivot;

    base = key_hash({32'd0, seed[95:0]});
    for (int i = 0; i < 32; i++)
      column[i] = key_hash({32'd1 << i, seed[95:0]}) ^ base;
    wanted = {upper, target} ^ base;

    for (int equation = 0; equation < 32; equation++) begin
      row[equation] = '0;
      row[equation][32] = wanted[equation];
      for (int i = 0; i < 32; i++)
        row[equation][i] = column[i][equation];
    end

    // GAUSS-JORDAN OVER GF(2)
    for (int i = 0; i < 32; i++) begin
      pivot = -1;
      for (int r = i; r < 32; r++)
        if (pivot < 0 && row[r][i])
          pivot = r;
      if (pivot < 0)
        $fatal(1, "key_for_hash: singular system");
      swap = row[i];
      row[i] = row[pivot];
      row[pivot] = swap;
      for (int r = 0; r < 32; r++)
        if (r != i && row[r][i])
          row[r] = row[r] ^ row[i];
    end

    for (int i = 0; i < 32; i++)
      solution[i] = row[i][32];
    return {solution, seed[95:0]};
  endfunction

  function automatic logic [21:0] hash_fields(int shard, int bucket, logic [11:0] tag);
    return {tag, 8'(bucket), 2'(shard)};
  endfunction

  function automatic logic [319:0] value_mask(logic [319:0] value, int length);
    logic [319:0] masked = '0;
    for (int i = 0; i < length && i < MAX_VALUE_BYTES; i++)
      masked[8*i +: 8] = value[8*i +: 8];
    return masked;
  endfunction

  function automatic int record_words(int value_length);
    return (value_length > 12) ? 2 : 1;
  endfunction

  // SMALL RANDOM SOURCE
  // Own generator so that a seed gives the same traffic on every simulator.

  class kvc_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed};
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide128();
      return {next(), next()};
    endfunction

    function logic [319:0] wide320();
      return {next(), next(), next(), next(), next()};
    endfunction
  endclass

  // REFERENCE MODEL

  typedef struct {
    logic [127:0]    key;
    logic [319:0]    value;        // bytes beyond the length are zero
    int              length;       // value bytes
    int              pointer;      // by the allocation rule, exact only until a cleaning
    logic [7:0][1:0] lane_flips;   // bits flipped in the first word, 2 meaning two or more
  } record_t;

  typedef struct {
    logic [11:0] tag;
    int          length;           // record length, 0 for an empty slot
    int          clock;
    int          record;
  } model_slot_t;

  typedef enum int {SEGMENT_FREE, SEGMENT_OPEN, SEGMENT_FULL} segment_state_t;

  class kvc_model;

    model_slot_t    slots [SHARDS][BUCKETS][WAYS];
    record_t        records [int];
    int             next_record;

    // ALLOCATOR
    segment_state_t segment_state [SEGMENTS];
    int             live_bytes [SEGMENTS];
    int             head_segment;
    int             head_word;
    int             free_segments;
    int             padded_sets;       // two-word SETs that closed a head with a pad
    bit             placement_exact;   // no cleaning can have started
    int             low_water;
    int             drop_mark;

    // COUNTS
    longint         count [COUNTERS];

    // INJECTION
    bit             inject_armed;
    int             inject_lane;
    int             inject_flips;

    int             last_shard;        // shard of the latest request

    function new();
      low_water = 4;
      drop_mark = 2;
      inject_armed = 0;
      reset();
    endfunction

    // RESET

    function void reset();
      for (int s = 0; s < SHARDS; s++)
        for (int b = 0; b < BUCKETS; b++)
          for (int w = 0; w < WAYS; w++)
            slots[s][b][w] = '{tag: '0, length: 0, clock: 0, record: -1};
      records.delete();
      next_record = 0;
      for (int g = 0; g < SEGMENTS; g++) begin
        segment_state[g] = SEGMENT_FREE;
        live_bytes[g] = 0;
      end
      free_segments = SEGMENTS;
      head_segment = -1;
      head_word = 0;
      padded_sets = 0;
      placement_exact = 1;
      for (int c = 0; c < COUNTERS; c++)
        count[c] = 0;
      open_head();
    endfunction

    function void reset_thresholds();
      low_water = 4;
      drop_mark = 2;
    endfunction

    // ALLOCATION

    function void open_head();
      int segment = -1;
      for (int g = SEGMENTS - 1; g >= 0; g--)
        if (segment_state[g] == SEGMENT_FREE)
          segment = g;
      if (segment < 0)
        $fatal(1, "model: no free segment to open");
      segment_state[segment] = SEGMENT_OPEN;
      free_segments--;
      head_segment = segment;
      head_word = 0;
    endfunction

    // Placement is followed only until a cleaning may have started, because
    // the compactor's copies take head words at times the model cannot know.
    function int allocate(int words);
      int pointer;
      if (!placement_exact)
        return -1;
      if (words == 2 && head_word == SEGMENT_WORDS - 1) begin
        head_word = SEGMENT_WORDS;  // pad header in the last word
        padded_sets++;
      end
      if (head_word == SEGMENT_WORDS) begin
        segment_state[head_segment] = SEGMENT_FULL;
        open_head();
      end
      pointer = head_segment * SEGMENT_WORDS + head_word;
      head_word += words;
      live_bytes[head_segment] += 32 * words;
      if (cleaning_possible())
        placement_exact = 0;
      return pointer;
    endfunction

    // A head that has just filled may already have moved on, so the count is
    // taken both ways and the earlier answer kept.
    function bit cleaning_possible();
      bit full = head_full();
      for (int g = 0; g < SEGMENTS; g++)
        if (segment_state[g] == SEGMENT_FULL)
          full = 1;
      return full && free_segments - int'(head_full()) <= low_water;
    endfunction

    function bit head_full();
      return head_word == SEGMENT_WORDS;
    endfunction

    // The engine may have opened the next segment as soon as the head filled,
    // and may open the first head only with the first record, so either count
    // is taken.
    function bit free_segments_match(int seen);
      if (seen == free_segments)
        return 1;
      if (head_full() && seen == free_segments - 1)
        return 1;
      if (head_segment == 0 && head_word == 0 && free_segments == SEGMENTS - 1 && seen == SEGMENTS)
        return 1;
      return 0;
    endfunction

    function void free_record(int record);
      if (records[record].pointer >= 0)
        live_bytes[records[record].pointer / SEGMENT_WORDS] -= 32 * record_words(records[record].length);
      records.delete(record);
    endfunction

    function int live_bytes_total();
      int total = 0;
      foreach (records[r])
        total += 32 * record_words(records[r].length);
      return total;
    endfunction

    // LOOKUP

    function int find_tag(int shard, int bucket, logic [11:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (slots[shard][bucket][w].length != 0 && slots[shard][bucket][w].tag == tag)
          return w;
      return -1;
    endfunction

    function int find_key(logic [127:0] key);
      logic [31:0] hash = key_hash(key);
      int way = find_tag(hash_shard(hash), hash_bucket(hash), hash_tag(hash));
      if (way < 0)
        return -1;
      if (records[slots[hash_shard(hash)][hash_bucket(hash)][way].record].key != key)
        return -1;
      return slots[hash_shard(hash)][hash_bucket(hash)][way].record;
    endfunction

    function bit valid_request(logic [1:0] opcode, int length);
      return (opcode == OP_GET || opcode == OP_SET) && length <= MAX_VALUE_BYTES;
    endfunction

    // REQUESTS

    function response_t bad_request(logic [15:0] id);
      response_t response = '0;
      response.id = id;
      response.status = STATUS_ERROR;
      count[COUNT_REQUESTS]++;
      return response;
    endfunction

    function response_t get(logic [15:0] id, logic [127:0] key);
      response_t   response = '0;
      logic [31:0] hash = key_hash(key);
      int          shard = hash_shard(hash);
      int          bucket = hash_bucket(hash);
      int          way = find_tag(shard, bucket, hash_tag(hash));
      record_t     record;
      bit          corrected = 0;
      bit          uncorrectable = 0;

      response.id = id;
      count[COUNT_REQUESTS]++;
      last_shard = shard;
      if (way < 0) begin
        response.status = STATUS_MISS;
        count[COUNT_MISSES]++;
        return response;
      end

      slots[shard][bucket][way].clock = 3;
      record = records[slots[shard][bucket][way].record];
      for (int lane = 0; lane < LANES; lane++) begin
        if (record.lane_flips[lane] == 1)
          corrected = 1;
        if (record.lane_flips[lane] >= 2)
          uncorrectable = 1;
      end
      response.corrected = corrected;
      if (corrected)
        count[COUNT_CORRECTED]++;

      if (uncorrectable) begin
        response.status = STATUS_ERROR;
        response.uncorrectable = 1;
        count[COUNT_UNCORRECTABLE]++;
      end else if (record.key != key) begin
        response.status = STATUS_MISS;
        count[COUNT_MISSES]++;
      end else begin
        response.status = STATUS_HIT;
        response.length = 6'(record.length);
        response.value = record.value;
        count[COUNT_HITS]++;
      end
      return response;
    endfunction

    function response_t set(logic [15:0] id, logic [127:0] key, int length, logic [319:0] value);
      response_t   response = '0;
      logic [31:0] hash = key_hash(key);
      int          shard = hash_shard(hash);
      int          bucket = hash_bucket(hash);
      logic [11:0] tag = hash_tag(hash);
      int          way = find_tag(shard, bucket, tag);
      int          record = next_record;
      int          victim_clock;

      next_record++;
      records[record] = '{key: key, value: value_mask(value, length), length: length,
                          pointer: allocate(record_words(length)), lane_flips: '0};
      if (inject_armed) begin
        records[record].lane_flips[inject_lane] = 2'((inject_flips > 2) ? 2 : inject_flips);
        inject_armed = 0;
      end

      response.id = id;
      response.status = STATUS_SET_DONE;
      response.length = 6'(length);
      count[COUNT_REQUESTS]++;
      count[COUNT_SETS]++;
      last_shard = shard;

      // REPLACE, FILL OR EVICT
      if (way < 0) begin
        for (int w = WAYS - 1; w >= 0; w--)
          if (slots[shard][bucket][w].length == 0)
            way = w;
      end
      if (way < 0) begin
        victim_clock = 4;
        for (int w = 0; w < WAYS; w++)
          if (slots[shard][bucket][w].clock < victim_clock) begin
            victim_clock = slots[shard][bucket][w].clock;
            way = w;
          end
        for (int w = 0; w < WAYS; w++)
          if (w != way && slots[shard][bucket][w].clock > 0)
            slots[shard][bucket][w].clock--;
        count[COUNT_EVICTIONS]++;
      end

      if (slots[shard][bucket][way].length != 0) begin
        response.freed_length = 6'(slots[shard][bucket][way].length);
        free_record(slots[shard][bucket][way].record);
      end
      slots[shard][bucket][way] = '{tag: tag, length: 16 + length, clock: 1, record: record};
      return response;
    endfunction

    // COMPACTOR EVENTS THE BENCH ARRANGES

    function void arm_injection(int lane, int flips);
      inject_armed = 1;
      inject_lane = lane;
      inject_flips = flips;
    endfunction

    // A copy re-encodes the header and keeps the other lanes as stored.
    function void moved(logic [127:0] key);
      int record = find_key(key);
      if (record >= 0 && records[record].lane_flips[0] == 1)
        records[record].lane_flips[0] = 0;
    endfunction

    function void dropped(logic [127:0] key);
      logic [31:0] hash = key_hash(key);
      int shard = hash_shard(hash);
      int bucket = hash_bucket(hash);
      int way = find_tag(shard, bucket, hash_tag(hash));
      if (way < 0)
        return;
      free_record(slots[shard][bucket][way].record);
      slots[shard][bucket][way].length = 0;
      slots[shard][bucket][way].clock = 0;
      slots[shard][bucket][way].record = -1;
    endfunction

  endclass

endpackage
