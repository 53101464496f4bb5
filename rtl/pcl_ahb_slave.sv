// ============================================================================
// pcl_ahb_slave.sv : AHB-Lite register slave on the fabric clock
// ============================================================================
module pcl_ahb_slave
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   hsel,
  input  logic [7:0]             haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  output logic                   req,
  output logic [RULE_WORD_W-1:0] stage_data,
  output logic [2:0]             stage_target,
  output logic [1:0]             stage_part,
  output logic [12:0]            stage_index,
  input  logic                   ack,
  input  logic                   core_ready
);

  localparam int         DATA_WORDS  = RULE_WORD_W / 32;
  localparam int         HOLD_CYCLES = 128;
  localparam logic [5:0] WORD_TARGET = 6'd12;
  localparam logic [5:0] WORD_COMMIT = 6'd13;
  localparam logic [5:0] WORD_STATUS = 6'd14;
  localparam logic [2:0] SIZE_WORD   = 3'b010;

  typedef enum logic [2:0] {
    RESET,
    READY,
    DECODE,
    HOLD,
    COMMIT,
    REQUEST,
    ERROR1,
    ERROR2
  } state_t;

  logic        sync_n;
  logic [1:0]  pipe_n;
  logic        srst_n;
  logic        ack_sync;
  logic        ready_sync;

  state_t      state;
  logic        address_take;
  logic [7:0]  address;
  logic        address_write;
  logic [2:0]  address_size;
  logic        write_now;
  logic        commit_error;
  logic [15:0] okay_count;
  logic [7:0]  hold_count;
  logic        hold_active;

  logic [5:0]  word;
  logic        legal;
  logic        is_data;
  logic        is_target;
  logic        is_commit;
  logic        is_status;
  logic        is_staging_write;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Reset and synchronizers
  // ---------------------------------------------------------------------------
  pcl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_n    (sync_n)
  );

  // Two ordinary flops make assertion as well as release synchronous.
  always_ff @(posedge clk) begin
    pipe_n <= {pipe_n[0], sync_n};
  end

  assign srst_n = pipe_n[1];

  pcl_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  pcl_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  // The address phase is only registered here and decoded in a wait state,
  // which keeps the late bus inputs away from the decode.
  assign address_take = hsel && htrans[1] && hready && (state == READY || state == ERROR2);

  always_ff @(posedge clk) begin
    if (address_take) begin
      address       <= haddr;
      address_write <= hwrite;
      address_size  <= hsize;
    end
  end

  assign word             = address[7:2];
  assign is_data          = word < 6'(DATA_WORDS);
  assign is_target        = word == WORD_TARGET;
  assign is_commit        = word == WORD_COMMIT;
  assign is_status        = word == WORD_STATUS;
  assign legal            = address_size == SIZE_WORD
                         && address[1:0] == 2'b00
                         && (is_data || is_target || is_commit || is_status)
                         && !(address_write && is_status);
  assign is_staging_write = legal && address_write && (is_data || is_target);

  // ---------------------------------------------------------------------------
  // Post-reset hold
  // ---------------------------------------------------------------------------
  // A command that the core took just before a fabric reset may still be in
  // its handshake, so writes wait until the acknowledge has been low long
  // enough to cover a whole handshake.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hold_count  <= '0;
      hold_active <= 1'b1;
    end else if (hold_active) begin
      if (ack_sync) begin
        hold_count <= '0;
      end else if (hold_count == 8'(HOLD_CYCLES - 1)) begin
        hold_active <= 1'b0;
      end else begin
        hold_count <= hold_count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state        <= RESET;
      hreadyout    <= 1'b0;
      hresp        <= 1'b0;
      req          <= 1'b0;
      commit_error <= 1'b0;
      okay_count   <= '0;
    end else begin
      case (state)
        RESET: begin
          state <= ERROR1;
          hresp <= 1'b1;
        end
        READY, ERROR2: begin
          hresp <= 1'b0;
          if (address_take) begin
            state     <= DECODE;
            hreadyout <= 1'b0;
          end else begin
            state     <= READY;
            hreadyout <= 1'b1;
          end
        end
        DECODE: begin
          if (!legal) begin
            state <= ERROR1;
            hresp <= 1'b1;
          end else if (address_write && is_commit) begin
            state <= COMMIT;
          end else if (address_write && hold_active) begin
            state <= HOLD;
          end else begin
            state     <= READY;
            hreadyout <= 1'b1;
          end
        end
        HOLD: begin
          if (!hold_active) begin
            state     <= READY;
            hreadyout <= 1'b1;
          end
        end
        COMMIT: begin
          if (!hold_active && !ack_sync) begin
            if (!ready_sync) begin
              state        <= ERROR1;
              hresp        <= 1'b1;
              commit_error <= 1'b1;
            end else begin
              state <= REQUEST;
              req   <= 1'b1;
            end
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state        <= READY;
            hreadyout    <= 1'b1;
            req          <= 1'b0;
            commit_error <= 1'b0;
            okay_count   <= okay_count + 16'd1;
          end else if (!ready_sync) begin
            state        <= ERROR1;
            hresp        <= 1'b1;
            req          <= 1'b0;
            commit_error <= 1'b1;
          end
        end
        // An address phase taken here came with another slave's ready, so
        // its data phase needs a whole ERROR of its own: repeat this cycle.
        ERROR1: begin
          if (hsel && htrans[1] && hready) begin
            state <= ERROR1;
          end else begin
            state     <= ERROR2;
            hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------
  // The master holds hwdata through the wait states of the data phase. At an
  // edge with srst_n low the transfer ends with the post-reset ERROR, so
  // neither these registers nor hrdata may load there.
  assign write_now = srst_n && !hold_active
                  && ((state == DECODE && is_staging_write) || state == HOLD);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DATA_WORDS; i++) begin
      if (write_now && word == 6'(i)) begin
        stage_data[32*i +: 32] <= hwdata;
      end
    end
    if (write_now && is_target) begin
      stage_target <= hwdata[2:0];
      stage_part   <= hwdata[5:4];
      stage_index  <= hwdata[28:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (is_data) begin
      for (int i = 0; i < DATA_WORDS; i++) begin
        if (word == 6'(i)) begin
          read_value = stage_data[32*i +: 32];
        end
      end
    end else if (is_target) begin
      read_value = {3'b000, stage_index, 10'b0, stage_part, 1'b0, stage_target};
    end else if (is_status) begin
      read_value = {okay_count, 13'b0, hold_active, commit_error, ready_sync};
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && state == DECODE && legal && !address_write) begin
      hrdata <= read_value;
    end
  end

endmodule
