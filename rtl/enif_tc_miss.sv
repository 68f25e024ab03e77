// Miss controller: line requests for the pixel held in T, the fill register and the tag write.
module enif_tc_miss #(
  parameter int TAG_SETS = 16,
  parameter int SET_BITS = $clog2(TAG_SETS),
  parameter int WORD_BITS = SET_BITS + 4,
  parameter int KEY_BITS = (TAG_SETS == 16) ? 20 : 21
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      advance,
  input  logic                      t_valid,
  input  logic [1:0]                t_lane_valid,
  input  logic                      t_collide,
  input  logic [1:0]                t_half,
  input  logic [1:0][3:0]           t_line_used,
  input  logic [1:0][3:0][8:0]      t_lx,
  input  logic [1:0][3:0][8:0]      t_ly,
  input  logic [1:0][3:0]           t_slot,
  input  logic [1:0][3:0]           t_level,
  input  logic [1:0][3:0]           t_log2w,
  input  logic [1:0][39:0]          t_line_base,
  input  logic [1:0][3:0]           hit,
  input  logic [1:0]                all_hit,
  input  logic [1:0]                issued,
  input  logic                      mem_req_ready,
  input  logic                      mem_fill_valid,
  input  logic [255:0]              mem_fill_data,
  output logic                      request_valid,    // the mem_req_valid flop, before the reset gate
  output logic [39:0]               request_address,
  output logic                      outstanding,      // a request presented or a line not yet filled
  output logic                      victim_valid,
  output logic                      victim_half,
  output logic [1:0]                victim_line,
  output logic [SET_BITS-1:0]       victim_set,
  output logic                      write_valid,
  output logic                      write_lane,
  output logic                      write_half,
  output logic [1:0]                write_line,
  output logic [SET_BITS-1:0]       write_set,
  output logic [KEY_BITS-1:0]       write_key,
  output logic                      fill_write,
  output logic                      fill_half,
  output logic                      fill_row_odd,
  output logic [WORD_BITS-1:0]      fill_word,
  output logic [1:0][127:0]         fill_data,        // [texel column parity]
  output logic                      count_miss,
  output logic                      count_stray_fill
);

  // SET AND KEY OF A LINE
  function automatic logic [SET_BITS-1:0] set_of(input logic [8:0] line_x, input logic [8:0] line_y);
    if (TAG_SETS == 16)
      return SET_BITS'({line_y[2:1], line_x[2:1]});
    return SET_BITS'({line_y[2:1], line_x[1]});
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(
    input logic [3:0] slot,
    input logic [3:0] level,
    input logic [8:0] line_x,
    input logic [8:0] line_y
  );
    if (TAG_SETS == 16)
      return KEY_BITS'({slot, level, line_x[8:3], line_y[8:3]});
    return KEY_BITS'({slot, level, line_x[8:2], line_y[8:3]});
  endfunction

  // CANDIDATE LINES
  // In one half lane 0 fetches first, unless lane 1 already hits and goes ahead of it.
  logic [1:0] fetch_allowed;
  logic [7:0] requested;    // [4 * lane + line parity]
  logic [7:0] candidate;

  assign fetch_allowed[0] = ~t_collide | issued[1] | ~all_hit[1];
  assign fetch_allowed[1] = ~t_collide | issued[0];

  for (genvar i = 0; i < 2; i++) begin : g_candidate
    assign candidate[4 * i +: 4] = {4{t_valid & t_lane_valid[i] & ~issued[i] & fetch_allowed[i]}}
                                   & t_line_used[i] & ~hit[i] & ~requested[4 * i +: 4];
  end

  // CHOICE
  // A chosen line is marked requested at once and is always presented later, even if
  // its lane loses its turn to fetch in the meantime.
  logic       choice_valid;
  logic [2:0] choice;
  logic       choice_load;
  logic [2:0] candidate_first;
  logic       next_valid;
  logic       next_load;
  logic       present;

  assign present = next_valid & (~request_valid | mem_req_ready);
  assign next_load = ~next_valid | present;
  assign choice_load = ~choice_valid | next_load;

  always_comb begin
    candidate_first = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (candidate[k]) begin
        candidate_first = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      choice_valid <= 1'b0;
    end else if (choice_load) begin
      choice_valid <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_load) begin
      choice <= candidate_first;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || advance) begin
      requested <= '0;
    end else if (choice_load && |candidate) begin
      requested[candidate_first] <= 1'b1;
    end
  end

  // LINE NUMBER
  // The number of the chosen line is registered before it is presented, so the adder
  // runs from flops to flops and mem_req_ready only steers the loads.
  logic                choice_lane;
  logic [1:0]          choice_line;
  logic [3:0][8:0]     choice_lane_lx;
  logic [3:0][8:0]     choice_lane_ly;
  logic [8:0]          choice_lx;
  logic [8:0]          choice_ly;
  logic [39:0]         line_number;
  logic [2:0]          next_line;
  logic                next_half;
  logic [SET_BITS-1:0] next_set;
  logic [39:0]         next_address;

  assign choice_lane = choice[2];
  assign choice_line = choice[1:0];
  assign choice_lane_lx = choice_lane ? t_lx[1] : t_lx[0];
  assign choice_lane_ly = choice_lane ? t_ly[1] : t_ly[0];
  assign choice_lx = choice_lane_lx[choice_line];
  assign choice_ly = choice_lane_ly[choice_line];

  enif_tc_line_number line_adder (
    .line_base (t_line_base[choice_lane]),
    .lx        (choice_lx),
    .ly        (choice_ly),
    .level     (t_level[choice_lane]),
    .log2w     (t_log2w[choice_lane]),
    .number    (line_number)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_line <= choice;
      next_half <= t_half[choice_lane];
      next_set <= set_of(choice_lx, choice_ly);
      next_address <= line_number;
    end
  end

  // LINE REQUEST
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      request_address <= 40'd0;
    end else if (present) begin
      request_valid <= 1'b1;
      request_address <= next_address;
    end else if (mem_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  // VICTIM
  assign victim_valid = present;
  assign victim_half = next_half;
  assign victim_line = next_line[1:0];
  assign victim_set = next_set;

  // OUTSTANDING LINES
  // Fill beats come back in request order, so a queue of (lane, line parity, half)
  // names the line of every beat. Two lanes hold at most eight lines.
  logic [7:0][3:0] queue;
  logic [2:0]      queue_read;
  logic [2:0]      queue_write;
  logic [3:0]      queue_count;
  logic            queue_busy;
  logic [3:0]      head;
  logic [2:0]      beat;
  logic            last_beat;

  assign queue_busy = queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (present) begin
      queue[queue_write] <= {next_half, next_line};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      beat <= 3'd0;
    end else begin
      queue_write <= queue_write + 3'(present);
      queue_read <= queue_read + 3'(last_beat);
      queue_count <= queue_count + 4'(present) - 4'(last_beat);
      beat <= beat + 3'(fill_write);
    end
  end

  // HEAD OF THE QUEUE
  // head is a registered copy of queue[queue_read]. It loads the entry that the next cycle
  // reads, taking an entry written in this cycle straight from the request, so the fill
  // and tag-write selects start at a flop and not behind the read pointer's 8:1 mux.
  logic [2:0] head_read;

  assign head_read = core_rst ? 3'd0 : queue_read + 3'(last_beat);

  always_ff @(posedge clk) begin
    if (present && queue_write == head_read) begin
      head <= {next_half, next_line};
    end else begin
      head <= queue[head_read];
    end
  end

  assign outstanding = request_valid | queue_busy;

  // FILL REGISTER
  logic         fill_valid;
  logic [255:0] fill_beat;

  always_ff @(posedge clk) begin
    fill_valid <= mem_fill_valid;
    fill_beat <= mem_fill_data;
  end

  // A beat belongs to a request the port has taken. The presented request is in the queue
  // already, so it is left out of the count, and a late beat from before a reset is never
  // written as row 0 of a request the port has not seen.
  logic fill_owned;

  assign fill_owned = queue_count > {3'd0, request_valid};
  assign fill_write = fill_valid & fill_owned;
  assign last_beat = fill_write & (beat == 3'd7);

  // FILL BANK WRITE
  logic [3:0][8:0]     head_lane_lx;
  logic [3:0][8:0]     head_lane_ly;
  logic [8:0]          head_lx;
  logic [8:0]          head_ly;
  logic [SET_BITS-1:0] head_set;

  assign fill_half = head[3];
  assign write_lane = head[2];
  assign write_line = head[1:0];
  assign head_lane_lx = write_lane ? t_lx[1] : t_lx[0];
  assign head_lane_ly = write_lane ? t_ly[1] : t_ly[0];
  assign head_lx = head_lane_lx[write_line];
  assign head_ly = head_lane_ly[write_line];
  assign head_set = set_of(head_lx, head_ly);
  assign fill_row_odd = beat[0];
  assign fill_word = {write_line, head_set, beat[2:1]};

  // Even texels of the row go to the banks of column parity 0, odd texels to parity 1.
  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar k = 0; k < 4; k++) begin : g_texel
      assign fill_data[column][32 * k +: 32] = fill_beat[32 * (2 * k + column) +: 32];
    end
  end

  // TAG WRITE
  assign write_valid = last_beat;
  assign write_half = fill_half;
  assign write_set = head_set;
  assign write_key = key_of(t_slot[write_lane], t_level[write_lane], head_lx, head_ly);

  // COUNTS
  // Registered, so that mem_req_ready feeds only the request logic and not the counter adder.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_miss <= 1'b0;
      count_stray_fill <= 1'b0;
    end else begin
      count_miss <= request_valid & mem_req_ready;
      count_stray_fill <= fill_valid & ~fill_owned;
    end
  end

endmodule
