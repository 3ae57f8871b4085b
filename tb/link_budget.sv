`timescale 1ns/1ps

// Loss budget of the four links into the port stops, around the top-level testbench.
// Every empty slot on an entry link in a measurement window gets one cause. The slot was
// left empty by its near slice stop in the cycle before and by its far slice stop two
// cycles before, and each of the two slices failed to accept a beat for the link's group
// two cycles before that. The causes are read from those cycles, in the order below.

module link_budget_tb;

  faaborg_xbar_tb bench();

  localparam int SLICES = 4;
  localparam int LINKS = 4;
  localparam int HISTORY = 8;
  localparam int CAUSES = 9;

  localparam int CAUSE_RESERVATION = 0;
  localparam int CAUSE_REQUEST_SLOT = 1;
  localparam int CAUSE_NEAR_HELD_OTHER = 2;
  localparam int CAUSE_NEAR_HELD_SAME = 3;
  localparam int CAUSE_NEAR_NO_ANSWER = 4;
  localparam int CAUSE_FAR_HELD_OTHER = 5;
  localparam int CAUSE_FAR_HELD_SAME = 6;
  localparam int CAUSE_FAR_NO_ANSWER = 7;
  localparam int CAUSE_ORDER = 8;

  localparam int CHANNEL_ACCEPT_SAME = 0;
  localparam int CHANNEL_ACCEPT_OTHER = 1;
  localparam int CHANNEL_HELD_SAME = 2;
  localparam int CHANNEL_HELD_OTHER = 3;
  localparam int CHANNEL_NO_ANSWER = 4;

  // entry links: S2 to P0, S0 to P0, S1 to P1, S3 to P1
  localparam int LINK_NEAR [LINKS] = '{2, 0, 1, 3};
  localparam int LINK_FAR [LINKS] = '{3, 1, 0, 2};
  localparam int LINK_DIRECTION [LINKS] = '{0, 1, 0, 1};
  localparam int LINK_GROUP [LINKS] = '{0, 0, 1, 1};

  function automatic string link_name(input int link);
    case (link)
      0: return "S2 to P0";
      1: return "S0 to P0";
      2: return "S1 to P1";
      default: return "S3 to P1";
    endcase
  endfunction

  function automatic string cause_name(input int cause);
    case (cause)
      CAUSE_RESERVATION: return "far beat held for a reservation";
      CAUSE_REQUEST_SLOT: return "far beat behind a passing request";
      CAUSE_NEAR_HELD_OTHER: return "near slice held, next sector other group";
      CAUSE_NEAR_HELD_SAME: return "near slice held, next sector this group";
      CAUSE_NEAR_NO_ANSWER: return "near slice had no sector to send";
      CAUSE_FAR_HELD_OTHER: return "far slice held, next sector other group";
      CAUSE_FAR_HELD_SAME: return "far slice held, next sector this group";
      CAUSE_FAR_NO_ANSWER: return "far slice had no sector to send";
      default: return "both slices sending the other group";
    endcase
  endfunction

  // design state per slice, sampled at the falling edge
  logic [SLICES-1:0] rsp_valid;
  logic [SLICES-1:0] rsp_ready;
  logic [SLICES-1:0] rsp_group;
  logic [SLICES-1:0] rsp_beat;
  logic [SLICES-1:0][1:0] candidate;
  logic [SLICES-1:0][1:0] passing;
  logic [SLICES-1:0][1:0] reserved;
  logic [SLICES-1:0][1:0] request_ready;
  logic [SLICES-1:0] header_load;
  logic [SLICES-1:0] header_group;
  logic [LINKS-1:0] link_valid;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_probe
    localparam int STOP = slice == 0 ? 1 : slice == 1 ? 2 : slice == 2 ? 5 : 4;
    localparam bit SLICE_HIGH = slice >= 2;

    for (genvar direction = 0; direction < 2; direction++) begin : g_direction
      assign candidate[slice][direction] = bench.dut.inject_slot[STOP][direction].valid;
      assign passing[slice][direction] = bench.dut.g_stop[STOP].u_ring_stop.g_direction[direction].passing;
      assign reserved[slice][direction] = bench.dut.g_stop[STOP].u_ring_stop.g_direction[direction].reserved;
      assign request_ready[slice][direction] = bench.dut.g_stop[STOP].g_slice.u_slice_if.queue_ready[direction];
    end

    assign rsp_valid[slice] = bench.sl_rsp_valid[slice];
    assign rsp_ready[slice] = bench.sl_rsp_ready[slice];
    assign rsp_group[slice] = bench.sl_rsp_flit[slice][130];
    assign rsp_beat[slice] = bench.sl_rsp_flit[slice][137];

    // read headers as they enter the slice output register
    assign header_load[slice] = bench.dut.g_stop[STOP].g_slice.u_slice_if.load
                                && !bench.dut.g_stop[STOP].g_slice.u_slice_if.in_packet
                                && !bench.dut.g_stop[STOP].g_slice.u_slice_if.served[40];
    assign header_group[slice] = bench.dut.g_stop[STOP].g_slice.u_slice_if.served[43];
  end

  assign link_valid[0] = bench.dut.link_slot[5][0].valid;
  assign link_valid[1] = bench.dut.link_slot[1][1].valid;
  assign link_valid[2] = bench.dut.link_slot[2][0].valid;
  assign link_valid[3] = bench.dut.link_slot[4][1].valid;

  // beats taken off the ring by the port stops
  logic [1:0][1:0] port_eject;

  assign port_eject[0] = bench.dut.eject_valid[0];
  assign port_eject[1] = bench.dut.eject_valid[3];

  // request side, per group and per port
  logic [1:0][3:0] pool_read_ok;
  logic [7:0] ingress_waiting;
  logic [7:0] ingress_offered;
  logic [7:0] ingress_busy;
  logic [7:0] rob_full;

  assign pool_read_ok[0] = bench.dut.g_stop[0].g_crossbar.u_local_xbar.pool_read_ok;
  assign pool_read_ok[1] = bench.dut.g_stop[3].g_crossbar.u_local_xbar.pool_read_ok;

  for (genvar port = 0; port < 8; port++) begin : g_port_probe
    assign ingress_waiting[port] = bench.dut.g_port[port].u_port_ingress.complete_count != 0;
    assign ingress_offered[port] = bench.dut.g_port[port].u_port_ingress.head_valid;
    assign ingress_busy[port] = bench.dut.g_port[port].u_port_ingress.took || bench.dut.g_port[port].u_port_ingress.sending;
    assign rob_full[port] = !bench.dut.g_port[port].u_port_ingress.rob_free;
  end

  // history, indexed by cycle modulo HISTORY
  logic [HISTORY-1:0][SLICES-1:0][2:0] channel_history;
  logic [HISTORY-1:0][SLICES-1:0][1:0] candidate_history;
  logic [HISTORY-1:0][SLICES-1:0][1:0] passing_history;
  logic [HISTORY-1:0][SLICES-1:0][1:0] reserved_history;

  // a slice's channel seen from one group's link
  function automatic int channel_state(input int age, input int slice, input int group);
    logic [2:0] code;
    code = channel_history[age % HISTORY][slice];
    if (!code[2]) return CHANNEL_NO_ANSWER;
    if (code[1]) return (int'(code[0]) == group) ? CHANNEL_ACCEPT_SAME : CHANNEL_ACCEPT_OTHER;
    return (int'(code[0]) == group) ? CHANNEL_HELD_SAME : CHANNEL_HELD_OTHER;
  endfunction

  // window bookkeeping
  longint now = 0;
  logic first_phase;
  longint window_start_seen = -2;
  int window_number = 0;
  bit reported = 1'b1;
  longint slots_empty [LINKS];
  longint slots_cause [LINKS][CAUSES];
  longint unclassified [LINKS];
  longint near_candidate_seen [LINKS];
  longint cycles_measured;
  longint beats_ejected;
  longint headers_sent [SLICES];
  longint headers_alone [SLICES];
  longint headers_repeat [SLICES];
  longint sectors_sent [SLICES];
  longint sectors_repeat [SLICES];
  longint idle_cycles [SLICES];
  longint held_cycles [SLICES];
  longint pend_sum [SLICES];
  longint pool_short [2];
  longint ingress_stalled [8];
  longint ingress_rob_full [8];
  int last_header_group [SLICES];
  int last_sector_group [SLICES];

  function automatic void clear_window();
    cycles_measured = 0;
    beats_ejected = 0;
    for (int link = 0; link < LINKS; link++) begin
      slots_empty[link] = 0;
      unclassified[link] = 0;
      near_candidate_seen[link] = 0;
      for (int cause = 0; cause < CAUSES; cause++) slots_cause[link][cause] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      headers_sent[slice] = 0;
      headers_alone[slice] = 0;
      headers_repeat[slice] = 0;
      sectors_sent[slice] = 0;
      sectors_repeat[slice] = 0;
      idle_cycles[slice] = 0;
      held_cycles[slice] = 0;
      pend_sum[slice] = 0;
      last_header_group[slice] = -1;
      last_sector_group[slice] = -1;
    end
    for (int group = 0; group < 2; group++) pool_short[group] = 0;
    for (int port = 0; port < 8; port++) begin
      ingress_stalled[port] = 0;
      ingress_rob_full[port] = 0;
    end
  endfunction

  function automatic int classify(input longint now, input int link);
    int near;
    int far;
    int direction;
    int group;
    int near_state;
    int far_state;
    near = LINK_NEAR[link];
    far = LINK_FAR[link];
    direction = LINK_DIRECTION[link];
    group = LINK_GROUP[link];

    // the far slice had a beat and lost the slot
    if (candidate_history[(now - 2) % HISTORY][far][direction]) begin
      if (reserved_history[(now - 2) % HISTORY][far][direction]) return CAUSE_RESERVATION;
      if (passing_history[(now - 2) % HISTORY][far][direction]) return CAUSE_REQUEST_SLOT;
      return -1;
    end

    near_state = channel_state(int'(now - 3), near, group);
    far_state = channel_state(int'(now - 4), far, group);
    if (near_state == CHANNEL_HELD_OTHER) return CAUSE_NEAR_HELD_OTHER;
    if (near_state == CHANNEL_HELD_SAME) return CAUSE_NEAR_HELD_SAME;
    if (near_state == CHANNEL_NO_ANSWER) return CAUSE_NEAR_NO_ANSWER;
    if (far_state == CHANNEL_HELD_OTHER) return CAUSE_FAR_HELD_OTHER;
    if (far_state == CHANNEL_HELD_SAME) return CAUSE_FAR_HELD_SAME;
    if (far_state == CHANNEL_NO_ANSWER) return CAUSE_FAR_NO_ANSWER;
    if (near_state == CHANNEL_ACCEPT_OTHER && far_state == CHANNEL_ACCEPT_OTHER) return CAUSE_ORDER;
    return -1;
  endfunction

  function automatic void report_window();
    longint total_empty;
    longint cause_total;
    longint beats;
    longint shortfall;
    total_empty = 0;
    beats = 0;
    for (int port = 0; port < 8; port++) beats += bench.window_beats[port];
    shortfall = 4 * longint'(bench.WINDOW_CYCLES) - beats;
    for (int link = 0; link < LINKS; link++) total_empty += slots_empty[link];

    $display("BUDGET window %0d: %0d cycles, RESERVE %h, ROB read edge %0d at the first cycle",
             window_number, cycles_measured, bench.dut.reserve_weight, first_phase);
    $display("BUDGET window %0d: %0d beats at the shader ports (%.3f B per cycle), shortfall %0d beats, %0d empty entry slots",
             window_number, beats, real'(beats) * 16.0 / real'(bench.WINDOW_CYCLES), shortfall, total_empty);
    $display("BUDGET %-42s %9s %9s %9s %9s %9s", "cause", link_name(0), link_name(1), link_name(2), link_name(3), "all");
    for (int cause = 0; cause < CAUSES; cause++) begin
      cause_total = 0;
      for (int link = 0; link < LINKS; link++) cause_total += slots_cause[link][cause];
      $display("BUDGET %-42s %9d %9d %9d %9d %9d", cause_name(cause), slots_cause[0][cause], slots_cause[1][cause],
               slots_cause[2][cause], slots_cause[3][cause], cause_total);
    end
    $display("BUDGET %-42s %9d %9d %9d %9d %9d", "unclassified", unclassified[0], unclassified[1], unclassified[2],
             unclassified[3], unclassified[0] + unclassified[1] + unclassified[2] + unclassified[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d %9d", "empty slots", slots_empty[0], slots_empty[1], slots_empty[2],
             slots_empty[3], total_empty);
    $display("BUDGET %-42s %49d", "full slots ejected outside the window", 4 * cycles_measured - total_empty - beats_ejected);
    $display("BUDGET %-42s %49d", "beats ejected but not yet at the pins", beats_ejected - beats);
    $display("BUDGET %-42s %49d", "shortfall at the pins", shortfall);
    $display("BUDGET %-42s %9d %9d %9d %9d", "near queue not empty at an empty slot", near_candidate_seen[0],
             near_candidate_seen[1], near_candidate_seen[2], near_candidate_seen[3]);

    $display("BUDGET %-42s %9s %9s %9s %9s", "slice", "0", "1", "2", "3");
    $display("BUDGET %-42s %9d %9d %9d %9d", "cycles without a beat on sl_rsp", idle_cycles[0], idle_cycles[1],
             idle_cycles[2], idle_cycles[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d", "of which a beat waited for ready", held_cycles[0], held_cycles[1],
             held_cycles[2], held_cycles[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d", "sectors sent", sectors_sent[0], sectors_sent[1], sectors_sent[2],
             sectors_sent[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d", "sectors for the same group as the last", sectors_repeat[0],
             sectors_repeat[1], sectors_repeat[2], sectors_repeat[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d", "read headers to the slice", headers_sent[0], headers_sent[1],
             headers_sent[2], headers_sent[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d", "of which the other queue was empty", headers_alone[0], headers_alone[1],
             headers_alone[2], headers_alone[3]);
    $display("BUDGET %-42s %9d %9d %9d %9d", "of which same group as the last", headers_repeat[0], headers_repeat[1],
             headers_repeat[2], headers_repeat[3]);
    $display("BUDGET %-42s %9.1f %9.1f %9.1f %9.1f", "reads waiting in the slice model, mean",
             real'(pend_sum[0]) / real'(cycles_measured), real'(pend_sum[1]) / real'(cycles_measured),
             real'(pend_sum[2]) / real'(cycles_measured), real'(pend_sum[3]) / real'(cycles_measured));
    $display("BUDGET cycles with a read pool empty: group 0 %0d, group 1 %0d", pool_short[0], pool_short[1]);
    $display("BUDGET cycles a complete request waited at the port, not offered: %0d %0d %0d %0d %0d %0d %0d %0d",
             ingress_stalled[0], ingress_stalled[1], ingress_stalled[2], ingress_stalled[3],
             ingress_stalled[4], ingress_stalled[5], ingress_stalled[6], ingress_stalled[7]);
    $display("BUDGET of which with all 64 ROB entries taken: %0d %0d %0d %0d %0d %0d %0d %0d",
             ingress_rob_full[0], ingress_rob_full[1], ingress_rob_full[2], ingress_rob_full[3],
             ingress_rob_full[4], ingress_rob_full[5], ingress_rob_full[6], ingress_rob_full[7]);
  endfunction

  // sampling
  always @(negedge bench.clk) begin
    longint label;
    bit in_window;
    int cause;

    now++;
    label = bench.cycle + 1;

    for (int slice = 0; slice < SLICES; slice++) begin
      channel_history[now % HISTORY][slice] = {rsp_valid[slice], rsp_valid[slice] && rsp_ready[slice], rsp_group[slice]};
      candidate_history[now % HISTORY][slice] = candidate[slice];
      passing_history[now % HISTORY][slice] = passing[slice];
      reserved_history[now % HISTORY][slice] = reserved[slice];
    end

    if (bench.window_start >= 0 && bench.window_start != window_start_seen) begin
      window_start_seen = bench.window_start;
      window_number++;
      reported = 1'b0;
      clear_window();
    end

    if (!reported && bench.window_end >= 0 && bench.cycle >= bench.window_end) begin
      report_window();
      reported = 1'b1;
    end

    in_window = !reported && label > bench.window_start && label <= bench.window_end;
    if (in_window) begin
      if (cycles_measured == 0) first_phase = bench.dut.g_port[0].u_port_rob.phase_read;
      cycles_measured++;

      for (int link = 0; link < LINKS; link++) begin
        if (!link_valid[link]) begin
          slots_empty[link]++;
          if (candidate_history[(now - 1) % HISTORY][LINK_NEAR[link]][LINK_DIRECTION[link]]) near_candidate_seen[link]++;
          cause = classify(now, link);
          if (cause < 0) unclassified[link]++;
          else slots_cause[link][cause]++;
        end
      end

      for (int group = 0; group < 2; group++) beats_ejected += longint'(port_eject[group][0]) + longint'(port_eject[group][1]);

      for (int slice = 0; slice < SLICES; slice++) begin
        pend_sum[slice] += bench.pend_id[slice].size();
        if (!(rsp_valid[slice] && rsp_ready[slice])) idle_cycles[slice]++;
        if (rsp_valid[slice] && !rsp_ready[slice]) held_cycles[slice]++;
        if (rsp_valid[slice] && rsp_ready[slice] && !rsp_beat[slice]) begin
          sectors_sent[slice]++;
          if (last_sector_group[slice] == int'(rsp_group[slice])) sectors_repeat[slice]++;
          last_sector_group[slice] = int'(rsp_group[slice]);
        end
        if (header_load[slice]) begin
          headers_sent[slice]++;
          if (request_ready[slice] != 2'b11) headers_alone[slice]++;
          if (last_header_group[slice] == int'(header_group[slice])) headers_repeat[slice]++;
          last_header_group[slice] = int'(header_group[slice]);
        end
      end

      for (int group = 0; group < 2; group++) begin
        if (pool_read_ok[group] != 4'b1111) pool_short[group]++;
      end
      for (int port = 0; port < 8; port++) begin
        if (ingress_waiting[port] && !ingress_offered[port] && !ingress_busy[port]) begin
          ingress_stalled[port]++;
          if (rob_full[port]) ingress_rob_full[port]++;
        end
      end
    end
  end

endmodule
