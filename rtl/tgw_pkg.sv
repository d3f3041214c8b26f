// ============================================================================
// tgw_pkg.sv : flit fields, codes and sizes
// ============================================================================
package tgw_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int FLIT_BITS     = 256;
  localparam int BEAT_BITS     = 128;
  localparam int CONTENT_BITS  = 200;     // flit bits 199:0, everything but the link fields
  localparam int QUEUE_DEPTH   = 24;      // ingress flits per class
  localparam int EGRESS_DEPTH  = 6;       // egress FIFO flits
  localparam int RETRY_FLITS   = 64;      // unacknowledged flits held for replay
  localparam int PORTS         = 4;
  localparam int LOCAL_PORT    = 4;       // route table code of the local test controller

  // ---------------------------------------------------------------- kind codes
  localparam logic [1:0] KIND_POSTED     = 2'd0;
  localparam logic [1:0] KIND_NONPOSTED  = 2'd1;
  localparam logic [1:0] KIND_RESPONSE   = 2'd2;
  localparam logic [1:0] KIND_CONTROL    = 2'd3;

  // ---------------------------------------------------------------- status codes
  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_UNROUTABLE  = 4'd1;
  localparam logic [3:0] STATUS_LINK_DOWN   = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT     = 4'd3;

  // ---------------------------------------------------------------- header, beat 0
  localparam int KIND_LSB      = 0;
  localparam int DEST_LSB      = 2;
  localparam int SRC_LSB       = 6;
  localparam int TAG_LSB       = 10;
  localparam int STATUS_LSB    = 18;
  localparam int PAYLOAD_LSB   = 24;      // payload 175:0 at flit bits 199:24

  // ---------------------------------------------------------------- link fields, beat 1
  localparam int SEQ_LSB       = 200;
  localparam int ACK_LSB       = 208;
  localparam int NAK_BIT       = 216;
  localparam int REQ_CRED_LSB  = 217;
  localparam int RSP_CRED_LSB  = 225;
  localparam int RATE_HOLD_BIT = 233;
  localparam int CRC_LSB       = 240;

  // ---------------------------------------------------------------- control flits
  localparam logic [1:0] CTL_UPDATE  = 2'd0;
  localparam logic [1:0] CTL_TRAIN   = 2'd1;
  localparam int CTL_TYPE_LSB        = 24;     // payload bits 1:0
  localparam int CTL_TRAIN_ACK_BIT   = 26;     // payload bit 2
  localparam int CTL_STATE_LOST_BIT  = 27;     // payload bit 3
  localparam int CTL_EXPECT_LSB      = 28;     // payload bits 11:4

  // ---------------------------------------------------------------- training pattern
  localparam logic [7:0] TRAIN_MARKER = 8'hBC;
  localparam logic [7:0] TRAIN_FILL   = 8'h4A;

  // CRC-16, polynomial 0x1021, preset 0xFFFF, flit bit 0 first
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[15] ^ data_bit;
    crc16_step = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

endpackage
