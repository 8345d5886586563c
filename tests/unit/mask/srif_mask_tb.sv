`timescale 1ps/1ps

module srif_mask_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int CFG_PERIOD = 5000;
  localparam int CFG_OFFSET = 317;          // keeps cfg_clk edges off the clk edges
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 261;
  localparam int IRQ_DELAY = 4;             // cfg_clk edges from a change of the level to irq_done
  localparam int MASK_DELAY = 3;            // cfg_clk edges from reg_ack of a MASK write to irq_done
  localparam int CORE_RESET_DELAY = 6;      // cfg_clk edges from rst_n falling to irq_done low
  localparam int CFG_RESET_DELAY = 3;       // cfg_clk edges from cfg_rst_n falling to irq_done low
  localparam int ACCESS_LIMIT = 200;        // cfg_clk cycles, past the zeroing after a core reset
  localparam int MASK_SWEEP = 8;            // clk cycles either side of the completion
  localparam int CLEAR_SWEEP = 3;
  localparam int MASK_SPAN = 2 * MASK_SWEEP + 1;
  localparam int CLEAR_SPAN = 2 * CLEAR_SWEEP + 1;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG = 64'd150_000_000;

  localparam logic [7:0] ADDR_CMD = 8'h01;
  localparam logic [7:0] ADDR_IRQ = 8'h03;
  localparam logic [7:0] ADDR_IRQ_MASK = 8'h05;
  localparam logic [31:0] CMD_CLEAR = 32'h0000_0001;      // n = 0
  localparam logic [31:0] CMD_READ = 32'h0000_0005;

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

  // A write can only be raised on a cfg_clk edge, which with these periods always falls the same number of
  // clk cycles from a completion, modulo 4. Stretching one low phase by whole clk periods moves every later
  // edge against clk, so the sweeps below can place a core access in any clk cycle.
  int cfg_stretch = 0;

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PERIOD / 2 + CFG_OFFSET);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2 + cfg_stretch);
      cfg_stretch = 0;
    end
  end

  int clk_count = 0;
  int cfg_edges = 0;

  always @(posedge clk)
    clk_count++;

  always @(posedge cfg_clk)
    cfg_edges++;

  // STATIC INPUTS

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

  // ERRORS

  string step = "power-up";
  string first_error = "";
  int errors = 0;

  function automatic void fail(input string text);
    string line;
    line = $sformatf("%s (%s)", text, step);
    errors++;
    if (errors == 1)
      first_error = line;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t ps: %s", $time, line);
  endfunction

  // CASES

  int mask_writes [2][2][2];                // MASK before, MASK written, done pending
  int mask_meets [2][2][2][MASK_SPAN];      // done pending before, MASK before, MASK written, offset
  int clear_meets [2][CLEAR_SPAN];          // MASK, offset
  int completions [2];                      // by MASK
  int completions_after [2];                // later than the sweep, by MASK written
  int completions_before [2];               // earlier than the sweep, by MASK written
  int clears [2];                           // clears of done pending, by MASK
  int core_resets [2];                      // with done pending, by MASK
  int cfg_resets [2];                       // with done pending, by MASK
  int cfg_reset_completions [2];            // during a configuration reset, by MASK
  int completion_total = 0;
  int offset_misses = 0;

  // CORE DOMAIN CHECK
  // At the falling edge of clk every flop shows what the last rising edge loaded, so the level must equal
  // done pending and not MASK as they stand. Events are logged by the clk cycle in which they happen.

  bit   core_checking = 1'b0;
  int   cycles_checked = 0;
  logic expected_level;
  logic reset_last = 1'b0;
  bit   state_known;
  bit   mask_now;
  bit   pending_now;
  bit   written_now;
  int   perform_cycle = -1;
  int   accept_cycle = -1;
  int   completion_cycle = -1;
  int   mask_cycle = -1;
  int   clear_cycle = -1;

  always @(posedge rst_n)
    core_checking = 1'b1;

  always @(negedge clk) begin
    if (core_checking) begin
      cycles_checked++;
      expected_level = dut.u_seq.done_pending && !dut.u_seq.irq_mask;
      if ($isunknown(expected_level) || dut.u_seq.done_unmasked !== expected_level)
        fail($sformatf("level %b with done pending %b and MASK %b", dut.u_seq.done_unmasked,
                       dut.u_seq.done_pending, dut.u_seq.irq_mask));
    end

    // The counts are indexed by 2-state copies of the flops. Indexed and guarded by the hierarchical names
    // directly, Icarus skipped some of the increments.
    state_known = (dut.u_seq.irq_mask === 1'b0 || dut.u_seq.irq_mask === 1'b1) &&
                  (dut.u_seq.done_pending === 1'b0 || dut.u_seq.done_pending === 1'b1);
    mask_now = dut.u_seq.irq_mask === 1'b1;
    pending_now = dut.u_seq.done_pending === 1'b1;
    written_now = dut.u_seq.core_req_wdata[0] === 1'b1;

    if (dut.u_seq.perform === 1'b1)
      perform_cycle = clk_count;
    if (dut.u_seq.accept === 1'b1)
      accept_cycle = clk_count;

    if (dut.u_seq.completing === 1'b1 && state_known) begin
      completion_cycle = clk_count;
      completion_total++;
      completions[mask_now] += 1;
      if (!cfg_rst_n)
        cfg_reset_completions[mask_now] += 1;
    end

    if (dut.u_seq.mask_write === 1'b1) begin
      mask_cycle = clk_count;
      if (state_known && !$isunknown(dut.u_seq.core_req_wdata[0]))
        mask_writes[mask_now][written_now][pending_now] += 1;
    end

    if (dut.u_seq.irq_clear === 1'b1) begin
      clear_cycle = clk_count;
      if (state_known && pending_now)
        clears[mask_now] += 1;
    end

    // first cycle of a core reset, before it clears anything
    if (dut.u_seq.rst === 1'b1 && reset_last === 1'b0 && state_known && pending_now)
      core_resets[mask_now] += 1;
    reset_last = dut.u_seq.rst;
  end

  // PORT CHECK
  // irq_done must show the level once the level has held for IRQ_DELAY cfg_clk edges, and may rise only after
  // the level rose. A configuration reset holds it low from its third edge, and the count starts again when
  // the reset ends.

  bit   port_checking = 1'b0;
  int   cfg_cycles_checked = 0;
  int   level_edges = 0;                    // cfg_clk edges since the level changed
  int   cfg_low_edges = 0;                  // cfg_clk edges since cfg_rst_n fell
  bit   level_rose = 1'b0;
  logic irq_last = 1'b0;
  int   irq_rises = 0;

  always @(dut.u_seq.done_unmasked) begin
    level_edges = 0;
    if (dut.u_seq.done_unmasked === 1'b1)
      level_rose = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (level_edges < 1000000)
      level_edges++;
    if (!cfg_rst_n)
      cfg_low_edges++;
  end

  always @(negedge cfg_rst_n) begin
    cfg_low_edges = 0;
    if (dut.u_seq.done_pending === 1'b1 && dut.u_seq.irq_mask === 1'b1)
      cfg_resets[1] += 1;
    else if (dut.u_seq.done_pending === 1'b1 && dut.u_seq.irq_mask === 1'b0)
      cfg_resets[0] += 1;
  end

  always @(posedge cfg_rst_n) begin
    port_checking = 1'b1;
    level_edges = 0;
    level_rose = dut.u_seq.done_unmasked === 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (port_checking) begin
      cfg_cycles_checked++;
      if ($isunknown(irq_done))
        fail("irq_done unknown");
      else if (!cfg_rst_n && cfg_low_edges >= CFG_RESET_DELAY && irq_done)
        fail($sformatf("irq_done high %0d cfg_clk edges into a configuration reset", cfg_low_edges));
      else if (cfg_rst_n && level_edges >= IRQ_DELAY && irq_done !== dut.u_seq.done_unmasked)
        fail($sformatf("irq_done %b, level %b for %0d cfg_clk edges", irq_done, dut.u_seq.done_unmasked,
                       level_edges));

      if (irq_done === 1'b1 && irq_last !== 1'b1) begin
        irq_rises++;
        if (!level_rose)
          fail("irq_done rose with no rise of the level");
        level_rose = 1'b0;
      end
      irq_last = irq_done;
    end
  end

  // REGISTER PORT

  logic [31:0] read_data;
  int request_cycle = -1;                   // clk_count at the cfg_clk edge that registers the request
  int ack_edge = 0;                         // cfg_clk edge that raised reg_ack
  int access_latency = 0;                   // clk cycles from that edge to the core's access

  // A target of 0 or more is the clk_count that the edge registering the request must show. The low phase
  // after the first edge is stretched by the remainder, and the request is raised after the edge before.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, input int target);
    bit answered;
    int ahead;
    answered = 1'b0;
    @(posedge cfg_clk);
    if (target >= 0) begin
      ahead = target - clk_count;
      if (ahead < 4) begin
        fail($sformatf("request wanted at clk cycle %0d, at %0d already", target, clk_count));
      end else begin
        #1;
        cfg_stretch = (ahead % 4) * CLK_PERIOD;
        repeat (ahead / 4 - 1)
          @(posedge cfg_clk);
      end
    end
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'hxxxx_xxxx;
    @(posedge cfg_clk);
    request_cycle = clk_count;
    if (target >= 0 && request_cycle != target)
      fail($sformatf("request registered at clk cycle %0d, wanted at %0d", request_cycle, target));

    for (int i = 0; i < ACCESS_LIMIT && !answered; i++) begin
      @(negedge cfg_clk);
      answered = reg_ack === 1'b1;
    end
    ack_edge = cfg_edges;
    read_data = reg_rdata;
    if (!answered)
      fail($sformatf("no reg_ack for the access to 0x%02h", address));
    else if (address != 8'h00)
      access_latency = perform_cycle - request_cycle;

    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 8'hxx;
    reg_wdata = 32'hxxxx_xxxx;
    for (int i = 0; i < 20 && reg_ack !== 1'b0; i++)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack still high 20 cfg_clk cycles after reg_req fell");
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    access(1'b1, address, data, -1);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input string name);
    access(1'b0, address, 32'd0, -1);
    if ((read_data & mask) !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h in 0x%08h", name, read_data, expected, mask));
  endtask

  task automatic wait_after_ack(input int edges);
    while (cfg_edges < ack_edge + edges)
      @(negedge cfg_clk);
  endtask

  task automatic wait_cycle(input int cycle);
    while (clk_count < cycle)
      @(negedge clk);
  endtask

  // STATE SET-UP
  // READ completes at once while n = 0, which every CLEAR here leaves.
  task automatic prepare(input bit pending, input bit mask);
    if (pending && dut.u_seq.done_pending !== 1'b1)
      write_register(ADDR_CMD, CMD_READ);
    if (!pending && dut.u_seq.done_pending !== 1'b0)
      write_register(ADDR_IRQ, 32'd1);
    if (dut.u_seq.irq_mask !== mask)
      write_register(ADDR_IRQ_MASK, {31'd0, mask});
    if (dut.u_seq.done_pending !== pending || dut.u_seq.irq_mask !== mask)
      fail($sformatf("set-up left done pending %b and MASK %b", dut.u_seq.done_pending, dut.u_seq.irq_mask));
  endtask

  // MASK WRITES WITHOUT A COMMAND

  task automatic quiet_write(input bit pending, input bit previous, input bit value);
    step = $sformatf("MASK written %0d over %0d, done pending %0d, no command", value, previous, pending);
    prepare(pending, previous);
    write_register(ADDR_IRQ_MASK, value ? 32'hFFFF_FFFF : 32'hFFFF_FFFE);
    wait_after_ack(MASK_DELAY);
    if (irq_done !== (pending && !value))
      fail($sformatf("irq_done %b %0d cfg_clk edges after reg_ack", irq_done, cfg_edges - ack_edge));
    read_register(ADDR_IRQ_MASK, 32'hFFFF_FFFF, {31'd0, value}, "IRQ_MASK");
    read_register(ADDR_IRQ, 32'h0000_0001, {31'd0, pending}, "IRQ");
  endtask

  // READ BEFORE AND AFTER A MASK WRITE

  task automatic read_case(input bit pending, input bit value, input bit write_first);
    int completions_seen;
    int observed;
    if (write_first)
      step = $sformatf("READ after MASK written %0d, done pending %0d", value, pending);
    else
      step = $sformatf("READ before MASK written %0d, done pending %0d", value, pending);
    prepare(pending, !value);
    completions_seen = completion_total;
    if (write_first) begin
      write_register(ADDR_IRQ_MASK, {31'd0, value});
      write_register(ADDR_CMD, CMD_READ);
    end else begin
      write_register(ADDR_CMD, CMD_READ);
      write_register(ADDR_IRQ_MASK, {31'd0, value});
    end
    observed = mask_cycle - completion_cycle;
    if (completion_total != completions_seen + 1)
      fail($sformatf("%0d completions for one READ", completion_total - completions_seen));
    else if (observed < -MASK_SWEEP)
      completions_after[value] += 1;
    else if (observed > MASK_SWEEP)
      completions_before[value] += 1;
  endtask

  // WRITE AGAINST A COMPLETION
  // A write to IRQ_MASK, or of 1 to IRQ, whose core access falls `offset` clk cycles after the cycle in which
  // a CLEAR completes. The CLEAR's CMD write is the last access before it, so its latency is current.
  task automatic meet(input logic [7:0] address, input bit value, input bit pending, input bit mask,
                      input int offset);
    int accepted;
    int completion;
    int written;
    int observed;
    step = $sformatf("IRQ_MASK written %0d at %0d clk cycles from a completion, done pending %0d, MASK %0d",
                     value, offset, pending, mask);
    if (address == ADDR_IRQ)
      step = $sformatf("IRQ written 1 at %0d clk cycles from a completion, MASK %0d", offset, mask);
    prepare(pending, mask);
    accepted = accept_cycle;
    write_register(ADDR_CMD, CMD_CLEAR);
    if (accept_cycle == accepted) begin
      fail("CLEAR not accepted");
    end else begin
      completion = accept_cycle + CLEAR_CYCLES;
      access(1'b1, address, {31'd0, value}, completion + offset - access_latency);
      written = address == ADDR_IRQ ? clear_cycle : mask_cycle;
      wait_cycle(completion + 2);
      observed = written - completion_cycle;
      if (observed != offset)
        offset_misses++;

      if (completion_cycle != completion) begin
        fail($sformatf("CLEAR completed %0d clk cycles after its CMD write", completion_cycle - accept_cycle));
      end else if (address == ADDR_IRQ) begin
        read_register(ADDR_IRQ, 32'h0000_0001, {31'd0, observed <= 0}, "IRQ");
        if (observed >= -CLEAR_SWEEP && observed <= CLEAR_SWEEP)
          clear_meets[mask][observed + CLEAR_SWEEP] += 1;
      end else begin
        if (dut.u_seq.irq_mask !== value || dut.u_seq.done_pending !== 1'b1)
          fail($sformatf("MASK %b and done pending %b after the completion", dut.u_seq.irq_mask,
                         dut.u_seq.done_pending));
        if (observed >= -MASK_SWEEP && observed <= MASK_SWEEP)
          mask_meets[pending][mask][value][observed + MASK_SWEEP] += 1;
      end
    end
  endtask

  // RESETS

  task automatic core_reset(input bit mask);
    int fall_edge;
    bit fall_checked;
    step = $sformatf("core reset with done pending and MASK %0d", mask);
    prepare(1'b1, mask);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    fall_edge = cfg_edges;
    fall_checked = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
      if (!fall_checked && cfg_edges >= fall_edge + CORE_RESET_DELAY) begin
        fall_checked = 1'b1;
        if (irq_done !== 1'b0)
          fail($sformatf("irq_done high %0d cfg_clk edges after rst_n fell", cfg_edges - fall_edge));
      end
    end
    #1;
    rst_n = 1'b1;

    // first access after the reset, held through the zeroing
    read_register(ADDR_IRQ_MASK, 32'hFFFF_FFFF, 32'd0, "IRQ_MASK after a core reset");
    read_register(ADDR_IRQ, 32'hFFFF_FFFF, 32'd0, "IRQ after a core reset");
  endtask

  task automatic cfg_reset(input bit mask, input bit during_command);
    int accepted;
    step = $sformatf("configuration reset with MASK %0d and done pending", mask);
    if (during_command)
      step = $sformatf("configuration reset with MASK %0d and a completion inside it", mask);
    if (during_command) begin
      prepare(1'b0, mask);
      accepted = accept_cycle;
      write_register(ADDR_CMD, CMD_CLEAR);
      if (accept_cycle == accepted)
        fail("CLEAR not accepted");
      wait_cycle(accept_cycle + CLEAR_CYCLES - 2 * CFG_RESET_CYCLES);
    end else begin
      prepare(1'b1, mask);
    end

    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES)
      @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;

    // first access after the reset
    read_register(ADDR_IRQ_MASK, 32'hFFFF_FFFF, {31'd0, mask}, "IRQ_MASK after a configuration reset");
    read_register(ADDR_IRQ, 32'h0000_0001, 32'h0000_0001, "IRQ after a configuration reset");
    if (irq_done !== !mask)
      fail($sformatf("irq_done %b after the reset", irq_done));
    if (mask) begin
      write_register(ADDR_IRQ_MASK, 32'd0);
      wait_after_ack(MASK_DELAY);
      if (irq_done !== 1'b1)
        fail($sformatf("irq_done low %0d cfg_clk edges after reg_ack of the write that clears MASK",
                       cfg_edges - ack_edge));
    end
  endtask

  // CASE COUNT

  int classes = 0;
  int classes_hit = 0;

  function automatic void need(input int count, input string name);
    classes++;
    if (count > 0)
      classes_hit++;
    else
      fail($sformatf("case never hit: %s", name));
  endfunction

  task automatic check_cases();
    int meets;
    int meets_least;
    int clear_total;
    step = "case count";
    meets = 0;
    meets_least = 1000000;
    clear_total = 0;
    for (int pending = 0; pending < 2; pending++)
      for (int previous = 0; previous < 2; previous++)
        for (int value = 0; value < 2; value++) begin
          need(mask_writes[previous][value][pending], $sformatf("MASK written %0d over %0d, done pending %0d",
                                                              value, previous, pending));
          for (int i = 0; i < MASK_SPAN; i++)
            if (previous != value || (i >= MASK_SWEEP - 1 && i <= MASK_SWEEP + 1)) begin
              need(mask_meets[pending][previous][value][i],
                   $sformatf("MASK written %0d over %0d at %0d cycles from a completion, done pending %0d",
                             value, previous, i - MASK_SWEEP, pending));
              meets += mask_meets[pending][previous][value][i];
              if (mask_meets[pending][previous][value][i] < meets_least)
                meets_least = mask_meets[pending][previous][value][i];
            end
        end
    for (int mask = 0; mask < 2; mask++) begin
      for (int i = 0; i < CLEAR_SPAN; i++) begin
        need(clear_meets[mask][i], $sformatf("clear at %0d cycles from a completion, MASK %0d", i - CLEAR_SWEEP,
                                             mask));
        clear_total += clear_meets[mask][i];
      end
      need(completions[mask], $sformatf("completion with MASK %0d", mask));
      need(clears[mask], $sformatf("clear of done pending with MASK %0d", mask));
      need(completions_after[mask], $sformatf("completion long after MASK written %0d", mask));
      need(completions_before[mask], $sformatf("completion long before MASK written %0d", mask));
      need(core_resets[mask], $sformatf("core reset with done pending and MASK %0d", mask));
      need(cfg_resets[mask], $sformatf("configuration reset with done pending and MASK %0d", mask));
    end
    need(cfg_reset_completions[1], "completion inside a configuration reset with MASK 1");

    $display("cycles checked: %0d clk, %0d cfg_clk", cycles_checked, cfg_cycles_checked);
    for (int pending = 0; pending < 2; pending++)
      $display("MASK writes with done pending %0d: 0 over 0 %0d, 1 over 0 %0d, 0 over 1 %0d, 1 over 1 %0d", pending,
               mask_writes[0][0][pending], mask_writes[0][1][pending], mask_writes[1][0][pending],
               mask_writes[1][1][pending]);
    $display("MASK writes within %0d clk cycles of a completion: %0d, at least %0d at each offset",
             MASK_SWEEP, meets, meets_least);
    $display("MASK writes more than %0d cycles from a READ completion: %0d before it, %0d after it",
             MASK_SWEEP, completions_after[0] + completions_after[1], completions_before[0] + completions_before[1]);
    $display("clears within %0d clk cycles of a completion: %0d", CLEAR_SWEEP, clear_total);
    $display("completions: %0d with MASK 0, %0d with MASK 1", completions[0], completions[1]);
    $display("clears of done pending: %0d with MASK 0, %0d with MASK 1", clears[0], clears[1]);
    $display("core resets with done pending: %0d with MASK 0, %0d with MASK 1", core_resets[0], core_resets[1]);
    $display("configuration resets with done pending: %0d with MASK 0, %0d with MASK 1", cfg_resets[0],
             cfg_resets[1]);
    $display("completions inside a configuration reset: %0d with MASK 0, %0d with MASK 1",
             cfg_reset_completions[0], cfg_reset_completions[1]);
    $display("irq_done rises: %0d", irq_rises);
    $display("sweep offsets off target: %0d", offset_misses);
    $display("case classes hit: %0d of %0d", classes_hit, classes);
  endtask

  // MAIN

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b1;
      end
    join

    for (int pending = 0; pending < 2; pending++)
      for (int previous = 0; previous < 2; previous++)
        for (int value = 0; value < 2; value++)
          quiet_write(pending[0], previous[0], value[0]);

    for (int pending = 0; pending < 2; pending++)
      for (int value = 0; value < 2; value++) begin
        read_case(pending[0], value[0], 1'b1);
        read_case(pending[0], value[0], 1'b0);
      end

    for (int pending = 0; pending < 2; pending++)
      for (int value = 0; value < 2; value++) begin
        for (int offset = -MASK_SWEEP; offset <= MASK_SWEEP; offset++)
          meet(ADDR_IRQ_MASK, value[0], pending[0], !value[0], offset);
        for (int offset = -1; offset <= 1; offset++)
          meet(ADDR_IRQ_MASK, value[0], pending[0], value[0], offset);
      end

    for (int mask = 0; mask < 2; mask++)
      for (int offset = -CLEAR_SWEEP; offset <= CLEAR_SWEEP; offset++)
        meet(ADDR_IRQ, 1'b1, 1'b1, mask[0], offset);

    core_reset(1'b1);
    core_reset(1'b0);
    cfg_reset(1'b1, 1'b0);
    cfg_reset(1'b0, 1'b0);
    cfg_reset(1'b1, 1'b1);

    check_cases();
    if (errors == 0)
      $display("MASK PASS");
    else
      $display("MASK FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("MASK FAIL: watchdog at %0t ps (%s)", $time, step);
    $finish;
  end

endmodule
