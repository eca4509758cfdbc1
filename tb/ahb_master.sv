// ---------------------------------------------------------------
// ahb_master.sv : AHB-Lite manager for the register tests
// ---------------------------------------------------------------

module ahb_master
  import scppm_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  typedef struct packed {
    logic        check;
    logic [31:0] expected;
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic        select;
    logic [1:0]  trans;
    logic [3:0]  waits;
  } request_t;

  // ---------------------------------------------------------------
  // Settings and state
  // ---------------------------------------------------------------

  realtime     period = 20.0;
  bit          checking;
  longint      issued;
  longint      completed;
  int          config_writes;
  request_t    requests [$];
  string       labels [$];
  logic [31:0] results [$];

  initial begin
    checking      = 0;
    issued        = 0;
    completed     = 0;
    config_writes = 0;
    hsel          = 0;
    haddr         = '0;
    htrans        = TRANS_IDLE;
    hwrite        = 0;
    hsize         = 3'b010;
    hwdata        = '0;
    hready        = 1;
  end

  // ---------------------------------------------------------------
  // Transfer loop
  // ---------------------------------------------------------------

  // Requests queued in one time step run back to back, each address
  // phase overlapping the data phase of the one before. Inputs change a
  // quarter period after the edge, outputs are read a quarter period
  // before the next one. A request's waits are cycles of ahb_hready low
  // ahead of its address phase, as another subordinate's wait states, so
  // they are given only to a request that does not follow one of ours.
  initial begin
    request_t current;
    request_t data_phase;
    string    current_label;
    string    data_label;
    bit       data_valid;
    int       waits_left;
    bit       presenting;

    data_valid = 0;
    presenting = 0;
    waits_left = 0;
    current    = '0;
    data_phase = '0;
    forever begin
      @(posedge hclk);
      #(0.25 * period);

      // address phase
      if (!presenting && requests.size() > 0) begin
        current       = requests.pop_front();
        current_label = labels.pop_front();
        presenting    = 1;
        waits_left = current.waits;
      end
      if (presenting) begin
        hsel   = current.select;
        haddr  = current.address;
        htrans = current.trans;
        hwrite = current.write;
        hsize  = current.size;
        hready = (waits_left == 0);
      end
      else begin
        hsel   = 0;
        haddr  = 12'($urandom);
        htrans = TRANS_IDLE;
        hwrite = 1'($urandom);
        hsize  = 3'b010;
        hready = 1;
      end

      // Data phase of the transfer before, or another subordinate's data.
      // During wait states that data is the complement of the waiting
      // write's, so a write taken too early leaves a visible trace.
      if (data_valid && data_phase.write)
        hwdata = data_phase.wdata;
      else if (presenting && waits_left > 0)
        hwdata = ~current.wdata;
      else
        hwdata = $urandom;

      #(0.5 * period);
      if (checking) begin
        if (hreadyout !== 1'b1)
          bench_fail($sformatf("ahb_hreadyout is %b", hreadyout));
        if (hresp !== 1'b0)
          bench_fail($sformatf("ahb_hresp is %b", hresp));
      end

      if (data_valid) begin
        if (data_phase.write)
          results.push_back('0);
        else begin
          if (checking && $isunknown(hrdata))
            bench_fail($sformatf("ahb_hrdata unknown in the read of 0x%03h", data_phase.address));
          if (data_phase.check && hrdata !== data_phase.expected)
            bench_fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h",
                                 data_label, data_phase.address, hrdata, data_phase.expected));
          results.push_back(hrdata);
        end
        completed++;
        data_valid = 0;
      end

      if (presenting) begin
        if (waits_left > 0)
          waits_left--;
        else begin
          presenting = 0;
          if (current.select && current.trans[1]) begin
            data_phase = current;
            data_label = current_label;
            data_valid = 1;
            if (current.write && current.address[11:2] inside {[1:4]})
              config_writes++;
          end
          else begin
            results.push_back('0);
            completed++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------

  // Returns the request's number, whose read data is results[number].
  function automatic longint queue(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                   input logic [2:0] size, input logic select, input logic [1:0] trans,
                                   input int waits);
    request_t request;
    request.check    = 0;
    request.expected = '0;
    request.write    = write;
    request.address  = address;
    request.wdata    = wdata;
    request.size     = size;
    request.select   = select;
    request.trans    = trans;
    request.waits    = 4'(waits);
    requests.push_back(request);
    labels.push_back("");
    issued++;
    return issued - 1;
  endfunction

  // A read whose data the transfer loop compares with expected.
  function automatic void queue_check(input logic [11:0] address, input logic [31:0] expected,
                                      input string label);
    request_t request;
    request          = '0;
    request.check    = 1;
    request.expected = expected;
    request.address  = address;
    request.size     = 3'b010;
    request.select   = 1;
    request.trans    = TRANS_NONSEQ;
    requests.push_back(request);
    labels.push_back(label);
    issued++;
  endfunction

  task automatic wait_done();
    while (completed < issued)
      @(posedge hclk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    void'(queue(1, address, data, 3'b010, 1, TRANS_NONSEQ, 0));
    wait_done();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    longint number;
    number = queue(0, address, '0, 3'b010, 1, TRANS_NONSEQ, 0);
    wait_done();
    data = results[number];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    queue_check(address, expected, what);
    wait_done();
  endtask

endmodule
