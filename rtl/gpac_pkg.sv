// ----------------------------------------------------------------------
// gpac_pkg.sv    Shared widths, fields and register map
// ----------------------------------------------------------------------

package gpac_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================
  localparam int SENDERS        = 1024;
  localparam int SENDER_W       = 10;
  localparam int HANDLE_W       = 22;
  localparam int LENGTH_W       = 16;
  localparam int OFFSET_W       = 10;
  localparam int SIZE_W         = 6;
  localparam int DESC_W         = 10;
  localparam int SLOT_W         = 10;
  localparam int TAG_W          = 6;
  localparam int PULL_ID_W      = TAG_W + SLOT_W;
  localparam int TIME_W         = 32;
  localparam int ISSUE_W        = 17;
  localparam int DELAY_W        = 16;
  localparam int RATE_W         = 16;
  localparam int TOKEN_W        = 24;
  localparam int WEIGHT_W       = 16;
  localparam int FINISH_W       = 24;
  localparam int GAIN_W         = 8;
  localparam int MAX_PULL_W     = 7;

  // ====================================================================
  // Port field positions
  // ====================================================================
  // req_data: length 16, handle 22, sender 10
  localparam int REQ_SENDER_LSB = 0;
  localparam int REQ_HANDLE_LSB = 10;
  localparam int REQ_LENGTH_LSB = 32;

  // cpl_data: arrival time 32, tag 6, slot 10
  localparam int CPL_SLOT_LSB   = 0;
  localparam int CPL_TAG_LSB    = 10;
  localparam int CPL_TIME_LSB   = 16;

  // gnt_data: size 6, offset 10, handle 22, sender 10, pull id 16
  localparam int GNT_ID_LSB     = 0;
  localparam int GNT_SENDER_LSB = 16;
  localparam int GNT_HANDLE_LSB = 26;
  localparam int GNT_OFFSET_LSB = 48;
  localparam int GNT_SIZE_LSB   = 58;

  // ====================================================================
  // Internal records
  // ====================================================================
  typedef struct packed {
    logic [SIZE_W-1:0]   size;      // 64-byte units, 0 means 64
    logic [OFFSET_W-1:0] offset;    // 64-byte units
    logic [HANDLE_W-1:0] handle;
    logic [SENDER_W-1:0] sender;
  } pull_t;

  // ====================================================================
  // Register map (byte addresses, ahb_haddr[13:0])
  // ====================================================================
  localparam logic [13:0] ADDR_ID            = 14'h0000;
  localparam logic [13:0] ADDR_STATUS        = 14'h0004;
  localparam logic [13:0] ADDR_TARGET_DELAY  = 14'h0008;
  localparam logic [13:0] ADDR_INCREASE_STEP = 14'h000C;
  localparam logic [13:0] ADDR_CUT_GAIN      = 14'h0010;
  localparam logic [13:0] ADDR_EWMA_GAIN     = 14'h0014;
  localparam logic [13:0] ADDR_RATE_MIN      = 14'h0018;
  localparam logic [13:0] ADDR_RATE_MAX      = 14'h001C;
  localparam logic [13:0] ADDR_BUCKET_DEPTH  = 14'h0020;
  localparam logic [13:0] ADDR_MAX_PULL      = 14'h0024;
  localparam logic [13:0] ADDR_TIMEOUT       = 14'h0028;
  localparam logic [13:0] ADDR_RATE          = 14'h002C;
  localparam logic [13:0] ADDR_REQ_ACCEPTED  = 14'h0040;
  localparam logic [13:0] ADDR_REQ_ZERO      = 14'h0044;
  localparam logic [13:0] ADDR_CPL_ACCEPTED  = 14'h0048;
  localparam logic [13:0] ADDR_CPL_STALE     = 14'h004C;
  localparam logic [13:0] ADDR_CPL_LATE      = 14'h0050;
  localparam logic [13:0] ADDR_TIMEOUT_FREED = 14'h0054;
  localparam logic [13:0] ADDR_GRANTS        = 14'h0058;
  localparam logic [13:0] ADDR_RATE_INCREASE = 14'h005C;
  localparam logic [13:0] ADDR_RATE_CUT      = 14'h0060;
  localparam logic [13:0] ADDR_WEIGHT_BASE   = 14'h1000;
  localparam logic [13:0] ADDR_DELAY_BASE    = 14'h2000;

  localparam logic [31:0] ID_VALUE           = 32'h4750_4143;

  // Reset values of the configuration registers
  localparam logic [15:0] RESET_TARGET_DELAY  = 16'd1024;
  localparam logic [15:0] RESET_INCREASE_STEP = 16'h0100;
  localparam logic [7:0]  RESET_CUT_GAIN      = 8'h10;
  localparam logic [7:0]  RESET_EWMA_GAIN     = 8'h20;
  localparam logic [15:0] RESET_RATE_MIN      = 16'h0100;
  localparam logic [15:0] RESET_RATE_MAX      = 16'hFFFF;
  localparam logic [15:0] RESET_BUCKET_DEPTH  = 16'd4096;
  localparam logic [6:0]  RESET_MAX_PULL      = 7'd4;
  localparam logic [15:0] RESET_TIMEOUT       = 16'h8000;
  localparam logic [15:0] RESET_WEIGHT        = 16'h0100;

  // ====================================================================
  // Fixed latencies
  // ====================================================================
  // Grant handshake at the east pins to the outstanding write at the
  // west macros, in core cycles, through the stations in the top level
  localparam int WRITEBACK_STAGES = 3;

  // 3:2 compressor on 24-bit rows, {sum, carry}
  function automatic logic [47:0] compress(input logic [23:0] a,
                                           input logic [23:0] b,
                                           input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

endpackage
