// ============================================================================
// pcl_tb_ahb_master.sv : AHB-Lite master, bus and neighbour slave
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
  output logic        hready,
  output logic        slave_phase,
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
    bit          neighbour;
    int          neighbour_waits;
    bit          until_error;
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

  // ---------------------------------------------------------------------------
  // Neighbour slave
  // ---------------------------------------------------------------------------
  // A second slave shares the bus. While it owns the data phase, hready
  // follows its ready and not the block's hreadyout. With until_error it
  // ends its data phase in the first cycle in which the block shows the
  // first cycle of an ERROR response, which after a fabric reset is a cycle
  // in which the block takes no transfer of its own.
  bit neighbour_owner       = 1'b0;
  bit neighbour_count_ready = 1'b1;
  bit neighbour_until_error = 1'b0;
  int neighbour_left        = 0;
  bit neighbour_ready;

  assign neighbour_ready = neighbour_until_error ? (hresp === 1'b1 && hreadyout === 1'b0) : neighbour_count_ready;
  assign hready          = neighbour_owner ? neighbour_ready : hreadyout;
  assign slave_phase     = !neighbour_owner;

  localparam logic [31:0] NEIGHBOUR_DATA = 32'h6e65_6967;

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
    transfer.neighbour  = 1'b0;
    transfer.gap        = gap;
    transfer.not_before = not_before;
    transfers.push_back(transfer);
    return transfers.size() - 1;
  endfunction

  function automatic int add_neighbour(logic [7:0] address, bit write, int waits, bit until_error = 1'b0);
    int index;
    index = add(address, write, 32'h0bad_0bad, 0, 3'd2, HTRANS_NONSEQ, 1'b0);
    transfers[index].neighbour       = 1'b1;
    transfers[index].neighbour_waits = waits;
    transfers[index].until_error     = until_error;
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus engine
  // ---------------------------------------------------------------------------
  // Inputs are driven a quarter period after the rising edge and outputs are
  // sampled at three quarters, so a zero-delay model and a netlist see the
  // same values. A data phase completes at the next edge when hready is
  // high at the sample point.
  task automatic engine();
    int next;
    int open;
    int idle;
    int driving;
    bit taken;
    next    = 0;
    open    = -1;
    idle    = 0;
    taken   = 1'b0;
    while (next < transfers.size() || open >= 0) begin
      @(posedge fabric_clk);
      #(period * 0.25);

      // Data phase owner for this cycle
      if (taken) begin
        neighbour_owner = open >= 0 && transfers[open].neighbour;
        if (neighbour_owner) begin
          neighbour_until_error = transfers[open].until_error;
          neighbour_left        = transfers[open].neighbour_waits;
        end
      end else if (neighbour_owner && neighbour_left > 0) begin
        neighbour_left--;
      end
      neighbour_count_ready = neighbour_left == 0;
      if (!neighbour_owner)
        neighbour_until_error = 1'b0;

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
      taken = 1'b0;
      if (hready === 1'b1) begin
        if (open >= 0) begin
          transfers[open].done      = 1'b1;
          transfers[open].error     = neighbour_owner ? 1'b0 : hresp;
          transfers[open].read_data = neighbour_owner ? NEIGHBOUR_DATA : hrdata;
          transfers[open].done_time = $realtime + period * 0.25;
        end
        open  = -1;
        taken = 1'b1;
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
