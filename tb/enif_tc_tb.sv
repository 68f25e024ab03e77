`timescale 1ns / 1ps

module enif_tc_tb;

  localparam int RECORDS = 65536;
  localparam int BEAT_SLOTS = 1024;
  localparam int SHOWN_MISSES = 12;
  localparam int LAST_CYCLE_LIMIT = 4000000;

  // RECORD KINDS
  localparam logic [7:0] KIND_STOP = 8'h00;
  localparam logic [7:0] KIND_PIXEL = 8'h01;
  localparam logic [7:0] KIND_RESPONSE = 8'h02;
  localparam logic [7:0] KIND_RESPONDER = 8'h03;
  localparam logic [7:0] KIND_LINE_REQUEST = 8'h04;
  localparam logic [7:0] KIND_RING_IN = 8'h05;
  localparam logic [7:0] KIND_RING_OUT = 8'h06;
  localparam logic [7:0] KIND_CORE_RESET = 8'h07;
  localparam logic [7:0] KIND_RING_RESET = 8'h08;
  localparam logic [7:0] KIND_END = 8'h09;
  localparam logic [7:0] KIND_MEASURE = 8'h0A;

  // DUT PORTS
  // Both resets start high so that driving them low at time 0 is an edge for the asynchronous clears.
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_trilinear = 1'b0;
  logic [1:0]   req_lane_valid = 2'b00;
  logic [15:0]  req_u_0 = '0;
  logic [15:0]  req_v_0 = '0;
  logic [3:0]   req_level_0 = '0;
  logic [3:0]   req_slot_0 = '0;
  logic [1:0]   req_wrap_u_0 = '0;
  logic [1:0]   req_wrap_v_0 = '0;
  logic [39:0]  req_line_base_0 = '0;
  logic [15:0]  req_sideband_0 = '0;
  logic [15:0]  req_u_1 = '0;
  logic [15:0]  req_v_1 = '0;
  logic [3:0]   req_level_1 = '0;
  logic [3:0]   req_slot_1 = '0;
  logic [1:0]   req_wrap_u_1 = '0;
  logic [1:0]   req_wrap_v_1 = '0;
  logic [39:0]  req_line_base_1 = '0;
  logic [15:0]  req_sideband_1 = '0;
  logic         tex_valid;
  logic [1:0]   tex_lane_valid;
  logic         tex_trilinear;
  logic [31:0]  tex_texel_0;
  logic [31:0]  tex_texel_1;
  logic [31:0]  tex_texel_2;
  logic [31:0]  tex_texel_3;
  logic [31:0]  tex_texel_4;
  logic [31:0]  tex_texel_5;
  logic [31:0]  tex_texel_6;
  logic [31:0]  tex_texel_7;
  logic [15:0]  tex_sideband_0;
  logic [15:0]  tex_sideband_1;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
  logic [39:0]  mem_req_addr;
  logic         mem_fill_valid = 1'b0;
  logic [255:0] mem_fill_data = '0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  enif_tc dut (.*);

  // VECTORS
  logic [511:0] vectors [0:RECORDS-1];
  int pixel_records[$];
  int response_records[$];
  int responder_records[$];
  int line_records[$];
  int ring_in_records[$];
  int ring_out_records[$];
  int core_resets[$];
  int ring_resets[$];
  int measure_records[$];
  int end_cycle = -1;
  string test_name;
  string vector_folder = "tests/cases/";
  real period_ns;

  function automatic logic [7:0] kind_of(input int index);
    return vectors[index][511:504];
  endfunction

  function automatic int cycle_of(input int index);
    return int'(vectors[index][503:472]);
  endfunction

  function automatic int length_of(input int index);
    return int'(vectors[index][471:440]);
  endfunction

  // MISMATCH REPORTING
  int mismatches = 0;

  function automatic void mismatch(input string what);
    mismatches++;
    if (mismatches <= SHOWN_MISSES)
      $display("MISMATCH %s", what);
    else if (mismatches == SHOWN_MISSES + 1)
      $display("further mismatches are counted but not shown");
  endfunction

  // RESET WINDOWS
  // A reset event (edge n, length d) holds the raw reset low at edges n .. n+d-1, and the synchronised
  // reset is high at edges n .. n+d+1 because of the two-flop synchroniser.
  function automatic bit reset_driven(ref int events[$], input int edge_number);
    foreach (events[i])
      if (edge_number >= cycle_of(events[i]) && edge_number < cycle_of(events[i]) + length_of(events[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_in_force(ref int events[$], input int edge_number);
    foreach (events[i])
      if (edge_number >= cycle_of(events[i]) && edge_number <= cycle_of(events[i]) + length_of(events[i]) + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // MEMORY CONTENTS
  function automatic logic [31:0] texel(input logic [39:0] line, input int x, input int y);
    logic [25:0] hash;
    hash = line[25:0] ^ {12'b0, line[39:26]};
    return {hash, 3'(y), 3'(x)};
  endfunction

  function automatic logic [255:0] beat(input logic [39:0] line, input int row);
    logic [255:0] data;
    for (int x = 0; x < 8; x++)
      data[32*x +: 32] = texel(line, x, row);
    return data;
  endfunction

  // LOADING
  task automatic load_vectors();
    string path;
    bit stopped;
    for (int i = 0; i < RECORDS; i++)
      vectors[i] = '0;
    path = {vector_folder, test_name, ".hex"};
    $readmemh(path, vectors);
    stopped = 1'b0;
    for (int i = 0; i < RECORDS && !stopped; i++) begin
      case (kind_of(i))
        KIND_STOP: stopped = 1'b1;
        KIND_PIXEL: pixel_records.push_back(i);
        KIND_RESPONSE: response_records.push_back(i);
        KIND_RESPONDER: responder_records.push_back(i);
        KIND_LINE_REQUEST: line_records.push_back(i);
        KIND_RING_IN: ring_in_records.push_back(i);
        KIND_RING_OUT: ring_out_records.push_back(i);
        KIND_CORE_RESET: core_resets.push_back(i);
        KIND_RING_RESET: ring_resets.push_back(i);
        KIND_END: end_cycle = cycle_of(i);
        KIND_MEASURE: measure_records.push_back(i);
        default: mismatch($sformatf("vector file %s: record %0d has unknown kind %02h", path, i, kind_of(i)));
      endcase
    end
    if (end_cycle < 0)
      mismatch($sformatf("vector file %s has no end record (missing or empty file)", path));
    if (end_cycle > LAST_CYCLE_LIMIT)
      mismatch($sformatf("vector file %s: end cycle %0d is beyond the bench limit", path, end_cycle));
    if (responder_records.size() == 0)
      mismatch($sformatf("vector file %s has no responder entry", path));
    for (int i = 1; i < ring_in_records.size(); i++)
      if (cycle_of(ring_in_records[i]) <= cycle_of(ring_in_records[i-1]))
        mismatch($sformatf("vector file %s: ring input words are not in ring cycle order", path));
    $display("test %s: %0d pixels, %0d responses, %0d line requests, %0d ring words in, %0d out, end at cycle %0d",
             test_name, pixel_records.size(), response_records.size(), line_records.size(),
             ring_in_records.size(), ring_out_records.size(), end_cycle);
  endtask

  // REQUEST DRIVER STATE
  int next_pixel = 0;
  int last_acceptance = -1;
  int acceptance[$];

  task automatic drive_pixel(input int cycle);
    int record;
    logic [99:0] lane [2];
    if (next_pixel < pixel_records.size() && cycle >= cycle_of(pixel_records[next_pixel])
        && cycle > last_acceptance) begin
      record = pixel_records[next_pixel];
      lane[0] = vectors[record][99:0];
      lane[1] = vectors[record][199:100];
      req_valid = 1'b1;
      req_trilinear = vectors[record][471];
      req_lane_valid = vectors[record][470:469];
      {req_u_0, req_v_0, req_level_0, req_slot_0, req_wrap_u_0, req_wrap_v_0, req_line_base_0, req_sideband_0} = lane[0];
      {req_u_1, req_v_1, req_level_1, req_slot_1, req_wrap_u_1, req_wrap_v_1, req_line_base_1, req_sideband_1} = lane[1];
      if (req_ready) begin
        acceptance.push_back(cycle);
        last_acceptance = cycle;
        next_pixel++;
      end
    end else begin
      req_valid = 1'b0;
      req_trilinear = 1'b0;
      req_lane_valid = 2'b00;
      {req_u_0, req_v_0, req_level_0, req_slot_0, req_wrap_u_0, req_wrap_v_0, req_line_base_0, req_sideband_0} = '0;
      {req_u_1, req_v_1, req_level_1, req_slot_1, req_wrap_u_1, req_wrap_v_1, req_line_base_1, req_sideband_1} = '0;
    end
  endtask

  // RESPONDER STATE
  int request_count = 0;
  int wait_cycles = 0;
  int last_beat_cycle = -1;
  int beat_cycle [BEAT_SLOTS];
  logic [39:0] beat_line [BEAT_SLOTS];
  int beat_row [BEAT_SLOTS];
  int beat_head = 0;
  int beat_tail = 0;
  int next_line = 0;
  int lines_seen = 0;

  task automatic respond(input int cycle);
    int entry;
    int ready_delay;
    int latency;
    int gap;
    int start;
    bit ready;
    entry = responder_records[request_count % responder_records.size()];
    ready_delay = int'(vectors[entry][95:64]);
    latency = int'(vectors[entry][63:32]);
    gap = int'(vectors[entry][31:0]);
    ready = 1'b0;

    if (!rst_n) begin
      wait_cycles = 0;
      beat_head = beat_tail;
      last_beat_cycle = -1;
    end else begin
      ready = (wait_cycles >= ready_delay);
      if (mem_req_valid && ready) begin
        check_line_request(cycle, mem_req_addr);
        start = (cycle + latency > last_beat_cycle + 1) ? cycle + latency : last_beat_cycle + 1;
        for (int row = 0; row < 8; row++) begin
          if (beat_tail - beat_head >= BEAT_SLOTS)
            mismatch($sformatf("cycle %0d: responder beat queue overflow", cycle));
          else begin
            beat_cycle[beat_tail % BEAT_SLOTS] = start + row * (1 + gap);
            beat_line[beat_tail % BEAT_SLOTS] = mem_req_addr;
            beat_row[beat_tail % BEAT_SLOTS] = row;
            beat_tail++;
          end
        end
        last_beat_cycle = start + 7 * (1 + gap);
        request_count++;
        wait_cycles = 0;
      end else if (mem_req_valid) begin
        wait_cycles++;
      end
    end
    mem_req_ready = ready;

    if (beat_head != beat_tail && beat_cycle[beat_head % BEAT_SLOTS] == cycle) begin
      mem_fill_valid = 1'b1;
      mem_fill_data = beat(beat_line[beat_head % BEAT_SLOTS], beat_row[beat_head % BEAT_SLOTS]);
      beat_head++;
    end else begin
      mem_fill_valid = 1'b0;
      mem_fill_data = '0;
    end
  endtask

  function automatic void check_line_request(input int cycle, input logic [39:0] address);
    int record;
    lines_seen++;
    if (next_line >= line_records.size()) begin
      mismatch($sformatf("cycle %0d: unexpected line request 0x%010h", cycle, address));
      return;
    end
    record = line_records[next_line];
    next_line++;
    if (cycle_of(record) != cycle || vectors[record][39:0] != address)
      mismatch($sformatf("cycle %0d: line request 0x%010h, expected 0x%010h at cycle %0d",
                         cycle, address, vectors[record][39:0], cycle_of(record)));
  endfunction

  // LINE REQUEST PORT RULES
  bit request_was_valid = 1'b0;
  bit request_was_taken = 1'b0;
  logic [39:0] request_address = '0;

  function automatic void check_request_port(input int cycle);
    if (reset_in_force(core_resets, cycle - 1)) begin
      if (mem_req_addr != '0)
        mismatch($sformatf("cycle %0d: mem_req_addr 0x%010h after reset, expected 0", cycle - 1, mem_req_addr));
    end else if (reset_in_force(core_resets, cycle)) begin
      // A request presented at the edge before the reset is hidden by the forced mem_req_valid.
    end else if (!mem_req_valid || (request_was_valid && !request_was_taken)) begin
      if (mem_req_addr != request_address)
        mismatch($sformatf("cycle %0d: mem_req_addr changed from 0x%010h to 0x%010h without a new request",
                           cycle - 1, request_address, mem_req_addr));
      if (request_was_valid && !request_was_taken && !mem_req_valid)
        mismatch($sformatf("cycle %0d: mem_req_valid dropped before its request was accepted", cycle - 1));
    end
    request_was_valid = mem_req_valid;
    request_was_taken = mem_req_valid && mem_req_ready;
    request_address = mem_req_addr;
  endfunction

  // RESPONSE CHECKS
  int next_response = 0;
  bit response_reported = 1'b0;
  int acceptance_index = 0;
  int responses_seen = 0;
  logic [1:0] held_lane_valid = '0;
  logic held_trilinear = 1'b0;
  logic [255:0] held_texels = '0;
  logic [31:0] held_sideband = '0;
  int peak_texels = 0;
  int peak_first = -1;
  int peak_last = -1;
  int longest_hit = -1;
  int response_cycles[$];

  function automatic logic [255:0] texels_out();
    return {tex_texel_7, tex_texel_6, tex_texel_5, tex_texel_4, tex_texel_3, tex_texel_2, tex_texel_1, tex_texel_0};
  endfunction

  function automatic void compare_response(input int cycle);
    int record;
    int accepted;
    logic [255:0] texels;
    logic [255:0] expected_texels;
    texels = texels_out();
    responses_seen++;
    response_cycles.push_back(cycle);
    if (next_response >= response_records.size()) begin
      mismatch($sformatf("cycle %0d: unexpected response, sideband %04h %04h", cycle, tex_sideband_1, tex_sideband_0));
      return;
    end
    record = response_records[next_response];
    next_response++;
    if (cycle_of(record) != cycle && !response_reported)
      mismatch($sformatf("cycle %0d: response expected at cycle %0d", cycle, cycle_of(record)));
    response_reported = 1'b0;

    // Fields
    if (tex_trilinear != vectors[record][471])
      mismatch($sformatf("cycle %0d: tex_trilinear %0d, expected %0d", cycle, tex_trilinear, vectors[record][471]));
    if (tex_lane_valid != vectors[record][470:469])
      mismatch($sformatf("cycle %0d: tex_lane_valid %b, expected %b", cycle, tex_lane_valid, vectors[record][470:469]));
    if ({tex_sideband_1, tex_sideband_0} != vectors[record][463:432])
      mismatch($sformatf("cycle %0d: tex_sideband %04h %04h, expected %04h %04h", cycle, tex_sideband_1,
                         tex_sideband_0, vectors[record][463:448], vectors[record][447:432]));
    expected_texels = vectors[record][255:0];
    for (int i = 0; i < 8; i++)
      if (texels[32*i +: 32] != expected_texels[32*i +: 32])
        mismatch($sformatf("cycle %0d: tex_texel_%0d %08h, expected %08h", cycle, i, texels[32*i +: 32],
                           expected_texels[32*i +: 32]));

    // Acceptance cycle as the bench saw it
    accepted = int'(vectors[record][431:400]);
    while (acceptance_index < acceptance.size() && acceptance[acceptance_index] < accepted)
      acceptance_index++;
    if (acceptance_index >= acceptance.size() || acceptance[acceptance_index] != accepted)
      mismatch($sformatf("cycle %0d: response for a pixel accepted at cycle %0d, which the bench did not accept then",
                         cycle, accepted));
    else begin
      if (vectors[record][468] && cycle - accepted > longest_hit)
        longest_hit = cycle - accepted;
      acceptance_index++;
    end

    // Peak window
    if (vectors[record][467]) begin
      peak_texels += 4 * ($countones(vectors[record][470:469]));
      if (peak_first < 0)
        peak_first = cycle;
      peak_last = cycle;
    end
  endfunction

  // Output cycle c is read at the falling edge before edge c+1.
  function automatic void check_texel_port(input int cycle);
    bit in_force;
    bit was_reset;
    in_force = reset_in_force(core_resets, cycle + 1);
    was_reset = reset_in_force(core_resets, cycle);

    if (tex_valid) begin
      compare_response(cycle);
      held_lane_valid = tex_lane_valid;
      held_trilinear = tex_trilinear;
      held_texels = texels_out();
      held_sideband = {tex_sideband_1, tex_sideband_0};
      return;
    end

    if (next_response < response_records.size() && cycle_of(response_records[next_response]) <= cycle
        && !response_reported) begin
      mismatch($sformatf("cycle %0d: expected response missing (accepted at cycle %0d)", cycle,
                         int'(vectors[response_records[next_response]][431:400])));
      response_reported = 1'b1;
    end

    if (was_reset) begin
      held_lane_valid = '0;
      held_trilinear = 1'b0;
      held_texels = '0;
      held_sideband = '0;
    end
    // While the reset is asserted asynchronously the output registers have not seen it yet.
    if (in_force && !was_reset)
      return;
    if (tex_lane_valid != held_lane_valid || tex_trilinear != held_trilinear || texels_out() != held_texels
        || {tex_sideband_1, tex_sideband_0} != held_sideband)
      mismatch($sformatf("cycle %0d: tex outputs changed without tex_valid", cycle));
  endfunction

  // CORE SIDE
  task automatic core_side();
    int cycle;
    cycle = 0;
    forever begin
      rst_n = !reset_driven(core_resets, cycle);
      #1ps;

      if (cycle >= 1)
        check_texel_port(cycle - 1);
      if (reset_in_force(core_resets, cycle)) begin
        if (req_ready)
          mismatch($sformatf("cycle %0d: req_ready high while the core reset is in force", cycle));
        if (mem_req_valid)
          mismatch($sformatf("cycle %0d: mem_req_valid high while the core reset is in force", cycle));
      end
      if (cycle == end_cycle + 1) begin
        check_request_port(cycle);
        break;
      end

      drive_pixel(cycle);
      respond(cycle);
      if (cycle >= 1)
        check_request_port(cycle);
      cycle++;
      @(negedge clk);
    end
    segment_over = 1'b1;
  endtask

  // RING SIDE
  int next_ring_in = 0;
  int next_ring_out = 0;
  bit ring_reported = 1'b0;
  int ring_words_seen = 0;

  function automatic void check_ring_port(input int ring_cycle);
    int record;
    bit in_force;
    in_force = reset_in_force(ring_resets, ring_cycle + 1);
    if (in_force && ring_out_valid)
      mismatch($sformatf("ring cycle %0d: ring_out_valid high while the ring reset is in force", ring_cycle + 1));

    if (ring_out_valid) begin
      ring_words_seen++;
      if (next_ring_out >= ring_out_records.size()) begin
        mismatch($sformatf("ring cycle %0d: unexpected ring word first %0d data %08h", ring_cycle, ring_out_first,
                           ring_out_data));
        return;
      end
      record = ring_out_records[next_ring_out];
      next_ring_out++;
      if (cycle_of(record) != ring_cycle && !ring_reported)
        mismatch($sformatf("ring cycle %0d: ring word expected at ring cycle %0d", ring_cycle, cycle_of(record)));
      ring_reported = 1'b0;
      if (ring_out_first != vectors[record][32] || ring_out_data != vectors[record][31:0])
        mismatch($sformatf("ring cycle %0d: ring word first %0d data %08h, expected first %0d data %08h", ring_cycle,
                           ring_out_first, ring_out_data, vectors[record][32], vectors[record][31:0]));
      return;
    end

    if (next_ring_out < ring_out_records.size() && cycle_of(ring_out_records[next_ring_out]) <= ring_cycle
        && !ring_reported) begin
      record = ring_out_records[next_ring_out];
      mismatch($sformatf("ring cycle %0d: expected ring word first %0d data %08h missing", ring_cycle,
                         vectors[record][32], vectors[record][31:0]));
      ring_reported = 1'b1;
    end
    // The word registers clear at the next ring edge, after ring_out_valid has already been forced low.
    if (!in_force && (ring_out_first || ring_out_data != '0))
      mismatch($sformatf("ring cycle %0d: ring_out_first %0d data %08h without ring_out_valid", ring_cycle,
                         ring_out_first, ring_out_data));
  endfunction

  task automatic drive_ring(input int ring_cycle);
    int record;
    if (next_ring_in < ring_in_records.size() && cycle_of(ring_in_records[next_ring_in]) == ring_cycle) begin
      record = ring_in_records[next_ring_in];
      next_ring_in++;
      ring_in_valid = 1'b1;
      ring_in_first = vectors[record][32];
      ring_in_data = vectors[record][31:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic ring_side();
    int ring_cycle;
    ring_cycle = 0;
    forever begin
      ring_rst_n = !reset_driven(ring_resets, ring_cycle);
      #1ps;
      if (ring_cycle >= 1)
        check_ring_port(ring_cycle - 1);
      drive_ring(ring_cycle);
      ring_cycle++;
      @(negedge ring_clk);
    end
  endtask

  // SAVING PER IDENTICAL PAIR
  // Revision A's span comes from its own vector file of the same name, which revision A's bench
  // checks response by response, so the pixels of both files must be the same.
  logic [511:0] reference [0:RECORDS-1];

  function automatic string base_name(input string name);
    for (int i = name.len() - 1; i >= 0; i--)
      if (name.getc(i) == "/")
        return name.substr(i + 1, name.len() - 1);
    return name;
  endfunction

  function automatic int revision_a_span(input string path, input int first, input int last);
    int pixels[$];
    int responses[$];
    bit stopped;
    for (int i = 0; i < RECORDS; i++)
      reference[i] = '0;
    $readmemh(path, reference);
    stopped = 1'b0;
    for (int i = 0; i < RECORDS && !stopped; i++)
      case (reference[i][511:504])
        KIND_STOP: stopped = 1'b1;
        KIND_PIXEL: pixels.push_back(i);
        KIND_RESPONSE: responses.push_back(i);
        default: ;
      endcase
    if (pixels.size() != pixel_records.size()) begin
      mismatch($sformatf("%s has %0d pixels, %s has %0d", path, pixels.size(), test_name, pixel_records.size()));
      return -1;
    end
    for (int k = first; k <= last; k++)
      if (reference[pixels[k]] != vectors[pixel_records[k]]) begin
        mismatch($sformatf("pixel %0d differs between %s and %s", k, path, test_name));
        return -1;
      end
    // Every pixel is answered in order, so response k belongs to pixel k when none is dropped.
    if (responses.size() != pixels.size()) begin
      mismatch($sformatf("%s answers %0d of %0d pixels, so its stream cannot be located", path, responses.size(),
                         pixels.size()));
      return -1;
    end
    return int'(reference[responses[last]][503:472]) - int'(reference[responses[first]][431:400]);
  endfunction

  function automatic void measure_streams();
    int record;
    int pairs;
    int first;
    int last;
    int model_a;
    int model_b;
    int span_a;
    int span_b;
    string path;
    path = {"tests/cases/", base_name(test_name), ".hex"};
    foreach (measure_records[m]) begin
      record = measure_records[m];
      pairs = int'(vectors[record][31:0]);
      first = int'(vectors[record][63:32]);
      last = int'(vectors[record][95:64]);
      model_a = int'(vectors[record][127:96]);
      model_b = int'(vectors[record][159:128]);
      if (pairs <= 0 || first > last || last >= pixel_records.size()) begin
        mismatch($sformatf("measure record %0d: %0d pairs over pixels %0d to %0d", record, pairs, first, last));
        continue;
      end
      // The span is taken from what the RTL did, so it is measured even when responses mismatch.
      if (response_records.size() != pixel_records.size() || first >= acceptance.size()
          || last >= response_cycles.size()) begin
        mismatch($sformatf("measured stream of pixels %0d to %0d was not answered in full", first, last));
        continue;
      end
      span_b = response_cycles[last] - acceptance[first];
      span_a = revision_a_span(path, first, last);
      if (span_a < 0)
        continue;
      if (span_a != model_a)
        mismatch($sformatf("revision A's stream takes %0d cycles in %s, the measure record says %0d", span_a, path,
                           model_a));
      if (span_b != model_b)
        mismatch($sformatf("measured stream took %0d cycles, the model %0d", span_b, model_b));
      $display("test %s: stream of pixels %0d to %0d with %0d identical pairs, %0d cycles in revision A, %0d measured",
               test_name, first, last, pairs, span_a, span_b);
      $display("FIGURE cycles_saved_per_identical_pair %0.6f", real'(span_a - span_b) / real'(pairs));
    end
  endfunction

  // END OF TEST
  int run_longest_hit = -1;
  bit print_hit_latency = 1'b0;

  function automatic void end_segment();
    real peak;
    if (next_response < response_records.size())
      mismatch($sformatf("%0d expected responses not seen, the first at cycle %0d", response_records.size() - next_response,
                         cycle_of(response_records[next_response])));
    if (next_line < line_records.size())
      mismatch($sformatf("%0d expected line requests not seen, the first at cycle %0d", line_records.size() - next_line,
                         cycle_of(line_records[next_line])));
    if (next_ring_out < ring_out_records.size())
      mismatch($sformatf("%0d expected ring words not seen, the first at ring cycle %0d",
                         ring_out_records.size() - next_ring_out, cycle_of(ring_out_records[next_ring_out])));

    $display("test %s: %0d responses, %0d line requests, %0d ring words checked, %0d of %0d pixels accepted",
             test_name, responses_seen, lines_seen, ring_words_seen, next_pixel, pixel_records.size());
    if (base_name(test_name) == "workload") begin
      if (peak_first < 0)
        mismatch("no response of the peak window was seen");
      else begin
        peak = real'(peak_texels) / real'(peak_last - peak_first + 1);
        $display("FIGURE peak_texels_per_cycle %0.4f", peak);
      end
      if (longest_hit < 0)
        mismatch("no counted hit was seen");
      else
        $display("FIGURE hit_latency_cycles %0d", longest_hit);
    end
    measure_streams();
    if (longest_hit > run_longest_hit)
      run_longest_hit = longest_hit;
  endfunction

  function automatic void finish_run();
    if (print_hit_latency) begin
      if (run_longest_hit < 0)
        mismatch("no counted hit was seen");
      else
        $display("FIGURE hit_latency_cycles %0d", run_longest_hit);
    end
    if (mismatches == 0)
      $display("BENCH PASS");
    else begin
      $display("test %s: %0d mismatches", test_list, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // SEGMENTS
  // A run may replay several vector files, one after another, each from a stopped clock and both
  // resets high, as at time 0. State the resets leave alone carries over, as a random start would.
  string test_list;
  string tests[$];
  bit segment_over;

  function automatic void split_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void clear_state();
    pixel_records.delete();
    response_records.delete();
    responder_records.delete();
    line_records.delete();
    ring_in_records.delete();
    ring_out_records.delete();
    core_resets.delete();
    ring_resets.delete();
    measure_records.delete();
    end_cycle = -1;
    next_pixel = 0;
    last_acceptance = -1;
    acceptance.delete();
    request_count = 0;
    wait_cycles = 0;
    last_beat_cycle = -1;
    beat_head = 0;
    beat_tail = 0;
    next_line = 0;
    lines_seen = 0;
    request_was_valid = 1'b0;
    request_was_taken = 1'b0;
    request_address = '0;
    next_response = 0;
    response_reported = 1'b0;
    acceptance_index = 0;
    responses_seen = 0;
    held_lane_valid = '0;
    held_trilinear = 1'b0;
    held_texels = '0;
    held_sideband = '0;
    peak_texels = 0;
    peak_first = -1;
    peak_last = -1;
    longest_hit = -1;
    response_cycles.delete();
    next_ring_in = 0;
    next_ring_out = 0;
    ring_reported = 1'b0;
    ring_words_seen = 0;
    segment_over = 1'b0;

    clk = 1'b0;
    rst_n = 1'b1;
    ring_clk = 1'b0;
    ring_rst_n = 1'b1;
    req_valid = 1'b0;
    req_trilinear = 1'b0;
    req_lane_valid = 2'b00;
    {req_u_0, req_v_0, req_level_0, req_slot_0, req_wrap_u_0, req_wrap_v_0, req_line_base_0, req_sideband_0} = '0;
    {req_u_1, req_v_1, req_level_1, req_slot_1, req_wrap_u_1, req_wrap_v_1, req_line_base_1, req_sideband_1} = '0;
    mem_req_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endfunction

  task automatic run_segment();
    int earlier;
    clear_state();
    earlier = mismatches;
    load_vectors();
    if (mismatches != earlier)
      finish_run();

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #1.003;
        forever begin
          ring_clk = 1'b1;
          #2.5;
          ring_clk = 1'b0;
          #2.5;
        end
      end
      core_side();
      ring_side();
      begin
        #(period_ns * (end_cycle + 100) + 100.0);
        $display("watchdog: the run did not end by cycle %0d", end_cycle + 100);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    wait (segment_over);
    disable fork;
    end_segment();
    clear_state();
  endtask

  // START
  initial begin
    string revision;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "smoke";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    print_hit_latency = $test$plusargs("hit_latency");
    if ($value$plusargs("revision=%s", revision)) begin
      if (revision == "B")
        vector_folder = "tests/cases/revb/";
      else if (revision != "A")
        mismatch($sformatf("unknown revision %s", revision));
    end
    split_tests(test_list);
    foreach (tests[k]) begin
      test_name = tests[k];
      run_segment();
      #10;
    end
    finish_run();
  end

endmodule
