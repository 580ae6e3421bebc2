Aracari-RSMP interface
======================

This document lists what is seen at the ports and registers of both levels.
Behaviour behind the ports is given in the specification. All signals are
active high unless their name ends in ``_n``.

Top ports (``rsmp_top``)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``laneK_clk`` (K = 0 to 3)
     - in
     - 1
     - own
     - west
     - lane K sample clock, 133 MHz
   * - ``laneK_rst_n``
     - in
     - 1
     - async
     - west
     - lane K reset
   * - ``laneK_valid``
     - in
     - 1
     - ``laneK_clk``
     - west
     - sample valid
   * - ``laneK_i``, ``laneK_q``
     - in
     - 12 each
     - ``laneK_clk``
     - west
     - sample, two's complement
   * - ``laneK_marker``
     - in
     - 1
     - ``laneK_clk``
     - west
     - epoch marker of the sample
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - aligned vector valid
   * - ``out_data``
     - out
     - 96
     - ``core_clk``
     - east
     - lane K I in bits 24K+11:24K, Q in bits 24K+23:24K+12
   * - ``out_epoch``
     - out
     - 1
     - ``core_clk``
     - east
     - the vector is the epoch vector
   * - ``core_clk``
     - in
     - 1
     - own
     - south
     - core clock, 133 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset
   * - ``epoch_strobe``
     - in
     - 1
     - ``core_clk``
     - south
     - epoch strobe from the clock manager
   * - ``rx_window``
     - in
     - 1
     - async
     - south
     - receive window; low during transmit slots
   * - ``hclk``, ``hresetn``
     - in
     - 1 each
     - own, async
     - south
     - AHB clock (50 MHz) and reset
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - south
     - interrupt, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - any, in ``shift``
     - south
     - scan chains

Partition ports (``rsmp_lane``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - 1 each
     - own, async
     - west
     - lane clock and reset, straight from the top's ports
   * - ``lane_valid``, ``lane_i``, ``lane_q``, ``lane_marker``
     - in
     - 1, 12, 12, 1
     - ``lane_clk``
     - west
     - lane sample
   * - ``core_clk``
     - in
     - 1
     - own
     - east
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - east
     - core reset, asserted asynchronously, released synchronously by the top
   * - ``rx_window``
     - in
     - 1
     - ``core_clk``
     - east
     - receive window, synchronized by the top
   * - ``epoch_sync``
     - in
     - 2
     - ``core_clk``
     - east
     - bit 0 sync pulse, bit 1 resync qualifier
   * - ``slip_go``
     - in
     - 1
     - ``core_clk``
     - east
     - one-cycle slip strobe, to all lanes
   * - ``slip_ack``
     - in
     - 1
     - ``core_clk``
     - east
     - slip acknowledge, held until ``slip_req`` falls
   * - ``slip_req``, ``slip_dir``
     - out
     - 1 each
     - ``core_clk``
     - east
     - slip request, 1 for advance
   * - ``sample_valid``, ``sample_epoch``
     - out
     - 1 each
     - ``core_clk``
     - east
     - output sample valid, epoch sample
   * - ``sample_i``, ``sample_q``
     - out
     - 12 each
     - ``core_clk``
     - east
     - interpolated sample
   * - ``sample_tag``
     - out
     - 7
     - ``core_clk``
     - east
     - tag of the base sample
   * - ``delay_state``
     - out
     - 2
     - ``core_clk``
     - east
     - 0 RESET, 1 ACQUIRE, 2 TRACK, 3 IDLE
   * - ``delay_frac``
     - out
     - 16
     - ``core_clk``
     - east
     - ``mu``, Q2.14
   * - ``delay_move``
     - out
     - 6
     - ``core_clk``
     - east
     - signed search move since acquisition
   * - ``delay_overflow``, ``delay_underflow``
     - out
     - 1 each
     - ``core_clk``
     - east
     - one-cycle pulse on an overflow or underflow
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 4, 32
     - ``core_clk``
     - east
     - register request
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - east
     - read data, two cycles after the request
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - any
     - east
     - scan
   * - ``scan_out``
     - out
     - 4
     - any
     - east
     - scan

Every east-edge signal is registered on both sides of the partition boundary.
