`timescale 1ns/1ps

module axi_master (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 600;    // axi_clk cycles, longer than any reset the bench applies
  localparam real SETTLE = 0.01;

  int           writes;
  int           reads;
  int           ready_delay;   // cycles bready and rready stay low before a response is taken
  int           errors;
  string        last_error;
  bit [31:0]    random_state = 32'h1;

  // CHECKS AND RANDOM
  function automatic void error(string text);
    errors++;
    last_error = text;
  endfunction

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  // WRITE
  // One write and one read may be in flight at once, each called from its own process.
  // The master's signals change at the falling edge, and the block's outputs are looked at a
  // moment later, so that every transfer is settled well ahead of the rising edge.
  // order 0 presents address and data together, 1 the address first, 2 the data first.
  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output bit [1:0] response, input int order = 0);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit stalled;
    int cycles;

    response = 2'b11;
    @(negedge clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = order != 2;
    wvalid = order != 1;

    cycles = 0;
    while (awvalid || wvalid) begin
      #(SETTLE);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      @(negedge clk);
      cycles++;
      // Address and data are free to change once taken
      if (address_taken) begin
        awvalid = 0;
        awaddr = 12'(next_random());
        if (order == 1)
          wvalid = 1;
      end
      if (data_taken) begin
        wvalid = 0;
        wdata = next_random();
        wstrb = 4'(next_random());
        if (order == 2)
          awvalid = 1;
      end
      if (cycles > TIMEOUT) begin
        error($sformatf("AXI write to %h: address or data not taken", address));
        awvalid = 0;
        wvalid = 0;
        return;
      end
    end

    // Response, with bready held back now and then
    bready = ready_delay == 0 && chance(60);
    stalled = 0;
    cycles = 0;
    forever begin
      #(SETTLE);
      if (stalled && !bvalid)
        error($sformatf("AXI write to %h: bvalid dropped before it was taken", address));
      response_taken = bvalid && bready;
      stalled = bvalid && !bready;
      response = bresp;
      @(negedge clk);
      cycles++;
      if (response_taken) begin
        bready = 0;
        break;
      end
      if (!bready)
        bready = cycles >= ready_delay && chance(50);
      if (cycles > TIMEOUT) begin
        error($sformatf("AXI write to %h: no response", address));
        response = 2'b11;
        bready = 0;
        return;
      end
    end
    writes++;
  endtask

  // READ
  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit        address_taken;
    bit        data_taken;
    bit        stalled;
    bit [31:0] held;
    int        cycles;

    data = '0;
    response = 2'b11;
    @(negedge clk);
    araddr = address;
    arvalid = 1;
    cycles = 0;
    while (arvalid) begin
      #(SETTLE);
      address_taken = arready;
      @(negedge clk);
      cycles++;
      if (address_taken) begin
        arvalid = 0;
        araddr = 12'(next_random());
      end
      else if (cycles > TIMEOUT) begin
        error($sformatf("AXI read of %h: address not taken", address));
        arvalid = 0;
        return;
      end
    end

    rready = ready_delay == 0 && chance(60);
    stalled = 0;
    held = '0;
    cycles = 0;
    forever begin
      #(SETTLE);
      if (stalled && (!rvalid || rdata != held))
        error($sformatf("AXI read of %h: read data changed before it was taken", address));
      data_taken = rvalid && rready;
      stalled = rvalid && !rready;
      held = rdata;
      data = rdata;
      response = rresp;
      @(negedge clk);
      cycles++;
      if (data_taken) begin
        rready = 0;
        break;
      end
      if (!rready)
        rready = cycles >= ready_delay && chance(50);
      if (cycles > TIMEOUT) begin
        error($sformatf("AXI read of %h: no data", address));
        data = '0;
        response = 2'b11;
        rready = 0;
        return;
      end
    end
    reads++;
  endtask

  // CHECKED ACCESSES
  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1,
                             input bit [1:0] expected_response = 2'b00);
    bit [31:0] data;
    bit [1:0]  response;
    read(address, data, response);
    if (response != expected_response)
      error($sformatf("AXI read of %h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) != (expected & mask))
      error($sformatf("AXI read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                              input bit [1:0] expected_response = 2'b00, input int order = 0);
    bit [1:0] response;
    write(address, data, strobe, response, order);
    if (response != expected_response)
      error($sformatf("AXI write to %h: response %0d, expected %0d", address, response, expected_response));
  endtask

endmodule
