// Register port and configuration registers. The front end runs on reg_clk,
// holds the request fields and passes a request level into clk; the fabric side
// performs the access once per request and answers with an acknowledge level.
// The held fields and the read data cross without synchronizers because the
// four-phase handshake keeps them stable while the other side samples them.

module reg_block (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0] hash_select,
  output logic [3:0][3:0] reserve_weight,
  output logic [7:0][3:0][3:0] credit_limit,
  input  logic [7:0] port_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4641_5842;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_HASH = 8'h01;
  localparam logic [7:0] ADDR_RESERVE = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [4:0] ADDR_CREDIT_BASE = 5'b00001;

  // front end, reg_clk
  logic request_level;
  logic ack_synced;
  logic start;
  logic finish;
  logic held_write;
  logic [7:0] held_addr;
  logic [15:0] held_wdata;
  logic held_clk;
  logic rdata_clk;
  logic fabric_ack;
  logic [31:0] fabric_rdata;

  // a new request waits for the old acknowledge to fall, even after a register port reset
  assign start = reg_req && !request_level && !reg_ack && !ack_synced;
  assign finish = request_level && ack_synced;

  sync_cell u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(fabric_ack),
    .q(ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The held fields have no reset and their gate stays shut during a register
  // port reset, because the fabric side may still be using them. No register
  // field is wider than 16 bits.
  clock_gate u_held_gate (
    .clk(reg_clk),
    .enable(start),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata[15:0];
  end

  clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(finish || !reg_rst_n),
    .test_mode(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= fabric_rdata;
    end
  end

  // fabric side, clk
  logic request_synced;
  logic access;
  logic config_write;
  logic config_clk;
  logic fabric_rdata_clk;
  logic [31:0] read_value;

  // The request synchronizer and the acknowledge stay out of the fabric reset. An
  // acknowledge sent before a fabric reset stays high until the request level falls, so the
  // fabric never performs an answered request again and fabric_rdata stays still from the edge
  // that raises the acknowledge until the request level falls, across a reset as well. No
  // access starts while the fabric is in reset, so an access raised then is acknowledged only
  // after the reset ends. The request level is reset by reg_rst_n, which at power-up is low
  // before rst_n is released, so both flush to 0 in reset: the acknowledge's next value is 0
  // whenever the synchronized request is 0.
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request_level),
    .q(request_synced)
  );

  assign access = request_synced && !fabric_ack && rst_n;
  assign config_write = access && held_write;

  always_ff @(posedge clk) begin
    fabric_ack <= request_synced && (fabric_ack || rst_n);
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    if (held_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end else if (held_addr == ADDR_HASH) begin
      read_value[1:0] = hash_select;
    end else if (held_addr == ADDR_RESERVE) begin
      read_value[15:0] = reserve_weight;
    end else if (held_addr == ADDR_STATUS) begin
      read_value[7:0] = port_busy;
      read_value[8] = port_busy == 8'd0;
    end else if (held_addr[7:3] == ADDR_CREDIT_BASE) begin
      read_value[15:0] = credit_limit[held_addr[2:0]];
    end
  end

  // The read data is taken into reg_clk while the acknowledge is synchronized,
  // so it has no reset and loads only on an access, on the edge that raises the
  // acknowledge: a fabric reset during that time leaves it as the access left it.
  clock_gate u_fabric_rdata_gate (
    .clk(clk),
    .enable(access),
    .test_mode(test_mode),
    .gated_clk(fabric_rdata_clk)
  );

  always_ff @(posedge fabric_rdata_clk) begin
    fabric_rdata <= read_value;
  end

  // configuration registers
  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write || !rst_n),
    .test_mode(test_mode),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      hash_select <= 2'd0;
      reserve_weight <= 16'h4444;
      credit_limit <= {8{16'h8888}};
    end else if (config_write) begin
      if (held_addr == ADDR_HASH) begin
        hash_select <= held_wdata[1:0];
      end
      if (held_addr == ADDR_RESERVE) begin
        reserve_weight <= held_wdata[15:0];
      end
      if (held_addr[7:3] == ADDR_CREDIT_BASE) begin
        credit_limit[held_addr[2:0]] <= held_wdata[15:0];
      end
    end
  end

endmodule
