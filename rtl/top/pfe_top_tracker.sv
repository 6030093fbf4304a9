// -----------------------------------------------------------------------------
// pfe_top_tracker.sv
// Fence-order table, group done bits and release
// -----------------------------------------------------------------------------

module pfe_top_tracker
  import pfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Fence entry from the broadcast
  input  logic                              entry_valid,
  input  logic [GROUP_BITS-1:0]             entry_group,
  input  logic [51:0]                       entry_address,
  input  logic [31:0]                       entry_cookie,
  input  logic [31:0]                       entry_lines,
  output logic                              entry_ready,

  // Registered drain buses
  input  logic [SLICES-1:0]                 drain_valid,
  input  logic [SLICES-1:0][GROUP_BITS-1:0] drain_group,
  input  logic [SLICES-1:0]                 drain_error,

  // Fence-order table
  output logic                              table_enable,
  output logic                              table_write,
  output logic [7:0]                        table_address,
  output logic [63:0]                       table_write_data,
  input  logic [63:0]                       table_read_data,

  // Released group toward the record builder
  input  logic                              record_space,
  output logic                              release_valid,
  output logic [31:0]                       release_cookie,
  output logic [31:0]                       release_lines,
  output logic [31:0]                       release_sequence,
  output logic [GROUP_BITS-1:0]             release_group,
  output logic                              release_error,
  output logic [51:0]                       release_address
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ADDRESS,
    WRITE_COOKIE
  } write_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ADDRESS,
    FETCH_COOKIE
  } fetch_state_t;

  write_state_t                 write_state;
  logic [GROUP_BITS-1:0]        write_group;
  logic [51:0]                  write_address;
  logic [63:0]                  write_cookie_word;
  logic                         table_read;

  fetch_state_t                 fetch_state;
  logic                         fetch_start;
  logic [GROUP_BITS-1:0]        written_groups;
  logic                         head_valid;
  logic [51:0]                  head_address;
  logic [63:0]                  head_cookie_word;

  logic [SLICES-1:0]            done [FENCE_GROUPS];
  logic [FENCE_GROUPS-1:0]      error;
  logic [FENCE_GROUPS-1:0]      complete;
  logic [FENCE_GROUPS-1:0]      oldest;
  logic [31:0]                  sequence_number;

  // ---------------------------------------------------------------------------
  // Table writes
  // ---------------------------------------------------------------------------

  // Word 0 of a group holds the record address, word 1 the cookie and lines
  assign entry_ready = write_state == WRITE_IDLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (entry_valid) begin
            write_state <= WRITE_ADDRESS;
          end
        end
        WRITE_ADDRESS: begin
          if (!table_read) begin
            write_state <= WRITE_COOKIE;
          end
        end
        default: begin
          if (!table_read) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      write_group       <= entry_group;
      write_address     <= entry_address;
      write_cookie_word <= {entry_lines, entry_cookie};
    end
  end

  // ---------------------------------------------------------------------------
  // Read ahead of the oldest group
  // ---------------------------------------------------------------------------

  // Reads take the port first, so a stream of fences cannot hold off a release
  assign fetch_start = !head_valid && fetch_state == FETCH_IDLE && written_groups != '0;
  assign table_read  = fetch_start || fetch_state == FETCH_ADDRESS;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_state <= FETCH_IDLE;
      head_valid  <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_state <= FETCH_ADDRESS;
          end
        end
        FETCH_ADDRESS: begin
          fetch_state <= FETCH_COOKIE;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
      if (fetch_state == FETCH_COOKIE) begin
        head_valid <= 1'b1;
      end else if (release_valid) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_ADDRESS) begin
      head_address <= table_read_data[51:0];
    end
    if (fetch_state == FETCH_COOKIE) begin
      head_cookie_word <= table_read_data;
    end
  end

  // Groups whose entry is complete in the table and that are not yet released
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_groups <= '0;
    end else begin
      written_groups <= written_groups
                        + GROUP_BITS'(write_state == WRITE_COOKIE && !table_read)
                        - GROUP_BITS'(release_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  assign table_enable     = table_read || write_state != WRITE_IDLE;
  assign table_write      = !table_read && write_state != WRITE_IDLE;
  assign table_address    = table_read ? {release_group, fetch_state == FETCH_ADDRESS}
                                       : {write_group, write_state == WRITE_COOKIE};
  assign table_write_data = write_state == WRITE_COOKIE ? write_cookie_word : {12'b0, write_address};

  // ---------------------------------------------------------------------------
  // Done bits and error flags
  // ---------------------------------------------------------------------------

  for (genvar group = 0; group < FENCE_GROUPS; group++) begin : g_group
    logic [SLICES-1:0] reported;
    logic              clear;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign reported[slice] = drain_valid[slice] && drain_group[slice] == GROUP_BITS'(group);
    end

    assign clear           = release_valid && oldest[group];
    assign complete[group] = &done[group];

    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        done[group]  <= '0;
        error[group] <= 1'b0;
      end else begin
        done[group]  <= done[group] | reported;
        error[group] <= error[group] || |(reported & drain_error);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------

  // The done bits are registered one cycle ahead, so the release only selects
  // the oldest group's bits through its one-hot pointer
  assign release_valid = head_valid && |(complete & oldest) && record_space;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest          <= FENCE_GROUPS'(1);
      release_group   <= '0;
      sequence_number <= '0;
    end else if (release_valid) begin
      oldest          <= {oldest[FENCE_GROUPS-2:0], oldest[FENCE_GROUPS-1]};
      release_group   <= release_group == GROUP_BITS'(FENCE_GROUPS - 1) ? '0 : release_group + 1'b1;
      sequence_number <= sequence_number + 1'b1;
    end
  end

  assign release_cookie   = head_cookie_word[31:0];
  assign release_lines    = head_cookie_word[63:32];
  assign release_sequence = sequence_number;
  assign release_error    = |(error & oldest);
  assign release_address  = head_address;

endmodule
