// -----------------------------------------------------------------------------
// pfe_top_ring.sv
// Register-ring node and ring-domain registers
// -----------------------------------------------------------------------------

module pfe_top_ring
  import pfe_pkg::*;
#(
  parameter int STATUS_BITS = 172
) (
  input  logic                   ring_clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [8:0]             ring_in,
  output logic [8:0]             ring_out,

  // Core domain, asynchronous
  input  logic                   core_reset_n,
  input  logic                   status_request,
  input  logic [STATUS_BITS-1:0] status_data,
  output logic                   status_acknowledge,
  input  logic                   quiet_fetch,
  output logic                   quiet_ready,
  output logic [15:0]            quiet_data
);

  localparam logic [1:0] RING_READ  = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [2:0] OUTSIDE    = 3'd6;

  // Core values in the order of the status copy
  typedef struct packed {
    logic [31:0]           lines;
    logic [31:0]           records;
    logic [31:0]           error_acks;
    logic [31:0]           stray_acks;
    logic [31:0]           bad_commands;
    logic                  error_logged;
    logic [GROUP_BITS-1:0] error_group;
    logic [3:0]            status;
  } core_copy_t;

  logic                   core_alive;
  logic                   status_request_sync;
  logic                   quiet_fetch_sync;
  logic                   status_capture;
  logic                   copy_clk;
  core_copy_t             core_copy;

  logic [7:0]             revision;
  logic [31:0]            scratch;
  logic [15:0]            quiet_cycles;

  logic [8:0]             stage_in;
  logic [8:0]             stage_out;
  logic [2:0]             position;
  logic                   start_word;
  logic                   served;
  logic                   served_read;
  logic                   served_write;
  logic                   request_read;
  logic                   request_write;
  logic                   address_known;
  logic                   address_writable;
  logic                   request_error;
  logic [31:0]            read_value;
  logic [31:0]            selected_value;
  logic [23:0]            write_low;
  logic [7:0]             packet_address;
  logic [1:0]             byte_index;
  logic [7:0]             data_byte;

  // ---------------------------------------------------------------------------
  // Crossings from the core domain
  // ---------------------------------------------------------------------------

  pfe_sync2 u_core_alive_sync (
    .clk (ring_clk),
    .d   (core_reset_n),
    .q   (core_alive)
  );

  pfe_sync2 u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  pfe_sync2 u_quiet_fetch_sync (
    .clk (ring_clk),
    .d   (quiet_fetch),
    .q   (quiet_fetch_sync)
  );

  // ---------------------------------------------------------------------------
  // Status copy
  // ---------------------------------------------------------------------------

  assign status_capture = status_request_sync && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_capture) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  // While the core is in reset its counters read as cleared
  pfe_clock_gate u_copy_gate (
    .clk     (ring_clk),
    .enable  (status_capture || !core_alive),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_alive) begin
      core_copy <= '0;
    end else begin
      core_copy <= status_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet time toward the core
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      quiet_ready <= 1'b0;
    end else if (quiet_fetch_sync && !quiet_ready) begin
      quiet_ready <= 1'b1;
    end else if (!quiet_fetch_sync) begin
      quiet_ready <= 1'b0;
    end
  end

  // Not reset, so a ring reset cannot change the word while the core takes it
  always_ff @(posedge ring_clk) begin
    if (quiet_fetch_sync && !quiet_ready) begin
      quiet_data <= quiet_cycles;
    end
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  // The revision byte of ID comes from tie cells, so a metal change can set it
  pfe_revision #(
    .WIDTH (8),
    .VALUE (ENGINE_ID[7:0])
  ) u_revision (
    .value (revision)
  );

  function automatic logic [31:0] register_value(input logic [7:0] address,
                                                 input logic [7:0] revision_value,
                                                 input logic [31:0] scratch_value,
                                                 input logic [15:0] quiet_value,
                                                 input logic        alive,
                                                 input core_copy_t  copy);
    case (address)
      REG_ID:           return {ENGINE_ID[31:8], revision_value};
      REG_SCRATCH:      return scratch_value;
      REG_QUIET_CYCLES: return {16'b0, quiet_value};
      REG_STATUS:       return {27'b0, copy.status, alive};
      REG_LINES:        return copy.lines;
      REG_RECORDS:      return copy.records;
      REG_ERROR_ACKS:   return copy.error_acks;
      REG_STRAY_ACKS:   return copy.stray_acks;
      REG_BAD_COMMANDS: return copy.bad_commands;
      REG_ERROR_LOG:    return {copy.error_logged, 31'(copy.error_group)};
      default:          return '0;
    endcase
  endfunction

  assign selected_value = register_value(stage_in[7:0], revision, scratch, quiet_cycles, core_alive, core_copy);

  // The address arrives one word after the packet's first word, which is still
  // in the input stage, so the first word's done and error bits are decided
  // from the ring input
  always_comb begin
    case (ring_in[7:0])
      REG_ID, REG_STATUS, REG_LINES, REG_RECORDS, REG_ERROR_ACKS, REG_STRAY_ACKS,
      REG_BAD_COMMANDS, REG_ERROR_LOG: begin
        address_known    = 1'b1;
        address_writable = 1'b0;
      end
      REG_SCRATCH, REG_QUIET_CYCLES: begin
        address_known    = 1'b1;
        address_writable = 1'b1;
      end
      default: begin
        address_known    = 1'b0;
        address_writable = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------

  assign start_word    = stage_in[8];
  assign request_read  = stage_in[3:2] == RING_READ;
  assign request_write = stage_in[3:2] == RING_WRITE;

  // A packet cut off after its first word is passed on unserved
  assign served = start_word && stage_in[7:4] == RING_NODE && !stage_in[1] && !ring_in[8];

  assign request_error = !(request_read || request_write)
                         || !address_known
                         || (request_write && !address_writable);

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      stage_in     <= '0;
      position     <= OUTSIDE;
      served_read  <= 1'b0;
      served_write <= 1'b0;
    end else begin
      stage_in <= ring_in;
      if (ring_in[8]) begin
        position <= 3'd0;
      end else if (position < 3'd5) begin
        position <= position + 1'b1;
      end else begin
        position <= OUTSIDE;
      end
      if (start_word) begin
        served_read  <= served && request_read && !request_error;
        served_write <= served && request_write && !request_error;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  assign byte_index = 2'(position - 3'd2);
  assign data_byte  = read_value[8 * byte_index +: 8];

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      stage_out <= '0;
    end else if (served) begin
      stage_out <= {stage_in[8:2], 1'b1, stage_in[0] || request_error};
    end else if (served_read && position >= 3'd2 && position <= 3'd5) begin
      stage_out <= {1'b0, data_byte};
    end else begin
      stage_out <= stage_in;
    end
  end

  // Reads return the register as it stood when the address passed
  always_ff @(posedge ring_clk) begin
    if (position == 3'd1) begin
      read_value    <= selected_value;
      packet_address <= stage_in[7:0];
    end
  end

  assign ring_out = stage_out & {9{reset_n}};

  // ---------------------------------------------------------------------------
  // Writes, after the packet's last word
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (served_write) begin
      case (position)
        3'd2:    write_low[7:0]   <= stage_in[7:0];
        3'd3:    write_low[15:8]  <= stage_in[7:0];
        3'd4:    write_low[23:16] <= stage_in[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      scratch      <= '0;
      quiet_cycles <= QUIET_DEFAULT;
    end else if (served_write && position == 3'd5) begin
      if (packet_address == REG_SCRATCH) begin
        scratch <= {stage_in[7:0], write_low};
      end
      if (packet_address == REG_QUIET_CYCLES) begin
        quiet_cycles <= write_low[15:0];
      end
    end
  end

endmodule
