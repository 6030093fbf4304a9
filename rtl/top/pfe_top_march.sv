// -----------------------------------------------------------------------------
// pfe_top_march.sv
// March C- engine for the top's two macros
// -----------------------------------------------------------------------------

module pfe_top_march (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         busy,
  output logic [1:0]   fail,

  // Fence-order table
  output logic         fence_enable,
  output logic         fence_write,
  output logic [7:0]   fence_address,
  output logic [63:0]  fence_write_data,
  input  logic [63:0]  fence_read_data,

  // Record buffer
  output logic         record_enable,
  output logic         record_write,
  output logic [5:0]   record_address,
  output logic [255:0] record_write_data,
  input  logic [255:0] record_read_data
);

  typedef struct packed {
    logic down;
    logic reads;
    logic read_value;
    logic writes;
    logic write_value;
  } element_t;

  // March C- elements, in order: up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0, down r0. The current element's flags are registered, because
  // the write pattern fans out to every data pin of both macros.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  function automatic element_t march_element(input logic [2:0] index);
    element_t element;
    element.down        = index >= 3'd3;
    element.reads       = index != 3'd0;
    element.read_value  = index == 3'd2 || index == 3'd4;
    element.writes      = index != LAST_ELEMENT;
    element.write_value = index == 3'd1 || index == 3'd3;
    return element;
  endfunction

  logic         march_clk;
  logic         active;
  logic         record_macro;
  logic [2:0]   element;
  logic         write_step;
  logic [7:0]   address;
  element_t     current;
  logic         following_down;
  logic [7:0]   last_address;
  logic         operation_read;
  logic         operation_write;
  logic         address_done;
  logic         element_done;

  logic         check_pending;
  logic         check_value;
  logic         check_record;
  logic [255:0] difference;
  logic         compare_pending;
  logic         compare_record;
  logic [15:0]  partial_mismatch;

  // ---------------------------------------------------------------------------
  // Clock gate, open only around a run
  // ---------------------------------------------------------------------------

  // The gate also opens during reset, so the engine's state is cleared from
  // any start state, busy included
  pfe_clock_gate u_gate (
    .clk     (clk),
    .enable  (!reset_n || start || busy),
    .scan_en (scan_en),
    .gclk    (march_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  assign following_down  = element >= 3'd2;
  assign last_address    = record_macro ? 8'd63 : 8'd255;

  assign operation_read  = active && current.reads && !write_step;
  assign operation_write = active && current.writes && (write_step || !current.reads);
  assign address_done    = !(current.reads && current.writes) || write_step;
  assign element_done    = address_done && address == (current.down ? 8'd0 : last_address);

  always_ff @(posedge march_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (start) begin
      active       <= 1'b1;
      record_macro <= 1'b0;
      element      <= '0;
      current      <= march_element(3'd0);
      write_step   <= 1'b0;
      address      <= '0;
    end else if (active) begin
      write_step <= current.reads && current.writes && !write_step;
      if (!element_done) begin
        if (address_done) begin
          address <= current.down ? address - 1'b1 : address + 1'b1;
        end
      end else if (element == LAST_ELEMENT) begin
        active       <= !record_macro;
        record_macro <= 1'b1;
        element      <= '0;
        current      <= march_element(3'd0);
        address      <= '0;
      end else begin
        element <= element + 1'b1;
        current <= march_element(element + 1'b1);
        address <= following_down ? last_address : 8'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  assign fence_enable      = !record_macro && (operation_read || operation_write);
  assign fence_write       = operation_write;
  assign fence_address     = address;
  assign fence_write_data  = {64{current.write_value}};

  assign record_enable     = record_macro && (operation_read || operation_write);
  assign record_write      = operation_write;
  assign record_address    = address[5:0];
  assign record_write_data = {256{current.write_value}};

  // ---------------------------------------------------------------------------
  // Read check over two cycles
  // ---------------------------------------------------------------------------

  // The read data is compared in sixteen slices first, so the compare does
  // not follow the macro's read delay in one cycle
  assign difference = check_record ? record_read_data ^ {256{check_value}}
                                   : {192'b0, fence_read_data ^ {64{check_value}}};

  always_ff @(posedge march_clk) begin
    if (!reset_n) begin
      check_pending   <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      check_pending   <= operation_read;
      compare_pending <= check_pending;
    end
  end

  always_ff @(posedge march_clk) begin
    check_value    <= current.read_value;
    check_record   <= record_macro;
    compare_record <= check_record;
    for (int part = 0; part < 16; part++) begin
      partial_mismatch[part] <= |difference[16 * part +: 16];
    end
  end

  always_ff @(posedge march_clk) begin
    if (start) begin
      fail <= '0;
    end else if (compare_pending && |partial_mismatch) begin
      fail[compare_record] <= 1'b1;
    end
  end

  assign busy = active || check_pending || compare_pending;

endmodule
