// Faaborg-XBAR: eight shader ports to four memory-channel slices over a bidirectional ring

module faaborg_xbar
  import xbar_pkg::*;
(
  // shader ports
  input  logic sh0_req_valid,
  output logic sh0_req_ready,
  input  logic [143:0] sh0_req_flit,
  output logic sh0_rd_valid,
  input  logic sh0_rd_ready,
  output logic [127:0] sh0_rd_data,

  input  logic sh1_req_valid,
  output logic sh1_req_ready,
  input  logic [143:0] sh1_req_flit,
  output logic sh1_rd_valid,
  input  logic sh1_rd_ready,
  output logic [127:0] sh1_rd_data,

  input  logic sh2_req_valid,
  output logic sh2_req_ready,
  input  logic [143:0] sh2_req_flit,
  output logic sh2_rd_valid,
  input  logic sh2_rd_ready,
  output logic [127:0] sh2_rd_data,

  input  logic sh3_req_valid,
  output logic sh3_req_ready,
  input  logic [143:0] sh3_req_flit,
  output logic sh3_rd_valid,
  input  logic sh3_rd_ready,
  output logic [127:0] sh3_rd_data,

  input  logic sh4_req_valid,
  output logic sh4_req_ready,
  input  logic [143:0] sh4_req_flit,
  output logic sh4_rd_valid,
  input  logic sh4_rd_ready,
  output logic [127:0] sh4_rd_data,

  input  logic sh5_req_valid,
  output logic sh5_req_ready,
  input  logic [143:0] sh5_req_flit,
  output logic sh5_rd_valid,
  input  logic sh5_rd_ready,
  output logic [127:0] sh5_rd_data,

  input  logic sh6_req_valid,
  output logic sh6_req_ready,
  input  logic [143:0] sh6_req_flit,
  output logic sh6_rd_valid,
  input  logic sh6_rd_ready,
  output logic [127:0] sh6_rd_data,

  input  logic sh7_req_valid,
  output logic sh7_req_ready,
  input  logic [143:0] sh7_req_flit,
  output logic sh7_rd_valid,
  input  logic sh7_rd_ready,
  output logic [127:0] sh7_rd_data,

  // slices
  output logic sl0_req_valid,
  input  logic sl0_req_ready,
  output logic [143:0] sl0_req_flit,
  input  logic sl0_rsp_valid,
  output logic sl0_rsp_ready,
  input  logic [143:0] sl0_rsp_flit,

  output logic sl1_req_valid,
  input  logic sl1_req_ready,
  output logic [143:0] sl1_req_flit,
  input  logic sl1_rsp_valid,
  output logic sl1_rsp_ready,
  input  logic [143:0] sl1_rsp_flit,

  output logic sl2_req_valid,
  input  logic sl2_req_ready,
  output logic [143:0] sl2_req_flit,
  input  logic sl2_rsp_valid,
  output logic sl2_rsp_ready,
  input  logic [143:0] sl2_rsp_flit,

  output logic sl3_req_valid,
  input  logic sl3_req_ready,
  output logic [143:0] sl3_req_flit,
  input  logic sl3_rsp_valid,
  output logic sl3_rsp_ready,
  input  logic [143:0] sl3_rsp_flit,

  // register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // clocks, resets and test
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int PASS_COPIES = 4;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic fabric_rst_n;
  logic register_rst_n;

  reset_sync u_reset_sync_fabric (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  reset_sync u_reset_sync_register (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(register_rst_n)
  );

  // The handshake outputs drop with the asynchronous reset itself, because the
  // flops behind them only take their reset at the next edge. Every shader port
  // and slice has its own synchronizer beside its pins for that. The pins are
  // released together with the units, through a local stage of the fabric reset.
  logic [7:0] shader_pins_rst_n;
  logic [3:0] slice_pins_rst_n;
  logic [7:0] shader_pins_async_n;
  logic [3:0] slice_pins_async_n;
  logic [7:0] shader_pins_local_n;
  logic [3:0] slice_pins_local_n;

  for (genvar port = 0; port < 8; port++) begin : g_shader_pins
    reset_sync u_reset_sync (
      .clk(clk),
      .rst_in_n(rst_n),
      .test_mode(test_mode),
      .rst_out_n(shader_pins_async_n[port])
    );

    reset_stage u_reset_stage (
      .clk(clk),
      .rst_in_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_out_n(shader_pins_local_n[port])
    );

    assign shader_pins_rst_n[port] = shader_pins_async_n[port] && shader_pins_local_n[port];
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_pins
    reset_sync u_reset_sync (
      .clk(clk),
      .rst_in_n(rst_n),
      .test_mode(test_mode),
      .rst_out_n(slice_pins_async_n[slice])
    );

    reset_stage u_reset_stage (
      .clk(clk),
      .rst_in_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_out_n(slice_pins_local_n[slice])
    );

    assign slice_pins_rst_n[slice] = slice_pins_async_n[slice] && slice_pins_local_n[slice];
  end

  // Each unit takes the fabric reset through a stage of its own, placed among its
  // flops, so the synchronizer's output only crosses the die to one flop a unit.
  // Every stage has the same depth, so all units leave reset on the same edge.
  logic register_fabric_rst_n;
  logic [7:0] ingress_rst_n;
  logic [7:0] rob_rst_n;
  logic [5:0] stop_rst_n;
  logic [5:0] attach_rst_n;

  reset_stage u_reset_stage_register (
    .clk(clk),
    .rst_in_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_out_n(register_fabric_rst_n)
  );

  // pin bundles
  logic [7:0] sh_req_valid;
  logic [7:0] sh_req_ready;
  logic [7:0][143:0] sh_req_flit;
  logic [7:0] sh_rd_valid;
  logic [7:0] sh_rd_ready;
  logic [7:0][127:0] sh_rd_data;
  logic [3:0] sl_req_valid;
  logic [3:0] sl_req_ready;
  logic [3:0][143:0] sl_req_flit;
  logic [3:0] sl_rsp_valid;
  logic [3:0] sl_rsp_ready;
  logic [3:0][143:0] sl_rsp_flit;

  assign sh_req_valid[0] = sh0_req_valid;
  assign sh0_req_ready = sh_req_ready[0] && shader_pins_rst_n[0];
  assign sh_req_flit[0] = sh0_req_flit;
  assign sh0_rd_valid = sh_rd_valid[0] && shader_pins_rst_n[0];
  assign sh_rd_ready[0] = sh0_rd_ready;
  assign sh0_rd_data = sh_rd_data[0];
  assign sh_req_valid[1] = sh1_req_valid;
  assign sh1_req_ready = sh_req_ready[1] && shader_pins_rst_n[1];
  assign sh_req_flit[1] = sh1_req_flit;
  assign sh1_rd_valid = sh_rd_valid[1] && shader_pins_rst_n[1];
  assign sh_rd_ready[1] = sh1_rd_ready;
  assign sh1_rd_data = sh_rd_data[1];
  assign sh_req_valid[2] = sh2_req_valid;
  assign sh2_req_ready = sh_req_ready[2] && shader_pins_rst_n[2];
  assign sh_req_flit[2] = sh2_req_flit;
  assign sh2_rd_valid = sh_rd_valid[2] && shader_pins_rst_n[2];
  assign sh_rd_ready[2] = sh2_rd_ready;
  assign sh2_rd_data = sh_rd_data[2];
  assign sh_req_valid[3] = sh3_req_valid;
  assign sh3_req_ready = sh_req_ready[3] && shader_pins_rst_n[3];
  assign sh_req_flit[3] = sh3_req_flit;
  assign sh3_rd_valid = sh_rd_valid[3] && shader_pins_rst_n[3];
  assign sh_rd_ready[3] = sh3_rd_ready;
  assign sh3_rd_data = sh_rd_data[3];
  assign sh_req_valid[4] = sh4_req_valid;
  assign sh4_req_ready = sh_req_ready[4] && shader_pins_rst_n[4];
  assign sh_req_flit[4] = sh4_req_flit;
  assign sh4_rd_valid = sh_rd_valid[4] && shader_pins_rst_n[4];
  assign sh_rd_ready[4] = sh4_rd_ready;
  assign sh4_rd_data = sh_rd_data[4];
  assign sh_req_valid[5] = sh5_req_valid;
  assign sh5_req_ready = sh_req_ready[5] && shader_pins_rst_n[5];
  assign sh_req_flit[5] = sh5_req_flit;
  assign sh5_rd_valid = sh_rd_valid[5] && shader_pins_rst_n[5];
  assign sh_rd_ready[5] = sh5_rd_ready;
  assign sh5_rd_data = sh_rd_data[5];
  assign sh_req_valid[6] = sh6_req_valid;
  assign sh6_req_ready = sh_req_ready[6] && shader_pins_rst_n[6];
  assign sh_req_flit[6] = sh6_req_flit;
  assign sh6_rd_valid = sh_rd_valid[6] && shader_pins_rst_n[6];
  assign sh_rd_ready[6] = sh6_rd_ready;
  assign sh6_rd_data = sh_rd_data[6];
  assign sh_req_valid[7] = sh7_req_valid;
  assign sh7_req_ready = sh_req_ready[7] && shader_pins_rst_n[7];
  assign sh_req_flit[7] = sh7_req_flit;
  assign sh7_rd_valid = sh_rd_valid[7] && shader_pins_rst_n[7];
  assign sh_rd_ready[7] = sh7_rd_ready;
  assign sh7_rd_data = sh_rd_data[7];

  assign sl0_req_valid = sl_req_valid[0] && slice_pins_rst_n[0];
  assign sl_req_ready[0] = sl0_req_ready;
  assign sl0_req_flit = sl_req_flit[0];
  assign sl_rsp_valid[0] = sl0_rsp_valid;
  assign sl0_rsp_ready = sl_rsp_ready[0] && slice_pins_rst_n[0];
  assign sl_rsp_flit[0] = sl0_rsp_flit;
  assign sl1_req_valid = sl_req_valid[1] && slice_pins_rst_n[1];
  assign sl_req_ready[1] = sl1_req_ready;
  assign sl1_req_flit = sl_req_flit[1];
  assign sl_rsp_valid[1] = sl1_rsp_valid;
  assign sl1_rsp_ready = sl_rsp_ready[1] && slice_pins_rst_n[1];
  assign sl_rsp_flit[1] = sl1_rsp_flit;
  assign sl2_req_valid = sl_req_valid[2] && slice_pins_rst_n[2];
  assign sl_req_ready[2] = sl2_req_ready;
  assign sl2_req_flit = sl_req_flit[2];
  assign sl_rsp_valid[2] = sl2_rsp_valid;
  assign sl2_rsp_ready = sl_rsp_ready[2] && slice_pins_rst_n[2];
  assign sl_rsp_flit[2] = sl2_rsp_flit;
  assign sl3_req_valid = sl_req_valid[3] && slice_pins_rst_n[3];
  assign sl_req_ready[3] = sl3_req_ready;
  assign sl3_req_flit = sl_req_flit[3];
  assign sl_rsp_valid[3] = sl3_rsp_valid;
  assign sl3_rsp_ready = sl_rsp_ready[3] && slice_pins_rst_n[3];
  assign sl_rsp_flit[3] = sl3_rsp_flit;

  // configuration
  logic [1:0] hash_select;
  logic [3:0][3:0] reserve_weight;
  logic [7:0][3:0][3:0] credit_limit;
  logic [7:0] port_busy;
  logic [7:0] ingress_busy;
  logic [3:0][7:0] slice_holding;

  // A port is busy while its ingress holds a request, credit or reorder buffer
  // entry, or while one of its flits waits in a slice's output register.
  always_comb begin
    port_busy = ingress_busy;
    for (int slice = 0; slice < 4; slice++) begin
      port_busy = port_busy | slice_holding[slice];
    end
  end

  reg_block u_reg_block (
    .clk(clk),
    .rst_n(register_fabric_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(register_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .hash_select(hash_select),
    .reserve_weight(reserve_weight),
    .credit_limit(credit_limit),
    .port_busy(port_busy)
  );

  // shader ports
  logic [7:0] head_valid;
  logic [7:0] head_write;
  logic [7:0][1:0] head_slice;
  logic [7:0][143:0] head_flit;
  logic [7:0] head_take;
  logic [7:0][3:0] credit_return;
  logic [7:0] rob_release;
  logic [7:0][1:0] sector_valid;
  logic [7:0][1:0][5:0] sector_index;
  logic [7:0][1:0][SECTOR_BITS-1:0] sector_data;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    reset_stage u_reset_stage_ingress (
      .clk(clk),
      .rst_in_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_out_n(ingress_rst_n[port])
    );

    reset_stage u_reset_stage_rob (
      .clk(clk),
      .rst_in_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_out_n(rob_rst_n[port])
    );

    port_ingress #(
      .PORT(port)
    ) u_port_ingress (
      .clk(clk),
      .rst_n(ingress_rst_n[port]),
      .test_mode(test_mode),
      .sh_req_valid(sh_req_valid[port]),
      .sh_req_ready(sh_req_ready[port]),
      .sh_req_flit(sh_req_flit[port]),
      .hash_select(hash_select),
      .credit_limit(credit_limit[port]),
      .head_valid(head_valid[port]),
      .head_write(head_write[port]),
      .head_slice(head_slice[port]),
      .head_flit(head_flit[port]),
      .head_take(head_take[port]),
      .credit_return(credit_return[port]),
      .rob_release(rob_release[port]),
      .busy(ingress_busy[port])
    );

    port_rob #(
      .PORT(port)
    ) u_port_rob (
      .clk(clk),
      .rst_n(rob_rst_n[port]),
      .test_mode(test_mode),
      .sector_valid(sector_valid[port]),
      .sector_index(sector_index[port]),
      .sector_data(sector_data[port]),
      .sh_rd_valid(sh_rd_valid[port]),
      .sh_rd_ready(sh_rd_ready[port]),
      .sh_rd_data(sh_rd_data[port]),
      .rob_release(rob_release[port])
    );
  end

  // ring links, indexed by the stop that drives them; [0] clockwise, [1] anticlockwise
  slot_t [5:0][1:0] link_slot;
  side_t [5:0][1:0] link_side;
  logic [5:0][1:0][PASS_COPIES-1:0] link_pass;
  logic [5:0][1:0] link_far;

  // stop attachments
  slot_t [5:0][1:0] inject_slot;
  logic [5:0][1:0] inject_grant;
  logic [5:0][1:0] eject_valid;
  slot_t [5:0][1:0] eject_slot;
  logic [5:0][1:0] eject_far;
  // only port stops read their incoming sideband
  /* verilator lint_off UNUSEDSIGNAL */
  side_t [5:0][1:0] eject_side;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0][1:0] credit_valid;
  logic [5:0][1:0][1:0] credit_port;

  for (genvar stop = 0; stop < 6; stop++) begin : g_stop
    localparam int CW_FROM = (stop + 5) % 6;
    localparam int ACW_FROM = (stop + 1) % 6;
    localparam bit IS_PORT = stop == STOP_P0 || stop == STOP_P1;
    localparam int SLICE = stop == STOP_S0 ? 0 : stop == STOP_S1 ? 1 : stop == STOP_S2 ? 2 : 3;

    reset_stage u_reset_stage_stop (
      .clk(clk),
      .rst_in_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_out_n(stop_rst_n[stop])
    );

    reset_stage u_reset_stage_attach (
      .clk(clk),
      .rst_in_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_out_n(attach_rst_n[stop])
    );

    ring_stop #(
      .STOP(3'(stop)),
      .PASS_COPIES(PASS_COPIES)
    ) u_ring_stop (
      .clk(clk),
      .rst_n(stop_rst_n[stop]),
      .test_mode(test_mode),
      .reserve_weight(IS_PORT ? 4'd0 : reserve_weight[SLICE]),
      .in_slot({link_slot[ACW_FROM][1], link_slot[CW_FROM][0]}),
      .in_side({link_side[ACW_FROM][1], link_side[CW_FROM][0]}),
      .in_pass({link_pass[ACW_FROM][1], link_pass[CW_FROM][0]}),
      .in_far({link_far[ACW_FROM][1], link_far[CW_FROM][0]}),
      .out_slot(link_slot[stop]),
      .out_side(link_side[stop]),
      .out_pass(link_pass[stop]),
      .out_far(link_far[stop]),
      .inject_slot(inject_slot[stop]),
      .inject_grant(inject_grant[stop]),
      .eject_valid(eject_valid[stop]),
      .eject_slot(eject_slot[stop]),
      .eject_far(eject_far[stop]),
      .eject_side(eject_side[stop]),
      .credit_valid(credit_valid[stop]),
      .credit_port(credit_port[stop])
    );

    if (IS_PORT) begin : g_crossbar
      localparam int GROUP = stop == STOP_P1 ? 1 : 0;

      assign credit_valid[stop] = 2'b00;
      assign credit_port[stop] = 4'd0;

      local_xbar #(
        .GROUP(GROUP)
      ) u_local_xbar (
        .clk(clk),
        .rst_n(attach_rst_n[stop]),
        .test_mode(test_mode),
        .head_valid(head_valid[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .head_write(head_write[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .head_slice(head_slice[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .head_flit(head_flit[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .head_take(head_take[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .credit_return(credit_return[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .sector_valid(sector_valid[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .sector_index(sector_index[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .sector_data(sector_data[GROUP_PORTS*GROUP +: GROUP_PORTS]),
        .inject_slot(inject_slot[stop]),
        .inject_grant(inject_grant[stop]),
        .eject_valid(eject_valid[stop]),
        .eject_slot(eject_slot[stop]),
        .eject_far(eject_far[stop]),
        .eject_side(eject_side[stop])
      );
    end else begin : g_slice
      slice_if #(
        .SLICE(SLICE)
      ) u_slice_if (
        .clk(clk),
        .rst_n(attach_rst_n[stop]),
        .test_mode(test_mode),
        .pins_rst_n(slice_pins_rst_n[SLICE]),
        .sl_req_valid(sl_req_valid[SLICE]),
        .sl_req_ready(sl_req_ready[SLICE]),
        .sl_req_flit(sl_req_flit[SLICE]),
        .sl_rsp_valid(sl_rsp_valid[SLICE]),
        .sl_rsp_ready(sl_rsp_ready[SLICE]),
        .sl_rsp_flit(sl_rsp_flit[SLICE]),
        .eject_valid(eject_valid[stop]),
        .eject_slot(eject_slot[stop]),
        .eject_far(eject_far[stop]),
        .inject_slot(inject_slot[stop]),
        .inject_grant(inject_grant[stop]),
        .credit_valid(credit_valid[stop]),
        .credit_port(credit_port[stop]),
        .holding(slice_holding[SLICE])
      );
    end
  end

endmodule
