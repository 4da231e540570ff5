// ============================================================================
// cfg_status.sv
// Error flags, verify-error OR stage and event arbiter
// ============================================================================

module cfg_status
  import cfg_pkg::*;
#(
  parameter int SOURCES = 12
) (
  input  logic                  clk,
  input  logic                  rst,

  // error inputs
  input  logic [ROWS-1:0]       row_verify_error,
  input  logic                  crc_error,
  input  logic                  auth_error,
  input  logic                  flags_clear,
  input  logic                  busy,

  // event sources: parser, decompressor, encoder, scrubber, rows 0 to 7
  input  logic [SOURCES-1:0]    event_valid,
  output logic [SOURCES-1:0]    event_ready,
  input  logic [SOURCES*4-1:0]  event_code,
  input  logic [SOURCES*24-1:0] event_far,

  // status pins
  output logic                  sts_busy,
  output logic                  sts_verify_error,
  output logic                  sts_crc_error,
  output logic                  sts_auth_error,
  output logic                  sts_event_valid,
  output logic [3:0]            sts_event_code,
  output logic [23:0]           sts_event_far
);

  localparam int SOURCE_BITS = $clog2(SOURCES);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                   verify_any_q;
  logic [SOURCES-1:0]     candidates;
  logic [SOURCES-1:0]     upper;
  logic [SOURCES-1:0]     pool;
  logic [SOURCES-1:0]     pick;
  logic [SOURCES-1:0]     ready_q;
  logic [SOURCE_BITS-1:0] last_source;
  logic [SOURCE_BITS-1:0] pick_index;
  logic                   take;
  logic [3:0]             take_code;
  logic [23:0]            take_far;

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------
  // The row compare registers, this OR of the rows and the sticky pin
  // register make four edges from a readback word to sts_verify_error. An
  // error in the same cycle as RCRC wins, so none is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      verify_any_q     <= 1'b0;
      sts_verify_error <= 1'b0;
      sts_crc_error    <= 1'b0;
      sts_auth_error   <= 1'b0;
    end else begin
      verify_any_q     <= |row_verify_error;
      sts_verify_error <= verify_any_q | (sts_verify_error & ~flags_clear);
      sts_crc_error    <= crc_error | (sts_crc_error & ~flags_clear);
      sts_auth_error   <= auth_error | (sts_auth_error & ~flags_clear);
    end
  end

  always_ff @(posedge clk) begin
    sts_busy <= rst | busy;
  end

  // --------------------------------------------------------------------------
  // Event arbiter
  // --------------------------------------------------------------------------
  // Ready is registered, so no source sees a combinational path through
  // the arbiter. A source taken in this cycle may already show its next
  // event, so it is left out of the next choice. Sources above the last
  // one served come first.
  assign candidates = event_valid & ~ready_q;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      upper[source] = candidates[source] & (source > int'(last_source));
    end
  end

  assign pool = (|upper) ? upper : candidates;
  assign pick = pool & (~pool + 1'b1);

  always_comb begin
    pick_index = '0;
    for (int source = 0; source < SOURCES; source++) begin
      pick_index = pick_index | (pick[source] ? SOURCE_BITS'(source) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= '0;
      last_source <= SOURCE_BITS'(SOURCES - 1);
    end else begin
      ready_q <= pick;
      if (|pick) begin
        last_source <= pick_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event pins
  // --------------------------------------------------------------------------
  always_comb begin
    take      = |(ready_q & event_valid);
    take_code = '0;
    take_far  = '0;
    for (int source = 0; source < SOURCES; source++) begin
      take_code = take_code | ({4{ready_q[source]}} & event_code[source*4 +: 4]);
      take_far  = take_far | ({24{ready_q[source]}} & event_far[source*24 +: 24]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_event_valid <= 1'b0;
    end else begin
      sts_event_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sts_event_code <= take_code;
      sts_event_far  <= take_far;
    end
  end

  assign event_ready = ready_q;

endmodule
