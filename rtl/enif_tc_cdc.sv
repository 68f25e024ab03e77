// Carries mode sets, invalidates, counter clears and counter snapshots between the ring and core clocks.
module enif_tc_cdc (
  // ring domain
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [127:0] modes,
  input  logic         mode_write,
  input  logic         invalidate_write,
  input  logic [3:0]   counter_clear,
  input  logic         control_count_enable,
  output logic         mode_busy,
  output logic         invalidate_busy,
  output logic [3:0]   snapshot_load,
  output logic [127:0] snapshot_counts,

  // core domain
  input  logic         clk,
  input  logic         core_rst,
  output logic [127:0] core_modes,
  output logic         modes_loaded,
  output logic         update_pending,
  input  logic         pipe_empty,
  output logic         update_apply,
  input  logic [1:0]   count_hit,
  input  logic         count_miss,
  input  logic         count_replay,
  input  logic         count_stray_fill,
  output logic         count_enable
);

  // The data beside each request is loaded with the rising request and held until its
  // acknowledge is seen, so it is stable whenever the other side loads it.

  logic         mode_request;
  logic         invalidate_request;
  logic         snapshot_request;
  logic [3:0]   hold_slot;
  logic [7:0]   hold_mode;
  logic [3:0]   clear_mask;
  logic         mode_ack;
  logic         invalidate_ack;
  logic         snapshot_ack;
  logic [3:0][31:0] count_hold;

  // RING SIDE SYNCHRONIZERS
  logic mode_ack_ring;
  logic invalidate_ack_ring;
  logic snapshot_ack_ring;
  logic loaded_ring;

  enif_tc_sync u_sync_mode_ack (
    .clk      (ring_clk),
    .data_in  (mode_ack),
    .data_out (mode_ack_ring)
  );

  enif_tc_sync u_sync_invalidate_ack (
    .clk      (ring_clk),
    .data_in  (invalidate_ack),
    .data_out (invalidate_ack_ring)
  );

  enif_tc_sync u_sync_snapshot_ack (
    .clk      (ring_clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_ring)
  );

  enif_tc_sync u_sync_modes_loaded (
    .clk      (ring_clk),
    .data_in  (modes_loaded),
    .data_out (loaded_ring)
  );

  // RING SIDE MODE TRANSFER
  // The set goes as sixteen slot transfers, 0 to 15. A sequence starts after a ring reset,
  // after a mode write and whenever the core reports that it holds no set, which is how a
  // core reset asks for it again. A write during a sequence leaves the set dirty, so one
  // more full sequence follows.
  logic [15:0][7:0] mode_slots;
  logic             mode_dirty;
  logic [3:0]       mode_slot;
  logic             mode_idle;
  logic             mode_send;
  logic             mode_done;
  logic             sequence_start;

  assign mode_slots = modes;
  assign mode_idle = ~mode_request & ~mode_ack_ring;
  assign mode_send = mode_idle & ((mode_slot != 4'd0) | mode_dirty | ~loaded_ring);
  assign mode_done = mode_request & mode_ack_ring;
  assign sequence_start = mode_send & (mode_slot == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mode_dirty <= 1'b1;
      mode_request <= 1'b0;
      mode_slot <= 4'd0;
    end else begin
      mode_dirty <= mode_write | (mode_dirty & ~sequence_start);
      mode_request <= mode_send | (mode_request & ~mode_done);
      if (mode_send) begin
        mode_slot <= mode_slot + 4'd1;
      end
    end
  end

  // The hold register is outside the ring reset and loads only while the request is low,
  // so a reset never changes a slot that the core may be loading.
  always_ff @(posedge ring_clk) begin
    if (mode_send && !ring_rst) begin
      hold_slot <= mode_slot;
      hold_mode <= mode_slots[mode_slot];
    end
  end

  // Busy until the core holds a set: a sequence cut by a core reset ends with slot 15
  // acknowledged, and the next one starts only once that acknowledge has fallen.
  assign mode_busy = mode_dirty | mode_request | (mode_slot != 4'd0) | ~loaded_ring;

  // RING SIDE INVALIDATE
  logic invalidate_dirty;
  logic invalidate_start;
  logic invalidate_done;

  assign invalidate_start = ~invalidate_request & ~invalidate_ack_ring & invalidate_dirty;
  assign invalidate_done = invalidate_request & invalidate_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      invalidate_dirty <= 1'b0;
      invalidate_request <= 1'b0;
    end else begin
      invalidate_dirty <= invalidate_write | (invalidate_dirty & ~invalidate_start);
      invalidate_request <= invalidate_start | (invalidate_request & ~invalidate_done);
    end
  end

  assign invalidate_busy = invalidate_dirty | invalidate_request;

  // RING SIDE COUNTER SNAPSHOT
  // The snapshot request runs continually. A counter cleared from the ring stays 0 in
  // the snapshot until a snapshot that carried its clear comes back.
  logic       snapshot_start;
  logic       snapshot_done;
  logic [3:0] clear_pending;
  logic [3:0] clear_waiting;

  assign snapshot_start = ~snapshot_request & ~snapshot_ack_ring;
  assign snapshot_done = snapshot_request & snapshot_ack_ring;
  assign clear_waiting = clear_pending | counter_clear;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
      clear_pending <= 4'd0;
    end else begin
      snapshot_request <= snapshot_start | (snapshot_request & ~snapshot_done);
      clear_pending <= snapshot_start ? 4'd0 : clear_waiting;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snapshot_start && !ring_rst) begin
      clear_mask <= clear_waiting;
    end
  end

  assign snapshot_load = {4{snapshot_done}} & ~clear_pending;
  assign snapshot_counts = count_hold;

  // CORE SIDE SYNCHRONIZERS
  logic mode_request_core;
  logic invalidate_request_core;
  logic snapshot_request_core;

  enif_tc_sync u_sync_mode_request (
    .clk      (clk),
    .data_in  (mode_request),
    .data_out (mode_request_core)
  );

  enif_tc_sync u_sync_invalidate_request (
    .clk      (clk),
    .data_in  (invalidate_request),
    .data_out (invalidate_request_core)
  );

  enif_tc_sync u_sync_snapshot_request (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_core)
  );

  enif_tc_sync u_sync_count_enable (
    .clk      (clk),
    .data_in  (control_count_enable),
    .data_out (count_enable)
  );

  // CORE SIDE MODE AND INVALIDATE
  // Only a set staged in order since the last core reset is applied, and its slot 15 is
  // acknowledged after the apply. Through a core reset each acknowledge keeps following its
  // synchronized request: one that is high stays high until the ring withdraws the request,
  // since the ring may already have taken it, and none rises. A request is therefore never
  // acknowledged twice, and the ring never takes an acknowledge raised for an earlier one.
  // A slot that arrives after a core reset out of order is acknowledged without staging a
  // set, and the ring sends the whole set again because modes_loaded reads 0.
  logic [15:0][7:0] staging;
  logic             mode_staged;
  logic [3:0]       next_slot;
  logic             mode_capture;
  logic             slot_in_order;
  logic             set_complete;
  logic             mode_pending;
  logic             invalidate_pending;

  assign mode_capture = mode_request_core & ~mode_ack & ~mode_staged;
  assign slot_in_order = (hold_slot == next_slot) | (hold_slot == 4'd0);
  assign set_complete = (hold_slot == 4'd15) & (next_slot == 4'd15);
  assign mode_pending = mode_request_core & mode_staged;  // a ring reset withdraws it
  assign invalidate_pending = invalidate_request_core & ~invalidate_ack;
  assign update_pending = mode_pending | invalidate_pending;
  assign update_apply = update_pending & pipe_empty;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mode_ack <= mode_request_core & mode_ack;
      mode_staged <= 1'b0;
      next_slot <= 4'd0;
      invalidate_ack <= invalidate_request_core & invalidate_ack;
      modes_loaded <= 1'b0;
      core_modes <= '0;
    end else begin
      mode_ack <= mode_request_core & (mode_ack | (mode_capture & ~set_complete) | (mode_pending & update_apply));
      mode_staged <= mode_request_core & ((mode_capture & set_complete) | (mode_staged & ~update_apply));
      if (mode_capture) begin
        next_slot <= slot_in_order ? hold_slot + 4'd1 : 4'd0;
      end
      invalidate_ack <= invalidate_request_core & (invalidate_ack | update_apply);
      if (update_apply && mode_pending) begin
        modes_loaded <= 1'b1;
        core_modes <= staging;
      end
    end
  end

  // Staging needs no reset, because the shadow loads from it only after a complete set.
  always_ff @(posedge clk) begin
    if (mode_capture && !core_rst) begin
      staging[hold_slot] <= hold_mode;
    end
  end

  // CORE SIDE COUNTERS
  logic             capture;
  logic [3:0][31:0] counter;
  logic [3:0][31:0] increment;

  assign capture = snapshot_request_core & ~snapshot_ack;
  assign increment[0] = {30'd0, count_hit};
  assign increment[1] = {31'd0, count_miss};
  assign increment[2] = {31'd0, count_replay};
  assign increment[3] = {31'd0, count_stray_fill};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_ack <= snapshot_request_core & snapshot_ack;  // as the mode acknowledge
      counter <= '0;
    end else begin
      snapshot_ack <= snapshot_request_core;
      for (int k = 0; k < 4; k++) begin
        counter[k] <= ((capture && clear_mask[k]) ? 32'd0 : counter[k]) + (count_enable ? increment[k] : 32'd0);
      end
    end
  end

  // The holding register is outside the core reset for the same reason as the mode hold.
  always_ff @(posedge clk) begin
    if (capture && !core_rst) begin
      for (int k = 0; k < 4; k++) begin
        count_hold[k] <= clear_mask[k] ? 32'd0 : counter[k];
      end
    end
  end

endmodule
