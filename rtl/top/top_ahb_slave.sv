module top_ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        crossing_reset_n,

  // ahb-lite
  input  logic        hsel,
  // only nonsequential or sequential matters, and transfers are word aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // crossing to the core half
  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data,
  input  logic        core_ready,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR
  } state_t;

  state_t state_q;
  logic   accept;
  logic   size_ok;
  logic   ready_sync;
  logic   acknowledge_sync;
  logic   acknowledge_seen_q;
  logic   acknowledged;
  logic   toggle;
  logic   launch_q;
  logic   core_alive;
  logic   answered_q;
  logic   pending;
  logic   busy;

  // not ready until the core half says so across the crossing, so an access
  // right after either reset ends with an error instead of being lost
  rsmp_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (reset_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  rsmp_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (crossing_reset_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // core-ready on the crossing reset, so that a request the core reset dropped is no longer pending
  rsmp_sync u_alive_sync (
    .clk   (hclk),
    .rst_n (crossing_reset_n),
    .d     (core_ready),
    .q     (core_alive)
  );

  rsmp_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (reset_n),
    .d     (irq_level),
    .q     (irq)
  );

  assign accept = hsel && htrans[1] && hready;
  assign size_ok = hsize == 3'b010;
  assign acknowledged = acknowledge_sync != acknowledge_seen_q;

  // a request is pending from its toggle until its acknowledge is back or the core half has been
  // reset. the held address and write flag follow the bus until then, so their load never depends on
  // registers that hresetn clears by itself and always agrees with the toggle.
  assign pending = request_toggle != answered_q;
  assign busy = launch_q || pending;
  assign toggle = (state_q == IDLE && accept && size_ok && ready_sync && !hwrite && !busy)
                  || (state_q == LAUNCH && ready_sync);

  // transfer state, with registered bus outputs
  always_ff @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (accept) begin
            hreadyout <= 1'b0;
            if (!size_ok || !ready_sync || busy) begin
              state_q <= ERROR;
              hresp <= 1'b1;
            end else if (hwrite) begin
              state_q <= LAUNCH;
            end else begin
              state_q <= WAIT;
            end
          end
        end
        LAUNCH: begin
          if (!ready_sync) begin
            state_q <= ERROR;
            hresp <= 1'b1;
          end else begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!ready_sync) begin
            state_q <= ERROR;
            hresp <= 1'b1;
          end else if (acknowledged) begin
            state_q <= IDLE;
            hreadyout <= 1'b1;
            hrdata <= read_data;
          end
        end
        default: begin
          state_q <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // request toggle, held request and acknowledge edge. neither reset alone clears them, so the
  // core half never sees a toggle or a held value change under a reset, and a core reset reaches
  // the transfer state only through core-ready.
  always_ff @(posedge hclk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      request_toggle <= 1'b0;
      request_address <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
      launch_q <= 1'b0;
      acknowledge_seen_q <= 1'b0;
      answered_q <= 1'b0;
    end else begin
      if (toggle) begin
        request_toggle <= !request_toggle;
      end
      if (!busy) begin
        request_address <= haddr[11:2];
        request_write <= hwrite;
      end
      launch_q <= state_q == IDLE && accept && size_ok && ready_sync && hwrite && !busy;
      if (launch_q) begin
        request_wdata <= hwdata;
      end
      acknowledge_seen_q <= acknowledge_sync;
      if (acknowledged || !core_alive) begin
        answered_q <= request_toggle;
      end
    end
  end

endmodule
