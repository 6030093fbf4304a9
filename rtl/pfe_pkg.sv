// -----------------------------------------------------------------------------
// pfe_pkg.sv
// Engine parameters and field layouts
// -----------------------------------------------------------------------------

package pfe_pkg;

  // Sizing
  localparam int FENCE_GROUPS    = 72;
  localparam int GROUP_BITS      = 7;
  localparam int SLICES          = 4;
  localparam int SLICE_CHANNELS  = 3;
  localparam int TAGS            = 256;
  localparam int TAG_BITS        = 8;
  localparam int RANGE_WORDS     = 128;
  localparam int RANGE_BITS      = 7;
  localparam int BC_QUEUE_DEPTH  = 8;
  localparam int LINE_BITS       = 46;
  localparam int LENGTH_BITS     = 10;
  localparam int MACROS          = 18;

  // Identity
  localparam logic [31:0] ENGINE_ID      = 32'h5046_4503;
  localparam logic [3:0]  RING_NODE      = 4'd6;
  localparam logic [15:0] QUIET_DEFAULT  = 16'd1024;

  // IDCODE defaults
  localparam logic [3:0]  TAP_VERSION      = 4'h3;
  localparam logic [15:0] TAP_PART         = 16'hF1E0;
  localparam logic [10:0] TAP_MANUFACTURER = 11'h000;

  // Command operations
  localparam logic [1:0] OP_FLUSH  = 2'b01;
  localparam logic [1:0] OP_FENCE  = 2'b10;

  // Broadcast operations
  localparam logic [1:0] BC_FLUSH  = 2'b01;
  localparam logic [1:0] BC_FENCE  = 2'b10;
  localparam logic [1:0] BC_CONFIG = 2'b11;

  // Writeback request opcode
  localparam logic [3:0] WB_CLEAN_PERSIST = 4'b0001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // Ring register addresses
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_SCRATCH      = 8'h04;
  localparam logic [7:0] REG_QUIET_CYCLES = 8'h08;
  localparam logic [7:0] REG_STATUS       = 8'h0C;
  localparam logic [7:0] REG_LINES        = 8'h10;
  localparam logic [7:0] REG_RECORDS      = 8'h14;
  localparam logic [7:0] REG_ERROR_ACKS   = 8'h18;
  localparam logic [7:0] REG_STRAY_ACKS   = 8'h1C;
  localparam logic [7:0] REG_BAD_COMMANDS = 8'h20;
  localparam logic [7:0] REG_ERROR_LOG    = 8'h24;

  // Slice selected by a line address
  function automatic logic [1:0] line_slice(input logic [LINE_BITS-1:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int pair = 1; pair < LINE_BITS / 2; pair++) begin
      fold = fold ^ line[2*pair +: 2];
    end
    return line[1:0] ^ fold;
  endfunction

endpackage
