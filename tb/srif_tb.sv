module srif_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILES
  localparam int OPS_MAX = 8192;
  localparam int RIN_MAX = 65536;
  localparam int FOUT_MAX = 65536;

  // BOUNDS
  localparam real CFG_PERIOD = 5.0;
  localparam int ACCESS_LIMIT = 2000;       // clk cycles per handshake phase, a reset and the zeroing included
  localparam int WAIT_LIMIT = 400000;       // clk cycles for WAIT_DONE, SYNC and END
  localparam int RUN_LIMIT = 4000000;       // clk cycles for a whole run
  localparam int ZEROING = 256;
  localparam int CORE_RESET_MIN = 32;       // clk cycles
  localparam int CFG_RESET_MIN = 8;         // cfg_clk cycles
  localparam int IRQ_RISE = 4;              // cfg_clk cycles from a completion
  localparam int IRQ_FALL = 3;              // cfg_clk cycles from reg_ack of the clear
  localparam int ID_LATENCY = 2;            // cfg_clk cycles from request to acknowledge
  localparam int CORE_LATENCY = 7;
  localparam int ERROR_LIMIT = 10;

  // REGISTERS
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CMD = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ = 8'h03;
  localparam logic [7:0] ADDR_CYCLES = 8'h04;
  localparam logic [7:0] ADDR_MAP = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h5352_4946;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_STATE = 32'h03F7_F0F5;   // busy, valid, result, m, n
  localparam logic [3:0] OP_CLEAR = 4'd1;
  localparam logic [3:0] OP_APPEND = 4'd2;
  localparam logic [3:0] OP_RETRI = 4'd3;
  localparam logic [3:0] OP_READ = 4'd5;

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

  // RUN STATE
  string   test_name = "";
  int      seed = 1;
  real     clk_period = 1.25;
  realtime cfg_offset = 0.83;               // keeps cfg_clk edges off the clk edges
  realtime cfg_extra = 0.0;                 // one-off stretch of a cfg_clk low phase
  realtime cfg_rise_time = 0.0;
  bit      setup_done = 1'b0;
  int      errors = 0;
  int      op_index = -1;
  string   step = "power-up";                // sweep iteration, for messages
  bit      trace = 1'b0;
  bit      trace_latency = 1'b0;
  int      reads_checked = 0;
  int      irq_timings = 0;
  int      access_limit_cfg = 500;
  longint  clk_count = 0;                   // clk rising edges so far
  int      reset_serial = 0;                // resets started so far
  bit      cmd_after_release = 1'b0;        // a CMD write was raised since rst_n rose
  bit      cfg_pending_at_reset = 1'b0;     // irq_done was high when cfg_rst_n fell
  int      core_reset_count = 0;
  int      release_edges = 0;               // clk rising edges since rst_n rose
  int      cfg_reset_core_count = 0;

  // The time step of $finish still runs to its end, so nothing more is printed once the run has ended.
  bit      finished = 1'b0;

  task automatic fail(input string reason);
    if (finished)
      return;
    errors++;
    if (op_index >= 0)
      $display("BENCH FAIL at %0.3f ns, op %0d: %s", $realtime, op_index, reason);
    else
      $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime, step, reason);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic fatal(input string reason);
    fail(reason);
    finished = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    wait (setup_done);
    #(cfg_offset);
    forever begin
      cfg_clk = 1'b1;
      cfg_rise_time = $realtime;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0 + cfg_extra);
      cfg_extra = 0.0;
    end
  end

  always @(posedge clk)
    clk_count++;

  // ROW SOURCE
  logic [127:0] rin_words [0:RIN_MAX-1];
  int      send_base [$];
  int      send_count [$];
  int      send_flip [$];                   // beat whose rin_last is inverted, or -1
  bit      send_gaps [$];
  int      send_index = 0;                  // next beat of the head SEND
  int      rin_next = 0;                    // next word of rin_words for a SEND
  bit      offer_from_send = 1'b0;
  bit      beat_taken = 1'b0;
  bit      stale_beat = 1'b0;               // offer a beat outside any SEND
  longint  rin_total = 0;                   // beats taken in the run

  always @(posedge clk) begin
    if (rin_valid && rin_ready) begin
      rin_total++;
      beat_taken = 1'b1;
      if (offer_from_send && send_count.size() != 0) begin
        send_index++;
        if (send_index == send_count[0]) begin
          void'(send_base.pop_front());
          void'(send_count.pop_front());
          void'(send_flip.pop_front());
          void'(send_gaps.pop_front());
          send_index = 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rin_valid && !beat_taken && (offer_from_send || stale_beat)) begin
      // hold the beat on offer
    end else begin
      beat_taken = 1'b0;
      if (send_count.size() != 0) begin
        if (send_gaps[0] && $urandom_range(0, 3) == 0) begin
          rin_valid = 1'b0;
          offer_from_send = 1'b0;
        end else begin
          rin_valid = 1'b1;
          rin_data = rin_words[(send_base[0] + send_index) % RIN_MAX];
          rin_last = (send_index % 16 == 15) ^ (send_index == send_flip[0]);
          offer_from_send = 1'b1;
        end
      end else if (stale_beat) begin
        rin_valid = 1'b1;
        rin_data = {$urandom, $urandom, $urandom, $urandom};
        rin_last = $urandom_range(0, 1);
        offer_from_send = 1'b0;
      end else begin
        rin_valid = 1'b0;
        offer_from_send = 1'b0;
      end
    end
  end

  task automatic send_start(input int base, input int count, input int flip, input bit gaps);
    if (count == 0)
      return;
    send_base.push_back(base);
    send_count.push_back(count);
    send_flip.push_back(flip);
    send_gaps.push_back(gaps);
  endtask

  // The row source is reset with the core, so a cancelled SEND loses its remaining beats.
  task automatic source_cancel();
    send_base.delete();
    send_count.delete();
    send_flip.delete();
    send_gaps.delete();
    send_index = 0;
    offer_from_send = 1'b0;
    rin_valid = 1'b0;
  endtask

  // FACTOR SINK
  logic [127:0] fout_words [0:FOUT_MAX-1];
  int      recv_base [$];
  int      recv_count [$];
  bit      recv_random [$];
  bit      recv_compare [$];
  int      recv_index = 0;
  int      fout_next = 0;
  longint  fout_total = 0;
  longint  fout_compared = 0;

  always @(posedge clk) begin
    if (recv_count.size() != 0 && !recv_random[0] && recv_index != 0 && !fout_valid && rst_n)
      fail($sformatf("no factor beat in the cycle after beat %0d of a RECV, with fout_ready held high", recv_index - 1));
    if (fout_valid && fout_ready) begin
      fout_total++;
      if (recv_count.size() == 0) begin
        fail("factor beat taken with no RECV pending");
      end else begin
        fout_compared += recv_compare[0];
        if (recv_compare[0] && fout_data !== fout_words[(recv_base[0] + recv_index) % FOUT_MAX])
          fail($sformatf("factor beat %0d of the RECV (word %0d) is %032h, expected %032h", recv_index,
                         recv_base[0] + recv_index, fout_data, fout_words[(recv_base[0] + recv_index) % FOUT_MAX]));
        if (fout_last !== (recv_index % 16 == 15))
          fail($sformatf("fout_last is %b on factor beat %0d of the RECV", fout_last, recv_index));
        recv_index++;
        if (recv_index == recv_count[0]) begin
          void'(recv_base.pop_front());
          void'(recv_count.pop_front());
          void'(recv_random.pop_front());
          void'(recv_compare.pop_front());
          recv_index = 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (recv_count.size() == 0)
      fout_ready = 1'b0;
    else if (recv_random[0])
      fout_ready = $urandom_range(0, 9) < 6;
    else
      fout_ready = 1'b1;
  end

  task automatic recv_start(input int base, input int count, input bit random, input bit compare);
    if (count == 0)
      return;
    recv_base.push_back(base);
    recv_count.push_back(count);
    recv_random.push_back(random);
    recv_compare.push_back(compare);
  endtask

  task automatic sink_cancel();
    recv_base.delete();
    recv_count.delete();
    recv_random.delete();
    recv_compare.delete();
    recv_index = 0;
    fout_ready = 1'b0;
  endtask

  function automatic bit streams_idle();
    return send_count.size() == 0 && recv_count.size() == 0;
  endfunction

  // APPEND BUDGET
  // Each APPEND write is a candidate for the next run of row beats. The set of states covers every
  // way the accepted writes can have shared the beats taken so far, since a refusal is not visible here.
  int      append_id [$];
  int      append_beats [$];
  bit      append_open [$];
  int      append_serial = 0;
  int      budget_left [$];
  int      budget_last [$];

  function automatic bit append_possible();
    foreach (budget_left[s]) begin
      if (budget_left[s] > 0)
        return 1'b1;
      foreach (append_id[c])
        if (append_id[c] > budget_last[s])
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void budget_add(ref int left [$], ref int last [$], input int beats, input int id);
    foreach (left[s])
      if (left[s] == beats && last[s] == id)
        return;
    left.push_back(beats);
    last.push_back(id);
  endfunction

  task automatic budget_take();
    int left [$];
    int last [$];
    int oldest;
    foreach (budget_left[s]) begin
      if (budget_left[s] > 0)
        budget_add(left, last, budget_left[s] - 1, budget_last[s]);
      else
        foreach (append_id[c])
          if (append_id[c] > budget_last[s])
            budget_add(left, last, append_beats[c] - 1, append_id[c]);
    end
    if (left.size() == 0) begin
      fail("row beat taken outside an APPEND or beyond its m x 16 beats");
      left.push_back(0);
      last.push_back(append_serial - 1);
    end
    budget_left = left;
    budget_last = last;

    // drop candidates that no state can use
    oldest = budget_last[0];
    foreach (budget_last[s])
      if (budget_last[s] < oldest)
        oldest = budget_last[s];
    while (append_id.size() != 0 && append_id[0] <= oldest) begin
      void'(append_id.pop_front());
      void'(append_beats.pop_front());
      void'(append_open.pop_front());
    end
  endtask

  // A core reset ends any APPEND; only a write still in its handshake can be performed after it.
  task automatic budget_reset();
    int c = 0;
    budget_left = {0};
    budget_last = {-1};
    while (c < append_id.size()) begin
      if (append_open[c]) begin
        c++;
      end else begin
        append_id.delete(c);
        append_beats.delete(c);
        append_open.delete(c);
      end
    end
  endtask

  // REGISTER HOST
  bit      host_go = 1'b0;
  bit      host_write = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  bit      host_acked = 1'b0;
  bit      host_watch_fall = 1'b0;        // the write clears done pending
  bit      host_abort = 1'b0;             // the host was reset during the access
  bit      host_raised = 1'b0;
  bit      access_open = 1'b0;
  bit      access_cmd = 1'b0;
  int      access_append = -1;
  realtime req_time = 0.0;
  realtime ack_time = 0.0;
  longint  req_clk = 0;
  int      req_core_count = 0;
  bit      req_settled = 1'b0;            // no reset or zeroing can hold the access

  // Raise a request at the next cfg_clk falling edge and finish the four phases.
  task automatic host_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit watch_fall,
                             output logic [31:0] rdata, output bit acked);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_watch_fall = watch_fall;
    host_go = 1'b1;
    wait (!host_go);
    rdata = host_rdata;
    acked = host_acked;
  endtask

  task automatic request_raised();
    access_open = 1'b1;
    access_cmd = host_write && host_addr == ADDR_CMD;
    access_append = -1;
    req_time = $realtime;
    req_clk = clk_count;
    req_core_count = core_reset_count;
    req_settled = rst_n && release_edges > ZEROING + 16;
    if (access_cmd) begin
      if (rst_n)
        cmd_after_release = 1'b1;
      if (host_wdata[3:0] == OP_APPEND && host_wdata[22:16] >= 1 && host_wdata[22:16] <= 64) begin
        access_append = append_serial;
        append_id.push_back(append_serial);
        append_beats.push_back(16 * int'(host_wdata[22:16]));
        append_open.push_back(1'b1);
        append_serial++;
      end
    end
  endtask

  // Cycles from the request to the cfg_clk edge that raised reg_ack. A core access raised during a core
  // reset or its zeroing is held, so only its ID counterpart is timed then.
  task automatic access_latency(input int latency);
    if (trace_latency)
      $display("latency 0x%02h %0d", host_addr, latency);
    if (host_addr == ADDR_ID && latency > ID_LATENCY)
      fail($sformatf("ID read acknowledged %0d cfg_clk cycles after the request", latency));
    if (host_addr != ADDR_ID && latency > CORE_LATENCY && req_settled && req_core_count == core_reset_count)
      fail($sformatf("access to 0x%02h acknowledged %0d cfg_clk cycles after the request", host_addr, latency));
  endtask

  task automatic request_closed();
    foreach (append_id[c])
      if (append_id[c] == access_append)
        append_open[c] = 1'b0;
    access_open = 1'b0;
    access_cmd = 1'b0;
    access_append = -1;
  endtask

  initial begin : host
    int waited;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      wait (host_go);
      host_acked = 1'b0;
      host_raised = 1'b0;
      host_rdata = '0;
      @(negedge cfg_clk);
      if (cfg_rst_n) begin
        reg_write = host_write;
        reg_addr = host_addr;
        reg_wdata = host_wdata;
        reg_req = 1'b1;
        host_raised = 1'b1;
        request_raised();

        // acknowledge
        waited = 0;
        while (!host_acked && !host_abort && waited < access_limit_cfg) begin
          @(posedge cfg_clk);
          waited++;
          if (!host_abort && reg_ack) begin
            access_latency(waited - 1);
            host_acked = 1'b1;
            host_rdata = reg_rdata;
            ack_time = $realtime;
            if (host_watch_fall)
              fork
                irq_watch(1'b0, IRQ_FALL, $sformatf("irq_done still high %0d cfg_clk cycles after reg_ack of the clear", IRQ_FALL));
              join_none
            if (!host_write && host_addr == ADDR_IRQ && host_rdata[0])
              fork
                irq_watch(1'b1, IRQ_RISE, $sformatf("irq_done low %0d cfg_clk cycles after an IRQ read showed done pending", IRQ_RISE));
              join_none
          end
        end
        if (!host_acked && !host_abort)
          fatal($sformatf("no reg_ack for the %s of 0x%02h within %0d cfg_clk cycles", host_write ? "write" : "read",
                          host_addr, access_limit_cfg));

        // release
        if (!host_abort)
          @(negedge cfg_clk);
        if (!host_abort) begin
          reg_req = 1'b0;
          reg_write = $urandom_range(0, 1);
          reg_addr = $urandom;
          reg_wdata = $urandom;
          waited = 0;
          do begin
            @(posedge cfg_clk);
            waited++;
          end while (reg_ack && !host_abort && waited < access_limit_cfg);
          if (reg_ack && !host_abort)
            fatal("reg_ack stayed high after reg_req fell");
        end
        request_closed();
      end
      host_abort = 1'b0;
      host_go = 1'b0;
    end
  end

  // IRQ WATCH
  // Called at a cfg_clk rising edge: irq_done must show level there or at one of the next `edges` edges.
  task automatic irq_watch(input bit level, input int edges, input string what);
    int serial = reset_serial;
    bit seen = irq_done == level;
    for (int i = 0; i < edges && !seen; i++) begin
      @(posedge cfg_clk);
      seen = irq_done == level;
    end
    if (serial == reset_serial)
      irq_timings++;
    if (!seen && serial == reset_serial)
      fail(what);
  endtask

  // CORE PORT CHECKS
  // At power-up the reset does not fall but is low from time zero, and every flop starts unknown, so the
  // checks wait for the minimum reset length there instead of the third edge.
  bit      port_checks = 1'b0;
  int      reset_edges = 4 - CORE_RESET_MIN;  // clk rising edges since rst_n fell
  bit      core_quiet = 1'b0;             // rin_ready and fout_valid must be low
  bit      held_cmd = 1'b0;               // a CMD write was in its handshake while rst_n was low
  logic    fout_valid_q = 1'b0;
  logic    fout_ready_q = 1'b0;
  logic    fout_last_q = 1'b0;
  logic [127:0] fout_data_q = '0;

  always @(negedge rst_n) begin
    reset_edges = 0;
    reset_serial++;
    core_reset_count++;
    held_cmd = access_open && access_cmd;
    cmd_after_release = 1'b0;
  end

  always @(posedge rst_n) begin
    release_edges = 0;
    if (port_checks && irq_done)
      fail("irq_done still high at the end of a core reset");
  end

  always @(posedge clk) begin
    if (reset_edges < 1000000)
      reset_edges++;
    if (rst_n && release_edges < 1000000)
      release_edges++;
    if (!rst_n && access_open && access_cmd)
      held_cmd = 1'b1;

    // reset window, from the third edge after rst_n falls until a command can have been accepted
    if (!rst_n && reset_edges == 4) begin
      core_quiet = 1'b1;
      port_checks = 1'b1;
    end
    if (core_quiet && rst_n && (cmd_after_release || (held_cmd && release_edges > ZEROING)))
      core_quiet = 1'b0;
    if (core_quiet) begin
      if (rin_ready)
        fail("rin_ready high while the core is in reset or has accepted no command since");
      if (fout_valid)
        fail("fout_valid high while the core is in reset or has accepted no command since");
    end

    if (port_checks) begin
      // row input
      if (rin_ready && !append_possible())
        fail("rin_ready high with no APPEND beats left");
      if (rin_valid && rin_ready)
        budget_take();

      // factor output
      if (rst_n && !core_quiet && fout_valid_q && !fout_ready_q) begin
        if (!fout_valid)
          fail("fout_valid fell before its beat was taken");
        else if (fout_data !== fout_data_q || fout_last !== fout_last_q)
          fail("fout_data or fout_last changed while the beat waited for fout_ready");
      end
    end
    if (!rst_n && reset_edges == 3)
      budget_reset();
    fout_valid_q = fout_valid;
    fout_ready_q = fout_ready;
    fout_data_q = fout_data;
    fout_last_q = fout_last;
  end

  // REGISTER PORT CHECKS
  bit      cfg_port_checks = 1'b0;
  int      cfg_reset_edges = 4 - CFG_RESET_MIN;  // cfg_clk rising edges since cfg_rst_n fell
  int      core_reset_cfg_edges = 0;      // cfg_clk rising edges since rst_n fell
  int      irq_rises = 0;
  realtime irq_rise_time = 0.0;
  longint  irq_rise_clk = 0;
  logic    reg_req_q = 1'b0;
  logic    reg_ack_q = 1'b0;
  logic    reg_write_q = 1'b0;
  logic [31:0] reg_rdata_q = '0;
  logic    irq_q = 1'b0;
  logic    cfg_rst_n_q = 1'b0;

  always @(negedge cfg_rst_n) begin
    cfg_reset_edges = 0;
    reset_serial++;
  end

  always @(negedge rst_n)
    core_reset_cfg_edges = 0;

  always @(posedge irq_done) begin
    irq_rise_time = $realtime;
    irq_rise_clk = clk_count;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset_edges < 1000000)
      cfg_reset_edges++;
    if (core_reset_cfg_edges < 1000000)
      core_reset_cfg_edges++;
    if (!cfg_rst_n && cfg_reset_edges == 4)
      cfg_port_checks = 1'b1;

    if (cfg_port_checks) begin
      // configuration reset
      if (!cfg_rst_n && cfg_reset_edges >= 4) begin
        if (reg_ack)
          fail("reg_ack high during a configuration reset");
        if (irq_done)
          fail("irq_done high during a configuration reset");
      end

      // four phases
      if (reg_ack && !reg_ack_q && !reg_req_q && !(!cfg_rst_n && cfg_reset_edges <= 3))
        fail("reg_ack rose while reg_req was low");
      if (!reg_ack && reg_ack_q && reg_req_q && cfg_rst_n_q)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_ack_q && !reg_write_q && reg_rdata !== reg_rdata_q)
        fail("reg_rdata changed while reg_ack was high");

      // interrupt
      if (irq_done && !irq_q) begin
        irq_rises++;
        if (core_quiet && core_reset_cfg_edges >= IRQ_RISE + 3)
          fail("irq_done rose after a core reset with no command written since");
      end
    end
    reg_req_q = reg_req;
    reg_ack_q = reg_ack;
    reg_write_q = reg_write;
    reg_rdata_q = reg_rdata;
    irq_q = irq_done;
    cfg_rst_n_q = cfg_rst_n;
  end

  // RESET DRIVERS
  task automatic core_reset_fall(input bit stale);
    rst_n = 1'b0;
    source_cancel();
    sink_cancel();
    if (stale) begin
      stale_beat = 1'b1;
      rin_valid = 1'b1;
      rin_data = {$urandom, $urandom, $urandom, $urandom};
      rin_last = 1'b0;
      fork
        begin
          repeat (5) @(posedge clk);
          stale_beat = 1'b0;
        end
      join_none
    end
  endtask

  task automatic cfg_reset_fall();
    cfg_pending_at_reset = irq_done && rst_n && !(access_open && host_watch_fall);
    cfg_reset_core_count = core_reset_count;
    cfg_rst_n = 1'b0;
    if (access_open)
      host_abort = 1'b1;
    reg_req = 1'b0;
  endtask

  // A completion that the host has not cleared must show again after the reset.
  task automatic cfg_reset_rise();
    cfg_rst_n = 1'b1;
    if (cfg_pending_at_reset && cfg_reset_core_count == core_reset_count)
      fork
        begin
          @(posedge cfg_clk);
          irq_watch(1'b1, IRQ_RISE, $sformatf("pending completion not raised again within %0d cfg_clk cycles of the configuration reset",
                                              IRQ_RISE));
        end
      join_none
  endtask

  // CASE RUN
  logic [127:0] ops [0:OPS_MAX-1];
  bit      measure_armed = 1'b0;
  bit      measure_active = 1'b0;
  bit      measure_retri = 1'b0;
  longint  measure_clk = 0;
  realtime measure_time = 0.0;

  task automatic load_case(input string path, output bit ok);
    int fd = $fopen(path, "r");
    ok = fd != 0;
    if (ok)
      $fclose(fd);
    else
      fail($sformatf("case file %s is missing", path));
  endtask

  task automatic wait_streams(input string what);
    int waited = 0;
    while (!streams_idle() && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!streams_idle())
      fatal($sformatf("%s: %0d row beats and %0d factor beats still pending after %0d clk cycles", what,
                      send_count.size() != 0 ? send_count[0] - send_index : 0,
                      recv_count.size() != 0 ? recv_count[0] - recv_index : 0, WAIT_LIMIT));
  endtask

  task automatic wait_irq(input bit level, input string what);
    int limit = int'(WAIT_LIMIT * clk_period / CFG_PERIOD);
    int waited = 0;
    while (irq_done != level && waited < limit) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (irq_done != level)
      fatal($sformatf("%s: irq_done not %0d after %0d clk cycles", what, level, WAIT_LIMIT));
  endtask

  task automatic run_case();
    logic [127:0] word;
    logic [7:0]  code;
    logic [7:0]  addr;
    int          count;
    logic [31:0] mask;
    logic [31:0] arg;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          acked;
    bit          ok;
    bit          files_ok = 1'b1;
    string       stem = {"tests/cases/", test_name};

    foreach (ops[i])
      ops[i] = {8'hFF, 120'd0};
    load_case({stem, ".ops.hex"}, ok);
    files_ok &= ok;
    load_case({stem, ".rin.hex"}, ok);
    files_ok &= ok;
    load_case({stem, ".fout.hex"}, ok);
    files_ok &= ok;
    if (!files_ok)
      fatal("cannot run without its case files");
    $readmemh({stem, ".ops.hex"}, ops);
    $readmemh({stem, ".rin.hex"}, rin_words);
    $readmemh({stem, ".fout.hex"}, fout_words);

    power_up();
    for (op_index = 0; op_index < OPS_MAX; op_index++) begin
      word = ops[op_index];
      code = word[127:120];
      addr = word[119:112];
      count = int'(word[111:96]);
      mask = word[95:64];
      arg = word[63:32];
      data = word[31:0];
      case (code)
        8'h00: begin
          wait_streams("END");
          repeat (16) begin
            @(posedge clk);
            if (fout_valid)
              fail("factor beat offered beyond those the scenario expects");
          end
          finish_run();
        end

        8'h01: begin
          host_access(1'b1, addr, data, 1'b0, rdata, acked);
          if (measure_armed) begin
            measure_armed = 1'b0;
            measure_active = 1'b1;
            measure_clk = req_clk;
            measure_time = req_time;
            $display("FIGURE busy_start_ns %0d", longint'($floor(measure_time)));
          end
        end

        8'h02: begin
          host_access(1'b0, addr, 32'd0, 1'b0, rdata, acked);
          reads_checked++;
          if (acked && (rdata & mask) !== (data & mask))
            fail($sformatf("READ of 0x%02h returned 0x%08h, expected 0x%08h under mask 0x%08h", addr, rdata, data, mask));
        end

        8'h03: begin
          if (rin_next + count > RIN_MAX)
            fatal("SEND runs past the end of the row words");
          send_start(rin_next, count, arg[31] ? int'(arg[15:0]) : -1, data[0]);
          rin_next += count;
        end

        8'h04: begin
          wait_irq(1'b1, "WAIT_DONE");
          if (measure_active) begin
            measure_active = 1'b0;
            $display("FIGURE %s %0d", measure_retri ? "retri_cycles" : "cycles", irq_rise_clk - measure_clk);
            $display("FIGURE busy_end_ns %0d", longint'($ceil(irq_rise_time)));
          end
          host_access(1'b1, ADDR_IRQ, 32'd1, 1'b1, rdata, acked);
          wait_irq(1'b0, "WAIT_DONE clear");
        end

        8'h05: begin
          if (fout_next + count > FOUT_MAX)
            fatal("RECV runs past the end of the factor words");
          recv_start(fout_next, count, data[0], 1'b1);
          fout_next += count;
        end

        8'h06:
          wait_streams("SYNC");

        8'h07: begin
          $display("FIGURE idle_start_ns %0d", longint'($ceil($realtime)));
          repeat (arg) @(posedge clk);
          $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
        end

        8'h08: begin
          measure_armed = 1'b1;
          measure_retri = data == 1;
        end

        8'h09: begin
          @(negedge clk);
          core_reset_fall(1'b0);
          repeat (arg) @(negedge clk);
          rst_n = 1'b1;
        end

        8'h0A: begin
          @(negedge cfg_clk);
          cfg_reset_fall();
          repeat (arg) @(negedge cfg_clk);
          cfg_reset_rise();
        end

        8'h0B:
          repeat (arg) @(posedge clk);

        8'h0E: begin
          @(negedge cfg_clk);
          test_mode = data[0];
        end

        8'h0C:
          if (irq_rises != data)
            fail($sformatf("%0d rising edges of irq_done so far, expected %0d", irq_rises, data));

        default:
          fatal($sformatf("op code 0x%02h is not defined%s", code, code == 8'hFF ? " (scenario without END)" : ""));
      endcase
    end
  endtask

  task automatic finish_run();
    if (finished)
      wait (1'b0);
    $display("%s: %0d row beats, %0d factor beats (%0d compared), %0d register reads checked, %0d interrupts, %0d interrupt timings checked",
             test_name, rin_total, fout_total, fout_compared, reads_checked, irq_rises, irq_timings);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    finished = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // Both resets from time zero, longer than their minimum, released at unrelated edges.
  task automatic power_up();
    repeat (CORE_RESET_MIN + 8) @(negedge clk);
    fork
      begin
        @(negedge cfg_clk);
        cfg_reset_rise();
      end
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // RESET SWEEP
  localparam int KIND_CORE = 0;
  localparam int KIND_CFG = 1;
  localparam int KIND_BOTH = 2;
  localparam int ACCESS_MAP_WRITE = 0;
  localparam int ACCESS_MAP_READ = 1;
  localparam int ACCESS_CLEAR = 2;
  localparam int ACCESS_IRQ_CLEAR = 3;
  localparam int LIVE_NONE = 0;
  localparam int LIVE_CLEAR = 1;
  localparam int LIVE_APPEND = 2;
  localparam int LIVE_READ = 3;
  localparam int LIVE_RETRI = 4;

  int      shadow_map [0:62];
  int      shadow_n = 0;
  int      shadow_m = 0;
  int      shadow_count = 0;              // completions since the last core reset
  int      outcome_performed = 0;
  int      outcome_dropped = 0;
  int      iterations = 0;
  realtime reset_time = 0.0;              // first reset edge of the iteration

  function automatic string kind_name(input int kind);
    return kind == KIND_CORE ? "core" : kind == KIND_CFG ? "cfg" : "both";
  endfunction

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit acked;
    host_access(1'b1, addr, value, 1'b0, rdata, acked);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value);
    bit acked;
    host_access(1'b0, addr, 32'd0, 1'b0, value, acked);
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    reads_checked++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value, expected, mask));
  endtask

  task automatic clear_done();
    logic [31:0] rdata;
    bit acked;
    host_access(1'b1, ADDR_IRQ, 32'd1, 1'b1, rdata, acked);
    wait_irq(1'b0, "clear of done pending");
  endtask

  task automatic run_command(input logic [31:0] command, input bit clear);
    write_reg(ADDR_CMD, command);
    wait_irq(1'b1, $sformatf("command 0x%08h", command));
    shadow_count++;
    if (clear)
      clear_done();
  endtask

  function automatic logic [31:0] random_value();
    return {1'($urandom_range(0, 1)), 8'($urandom_range(120, 134)), 23'($urandom)};
  endfunction

  // rows of finite values for an APPEND, returned as the base word
  function automatic int make_rows(input int rows);
    int base;
    if (rin_next + 16 * rows > RIN_MAX)
      rin_next = 0;
    base = rin_next;
    for (int w = 0; w < 16 * rows; w++)
      rin_words[base + w] = {random_value(), random_value(), random_value(), random_value()};
    rin_next += 16 * rows;
    return base;
  endfunction

  function automatic realtime clk_cycle_time(input realtime t);
    // a point in the clk cycle that holds t, well away from both clk edges
    real cycle = $floor(t / clk_period - 0.5);
    realtime placed = (cycle + 0.5) * clk_period + (0.25 + 0.5 * ($urandom_range(0, 1000) / 1000.0)) * clk_period;
    realtime cfg_phase = placed - cfg_rise_time;
    cfg_phase = cfg_phase - CFG_PERIOD * $floor(cfg_phase / CFG_PERIOD);
    if (cfg_phase < 0.03 || cfg_phase > CFG_PERIOD - 0.03)
      placed += 0.06;
    return placed;
  endfunction

  // Resets at their minimum length. For both, either may start first, by up to one cfg_clk cycle.
  task automatic apply_reset(input int kind);
    realtime skew = 0.0;
    if (kind == KIND_BOTH && $urandom_range(0, 2) != 0)
      skew = ($urandom_range(0, 1) ? 1.0 : -1.0) * ($urandom_range(50, 5000) / 1000.0);
    reset_time = $realtime + (skew < 0.0 ? skew : 0.0);
    fork
      if (kind != KIND_CFG) begin
        if (skew < 0.0)
          #(-skew);
        core_reset_fall(1'b1);
        #(CORE_RESET_MIN * clk_period);
        rst_n = 1'b1;
        stale_beat = 1'b1;
      end
      if (kind != KIND_CORE) begin
        if (skew > 0.0)
          #(skew);
        cfg_reset_fall();
        #(CFG_RESET_MIN * CFG_PERIOD);
        cfg_reset_rise();
      end
    join
  endtask

  // Clean start: both resets, random cfg_clk phase, then traffic that leaves a random state.
  task automatic sweep_start(input bit leave_pending, input bit allow_long);
    cfg_extra = $urandom_range(0, 4999) / 1000.0;
    repeat (2) @(posedge cfg_clk);
    @(negedge clk);
    core_reset_fall(1'b0);
    fork
      begin
        @(negedge cfg_clk);
        cfg_reset_fall();
        repeat (CFG_RESET_MIN + 2) @(negedge cfg_clk);
        cfg_reset_rise();
      end
      begin
        repeat (CORE_RESET_MIN + 8) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    for (int j = 0; j < 63; j++)
      shadow_map[j] = j;
    shadow_n = 0;
    shadow_m = 0;
    shadow_count = 0;
    check_reg(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a clean reset");

    // map and window
    repeat ($urandom_range(1, 3)) begin
      int j = $urandom_range(0, 62);
      int v = $urandom_range(0, 63);
      write_reg(ADDR_MAP + 8'(j), 32'(v) | (32'($urandom) << 6));
      shadow_map[j] = v;
    end
    shadow_n = $urandom_range(1, 6);
    run_command({18'd0, 6'(shadow_n), 4'd0, OP_CLEAR}, 1'b1);

    // stack rows, sometimes folded in
    if ($urandom_range(0, 1)) begin
      int rows = $urandom_range(1, 2);
      send_start(make_rows(rows), 16 * rows, -1, $urandom_range(0, 1));
      run_command({9'd0, 7'(rows), 12'd0, OP_APPEND}, 1'b1);
      wait_streams("traffic APPEND");
      shadow_m = rows;
      if (allow_long && $urandom_range(0, 2) == 0) begin
        run_command({28'd0, OP_RETRI}, 1'b1);
        shadow_m = 0;
      end
    end

    // a refused write sets the refusal field
    if ($urandom_range(0, 2) == 0)
      write_reg(ADDR_CMD, 32'h0000_000F);

    // one completion left for the host
    if (leave_pending) begin
      run_command({18'd0, 6'(shadow_n), 4'd0, OP_CLEAR}, 1'b0);
      shadow_m = 0;
    end
  endtask

  task automatic start_live(input int live);
    case (live)
      LIVE_CLEAR:
        write_reg(ADDR_CMD, {18'd0, 6'($urandom_range(1, 63)), 4'd0, OP_CLEAR});
      LIVE_APPEND: begin
        int rows = $urandom_range(1, 3);
        write_reg(ADDR_CMD, {9'd0, 7'(rows), 12'd0, OP_APPEND});
        send_start(make_rows(rows), 16 * rows, -1, $urandom_range(0, 1));
      end
      LIVE_READ: begin
        write_reg(ADDR_CMD, {28'd0, OP_READ});
        recv_start(0, 16 * shadow_n, 1'b1, 1'b0);
      end
      LIVE_RETRI:
        write_reg(ADDR_CMD, {28'd0, OP_RETRI});
      default: ;
    endcase
  endtask

  // One reset started `offset` clk cycles after the rise of reg_req of an access.
  task automatic access_iteration(input int kind, input int offset, input int access);
    int j = $urandom_range(0, 62);
    int other = (j + $urandom_range(1, 62)) % 63;
    int value;
    int fresh_n;
    int live;
    int rises;
    bit early;
    bit late;
    bit acked;
    bit performed;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] irq_before;
    logic [31:0] first;
    logic [31:0] second;
    realtime start;
    string where = $sformatf("access sweep, %s reset at %0d cycles, access %0d", kind_name(kind), offset, access);

    step = where;
    // start state
    if (kind == KIND_CFG)
      live = access <= ACCESS_MAP_READ && offset % 2 != 0 ? LIVE_APPEND : LIVE_NONE;
    else
      live = $urandom_range(LIVE_NONE, LIVE_RETRI);
    sweep_start(kind == KIND_CFG && access == ACCESS_IRQ_CLEAR || kind == KIND_CFG && live == LIVE_NONE && offset % 4 == 0,
                live != LIVE_RETRI);
    if (access == ACCESS_MAP_READ && shadow_map[j] == j) begin
      shadow_map[j] = (j + 1) % 64;
      write_reg(ADDR_MAP + 8'(j), 32'(shadow_map[j]));
    end
    do
      value = $urandom_range(0, 63);
    while (value == j || value == shadow_map[j]);
    do
      fresh_n = $urandom_range(1, 63);
    while (fresh_n == shadow_n);
    read_reg(ADDR_STATUS, status_before);
    read_reg(ADDR_IRQ, irq_before);
    start_live(live);
    repeat ($urandom_range(0, 20)) @(posedge clk);

    // access and reset
    @(posedge cfg_clk);
    start = cfg_rise_time + 1.5 * CFG_PERIOD;
    rises = irq_rises;
    fork
      begin
        #(start - 1.0 - $realtime);
        case (access)
          ACCESS_MAP_WRITE: host_access(1'b1, ADDR_MAP + 8'(j), 32'(value), 1'b0, rdata, acked);
          ACCESS_MAP_READ: host_access(1'b0, ADDR_MAP + 8'(j), 32'd0, 1'b0, rdata, acked);
          ACCESS_CLEAR: host_access(1'b1, ADDR_CMD, {18'd0, 6'(fresh_n), 4'd0, OP_CLEAR}, 1'b0, rdata, acked);
          default: host_access(1'b1, ADDR_IRQ, 32'd1, 1'b1, rdata, acked);
        endcase
      end
      begin
        #(clk_cycle_time(start + offset * clk_period) - $realtime);
        apply_reset(kind);
      end
    join
    early = !host_raised || reset_time < req_time;
    late = acked && ack_time <= reset_time;
    iterations++;

    if (kind == KIND_CFG) begin
      // the core went on; the same register is read in the first cycle after the reset
      case (access)
        ACCESS_MAP_WRITE: begin
          read_reg(ADDR_MAP + 8'(j), first);
          read_reg(ADDR_MAP + 8'(j), second);
          performed = first[5:0] == value;
          if (first[5:0] != value && first[5:0] != shadow_map[j])
            fail($sformatf("%s: MAP[%0d] is %0d, neither the old %0d nor the written %0d", where, j, first[5:0],
                           shadow_map[j], value));
          if (second !== first)
            fail($sformatf("%s: MAP[%0d] changed from %0d to %0d after the reset", where, j, first[5:0], second[5:0]));
          if (early && performed || late && !performed)
            fail($sformatf("%s: MAP write %s", where, early ? "performed though raised after the reset" :
                           "lost though acknowledged before the reset"));
        end
        ACCESS_MAP_READ: begin
          if (acked && rdata[5:0] != shadow_map[j])
            fail($sformatf("%s: MAP[%0d] read %0d, expected %0d", where, j, rdata[5:0], shadow_map[j]));
          check_reg(ADDR_MAP + 8'(j), 32'(shadow_map[j]), 32'h3F, where);
          performed = acked;
        end
        ACCESS_CLEAR: begin
          repeat (2 * ZEROING + 100) @(posedge clk);
          read_reg(ADDR_STATUS, status);
          performed = status[25:20] == fresh_n;
          if (performed) begin
            if (status !== (STATUS_RESET | (32'(fresh_n) << 20)))
              fail($sformatf("%s: STATUS 0x%08h after the CLEAR", where, status));
            wait_irq(1'b1, where);
            check_reg(ADDR_IRQ, {16'd0, 8'(irq_before[15:8] + 1), 8'd1}, 32'hFF01, where);
            if (irq_rises - rises != 1)
              fail($sformatf("%s: %0d rising edges of irq_done for one completion", where, irq_rises - rises));
            clear_done();
          end else begin
            if ((status & STATUS_STATE) !== (status_before & STATUS_STATE))
              fail($sformatf("%s: STATUS 0x%08h, before the reset 0x%08h", where, status, status_before));
            check_reg(ADDR_IRQ, irq_before, 32'hFF01, where);
            if (irq_rises - rises != int'(irq_before[0]))
              fail($sformatf("%s: %0d rising edges of irq_done with no completion and done pending %0d", where,
                             irq_rises - rises, irq_before[0]));
          end
          if (early && performed || late && !performed)
            fail($sformatf("%s: CLEAR %s", where, early ? "performed though raised after the reset" :
                           "lost though acknowledged before the reset"));
        end
        default: begin
          logic [31:0] irq_after;
          bit high = 1'b0;
          // the first IRQ_RISE + 1 edges after the reset
          repeat (IRQ_RISE + 1) begin
            @(posedge cfg_clk);
            high |= irq_done;
          end
          read_reg(ADDR_IRQ, irq_after);
          performed = !irq_after[0];
          if (irq_after[15:8] != irq_before[15:8])
            fail($sformatf("%s: completion count %0d, before the reset %0d", where, irq_after[15:8], irq_before[15:8]));
          if (!performed && !high)
            fail($sformatf("%s: done still pending but irq_done not raised again within %0d cfg_clk cycles", where,
                           IRQ_RISE));
          if (performed && (irq_done || irq_rises != rises))
            fail($sformatf("%s: done pending cleared but irq_done raised again", where));
          if (early && performed || late && !performed)
            fail($sformatf("%s: clear %s", where, early ? "performed though raised after the reset" :
                           "lost though acknowledged before the reset"));
          if (!performed)
            clear_done();
        end
      endcase

      // a command in progress is unaffected
      if (live == LIVE_APPEND) begin
        wait_streams(where);
        wait_irq(1'b1, where);
        check_reg(ADDR_STATUS, 32'h0, 32'h0000_00F1, where);
        clear_done();
      end
    end else begin
      // core reset, alone or with the configuration reset
      read_reg(ADDR_STATUS, status);
      stale_beat = 1'b0;
      performed = access == ACCESS_CLEAR && (status[0] || status[25:20] == fresh_n);
      if (access == ACCESS_CLEAR && kind == KIND_CORE && (early && !performed || late && performed))
        fail($sformatf("%s: CLEAR %s", where, early ? "not performed after the reset that held it" :
                       "performed again after the reset"));
      if (performed) begin
        wait_irq(1'b1, where);
        check_reg(ADDR_STATUS, STATUS_RESET | (32'(fresh_n) << 20), 32'hFFFF_FFFF, {where, ", CLEAR after the reset"});
        check_reg(ADDR_IRQ, 32'h0000_0101, 32'hFF01, where);
        clear_done();
      end else begin
        if (status !== STATUS_RESET)
          fail($sformatf("%s: STATUS 0x%08h after the reset, expected 0x%08h", where, status, STATUS_RESET));
        check_reg(ADDR_IRQ, 32'h0, 32'hFF01, {where, ", IRQ after the reset"});
        check_reg(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, {where, ", CYCLES after the reset"});
      end
      check_reg(ADDR_MAP + 8'(other), 32'(other), 32'h3F, {where, ", MAP after the reset"});
      case (access)
        ACCESS_MAP_WRITE: begin
          read_reg(ADDR_MAP + 8'(j), first);
          performed = first[5:0] == value;
          if (first[5:0] != value && first[5:0] != j)
            fail($sformatf("%s: MAP[%0d] is %0d, neither the reset value nor the written %0d", where, j, first[5:0], value));
          if (kind == KIND_CORE && (early && !performed || late && performed))
            fail($sformatf("%s: MAP write %s", where, early ? "not performed after the reset that held it" :
                           "performed again after the reset"));
          if (kind == KIND_BOTH && (early || late) && performed)
            fail($sformatf("%s: MAP write performed after both resets", where));
        end
        ACCESS_MAP_READ: begin
          if (acked) begin
            performed = rdata[5:0] == j;
            if (rdata[5:0] != j && rdata[5:0] != shadow_map[j])
              fail($sformatf("%s: MAP[%0d] read %0d, neither %0d before nor %0d after the reset", where, j, rdata[5:0],
                             shadow_map[j], j));
            if (kind == KIND_CORE && (early && !performed || late && performed))
              fail($sformatf("%s: MAP read returned %0d", where, rdata[5:0]));
          end
          check_reg(ADDR_MAP + 8'(j), 32'(j), 32'h3F, where);
        end
        default: ;
      endcase
    end
    if (performed)
      outcome_performed++;
    else
      outcome_dropped++;
    if (trace)
      $display("%s: live %0d, %s, %s", where, live, early ? "raised after the reset" : late ? "acknowledged before the reset" :
               "in flight", performed ? "performed" : "not performed");
  endtask

  // One reset started `offset` clk cycles after the last beat of an APPEND or READ (negative: before it).
  task automatic done_iteration(input int kind, input int offset, input bit use_read);
    int rows;
    int total;
    int rises;
    longint beats_before;
    bit high_at_reset;
    bit id_read;
    logic [31:0] status_before;
    logic [31:0] irq_before;
    string where;

    step = $sformatf("done sweep, %s reset at %0d cycles", kind_name(kind), offset);
    sweep_start(1'b0, 1'b0);
    read_reg(ADDR_STATUS, status_before);
    read_reg(ADDR_IRQ, irq_before);
    use_read &= status_before[2] && status_before[25:20] != 0;
    where = $sformatf("done sweep, %s reset at %0d cycles, %s", kind_name(kind), offset, use_read ? "READ" : "APPEND");
    step = where;
    rises = irq_rises;

    // completing command
    if (use_read) begin
      total = 16 * int'(status_before[25:20]);
      beats_before = fout_total;
      write_reg(ADDR_CMD, {28'd0, OP_READ});
      recv_start(0, total, 1'b0, 1'b0);
    end else begin
      rows = $urandom_range(1, 2);
      total = 16 * rows;
      beats_before = rin_total;
      write_reg(ADDR_CMD, {9'd0, 7'(rows), 12'd0, OP_APPEND});
      send_start(make_rows(rows), total, -1, 1'b0);
    end

    // reset at the chosen cycle
    begin
      int waited = 0;
      int target = offset < 0 ? total + offset : total;
      while ((use_read ? fout_total : rin_total) - beats_before < target && waited < ACCESS_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= ACCESS_LIMIT)
        fatal($sformatf("%s: %0d of %0d beats after %0d clk cycles", where,
                        (use_read ? fout_total : rin_total) - beats_before, total, ACCESS_LIMIT));
    end
    if (offset > 0)
      repeat (offset) @(negedge clk);
    #((0.05 + 0.25 * ($urandom_range(0, 1000) / 1000.0)) * clk_period);
    high_at_reset = irq_done;
    id_read = kind == KIND_CORE && offset % 2 == 0;
    fork
      apply_reset(kind);
      if (id_read) begin
        logic [31:0] id;
        bit acked;
        @(posedge cfg_clk);
        host_access(1'b0, ADDR_ID, 32'd0, 1'b0, id, acked);
        if (id !== ID_VALUE)
          fail($sformatf("%s: ID read during the core reset returned 0x%08h", where, id));
      end
    join
    iterations++;

    if (kind == KIND_CFG) begin
      logic [31:0] irq_after;
      read_reg(ADDR_IRQ, irq_after);
      if (irq_after[15:8] != irq_before[15:8] && irq_after[15:8] != 8'(irq_before[15:8] + 1))
        fail($sformatf("%s: completion count %0d after the reset, %0d before", where, irq_after[15:8], irq_before[15:8]));
      wait_streams(where);
      wait_irq(1'b1, where);
      check_reg(ADDR_IRQ, {16'd0, 8'(irq_before[15:8] + 1), 8'd1}, 32'hFF01, where);
      if (use_read)
        check_reg(ADDR_STATUS, status_before, STATUS_STATE & ~32'hF0, where);
      else
        check_reg(ADDR_STATUS, status_before + (32'(rows) << 12), STATUS_STATE & ~32'hF0, where);
      if (irq_rises - rises < (high_at_reset ? 2 : 1) || irq_rises - rises > 2)
        fail($sformatf("%s: %0d rising edges of irq_done for one completion", where, irq_rises - rises));
      clear_done();
      outcome_performed++;
    end else begin
      check_reg(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, {where, ", STATUS after the reset"});
      stale_beat = 1'b0;
      check_reg(ADDR_IRQ, 32'h0, 32'hFF01, {where, ", IRQ after the reset"});
      check_reg(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, {where, ", CYCLES after the reset"});
      begin
        int j = $urandom_range(0, 62);
        check_reg(ADDR_MAP + 8'(j), 32'(j), 32'h3F, {where, ", MAP after the reset"});
      end
      // a running APPEND may take the beat offered at the start of the reset as its last one
      if (irq_rises - rises > (offset < 0 && use_read ? 0 : 1))
        fail($sformatf("%s: %0d rising edges of irq_done for %s completion", where, irq_rises - rises,
                       offset < 0 && use_read ? "an aborted READ and no" : "at most one"));
      if (irq_rises != rises)
        outcome_performed++;
      else
        outcome_dropped++;
    end
    if (trace)
      $display("%s: irq_done %0d at the reset, %0d rising edges", where, high_at_reset, irq_rises - rises);
  endtask

  task automatic run_sweep();
    int access_span = int'($ceil(7.0 * CFG_PERIOD / clk_period));
    int done_span = int'($ceil(6.0 * CFG_PERIOD / clk_period));
    power_up();
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      for (int offset = -3; offset <= access_span; offset++)
        access_iteration(kind, offset, (offset + 3 + seed + kind) % (kind == KIND_CFG ? 4 : 3));
      for (int offset = -3; offset <= done_span; offset++)
        done_iteration(kind, offset, (offset + seed) % 2 != 0);
    end
    $display("reset sweep: %0d iterations, %0d with the access or completion kept, %0d without", iterations,
             outcome_performed, outcome_dropped);
    finish_run();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rin_valid = 1'b0;
    rin_data = '0;
    rin_last = 1'b0;
    fout_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    trace_latency = $test$plusargs("latency");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    access_limit_cfg = int'($ceil(ACCESS_LIMIT * clk_period / CFG_PERIOD));
    budget_left = {0};
    budget_last = {-1};
    if (test_name == "reset_sweep")
      cfg_offset = 0.2 + $urandom_range(0, 4600) / 1000.0;
    setup_done = 1'b1;

    if (test_name == "")
      fatal("no +test=NAME given");
    else if (test_name == "reset_sweep")
      run_sweep();
    else
      run_case();
  end

  // WATCHDOG
  initial begin
    wait (setup_done);
    #(RUN_LIMIT * clk_period);
    fatal($sformatf("watchdog: run not finished after %0d clk cycles", RUN_LIMIT));
  end

endmodule
