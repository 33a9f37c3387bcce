// AHB-Lite master for the testbench

`timescale 1ns/1ps

module rtag_ahb_master
  import ludvika_model_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int STATUS_OKAY = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_TIMEOUT = 3;
  localparam int WAIT_LIMIT = 400;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  bit busy = 0;
  int wait_cycles_max = 0;
  int last_wait_cycles = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic go_idle();
    hsel = 0;
    htrans = TRANS_IDLE;
    haddr = '0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
  endtask

  task automatic settle();
    #1;
  endtask

  // Single transfer. Signals change at the falling edge of hclk and are read
  // 1 ns later, so every value seen is the one the slave samples at the next
  // rising edge. With immediate set, the address phase starts at once (used to
  // put a transfer in the first cycle after a reset ends).
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                          input logic [2:0] size, input bit immediate,
                          output logic [31:0] rdata, output int status);
    int cycles;
    bit error_first;
    status = STATUS_OKAY;
    rdata = '0;
    while (busy)
      @(negedge hclk);
    busy = 1;
    if (!immediate)
      @(negedge hclk);
    if (!hresetn) begin
      status = STATUS_ABORTED;
      busy = 0;
      return;
    end

    // Address phase
    hsel = 1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    settle();
    cycles = 0;
    while (hreadyout !== 1'b1 || !hresetn) begin
      @(negedge hclk);
      settle();
      cycles++;
      if (!hresetn || cycles > WAIT_LIMIT) begin
        status = !hresetn ? STATUS_ABORTED : STATUS_TIMEOUT;
        go_idle();
        busy = 0;
        return;
      end
    end

    // Data phase
    @(negedge hclk);
    go_idle();
    hwdata = write ? data : 32'h0;
    settle();
    cycles = 0;
    error_first = 0;
    forever begin
      if (!hresetn) begin
        status = STATUS_ABORTED;
        break;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        if (hresp === 1'b1) begin
          status = STATUS_ERROR;
          if (!error_first)
            rtag_log::fail($sformatf("ahb: ERROR response to %h without its first cycle", address));
        end else if (error_first) begin
          rtag_log::fail($sformatf("ahb: ERROR response to %h ended with OKAY", address));
        end
        break;
      end
      if (hresp === 1'b1)
        error_first = 1;
      else if (error_first)
        rtag_log::fail($sformatf("ahb: ERROR response to %h dropped hresp before its second cycle", address));
      @(negedge hclk);
      settle();
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        status = STATUS_TIMEOUT;
        break;
      end
    end
    if (status == STATUS_ABORTED)
      go_idle();
    last_wait_cycles = cycles;
    if (cycles > wait_cycles_max)
      wait_cycles_max = cycles;
    busy = 0;
  endtask

  // Incrementing burst with the next address phase overlapping each data phase
  task automatic burst(input logic [11:0] address, input bit write, input int beats,
                       ref logic [31:0] data[$], output int status);
    int address_beat;
    int data_beat;
    int cycles;
    bit ready;
    bit response;
    logic [31:0] read_data;
    status = STATUS_OKAY;
    while (busy)
      @(negedge hclk);
    busy = 1;
    @(negedge hclk);
    if (!write) begin
      data.delete();
    end
    address_beat = 0;
    data_beat = -1;
    hsel = 1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    hburst = 3'd1;
    cycles = 0;
    while (data_beat < beats) begin
      settle();
      ready = hreadyout === 1'b1;
      response = hresp === 1'b1;
      read_data = hrdata;
      @(negedge hclk);
      cycles++;
      if (!hresetn || cycles > WAIT_LIMIT) begin
        status = !hresetn ? STATUS_ABORTED : STATUS_TIMEOUT;
        break;
      end
      if (!ready)
        continue;
      if (data_beat >= 0) begin
        if (response)
          status = STATUS_ERROR;
        if (!write)
          data.push_back(read_data);
      end
      data_beat = address_beat;
      address_beat++;
      if (data_beat >= beats)
        break;
      hwdata = write ? data[data_beat] : 32'h0;
      if (address_beat < beats) begin
        htrans = TRANS_SEQ;
        haddr = address + 12'(4 * address_beat);
      end else begin
        go_idle();
      end
    end
    go_idle();
    hwdata = '0;
    busy = 0;
  endtask

  // Write followed at once by a read, the read's address phase in the write's data phase
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] rdata,
                                 output int status, output int write_waits, output int read_waits);
    int cycles;
    status = STATUS_OKAY;
    rdata = '0;
    write_waits = 0;
    read_waits = 0;
    while (busy)
      @(negedge hclk);
    busy = 1;
    @(negedge hclk);
    hsel = 1;
    htrans = TRANS_NONSEQ;
    haddr = write_address;
    hwrite = 1;
    hsize = 3'd2;
    hburst = 3'd0;
    settle();
    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      settle();
      cycles++;
    end

    // Write data phase and read address phase
    @(negedge hclk);
    hwdata = data;
    haddr = read_address;
    hwrite = 0;
    settle();
    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      settle();
      cycles++;
    end
    write_waits = cycles;
    if (hresp === 1'b1)
      status = STATUS_ERROR;

    // Read data phase
    @(negedge hclk);
    go_idle();
    hwdata = '0;
    settle();
    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      settle();
      cycles++;
    end
    read_waits = cycles;
    rdata = hrdata;
    if (hresp === 1'b1 || cycles >= WAIT_LIMIT)
      status = STATUS_ERROR;
    busy = 0;
  endtask

endmodule
