// -----------------------------------------------------------------------------
// pfe_top_records.sv
// Completion-record buffer and output register
// -----------------------------------------------------------------------------

module pfe_top_records
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Released group
  input  logic                  release_valid,
  input  logic [31:0]           release_cookie,
  input  logic [31:0]           release_lines,
  input  logic [31:0]           release_sequence,
  input  logic [GROUP_BITS-1:0] release_group,
  input  logic                  release_error,
  input  logic [51:0]           release_address,
  output logic                  space,

  // Record buffer
  output logic                  buffer_enable,
  output logic                  buffer_write,
  output logic [5:0]            buffer_address,
  output logic [255:0]          buffer_write_data,
  input  logic [255:0]          buffer_read_data,

  // Record port
  output logic                  rec_valid,
  output logic [255:0]          rec_data,
  output logic [51:0]           rec_addr,
  input  logic                  rec_ready,

  output logic                  sent,
  output logic                  sent_error,
  output logic [GROUP_BITS-1:0] sent_group,
  output logic                  empty
);

  localparam int BUFFER_DEPTH = 64;

  typedef struct packed {
    logic [31:0]           cookie;
    logic [31:0]           lines;
    logic [31:0]           sequence_number;
    logic [GROUP_BITS-1:0] group;
    logic                  error;
    logic [51:0]           address;
  } record_t;

  function automatic logic [255:0] pack(input record_t record);
    logic [255:0] word;
    word                   = '0;
    word[31:0]             = record.cookie;
    word[63:32]            = record.lines;
    word[95:64]            = record.sequence_number;
    word[96 +: GROUP_BITS] = record.group;
    word[103]              = record.error;
    word[179:128]          = record.address;
    return word;
  endfunction

  function automatic record_t unpack(input logic [255:0] word);
    record_t record;
    record.cookie          = word[31:0];
    record.lines           = word[63:32];
    record.sequence_number = word[95:64];
    record.group           = word[96 +: GROUP_BITS];
    record.error           = word[103];
    record.address         = word[179:128];
    return record;
  endfunction

  record_t     released;
  record_t     incoming;
  logic        incoming_valid;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;
  logic        store;
  logic        bypass;
  logic        read_issue;
  logic        read_pending;

  logic        output_valid;
  record_t     output_record;
  logic        landing_valid;
  record_t     landing_record;
  logic        output_free;
  logic        pop;
  logic [1:0]  occupied;

  assign released = '{cookie:          release_cookie,
                      lines:           release_lines,
                      sequence_number: release_sequence,
                      group:           release_group,
                      error:           release_error,
                      address:         release_address};

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  assign rec_valid   = output_valid && reset_n;
  assign rec_data    = pack(output_record);
  assign rec_addr    = output_record.address;
  assign pop         = rec_valid && rec_ready;
  assign output_free = !output_valid || pop;

  assign sent       = pop;
  assign sent_error = output_record.error;
  assign sent_group = output_record.group;

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // A record bypasses the buffer only when nothing older is stored or in
  // flight. Neither choice waits for rec_ready, which comes late in the cycle.
  assign bypass = release_valid && stored == '0 && !read_pending && !landing_valid && !output_valid;
  assign store  = release_valid && !bypass;
  assign space  = stored != 7'(BUFFER_DEPTH);

  // Read data is taken in the cycle after the read, never later, because the
  // macro's output is not held across a write. A read is issued only when a
  // register is sure to be free for it.
  assign occupied    = 2'(output_valid) + 2'(landing_valid) + 2'(read_pending);
  assign read_issue  = stored != '0 && !store && occupied < 2'd2;

  assign buffer_enable     = store || read_issue;
  assign buffer_write      = store;
  assign buffer_address    = store ? write_pointer : read_pointer;
  assign buffer_write_data = pack(released);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored       <= stored + 7'(store) - 7'(read_issue);
      read_pending <= read_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and landing registers
  // ---------------------------------------------------------------------------

  assign incoming_valid = bypass || read_pending;
  assign incoming       = read_pending ? unpack(buffer_read_data) : released;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid  <= 1'b0;
      landing_valid <= 1'b0;
    end else if (output_free) begin
      output_valid  <= landing_valid || incoming_valid;
      landing_valid <= landing_valid && incoming_valid;
    end else if (incoming_valid) begin
      landing_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (landing_valid || incoming_valid)) begin
      output_record <= landing_valid ? landing_record : incoming;
    end
    if (incoming_valid && (landing_valid || !output_free)) begin
      landing_record <= incoming;
    end
  end

  assign empty = stored == '0 && !read_pending && !landing_valid && !output_valid;

endmodule
