  // forwarded clock held off with the link status read throughout
  real clock_stop_us = 0.0;
  realtime rx_clock_edge = 0.0;

  initial void'($value$plusargs("clock_stop_us=%f", clock_stop_us));

  always @(posedge rx_clk or negedge rx_clk) rx_clock_edge = $realtime;

  // A loss is 16 reference cycles without an rx_sclk edge, and it holds the rx
  // domain in reset at once. Every read that starts from that point until the
  // clock returns must give 0 in both registers.
  task automatic stop_clock_reading_link_status();
    logic [31:0] status, skew, first_status, first_skew;
    realtime stop_end, loss, start, first_late;
    int checked, nonzero;

    // trained values before the stop
    read_register(REGISTER_LINK_STATUS, status);
    read_register(REGISTER_LINK_SKEW, skew);
    check_lane_skew(status, skew, 8'd0);

    $display("kk_tb: %0.3f ns: forwarded clock stopped for %0.0f us, LINK_STATUS %h, LINK_SKEW %h", $realtime,
             clock_stop_us, status, skew);
    host.sender.stop_clock(clock_stop_us * 1000.0, 2);
    stop_end = $realtime + clock_stop_us * 1000.0;
    #20;
    loss = rx_clock_edge + 32.0 * ref_half_period;
    if (loss > $realtime) #(loss - $realtime);

    checked = 0;
    nonzero = 0;
    while ($realtime + 5000.0 < stop_end) begin
      start = $realtime;
      read_register(REGISTER_LINK_STATUS, status);
      read_register(REGISTER_LINK_SKEW, skew);
      checked++;
      if (status !== 32'h0 || skew !== 32'h0) begin
        if (nonzero == 0) begin
          first_status = status;
          first_skew = skew;
          first_late = start - rx_clock_edge;
        end
        nonzero++;
      end
    end
    if (checked < 10)
      fail($sformatf("only %0d reads of LINK_STATUS and LINK_SKEW while the forwarded clock was stopped", checked));
    else if (nonzero != 0)
      fail($sformatf("LINK_STATUS %h and LINK_SKEW %h read %0.2f us after the last forwarded clock edge, and %0d of %0d reads from %0.2f to %0.0f us were not 0; both must read 0 while the rx domain is held in reset",
                     first_status, first_skew, first_late / 1000.0, nonzero, checked, (loss - rx_clock_edge) / 1000.0,
                     clock_stop_us));
    else begin
      passed++;
      $display("kk_tb: %0.3f ns: LINK_STATUS and LINK_SKEW read 0 in %0d reads from %0.2f us after the last clock edge",
               $realtime, checked, (loss - rx_clock_edge) / 1000.0);
    end

    // trained again once the clock is back
    #(stop_end - $realtime + 1000.0);
    wait_link_up();
    read_register(REGISTER_LINK_STATUS, status);
    read_register(REGISTER_LINK_SKEW, skew);
    check_lane_skew(status, skew, 8'd0);
    $display("kk_tb: %0.3f ns: retrained, LINK_STATUS %h, LINK_SKEW %h", $realtime, status, skew);
  endtask
