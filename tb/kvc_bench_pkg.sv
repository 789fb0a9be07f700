package kvc_bench_pkg;

  import kvc_pkg::*;
  import kvc_model_pkg::*;

  class kvc_bench;

    virtual kvc_tb_port port;

    // RUN SETTINGS

    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 0.943;
    longint watchdog_cycles = 200000;     // about three times the longest passing run

    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS = 3.17;     // keeps ring edges off the core grid
    localparam int  CORE_RESET_MIN = 16;      // core cycles
    localparam int  RING_RESET_MIN = 4;       // ring cycles
    localparam int  READY_AFTER_RESET = 300;  // core cycles from rst_n rising to req_ready
    localparam real CORE_SEEN_RING = 4.0;     // ring cycles until the ring sees the core's readiness change
    localparam int  WINDOW_CYCLES = 8192;
    localparam int  STORE_WORDS = SEGMENTS * SEGMENT_WORDS;
    localparam int  P_SEGMENTS = 14;          // full segments of live records under a forced cleaning
    localparam int  RESPONSE_PLACES = 10;     // response queue, skid and response register

    // MODEL AND RANDOM SOURCE

    kvc_model  model = new();
    kvc_random random = new(1);

    // FAILURE

    // Only the first failure is printed, because $finish takes effect at the
    // end of the time step and the checks after it still run.
    bit failed = 1'b0;

    function void fail(string reason);
      if (failed)
        return;
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, port.cycle, $realtime);
      $finish;
    endfunction

    // REQUEST PORT STATE

    typedef struct {
      request_t     request;
      response_t    expected;
      int           shard;            // -1 for requests that the top answers
      longint       taken;            // edge of the request transfer
      bit           latest_only;      // DROPs possible: only a hit is checked, against the latest value
      bit           latest_known;
      logic [319:0] latest_value;
      int           latest_length;
    } flight_t;

    request_t     pending [$];
    flight_t      flights [int];
    flight_t      answered [int];         // for naming a duplicate response
    longint       answered_cycle [int];
    int           shard_order [SHARDS][$];
    logic [15:0]  next_id = '0;
    bit           request_taken = 1'b0;
    bit           hold_requests = 1'b0;
    longint       accepted_count = 0;
    longint       responses_taken = 0;
    int           resp_ready_percent = 100;
    bit           response_stalled = 1'b0;
    logic [RESPONSE_W-1:0] stalled_response;
    longint       response_first_edge = 0;
    int           last_latency = 0;
    response_t    last_response;
    bit           latest_only = 1'b0;
    longint       divergences = 0;
    logic [319:0] latest_value [logic [127:0]];
    int           latest_length [logic [127:0]];
    longint       max_flight_age = 50000;
    longint       window_from = 0;        // request transfers at edges after this one
    longint       window_to = 0;          // and up to this one are counted
    longint       window_accepts = 0;

    // CORE RESET STATE

    longint  core_fall_cycle = 0;
    longint  core_rise_cycle = -1;
    bit      core_checked = 1'b0;       // a reset has acted, outputs are judged
    bit      core_ready_seen = 1'b0;    // req_ready has risen since the last reset
    realtime core_fall_time = 0;
    realtime core_ready_time = -1.0;
    bit      core_lost_cleared = 1'b0;

    // RING STATE

    typedef struct {
      int      index;
      frame_t  frame;
      longint  entered;
      realtime entered_time;
    } ring_entry_t;

    ring_entry_t ring_queue [$];
    ring_entry_t ring_inflight [$];
    frame_t      ring_result [int];
    realtime     ring_exit_time [int];
    realtime     ring_enter_time [int];
    bit          ring_lost [int];
    int          ring_next_index = 0;
    bit          ring_in_taken = 1'b0;
    int          ring_latency = -1;
    longint      ring_fall_cycle = 0;
    longint      ring_rise_cycle = -1;
    bit          ring_checked = 1'b0;
    bit          ring_lost_cleared = 1'b0;

    logic [31:0] snap_counter [COUNTERS];
    int          snap_live [SEGMENTS];

    // CORE SIDE, EVERY FALLING EDGE

    function void core_reset_step();
      longint since_fall = port.cycle - core_fall_cycle;

      // RESET ACTING
      if (!port.rst_n || core_rise_cycle < core_fall_cycle) begin
        if (since_fall >= 3) begin
          core_checked = 1'b1;
          if (!core_lost_cleared) begin
            lose_flights();
            model.reset();
            core_lost_cleared = 1'b1;
          end
          if (port.req_ready)
            fail("req_ready high while the core is in reset");
          if (port.resp_valid)
            fail("resp_valid high while the core is in reset");
        end
      end

      // READY AFTER RESET
      if (port.rst_n && core_rise_cycle >= core_fall_cycle && !core_ready_seen) begin
        if (port.req_ready && port.cycle - core_rise_cycle <= BUCKETS)
          fail("req_ready rose before the buckets could have been cleared");
        if (port.req_ready) begin
          core_ready_seen = 1'b1;
          core_ready_time = port.core_edge_time;
        end else if (port.cycle - core_rise_cycle > READY_AFTER_RESET) begin
          fail($sformatf("req_ready still low %0d cycles after rst_n rose", READY_AFTER_RESET));
        end
        if (core_checked && port.resp_valid)
          fail("resp_valid high before the core was ready");
      end
    endfunction

    function void lose_flights();
      flights.delete();
      for (int s = 0; s < SHARDS; s++)
        shard_order[s].delete();
      response_stalled = 1'b0;
    endfunction

    // RESPONSE PORT

    function void response_step();
      if (response_stalled && (!port.resp_valid || port.resp_data !== stalled_response))
        fail("response withdrawn or changed before it was taken");
      if (port.resp_valid && !response_stalled)
        response_first_edge = port.cycle + 1;

      port.resp_ready = (random.below(100) < resp_ready_percent);
      if (port.resp_valid && port.resp_ready && core_checked)
        take_response(response_t'(port.resp_data));
      response_stalled = port.resp_valid && !port.resp_ready && core_checked;
      stalled_response = port.resp_data;
    endfunction

    function void take_response(response_t response);
      flight_t flight;
      int      id = int'(response.id);

      if (!flights.exists(id)) begin
        if (answered.exists(id))
          fail($sformatf("second response %s to %s, first answered at cycle %0d", describe(response),
                         describe_request(answered[id].request), answered_cycle[id]));
        fail($sformatf("response with ID %h that no request is waiting for", response.id));
        return;
      end
      flight = flights[id];
      answered[id] = flight;
      answered_cycle[id] = port.cycle;
      if (flight.shard >= 0) begin
        if (shard_order[flight.shard][0] != id)
          fail($sformatf("response %h of shard %0d overtook %h", response.id, flight.shard,
                         shard_order[flight.shard][0]));
        void'(shard_order[flight.shard].pop_front());
      end
      flights.delete(id);
      responses_taken++;
      last_latency = int'(response_first_edge - flight.taken);
      last_response = response;
      check_response(flight, response);
    endfunction

    function string describe(response_t response);
      return $sformatf("id %h status %0d length %0d freed %0d corrected %0d uncorrectable %0d reserved %h value %h",
                       response.id, response.status, response.length, response.freed_length,
                       response.corrected, response.uncorrectable, response.reserved, response.value);
    endfunction

    function string describe_request(request_t request);
      return $sformatf("opcode %0d id %h length %0d key %h", request.opcode, request.id, request.length,
                       request.key);
    endfunction

    function void check_response(flight_t flight, response_t response);
      response_t expected = flight.expected;
      bit        wrong = 1'b0;

      if (!flight.latest_only || flight.shard < 0) begin
        if (response !== expected)
          fail($sformatf("wrong response to %s: expected %s, seen %s", describe_request(flight.request),
                         describe(expected), describe(response)));
        return;
      end

      // DROPS POSSIBLE
      if (response !== expected)
        divergences++;
      if (response.reserved != '0 || response.uncorrectable || response.corrected)
        wrong = 1'b1;
      if (flight.request.opcode == OP_SET) begin
        if (response.status != STATUS_SET_DONE || response.length != flight.request.length ||
            response.value != '0)
          wrong = 1'b1;
        if (response.freed_length != 0 && response.freed_length < 16)
          wrong = 1'b1;
      end else if (response.status == STATUS_HIT) begin
        if (!flight.latest_known || response.value != flight.latest_value ||
            response.length != flight.latest_length || response.freed_length != 0)
          wrong = 1'b1;
      end else if (response.status == STATUS_MISS) begin
        if (response.length != 0 || response.freed_length != 0 || response.value != '0)
          wrong = 1'b1;
      end else begin
        wrong = 1'b1;
      end
      if (wrong)
        fail($sformatf("wrong response to %s: seen %s, latest value %s", describe_request(flight.request),
                       describe(response), flight.latest_known ?
                       $sformatf("length %0d %h", flight.latest_length, flight.latest_value) : "none"));
    endfunction

    // REQUEST PORT

    function void request_step();
      if (request_taken) begin
        port.req_valid = 1'b0;
        request_taken = 1'b0;
      end
      if (!port.req_valid) begin
        if (pending.size() > 0 && !hold_requests) begin
          port.req_data = pending.pop_front();
          port.req_valid = 1'b1;
        end else begin
          port.req_data = {random.wide320(), random.wide128(), random.next()};
        end
      end
      if (port.req_valid && port.req_ready && core_checked) begin
        accept_request(request_t'(port.req_data));
        request_taken = 1'b1;
      end
    endfunction

    function void accept_request(request_t request);
      flight_t flight;
      int      id = int'(request.id);

      if (flights.exists(id))
        fail($sformatf("bench reused ID %h while it was in flight", request.id));
      flight.request = request;
      flight.taken = port.cycle + 1;
      flight.latest_only = latest_only;
      flight.latest_known = latest_value.exists(request.key);
      flight.latest_value = flight.latest_known ? latest_value[request.key] : '0;
      flight.latest_length = flight.latest_known ? latest_length[request.key] : 0;
      flight.shard = -1;

      if (!model.valid_request(request.opcode, int'(request.length))) begin
        flight.expected = model.bad_request(request.id);
      end else if (request.opcode == OP_GET) begin
        flight.expected = model.get(request.id, request.key);
        flight.shard = model.last_shard;
      end else begin
        flight.expected = model.set(request.id, request.key, int'(request.length), request.value);
        flight.shard = model.last_shard;
        latest_value[request.key] = value_mask(request.value, int'(request.length));
        latest_length[request.key] = int'(request.length);
      end

      flights[id] = flight;
      if (flight.taken > window_from && flight.taken <= window_to)
        window_accepts++;
      if (flight.shard >= 0)
        shard_order[flight.shard].push_back(id);
      accepted_count++;
    endfunction

    function void flight_age_step();
      foreach (flights[id])
        if (port.cycle - flights[id].taken > max_flight_age)
          fail($sformatf("no response to %s after %0d cycles", describe_request(flights[id].request),
                         max_flight_age));
    endfunction

    // REQUEST TASKS

    function logic [15:0] take_id();
      while (flights.exists(int'(next_id)))
        next_id++;
      next_id++;
      return next_id - 16'd1;
    endfunction

    function request_t make_request(logic [1:0] opcode, logic [127:0] key, int length,
                                              logic [319:0] value);
      request_t request;
      request.reserved = 40'(random.next());
      request.value = value;
      request.key = key;
      request.length = 6'(length);
      request.id = take_id();
      request.opcode = opcode;
      return request;
    endfunction

    function void offer_get(logic [127:0] key);
      pending.push_back(make_request(OP_GET, key, random.below(MAX_VALUE_BYTES + 1), random.wide320()));
    endfunction

    function void offer_set(logic [127:0] key, int length);
      pending.push_back(make_request(OP_SET, key, length, random.wide320()));
    endfunction

    function void offer_raw(logic [1:0] opcode, logic [127:0] key, int length);
      pending.push_back(make_request(opcode, key, length, random.wide320()));
    endfunction

    function int one_word_length();
      return random.range(0, 12);
    endfunction

    function int two_word_length();
      return random.range(13, MAX_VALUE_BYTES);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge port.clk);
    endtask

    task drain(int limit = 100000);
      int waited = 0;
      while (pending.size() != 0 || flights.size() != 0 || port.req_valid) begin
        @(posedge port.clk);
        waited++;
        if (waited > limit)
          fail($sformatf("requests not done after %0d cycles (%0d waiting, %0d in flight)", limit,
                         pending.size(), flights.size()));
      end
      @(posedge port.clk);
    endtask

    task expect_last(logic [1:0] status);
      if (last_response.status != status)
        fail($sformatf("bench expected status %0d, saw %s", status, describe(last_response)));
    endtask

    // KEYS

    // Check values of the specification, section Hash.
    function void check_hash_values();
      logic [127:0] keys [5] = '{128'h0, 128'h0F0E0D0C0B0A09080706050403020100, '1, 128'h19FBD7, 128'h200000};
      logic [31:0]  crc [5] = '{32'h42709AEA, 32'hD9C908EB, 32'hEF2F4C10, 32'h4F616840, 32'hE6216840};
      if (crc32c_text("123456789") != 32'hE3069283)
        fail("model CRC-32C check value");
      for (int i = 0; i < 5; i++)
        if (key_hash(keys[i]) != crc[i])
          fail($sformatf("model hash of key %h is %h, expected %h", keys[i], key_hash(keys[i]), crc[i]));
    endfunction

    function logic [127:0] key_at(int shard, int bucket, logic [11:0] tag);
      return key_for_hash(random.wide128(), hash_fields(shard, bucket, tag), 10'(random.next()));
    endfunction

    // KEY SHARING A SLOT
    function logic [127:0] alias_of(logic [127:0] key);
      logic [31:0] hash = key_hash(key);
      return key_for_hash(random.wide128(), hash[21:0], 10'(random.next()));
    endfunction

    // Spreads keys over every bucket of every shard, at most one key a bucket
    // for each block of 1,024 indexes, with distinct tags.
    function logic [127:0] spread_key(int index, int salt);
      return key_at(index % SHARDS, (index / SHARDS) % BUCKETS, 12'(salt * 16 + index / (SHARDS * BUCKETS)));
    endfunction

    // RING SIDE, EVERY FALLING EDGE

    function void ring_reset_step();
      longint since_fall = port.ring_cycle - ring_fall_cycle;
      bit     in_reset;

      if (!port.rst_ring_n || ring_rise_cycle < ring_fall_cycle) begin
        if (since_fall >= 3) begin
          ring_checked = 1'b1;
          if (!ring_lost_cleared) begin
            foreach (ring_inflight[i])
              ring_lost[ring_inflight[i].index] = 1'b1;
            ring_inflight.delete();
            model.reset_thresholds();
            model.inject_armed = 1'b0;
            ring_lost_cleared = 1'b1;
          end
        end
      end
      if (!ring_checked)
        return;

      in_reset = !port.rst_ring_n ? (since_fall >= 3) : (port.ring_cycle - ring_rise_cycle < 3);
      if (in_reset) begin
        if (port.ring_in_ready)
          fail("ring_in_ready high while the ring is in reset");
        if (port.ring_out_valid)
          fail("ring_out_valid high while the ring is in reset");
      end else if (!port.ring_in_ready && (port.rst_ring_n ? port.ring_cycle - ring_rise_cycle >= 5 : since_fall < 1)) begin
        fail("ring_in_ready low outside a ring reset");
      end
    endfunction

    function void ring_out_step();
      ring_entry_t entry;
      frame_t      out;
      frame_t      sent;
      int          latency;

      if (!ring_checked || !port.ring_out_valid)
        return;
      if (ring_inflight.size() == 0)
        fail($sformatf("frame %h left the ring without entering it", port.ring_out_data));
      entry = ring_inflight.pop_front();
      out = frame_t'(port.ring_out_data);
      sent = entry.frame;
      latency = int'(port.ring_cycle - entry.entered);
      if (ring_latency < 0)
        ring_latency = latency;
      if (latency != ring_latency || latency > 8)
        fail($sformatf("frame took %0d ring cycles, earlier frames %0d", latency, ring_latency));
      if (out.write != sent.write || out.node != sent.node || out.address != sent.address)
        fail($sformatf("frame %h left the ring as %h", sent, out));
      if ((sent.write || !out.ack) && out.data != sent.data)
        fail($sformatf("frame %h left with its data changed: %h", sent, out));
      ring_result[entry.index] = out;
      ring_enter_time[entry.index] = entry.entered_time;
      ring_exit_time[entry.index] = $realtime;
    endfunction

    function void ring_in_step();
      if (ring_in_taken) begin
        port.ring_in_valid = 1'b0;
        ring_in_taken = 1'b0;
      end
      if (!port.ring_in_valid) begin
        if (ring_queue.size() > 0) begin
          port.ring_in_data = ring_queue[0].frame;
          port.ring_in_valid = 1'b1;
        end else begin
          port.ring_in_data = 48'(random.next());
        end
      end
      if (port.ring_in_valid && port.ring_in_ready && ring_checked) begin
        ring_entry_t entry = ring_queue.pop_front();
        entry.entered = port.ring_cycle + 1;
        entry.entered_time = $realtime + RING_PERIOD_NS / 2.0;
        ring_inflight.push_back(entry);
        ring_in_taken = 1'b1;
      end
    endfunction

    // RING ACCESS

    // Entering frames carry a random ack bit, which the ring must drop.
    function int ring_send(bit write, logic [3:0] node, logic [9:0] address, logic [31:0] data);
      ring_entry_t entry;
      entry.index = ring_next_index++;
      entry.frame = '{write: write, ack: random.chance(50), node: node, address: address, data: data};
      ring_queue.push_back(entry);
      return entry.index;
    endfunction

    function bit ring_entered(int index);
      foreach (ring_queue[i])
        if (ring_queue[i].index == index)
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_ring_idle();
      while (ring_queue.size() != 0 || ring_inflight.size() != 0)
        @(posedge port.clk_ring);
    endtask

    task ring_wait(int index, output frame_t result, output bit lost);
      int waited = 0;
      while (!ring_result.exists(index) && !ring_lost.exists(index)) begin
        @(posedge port.clk_ring);
        waited++;
        if (waited > 400)
          fail($sformatf("ring frame %0d never came back", index));
      end
      lost = ring_lost.exists(index);
      result = lost ? frame_t'('0) : ring_result[index];
    endtask

    task ring_access(bit write, logic [3:0] node, logic [9:0] address, logic [31:0] data,
                               output frame_t result);
      bit lost;
      ring_wait(ring_send(write, node, address, data), result, lost);
      if (lost)
        fail("ring frame lost without a ring reset");
    endtask

    task read_register(logic [3:0] node, logic [9:0] address, output logic [31:0] data);
      frame_t result;
      ring_access(1'b0, node, address, 32'(random.next()), result);
      if (!result.ack)
        fail($sformatf("no ack on a read of node %0d address %h", node, address));
      data = result.data;
    endtask

    task write_register(logic [9:0] address, logic [31:0] data);
      frame_t result;
      ring_access(1'b1, NODE_CONTROL, address, data, result);
      if (!result.ack)
        fail($sformatf("no ack on a write of %h to control register %h", data, address));
    endtask

    function int clamp(logic [31:0] value, int low, int high);
      if (value < 32'(low))
        return low;
      if (value > 32'(high))
        return high;
      return int'(value);
    endfunction

    task set_low_water(logic [31:0] value);
      logic [31:0] readback;
      write_register(REG_LOW_WATER, value);
      model.low_water = clamp(value, 2, 16);
      read_register(NODE_CONTROL, REG_LOW_WATER, readback);
      if (readback != 32'(model.low_water))
        fail($sformatf("low-water mark reads %0d after a write of %0d, expected %0d", readback, value,
                       model.low_water));
    endtask

    task set_drop_mark(logic [31:0] value);
      logic [31:0] readback;
      write_register(REG_DROP_MARK, value);
      model.drop_mark = clamp(value, 1, 16);
      read_register(NODE_CONTROL, REG_DROP_MARK, readback);
      if (readback != 32'(model.drop_mark))
        fail($sformatf("drop mark reads %0d after a write of %0d, expected %0d", readback, value,
                       model.drop_mark));
    endtask

    // SNAPSHOT

    task start_snapshot();
      frame_t result;
      int     tries = 0;
      do begin
        ring_access(1'b1, NODE_CONTROL, REG_SNAPSHOT, 32'd1, result);
        tries++;
        if (tries > 400)
          fail("snapshot write never acknowledged");
      end while (!result.ack);
    endtask

    task finish_snapshot();
      logic [31:0] busy;
      int          tries = 0;
      int          index [COUNTERS + SEGMENTS];
      frame_t      result;
      bit          lost;
      do begin
        read_register(NODE_CONTROL, REG_SNAPSHOT, busy);
        tries++;
        if (tries > 200)
          fail("snapshot still busy after 200 reads");
      end while (busy != 32'd0);

      for (int c = 0; c < COUNTERS; c++)
        index[c] = ring_send(1'b0, NODE_COUNTERS, 10'(c), 32'(random.next()));
      for (int g = 0; g < SEGMENTS; g++)
        index[COUNTERS + g] = ring_send(1'b0, NODE_LIVE_BYTES, 10'(g), 32'(random.next()));
      for (int i = 0; i < COUNTERS + SEGMENTS; i++) begin
        ring_wait(index[i], result, lost);
        if (lost || !result.ack)
          fail($sformatf("hold register read %0d not acknowledged", i));
        if (i < COUNTERS) begin
          snap_counter[i] = result.data;
        end else begin
          if (result.data[31:LIVE_BYTES_W] != '0)
            fail($sformatf("live bytes of segment %0d read %h, bits above 12 set", i - COUNTERS, result.data));
          snap_live[i - COUNTERS] = int'(result.data);
        end
      end
    endtask

    // One snapshot at a time, because a second start would make the first
    // one's hold register reads go unacknowledged.
    bit snapshot_owned = 1'b0;

    task snapshot();
      while (snapshot_owned)
        @(posedge port.clk_ring);
      snapshot_owned = 1'b1;
      start_snapshot();
      finish_snapshot();
      snapshot_owned = 1'b0;
    endtask

    // SNAPSHOT CHECKS

    task check_counter(int index, longint expected, string name);
      if (snap_counter[index] != 32'(expected))
        fail($sformatf("counter %s reads %0d, model %0d", name, snap_counter[index], expected));
    endtask

    // COUNTERS BEFORE ANY CLEANING
    task check_counters_exact();
      check_counter(COUNT_REQUESTS, model.count[COUNT_REQUESTS], "requests");
      check_counter(COUNT_HITS, model.count[COUNT_HITS], "hits");
      check_counter(COUNT_MISSES, model.count[COUNT_MISSES], "misses");
      check_counter(COUNT_SETS, model.count[COUNT_SETS], "sets");
      check_counter(COUNT_EVICTIONS, model.count[COUNT_EVICTIONS], "evictions");
      check_counter(COUNT_CORRECTED, model.count[COUNT_CORRECTED], "corrected");
      check_counter(COUNT_UNCORRECTABLE, model.count[COUNT_UNCORRECTABLE], "uncorrectable");
      check_counter(COUNT_CHECKS, 0, "checks");
      check_counter(COUNT_MOVES, 0, "moves");
      check_counter(COUNT_DROPS, 0, "drops");
      check_counter(COUNT_SWAP_FAILURES, 0, "swap failures");

      // With segments to spare and no copy, a SET waits only behind a pad,
      // for one cycle at most.
      if (snap_counter[COUNT_STALL_CYCLES] > 32'(model.padded_sets))
        fail($sformatf("counter stall cycles reads %0d, but only %0d SETs closed a head with a pad",
                       snap_counter[COUNT_STALL_CYCLES], model.padded_sets));
      if (!model.free_segments_match(int'(snap_counter[COUNT_FREE_SEGMENTS])))
        fail($sformatf("counter free segments reads %0d, model %0d", snap_counter[COUNT_FREE_SEGMENTS],
                       model.free_segments));
    endtask

    // REQUEST COUNTERS
    task check_counters_requests();
      check_counter(COUNT_REQUESTS, model.count[COUNT_REQUESTS], "requests");
      check_counter(COUNT_HITS, model.count[COUNT_HITS], "hits");
      check_counter(COUNT_MISSES, model.count[COUNT_MISSES], "misses");
      check_counter(COUNT_SETS, model.count[COUNT_SETS], "sets");
      check_counter(COUNT_EVICTIONS, model.count[COUNT_EVICTIONS], "evictions");
    endtask

    // Once a cleaning may have run, where the compactor put each record is
    // unknown, so only the total, the 32-byte grain and the free segments are checked.
    task check_live_bytes(bit total_exact = 1'b1);
      int total = 0;
      int zero = 0;
      for (int g = 0; g < SEGMENTS; g++) begin
        if (snap_live[g] % 32 != 0 || snap_live[g] > SEGMENT_WORDS * 32)
          fail($sformatf("live bytes of segment %0d read %0d", g, snap_live[g]));
        if (model.placement_exact && snap_live[g] != model.live_bytes[g])
          fail($sformatf("live bytes of segment %0d read %0d, model %0d", g, snap_live[g], model.live_bytes[g]));
        total += snap_live[g];
        if (snap_live[g] == 0)
          zero++;
      end
      if (total_exact && total != model.live_bytes_total())
        fail($sformatf("live bytes add up to %0d, model %0d", total, model.live_bytes_total()));
      if (zero < int'(snap_counter[COUNT_FREE_SEGMENTS]))
        fail($sformatf("%0d segments free but only %0d read 0 live bytes", snap_counter[COUNT_FREE_SEGMENTS], zero));
    endtask

    // RESETS

    task pulse_core_reset(int cycles);
      @(negedge port.clk);
      port.rst_n = 1'b0;
      core_fall_cycle = port.cycle;
      core_fall_time = $realtime;
      core_lost_cleared = 1'b0;
      core_ready_seen = 1'b0;
      repeat (cycles) @(negedge port.clk);
      port.rst_n = 1'b1;
      core_rise_cycle = port.cycle;
    endtask

    task pulse_ring_reset(int cycles);
      @(negedge port.clk_ring);
      port.rst_ring_n = 1'b0;
      ring_fall_cycle = port.ring_cycle;
      ring_lost_cleared = 1'b0;
      repeat (cycles) @(negedge port.clk_ring);
      port.rst_ring_n = 1'b1;
      ring_rise_cycle = port.ring_cycle;
    endtask

    task wait_core_ready();
      int waited = 0;
      while (!(core_ready_seen && port.rst_n)) begin
        @(posedge port.clk);
        waited++;
        if (waited > 100000)
          fail("core never became ready");
      end
    endtask

    task wait_ring_ready();
      while (!(port.rst_ring_n && port.ring_cycle - ring_rise_cycle > 4))
        @(posedge port.clk_ring);
    endtask

    // POWER-UP
    task power_up(int core_cycles = 20, int ring_cycles = 6);
      fork
        begin
          repeat (core_cycles) @(negedge port.clk);
          port.rst_n = 1'b1;
          core_rise_cycle = port.cycle;
        end
        begin
          repeat (ring_cycles) @(negedge port.clk_ring);
          port.rst_ring_n = 1'b1;
          ring_rise_cycle = port.ring_cycle;
        end
      join
      wait_core_ready();
      wait_ring_ready();
    endtask

    // END OF RUN

    task finish_run();
      drain();
      hold_requests = 1'b1;
      resp_ready_percent = 100;
      wait_cycles(64);
      if (flights.size() != 0)
        fail("responses outstanding at the end");
      wait_ring_idle();
      $display("responses %0d, requests %0d, cycles %0d", responses_taken, accepted_count, port.cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // FORCED CLEANING
    // A victim segment is built that holds only the records of one group among
    // filler versions already overwritten, while every other full segment is
    // full of live records. The filler set is 126 - group words, so the head
    // keeps two free words after the copies and no segment is opened during the
    // cleaning. The low-water mark is then raised to the free-segment count, which
    // starts exactly one cleaning, of the victim.

    logic [127:0] filler [$];
    logic [127:0] permanent [$];

    task fill_permanent(int salt, int segments = P_SEGMENTS);
      int words = segments * SEGMENT_WORDS - (model.head_segment * SEGMENT_WORDS + model.head_word);
      if (words < 0)
        fail("bench: store already past the permanent region");
      for (int i = 0; i < words; i++) begin
        permanent.push_back(spread_key(permanent.size(), salt));
        offer_set(permanent[$], one_word_length());
      end
      drain();
    endtask

    task make_fillers(int count, int salt);
      filler.delete();
      for (int i = 0; i < count; i++)
        filler.push_back(spread_key(2048 + i, salt));
    endtask

    task overwrite_fillers();
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      offer_set(filler[0], one_word_length());
      offer_set(filler[1], one_word_length());
      drain();
    endtask

    // With below_drop_mark, the low-water and drop marks are both set one
    // above the free-segment count, so every live record of the victim is
    // dropped instead of copied.
    task clean_once(int expected_moves, int expected_drops, int expected_checks, bit below_drop_mark = 1'b0);
      longint moves_before;
      longint drops_before;
      longint checks_before;
      int     free_before;
      int     waited = 0;

      snapshot();
      moves_before = snap_counter[COUNT_MOVES];
      drops_before = snap_counter[COUNT_DROPS];
      checks_before = snap_counter[COUNT_CHECKS];
      free_before = int'(snap_counter[COUNT_FREE_SEGMENTS]);
      if (free_before < 2 || free_before > 16)
        fail($sformatf("bench: %0d free segments, a forced cleaning needs 2 to 16", free_before));

      if (below_drop_mark) begin
        set_drop_mark(free_before + 1);
        set_low_water(free_before + 1);
      end else begin
        set_low_water(free_before);
      end
      do begin
        snapshot();
        waited++;
        if (waited > 200)
          fail("forced cleaning did not finish");
      end while (int'(snap_counter[COUNT_FREE_SEGMENTS]) <= free_before);
      set_low_water(4);
      if (below_drop_mark)
        set_drop_mark(2);

      if (snap_counter[COUNT_FREE_SEGMENTS] != 32'(free_before + 1))
        fail($sformatf("cleaning left %0d free segments, expected %0d", snap_counter[COUNT_FREE_SEGMENTS],
                       free_before + 1));
      if (snap_counter[COUNT_MOVES] - moves_before != 32'(expected_moves))
        fail($sformatf("cleaning moved %0d records, expected %0d", snap_counter[COUNT_MOVES] - moves_before,
                       expected_moves));
      if (snap_counter[COUNT_DROPS] - drops_before != 32'(expected_drops))
        fail($sformatf("cleaning dropped %0d records, expected %0d", snap_counter[COUNT_DROPS] - drops_before,
                       expected_drops));
      if (snap_counter[COUNT_CHECKS] - checks_before != 32'(expected_checks))
        fail($sformatf("cleaning checked %0d records, expected %0d", snap_counter[COUNT_CHECKS] - checks_before,
                       expected_checks));
      model.placement_exact = 1'b0;
    endtask

    // A thread woken by a clock edge may still see the cycle count of the edge
    // before, so the window opens one edge later than the count read here.
    function void count_window(int cycles);
      window_from = port.cycle + 1;
      window_to = window_from + cycles;
      window_accepts = 0;
    endfunction

    // TRAFFIC GENERATOR
    // Offers one request every interval cycles from the working set, SETs at
    // the given percentage, until stopped. Requests that the engine does not
    // take at once wait in order, so the accepted rate shows any back-pressure.

    logic [127:0] working [$];
    bit           generating = 1'b0;
    int           generate_interval = 1;
    int           generate_set_percent = 25;
    bit           generate_two_word = 1'b0;
    int           generator_epoch = 0;
    bit           generate_mixed_sizes = 1'b0;

    task generate_traffic(int epoch);
      int phase = 0;
      while (generating && epoch == generator_epoch) begin
        @(posedge port.clk);
        phase++;
        if (phase >= generate_interval) begin
          logic [127:0] key = working[random.below(working.size())];
          phase = 0;
          if (random.below(100) < generate_set_percent)
            offer_set(key, generate_mixed_sizes ? random.range(0, MAX_VALUE_BYTES) :
                           generate_two_word ? two_word_length() : one_word_length());
          else
            offer_get(key);
        end
      end
    endtask

    task start_traffic(int interval, int set_percent, bit two_word);
      generate_interval = interval;
      generate_set_percent = set_percent;
      generate_two_word = two_word;
      generating = 1'b1;
      generator_epoch++;
      fork
        generate_traffic(generator_epoch);
      join_none
    endtask

    task stop_traffic();
      generating = 1'b0;
      @(posedge port.clk);
      drain();
    endtask

    task wait_for_cleaning();
      int waited = 0;
      while (model.placement_exact) begin
        @(posedge port.clk);
        waited++;
        if (waited > 60000)
          fail("bench: traffic never brought the store to the low-water mark");
      end
    endtask

    // WORKLOAD AND TWO_WORD

    task run_workload(bit two_word);
      int     words = two_word ? 2 : 1;
      int     key_count = STORE_WORDS / 2 / words;
      int     latency = 0;
      longint moves_start;
      longint moves_end;
      longint stalls_start;
      longint stalls_end;
      real    rate;

      // FILL HALF THE STORE
      for (int i = 0; i < key_count; i++) begin
        working.push_back(random.wide128());
        offer_set(working[i], two_word ? two_word_length() : one_word_length());
      end
      drain();

      // GET HIT LATENCY, NOTHING ELSE IN FLIGHT
      if (!two_word) begin
        for (int i = 0; i < 8; i++) begin
          logic [127:0] key = working[random.below(key_count)];
          if (model.find_key(key) < 0)
            continue;
          offer_get(key);
          drain();
          expect_last(STATUS_HIT);
          if (last_latency > latency)
            latency = last_latency;
        end
        $display("FIGURE get_hit_latency %0d", latency);
      end

      // THE MIX UNTIL THE COMPACTOR HAS RUN A WHILE
      start_traffic(words, 25, two_word);
      watching_drops = 1'b1;
      fork
        watch_drops();
      join_none
      wait_for_cleaning();
      wait_cycles(4096);
      watching_drops = 1'b0;

      // MEASUREMENT WINDOW
      // Stall cycles are read before the window opens and after it closes,
      // moves from inside it.
      snapshot();
      stalls_start = snap_counter[COUNT_STALL_CYCLES];
      count_window(WINDOW_CYCLES);
      snapshot();
      moves_start = snap_counter[COUNT_MOVES];
      if (snap_counter[COUNT_DROPS] != 0)
        fail($sformatf("%0d DROPs before the window", snap_counter[COUNT_DROPS]));
      wait (port.cycle == window_to - 1000);
      snapshot();
      moves_end = snap_counter[COUNT_MOVES];
      wait (port.cycle >= window_to);
      snapshot();
      stalls_end = snap_counter[COUNT_STALL_CYCLES];
      stop_traffic();

      rate = real'(window_accepts) / real'(WINDOW_CYCLES);
      if (two_word) begin
        $display("FIGURE two_word_rate %0.4f", rate);
      end else begin
        $display("FIGURE one_word_rate %0.4f", rate);
      end

      // FINAL COUNTS
      snapshot();
      if (snap_counter[COUNT_DROPS] != 0)
        fail($sformatf("%0d DROPs during the workload", snap_counter[COUNT_DROPS]));
      if (moves_end == moves_start)
        fail("no record moved in the measurement window");
      $display("moves in window %0d, checks %0d, swap failures %0d, stall cycles %0d (%0d in the window)",
               moves_end - moves_start, snap_counter[COUNT_CHECKS], snap_counter[COUNT_SWAP_FAILURES],
               snap_counter[COUNT_STALL_CYCLES], stalls_end - stalls_start);

      // One-word SETs never wait for their place in this workload. Two-word
      // SETs can, behind a pad header.
      if (!two_word && stalls_end != stalls_start)
        fail($sformatf("stall cycles went from %0d to %0d across the measurement window", stalls_start,
                       stalls_end));
      check_counters_requests();
      wait_quiet_compactor();
      check_live_bytes();
    endtask

    // DROP WATCH
    bit watching_drops = 1'b0;

    task watch_drops();
      while (watching_drops) begin
        snapshot();
        if (snap_counter[COUNT_DROPS] != 0)
          fail($sformatf("%0d DROPs by the snapshot ending here, %0d free segments",
                         snap_counter[COUNT_DROPS], snap_counter[COUNT_FREE_SEGMENTS]));
      end
    endtask

    // With live records in every segment that is not free, a free count at the
    // low-water mark keeps the compactor copying whole segments for ever. The
    // store is first thinned by DROPs down to 16 free segments, and the
    // defaults then leave the compactor idle.
    task settle_store();
      int rounds = 0;
      set_drop_mark(16);
      set_low_water(16);
      do begin
        wait_cycles(400);
        snapshot();
        rounds++;
        if (rounds > 200)
          fail("store never reached 16 free segments under DROPs");
      end while (snap_counter[COUNT_FREE_SEGMENTS] < 16);
      set_low_water(4);
      set_drop_mark(2);
      wait_quiet_compactor();
    endtask

    // COMPACTOR IDLE
    task wait_quiet_compactor();
      logic [31:0] checks;
      int          rounds = 0;
      do begin
        checks = snap_counter[COUNT_CHECKS];
        wait_cycles(400);
        snapshot();
        rounds++;
        if (rounds > 100)
          fail("compactor never went idle");
      end while (snap_counter[COUNT_CHECKS] != checks);
    endtask

    // CLEANING DUE
    // At quiescence a cleaning is due while free segments are at or below the
    // low-water mark and a full segment holds 126 live words or fewer. Full
    // segments cannot be told from the head on the ring, so one segment that
    // is not free is allowed to hold that little.
    function bit cleaning_due();
      int candidates = 0;
      if (int'(snap_counter[COUNT_FREE_SEGMENTS]) > model.low_water)
        return 1'b0;
      foreach (snap_live[g])
        if (snap_live[g] <= (SEGMENT_WORDS - 2) * 32)
          candidates++;
      return candidates - int'(snap_counter[COUNT_FREE_SEGMENTS]) > 1;
    endfunction

    // COMPACTOR DONE
    // Fix-up counts must hold still over one interval with no cleaning due,
    // within the bound.
    task wait_compactor_done(int bound, output int waited);
      longint      start = port.cycle;
      logic [31:0] checks;
      logic [31:0] moves;
      logic [31:0] drops;

      snapshot();
      do begin
        checks = snap_counter[COUNT_CHECKS];
        moves = snap_counter[COUNT_MOVES];
        drops = snap_counter[COUNT_DROPS];
        wait_cycles(256);
        snapshot();
        if (port.cycle - start > bound)
          fail($sformatf("compactor not done %0d cycles after traffic stopped (%0d free segments)", bound,
                         snap_counter[COUNT_FREE_SEGMENTS]));
      end while (snap_counter[COUNT_CHECKS] != checks || snap_counter[COUNT_MOVES] != moves ||
                 snap_counter[COUNT_DROPS] != drops || cleaning_due());
      waited = int'(port.cycle - start);
    endtask

    // SET_ONLY

    task run_set_only();
      real rate;

      for (int i = 0; i < STORE_WORDS / 2; i++) begin
        working.push_back(random.wide128());
        offer_set(working[i], one_word_length());
      end
      drain();

      latest_only = 1'b1;
      start_traffic(1, 100, 1'b0);
      wait_for_cleaning();
      wait_cycles(2048);
      count_window(WINDOW_CYCLES);
      wait (port.cycle >= window_to);
      stop_traffic();
      rate = real'(window_accepts) / real'(WINDOW_CYCLES);
      $display("FIGURE set_only_rate %0.4f", rate);

      foreach (working[i])
        offer_get(working[i]);
      drain();
      wait_quiet_compactor();
      $display("drops %0d, moves %0d, stall cycles %0d, responses unlike the exact model %0d",
               snap_counter[COUNT_DROPS], snap_counter[COUNT_MOVES], snap_counter[COUNT_STALL_CYCLES], divergences);
      if (snap_counter[COUNT_DROPS] == 0 && divergences != 0)
        fail($sformatf("%0d responses differ from the model with no DROP", divergences));
      check_live_bytes(snap_counter[COUNT_DROPS] == 0);
    endtask

    // BUCKETS

    task run_buckets();
      logic [127:0] key [16];
      logic [127:0] last_slot_key [10];
      logic [127:0] rewritten [16];
      logic [127:0] alias_key;
      logic [127:0] hot;
      real          rate;
      logic [31:0]  checks;

      // ONE BUCKET BACK TO BACK
      // Every key has its own length, so freed_length names each victim.
      for (int i = 0; i < 16; i++)
        key[i] = key_at(1, 77, 12'(100 + 7 * i));
      alias_key = alias_of(key[2]);
      for (int i = 0; i < 8; i++)
        offer_set(key[i], i);
      offer_get(key[0]);
      offer_get(key[3]);
      offer_get(key[5]);
      offer_get(alias_key);
      offer_set(key[8], 8);
      offer_set(key[9], 9);
      offer_get(key[1]);
      offer_set(key[10], 10);
      offer_set(key[11], 11);
      offer_set(key[12], 12);
      for (int i = 0; i < 13; i++)
        offer_get(key[i]);
      offer_set(alias_key, 20);
      offer_get(key[2]);
      offer_get(alias_key);
      offer_set(key[2], 30);
      offer_get(alias_key);
      offer_get(key[2]);
      drain();

      // VICTIM IN THE LAST SLOT
      // Slots 0 to 6 are read up to count 3, so slot 7 is the only slot at
      // count 1 and none is at 0. Both SETs that follow must evict slot 7.
      for (int i = 0; i < 10; i++)
        last_slot_key[i] = key_at(1, 78, 12'(300 + i));
      for (int i = 0; i < 8; i++)
        offer_set(last_slot_key[i], i + 1);
      for (int i = 0; i < 7; i++)
        offer_get(last_slot_key[i]);
      offer_set(last_slot_key[8], 20);
      offer_set(last_slot_key[9], 21);
      for (int i = 0; i < 10; i++)
        offer_get(last_slot_key[i]);
      drain();

      // ONE BUCKET, RANDOM, WITH BACK-PRESSURE
      resp_ready_percent = 60;
      for (int i = 0; i < 600; i++) begin
        int pick = random.below(16);
        if (random.chance(45))
          offer_set(key[pick], random.range(0, MAX_VALUE_BYTES));
        else
          offer_get(key[pick]);
      end
      drain();
      resp_ready_percent = 100;

      // WRITE-BUFFER SEQUENCE OF R3
      for (int spacing = 0; spacing < 4; spacing++) begin
        for (int others = 1; others <= 3; others++) begin
          logic [127:0] target = key_at(2, 40 + spacing, 12'(others));
          offer_set(target, random.range(0, MAX_VALUE_BYTES));
          for (int i = 0; i < others; i++)
            offer_set(key_at(2, 100 + 10 * spacing + i, 12'(others)), random.range(0, MAX_VALUE_BYTES));
          offer_get(key_at(2, 200 + spacing, 12'(others)));
          for (int i = 0; i < spacing; i++)
            offer_get(key_at(0, i, 12'h001));
          offer_set(target, random.range(0, MAX_VALUE_BYTES));
          offer_get(target);
          for (int i = 0; i < 4; i++)
            offer_get(key_at(3, i, 12'h002));
        end
      end
      drain();

      // HOT KEY AT ONE REQUEST A CYCLE
      hot = key_at(3, 123, 12'h0AB);
      for (int i = 0; i < 4096; i++) begin
        if (i % 4 == 0)
          offer_set(hot, random.range(0, MAX_VALUE_BYTES));
        else
          offer_get(hot);
      end
      wait_cycles(1024);
      count_window(2048);
      wait (port.cycle >= window_to);
      rate = real'(window_accepts) / 2048.0;
      $display("FIGURE hot_key_rate %0.4f", rate);
      if (window_accepts != 2048)
        fail($sformatf("hot key took %0d requests in 2048 cycles", window_accepts));
      drain();

      // HOT KEY IN THE OTHER SHARDS
      // One-word records keep the store above the low-water mark, so that no
      // fix-up takes a turn in the hot shard, and need no pad header, so that
      // no SET waits at dispatch for its place.
      for (int shard = 0; shard < SHARDS - 1; shard++) begin
        hot = key_at(shard, 123, 12'h0AB);
        for (int i = 0; i < 1024; i++) begin
          if (i % 4 == 0)
            offer_set(hot, one_word_length());
          else
            offer_get(hot);
        end
        wait_cycles(256);
        count_window(512);
        wait (port.cycle >= window_to);
        if (window_accepts != 512)
          fail($sformatf("hot key in shard %0d took %0d requests in 512 cycles", shard, window_accepts));
        drain();
      end

      // TWO WRITE-BACKS, THEN TWO FORWARDED LOOKUPS
      // Each group of four is a SET to one bucket, a SET to the next and two
      // misses in that next bucket. The misses skip their reads, and their
      // port cycles drain both buffer entries, oldest first, so the shard
      // keeps one request a cycle. Buckets come back only after 8 groups.
      for (int i = 0; i < 16; i++)
        rewritten[i] = key_at(2, 150 + i, 12'h3C0);
      for (int group = 0; group < 384; group++) begin
        offer_set(rewritten[(2 * group) % 16], one_word_length());
        offer_set(rewritten[(2 * group + 1) % 16], one_word_length());
        offer_get(key_at(2, 150 + (2 * group + 1) % 16, 12'h3C1));
        offer_get(key_at(2, 150 + (2 * group + 1) % 16, 12'h3C2));
      end
      wait_cycles(256);
      count_window(1024);
      wait (port.cycle >= window_to);
      if (window_accepts != 1024)
        fail($sformatf("two write-backs and two forwarded lookups took %0d requests in 1024 cycles",
                       window_accepts));
      drain();

      // LOOKUPS TO DIFFERENT BUCKETS OF ONE SHARD
      for (int i = 0; i < 512; i++)
        offer_get(key_at(1, i % BUCKETS, 12'(i)));
      for (int i = 0; i < 256; i++) begin
        offer_set(key_at(1, i, 12'h7FF), random.range(0, MAX_VALUE_BYTES));
        offer_get(key_at(1, (i + 128) % BUCKETS, 12'h7FF));
      end
      drain();

      // SEQUENCES WITH THE COMPACTOR IDLE
      for (int round = 0; round < 8; round++)
        bucket_sequences(round % SHARDS, 8 * round, 12'h800 + 12'(16 * round));

      // SEQUENCES WHILE FIX-UPS WAIT
      // Live records in 16 segments and a low-water mark of 16 keep the
      // compactor cleaning segments of live records, so every shard keeps a
      // stream of CHECKs and MOVEs in its fix-up queue.
      working.delete();
      for (int i = 0; i < 16 * SEGMENT_WORDS; i++) begin
        working.push_back(spread_key(i, 9));
        offer_set(working[i], one_word_length());
      end
      drain();
      set_low_water(16);
      snapshot();
      checks = snap_counter[COUNT_CHECKS];
      for (int round = 0; round < 32; round++)
        bucket_sequences(round % SHARDS, 64 + 4 * round, 12'hA00 + 12'(16 * round));
      snapshot();
      if (snap_counter[COUNT_CHECKS] == checks)
        fail("no CHECK was answered during the bucket sequences");
      $display("checks during the bucket sequences %0d", snap_counter[COUNT_CHECKS] - checks);
      set_low_water(4);
      wait_quiet_compactor();
      if (snap_counter[COUNT_DROPS] != 0)
        fail($sformatf("%0d DROPs with the store half empty", snap_counter[COUNT_DROPS]));
      check_counters_requests();
      check_live_bytes();

      fixup_turn();
      check_beside_full_buffer();
    endtask

    task wait_offered();
      while (pending.size() != 0 || port.req_valid)
        @(posedge port.clk);
    endtask

    // FIX-UP TURN
    // The response port is held until the first two CHECKs of a forced
    // cleaning wait in shards 1 and 2 behind queued requests, with every
    // result credit spent. Credits then come back one at a time, and each
    // CHECK must issue after exactly three requests. The checked key's SET is
    // third in shard 1, so that CHECK is answered CHECK_DEAD, and fourth in
    // shard 2, so the MOVE that follows CHECK_LIVE there fails.
    task fixup_turn();
      logic [127:0] third;
      logic [127:0] fourth;
      logic [31:0]  checks_before;
      logic [31:0]  failures_before;
      logic [31:0]  drops_before;
      logic [31:0]  checks_seen;
      int           free_before;
      int           waited = 0;

      // VICTIM WITH BOTH KEYS AT ITS START
      reset_engine();
      fill_permanent(5);
      third = key_at(1, 30, 12'hE01);
      fourth = key_at(2, 30, 12'hE02);
      make_fillers(SEGMENT_WORDS - 4, 6);
      offer_set(third, 7);
      offer_set(fourth, 9);
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      drain();
      overwrite_fillers();
      snapshot();
      checks_before = snap_counter[COUNT_CHECKS];
      failures_before = snap_counter[COUNT_SWAP_FAILURES];
      drops_before = snap_counter[COUNT_DROPS];
      free_before = int'(snap_counter[COUNT_FREE_SEGMENTS]);

      // RESPONSE PORT HELD
      // Misses in shard 3, as many as its queue and its buffer at the top
      // hold, fill the response stage and the rest wait behind it. No result
      // of shards 1 and 2 can then leave the top's buffers.
      resp_ready_percent = 0;
      for (int i = 0; i < SHARD_QUEUE_DEPTH + CHAN_BUFFER_DEPTH; i++)
        offer_get(key_at(3, 40 + i, 12'hE03));
      wait_offered();
      wait_cycles(100);

      // REQUESTS BEHIND SPENT CREDITS
      for (int i = 0; i < CHAN_BUFFER_DEPTH + 4; i++)
        if (i == CHAN_BUFFER_DEPTH + 2)
          offer_set(third, 11);
        else
          offer_get(key_at(1, 60 + i, 12'hE04));
      for (int i = 0; i < CHAN_BUFFER_DEPTH + 5; i++)
        if (i == CHAN_BUFFER_DEPTH + 3)
          offer_set(fourth, 10);
        else
          offer_get(key_at(2, 60 + i, 12'hE04));
      wait_offered();
      wait_cycles(100);

      // CLEANING UNTIL THE COMPACTOR WAITS
      // CHECKs to shards 1 to 3 stay unanswered, so the compactor stops on
      // their fix-up credits and the count of CHECKs sent settles.
      set_low_water(free_before);
      do begin
        checks_seen = snap_counter[COUNT_CHECKS];
        snapshot();
        waited++;
        if (waited > 50)
          fail("the forced cleaning never settled while the response port was held");
      end while (snap_counter[COUNT_CHECKS] - checks_before < 2 || snap_counter[COUNT_CHECKS] != checks_seen);
      $display("fix-up turn: %0d CHECKs sent before the release", snap_counter[COUNT_CHECKS] - checks_before);

      // RELEASE
      resp_ready_percent = 100;
      drain();
      waited = 0;
      do begin
        snapshot();
        waited++;
        if (waited > 200)
          fail("forced cleaning did not finish");
      end while (int'(snap_counter[COUNT_FREE_SEGMENTS]) <= free_before);
      set_low_water(4);
      model.placement_exact = 1'b0;

      if (snap_counter[COUNT_CHECKS] - checks_before != 32'(SEGMENT_WORDS))
        fail($sformatf("cleaning checked %0d records, expected %0d", snap_counter[COUNT_CHECKS] - checks_before,
                       SEGMENT_WORDS));
      if (snap_counter[COUNT_SWAP_FAILURES] - failures_before != 32'd1)
        fail($sformatf("%0d MOVEs failed, expected 1 (the CHECK goes after three requests)",
                       snap_counter[COUNT_SWAP_FAILURES] - failures_before));
      if (snap_counter[COUNT_DROPS] != drops_before)
        fail("DROP sent with the store half empty");

      offer_get(third);
      offer_get(fourth);
      drain();
      wait_quiet_compactor();
      check_counters_requests();
      check_live_bytes();
    endtask

    // CHECK IN STAGE 5 BESIDE A FULL BUFFER
    // Shard 0 is stopped with its result credits spent and seven requests
    // queued, while the first two CHECKs of a forced cleaning, both for one
    // bucket, wait behind them. Credits then come back one a cycle. The first
    // CHECK issues after a miss and two SETs, whose write-backs take both
    // buffer entries. A CHECK writes nothing back, so the miss behind it still
    // reads, and the second CHECK waits for three more requests. The second of
    // these rewrites its key, so that CHECK is answered CHECK_DEAD.
    task check_beside_full_buffer();
      logic [127:0] live_key;
      logic [127:0] rewritten_key;
      logic [31:0]  checks_before;
      logic [31:0]  moves_before;
      logic [31:0]  failures_before;
      logic [31:0]  checks_seen;
      int           free_before;
      int           waited = 0;

      // VICTIM WITH BOTH KEYS AT ITS START
      reset_engine();
      fill_permanent(13);
      live_key = key_at(0, 50, 12'hC01);
      rewritten_key = key_at(0, 50, 12'hC02);
      make_fillers(SEGMENT_WORDS - 4, 14);
      offer_set(live_key, 3);
      offer_set(rewritten_key, 6);
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      drain();
      overwrite_fillers();
      snapshot();
      checks_before = snap_counter[COUNT_CHECKS];
      moves_before = snap_counter[COUNT_MOVES];
      failures_before = snap_counter[COUNT_SWAP_FAILURES];
      free_before = int'(snap_counter[COUNT_FREE_SEGMENTS]);

      // SHARD 0 STOPPED
      // Its misses fill the response places and then its buffer at the top.
      resp_ready_percent = 0;
      for (int i = 0; i < RESPONSE_PLACES + CHAN_BUFFER_DEPTH; i++)
        offer_get(key_at(0, 100 + i, 12'hC03));
      wait_offered();
      wait_cycles(100);

      // QUEUED REQUESTS
      offer_get(key_at(0, 60, 12'hC04));
      offer_set(key_at(0, 61, 12'hC04), 2);
      offer_set(key_at(0, 62, 12'hC04), 4);
      offer_get(key_at(0, 63, 12'hC04));
      offer_set(rewritten_key, 8);
      offer_get(key_at(0, 64, 12'hC04));
      offer_get(key_at(0, 65, 12'hC04));
      wait_offered();
      wait_cycles(100);

      // CLEANING UNTIL THE COMPACTOR WAITS
      set_low_water(free_before);
      do begin
        checks_seen = snap_counter[COUNT_CHECKS];
        snapshot();
        waited++;
        if (waited > 50)
          fail("the forced cleaning never settled while shard 0 was stopped");
      end while (snap_counter[COUNT_CHECKS] - checks_before < 2 || snap_counter[COUNT_CHECKS] != checks_seen);

      // RELEASE
      // The head has one word left for the copy, so the end of the cleaning
      // is found from the CHECK count and a quiet compactor.
      resp_ready_percent = 100;
      drain();
      waited = 0;
      do begin
        snapshot();
        waited++;
        if (waited > 200)
          fail("forced cleaning did not check every record");
      end while (snap_counter[COUNT_CHECKS] - checks_before < 32'(SEGMENT_WORDS));
      wait_quiet_compactor();
      set_low_water(4);
      model.placement_exact = 1'b0;

      if (snap_counter[COUNT_CHECKS] - checks_before != 32'(SEGMENT_WORDS))
        fail($sformatf("cleaning checked %0d records, expected %0d", snap_counter[COUNT_CHECKS] - checks_before,
                       SEGMENT_WORDS));
      if (snap_counter[COUNT_MOVES] - moves_before != 32'd1 || snap_counter[COUNT_SWAP_FAILURES] != failures_before)
        fail($sformatf("cleaning moved %0d records with %0d swap failures, expected 1 and 0 %s",
                       snap_counter[COUNT_MOVES] - moves_before, snap_counter[COUNT_SWAP_FAILURES] - failures_before,
                       "(the second CHECK goes after the SET of its key)"));
      if (snap_counter[COUNT_FREE_SEGMENTS] != 32'(free_before + 1))
        fail($sformatf("cleaning left %0d free segments, expected %0d", snap_counter[COUNT_FREE_SEGMENTS],
                       free_before + 1));

      model.moved(live_key);
      offer_get(live_key);
      offer_get(rewritten_key);
      drain();
      wait_quiet_compactor();
      check_counters_requests();
      check_live_bytes();
    endtask

    // Three write-back patterns offered one a cycle into one shard. Buckets
    // base to base + 7 and tags tag to tag + 11 are used.
    task bucket_sequences(int shard, int base, logic [11:0] tag);
      logic [127:0] key [12];
      for (int i = 0; i < 12; i++)
        key[i] = key_at(shard, (base + i % 8) % BUCKETS, tag + 12'(i));

      // THREE WRITE-BACKS, THEN A FOURTH BUCKET
      offer_set(key[3], one_word_length());
      drain();
      offer_set(key[0], two_word_length());
      offer_set(key[1], one_word_length());
      offer_set(key[2], two_word_length());
      offer_get(key[3]);
      offer_set(key[8], one_word_length());
      offer_set(key[9], one_word_length());
      offer_set(key[10], two_word_length());
      offer_get(key[11]);
      for (int i = 0; i < 4; i++)
        offer_get(key[i]);
      for (int i = 8; i < 11; i++)
        offer_get(key[i]);
      drain();

      // REPEATED SET, MISS, SET AND GET
      offer_set(key[4], one_word_length());
      offer_set(key[5], one_word_length());
      offer_set(key[5], two_word_length());
      offer_get(key[6]);
      offer_set(key[7], one_word_length());
      offer_get(key[7]);
      offer_get(key[4]);
      offer_get(key[5]);
      drain();

      // WRITE BUFFER ORDER
      offer_set(key[0], one_word_length());
      offer_set(key[1], two_word_length());
      offer_set(key[2], one_word_length());
      offer_get(key[11]);
      offer_set(key[0], two_word_length());
      offer_get(key[0]);
      drain();
    endtask

    // GETS AGAINST A MOVE
    bit hammering = 1'b0;

    // One GET every other cycle leaves each bank idle cycles for the
    // compactor's header reads.
    task hammer_gets(logic [127:0] key);
      while (hammering) begin
        if (pending.size() == 0)
          offer_get(key);
        repeat (2) @(posedge port.clk);
      end
    endtask

    // EVICTION

    task run_eviction();
      logic [127:0] reader;
      logic [127:0] fresh [$];
      logic [127:0] first;
      logic [127:0] padded;

      // READ-ONLY KEY THROUGH FIVE CLEANINGS OF ITS SEGMENT
      reader = spread_key(3000, 3);
      make_fillers(125, 2);
      fill_permanent(1);
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      offer_set(reader, 12);
      drain();
      for (int round = 1; round <= 5; round++) begin
        overwrite_fillers();
        for (int i = 0; i < 3; i++)
          offer_get(reader);
        drain();
        expect_last(STATUS_HIT);
        hammering = 1'b1;
        fork
          hammer_gets(reader);
        join_none
        clean_once(1, 0, SEGMENT_WORDS);
        hammering = 1'b0;
        drain();
        model.moved(reader);
        offer_get(reader);
        drain();
        expect_last(STATUS_HIT);
        check_live_bytes();
      end

      // DROPS BELOW THE DROP MARK
      set_drop_mark(16);
      set_low_water(16);
      latest_only = 1'b1;
      foreach (permanent[i])
        working.push_back(permanent[i]);
      working.push_back(reader);
      for (int i = 0; i < 2600; i++) begin
        fresh.push_back(random.wide128());
        working.push_back(fresh[i]);
        offer_set(fresh[i], one_word_length());
        offer_get(working[random.below(working.size())]);
      end
      drain();
      foreach (working[i])
        offer_get(working[i]);
      drain();

      settle_store();
      $display("drops %0d, moves %0d, evictions %0d", snap_counter[COUNT_DROPS], snap_counter[COUNT_MOVES],
               snap_counter[COUNT_EVICTIONS]);
      if (snap_counter[COUNT_DROPS] == 0)
        fail("the store never fell below the drop mark");
      check_live_bytes(1'b0);

      // WHOLE VICTIM DROPPED AT A DROP MARK OF 10
      // Segments 0 to 20 hold live records and segment 21 two more among
      // overwritten fillers. With the head in segment 22, nine segments are
      // free, one below the marks. The first of the two is a key of shard 1
      // whose older version at pointer 0 holds slot 0 of its bucket.
      reset_engine();
      latest_only = 1'b0;
      first = key_at(1, 200, 12'hE21);
      offer_set(first, 4);
      drain();
      fill_permanent(7, 21);
      make_fillers(SEGMENT_WORDS - 4, 8);
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      fresh.push_back(first);
      offer_set(first, 9);
      fresh.push_back(spread_key(3101, 8));
      offer_set(fresh[$], 10);
      drain();
      overwrite_fillers();
      clean_once(0, 2, SEGMENT_WORDS, 1'b1);
      for (int i = 0; i < 2; i++) begin
        model.dropped(fresh[$ - i]);
        offer_get(fresh[$ - i]);
      end
      drain();
      snapshot();
      check_counters_requests();
      check_live_bytes();

      // DEAD RECORD AT POINTER 0 AGAINST AN EMPTIED SLOT 0
      // The DROP left slot 0 of that bucket all zero, so its pointer field
      // reads 0. Segment 0 is next, with one live record fewer than the other
      // full segments, and its dead first record must be checked dead.
      clean_once(0, SEGMENT_WORDS - 1, SEGMENT_WORDS, 1'b1);
      for (int i = 0; i < SEGMENT_WORDS - 1; i++)
        model.dropped(permanent[i]);
      offer_get(first);
      offer_get(permanent[0]);
      offer_get(permanent[SEGMENT_WORDS - 1]);
      drain();
      snapshot();
      check_counters_requests();
      check_live_bytes();

      // SEGMENT 24 AS THE VICTIM
      // Segments 0 to 23 stay full of live records while segment 24 is
      // cleaned, and their live bytes must not change.
      reset_engine();
      fill_permanent(9, 24);
      make_fillers(SEGMENT_WORDS - 3, 10);
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      reader = spread_key(3102, 10);
      offer_set(reader, 5);
      drain();
      overwrite_fillers();
      clean_once(1, 0, SEGMENT_WORDS);
      model.moved(reader);
      offer_get(reader);
      drain();
      expect_last(STATUS_HIT);
      snapshot();
      check_counters_requests();
      check_live_bytes();

      // PAD WRITTEN BEHIND A STREAM OF READS
      // One key takes the first 127 words of segment 15, and a two-word
      // version of it then leaves a pad in the last word. GETs of the record
      // at pointer 1 keep bank 1 busy one a cycle around that SET, so the pad
      // waits for its bank. The word still holds a record header from the
      // case above, and the cleaning must find only the 127 dead versions.
      reset_engine();
      fill_permanent(11, 15);
      padded = spread_key(3104, 11);
      for (int i = 0; i < SEGMENT_WORDS - 1; i++)
        offer_set(padded, one_word_length());
      drain();
      for (int i = 0; i < 24; i++)
        offer_get(permanent[1]);
      offer_set(padded, two_word_length());
      for (int i = 0; i < 8; i++)
        offer_get(permanent[1]);
      drain();
      if (model.padded_sets != 1 || model.head_segment != 16)
        fail($sformatf("bench: %0d pads, head in segment %0d before the padded victim", model.padded_sets,
                       model.head_segment));
      clean_once(0, 0, SEGMENT_WORDS - 1);
      offer_get(padded);
      drain();
      expect_last(STATUS_HIT);
      snapshot();
      check_counters_requests();
      check_live_bytes();
    endtask

    // FULL_STORE

    task store_burst(int count);
      logic [127:0] fresh;
      logic [127:0] probe;
      for (int i = 0; i < count; i++) begin
        fresh = random.wide128();
        working.push_back(fresh);
        offer_set(fresh, one_word_length());
        if (i % 8 == 0)
          offer_get(working[random.below(working.size())]);
      end
      drain();

      // SERVICE RESUMES
      probe = random.wide128();
      offer_set(probe, 5);
      offer_get(probe);
      drain();
      expect_last(STATUS_HIT);
    endtask

    // Segment 0 keeps two live records at its end and segments 1 to 28 hold
    // only live records. Two-word SETs offered one a cycle then keep both banks
    // busy, so the cleaning of segment 0, which starts when the head opens
    // segment 29, gets its bank cycles mostly once segments 29 and 30 are full
    // and SETs stall. Its copies then have to open the reserve.
    task reserve_cleaning();
      logic [127:0] keeper [2];
      logic [127:0] fill [$];
      logic [127:0] fresh;
      int           index = 0;
      int           live_before [SEGMENTS];
      logic [31:0]  checks_before;
      logic [31:0]  moves_before;
      logic [31:0]  drops_before;

      set_low_water(2);
      set_drop_mark(1);
      for (int i = 0; i < SEGMENT_WORDS - 2; i++) begin
        fill.push_back(spread_key(index++, 12));
        offer_set(fill[i], one_word_length());
      end
      keeper[0] = spread_key(index++, 12);
      keeper[1] = spread_key(index++, 12);
      offer_set(keeper[0], 9);
      offer_set(keeper[1], 11);
      foreach (fill[i])
        offer_set(fill[i], one_word_length());
      while (index < 29 * SEGMENT_WORDS - 1 - (SEGMENT_WORDS - 2))
        offer_set(spread_key(index++, 12), one_word_length());
      drain();
      if (!model.placement_exact || model.head_segment != 28 || model.head_word != SEGMENT_WORDS - 1)
        fail($sformatf("bench: head at segment %0d word %0d before the reserve case", model.head_segment,
                       model.head_word));
      snapshot();
      check_counters_exact();
      check_live_bytes();

      for (int i = 0; i < 3 * SEGMENT_WORDS / 2 - 1; i++) begin
        fresh = random.wide128();
        working.push_back(fresh);
        offer_set(fresh, two_word_length());
      end
      offer_get(keeper[0]);
      offer_get(keeper[1]);
      drain();
      snapshot();
      $display("reserve case: stall cycles %0d, moves %0d, drops %0d, free segments %0d",
               snap_counter[COUNT_STALL_CYCLES], snap_counter[COUNT_MOVES], snap_counter[COUNT_DROPS],
               snap_counter[COUNT_FREE_SEGMENTS]);
      if (snap_counter[COUNT_STALL_CYCLES] == 0)
        fail("SETs never waited for a segment, so the reserve was never the only free segment");
      if (snap_counter[COUNT_MOVES] == 0)
        fail("no record was moved in the reserve case");

      // LAST SEGMENT AS THE VICTIM
      // The reserve that the copy opened is segment 31, and the SETs above
      // leave its last word open. The last two-word key is rewritten as a
      // one-word record into that word. Segment 31 is then full with 126 live
      // words, against 127 in segment 28 (pad at its end) and 128 in every
      // other full segment. Its 65 headers give 65 CHECKs, one of them dead.
      // With one free segment, the first live record opens segment 0 and
      // every later one is dropped.
      live_before = snap_live;
      checks_before = snap_counter[COUNT_CHECKS];
      moves_before = snap_counter[COUNT_MOVES];
      drops_before = snap_counter[COUNT_DROPS];
      if (snap_counter[COUNT_FREE_SEGMENTS] != 1 || live_before[0] != 0 || live_before[31] != 127 * 32)
        fail($sformatf("bench: %0d free segments, live bytes %0d in segment 0 and %0d in segment 31",
                       snap_counter[COUNT_FREE_SEGMENTS], live_before[0], live_before[31]));
      fresh = working[$];
      offer_set(fresh, 5);
      offer_get(fresh);
      offer_get(keeper[0]);
      offer_get(keeper[1]);
      drain();
      wait_quiet_compactor();
      if (snap_live[31] != 0)
        fail($sformatf("segment 31 with the fewest live bytes was not cleaned, %0d live bytes left", snap_live[31]));
      for (int g = 1; g < SEGMENTS - 1; g++)
        if (snap_live[g] != live_before[g])
          fail($sformatf("segment %0d changed from %0d to %0d live bytes while segment 31 was the victim", g,
                         live_before[g], snap_live[g]));
      if (snap_live[0] != 32 && snap_live[0] != 64)
        fail($sformatf("segment 0 holds %0d live bytes after one copy", snap_live[0]));
      if (snap_counter[COUNT_FREE_SEGMENTS] != 1)
        fail($sformatf("%0d free segments after segment 31 was cleaned, expected 1",
                       snap_counter[COUNT_FREE_SEGMENTS]));
      if (snap_counter[COUNT_CHECKS] - checks_before != 32'd65 || snap_counter[COUNT_MOVES] - moves_before != 32'd1 ||
          snap_counter[COUNT_DROPS] - drops_before != 32'd63)
        fail($sformatf("segment 31 gave %0d CHECKs, %0d MOVEs and %0d DROPs, expected 65, 1 and 63",
                       snap_counter[COUNT_CHECKS] - checks_before, snap_counter[COUNT_MOVES] - moves_before,
                       snap_counter[COUNT_DROPS] - drops_before));
    endtask

    task run_full_store();
      latest_only = 1'b1;
      reserve_cleaning();

      set_low_water(0);
      set_drop_mark(0);
      store_burst(STORE_WORDS + 512);

      set_low_water(32'hFFFF_FFFF);
      set_drop_mark(32'd17);
      store_burst(2048);

      set_low_water(2);
      set_drop_mark(16);
      store_burst(1024);

      for (int i = 0; i < 1024; i++)
        offer_get(working[random.below(working.size())]);
      drain();
      settle_store();
      $display("drops %0d, moves %0d, stall cycles %0d", snap_counter[COUNT_DROPS], snap_counter[COUNT_MOVES],
               snap_counter[COUNT_STALL_CYCLES]);
      if (snap_counter[COUNT_DROPS] == 0)
        fail("the store never filled");
      check_live_bytes(1'b0);
    endtask

    // ECC

    task arm_injection(int lane, logic [31:0] data_flips, logic [6:0] check_flips);
      logic [31:0] control;
      frame_t      result;
      int          tries = 0;
      write_register(REG_INJECT_DATA, data_flips);
      do begin
        ring_access(1'b1, NODE_CONTROL, REG_INJECT_CTRL, 32'h0001_0000 | (32'(lane) << 8) | 32'(check_flips), result);
        tries++;
        if (tries > 100)
          fail("arming write never acknowledged");
      end while (!result.ack);
      read_register(NODE_CONTROL, REG_INJECT_CTRL, control);
      if (control != (32'h0001_0000 | (32'(lane) << 8) | 32'(check_flips)))
        fail($sformatf("injection control reads %h after arming", control));

      // ARMED FIELDS ARE LOCKED
      expect_no_ack(1'b1, NODE_CONTROL, REG_INJECT_DATA);
      expect_no_ack(1'b1, NODE_CONTROL, REG_INJECT_CTRL);
      expect_register(NODE_CONTROL, REG_INJECT_DATA, data_flips);
      expect_register(NODE_CONTROL, REG_INJECT_CTRL, control);
      model.arm_injection(lane, $countones(data_flips) + $countones(check_flips));
    endtask

    // The taken handshake crosses back into the ring domain, so the arm bit
    // can read 1 for a few ring cycles after the SET's response.
    task expect_injection_used();
      logic [31:0] control;
      int          reads = 0;
      do begin
        read_register(NODE_CONTROL, REG_INJECT_CTRL, control);
        reads++;
        if (reads > 20)
          fail("injection still armed 20 reads after the SET");
      end while (control[16]);
    endtask

    task injected_set(logic [127:0] key, int length, int lane, logic [31:0] data_flips,
                                logic [6:0] check_flips);
      arm_injection(lane, data_flips, check_flips);
      offer_set(key, length);
      drain();
      expect_injection_used();
    endtask

    task run_ecc();
      logic [127:0] key;
      logic [127:0] alias_key;
      logic [127:0] bucket_key [9];
      logic [127:0] group [5];
      int           lanes [10] = '{0, 0, 2, 3, 5, 6, 7, 7, 1, 4};
      logic [31:0]  data_flips [10] = '{32'h0000_0020, 32'h0010_0008, 32'h0, 32'h0000_0001, 32'h0000_0100,
                                        32'h8000_4000, 32'h0100_0000, 32'h0000_0003, 32'h0000_0000, 32'h0001_0000};
      logic [6:0]   check_flips [10] = '{7'h00, 7'h00, 7'h10, 7'h40, 7'h00, 7'h00, 7'h00, 7'h00, 7'h03, 7'h00};
      logic [31:0]  class_data [27] = '{
        32'h0000_0001, 32'h0000_2000, 32'h0000_0002, 32'h0000_0004, 32'h0000_0008,     // columns 0B 0E 13 23 43
        32'h0000_0400, 32'h0000_0800, 32'h0000_1000, 32'h0400_0000, 32'h8000_0000,     // columns 31 51 61 54 70
        32'h0, 32'h0, 32'h0, 32'h0,                                                     // check bits
        32'h0000_0006, 32'h0000_0003, 32'h0000_0009, 32'h0000_0011, 32'h0000_000A,     // syndromes 30 18 48 06 50
        32'h0000_000C, 32'h0040_0002, 32'h0, 32'h0, 32'h8000_0000,                      // syndromes 60 0F 03 50 30
        32'h0000_1000, 32'h0000_0001, 32'h0000_0001};                                   // syndromes 62 07 19
      logic [6:0]   class_check [27] = '{
        7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00,
        7'h01, 7'h08, 7'h10, 7'h40,
        7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h00, 7'h03, 7'h50, 7'h40,
        7'h03, 7'h0C, 7'h12};

      // EACH LANE CLASS, SINGLE AND DOUBLE, ONE-WORD AND TWO-WORD RECORDS
      for (int i = 0; i < 10; i++) begin
        for (int size = 0; size < 2; size++) begin
          key = key_at(i % SHARDS, 20 + i, 12'(size + 1));
          alias_key = alias_of(key);
          injected_set(key, size ? two_word_length() : random.range(0, 6), lanes[i], data_flips[i],
                       check_flips[i]);
          offer_get(key);
          offer_get(alias_key);
          offer_get(key);
          drain();
        end
      end
      snapshot();
      check_counters_exact();
      check_live_bytes();

      // AN UNCORRECTABLE GET STILL SETS THE CLOCK BITS
      for (int i = 0; i < 9; i++)
        bucket_key[i] = key_at(3, 9, 12'(50 + i));
      injected_set(bucket_key[0], 0, 6, 32'h0000_0005, 7'h00);
      for (int i = 1; i < 8; i++)
        offer_set(bucket_key[i], i);
      offer_get(bucket_key[0]);
      offer_set(bucket_key[8], 8);
      for (int i = 0; i < 9; i++)
        offer_get(bucket_key[i]);
      drain();

      // SYNDROME CLASSES ON BOTH BANKS
      // Each pattern goes into lane 0 of two records in a row, one on each
      // bank. The single flips split their syndrome weight between bits 3:0
      // and 6:4 in every way a column or a check bit can, the even patterns
      // cover both halves, and the three triples give the weight-3 syndromes
      // that no column uses (07, 19 and 62).
      for (int i = 0; i < 27; i++) begin
        for (int bank = 0; bank < 2; bank++) begin
          key = key_at((i + bank) % SHARDS, 100 + i, 12'h0D0 + 12'(bank));
          injected_set(key, random.range(0, 12), 0, class_data[i], class_check[i]);
          offer_get(key);
          drain();
        end
      end
      snapshot();
      check_counters_exact();
      check_live_bytes();

      // A FORCED MOVE OF DAMAGED RECORDS
      // The two unreadable headers belong to keys whose bits 95:0 are each
      // other's inverse, so that every one of those key bits takes both values
      // in the compactor's hash.
      for (int i = 0; i < 4; i++)
        group[i] = spread_key(3000 + i, 3);
      group[4] = key_for_hash(~group[1], hash_fields(2, 201, 12'hE55), 10'(random.next()));
      make_fillers(126 - 5, 2);
      fill_permanent(1);
      foreach (filler[i])
        offer_set(filler[i], one_word_length());
      drain();
      injected_set(group[0], 10, 6, 32'h0000_0900, 7'h00);
      injected_set(group[1], 4, 0, 32'h0002_0001, 7'h00);
      injected_set(group[2], 8, 0, 32'h0000_0200, 7'h00);
      injected_set(group[3], 12, 2, 32'h0400_0000, 7'h00);
      injected_set(group[4], 6, 0, 32'h0000_0006, 7'h00);
      foreach (group[i])
        offer_get(group[i]);
      drain();
      snapshot();
      check_counters_exact();
      check_live_bytes();

      overwrite_fillers();
      clean_once(3, 2, SEGMENT_WORDS - 2);
      model.moved(group[0]);
      model.dropped(group[1]);
      model.moved(group[2]);
      model.moved(group[3]);
      model.dropped(group[4]);
      foreach (group[i])
        offer_get(group[i]);
      drain();
      snapshot();
      check_counters_requests();
      check_live_bytes();

      // HEADER BITS 23:22 ON BOTH BANKS
      // A header never sets these bits, so only an injected flip shows a
      // decoder that ignores them. Two records in a row take both banks.
      for (int i = 0; i < 4; i++) begin
        key = key_at(i % SHARDS, 60 + i, 12'h0C0);
        injected_set(key, 3, 0, (i < 2) ? 32'h0040_0000 : 32'h0080_0000, 7'h00);
        offer_get(key);
        drain();
      end
    endtask

    // ERRORS

    task run_errors();
      logic [127:0] key [32];
      logic [1:0]   opcode;
      int           length;

      for (int i = 0; i < 32; i++) begin
        key[i] = random.wide128();
        offer_set(key[i], random.range(0, MAX_VALUE_BYTES));
      end
      drain();
      next_id = 16'hFFF0;
      resp_ready_percent = 70;
      for (int i = 0; i < 1500; i++) begin
        int pick = random.below(32);
        case (random.below(6))
          0: begin
            opcode = 2'(2 + random.below(2));
            length = random.range(0, 63);
          end
          1: begin
            opcode = 2'(random.below(2));
            length = random.range(MAX_VALUE_BYTES + 1, 63);
          end
          2: begin
            opcode = OP_SET;
            length = random.range(0, MAX_VALUE_BYTES);
          end
          default: begin
            opcode = OP_GET;
            length = random.range(0, 63) % (MAX_VALUE_BYTES + 1);
          end
        endcase
        offer_raw(opcode, key[pick], length);
      end
      drain();
      resp_ready_percent = 100;

      // BOUNDARY LENGTHS
      offer_raw(OP_SET, key[0], MAX_VALUE_BYTES);
      offer_raw(OP_SET, key[1], MAX_VALUE_BYTES + 1);
      offer_raw(OP_GET, key[0], MAX_VALUE_BYTES + 1);
      offer_raw(OP_GET, key[0], MAX_VALUE_BYTES);
      offer_raw(OP_GET, key[1], 0);
      offer_raw(2'd3, key[2], 0);
      offer_raw(2'd2, key[3], 12);
      offer_get(key[2]);
      offer_get(key[3]);
      drain();
      snapshot();
      check_counters_exact();
      check_live_bytes();
    endtask

    // RING

    task expect_no_ack(bit write, logic [3:0] node, logic [9:0] address);
      frame_t result;
      ring_access(write, node, address, 32'(random.next()), result);
      if (result.ack)
        fail($sformatf("access to node %0d address %h acknowledged", node, address));
    endtask

    task expect_register(logic [3:0] node, logic [9:0] address, logic [31:0] expected);
      logic [31:0] data;
      read_register(node, address, data);
      if (data != expected)
        fail($sformatf("node %0d address %h reads %h, expected %h", node, address, data, expected));
    endtask

    task run_ring();
      logic [31:0]  low_writes [12] = '{0, 1, 2, 3, 9, 15, 16, 17, 31, 32'h22, 32'h8000_0000, 32'hFFFF_FFFF};
      logic [31:0]  drop_writes [8] = '{0, 1, 2, 16, 17, 32'h21, 32'h0001_0003, 32'hFFFF_FFFF};
      logic [127:0] key [40];
      logic [31:0]  held [COUNTERS];
      int           index [32];
      frame_t       result;
      frame_t       results [4];
      bit           lost;

      // DEFAULTS AND AN EMPTY HOLD REGISTER
      expect_register(NODE_CONTROL, REG_LOW_WATER, 4);
      expect_register(NODE_CONTROL, REG_DROP_MARK, 2);
      expect_register(NODE_CONTROL, REG_SNAPSHOT, 0);
      expect_register(NODE_CONTROL, REG_STATUS, 1);
      expect_register(NODE_CONTROL, REG_INJECT_DATA, 0);
      expect_register(NODE_CONTROL, REG_INJECT_CTRL, 0);
      for (int c = 0; c < COUNTERS; c++)
        expect_register(NODE_COUNTERS, 10'(c), 0);
      for (int g = 0; g < SEGMENTS; g++)
        expect_register(NODE_LIVE_BYTES, 10'(g), 0);

      // CLAMPING
      foreach (low_writes[i])
        set_low_water(low_writes[i]);
      set_low_water(16);
      foreach (drop_writes[i])
        set_drop_mark(drop_writes[i]);
      set_low_water(4);
      set_drop_mark(2);

      // UNUSED ADDRESSES, READ-ONLY REGISTERS, FIELDS
      for (int node = 3; node < 16; node++)
        expect_no_ack(random.chance(50), 4'(node), 10'(random.below(1024)));
      expect_no_ack(1'b0, NODE_CONTROL, 10'h006);
      expect_no_ack(1'b1, NODE_CONTROL, 10'h3FF);
      expect_no_ack(1'b0, NODE_COUNTERS, 10'(COUNTERS));
      expect_no_ack(1'b0, NODE_COUNTERS, 10'h3FF);
      expect_no_ack(1'b0, NODE_LIVE_BYTES, 10'(SEGMENTS));
      expect_no_ack(1'b1, NODE_LIVE_BYTES, 10'h200);
      expect_no_ack(1'b1, NODE_CONTROL, REG_STATUS);
      expect_register(NODE_CONTROL, REG_STATUS, 1);
      expect_no_ack(1'b1, NODE_COUNTERS, 10'(COUNT_HITS));
      expect_register(NODE_COUNTERS, 10'(COUNT_HITS), 0);
      expect_no_ack(1'b1, NODE_LIVE_BYTES, 10'd0);
      expect_register(NODE_LIVE_BYTES, 10'd0, 0);
      write_register(REG_INJECT_DATA, 32'hA5C3_0F96);
      expect_register(NODE_CONTROL, REG_INJECT_DATA, 32'hA5C3_0F96);
      write_register(REG_INJECT_CTRL, 32'hFFFE_FFFF);
      expect_register(NODE_CONTROL, REG_INJECT_CTRL, 32'h0000_077F);
      write_register(REG_INJECT_CTRL, 32'h0);
      write_register(REG_INJECT_DATA, 32'h0);
      write_register(REG_SNAPSHOT, 32'h0);
      expect_register(NODE_CONTROL, REG_SNAPSHOT, 0);

      // FRAMES BACK TO BACK
      for (int i = 0; i < 32; i++)
        index[i] = ring_send(1'b0, NODE_CONTROL, 10'(i % 6), 32'(random.next()));
      for (int i = 0; i < 32; i++) begin
        ring_wait(index[i], result, lost);
        if (!result.ack)
          fail("back-to-back read not acknowledged");
      end

      // EXACT COUNTERS AND LIVE BYTES WITH A PAD
      for (int i = 0; i < 40; i++)
        key[i] = random.wide128();
      for (int i = 0; i < SEGMENT_WORDS - 1; i++)
        offer_set(random.wide128(), one_word_length());
      offer_set(key[0], MAX_VALUE_BYTES);
      resp_ready_percent = 80;
      for (int i = 0; i < 400; i++) begin
        int pick = random.below(40);
        if (random.chance(40))
          offer_set(key[pick], random.range(0, MAX_VALUE_BYTES));
        else
          offer_get(key[pick]);
      end
      drain();
      resp_ready_percent = 100;
      snapshot();
      check_counters_exact();
      check_live_bytes();

      // THE HOLD REGISTER STAYS UNTIL THE NEXT SNAPSHOT
      for (int c = 0; c < COUNTERS; c++)
        held[c] = snap_counter[c];
      for (int i = 0; i < 100; i++)
        offer_get(key[random.below(40)]);
      drain();
      for (int c = 0; c < COUNTERS; c++)
        expect_register(NODE_COUNTERS, 10'(c), held[c]);
      snapshot();
      check_counters_exact();

      // A SECOND START DURING A SNAPSHOT IS REFUSED
      // The handshake crosses two synchronizers each way, so the snapshot is
      // still busy when the frames right behind the acknowledged start arrive.
      index[0] = ring_send(1'b1, NODE_CONTROL, REG_SNAPSHOT, 32'd1);
      index[1] = ring_send(1'b0, NODE_CONTROL, REG_STATUS, 32'h0);
      index[2] = ring_send(1'b1, NODE_CONTROL, REG_SNAPSHOT, 32'd1);
      index[3] = ring_send(1'b0, NODE_COUNTERS, 10'(COUNT_REQUESTS), 32'h0);
      for (int i = 0; i < 4; i++)
        ring_wait(index[i], results[i], lost);
      if (!results[0].ack)
        fail("snapshot write not acknowledged");
      if (!results[1].ack || results[1].data != 32'h3)
        fail($sformatf("REG_STATUS read behind a snapshot start gave %h ack %0d", results[1].data, results[1].ack));
      if (results[2].ack)
        fail("snapshot write acknowledged while a snapshot was running");
      if (results[3].ack && results[3].data != 32'(model.count[COUNT_REQUESTS]))
        fail($sformatf("counter read during a snapshot gave %0d", results[3].data));
      finish_snapshot();
      check_counters_exact();
      expect_register(NODE_CONTROL, REG_STATUS, 1);

      // LIVE BYTES AFTER SWAP FAILURES
      run_swap_races();
    endtask

    // Keeps the compactor cleaning while a small set of keys is overwritten,
    // so that some SETs land between a record's CHECK and its MOVE. Fourteen
    // full segments of permanent records hold the free count at the raised
    // low-water mark. Record sizes change on overwrite, so a failed MOVE must
    // free the size of its copy and not that of the slot.
    task run_swap_races();
      logic [127:0] churn [$];
      int           rounds = 0;

      reset_engine();
      fill_permanent(4);
      for (int i = 0; i < 128; i++)
        churn.push_back(random.wide128());
      set_low_water(16);
      working = churn;
      do begin
        generate_mixed_sizes = 1'b1;
        start_traffic(4, 100, 1'b0);
        wait_cycles(6000);
        stop_traffic();
        generate_mixed_sizes = 1'b0;
        snapshot();
        rounds++;
      end while (snap_counter[COUNT_SWAP_FAILURES] == 0 && rounds < 4);

      // GETS AGAINST MOVES AND SEGMENT REUSE
      // Mixed sizes are offered at the two-word rate, so that the compactor
      // keeps up and no DROP can make the model inexact.
      generate_mixed_sizes = 1'b1;
      start_traffic(2, 25, 1'b0);
      wait_cycles(4000);
      stop_traffic();
      generate_mixed_sizes = 1'b0;
      set_low_water(4);
      wait_quiet_compactor();
      $display("swap races: %0d rounds, %0d swap failures, %0d moves, %0d drops", rounds,
               snap_counter[COUNT_SWAP_FAILURES], snap_counter[COUNT_MOVES], snap_counter[COUNT_DROPS]);
      check_counters_requests();
      check_live_bytes();
      if (snap_counter[COUNT_SWAP_FAILURES] == 0)
        fail("no MOVE failed while overwrites ran against the compactor");
    endtask

    task reset_engine();
      drain();
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_ready();
      permanent.delete();
    endtask

    // RESETS

    bit ring_chatter = 1'b0;

    // BACKGROUND RING READS
    task chatter_on_ring();
      frame_t result;
      bit     lost;
      while (ring_chatter) begin
        ring_wait(ring_send(1'b0, NODE_CONTROL, REG_LOW_WATER, 32'(random.next())), result, lost);
        if (!lost && (!result.ack || result.data != 32'(model.low_water)))
          fail($sformatf("low-water read gave %h ack %0d during traffic, expected %0d", result.data,
                         result.ack, model.low_water));
      end
    endtask

    task small_working_set(int count);
      working.delete();
      for (int i = 0; i < count; i++)
        working.push_back(random.wide128());
    endtask

    // The hold register must hold the counts from before the reset, or with
    // allow_reset_state the counts of an engine in reset.
    task check_hold_register(string label, bit allow_reset_state, logic [31:0] earlier [COUNTERS],
                                       int earlier_live [SEGMENTS]);
      bit reset_state = 1'b1;
      bit same = 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        if (c == COUNT_FREE_SEGMENTS) begin
          if (snap_counter[c] != 32 && snap_counter[c] != 31)
            reset_state = 1'b0;
        end else if (snap_counter[c] != 0) begin
          reset_state = 1'b0;
        end
        if (snap_counter[c] != earlier[c])
          same = 1'b0;
      end
      for (int g = 0; g < SEGMENTS; g++) begin
        if (snap_live[g] != 0)
          reset_state = 1'b0;
        if (snap_live[g] != earlier_live[g])
          same = 1'b0;
      end
      if (!same && !(allow_reset_state && reset_state))
        fail($sformatf("%s: hold register mixes states (requests %0d, free %0d, live bytes of segment 0 %0d)",
                       label, snap_counter[COUNT_REQUESTS], snap_counter[COUNT_FREE_SEGMENTS], snap_live[0]));
    endtask

    task run_resets();
      logic [31:0] earlier [COUNTERS];
      int          earlier_live [SEGMENTS];
      int          clear_index [48];
      bit          restarted;
      frame_t      result;
      bit          lost;
      bit          acked;
      int          index;
      int          write_index;
      logic [31:0] busy;
      logic [127:0] probe;

      // FIRST TRAFFIC AFTER BOTH RESETS AT MINIMUM LENGTH FROM POWER-UP
      small_working_set(64);
      resp_ready_percent = 75;
      start_traffic(1, 40, 1'b0);
      wait_cycles(400);

      // CORE RESET ALONE IN MID-TRAFFIC, RING STILL RUNNING
      set_low_water(9);
      ring_chatter = 1'b1;
      fork
        chatter_on_ring();
      join_none
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_ready();
      wait_cycles(400);

      // RING RESET ALONE IN MID-TRAFFIC
      ring_chatter = 1'b0;
      wait_ring_idle();
      index = ring_send(1'b0, NODE_CONTROL, REG_LOW_WATER, 32'h0);
      pulse_ring_reset(RING_RESET_MIN);
      ring_wait(index, result, lost);
      index = ring_send(1'b0, NODE_CONTROL, REG_LOW_WATER, 32'h0);
      ring_wait(index, result, lost);
      if (lost || !result.ack || result.data != 4)
        fail($sformatf("first ring access after a ring reset gave %h ack %0d", result.data, result.ack));
      if (ring_enter_time[index] > (ring_rise_cycle + 5) * RING_PERIOD_NS + RING_PHASE_NS)
        fail("first ring access after the ring reset was not taken at once");
      wait_cycles(400);

      // BOTH TOGETHER AT MINIMUM LENGTH IN MID-TRAFFIC
      fork
        pulse_core_reset(CORE_RESET_MIN);
        pulse_ring_reset(RING_RESET_MIN);
      join
      wait_core_ready();
      wait_ring_ready();
      wait_cycles(300);
      stop_traffic();

      // RING ACCESSES DURING THE BUCKET CLEAR
      // Frames go back to back so that they cover the reset and the whole clear.
      snapshot();
      for (int c = 0; c < COUNTERS; c++)
        earlier[c] = snap_counter[c];
      fork
        pulse_core_reset(CORE_RESET_MIN);
        begin
          repeat (4) @(posedge port.clk_ring);
          for (int i = 0; i < 48; i++) begin
            case (i % 4)
              0: clear_index[i] = ring_send(1'b1, NODE_CONTROL, REG_SNAPSHOT, 32'd1);
              1: clear_index[i] = ring_send(1'b0, NODE_CONTROL, REG_LOW_WATER, 32'h0);
              2: clear_index[i] = ring_send(1'b0, NODE_COUNTERS, 10'(COUNT_REQUESTS), 32'h0);
              default: clear_index[i] = ring_send(1'b0, NODE_CONTROL, REG_STATUS, 32'h0);
            endcase
          end
        end
      join
      restarted = 1'b0;
      for (int i = 0; i < 48; i++) begin
        ring_wait(clear_index[i], result, lost);
        if (lost)
          fail("ring frame lost in a core reset");
        case (i % 4)
          0: begin
            check_core_ack(clear_index[i], result.ack, !restarted, "snapshot write");
            if (result.ack)
              restarted = 1'b1;
          end
          1: if (!result.ack || result.data != 32'(model.low_water))
            fail("low-water read during the bucket clear");
          2: if (!restarted && (!result.ack || result.data != earlier[COUNT_REQUESTS]))
            fail($sformatf("hold register read %h ack %0d after a core reset, expected %0d", result.data,
                           result.ack, earlier[COUNT_REQUESTS]));
          default: begin
            if (!result.ack)
              fail("status read during the bucket clear not acknowledged");
            check_status(clear_index[i], result.data, !restarted);
          end
        endcase
      end
      wait_core_ready();
      do
        read_register(NODE_CONTROL, REG_SNAPSHOT, busy);
      while (busy != 0);

      // CORE RESET AT EACH RING CYCLE OF A SNAPSHOT
      for (int offset = 0; offset < 16; offset++) begin
        small_working_set(16);
        foreach (working[i])
          offer_set(working[i], random.range(0, MAX_VALUE_BYTES));
        foreach (working[i])
          offer_get(working[i]);
        drain();
        snapshot();
        for (int c = 0; c < COUNTERS; c++)
          earlier[c] = snap_counter[c];
        earlier_live = snap_live;

        write_index = ring_send(1'b1, NODE_CONTROL, REG_SNAPSHOT, 32'd1);
        while (!ring_entered(write_index))
          @(posedge port.clk_ring);
        repeat (offset) @(posedge port.clk_ring);
        pulse_core_reset(CORE_RESET_MIN);
        ring_wait(write_index, result, lost);
        acked = result.ack;
        wait_core_ready();
        do
          read_register(NODE_CONTROL, REG_SNAPSHOT, busy);
        while (busy != 0);
        finish_snapshot();
        check_hold_register($sformatf("core reset %0d ring cycles into a snapshot", offset), acked, earlier,
                            earlier_live);
      end

      // RING RESET AT EACH RING CYCLE OF A SNAPSHOT
      for (int offset = 0; offset < 16; offset++) begin
        offer_set(random.wide128(), 3);
        drain();
        write_index = ring_send(1'b1, NODE_CONTROL, REG_SNAPSHOT, 32'd1);
        while (!ring_entered(write_index))
          @(posedge port.clk_ring);
        repeat (offset) @(posedge port.clk_ring);
        pulse_ring_reset(RING_RESET_MIN);
        ring_wait(write_index, result, lost);
        wait_ring_ready();
        expect_register(NODE_CONTROL, REG_SNAPSHOT, 0);
        expect_register(NODE_CONTROL, REG_LOW_WATER, 4);
        for (int c = 0; c < COUNTERS; c++)
          expect_register(NODE_COUNTERS, 10'(c), 0);
        snapshot();
        check_counters_exact();
        check_live_bytes();
      end

      // RESETS AT MINIMUM LENGTH FROM RANDOM STATES
      small_working_set(48);
      for (int trial = 0; trial < 8; trial++) begin
        resp_ready_percent = random.range(30, 100);
        start_traffic(random.range(1, 3), random.range(10, 90), 1'b0);
        ring_chatter = 1'b1;
        fork
          chatter_on_ring();
        join_none
        wait_cycles(random.range(50, 600));
        case (trial % 3)
          0: pulse_core_reset(CORE_RESET_MIN);
          1: pulse_ring_reset(RING_RESET_MIN);
          default: fork
            pulse_core_reset(CORE_RESET_MIN);
            begin
              repeat (random.below(30)) @(posedge port.clk);
              pulse_ring_reset(RING_RESET_MIN);
            end
          join
        endcase
        wait_core_ready();
        wait_ring_ready();
        wait_cycles(random.range(100, 400));
        ring_chatter = 1'b0;
        stop_traffic();
        wait_ring_idle();
        snapshot();
        check_counters_exact();
        check_live_bytes();
      end
      resp_ready_percent = 100;

      // ARMED INJECTION ACROSS A CORE RESET
      arm_injection(5, 32'h0000_0010, 7'h00);
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_ready();
      probe = random.wide128();
      offer_set(probe, 12);
      offer_get(probe);
      drain();
      expect_injection_used();
      if (!last_response.corrected)
        fail("the first SET after a core reset did not take the armed injection");
    endtask

    // An access that needs the core gets no ack if it entered more than 4 ring
    // cycles after rst_n fell and left before req_ready rose. It gets one if it
    // entered more than 4 ring cycles after req_ready rose. Either is allowed
    // in between. A snapshot write is refused while an earlier one runs, so
    // must_ack is cleared once one has been taken. Status bit 0 follows the
    // same windows.
    task check_core_ack(int index, bit ack, bit must_ack, string label);
      realtime entered = ring_enter_time[index];
      realtime left = ring_exit_time[index];
      bit      ready_after_fall = core_ready_seen && core_ready_time > core_fall_time;
      if (entered > core_fall_time + CORE_SEEN_RING * RING_PERIOD_NS && !(ready_after_fall && core_ready_time <= left)
          && core_fall_time > 0 && ack)
        fail($sformatf("%s acknowledged while the core was in reset", label));
      if (must_ack && ready_after_fall && entered > core_ready_time + CORE_SEEN_RING * RING_PERIOD_NS && !ack)
        fail($sformatf("%s not acknowledged with the core ready (frame entered at %0t, req_ready rose at %0t)",
                       label, entered, core_ready_time));
    endtask

    task check_status(int index, logic [31:0] status_word, bit snapshot_idle);
      realtime entered = ring_enter_time[index];
      bit      status = status_word[0];
      bit      ready_after_fall = core_ready_seen && core_ready_time > core_fall_time;
      if (status_word[31:2] != '0)
        fail($sformatf("REG_STATUS reads %h, bits above 1 set", status_word));
      if (snapshot_idle && status_word[1])
        fail($sformatf("REG_STATUS reads %h with no snapshot started", status_word));
      if (entered > core_fall_time + CORE_SEEN_RING * RING_PERIOD_NS && !(ready_after_fall && core_ready_time <= ring_exit_time[index])
          && status)
        fail("REG_STATUS bit 0 reads 1 while the core is in reset");
      if (ready_after_fall && entered > core_ready_time + CORE_SEEN_RING * RING_PERIOD_NS && !status)
        fail("REG_STATUS bit 0 reads 0 with the core ready");
    endtask

    // RANDOM

    task run_random();
      logic [127:0] key [$];
      int           spots [4][2] = '{'{0, 5}, '{0, 6}, '{2, 5}, '{3, 200}};

      for (int spot = 0; spot < 4; spot++)
        for (int tag = 0; tag < 11; tag++) begin
          key.push_back(key_at(spots[spot][0], spots[spot][1], 12'(tag * 291 + 3)));
          if (tag % 5 == 0)
            key.push_back(alias_of(key[$]));
        end

      for (int phase = 0; phase < 6; phase++) begin
        resp_ready_percent = random.range(20, 100);
        for (int i = 0; i < 1000; i++) begin
          logic [127:0] pick = key[random.below(key.size())];
          int           choice = random.below(100);
          if (random.chance(30))
            wait_cycles(random.range(1, 3));
          if (choice < 45)
            offer_get(pick);
          else if (choice < 90)
            offer_set(pick, random.chance(30) ? (random.chance(50) ? 12 : 13) : random.range(0, MAX_VALUE_BYTES));
          else if (choice < 95)
            offer_raw(2'(2 + random.below(2)), pick, random.range(0, 63));
          else
            offer_raw(2'(random.below(2)), pick, random.range(MAX_VALUE_BYTES + 1, 63));
        end
        drain();
        snapshot();
        if (model.placement_exact) begin
          check_counters_exact();
        end else begin
          check_counters_requests();
          wait_quiet_compactor();
        end
        check_live_bytes();
      end

      stops_during_cleanings();
      push_outs_at_segment_ends();
    endtask

    localparam int COMPACTOR_BOUND = 16384;  // core cycles after the last response

    // STOPS DURING CLEANINGS
    // Two-word records that stay live are written among one-word records of
    // a small churn set, so every segment of that fill keeps some two-word
    // records once the churn is overwritten. Bursts of churn SETs then run
    // against the compactor with the low-water mark at 16 and stop at random
    // points, after which the compactor must finish alone, with two-word
    // copies that can find one word left in the head. The live set stays far
    // below 15 segments of 127 words, so a finished compactor always leaves
    // more free segments than the low-water mark.
    localparam int STOP_LIVE = 400;
    localparam int STOP_CHURN = 64;
    localparam int STOP_BURSTS = 6;

    task stops_during_cleanings();
      logic [127:0] live [$];
      logic [127:0] churn [$];
      int           waited;
      int           longest = 0;
      logic [31:0]  drops;

      snapshot();
      drops = snap_counter[COUNT_DROPS];
      for (int i = 0; i < STOP_LIVE; i++)
        live.push_back(random.wide128());
      for (int i = 0; i < STOP_CHURN; i++)
        churn.push_back(random.wide128());
      set_low_water(16);

      // TWO-WORD RECORDS AMONG THE CHURN
      foreach (live[i]) begin
        offer_set(live[i], two_word_length());
        repeat (3)
          offer_set(churn[random.below(STOP_CHURN)], one_word_length());
      end
      drain();

      for (int burst = 0; burst < STOP_BURSTS; burst++) begin
        repeat (random.range(200, 1000)) begin
          @(posedge port.clk);
          if (random.chance(90))
            offer_set(churn[random.below(STOP_CHURN)], one_word_length());
          else
            offer_get(live[random.below(STOP_LIVE)]);
        end
        drain();
        wait_compactor_done(COMPACTOR_BOUND, waited);
        if (waited > longest)
          longest = waited;
        if (snap_counter[COUNT_DROPS] != drops)
          fail($sformatf("%0d DROPs with the live set in %0d segments", snap_counter[COUNT_DROPS] - drops,
                         SEGMENTS - snap_counter[COUNT_FREE_SEGMENTS]));
        check_counters_requests();
        check_live_bytes();
      end
      set_low_water(4);
      $display("stops during cleanings: %0d moves, compactor done at most %0d cycles after a stop",
               snap_counter[COUNT_MOVES], longest);
    endtask

    // PUSH-OUTS AT SEGMENT ENDS
    // Each prepared segment holds 32 live two-word records among churn
    // records that die at once. Fresh one-word SETs at one a cycle then fill
    // wholly live segments, so only the prepared segments are victims, and
    // their copies are placed among SETs across segment ends. A copy is
    // pushed out twice only if it first asks just as a SET takes the last but
    // one word, which is down to timing, so the round is repeated.
    localparam int PUSH_ROUNDS = 4;
    localparam int PUSH_SEGMENTS = 6;
    localparam int PUSH_CHURN = 16;
    localparam int PUSH_CYCLES = 2800;

    task push_outs_at_segment_ends();
      logic [127:0] churn [PUSH_CHURN];
      logic [127:0] kept [$];
      logic [31:0]  moves;
      int           waited;

      for (int round = 0; round < PUSH_ROUNDS; round++) begin
        reset_engine();
        kept.delete();
        foreach (churn[i])
          churn[i] = random.wide128();
        for (int segment = 0; segment < PUSH_SEGMENTS; segment++)
          for (int group = 0; group < SEGMENT_WORDS / 4; group++) begin
            kept.push_back(random.wide128());
            offer_set(kept[$], two_word_length());
            offer_set(churn[random.below(PUSH_CHURN)], one_word_length());
            offer_set(churn[random.below(PUSH_CHURN)], one_word_length());
          end
        drain();
        snapshot();
        moves = snap_counter[COUNT_MOVES];
        set_low_water(16);

        // FRESH ONE-WORD SETS AT ONE A CYCLE
        // The stream stops at a random point of the cleanings, so that the
        // copies left are placed alone and can meet a segment end.
        repeat (random.range(PUSH_CYCLES / 2, PUSH_CYCLES)) begin
          @(posedge port.clk);
          offer_set(random.wide128(), one_word_length());
        end
        drain();
        wait_compactor_done(COMPACTOR_BOUND, waited);
        if (snap_counter[COUNT_DROPS] != 0)
          fail($sformatf("%0d DROPs while the prepared segments were cleaned", snap_counter[COUNT_DROPS]));
        if (snap_counter[COUNT_MOVES] - moves < PUSH_SEGMENTS * SEGMENT_WORDS / 8)
          fail($sformatf("only %0d records moved out of the prepared segments",
                         snap_counter[COUNT_MOVES] - moves));

        foreach (kept[i])
          offer_get(kept[i]);
        drain();
        set_low_water(4);
        snapshot();
        check_counters_requests();
        check_live_bytes();
      end
    endtask

    // RUN

    function new(virtual kvc_tb_port port);
      this.port = port;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      random = new(seed);
    endfunction

    function void core_step();
      port.scan_in = SCAN_CHAINS'({random.next(), random.next()});
      core_reset_step();
      response_step();
      request_step();
      flight_age_step();
    endfunction

    function void ring_step();
      ring_reset_step();
      ring_out_step();
      ring_in_step();
    endfunction

    task run();
      fork
        begin
          wait (port.cycle == watchdog_cycles);
          fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        end
      join_none

      check_hash_values();
      if (test_name == "resets")
        power_up(CORE_RESET_MIN, RING_RESET_MIN);
      else
        power_up();
      case (test_name)
        "workload":   run_workload(1'b0);
        "two_word":   run_workload(1'b1);
        "set_only":   run_set_only();
        "buckets":    run_buckets();
        "eviction":   run_eviction();
        "full_store": run_full_store();
        "ecc":        run_ecc();
        "errors":     run_errors();
        "ring":       run_ring();
        "resets":     run_resets();
        "random":     run_random();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
