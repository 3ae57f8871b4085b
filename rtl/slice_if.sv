// Interface of one memory-channel slice to its ring stop.
// Requests arrive whole from either ring side, one port group per side, and wait in a
// queue per side; packets leave to the slice back to back, the two queues taking turns
// whenever both hold one, and every flit sent returns one credit to its port. Read beats
// from the slice go through an input register into a queue per ring side, picked by
// the group of the port in their tag, and the head of each queue is the stop's candidate.

module slice_if
  import xbar_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  // the slice pins' reset gate, which drops with rst_n itself; read by the checks only
  input  logic pins_rst_n,

  // slice port
  output logic sl_req_valid,
  input  logic sl_req_ready,
  output logic [143:0] sl_req_flit,
  input  logic sl_rsp_valid,
  output logic sl_rsp_ready,
  input  logic [143:0] sl_rsp_flit,

  // ring stop, [0] clockwise and [1] anticlockwise
  input  logic [1:0] eject_valid,
  input  slot_t [1:0] eject_slot,
  input  logic [1:0] eject_far,
  output slot_t [1:0] inject_slot,
  input  logic [1:0] inject_grant,
  output logic [1:0] credit_valid,
  output logic [1:0][1:0] credit_port,

  // the port whose flit waits in the output register, one bit a port
  output logic [7:0] holding
);

  localparam int ENTRY_BITS = 4 + FLIT_BITS;
  localparam logic [3:0] REQUEST_DEPTH = 4'(SLICE_QUEUE_DEPTH);
  localparam logic [3:0] RESPONSE_DEPTH = 4'(RSP_QUEUE_DEPTH);
  localparam logic SLICE_HIGH = SLICE[1];
  localparam logic SLICE_LOW = SLICE[0];

  // request queues, one per incoming ring side
  logic [1:0] queue_ready;
  logic [1:0][ENTRY_BITS-1:0] queue_head;
  logic [1:0] queue_pop;

  for (genvar side = 0; side < 2; side++) begin : g_request_queue
    logic [SLICE_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    logic [ENTRY_BITS-1:0] arriving;

    // head, last, local port, flit
    assign arriving = {eject_slot[side].head, eject_slot[side].last, eject_slot[side].port[1:0], eject_slot[side].flit};

    for (genvar index = 0; index < SLICE_QUEUE_DEPTH; index++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable((eject_valid[side] && write_pointer == 3'(index)) || !rst_n),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      logic [ENTRY_BITS-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= arriving;
      end

      assign entry[index] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 4'd0;
      end else begin
        if (eject_valid[side]) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (queue_pop[side]) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count + 4'(eject_valid[side]) - 4'(queue_pop[side]);
      end
    end

    assign queue_ready[side] = count != 4'd0;
    assign queue_head[side] = entry[read_pointer];

    // request packets arrive whole and on consecutive cycles
    logic [1:0] beats_left;
    logic [1:0] packet_port;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats_left <= 2'd0;
        packet_port <= 2'd0;
      end else if (eject_valid[side]) begin
        if (eject_slot[side].head) begin
          beats_left <= eject_slot[side].last ? 2'd0 : 2'd2;
          packet_port <= eject_slot[side].port[1:0];
        end else begin
          beats_left <= beats_left - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (beats_left != 2'd0) begin
          assert (eject_valid[side] && !eject_slot[side].head && eject_slot[side].port[1:0] == packet_port)
          else $error("slice %0d: request packet split on side %0d", SLICE, side);
          assert (!eject_valid[side] || eject_slot[side].last == (beats_left == 2'd1))
          else $error("slice %0d: write packet of the wrong length on side %0d", SLICE, side);
        end else if (eject_valid[side]) begin
          assert (eject_slot[side].head)
          else $error("slice %0d: write beat without its header on side %0d", SLICE, side);
          assert (eject_slot[side].last == !eject_slot[side].flit[HDR_WRITE])
          else $error("slice %0d: header kind and length differ on side %0d", SLICE, side);
        end
        if (eject_valid[side]) begin
          assert (eject_slot[side].port[2] == (1'(side) ^ SLICE_HIGH))
          else $error("slice %0d: request from the wrong group on side %0d", SLICE, side);
          assert (eject_far[side] == (1'(side) ^ SLICE_HIGH ^ SLICE_LOW))
          else $error("slice %0d: request took the long way on side %0d", SLICE, side);
        end
        assert (count + 4'(eject_valid[side]) - 4'(queue_pop[side]) <= REQUEST_DEPTH)
        else $error("slice %0d: request queue overflow on side %0d", SLICE, side);
      end
    end
  end

  // packet arbitration, the two queues taking turns
  logic in_packet;
  logic current_side;
  logic last_side;
  logic serve;
  logic load;
  logic hold;
  logic [ENTRY_BITS-1:0] served;
  logic out_valid;
  logic out_clk;
  logic [143:0] out_flit;
  logic [2:0] out_port;

  always_comb begin
    if (in_packet) begin
      serve = current_side;
    end else if (queue_ready[!last_side]) begin
      serve = !last_side;
    end else begin
      serve = last_side;
    end
  end

  assign served = queue_head[serve];
  assign load = queue_ready[serve] && !hold && (!out_valid || sl_req_ready);

  assign queue_pop[0] = load && !serve;
  assign queue_pop[1] = load && serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      current_side <= 1'b0;
      last_side <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        in_packet <= !served[ENTRY_BITS-2];
        if (!in_packet) begin
          current_side <= serve;
          last_side <= serve;
        end
      end
      out_valid <= load || (out_valid && !sl_req_ready);
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  // each ring side carries one port group
  always_ff @(posedge out_clk) begin
    out_flit <= served[FLIT_BITS-1:0];
    out_port <= {serve ^ SLICE_HIGH, served[FLIT_BITS +: 2]};
  end

  assign sl_req_valid = out_valid;
  assign sl_req_flit = out_flit;

  // The credit of a flit returns as it moves into the output register, so the
  // port's status counts the flit here until the slice takes it.
  assign holding = out_valid ? 8'd1 << out_port : 8'd0;

  // A credit goes back toward the group on the opposite direction. It leaves
  // from a register, because the pop follows sl_req_ready, which arrives late
  // from the slice, so the round trip grows by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 2'b00;
      credit_port <= '0;
    end else begin
      credit_valid[0] <= load && serve;
      credit_valid[1] <= load && !serve;
      credit_port[0] <= served[FLIT_BITS +: 2];
      credit_port[1] <= served[FLIT_BITS +: 2];
    end
  end

  // response input register
  logic accept;
  logic response_valid;
  logic response_clk;
  logic [143:0] response_flit;
  logic response_direction;
  logic arriving_direction;
  logic ready;

  assign accept = sl_rsp_valid && sl_rsp_ready;
  assign sl_rsp_ready = ready;

  // responses retrace the request, so group g leaves against its request direction
  assign response_direction = !(response_flit[RSP_PORT_LSB + 2] ^ SLICE_HIGH);
  assign arriving_direction = !(sl_rsp_flit[RSP_PORT_LSB + 2] ^ SLICE_HIGH);

  clock_gate u_response_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_mode(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_flit <= sl_rsp_flit;
  end

  // response queues, one per outgoing ring side; entry 0 is the candidate
  logic [1:0][3:0] response_count_next;
  logic [1:0] response_push;

  for (genvar side = 0; side < 2; side++) begin : g_response_queue
    localparam logic [2:0] DEST = (1'(side) ^ SLICE_HIGH) ? STOP_P0 : STOP_P1;

    logic push;
    logic pop;
    logic [3:0] count;
    logic [3:0] target;
    logic [RSP_QUEUE_DEPTH-1:0][143:0] entry;

    assign pop = inject_grant[side];
    assign push = response_valid && response_direction == 1'(side) && (count != RESPONSE_DEPTH || pop);
    assign response_push[side] = push;
    assign target = pop ? count - 4'd1 : count;
    assign response_count_next[side] = count + 4'(push) - 4'(pop);

    for (genvar index = 0; index < RSP_QUEUE_DEPTH; index++) begin : g_entry
      logic shift;
      logic fill;
      logic entry_clk;

      assign shift = pop && 4'(index + 1) < count;
      assign fill = push && target == 4'(index);

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(shift || fill || !rst_n),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      logic [143:0] stored;

      if (index == RSP_QUEUE_DEPTH - 1) begin : g_tail
        always_ff @(posedge entry_clk) begin
          stored <= response_flit;
        end
      end else begin : g_body
        always_ff @(posedge entry_clk) begin
          stored <= fill ? response_flit : entry[index + 1];
        end
      end

      assign entry[index] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 4'd0;
      end else begin
        count <= response_count_next[side];
      end
    end

    assign inject_slot[side] = {count != 4'd0, 1'b1, !entry[0][RSP_BEAT], entry[0][RSP_BEAT], DEST, entry[0][RSP_PORT_LSB +: 3], entry[0]};

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (response_count_next[side] <= RESPONSE_DEPTH)
        else $error("slice %0d: response queue overflow on side %0d", SLICE, side);
      end
    end
  end

  // The slice answers in the order it takes reads, and each ring side drains only half a
  // beat per cycle. While both port groups owe at least 8 reads here, a read from the side
  // that sent the last one waits for a read from the other side, up to ALTERNATION_WAIT
  // cycles after the last read, so that the answers keep alternating between the sides.
  // Counting from 1 ends the wait on the fourth cycle, which leaves each side its half of
  // the slice. A group that owes fewer than 8 reads here never holds the other one up.
  logic [1:0][8:0] owed;
  logic [1:0] read_answered;
  logic last_read_side;
  logic [2:0] since_read;
  logic read_start;
  logic read_sent;
  logic both_owed;

  assign read_start = !in_packet && served[ENTRY_BITS-2];
  assign both_owed = owed[0][8:3] != 6'd0 && owed[1][8:3] != 6'd0;
  assign hold = read_start && serve == last_read_side && !queue_ready[!serve] && both_owed
                && since_read != 3'(ALTERNATION_WAIT);
  assign read_sent = load && read_start;

  // answers leave against the direction their read came in
  for (genvar side = 0; side < 2; side++) begin : g_owed
    assign read_answered[side] = accept && sl_rsp_flit[RSP_BEAT] && arriving_direction != 1'(side);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[side] <= 9'd0;
      end else begin
        owed[side] <= owed[side] + 9'(read_sent && serve == 1'(side)) - 9'(read_answered[side]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && read_answered[side]) begin
        assert (owed[side] != 9'd0)
        else $error("slice %0d: sector returned for side %0d with no read owed", SLICE, side);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_side <= 1'b0;
      since_read <= 3'd0;
    end else begin
      if (read_sent) begin
        last_read_side <= serve;
        since_read <= 3'd1;
      end else if (since_read != 3'(ALTERNATION_WAIT)) begin
        since_read <= since_read + 3'd1;
      end
    end
  end

  // ready drops only between sectors. It rises only while each side could
  // still take one more beat, because after the two beats of a sector the
  // second may wait in the input register for its queue to move.
  logic held;
  logic next_valid;
  logic next_direction;
  logic [1:0] room;

  assign held = response_valid && response_push == 2'b00;
  assign next_valid = accept || held;
  assign next_direction = accept ? arriving_direction : response_direction;

  for (genvar side = 0; side < 2; side++) begin : g_room
    assign room[side] = response_count_next[side] + 4'(next_valid && next_direction == 1'(side)) < RESPONSE_DEPTH;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      response_valid <= next_valid;
      ready <= (accept && !sl_rsp_flit[RSP_BEAT]) || (room == 2'b11);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert (!held)
      else $error("slice %0d: beat accepted over a held beat", SLICE);
    end
  end

  // A sector's beats are consecutive transfers, beat 0 first. These checks of the
  // pins hold while the pins' reset gate is high: a slice reset with the block
  // drops its response with rst_n, before the unit's own reset takes effect.
  logic beat0_taken;
  logic [8:0] beat0_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_taken <= 1'b0;
      beat0_tag <= 9'd0;
    end else begin
      beat0_taken <= accept && !sl_rsp_flit[RSP_BEAT];
      beat0_tag <= sl_rsp_flit[RSP_PORT_LSB +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && pins_rst_n) begin
      if (beat0_taken) begin
        assert (sl_rsp_valid && sl_rsp_flit[RSP_BEAT] && sl_rsp_flit[RSP_PORT_LSB +: 9] == beat0_tag)
        else $error("slice %0d: beat 1 of a sector does not follow its beat 0", SLICE);
      end else if (accept) begin
        assert (!sl_rsp_flit[RSP_BEAT])
        else $error("slice %0d: beat 1 without its beat 0", SLICE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_packet) begin
        assert (queue_ready[current_side])
        else $error("slice %0d: request packet ran dry in its queue", SLICE);
      end
    end
  end

endmodule
