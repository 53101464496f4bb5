// ============================================================================
// pcl_command_sync.sv : core side of the table write handshake
// ============================================================================
module pcl_command_sync
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,

  input  logic                   req,
  input  logic [RULE_WORD_W-1:0] stage_data,
  input  logic [2:0]             stage_target,
  input  logic [1:0]             stage_part,
  input  logic [12:0]            stage_index,
  output logic                   req_sync,
  output logic                   ack,

  output logic                   cmd_valid,
  output logic [RULE_WORD_W-1:0] cmd_data,
  output logic [2:0]             cmd_target,
  output logic [1:0]             cmd_part,
  output logic [12:0]            cmd_index,
  input  logic                   write_taken,
  input  logic                   write_done
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING,
    DONE
  } state_t;

  state_t state;
  logic   capture;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------
  pcl_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // The core leaves reset only with the request low, so a request seen high
  // in IDLE is always a new one.
  assign capture = state == IDLE && req_sync;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (write_taken) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (write_done) begin
            state <= DONE;
            ack   <= 1'b1;
          end
        end
        DONE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign cmd_valid = state == PENDING;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------
  // The fabric holds the staging registers from before the request rises
  // until the acknowledge, so they are captured with the synchronized request.
  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_data   <= stage_data;
      cmd_target <= stage_target;
      cmd_part   <= stage_part;
      cmd_index  <= stage_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  taken_when_pending : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    write_taken |-> state == PENDING
  );

  done_when_waiting : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    write_done |-> state == WAITING
  );

endmodule
