`timescale 1ns/1ps

// Port stops' half-sector registers and the register read data, around the top-level testbench

module far_mark_tb;

  faaborg_xbar_tb bench();

  // Each half-sector register loads through its own clock gate, and the gate cells keep
  // their instance names in the flattened netlists that mutants are drawn in, where the
  // ring's own signals are renamed. So the probe sits on the gate cell.
  bind ICGx1_ASAP7_75t_L half_gate_probe u_far_mark_probe (
    .CLK(CLK),
    .ENA(ENA)
  );

  bind ICGx1_ASAP7_75t_L read_gate_probe u_read_gate_probe (
    .GCLK(GCLK)
  );

  localparam int SLICES = 4;

  function automatic bit contains(input string text, input string key);
    for (int start = 0; start + key.len() <= text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // slice behind each half-sector register, [group][ring side][near, far], from the routes
  localparam int HALF_SLICE [2][2][2] = '{'{'{2, 3}, '{0, 1}}, '{'{1, 0}, '{3, 2}}};

  function automatic string half_name(input int group, input int side, input int source);
    string direction;
    string distance;
    if (side == 0) direction = "clockwise";
    else direction = "anticlockwise";
    if (source == 0) distance = "near";
    else distance = "far";
    return $sformatf("P%0d %s side, %s half register (S%0d)", group, direction, distance, HALF_SLICE[group][side][source]);
  endfunction

  // gates that opened, set by the probes at the falling edge
  bit opening [2][2][2] = '{default: '{default: '{default: 1'b0}}};

  function automatic void half_opened(input int group, input int side, input int source);
    opening[group][side][source] = 1'b1;
  endfunction

  // slice pins, sampled at the falling edge
  bit settled = 1'b0;
  bit reset_fell = 1'b0;
  bit [SLICES-1:0] ready_seen = '0;
  bit [SLICES-1:0] beat0_accepted = '0;
  bit [SLICES-1:0] beat0_group = '0;

  // A reset pulse can fall between two samples, so its fall is kept until the next one.
  always @(negedge bench.rst_n) reset_fell = 1'b1;

  always @(negedge bench.clk) begin
    if (reset_fell || bench.rst_n !== 1'b1) ready_seen = '0;
    reset_fell = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (bench.rst_n === 1'b1 && bench.sl_rsp_ready[slice] === 1'b1) ready_seen[slice] = 1'b1;
      beat0_accepted[slice] = bench.sl_rsp_valid[slice] === 1'b1 && bench.sl_rsp_ready[slice] === 1'b1
                              && bench.sl_rsp_flit[slice][137] === 1'b0;
      beat0_group[slice] = bench.sl_rsp_flit[slice][130];
    end
    settled = &ready_seen;
  end

  // beat 0s per slice and group accepted and not yet loaded into a half register
  int outstanding [SLICES][2] = '{default: '{default: 0}};
  longint loads [2][2][2] = '{default: '{default: '{default: 0}}};
  int errors = 0;
  string first_error = "";

  // A gate that opens while its slice has no beat 0 on the way has taken another slice's beat.
  always @(posedge bench.clk) begin
    if (!settled) begin
      outstanding = '{default: '{default: 0}};
    end else begin
      for (int group = 0; group < 2; group++) begin
        for (int side = 0; side < 2; side++) begin
          for (int source = 0; source < 2; source++) begin
            int slice;
            string message;
            slice = HALF_SLICE[group][side][source];
            if (opening[group][side][source]) begin
              if (outstanding[slice][group] == 0) begin
                message = $sformatf("%s loaded with no beat 0 from S%0d on the way", half_name(group, side, source), slice);
                errors++;
                if (errors == 1) first_error = message;
                bench.fail(message);
              end else begin
                outstanding[slice][group]--;
                loads[group][side][source]++;
              end
            end
          end
        end
      end

      for (int slice = 0; slice < SLICES; slice++) begin
        if (beat0_accepted[slice]) outstanding[slice][beat0_group[slice]]++;
      end
    end
    opening = '{default: '{default: '{default: 1'b0}}};
  end

  // fabric_rdata loads against the reg_clk edges that take it into reg_rdata
  localparam longint READ_MARGIN_PS = 20;
  int read_gates = 0;
  longint read_load_ps [$];
  longint taking_edge_ps = -1;
  longint closest_ps = -1;
  int accesses_checked = 0;
  int read_errors = 0;
  string first_read_error = "";

  function automatic void read_gate_found();
    read_gates++;
  endfunction

  function automatic void read_near(input longint load_ps, input longint edge_ps);
    longint distance_ps;
    string side;
    string message;
    distance_ps = load_ps - edge_ps;
    if (distance_ps < 0) distance_ps = -distance_ps;
    if (closest_ps < 0 || distance_ps < closest_ps) closest_ps = distance_ps;
    if (distance_ps <= READ_MARGIN_PS) begin
      if (load_ps < edge_ps) side = "before";
      else side = "after";
      message = $sformatf("fabric_rdata loaded %0d ps %s the reg_clk edge at %.3f ns that loads reg_rdata",
                          distance_ps, side, edge_ps / 1000.0);
      read_errors++;
      if (read_errors == 1) first_read_error = message;
      bench.fail(message);
    end
  endfunction

  function automatic void read_loaded();
    longint load_ps;
    load_ps = bench.to_ps($realtime);
    read_load_ps.push_back(load_ps);
    if (taking_edge_ps >= 0) read_near(load_ps, taking_edge_ps);
  endfunction

  // reg_ack and reg_rdata load on the same reg_clk edge
  always @(posedge bench.reg_ack) begin
    taking_edge_ps = bench.to_ps(bench.reg_clk_rise_time);
    accesses_checked++;
    if (read_load_ps.size() != 0) read_near(read_load_ps[$], taking_edge_ps);
  end

  // Every half register must have loaded, and every beat 0 must have reached its own, so the
  // run's verdict is repeated here after the counts.
  final begin
    string missing;
    missing = "";
    for (int group = 0; group < 2; group++) begin
      for (int side = 0; side < 2; side++) begin
        for (int source = 0; source < 2; source++) begin
          int slice;
          slice = HALF_SLICE[group][side][source];
          $display("far mark: %s, %0d loads, %0d beat 0s left", half_name(group, side, source),
                   loads[group][side][source], outstanding[slice][group]);
          if (missing == "" && loads[group][side][source] == 0) missing = $sformatf("the %s never loaded", half_name(group, side, source));
          if (missing == "" && outstanding[slice][group] != 0) missing = $sformatf("beat 0s from S%0d never reached the %s", slice, half_name(group, side, source));
        end
      end
    end

    if (closest_ps >= 0)
      $display("read data: %0d acknowledged accesses checked, %0d loads of fabric_rdata, closest %.3f ns from a reg_clk edge that loads reg_rdata",
               accesses_checked, read_load_ps.size(), closest_ps / 1000.0);
    else
      $display("read data: %0d acknowledged accesses checked, %0d loads of fabric_rdata", accesses_checked, read_load_ps.size());

    if (read_gates != 1) $display("BENCH FAIL: %0d clock gates found for fabric_rdata", read_gates);
    else if (read_errors != 0) $display("BENCH FAIL: %s (%0d read data errors)", first_read_error, read_errors);
    else if (errors != 0) $display("BENCH FAIL: %s (%0d far mark errors)", first_error, errors);
    else if (missing != "") $display("BENCH FAIL: %s", missing);
    else if (bench.errors != 0) $display("BENCH FAIL: %s", bench.first_error);
    else $display("BENCH PASS");
  end

endmodule

// Reports the loads of one half-sector register of a port stop by the path of its gate.
module half_gate_probe (
  input wire CLK,
  input wire ENA
);

  int group = -1;
  int side = 0;
  int source = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (far_mark_tb.contains(path, $sformatf("g_stop[%0d].g_crossbar.u_local_xbar.g_eject[%0d].g_half[%0d].u_half_gate",
                                               candidate[2] ? 3 : 0, candidate[1], candidate[0]))) begin
        group = candidate[2];
        side = candidate[1];
        source = candidate[0];
      end
    end
  end

  // the gate latches its enable while the clock is low
  always @(negedge CLK) begin
    if (group >= 0 && ENA === 1'b1) far_mark_tb.half_opened(group, side, source);
  end

endmodule

// Reports the loads of fabric_rdata in the register block by the path of its gate.
module read_gate_probe (
  input wire GCLK
);

  bit chosen = 1'b0;

  initial begin
    chosen = far_mark_tb.contains($sformatf("%m"), "u_reg_block.u_fabric_rdata_gate");
    if (chosen) far_mark_tb.read_gate_found();
  end

  always @(posedge GCLK) begin
    if (chosen) far_mark_tb.read_loaded();
  end

endmodule
