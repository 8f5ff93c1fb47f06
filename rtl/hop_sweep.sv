// Hop engine sweep sequencer
module hop_sweep (
  input  logic       clk,
  input  logic       rst_n,

  // control and stream handshake
  input  logic       start,
  output logic       busy,
  output logic       stream_request,
  input  logic       stream_grant,
  input  logic       stream_credit,

  // lookups into the hop pipeline
  output logic       lookup_request,
  output logic       lookup_trailer,
  output logic [8:0] lookup_index,
  input  logic       lookup_accept,

  // lookups leaving the hop pipeline
  input  logic       result_absent,
  input  logic       trailer_pushed
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_GRANT,
    ISSUE,
    DRAIN
  } sweep_state_t;

  localparam int CREDIT_BITS = $clog2(wisun_pkg::SWEEP_FIFO_DEPTH + 1);

  sweep_state_t           state;
  logic [9:0]             issue_count;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_left;
  logic                   release_pending;

  assign credit_left    = credits != '0;
  assign lookup_request = (state == ISSUE) && credit_left;
  assign lookup_trailer = issue_count[9];
  assign lookup_index   = issue_count[8:0];
  assign busy           = state != IDLE;
  assign stream_request = busy && !release_pending;

  // Sequence the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      issue_count     <= '0;
      release_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= WAIT_GRANT;
            issue_count <= '0;
          end
        end
        WAIT_GRANT: begin
          if (stream_grant) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (lookup_accept) begin
            issue_count <= issue_count + 10'd1;
            if (lookup_trailer) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (trailer_pushed) begin
            release_pending <= 1'b1;
          end
          // Wait for the grant to drop so that the next sweep cannot reuse it
          if (release_pending && !stream_grant) begin
            state           <= IDLE;
            release_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // Count free entries of the stream FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (state == WAIT_GRANT) begin
      credits <= CREDIT_BITS'(wisun_pkg::SWEEP_FIFO_DEPTH);
    end else begin
      credits <= credits
               + CREDIT_BITS'(stream_credit)
               + CREDIT_BITS'(result_absent)
               - CREDIT_BITS'(lookup_accept);
    end
  end

endmodule
