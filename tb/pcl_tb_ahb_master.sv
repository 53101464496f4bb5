// ============================================================================
// pcl_tb_ahb_master.sv : AHB-Lite master with pipelined transfer list
// ============================================================================
`timescale 1ns/1ps

module pcl_tb_ahb_master (
  input  logic        fabric_clk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import pcl_tb_pkg::*;

  realtime period = 1.25;

  typedef struct {
    logic [7:0]  address;
    bit          write;
    logic [31:0] write_data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          gap;
    realtime     not_before;
    bit          done;
    bit          error;
    logic [31:0] read_data;
    int          waits;
    realtime     address_time;
    realtime     done_time;
  } transfer_t;

  transfer_t transfers[$];

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // ---------------------------------------------------------------------------
  // Transfer list
  // ---------------------------------------------------------------------------
  function automatic void clear();
    transfers.delete();
  endfunction

  function automatic int add(logic [7:0] address, bit write, logic [31:0] write_data = '0,
                             int gap = 0, logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ,
                             bit select = 1'b1, realtime not_before = 0.0);
    transfer_t transfer;
    transfer            = '{default: '0};
    transfer.address    = address;
    transfer.write      = write;
    transfer.write_data = write_data;
    transfer.size       = size;
    transfer.trans      = trans;
    transfer.select     = select;
    transfer.gap        = gap;
    transfer.not_before = not_before;
    transfers.push_back(transfer);
    return transfers.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus engine
  // ---------------------------------------------------------------------------
  // Inputs are driven a quarter period after the rising edge and outputs are
  // sampled at three quarters, so a zero-delay model and a netlist see the
  // same values. A data phase completes at the next edge when hreadyout is
  // high at the sample point.
  task automatic engine();
    int next;
    int open;
    int idle;
    int driving;
    next    = 0;
    open    = -1;
    idle    = 0;
    while (next < transfers.size() || open >= 0) begin
      @(posedge fabric_clk);
      #(period * 0.25);

      driving = -1;
      if (next < transfers.size() && idle >= transfers[next].gap && $realtime >= transfers[next].not_before)
        driving = next;
      if (driving >= 0) begin
        hsel   = transfers[driving].select;
        haddr  = transfers[driving].address;
        htrans = transfers[driving].trans;
        hwrite = transfers[driving].write;
        hsize  = transfers[driving].size;
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
      end
      if (open >= 0 && transfers[open].write)
        hwdata = transfers[open].write_data;

      #(period * 0.5);
      if (hreadyout === 1'b1) begin
        if (open >= 0) begin
          transfers[open].done      = 1'b1;
          transfers[open].error     = hresp;
          transfers[open].read_data = hrdata;
          transfers[open].done_time = $realtime + period * 0.25;
        end
        open = -1;
        if (driving >= 0) begin
          transfers[driving].address_time = $realtime + period * 0.25;
          open = driving;
          next++;
          idle = 0;
        end else begin
          idle++;
        end
      end else begin
        if (open >= 0)
          transfers[open].waits++;
        if (driving < 0)
          idle++;
      end
    end
    #(period * 0.35);
  endtask

  // Callers queue a list and wait, so the engine exists once
  int run_requests    = 0;
  int run_completions = 0;

  task automatic run();
    run_requests++;
    wait (run_completions == run_requests);
  endtask

  initial begin
    forever begin
      wait (run_completions != run_requests);
      engine();
      run_completions++;
    end
  end

  // ---------------------------------------------------------------------------
  // Single transfers
  // ---------------------------------------------------------------------------
  task automatic write_word(logic [7:0] address, logic [31:0] data, output bit error, output int waits);
    int index;
    clear();
    index = add(address, 1'b1, data);
    run();
    error = transfers[index].error;
    waits = transfers[index].waits;
  endtask

  task automatic read_word(logic [7:0] address, output logic [31:0] data, output bit error, output int waits);
    int index;
    clear();
    index = add(address, 1'b0);
    run();
    data  = transfers[index].read_data;
    error = transfers[index].error;
    waits = transfers[index].waits;
  endtask

endmodule
