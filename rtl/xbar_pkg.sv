// Faaborg-XBAR shared sizes, flit fields, link slot and routes

package xbar_pkg;

  // block sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_SLICES = 4;
  localparam int NUM_GROUPS = 2;
  localparam int GROUP_PORTS = 4;
  localparam int FLIT_BITS = 144;
  localparam int BEAT_BITS = 128;
  localparam int SECTOR_BITS = 256;

  // queue and buffer depths, derived in the specification
  localparam int REQ_QUEUE_DEPTH = 1;
  localparam int SLICE_QUEUE_DEPTH = 8;
  localparam int RSP_QUEUE_DEPTH = 4;
  localparam int ROB_ENTRIES = 64;
  localparam int ROB_STAGING_DEPTH = 4;
  localparam int ROB_WRITE_FIRST = 2;

  // cycles after a read that a read from the same ring side waits for the other side,
  // one read for each side in the four cycles that the slice takes for two sectors
  localparam int ALTERNATION_WAIT = 4;

  // credit limit register clamp
  localparam int CREDIT_LIMIT_MIN = 3;

  // request header fields
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_ADDR_MSB = 39;
  localparam int HDR_WRITE = 40;
  localparam int HDR_PORT_LSB = 41;
  localparam int HDR_TAG_LSB = 44;

  // response tag fields
  localparam int RSP_PORT_LSB = 128;
  localparam int RSP_INDEX_LSB = 131;
  localparam int RSP_BEAT = 137;

  // ring stops in clockwise order
  localparam logic [2:0] STOP_P0 = 3'd0;
  localparam logic [2:0] STOP_S0 = 3'd1;
  localparam logic [2:0] STOP_S1 = 3'd2;
  localparam logic [2:0] STOP_P1 = 3'd3;
  localparam logic [2:0] STOP_S3 = 3'd4;
  localparam logic [2:0] STOP_S2 = 3'd5;

  // one slot of a ring link
  typedef struct packed {
    logic valid;
    logic response;
    logic head;
    logic last;
    logic [2:0] dest;
    logic [2:0] port;
    logic [FLIT_BITS-1:0] flit;
  } slot_t;

  // sideband of a ring link, valid in every cycle
  typedef struct packed {
    logic reserve;
    logic [NUM_SLICES-1:0] credit;
    logic [NUM_SLICES-1:0][1:0] credit_port;
  } side_t;

  // stop of slice s
  function automatic logic [2:0] slice_stop(input logic [1:0] slice);
    case (slice)
      2'd0: slice_stop = STOP_S0;
      2'd1: slice_stop = STOP_S1;
      2'd2: slice_stop = STOP_S2;
      default: slice_stop = STOP_S3;
    endcase
  endfunction

  // ring direction of a request from group g to slice s (0 clockwise, 1 anticlockwise)
  function automatic logic request_dir(input logic group, input logic [1:0] slice);
    request_dir = group ^ slice[1];
  endfunction

endpackage
