// -----------------------------------------------------------------------------
// pfe_top_tap.sv
// Test access port with IDCODE and BIST registers
// -----------------------------------------------------------------------------

module pfe_top_tap
  import pfe_pkg::*;
#(
  parameter logic [15:0] IDCODE_PART         = TAP_PART,
  parameter logic [10:0] IDCODE_MANUFACTURER = TAP_MANUFACTURER
)
(
  input  logic               tck,
  input  logic               reset_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,

  // Core domain, asynchronous
  output logic               bist_request,
  input  logic               bist_acknowledge,
  input  logic               bist_running,
  input  logic               bist_done,
  input  logic [MACROS-1:0]  bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  typedef enum logic [1:0] {
    COPY_EMPTY,
    COPY_SAMPLED,
    COPY_HELD
  } copy_state_t;

  // Revision 3 adds bit [20], set when any macro failed, above running
  localparam int STATUS_LENGTH = MACROS + 3;

  localparam logic [31:0] IDCODE = {TAP_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};

  tap_state_t               state;
  tap_state_t               state_next;
  logic [3:0]               instruction_shift;
  logic [3:0]               instruction;
  logic [31:0]              data_shift;
  logic                     acknowledge_sync;
  logic                     running_sync;
  logic                     done_sync;
  logic                     running_copy;
  logic                     done_copy;
  logic [MACROS-1:0]        fail_copy;
  logic [MACROS-1:0]        fail_sample;
  logic                     running_seen;
  logic                     result_shown;
  logic [1:0]               settle_count;
  copy_state_t              copy_state;
  logic [3:0]               version;
  logic [31:0]              idcode;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction_shift <= IR_IDCODE;
      instruction       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // The version field comes from tie cells, so a metal change can set it
  pfe_revision #(
    .WIDTH (4),
    .VALUE (TAP_VERSION)
  ) u_revision (
    .value (version)
  );

  assign idcode = {version, IDCODE[27:0]};

  // One shift register serves every data register. tdi enters at the bit
  // that the selected register's length puts next to tdo.
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= idcode;
        IR_BIST_STATUS: data_shift <= 32'({|fail_copy, running_copy, done_copy, fail_copy});
        default:        data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= {tdi, data_shift[31:1]};
        IR_BIST_STATUS: data_shift <= 32'({tdi, data_shift[STATUS_LENGTH-1:1]});
        default:        data_shift <= {31'b0, tdi};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start and status
  // ---------------------------------------------------------------------------

  pfe_sync2 u_acknowledge_sync (
    .clk (tck),
    .d   (bist_acknowledge),
    .q   (acknowledge_sync)
  );

  pfe_sync2 u_running_sync (
    .clk (tck),
    .d   (bist_running),
    .q   (running_sync)
  );

  pfe_sync2 u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // A start is dropped while the previous request is still being answered
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_START && data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // Running stays up until the run's result is shown, so that no capture at
  // the end of a run reads neither running nor done. The extra edge covers
  // done being seen one edge after running falls.
  assign result_shown = done_sync && (copy_state == COPY_HELD
                                      || (copy_state == COPY_SAMPLED && settle_count == 2'd2));

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      running_seen <= 1'b0;
      running_copy <= 1'b0;
    end else begin
      running_seen <= running_sync;
      running_copy <= (running_sync || running_seen || done_sync) && !result_shown;
    end
  end

  // The fail bits never change while done is high, except at the edge at
  // which a core reset clears both, so they are stable while done stays. They
  // are sampled once the synchronized done is high and shown with done only
  // after done has been seen high for three more edges. A core reset near
  // the sample drops it, and done and the fail bits always clear together.
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      copy_state   <= COPY_EMPTY;
      settle_count <= '0;
      fail_sample  <= '0;
      done_copy    <= 1'b0;
      fail_copy    <= '0;
    end else if (!done_sync) begin
      copy_state   <= COPY_EMPTY;
      done_copy    <= 1'b0;
      fail_copy    <= '0;
    end else begin
      case (copy_state)
        COPY_EMPTY: begin
          fail_sample  <= bist_fail;
          settle_count <= '0;
          copy_state   <= COPY_SAMPLED;
        end
        COPY_SAMPLED: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd2) begin
            done_copy  <= 1'b1;
            fail_copy  <= fail_sample;
            copy_state <= COPY_HELD;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
