`timescale 1ps/1ps

module srif_xcheck_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int CFG_PERIOD = 5000;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 4;          // synchronizer, reset stage and output flop
  localparam int RUN_CYCLES = 1200;         // clk cycles after the reset, past the zeroing
  localparam logic [31:0] ID_VALUE = 32'h5352_4946;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0004;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         rin_valid;
  logic         rin_ready;
  logic [127:0] rin_data;
  logic         rin_last;
  logic         fout_valid;
  logic         fout_ready;
  logic [127:0] fout_data;
  logic         fout_last;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq_done;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  srif dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .rin_valid  (rin_valid),
    .rin_ready  (rin_ready),
    .rin_data   (rin_data),
    .rin_last   (rin_last),
    .fout_valid (fout_valid),
    .fout_ready (fout_ready),
    .fout_data  (fout_data),
    .fout_last  (fout_last),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .irq_done   (irq_done),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Started off the clk grid so that the two domains do not share edges.
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PERIOD / 2 + 317);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // STIMULUS
  // No state is initialized. Data inputs stay unknown except while a
  // transfer qualifies them.

  int errors;
  logic core_checked;
  logic cfg_checked;

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
    rin_valid = 1'b0;
    rin_data = 'x;
    rin_last = 1'bx;
    fout_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 8'hxx;
    reg_wdata = 32'hxxxx_xxxx;
  end

  initial begin
    core_checked = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    cfg_checked = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge cfg_clk);
    cfg_checked = 1'b1;
  end

  // CONTROL OUTPUT CHECKS

  int core_cycles_checked;
  int cfg_cycles_checked;

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles_checked++;
      if ($isunknown(rin_ready)) report("rin_ready");
      if ($isunknown(fout_valid)) report("fout_valid");
      if ($isunknown(fout_last)) report("fout_last");
      if ($isunknown(scan_out)) report("scan_out");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      cfg_cycles_checked++;
      if ($isunknown(reg_ack)) report("reg_ack");
      if ($isunknown(irq_done)) report("irq_done");
    end
  end

  task automatic report(input string name);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s is unknown", $time, name);
    end
  endtask

  // REGISTER READS

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic answered);
    answered = 1'b0;
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    for (int i = 0; i < 500 && !answered; i++) begin
      @(negedge cfg_clk);
      answered = reg_ack === 1'b1;
    end
    data = reg_rdata;
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 8'hxx;
    for (int i = 0; i < 20 && reg_ack !== 1'b0; i++) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic check_read(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic answered;

    read_register(address, data, answered);
    if (!answered) begin
      errors++;
      $display("ERROR at %0t ps: read of %s not acknowledged", $time, name);
    end else if ($isunknown(data)) begin
      errors++;
      $display("ERROR at %0t ps: read of %s returned %h", $time, name, data);
    end else if (data !== expected) begin
      errors++;
      $display("ERROR at %0t ps: read of %s returned %h, reset value %h", $time, name, data, expected);
    end else begin
      $display("read of %s returned %h", name, data);
    end
  endtask

  // MAIN

  initial begin
    errors = 0;
    core_cycles_checked = 0;
    cfg_cycles_checked = 0;
    wait (core_checked && cfg_checked);

    // held by the core until its zeroing ends
    check_read("STATUS", 8'h02, STATUS_RESET);
    check_read("ID", 8'h00, ID_VALUE);
    check_read("IRQ", 8'h03, 32'h0000_0000);
    // IRQ_MASK of release 1.1; without it 0x05 is an unlisted address, which reads 0 as well
    check_read("IRQ_MASK", 8'h05, 32'h0000_0000);

    while (core_cycles_checked < RUN_CYCLES) begin
      @(posedge clk);
    end
    $display("checked %0d clk and %0d cfg_clk cycles after the resets", core_cycles_checked, cfg_cycles_checked);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd20_000_000);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
