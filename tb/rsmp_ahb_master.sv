module rsmp_ahb_master
  import rsmp_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [11:0] haddr,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int TIMEOUT_CYCLES = 400;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic    data_phase;
  logic    reset_seen;
  realtime aligned_at;
  int      wait_cycles;

  initial begin
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
    data_phase = 1'b0;
    reset_seen = 1'b0;
    aligned_at = -1.0;
    wait_cycles = 0;
  end

  always @(negedge hresetn)
    reset_seen = 1'b1;

  // inputs change 1 ns after an edge, and the outputs read then belong to the next edge

  task automatic next_cycle();
    @(posedge hclk);
    #1ns;
    aligned_at = $realtime;
  endtask

  task automatic align();
    if ($realtime != aligned_at)
      next_cycle();
  endtask

  task automatic address_phase(input logic write, input logic [11:0] address, input logic [2:0] size);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    haddr = address;
  endtask

  task automatic idle_phase();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic data_wait(output logic [31:0] rdata, output ahb_result_t result);
    int cycles;

    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < TIMEOUT_CYCLES && !reset_seen) begin
      next_cycle();
      cycles++;
    end
    wait_cycles = cycles;
    rdata = hrdata;
    if (reset_seen)
      result = ABORTED;
    else if (cycles >= TIMEOUT_CYCLES)
      result = TIMEOUT;
    else if (hresp === 1'b1)
      result = ERROR;
    else
      result = OKAY;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output ahb_result_t result,
                        input logic at_once = 1'b0);
    // at_once puts the address phase on the next edge, wherever in the cycle the call comes
    if (!at_once)
      align();
    reset_seen = 1'b0;
    address_phase(write, address, size);

    next_cycle();
    data_phase = 1'b1;
    idle_phase();
    hwdata = write ? wdata : 32'h0;
    data_wait(rdata, result);

    next_cycle();
    data_phase = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    ahb_result_t result;
    access(1'b0, address, 3'd2, 32'h0, rdata, result);
    if (result != OKAY)
      report_error($sformatf("AHB read of 0x%03h ended with %s", address, result.name()));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ahb_result_t result;
    access(1'b1, address, 3'd2, wdata, unused, result);
    if (result != OKAY)
      report_error($sformatf("AHB write of 0x%03h ended with %s", address, result.name()));
  endtask

  // the read's address phase lies in the write's data phase
  task automatic write_read(input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output ahb_result_t result);
    logic [31:0] unused;

    align();
    reset_seen = 1'b0;
    address_phase(1'b1, address, 3'd2);

    next_cycle();
    data_phase = 1'b1;
    address_phase(1'b0, address, 3'd2);
    hwdata = wdata;
    data_wait(unused, result);
    if (result != OKAY) begin
      next_cycle();
      idle_phase();
      data_phase = 1'b0;
      rdata = 32'h0;
      return;
    end

    next_cycle();
    idle_phase();
    hwdata = 32'h0;
    data_wait(rdata, result);

    next_cycle();
    data_phase = 1'b0;
  endtask

  // response checks, with a slave that is not ready outside a data phase reported once a stretch
  logic hresp_last;
  logic hreadyout_last;
  logic stalled_last;
  logic stalled;

  initial begin
    hresp_last = 1'b0;
    hreadyout_last = 1'b1;
    stalled_last = 1'b0;
  end

  // with strict_reset set, also in hresetn and the cycles of its synchronizer
  logic strict_reset;
  int   ready_cycles;

  initial begin
    strict_reset = 1'b0;
    ready_cycles = 0;
  end

  always @(posedge hclk) begin
    ready_cycles = hresetn === 1'b1 ? ready_cycles + 1 : 0;
    stalled = !data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0) && (strict_reset || ready_cycles > 3);
    if (stalled && !stalled_last)
      report_error($sformatf("AHB slave not ready and OKAY outside a data phase%s", hresetn ? "" : ", in hresetn"));
    stalled_last = stalled;

    if (hresetn !== 1'b1) begin
      hresp_last = 1'b0;
      hreadyout_last = 1'b1;
    end else begin
      if ($isunknown({hreadyout, hresp}))
        report_error("AHB hreadyout or hresp unknown out of reset");
      else begin
        if (hresp && hreadyout && !(hresp_last && !hreadyout_last))
          report_error("AHB ERROR completed without its first cycle");
        if (hresp_last && !hreadyout_last && !(hresp && hreadyout))
          report_error("AHB ERROR response not two cycles long");
      end
      hresp_last = hresp;
      hreadyout_last = hreadyout;
    end
  end

endmodule
