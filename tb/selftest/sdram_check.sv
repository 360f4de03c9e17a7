`timescale 1ns / 1ps

// Outputs change at the clock edge itself, as from a controller launching on its
// own clock. +violate=<name> breaks one rule on purpose, and the run must then fail.
module sdram_check;

  logic clk = 0;
  always #5 clk = ~clk;

  logic cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0] ba = '0;
  logic [11:0] a = '0;
  logic [3:0] dqm = 4'hF;
  logic [31:0] dq_out = '0;
  logic dq_oe = 0;
  wire [31:0] dq;

  assign dq = dq_oe ? dq_out : 'z;

  sdram_model #(.BOARD_DELAY(0.0)) sdram (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .a(a), .dqm(dqm), .dq(dq)
  );

  string violate = "";
  int failures = 0;
  realtime last_refresh = 0.0;
  int refreshes = 0, writes = 0;
  logic [31:0] words [16];
  logic [31:0] first_words [16];
  logic [31:0] held_words [16];
  logic [31:0] early_words [16];

  // commands
  task automatic command(input logic [3:0] code, input logic [1:0] bank = '0, input logic [11:0] address = '0);
    @(posedge clk);
    {cs_n, ras_n, cas_n, we_n} = code;
    ba = bank;
    a = address;
  endtask

  task automatic nop(input int cycles);
    repeat (cycles) command(4'b0111);
  endtask

  task automatic refresh();
    command(4'b0001);
    refreshes++;
    nop(violate == "trfc" ? 3 : 6);
    last_refresh = $realtime;
  endtask

  task automatic power_up();
    @(posedge clk);
    cke = 1;
    if (violate == "power") #50us;
    else #100us;
    command(4'b0010, 2'd0, 12'h400);
    nop(1);
    refresh();
    if (violate != "init") refresh();
    command(4'b0000, 2'd0, violate == "mode" ? 12'h032 : 12'h033);
    nop(1);
  endtask

  function automatic logic [31:0] pattern(input logic [17:0] context_number, input int offset);
    return {context_number[15:0], 16'(offset * 4099)} ^ 32'hA5C3_0F96;
  endfunction

  task automatic write_context(input logic [17:0] context_number);
    logic [7:0] column;
    column = {context_number[5:2], 4'd0};
    command(4'b0011, context_number[1:0], context_number[17:6]);
    nop(violate == "trcd" ? 0 : 1);
    for (int burst = 0; burst < 2; burst++)
      for (int i = 0; i < 8; i++) begin
        @(posedge clk);
        if (i == 0) begin
          {cs_n, ras_n, cas_n, we_n} = 4'b0100;
          writes++;
          ba = context_number[1:0];
          a = {1'b0, burst == 1 ? 1'b1 : 1'b0, 2'b00, column + 8'(8 * burst)};
        end else begin
          {cs_n, ras_n, cas_n, we_n} = 4'b0111;
        end
        dq_oe = 1;
        dqm = 4'h0;
        dq_out = pattern(context_number, 8 * burst + i);
      end
    @(posedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_oe = 0;
    dqm = 4'hF;
    nop(3);
  endtask

  task automatic read_context(input logic [17:0] context_number);
    logic [7:0] column;
    column = {context_number[5:2], 4'd0};
    command(4'b0011, context_number[1:0], context_number[17:6]);
    nop(1);
    dqm = 4'h0;
    fork
      begin
        command(4'b0101, context_number[1:0], {4'b0000, column});
        nop(7);
        command(4'b0101, context_number[1:0], {4'b0100, column + 8'd8});
        nop(7);
      end
      begin
        repeat (4) @(posedge clk);
        for (int i = 0; i < 16; i++) begin
          @(posedge clk);
          words[i] = dq;
          #2.0 held_words[i] = dq;
          #4.0 early_words[i] = dq;
        end
      end
    join
    dqm = 4'hF;

    // output hold and access time
    for (int i = 0; i < 16; i++) begin
      if (held_words[i] !== words[i]) failures++;
      if (i < 15 && early_words[i] !== words[i + 1]) failures++;
    end
    nop(violate == "trp" ? 0 : 3);
  endtask

  initial begin
    logic [17:0] contexts [8];
    void'($value$plusargs("violate=%s", violate));
    contexts = '{18'h00000, 18'h00001, 18'h00002, 18'h00003, 18'h00041, 18'h3FFFF, 18'h12345, 18'h00004};

    power_up();

    foreach (contexts[k]) begin
      if ($realtime - last_refresh > 15000.0 && violate != "refresh") refresh();
      write_context(contexts[k]);
    end

    if (violate == "refresh") #200us;
    // write recovery before an explicit precharge
    command(4'b0011, 2'd2, 12'd9);
    nop(1);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      {cs_n, ras_n, cas_n, we_n} = i == 0 ? 4'b0100 : 4'b0111;
      ba = 2'd2;
      a = 12'h000;
      dq_oe = 1;
      dqm = 4'h0;
      dq_out = 32'(i);
    end
    @(posedge clk);
    {cs_n, ras_n, cas_n, we_n} = violate == "twr" ? 4'b0010 : 4'b0111;
    a = 12'h000;
    dq_oe = 0;
    dqm = 4'hF;
    if (violate != "twr") begin
      nop(1);
      command(4'b0010, 2'd2, 12'h000);
    end
    nop(2);

    // explicit row cycle
    command(4'b0011, 2'd2, 12'd7);
    nop(violate == "tras" ? 1 : 4);
    command(4'b0010, 2'd2, 12'h000);
    nop(violate == "trp" ? 0 : 1);
    command(4'b0011, 2'd2, 12'd8);
    nop(4);
    command(4'b0010, 2'd2, 12'h000);
    nop(1);

    foreach (contexts[k]) begin
      if ($realtime - last_refresh > 15000.0 && violate != "refresh") refresh();
      read_context(contexts[k]);
      for (int i = 0; i < 16; i++)
        if (words[i] !== pattern(contexts[k], i)) begin
          $display("context %h word %0d: read %h, wrote %h", contexts[k], i, words[i], pattern(contexts[k], i));
          failures++;
        end
    end

    // unwritten words keep one value
    read_context(18'h0ABCD);
    foreach (words[i]) first_words[i] = words[i];
    read_context(18'h0ABCD);
    foreach (words[i]) if (words[i] !== first_words[i] || $isunknown(words[i])) failures++;

    // poison through the hierarchy
    sdram.poison_context(18'h00041);
    read_context(18'h00041);
    foreach (words[i]) if (words[i] !== 32'hFFFF_FFFF) failures++;

    nop(4);

    // commands counted for the testbench, with the WRITE of the row cycle test
    if (sdram.refresh_commands != refreshes || sdram.write_commands != writes + 1 || sdram.mode_commands != 1 ||
        sdram.precharge_all_commands != 1) begin
      $display("sdram_check: counted %0d refreshes, %0d writes, %0d mode loads, %0d precharge all; issued %0d, %0d, 1, 1",
               sdram.refresh_commands, sdram.write_commands, sdram.mode_commands, sdram.precharge_all_commands,
               refreshes, writes + 1);
      failures++;
    end
    if (sdram.final_check() != 0 || failures != 0) begin
      $display("sdram_check %s: FAILED, %0d data errors, %0d timing violations", violate, failures, sdram.errors);
      $fatal(1);
    end
    $display("sdram_check %s: passed", violate);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "sdram_check: time-out");
  end

endmodule
