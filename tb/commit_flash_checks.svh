  // flash operations refused by both the protection and the form rules

  int flash_selects = 0;

  always @(negedge flash_cs_n) flash_selects++;

  task automatic refused_flash_operation(input logic [2:0] code, input logic [23:0] address, input int length,
                                         input logic [3:0] expected, input string what);
    logic [31:0] status;
    int selects;
    selects = flash_selects;
    qspi.write_register(REGISTER_FLASH_ADDRESS, {8'd0, address});
    qspi.write_register(REGISTER_FLASH_LENGTH, 32'(length));
    qspi.write_register(REGISTER_FLASH_COMMAND, {29'd0, code});
    flash_wait(what, status);
    if (status[3:0] !== expected)
      fail($sformatf("FLASH_STATUS %h after the %s, bits 3:0 %h expected", status, what, expected));
    else passed++;
    if (flash_selects != selects)
      fail($sformatf("the %s was refused and still selected the flash %0d times", what, flash_selects - selects));
    else passed++;
    qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);
  endtask

  task automatic flash_protect_checks();
    logic [31:0] status;
    $display("kk_tb: %0.3f ns: flash operations against protection and form together", $realtime);
    flash_wait("reset", status);
    qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);

    // each rule alone
    refused_flash_operation(3'd2, 24'h010005, 300, 4'h4, "program of 300 bytes outside the protected blocks");
    refused_flash_operation(3'd2, 24'h2000F0, 16, 4'h2, "program inside one page of the golden image");

    // both rules
    refused_flash_operation(3'd2, 24'h200005, 300, 4'h6, "program of 300 bytes into the golden image");
    refused_flash_operation(3'd2, 24'h3FFFFF, 257, 4'h6, "program of 257 bytes at the last golden byte");
    refused_flash_operation(3'd2, 24'hFFFF00, 0, 4'h6, "program of length 0 into the jump table");
    refused_flash_operation(3'd2, 24'hFF0010, 0, 4'h6, "program of length 0 into the jump table block");
    refused_flash_operation(3'd2, 24'h2000F0, 32, 4'h6, "program across a page end in the golden image");
    refused_flash_operation(3'd2, 24'h3FFF01, 256, 4'h6, "program of a whole page from the middle of a golden page");
    refused_flash_operation(3'd2, 24'hFFFF80, 200, 4'h6, "program across the jump table's page end");
    if (flash.errors != 0) fail($sformatf("%0d flash protocol errors", flash.errors));
  endtask
