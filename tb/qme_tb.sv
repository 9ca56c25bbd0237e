// ============================================================================
// qme_tb.sv : self-checking top-level testbench of the engine
// ============================================================================
`timescale 1ns/1ps

module qme_tb;
  import qme_defs::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real              period_ns;
  real              tck_period_ns;

  // Clocks start low by declaration. An assignment at time 0 would make a
  // falling edge from a random start, and the drivers on that edge would draw
  // one random number more than from a zero start.
  logic             clk      = 1'b0;
  logic             jtag_tck = 1'b0;
  longint unsigned  cycle;
  bit               clocks_running;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    tck_period_ns = 20.0;
    clk      = 0;
    jtag_tck = 0;
    cycle    = 0;
    wait (clocks_running);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real tck_phase_ns;

  initial begin
    wait (clocks_running);
    #(tck_phase_ns);
    forever #(tck_period_ns / 2.0) jtag_tck = ~jtag_tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Engine ports
  // ==========================================================================
  logic [3:0]   ev_valid;
  logic [15:0]  ev_kind;
  logic [47:0]  ev_queue;
  logic [63:0]  ev_cell;
  logic [1:0]   rdr_valid;
  logic [1:0]   rdr_redirect;
  logic [11:0]  rdr_slot;
  logic         rdr_notice_valid;
  logic [1:0]   rdr_notice_kind;
  logic [11:0]  rdr_notice_queue;
  logic [15:0]  rdr_notice_pointer;
  logic [8:0]   rdr_notice_node;
  logic [1:0]   lnk_valid;
  logic [31:0]  lnk_addr;
  logic [43:0]  lnk_data;
  logic [1:0]   lnk_ready;
  logic         map_req_valid;
  logic [11:0]  map_req_queue;
  logic         map_req_ready;
  logic         map_rsp_valid;
  logic [8:0]   map_rsp_node;
  logic         map_rsp_migrating;
  logic         map_rsp_error;
  logic         cfg_in_valid;
  logic [63:0]  cfg_in_data;
  logic         cfg_in_last;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [63:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         cfg_out_ready;
  logic         rst_n       = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n = 1'b1;

  qme dut (
    .ev_valid           (ev_valid),
    .ev_kind            (ev_kind),
    .ev_queue           (ev_queue),
    .ev_cell            (ev_cell),
    .rdr_valid          (rdr_valid),
    .rdr_redirect       (rdr_redirect),
    .rdr_slot           (rdr_slot),
    .rdr_notice_valid   (rdr_notice_valid),
    .rdr_notice_kind    (rdr_notice_kind),
    .rdr_notice_queue   (rdr_notice_queue),
    .rdr_notice_pointer (rdr_notice_pointer),
    .rdr_notice_node    (rdr_notice_node),
    .lnk_valid          (lnk_valid),
    .lnk_addr           (lnk_addr),
    .lnk_data           (lnk_data),
    .lnk_ready          (lnk_ready),
    .clk                (clk),
    .map_req_valid      (map_req_valid),
    .map_req_queue      (map_req_queue),
    .map_req_ready      (map_req_ready),
    .map_rsp_valid      (map_rsp_valid),
    .map_rsp_node       (map_rsp_node),
    .map_rsp_migrating  (map_rsp_migrating),
    .map_rsp_error      (map_rsp_error),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .cfg_out_ready      (cfg_out_ready),
    .rst_n              (rst_n),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .jtag_tck           (jtag_tck),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_trst_n        (jtag_trst_n)
  );

  qme_qm qm (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .ev_valid           (ev_valid),
    .ev_kind            (ev_kind),
    .ev_queue           (ev_queue),
    .ev_cell            (ev_cell),
    .rdr_valid          (rdr_valid),
    .rdr_redirect       (rdr_redirect),
    .rdr_notice_valid   (rdr_notice_valid),
    .rdr_notice_kind    (rdr_notice_kind),
    .rdr_notice_queue   (rdr_notice_queue),
    .rdr_notice_pointer (rdr_notice_pointer),
    .rdr_notice_node    (rdr_notice_node),
    .lnk_valid          (lnk_valid),
    .lnk_addr           (lnk_addr),
    .lnk_data           (lnk_data),
    .lnk_ready          (lnk_ready)
  );

  qme_ref model (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .cycle              (cycle),
    .ev_valid           (ev_valid),
    .ev_kind            (ev_kind),
    .ev_queue           (ev_queue),
    .ev_cell            (ev_cell),
    .rdr_valid          (rdr_valid),
    .rdr_redirect       (rdr_redirect),
    .rdr_slot           (rdr_slot),
    .rdr_notice_valid   (rdr_notice_valid),
    .rdr_notice_kind    (rdr_notice_kind),
    .rdr_notice_queue   (rdr_notice_queue),
    .rdr_notice_pointer (rdr_notice_pointer),
    .rdr_notice_node    (rdr_notice_node),
    .lnk_valid          (lnk_valid),
    .lnk_addr           (lnk_addr),
    .lnk_data           (lnk_data),
    .lnk_ready          (lnk_ready),
    .map_req_valid      (map_req_valid),
    .map_req_queue      (map_req_queue),
    .map_req_ready      (map_req_ready),
    .map_rsp_valid      (map_rsp_valid),
    .map_rsp_node       (map_rsp_node),
    .map_rsp_migrating  (map_rsp_migrating),
    .map_rsp_error      (map_rsp_error),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .cfg_out_ready      (cfg_out_ready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name;
  int unsigned  seed;
  int unsigned  rng;
  int           bench_errors;
  longint       watchdog_ns;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic void tb_fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH FAIL tb cycle %0d (%s): %s", cycle, test_name, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + qm.errors + model.errors;
  endfunction

  // Test code runs a quarter cycle after the rising edge, clear of the
  // monitors on the edge and the drivers on the falling edge.
  // A process that wakes from a delay exactly on a clock edge and then waits
  // for the other edge makes Verilator drop that edge for every process
  // waiting on it, so delays in test code never end on an edge.
  task automatic tick(int count = 1);
    if (count <= 0)
      return;
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // ==========================================================================
  // Configuration stream driver
  // ==========================================================================
  logic [63:0]  beat_data [$];
  bit           beat_last [$];
  logic [7:0]   next_tag;
  int           cfg_out_percent;
  bit           cfg_out_stop;

  task automatic drive_config();
    if (beat_data.size() > 0 && clocks_running) begin
      cfg_in_valid = 1;
      cfg_in_data  = beat_data[0];
      cfg_in_last  = beat_last[0];
    end else begin
      cfg_in_valid = 0;
      cfg_in_data  = '0;
      cfg_in_last  = 0;
    end
    cfg_out_ready = !cfg_out_stop && int'(rnd() % 100) < cfg_out_percent;
  endtask

  longint       beat_cycle;        // cycle of the last command beat accepted

  always @(posedge clk)
    if (cfg_in_valid && cfg_in_ready && beat_data.size() > 0) begin
      void'(beat_data.pop_front());
      void'(beat_last.pop_front());
      beat_cycle = longint'(cycle);
    end

  function automatic int send(logic [7:0] opcode, logic [47:0] operands, bit automatic_check = 1,
                              int status = -1, logic [47:0] payload = '0, logic [47:0] mask = '0);
    int id;
    id = model.expect_command(automatic_check, status, payload, mask);
    beat_data.push_back(beat(opcode, next_tag, operands));
    beat_last.push_back(1);
    next_tag++;
    return id;
  endfunction

  // A command of several beats, answered by one BAD_COMMAND.
  function automatic int send_long(logic [7:0] opcode, int beats);
    int id;
    id = model.expect_command(0, -1, '0, '0);
    for (int b = 0; b < beats; b++) begin
      beat_data.push_back(beat(opcode, next_tag, 48'(b)));
      beat_last.push_back(b == beats - 1);
    end
    next_tag++;
    return id;
  endfunction

  task automatic wait_response(int id, output logic [63:0] data, input int limit = 20000);
    int waited;
    waited = 0;
    while (!model.has_response(id)) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_fail($sformatf("no response to command %0d after %0d cycles", id, limit));
        data = '0;
        return;
      end
    end
    data = model.get_response(id);
  endtask

  task automatic execute(logic [7:0] opcode, logic [47:0] operands, output logic [63:0] data,
                         input bit automatic_check = 1, input int status = -1,
                         input logic [47:0] payload = '0, input logic [47:0] mask = '0);
    int id;
    id = send(opcode, operands, automatic_check, status, payload, mask);
    wait_response(id, data);
  endtask

  task automatic wait_commands(int limit = 20000);
    int waited;
    waited = 0;
    while (beat_data.size() > 0 || model.commands_open() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_fail("commands not answered");
        return;
      end
    end
  endtask

  function automatic void map_write(logic [11:0] q, logic [8:0] node);
    void'(send(OP_MAP_WRITE, {23'b0, node, 4'b0, q}, 1, ST_OK, {36'b0, q}, 48'h0000_0000_0FFF));
    qm.q_node[q] = node;
  endfunction

  function automatic int migrate(logic [11:0] q, logic [8:0] node, int status = ST_OK);
    return send(OP_MIGRATE, {23'b0, node, 4'b0, q}, 1, status, '0, '0);
  endfunction

  task automatic read_status(int corrected, int uncorrectable, output logic [63:0] data);
    logic [47:0] payload;
    logic [47:0] mask;
    payload = {8'(model.open_slots()), 8'(corrected < 0 ? 0 : corrected),
               8'(uncorrectable < 0 ? 0 : uncorrectable), 8'(model.protocol_expected), 8'b0, model.flags_expected};
    mask    = {8'hFF, corrected < 0 ? 8'h00 : 8'hFF, uncorrectable < 0 ? 8'h00 : 8'hFF, 8'hFF, 8'h00, 8'hFF};
    execute(OP_STATUS_READ, '0, data, 0, -1, payload, mask);
  endtask

  // ==========================================================================
  // Lookup driver
  // ==========================================================================
  int           lookup_percent;
  int           lookup_migrating_percent;
  logic [11:0]  lookup_list [$];
  bit           lookup_taken;

  always @(posedge clk)
    lookup_taken = map_req_valid && map_req_ready;

  task automatic drive_lookup();
    int s;
    if (!(map_req_valid && !lookup_taken)) begin
      map_req_valid = 0;
      map_req_queue = '0;
      if (clocks_running && lookup_list.size() > 0 && int'(rnd() % 100) < lookup_percent) begin
        map_req_valid = 1;
        map_req_queue = lookup_list[rnd() % lookup_list.size()];
        if (int'(rnd() % 100) < lookup_migrating_percent) begin
          s = int'(rnd() % SLOTS);
          if (model.slot_open(s))
            map_req_queue = model.sl_queue[s];
        end
      end
    end
  endtask

  // ==========================================================================
  // Migration churn
  // ==========================================================================
  bit           churn_on;
  int           churn_target;
  int           churn_percent;
  logic [11:0]  churn_list [$];
  longint       migrations_sent;

  task automatic drive_churn();
    logic [11:0] q;
    logic [8:0]  node;
    if (churn_on && beat_data.size() == 0 && model.ready_for_migrate()
        && model.committed_slots() + model.dones_due() < churn_target
        && churn_list.size() > 0 && int'(rnd() % 100) < churn_percent)
      for (int attempt = 0; attempt < 8; attempt++) begin
        q = churn_list[rnd() % churn_list.size()];
        if (!model.queue_busy(q) && qm.queue_idle(q) && qm.served(q)) begin
          node = 9'(rnd());
          if (node == model.map_node[q])
            node = node + 9'd1;
          void'(migrate(q, node));
          migrations_sent++;
          break;
        end
      end
  endtask

  // Stimulus drivers share rng and beat_data, so they run in one process in
  // a fixed order. Separate processes on one edge run in an order that the
  // simulator chooses, which differs between builds.
  always @(negedge clk) begin
    drive_config();
    drive_lookup();
    drive_churn();
  end

  // ==========================================================================
  // Link-memory stall budget while a slot is open
  // ==========================================================================
  // An interval runs from a MIGRATE's acceptance to the receipt of the last
  // DONE, which covers every cycle in which the engine can hold a slot open.
  // The random stalls of the queue manager draw on the same count.
  int           link_low_interval;
  int           link_low_worst;
  bit           link_over_budget;    // the one deliberate stall beyond the budget
  bit           link_budget_failed;

  always @(posedge clk) begin
    if (model.slot_interval()) begin
      link_low_interval += 2 - $countones(lnk_ready);
      if (!link_over_budget && link_low_interval > link_low_worst)
        link_low_worst = link_low_interval;
      if (!link_over_budget && !link_budget_failed && link_low_interval > LINK_STALL_BUDGET) begin
        tb_fail($sformatf("bench kept lnk_ready low for %0d port-cycles in one interval with a slot open",
                          link_low_interval));
        link_budget_failed = 1;
      end
    end else begin
      link_low_interval  = 0;
      link_budget_failed = 0;
    end
    qm.lnk_interval_used = link_low_interval;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The pin falls at phase (a fraction of the period) after a clk rising
  // edge, or at a random phase away from both edges.
  task automatic core_reset(int length = RESET_MIN_CYCLES, bit wait_engine = 1, real phase = -1.0);
    real offset;
    @(posedge clk);
    offset = phase;
    if (offset < 0.0)
      offset = 0.1 + 0.1 * real'(rnd() % 4) + ((rnd() % 2 == 1) ? 0.5 : 0.0);
    #(period_ns * offset);
    rst_n = 0;
    #(period_ns * real'(length));
    rst_n = 1;
    if (wait_engine)
      wait_ready();
  endtask

  task automatic tap_reset_pin(real length_ns = 20.0);
    jtag_trst_n = 0;
    #(length_ns);
    jtag_trst_n = 1;
  endtask

  // Ready after a core reset: ports open, PURGE sent and PURGED reported.
  task automatic wait_ready(int limit = 6000);
    int waited;
    waited = 0;
    tick();
    while (!(model.ready_for_migrate() && cfg_in_ready)) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_fail("engine not ready after reset");
        return;
      end
    end
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================
  localparam int IR_LENGTH = 4;
  localparam logic [IR_LENGTH-1:0] IR_IDCODE        = 4'b0001;
  localparam logic [IR_LENGTH-1:0] IR_MBIST_CTRL    = 4'b1000;
  localparam logic [IR_LENGTH-1:0] IR_MBIST_STATUS  = 4'b1001;
  localparam logic [IR_LENGTH-1:0] IR_BYPASS        = 4'b1111;
  localparam logic [IR_LENGTH-1:0] IR_CAPTURE       = 4'b0101;
  localparam logic [31:0]          IDCODE           = 32'h151E_0001;
  localparam int                   CTRL_LENGTH      = 10;
  localparam int                   STATUS_LENGTH    = 83;
  localparam int                   BIST_BUSY_CYCLES = 2572;
  localparam int                   MARCH_CYCLES     = 2575;
  localparam int                   BIST_SHUT_CYCLES = BIST_BUSY_CYCLES + INIT_ROW_CYCLES;

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int count = 1);
    bit tdo;
    repeat (count)
      tap_step(0, 0, tdo);
  endtask

  task automatic tap_logic_reset();
    bit tdo;
    repeat (6)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // From Run-Test/Idle through a shift of the selected register back to Run-Test/Idle.
  task automatic tap_shift(bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1, 0, tdo);
    if (instruction)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_instruction(logic [IR_LENGTH-1:0] code);
    logic [63:0] out;
    tap_shift(1, 64'(code), IR_LENGTH, out);
    if (out[IR_LENGTH-1:0] != IR_CAPTURE)
      tb_fail($sformatf("instruction register captured %04b, expected %04b", out[IR_LENGTH-1:0], IR_CAPTURE));
  endtask

  task automatic tap_data(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_shift(0, data_in, length, data_out);
  endtask

  // ==========================================================================
  // Test set-up and clean-up
  // ==========================================================================
  logic [11:0]  used_queues [$];
  bit           queue_used [QUEUES];

  function automatic logic [11:0] fresh_queue();
    logic [11:0] q;
    do
      q = 12'(rnd());
    while (queue_used[q]);
    queue_used[q] = 1;
    used_queues.push_back(q);
    return q;
  endfunction

  function automatic void take_queue(logic [11:0] q);
    if (!queue_used[q]) begin
      queue_used[q] = 1;
      used_queues.push_back(q);
    end
  endfunction

  function automatic void defaults();
    cfg_out_percent          = 100;
    cfg_out_stop             = 0;
    lookup_percent           = 0;
    lookup_migrating_percent = 0;
    lookup_list.delete();
    churn_on                 = 0;
    churn_target             = 0;
    churn_percent            = 100;
    churn_list.delete();
  endfunction

  function automatic void step(string text);
    $display("step %s at cycle %0d", text, cycle);
  endfunction

  // Engine and models restart from a core reset.
  task automatic restart(string phase);
    $display("phase %s at cycle %0d", phase, cycle);
    defaults();
    wait_commands_quiet();
    rst_n = 0;
    tick(2);
    beat_data.delete();
    beat_last.delete();
    qm.clear(rnd());
    model.clear();
    used_queues.delete();
    for (int q = 0; q < QUEUES; q++)
      queue_used[q] = 0;
    link_over_budget = 0;
    link_low_worst   = 0;
    tick(RESET_MIN_CYCLES);
    rst_n = 1;
    wait_ready();
    qm.drive_enable = 1;
  endtask

  task automatic wait_commands_quiet();
    for (int i = 0; i < 200 && beat_data.size() > 0 && rst_n; i++)
      tick();
  endtask

  // Queues with cells already in the queue manager, written into the map.
  task automatic setup_queues(int count, int cells, bit enqueue = 1);
    logic [11:0] q;
    logic [8:0]  node;
    for (int i = 0; i < count; i++) begin
      q    = fresh_queue();
      node = 9'(rnd());
      qm.add_queue(q, node, cells, 1, enqueue);
      map_write(q, node);
    end
    wait_commands();
  endtask

  task automatic add_queue(logic [11:0] q, logic [8:0] node, int cells, bit enqueue = 0);
    take_queue(q);
    qm.add_queue(q, node, cells, 1, enqueue);
    map_write(q, node);
  endtask

  // Lets every migration finish and every queue drain, then checks the books.
  task automatic settle(int limit = 40000);
    int          waited;
    logic [63:0] data;
    churn_on         = 0;
    wait_commands();
    qm.enq_percent   = 0;
    qm.deq_percent   = 100;
    qm.hold_new_markers = 0;
    qm.marker_delay_min = 0;
    qm.marker_delay_max = 4;
    qm.drive_enable  = 1;
    qm.lnk_script_len.delete();
    qm.lnk_script_val.delete();
    qm.lnk_stall_percent = 0;
    for (int n = 0; n < NODES; n++)
      qm.node_stalled[n] = 0;
    foreach (used_queues[i])
      qm.q_marker_hold[used_queues[i]] = 0;
    waited = 0;
    while (!(model.quiet() && qm.frozen_count() == 0 && qm.busy_cells() == 0)) begin
      tick();
      waited++;
      if (model.only_dones_left() && model.dones_stale(2000)) begin
        model.report_missing_dones();
        break;
      end
      if (waited > limit) begin
        tb_fail($sformatf("not settled: %0d slots open, %0d DONE due, %0d frozen, %0d cells queued",
                          model.open_slots(), model.dones_due(), qm.frozen_count(), qm.busy_cells()));
        qm.report_busy_queues(8);
        return;
      end
    end
    tick(20);
    for (int n = 0; n < NODES; n++)
      if (model.drained_missing(9'(n)) > 0)
        tb_fail($sformatf("NODE_DRAINED of node %0d not sent within 20 cycles of settling", n));
    lookup_percent = 0;
    tick(10);
  endtask

  // ==========================================================================
  // Monitors for coverage of directed cases
  // ==========================================================================
  int           frozen_marker_same_cycle;
  int           frozen_with_full_enqueue;
  int           markers_both_lanes;
  longint       lane_events_accepted;
  longint       measure_cycles;
  bit           measuring;
  longint       open_slot_sum;
  longint       full_slot_cycles;

  always @(posedge clk) begin
    if (ev_valid[2] && ev_valid[3] && ev_kind[11:8] == EV_FROZEN && ev_kind[15:12] == EV_MARKER
        && ev_queue[35:24] == ev_queue[47:36])
      frozen_marker_same_cycle++;
    if (ev_valid == 4'b1111 && ev_kind[3:0] == EV_ENQUEUE && ev_kind[7:4] == EV_ENQUEUE
        && (ev_kind[11:8] == EV_FROZEN || ev_kind[15:12] == EV_FROZEN))
      frozen_with_full_enqueue++;
    if (ev_valid[3:2] == 2'b11 && ev_kind[11:8] == EV_MARKER && ev_kind[15:12] == EV_MARKER)
      markers_both_lanes++;
    if (measuring) begin
      measure_cycles++;
      if (model.accepting)
        lane_events_accepted += $countones(ev_valid);
      open_slot_sum += model.open_slots();
      if (model.open_slots() == SLOTS)
        full_slot_cycles++;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  // ==========================================================================
  // Waiting helpers
  // ==========================================================================
  task automatic wait_sent(int limit = 5000);
    int waited;
    waited = 0;
    while (beat_data.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_fail("command beats not accepted");
        return;
      end
    end
    tick();
  endtask

  task automatic wait_migration(logic [11:0] q, int limit = 20000);
    int waited;
    wait_sent();
    waited = 0;
    while (model.queue_busy(q)) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_fail($sformatf("migration of queue %03h not done after %0d cycles", q, limit));
        return;
      end
    end
  endtask

  // Frozen and reported, with the marker at the head, or parked because the queue was empty.
  task automatic wait_at_marker(logic [11:0] q, int limit = 5000);
    int waited;
    wait_sent();
    waited = 0;
    while (!(qm.at_marker(q) || qm.parked(q) || !model.queue_busy(q))) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_fail($sformatf("queue %03h never reached its marker", q));
        return;
      end
    end
  endtask

  task automatic release_marker(logic [11:0] q, int lane = 0);
    if (qm.at_marker(q)) begin
      qm.deq_force_valid[lane] = 1;
      qm.deq_force_queue[lane] = q;
    end
  endtask

  function automatic logic [8:0] other_node(logic [11:0] q, logic [8:0] preferred);
    if (preferred == model.map_node[q])
      return preferred + 9'd1;
    return preferred;
  endfunction

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_workload();
    logic [63:0] data;
    real         start_ns;
    real         end_ns;
    int          window;
    if (!$value$plusargs("window=%d", window))
      window = 12000;
    setup_queues(160, 28);
    qm.enq_percent       = 100;
    qm.deq_percent       = 100;
    qm.frozen_bias       = 35;
    qm.report_delay_min  = 1;
    qm.report_delay_max  = 6;
    qm.marker_delay_min  = 1500;
    qm.marker_delay_max  = 3000;
    qm.lnk_stall_percent = 1;
    qm.lnk_budget        = 300;
    lookup_list              = used_queues;
    lookup_percent           = 100;
    lookup_migrating_percent = 50;
    cfg_out_percent          = 90;
    churn_list               = used_queues;
    churn_target             = SLOTS;
    churn_on                 = 1;
    for (int i = 0; i < 4000 && model.open_slots() < SLOTS; i++)
      tick();
    start_ns  = $realtime;
    measuring = 1;
    tick(window);
    measuring = 0;
    end_ns    = $realtime;
    $display("FIGURE events_per_cycle %0.3f", real'(lane_events_accepted) / real'(measure_cycles));
    $display("FIGURE redirect_latency %0d", model.worst_latency);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE open_slots_mean %0.2f", real'(open_slot_sum) / real'(measure_cycles));
    $display("FIGURE all_slots_open_fraction %0.3f", real'(full_slot_cycles) / real'(measure_cycles));
    settle();
    read_status(0, 0, data);
    $display("FIGURE migration_cycles %0d", model.done_cycles_max);
    $display("FIGURE migrations %0d", model.done_count);
    $display("FIGURE link_low_port_cycles %0d", link_low_worst);
    if (model.done_count < 100)
      tb_fail($sformatf("only %0d migrations completed in the workload", model.done_count));
    if (frozen_with_full_enqueue == 0)
      tb_fail("no FROZEN was reported while both enqueue lanes were full");
  endtask

  // ==========================================================================
  // Review findings R1 to R5
  // ==========================================================================
  task automatic review_r1();
    logic [11:0] q;
    logic [8:0]  node_a;
    logic [8:0]  node_b;
    q      = 12'h123;
    node_a = 9'd17;
    node_b = 9'd300;
    restart("R1: 2,000-cell queue with its old node stalled");
    add_queue(q, node_a, 2000);
    wait_commands();
    qm.node_stalled[node_a] = 1;
    qm.deq_percent = 100;
    qm.enqueue_clear();
    qm.enqueue_add(q);
    qm.enq_percent = 60;
    void'(migrate(q, node_b));
    wait_migration(q);
    qm.enq_percent = 0;
    if (qm.dequeues_at_old[q] != 1)
      tb_fail($sformatf("R1: the old node served %0d cells before the marker, expected 1", qm.dequeues_at_old[q]));
    if (qm.queue_length(q) < 1999)
      tb_fail("R1: queue lost cells");
    settle();
  endtask

  task automatic review_r2();
    logic [11:0] q [4];
    int          cells [4];
    int          load [4];
    restart("R2: lookups to the migrating queue's bank every cycle");
    q[0] = 12'h2A1;  cells[0] = 10;  load[0] = 50;
    q[1] = 12'h2B1;  cells[1] = 0;   load[1] = 50;
    q[2] = 12'h2C1;  cells[2] = 1;   load[2] = 0;
    q[3] = 12'h2D1;  cells[3] = 1;   load[3] = 50;
    for (int i = 0; i < 4; i++)
      add_queue(q[i], 9'd5, cells[i]);
    wait_commands();
    qm.node_stalled[5] = 1;
    lookup_list.delete();
    for (int i = 0; i < 4; i++)
      lookup_list.push_back(q[i]);
    lookup_list.push_back(12'h3F1);
    lookup_percent = 100;
    qm.deq_percent = 100;
    for (int i = 0; i < 4; i++) begin
      qm.enqueue_clear();
      qm.enqueue_add(q[i]);
      qm.enq_percent = load[i];
      void'(migrate(q[i], 9'd6 + 9'(i)));
      wait_migration(q[i]);
      qm.enq_percent = 0;
      tick(20);
    end
    settle();
  endtask

  task automatic review_r3();
    logic [11:0] q [4];
    restart("R3: markers on both dequeue lanes in consecutive cycles");
    for (int i = 0; i < 4; i++) begin
      q[i] = 12'h301 + 12'(i);
      add_queue(q[i], 9'd40, 6);
    end
    wait_commands();
    qm.node_stalled[40] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    for (int i = 0; i < 4; i++)
      void'(migrate(q[i], 9'd41 + 9'(i)));
    for (int i = 0; i < 4; i++)
      wait_at_marker(q[i]);
    qm.enqueue_clear();
    for (int i = 0; i < 4; i++)
      qm.enqueue_add(q[i]);
    qm.frozen_bias = 0;
    qm.enq_percent = 100;
    tick(3);
    release_marker(q[0], 0);
    release_marker(q[1], 1);
    tick();
    release_marker(q[2], 0);
    release_marker(q[3], 1);
    tick(14);
    qm.enq_percent = 0;
    for (int i = 0; i < 4; i++)
      wait_migration(q[i]);
    settle();
  endtask

  task automatic review_r4();
    logic [11:0] qa;
    logic [11:0] qb;
    logic [11:0] qe;
    logic [11:0] qf;
    logic [11:0] qg;
    logic [63:0] data;
    restart("R4: shared map row and one node, adjacent cycles");
    qa = 12'h010;
    qb = 12'h014;
    add_queue(qa, 9'd50, 30);
    add_queue(qb, 9'd50, 30);
    add_queue(12'h018, 9'd50, 0);
    wait_commands();
    qm.node_stalled[50] = 1;
    qm.node_stalled[60] = 1;
    qm.node_stalled[61] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    lookup_list.delete();
    lookup_list.push_back(qa);
    lookup_list.push_back(qb);
    lookup_list.push_back(12'h018);
    lookup_list.push_back(12'h01C);
    lookup_percent = 100;
    for (int offset = 0; offset < 12; offset++) begin
      void'(migrate(qa, other_node(qa, 9'd60)));
      wait_at_marker(qa);
      release_marker(qa);
      tick(offset);
      void'(migrate(qb, other_node(qb, 9'd61)));
      wait_migration(qa);
      wait_at_marker(qb);
      execute(OP_MAP_READ, {36'b0, qa}, data);
      execute(OP_MAP_READ, {36'b0, qb}, data);
      release_marker(qb);
      wait_migration(qb);
      execute(OP_MAP_READ, {36'b0, qb}, data);
      void'(send(OP_MAP_WRITE, {23'b0, 9'd50, 4'b0, qa}, 1, ST_OK, '0, '0));
      void'(send(OP_MAP_WRITE, {23'b0, 9'd50, 4'b0, qb}, 1, ST_OK, '0, '0));
      wait_commands();
    end
    lookup_percent = 0;

    // two migrations out of one node
    qe = 12'h020;
    qf = 12'h025;
    qg = 12'h02A;
    qm.node_stalled[70] = 1;
    qm.node_stalled[71] = 1;
    add_queue(qe, 9'd70, 12);
    add_queue(qf, 9'd70, 12);
    add_queue(qg, 9'd70, 12);
    wait_commands();
    void'(migrate(qe, 9'd71));
    void'(migrate(qf, 9'd71));
    wait_at_marker(qe);
    wait_at_marker(qf);
    execute(OP_NODE_READ, 48'd70, data);
    release_marker(qe, 0);
    release_marker(qf, 1);
    wait_migration(qe);
    wait_migration(qf);
    tick(20);
    execute(OP_NODE_READ, 48'd70, data);
    execute(OP_NODE_READ, 48'd71, data);
    for (int offset = 0; offset < 8; offset++) begin
      void'(migrate(qe, other_node(qe, 9'd70)));
      wait_at_marker(qe);
      release_marker(qe);
      tick(offset);
      void'(migrate(qg, other_node(qg, 9'd71)));
      wait_migration(qe);
      wait_at_marker(qg);
      release_marker(qg);
      wait_migration(qg);
      tick(10);
      execute(OP_NODE_READ, 48'd70, data);
      execute(OP_NODE_READ, 48'd71, data);
    end
    settle();
  endtask

  task automatic review_r5();
    logic [11:0] q [SLOTS];
    logic [11:0] idle;
    logic [11:0] next;
    int          slot;
    int          id;
    logic [63:0] data;
    restart("R5: a slot reopened at once for an idle queue");
    qm.idle_decoys = 1;
    for (int i = 0; i < SLOTS - 1; i++) begin
      q[i] = fresh_queue();
      qm.add_queue(q[i], 9'd100, 2, 1, 0);
      map_write(q[i], 9'd100);
    end
    idle = fresh_queue();
    next = fresh_queue();
    q[SLOTS-1] = idle;
    qm.add_queue(idle, 9'd100, 1, 1, 0);
    map_write(idle, 9'd100);
    qm.add_queue(next, 9'd102, 1, 1, 0);
    map_write(next, 9'd102);
    wait_commands();
    qm.node_stalled[100] = 1;
    qm.node_stalled[102] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    for (int i = 0; i < SLOTS; i++)
      void'(migrate(q[i], 9'd101));
    for (int i = 0; i < SLOTS; i++)
      wait_at_marker(q[i]);
    if (model.open_slots() != SLOTS)
      tb_fail($sformatf("R5: %0d slots open, expected all", model.open_slots()));

    // every slot busy
    execute(OP_MIGRATE, {23'b0, 9'd103, 4'b0, next}, data, 1, ST_NO_SLOT);
    execute(OP_SLOT_READ, 48'd0, data);
    execute(OP_SLOT_READ, 48'(SLOTS - 1), data);

    // Events of a kind their lane does not carry, naming redirecting queues,
    // are ignored and counted. One slot of each comparator group is named.
    for (int group = 0; group < 4; group++) begin
      slot = 8 * group + 3 + group;
      raw_set(0, EV_DEQUEUE, model.sl_queue[slot], 16'hEF00 + 16'(group));
      raw_set(1, EV_MARKER, model.sl_queue[slot], model.marker_of(slot));
      raw_set(2, EV_ENQUEUE, model.sl_queue[slot], 16'hEF10 + 16'(group));
      raw_set(3, 4'h9, model.sl_queue[slot], 16'hEF20 + 16'(group));
      tick();
      raw_set(0, 4'h0, model.sl_queue[slot], 16'hEF30 + 16'(group));
      raw_set(1, EV_FROZEN, model.sl_queue[slot], 16'hEF40 + 16'(group));
      tick();
    end
    tick(8);
    read_status(0, 0, data);

    // the idle queue releases, its slot reopens in the next cycle
    slot = model.slot_of(idle);
    release_marker(idle);
    wait_migration(idle);
    id = migrate(next, 9'd103);
    wait_at_marker(next);
    if (model.slot_of(next) != slot)
      tb_fail($sformatf("R5: reopened slot is %0d, the only free slot was %0d", model.slot_of(next), slot));
    qm.enqueue_clear();
    qm.enqueue_add(idle);
    qm.enqueue_add(next);
    qm.enq_percent = 50;
    tick(40);
    qm.enq_percent = 0;
    settle();
  endtask

  task automatic review_statuses();
    logic [11:0] q;
    logic [63:0] data;
    restart("MIGRATE refusals and reads of an open slot");
    q = fresh_queue();
    add_queue(q, 9'd200, 4);
    wait_commands();
    qm.node_stalled[200] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    execute(OP_MIGRATE, {23'b0, 9'd200, 4'b0, q}, data, 1, ST_SAME_NODE);
    void'(migrate(q, 9'd201));
    wait_at_marker(q);
    execute(OP_MIGRATE, {23'b0, 9'd202, 4'b0, q}, data, 1, ST_MIGRATING);
    execute(OP_MAP_WRITE, {23'b0, 9'd203, 4'b0, q}, data, 1, ST_MIGRATING);
    execute(OP_MAP_READ, {36'b0, q}, data);
    execute(OP_SLOT_READ, 48'(model.slot_of(q)), data);
    execute(OP_MAP_READ, {36'b0, q}, data);
    execute(OP_NODE_READ, 48'd200, data);
    execute(OP_SET_MARKER, 48'h0000_0000_F000, data, 1, ST_SLOTS_OPEN, 48'h0000_0000_FF80, 48'h0000_0000_FFFF);
    read_status(0, 0, data);
    release_marker(q);
    wait_migration(q);
    execute(OP_SLOT_READ, 48'(0), data);
    settle();
  endtask

  // queue manager reports FROZEN a fixed time after FREEZE, markers at once
  task automatic fixed_report_timing(int report_delay);
    qm.report_delay_min = report_delay;
    qm.report_delay_max = report_delay;
    qm.marker_delay_min = 0;
    qm.marker_delay_max = 0;
    qm.deq_percent      = 100;
  endtask

  // FROZEN on lane 2 and the MARKER of the same queue on lane 3 in one cycle
  task automatic review_same_cycle();
    logic [11:0] q;
    restart("FROZEN and MARKER in one cycle");
    fixed_report_timing(5);
    for (int i = 0; i < 4; i++) begin
      q = fresh_queue();
      qm.node_stalled[300] = 1;
      add_queue(q, 9'd300, 3 + i);
      wait_commands();
      void'(migrate(q, 9'd301));
      wait_migration(q);
    end
    qm.report_delay_min = 0;
    qm.report_delay_max = 3;
    settle();
  endtask

  // First held cell in the cycle of the HANDOFF
  logic [11:0]  first_held_queue;
  bit           first_held_watch;
  bit           redirect_word_before;
  int           first_held_aligned;

  always @(posedge clk) begin
    if (first_held_watch && rdr_notice_valid && rdr_notice_kind == NT_HANDOFF
        && rdr_notice_queue == first_held_queue && redirect_word_before)
      first_held_aligned++;
    redirect_word_before = |(rdr_valid & rdr_redirect);
  end

  // Triggers of the first held cell cases
  localparam int HELD_MARKER       = 0;   // one cell, frozen tail M(s)
  localparam int HELD_FROZEN_EMPTY = 1;
  localparam int HELD_SPLICE       = 2;   // FROZEN(Q, T) and MARKER in one cycle

  function automatic string held_trigger(int kind);
    case (kind)
      HELD_MARKER:       return "MARKER";
      HELD_FROZEN_EMPTY: return "FROZEN_EMPTY";
      default:           return "FROZEN and MARKER";
    endcase
  endfunction

  // One enqueue of a migrating queue, lead cycles ahead of the FROZEN_EMPTY
  // (empty queue), of the MARKER (one cell, frozen tail M(s)) or of FROZEN
  // and MARKER in one cycle (three cells, so the splice write link[T] is
  // owed). At lead 1 the first held cell is redirected in the freeze stage
  // of the HANDOFF cycle, and its verdict word is the one just before the
  // HANDOFF.
  task automatic first_held_case(int kind, int lane, int lead, logic [8:0] node_a, logic [8:0] node_b);
    logic [11:0] q;
    int          waited;
    int          cells;
    case (kind)
      HELD_MARKER:       cells = 1;
      HELD_FROZEN_EMPTY: cells = 0;
      default:           cells = 3;
    endcase
    q = fresh_queue();
    add_queue(q, node_a, cells);
    wait_commands();
    tick(30);
    first_held_queue = q;
    void'(migrate(q, node_b));

    if (kind == HELD_MARKER) begin
      wait_at_marker(q);
      if (lead > 0) begin
        qm.enq_force_valid[lane] = 1;
        qm.enq_force_queue[lane] = q;
        tick(lead);
        release_marker(q, 0);
      end else begin
        release_marker(q, 0);
        tick(-lead);
        qm.enq_force_valid[lane] = 1;
        qm.enq_force_queue[lane] = q;
      end
    end else begin
      waited = 0;
      while (qm.queue_idle(q)) begin
        tick();
        waited++;
        if (waited > 200) begin
          tb_fail($sformatf("first held cell: no FREEZE of queue %03h", q));
          return;
        end
      end
      tick(qm.report_delay_min - lead);
      qm.enq_force_valid[lane] = 1;
      qm.enq_force_queue[lane] = q;
      // Both link ports stall well past the release sequence, so a release
      // that does not wait for the splice write sends RESUME ahead of it.
      if (kind == HELD_SPLICE)
        link_script(24, 2'b00);
    end

    wait_migration(q);
    wait_script();
    tick(30);
    if (!model.done_port_cycles.exists(q))
      tb_fail($sformatf("first held cell: no DONE of queue %03h", q));
    else if (!model.done_isolated[q])
      tb_fail($sformatf("first held cell: migration of queue %03h overlapped other work", q));
    else if (model.done_port_cycles[q] > ENGINE_CYCLES_MAX)
      tb_fail($sformatf("first held cell (%s, lane %0d, lead %0d): the ports show %0d engine cycles, limit %0d",
                        held_trigger(kind), lane, lead, model.done_port_cycles[q], ENGINE_CYCLES_MAX));
  endtask

  task automatic review_first_held();
    int hits;
    int kinds [3];
    kinds = '{HELD_FROZEN_EMPTY, HELD_MARKER, HELD_SPLICE};
    restart("first held cell redirected in the cycle of the HANDOFF");
    fixed_report_timing(4);
    qm.node_stalled[310] = 1;
    first_held_watch = 1;
    foreach (kinds[k])
      for (int lane = 0; lane < 2; lane++) begin
        hits = first_held_aligned;
        qm.hold_new_markers = (kinds[k] != HELD_SPLICE);
        for (int lead = -1; lead <= 3; lead++)
          first_held_case(kinds[k], lane, lead, 9'd310, 9'd311);
        if (first_held_aligned == hits)
          tb_fail($sformatf("first held cell: no HANDOFF right after the redirect (%s, lane %0d)",
                            held_trigger(kinds[k]), lane));
      end
    first_held_watch = 0;
    qm.hold_new_markers = 0;
    settle();
  endtask

  task automatic test_review();
    review_r1();
    review_r2();
    review_r3();
    review_r4();
    review_r5();
    review_statuses();
    review_same_cycle();
    review_first_held();
    if (frozen_marker_same_cycle == 0)
      tb_fail("no FROZEN and MARKER of one queue were driven in one cycle");
    if (markers_both_lanes == 0)
      tb_fail("no markers were driven on both dequeue lanes in one cycle");
  endtask
  // ==========================================================================
  // Commands, packets and protocol errors
  // ==========================================================================
  task automatic raw_event(int lane, logic [3:0] kind, logic [11:0] q, logic [15:0] cell_ptr);
    raw_set(lane, kind, q, cell_ptr);
    tick();
  endtask

  function automatic void raw_set(int lane, logic [3:0] kind, logic [11:0] q, logic [15:0] cell_ptr);
    qm.raw_valid[lane] = 1;
    qm.raw_kind[lane]  = kind;
    qm.raw_queue[lane] = q;
    qm.raw_cell[lane]  = cell_ptr;
  endfunction

  task automatic test_config();
    logic [63:0] data;
    logic [11:0] q;
    logic [11:0] round_queues [$];
    logic [11:0] corner [3];
    logic [8:0]  corner_node [3];
    restart("every command and packet");

    // map and node tables at their corners
    corner[0] = 12'h000;  corner_node[0] = 9'd0;
    corner[1] = 12'hFFF;  corner_node[1] = 9'd511;
    corner[2] = 12'h7A5;  corner_node[2] = 9'h155;
    for (int i = 0; i < 3; i++) begin
      add_queue(corner[i], corner_node[i], 2);
      execute(OP_MAP_READ, {36'b0, corner[i]}, data);
      execute(OP_NODE_READ, 48'(corner_node[i]), data);
    end
    execute(OP_MAP_READ, 48'h0000_0000_0ABC, data);
    execute(OP_SLOT_READ, 48'd0, data);
    execute(OP_SLOT_READ, 48'(SLOTS - 1), data);
    read_status(0, 0, data);

    // marker base
    execute(OP_SET_MARKER, 48'h0000_0000_FFE0, data, 1, ST_BAD_VALUE, 48'h0000_0000_FF80, 48'h0000_0000_FFFF);
    execute(OP_SET_MARKER, 48'h0000_0000_FFFF, data, 1, ST_BAD_VALUE, 48'h0000_0000_FF80, 48'h0000_0000_FFFF);
    execute(OP_SET_MARKER, 48'h0000_0000_F000, data, 1, ST_OK, 48'h0000_0000_F000, 48'h0000_0000_FFFF);
    qm.marker_base = 16'hF000;
    qm.deq_percent = 100;
    qm.hold_new_markers = 1;
    qm.node_stalled[corner_node[0]] = 1;
    void'(migrate(corner[0], 9'd7));
    wait_at_marker(corner[0]);
    execute(OP_SET_MARKER, 48'h0000_0000_FF80, data, 1, ST_SLOTS_OPEN, 48'h0000_0000_F000, 48'h0000_0000_FFFF);
    execute(OP_SLOT_READ, 48'(model.slot_of(corner[0])), data);
    release_marker(corner[0]);
    wait_migration(corner[0]);
    execute(OP_SET_MARKER, 48'h0000_0000_FFDF, data, 1, ST_OK, 48'h0000_0000_FFDF, 48'h0000_0000_FFFF);
    qm.marker_base = 16'hFFDF;
    void'(migrate(corner[1], 9'd8));
    wait_at_marker(corner[1]);
    release_marker(corner[1]);
    wait_migration(corner[1]);
    execute(OP_SET_MARKER, 48'h0000_0000_FF80, data, 1, ST_OK, 48'h0000_0000_FF80, 48'h0000_0000_FFFF);
    qm.marker_base = 16'hFF80;
    qm.hold_new_markers = 0;

    // unknown opcodes and commands of several beats
    execute(8'h00, 48'h0, data, 0);
    execute(8'h09, 48'h0, data, 0);
    execute(8'hFF, 48'h0, data, 0);
    void'(send_long(OP_MAP_READ, 3));
    void'(send_long(OP_STATUS_READ, 2));
    wait_commands();

    // events the engine does not expect, each counted once
    qm.enq_percent = 0;
    qm.deq_percent = 0;
    tick(8);
    q = 12'h929;
    queue_used[q] = 1;
    raw_event(0, 4'h0, q, 16'h0001);
    raw_event(1, 4'h7, q, 16'h0002);
    raw_event(0, EV_DEQUEUE, q, 16'h0003);
    raw_event(1, EV_MARKER, q, 16'h0004);
    raw_event(2, EV_ENQUEUE, q, 16'h0005);
    raw_event(3, 4'hF, q, 16'h0006);
    raw_event(2, EV_FROZEN, q, 16'h0007);
    raw_event(3, EV_MARKER, q, 16'hFF80);
    raw_event(2, EV_FROZEN_EMPTY, q, 16'h0000);
    raw_event(3, EV_PURGED, 12'h000, 16'h0000);
    raw_event(2, EV_DEQUEUE, q, 16'h0008);
    tick(8);
    read_status(0, 0, data);
    if (model.protocol_expected != 10)
      tb_fail($sformatf("protocol error count of the model is %0d, expected 10", model.protocol_expected));
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);
    read_status(0, 0, data);

    // unexpected events around an open migration: a second FROZEN, a marker of another slot
    add_queue(corner[2], corner_node[2], 4);
    wait_commands();
    qm.node_stalled[corner_node[2]] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    void'(migrate(corner[2], 9'd9));
    wait_at_marker(corner[2]);
    raw_event(2, EV_FROZEN, corner[2], 16'h0123);
    raw_event(3, EV_MARKER, corner[2], qm.marker_base + 16'd40);
    raw_event(2, EV_FROZEN_EMPTY, corner[2], 16'h0000);
    tick(8);
    read_status(0, 0, data);
    release_marker(corner[2]);
    wait_migration(corner[2]);
    qm.hold_new_markers = 0;
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);
    settle();

    // completed count of one node past 64, the first count to set bit 13 of the node word
    step("72 migrations out of one node");
    for (int i = 0; i < 24; i++) begin
      round_queues.push_back(fresh_queue());
      add_queue(round_queues[i], 9'd400, 0);
    end
    wait_commands();
    for (int round = 0; round < 3; round++) begin
      foreach (round_queues[i])
        void'(migrate(round_queues[i], 9'd401));
      foreach (round_queues[i])
        wait_migration(round_queues[i]);
      foreach (round_queues[i])
        map_write(round_queues[i], 9'd400);
      wait_commands();
    end
    execute(OP_NODE_READ, 48'd400, data);
    if (model.node_completed[400] != 72)
      tb_fail($sformatf("node 400 has %0d completed migrations in the model, 72 were planned",
                        model.node_completed[400]));
    read_status(0, 0, data);

    // response backpressure with migrations and lookups running
    setup_queues(24, 8);
    qm.enq_percent   = 80;
    qm.deq_percent   = 90;
    qm.frozen_bias   = 30;
    qm.marker_delay_min = 20;
    qm.marker_delay_max = 200;
    lookup_list      = used_queues;
    lookup_percent   = 60;
    lookup_migrating_percent = 40;
    churn_list       = used_queues;
    churn_target     = 16;
    churn_on         = 1;
    cfg_out_percent  = 30;
    tick(1500);
    cfg_out_stop = 1;
    for (int i = 0; i < 6; i++)
      void'(send(OP_NODE_READ, 48'(500 + i), 1));
    tick(400);
    cfg_out_stop = 0;
    tick(800);
    cfg_out_percent = 100;
    settle();
    read_status(0, 0, data);
    status_after_migrate();
    slot_read_around_resume();
    random_phase(3000);
  endtask

  // ==========================================================================
  // Slot state seen by STATUS and SLOT_READ
  // ==========================================================================
  // Commands are executed in order, so a STATUS accepted after a MIGRATE that
  // is answered OK counts that slot, even in the first cycle that
  // cfg_in_ready allows.
  task automatic status_after_migrate();
    logic [11:0] q [5];
    logic [63:0] data;
    int          id;
    longint      migrate_cycle;
    restart("STATUS right after a MIGRATE, SLOT_READ around a RESUME");
    qm.node_stalled[410] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    for (int k = 0; k < 5; k++) begin
      q[k] = fresh_queue();
      add_queue(q[k], 9'd410, 3);
    end
    wait_commands();

    for (int k = 0; k < 5; k++) begin
      void'(migrate(q[k], 9'd411));
      if (k == 0) begin
        id = send(OP_STATUS_READ, '0, 0);
        while (beat_data.size() > 1)
          tick();
        migrate_cycle = beat_cycle;
      end else begin
        wait_sent();
        migrate_cycle = beat_cycle;
        tick(ACK_MIN_CYCLES - 2 + k);
        id = send(OP_STATUS_READ, '0, 0);
      end
      wait_response(id, data);
      $display("STATUS accepted %0d cycles after a MIGRATE: %0d open slots", beat_cycle - migrate_cycle, data[47:40]);
      if (int'(data[47:40]) != k + 1)
        tb_fail($sformatf("STATUS accepted %0d cycles after a MIGRATE answered OK reports %0d open slots, %0d are open",
                          beat_cycle - migrate_cycle, data[47:40], k + 1));
    end

    foreach (q[k]) begin
      release_marker(q[k]);
      wait_migration(q[k]);
    end
    read_status(0, 0, data);
  endtask

  // SLOT_DATA reports open and state of one cycle, and open is 1 exactly
  // while the state is not free. One SLOT_READ is accepted in each cycle from
  // the release's MARKER to a few cycles after its RESUME.
  logic [11:0]  slot_watch_queue;
  longint       slot_marker_cycle;
  longint       slot_resume_cycle;

  always @(posedge clk) begin
    for (int l = 2; l < 4; l++)
      if (ev_valid[l] && ev_kind[4*l +: 4] == EV_MARKER && ev_queue[12*l +: 12] == slot_watch_queue)
        slot_marker_cycle = longint'(cycle);
    if (rdr_notice_valid && rdr_notice_kind == NT_RESUME && rdr_notice_queue == slot_watch_queue)
      slot_resume_cycle = longint'(cycle);
  end

  task automatic slot_read_around_resume();
    logic [11:0] q;
    logic [63:0] data;
    int          slot;
    int          id;
    longint      read_cycle;
    longint      lead;
    bit          slot_open;
    int          state;
    int          ahead;
    ahead = 0;
    qm.node_stalled[412] = 1;
    for (int offset = 0; offset < 12; offset++) begin
      q = fresh_queue();
      add_queue(q, 9'd412, 3);
      wait_commands();
      void'(migrate(q, 9'd413));
      wait_at_marker(q);
      slot = model.slot_of(q);
      slot_watch_queue = q;
      tick(4);
      release_marker(q);
      tick(offset);
      id = send(OP_SLOT_READ, 48'(slot), 0);
      wait_sent();
      read_cycle = beat_cycle;
      wait_response(id, data);
      wait_migration(q);
      tick(4);
      slot_open = data[47];
      state     = int'(data[46:40]);
      lead      = slot_resume_cycle - read_cycle;
      $display("SLOT_READ of slot %0d accepted %0d cycles after the MARKER and %0d before the RESUME: open %0b state %0d",
               slot, read_cycle - slot_marker_cycle, lead, slot_open, state);
      if (lead > 0 && lead <= 5)
        ahead++;
      if (slot_open != (state != 0))
        tb_fail($sformatf("SLOT_READ accepted %0d cycles before the RESUME of its slot: open %0b with state %0d",
                          lead, slot_open, state));
      else if (lead < 0 && slot_open)
        tb_fail($sformatf("SLOT_READ accepted %0d cycles after the RESUME of its slot reports it open in state %0d",
                          -lead, state));
      else if (slot_open && (data[11:0] != q || data[24:16] != 9'd413))
        tb_fail($sformatf("SLOT_DATA of open slot %0d names queue %03h node %0d, expected %03h node 413",
                          slot, data[11:0], data[24:16], q));
      if (data[37:32] != 6'(slot))
        tb_fail($sformatf("SLOT_DATA names slot %0d, slot %0d was read", data[37:32], slot));
    end
    if (ahead == 0)
      tb_fail("no SLOT_READ was accepted in the 5 cycles before a RESUME");
    slot_watch_queue = '0;
    settle();
  endtask

  // ==========================================================================
  // Random migrations
  // ==========================================================================
  task automatic random_knobs();
    qm.enq_percent       = rnd_range(30, 100);
    qm.deq_percent       = rnd_range(50, 100);
    qm.frozen_bias       = rnd_range(0, 80);
    qm.report_delay_min  = 0;
    qm.report_delay_max  = rnd_range(0, 12);
    qm.marker_delay_min  = 0;
    qm.marker_delay_max  = rnd_range(0, 600);
    qm.lnk_stall_percent = rnd_range(0, 15);
    lookup_percent       = rnd_range(0, 100);
    lookup_migrating_percent = rnd_range(0, 80);
    cfg_out_percent      = rnd_range(40, 100);
    churn_target         = rnd_range(1, SLOTS);
  endtask

  task automatic random_phase(int length);
    logic [63:0] data;
    setup_queues(rnd_range(24, 80), rnd_range(2, 20));
    lookup_list = used_queues;
    churn_list  = used_queues;
    qm.lnk_budget = 900;
    qm.idle_decoys = 1;
    churn_on = 1;
    for (int elapsed = 0; elapsed < length; elapsed += 1000) begin
      random_knobs();
      tick(1000);
    end
    settle();
    read_status(0, 0, data);
  endtask

  task automatic test_random();
    restart("random migrations");
    random_phase(8000);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic traffic_start(int queues, int target);
    setup_queues(queues, 10);
    qm.enq_percent       = 100;
    qm.deq_percent       = 100;
    qm.frozen_bias       = 40;
    qm.marker_delay_min  = 30;
    qm.marker_delay_max  = 300;
    qm.lnk_stall_percent = 5;
    qm.lnk_budget        = 800;
    lookup_list              = used_queues;
    lookup_percent           = 100;
    lookup_migrating_percent = 40;
    cfg_out_percent          = 80;
    churn_list               = used_queues;
    churn_target             = target;
    churn_on                 = 1;
  endtask

  task automatic stop_churn();
    churn_on = 0;
    wait_sent();
  endtask

  task automatic rewrite_map();
    foreach (used_queues[i])
      map_write(used_queues[i], qm.q_node[used_queues[i]]);
    wait_commands();
  endtask

  logic [31:0] idcode_seen;

  task automatic read_idcode(output logic [31:0] value);
    logic [63:0] out;
    tap_logic_reset();
    tap_data('0, 32, out);
    value = out[31:0];
  endtask

  task automatic test_resets();
    logic [63:0] data;
    logic [31:0] idcode;
    logic [11:0] q;
    int          id;

    restart("core reset alone in mid-traffic");
    read_idcode(idcode_seen);
    if (idcode_seen != IDCODE)
      tb_fail($sformatf("IDCODE reads %08h, expected %08h", idcode_seen, IDCODE));
    traffic_start(48, 40);
    tick(1500);
    stop_churn();

    // a command and a lookup wait through the reset and go in the first ready cycle
    step("core reset with a MIGRATE waiting");
    qm.report_delay_min = 120;
    qm.report_delay_max = 120;
    q = used_queues[0];
    core_reset(RESET_MIN_CYCLES, 0);
    id = migrate(q, 9'd77, ST_NOT_READY);
    wait_response(id, data);
    if (model.purged)
      tb_fail("PURGED was reported before the NOT_READY check ran");
    while (!model.purged)
      tick();
    qm.report_delay_min = 0;
    qm.report_delay_max = 3;
    wait_ready();
    rewrite_map();
    churn_on = 1;
    tick(1000);
    stop_churn();

    // TAP reset alone in mid-traffic, then an IDCODE read in the first TAP cycles
    step("TAP reset alone in mid-traffic");
    churn_on = 1;
    tick(300);
    #(real'(rnd() % 17) * period_ns + 0.13 * period_ns);
    tap_reset_pin(20.0);
    tap_idle(1);
    tap_data('0, 32, data);
    if (data[31:0] != idcode_seen)
      tb_fail($sformatf("IDCODE after TAP reset %08h, expected %08h", data[31:0], idcode_seen));
    tick(500);
    stop_churn();

    // both resets at their minimum length from random states, released in either order
    for (int round = 0; round < 4; round++) begin
      step($sformatf("both resets, round %0d", round));
      churn_on = 1;
      tick(rnd_range(100, 700));
      stop_churn();
      fork
        core_reset(RESET_MIN_CYCLES, 0);
        begin
          #(real'(rnd() % 12) * period_ns + 0.13 * period_ns);
          tap_reset_pin(20.0);
        end
      join
      wait_ready();
      read_idcode(idcode);
      if (idcode != idcode_seen)
        tb_fail($sformatf("IDCODE after both resets %08h, expected %08h", idcode, idcode_seen));
    end

    // core reset alone at the minimum length
    step("core reset alone at its minimum length");
    churn_on = 1;
    tick(400);
    stop_churn();
    core_reset(RESET_MIN_CYCLES, 1);
    churn_on = 1;
    tick(800);

    // The pin falls a quarter period before a clk edge with every port busy
    step("core reset a quarter period before a clk edge");
    stop_churn();
    core_reset(RESET_MIN_CYCLES, 1, 0.75);
    rewrite_map();
    churn_on = 1;
    tick(800);

    // In scan mode the pin reset bypasses the synchronizer and must still
    // close every port at once. Scan mode ends while the pin is still low.
    step("core reset from the pin in scan mode");
    stop_churn();
    scan_mode = 1;
    tick(3);
    #(period_ns * (0.1 + 0.1 * real'(rnd() % 5)));
    rst_n = 0;
    #(period_ns * real'(RESET_MIN_CYCLES));
    scan_mode = 0;
    #(period_ns * 2.0);
    rst_n = 1;
    wait_ready();
    churn_on = 1;
    tick(800);
    settle();
    read_status(0, 0, data);
    reset_in_transfer();
  endtask
  // ==========================================================================
  // Link-memory stalls (R8)
  // ==========================================================================
  // Opens four migrations whose markers stay held, so both enqueue lanes redirect every cycle.
  // Migrations opened first without enqueues push the loaded ones to higher slots.
  logic [11:0]  load_queues [$];

  // Migrations of new queues of four cells each wait at their markers
  logic [11:0]  marker_queues [$];

  task automatic open_at_markers(int count, logic [8:0] node_old, logic [8:0] node_new);
    marker_queues.delete();
    for (int i = 0; i < count; i++) begin
      marker_queues.push_back(fresh_queue());
      add_queue(marker_queues[i], node_old, 4);
    end
    wait_commands();
    qm.node_stalled[node_old] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    foreach (marker_queues[i])
      void'(migrate(marker_queues[i], node_new));
    foreach (marker_queues[i])
      wait_at_marker(marker_queues[i]);
  endtask

  task automatic redirect_load_start(logic [8:0] node_old, logic [8:0] node_new, int quiet_slots = 0);
    open_at_markers(quiet_slots + 4, node_old, node_new);
    load_queues.delete();
    qm.enqueue_clear();
    for (int i = quiet_slots; i < quiet_slots + 4; i++) begin
      load_queues.push_back(marker_queues[i]);
      qm.enqueue_add(marker_queues[i]);
    end
    qm.frozen_bias = 0;
    qm.enq_percent = 100;
  endtask

  task automatic link_script(int length, logic [1:0] ready);
    qm.lnk_script_len.push_back(length);
    qm.lnk_script_val.push_back(ready);
  endtask

  task automatic wait_script();
    while (qm.lnk_script_len.size() > 0)
      tick();
  endtask

  // Two migrations wait at their markers with FROZEN reported and two cells
  // held each, so every later enqueue of either queue is a journal record.
  task automatic two_held_queues(logic [8:0] node_old, logic [8:0] node_new);
    open_at_markers(2, node_old, node_new);
    load_queues = marker_queues;
    qm.enqueue_clear();
    qm.enq_percent = 0;
    for (int i = 0; i < 2; i++) begin
      enqueue_both(load_queues[0], load_queues[1]);
      tick();
    end
    tick(20);
  endtask

  function automatic void enqueue_both(logic [11:0] lane0, logic [11:0] lane1);
    qm.enq_force_valid[0] = 1;
    qm.enq_force_queue[0] = lane0;
    qm.enq_force_valid[1] = 1;
    qm.enq_force_queue[1] = lane1;
  endfunction

  // ==========================================================================
  // Link ports at two records a cycle
  // ==========================================================================
  // While records wait, every ready port must be offered a write, so the
  // backlog grows only by the ready-low port-cycles. The records on their way
  // from the verdict to the ports are below the threshold.
  localparam int OFFER_BACKLOG = 64;

  bit           offer_watch;
  int           offer_low;
  int           offer_ready;
  int           offer_taken;
  int           offer_missed;
  int           backlog_peak;

  always @(posedge clk)
    if (offer_watch) begin
      offer_low += 2 - $countones(lnk_ready);
      if (model.links_owed() > backlog_peak)
        backlog_peak = model.links_owed();
      if (model.links_owed() >= OFFER_BACKLOG)
        for (int p = 0; p < 2; p++)
          if (lnk_ready[p]) begin
            offer_ready++;
            if (lnk_valid[p])
              offer_taken++;
            else
              offer_missed++;
          end
    end

  function automatic void offer_start();
    offer_low    = 0;
    offer_ready  = 0;
    offer_taken  = 0;
    offer_missed = 0;
    backlog_peak = 0;
    offer_watch  = 1;
  endfunction

  task automatic offer_end(string pattern);
    int waited;
    waited = 0;
    while (model.links_owed() >= OFFER_BACKLOG && waited < 4000) begin
      tick();
      waited++;
    end
    offer_watch = 0;
    $display("links, %s: %0d ready-low port-cycles, %0d ready port-cycles with records waiting, %0d writes accepted, backlog up to %0d",
             pattern, offer_low, offer_ready, offer_taken, backlog_peak);
    if (offer_missed > 0)
      tb_fail($sformatf("links, %s: %0d of %0d ready port-cycles with records waiting had no write",
                        pattern, offer_missed, offer_ready));
    if (backlog_peak > offer_low + OFFER_BACKLOG)
      tb_fail($sformatf("links, %s: backlog reached %0d link writes after %0d ready-low port-cycles",
                        pattern, backlog_peak, offer_low));
  endtask

  task automatic link_stream_periodic();
    restart("two records a cycle, link port 0 low every third cycle");
    two_held_queues(9'd80, 9'd81);
    for (int i = 0; i < 1400; i++)
      link_script(1, (i % 3 == 0) ? 2'b10 : 2'b11);
    offer_start();
    for (int i = 0; i < 1400; i++) begin
      enqueue_both(load_queues[0], load_queues[1]);
      tick();
    end
    offer_end("port 0 low every third cycle");
    settle();
  endtask

  // Each port is low in 20% of cycles at random, up to 950 port-cycles.
  task automatic link_stream_random();
    restart("two records a cycle, each link port ready in 80% of cycles");
    two_held_queues(9'd82, 9'd83);
    qm.lnk_budget        = LINK_STALL_BUDGET - 10;
    qm.lnk_stall_percent = 20;
    offer_start();
    for (int i = 0; i < 6000 && link_low_interval < qm.lnk_budget - 2; i++) begin
      enqueue_both(load_queues[0], load_queues[1]);
      tick();
    end
    qm.lnk_stall_percent = 0;
    offer_end("each port ready in 80% of cycles");
    settle();
  endtask

  // Beyond the budget the journal fills and redirected cells are lost. The
  // enqueues stop while it is still full, so the last held cells of both
  // queues are lost, and each HANDOFF must name the last held cell that was
  // kept. The new node stays stalled until every list has been walked.
  task automatic link_overflow_hold_tail();
    logic [63:0] data;
    logic [11:0] q [2];
    int          waited;
    bit          intact;
    restart("journal overflow with the last held cells lost");
    link_over_budget = 1;
    model.errors_allowed     = 1;
    model.silent_link_errors = 1;
    model.links_lossy        = 1;
    two_held_queues(9'd84, 9'd85);
    q[0] = load_queues[0];
    q[1] = load_queues[1];
    qm.node_stalled[85] = 1;
    link_script(700, 2'b00);
    for (int i = 0; i < 640; i++) begin
      enqueue_both(q[0], q[i % 2]);
      tick();
    end
    tick(10);

    // markers, then enqueues linked at each hold tail
    release_marker(q[0], 0);
    release_marker(q[1], 1);
    waited = 0;
    while ((model.q_redirect[q[0]] >= 0 || model.q_redirect[q[1]] >= 0) && waited < 100) begin
      tick();
      waited++;
    end
    for (int i = 0; i < 16; i++) begin
      enqueue_both(q[0], q[1]);
      tick();
    end
    wait_script();
    wait_migration(q[0]);
    wait_migration(q[1]);
    tick(20);

    model.flags_expected[FL_OVERFLOW] = 1;
    read_status(-1, -1, data);
    expect_error_packet(MEM_JOURNAL, ERR_OVERFLOW, 0);
    if (model.lost_cells.size() == 0)
      tb_fail("journal overflow: no held cell was lost, the stall did not fill the journal");
    foreach (model.lost_cells[i])
      qm.forget_cell(model.lost_cells[i]);
    intact = qm.list_intact(q[0]);
    intact = qm.list_intact(q[1]) && intact;
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);
    link_over_budget = 0;
    if (intact)
      settle();
  endtask

  task automatic test_links();
    logic [63:0] data;
    int          waited;
    restart("R8: longest stall on both ports at full redirected load");
    redirect_load_start(9'd90, 9'd91);
    tick(20);
    link_script(LINK_STALL_BUDGET / 2, 2'b00);
    wait_script();
    tick(200);
    read_status(0, 0, data);
    settle();

    restart("R8: repeated stalls at full redirected load");
    redirect_load_start(9'd92, 9'd93);
    tick(20);
    for (int i = 0; i < 12; i++) begin
      link_script(LINK_STALL_BUDGET / 24, 2'b00);
      link_script(LINK_STALL_BUDGET / 24, 2'b11);
    end
    wait_script();
    tick(200);
    read_status(0, 0, data);
    settle();

    restart("R8: one port stalled for the whole budget");
    redirect_load_start(9'd94, 9'd95);
    tick(20);
    link_script(LINK_STALL_BUDGET, 2'b10);
    wait_script();
    tick(200);
    read_status(0, 0, data);
    settle();
    if (link_low_worst < LINK_STALL_BUDGET)
      tb_fail($sformatf("one-port stall used %0d port-cycles of the budget, planned %0d",
                        link_low_worst, LINK_STALL_BUDGET));

    link_stream_periodic();
    link_overflow_hold_tail();
    link_stream_random();

    // Beyond the budget the journal overflows, the flag sticks and an ERROR
    // packet is sent. Every slot is open, and lane 0 names slots 0 to 15 and
    // lane 1 slots 16 to 31 in turn, so every slot loses records.
    restart("R8: stall beyond the budget");
    link_over_budget = 1;
    redirect_load_start(9'd96, 9'd97, SLOTS - 4);
    qm.enq_percent = 0;
    model.errors_allowed = 1;
    model.silent_link_errors = 1;
    model.links_lossy = 1;
    link_script(800, 2'b00);
    for (int i = 0; i < 800; i++) begin
      qm.enq_force_valid[0] = 1;
      qm.enq_force_queue[0] = model.sl_queue[i % 16];
      qm.enq_force_valid[1] = 1;
      qm.enq_force_queue[1] = model.sl_queue[16 + (i % 16)];
      tick();
    end
    wait_script();
    tick(100);
    model.flags_expected[FL_OVERFLOW] = 1;
    read_status(-1, -1, data);
    waited = 0;
    while (!error_packet_seen(ERR_OVERFLOW) && waited < 2000) begin
      tick();
      waited++;
    end
    if (!error_packet_seen(ERR_OVERFLOW, MEM_JOURNAL, 0))
      tb_fail("no ERROR packet for the journal overflow, naming journal0 with address 0");
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);
    read_status(-1, -1, data);

    // Each record lost to the overflow must still be paid off in its own
    // slot's count, or that slot never releases. The new node stays stalled,
    // because the lost cells left holes in the holding chains.
    step("every slot releases after the overflow");
    qm.node_stalled[97] = 1;
    foreach (used_queues[i])
      qm.q_marker_hold[used_queues[i]] = 0;
    waited = 0;
    while ((model.open_slots() > 0 || model.dones_due() > 0) && waited < 4000) begin
      tick();
      waited++;
    end
    for (int s = 0; s < SLOTS; s++)
      if (model.slot_open(s))
        tb_fail($sformatf("slot %0d (queue %03h) never released after the journal overflow", s, model.sl_queue[s]));
    if (model.dones_due() > 0)
      tb_fail($sformatf("%0d DONE packets missing after the journal overflow", model.dones_due()));
    restart("random migrations after the link tests");
    model.errors_allowed = 0;
    model.silent_link_errors = 0;
    random_phase(6000);
  endtask

  function automatic bit error_packet_seen(logic [3:0] kind, int memory = -1, int address = -1);
    foreach (model.error_packets[i])
      if (model.error_packets[i][63:56] == PK_ERROR && model.error_packets[i][43:40] == kind
          && (memory < 0 || int'(model.error_packets[i][47:44]) == memory)
          && (address < 0 || int'(model.error_packets[i][15:0]) == address))
        return 1;
    return 0;
  endfunction
  // ==========================================================================
  // Memory errors, planted through the macro models' plusargs
  // ==========================================================================
  string        fault_memory;
  int           fault_row;
  logic [255:0] fault_mask;
  int           fault_kind;
  bit           fault_planted;

  function automatic void read_fault_plusargs();
    fault_planted = $value$plusargs("fault_mem=%s", fault_memory);
    if (!$value$plusargs("fault_addr=%d", fault_row))
      fault_row = 0;
    if (!$value$plusargs("fault_mask=%h", fault_mask))
      fault_mask = '0;
    if (!$value$plusargs("fault_kind=%d", fault_kind))
      fault_kind = 0;
  endfunction

  function automatic int memory_index(string name);
    for (int i = 0; i < MEMORIES; i++)
      if (name == memory_name(i))
        return i;
    return -1;
  endfunction

  // The word that a read of the faulty row returns for a stored word.
  function automatic logic [63:0] faulty(logic [63:0] stored, logic [63:0] mask);
    case (fault_kind)
      0:       return stored ^ mask;
      1:       return stored & ~mask;
      default: return stored | mask;
    endcase
  endfunction

  function automatic int map_class(logic [8:0] node, int entry);
    logic [63:0] word;
    logic [63:0] mask;
    word = hsiao_encode({48'b0, node}, 26, 6);
    mask = {32'b0, fault_mask[32*entry +: 32]};
    return hsiao_class(faulty(word, mask) & 64'hFFFF_FFFF, 26, 6);
  endfunction

  function automatic int node_class(int open, int completed);
    logic [63:0] word;
    word = hsiao_encode({30'b0, 20'(completed), 7'(open)}, 27, 7);
    return hsiao_class(faulty(word, {30'b0, fault_mask[33:0]}) & 64'h3_FFFF_FFFF, 27, 7);
  endfunction

  task automatic expect_counts(int corrected_min, int uncorrectable_min);
    logic [63:0] data;
    if (uncorrectable_min > 0)
      model.flags_expected[FL_UNCORRECTABLE] = 1;
    read_status(-1, -1, data);
    if (int'(data[39:32]) < corrected_min)
      tb_fail($sformatf("corrected error count %0d, expected at least %0d", data[39:32], corrected_min));
    if (int'(data[31:24]) < uncorrectable_min)
      tb_fail($sformatf("uncorrectable error count %0d, expected at least %0d", data[31:24], uncorrectable_min));
    if (uncorrectable_min == 0 && data[31:24] != 0)
      tb_fail($sformatf("uncorrectable error count %0d, expected 0", data[31:24]));
  endtask

  task automatic expect_error_packet(int memory, logic [3:0] kind, int address = -1);
    int waited;
    waited = 0;
    while (!error_packet_seen(kind, memory, address) && waited < 2000) begin
      tick();
      waited++;
    end
    if (!error_packet_seen(kind, memory, address))
      tb_fail($sformatf("no ERROR packet of kind %0d for memory %0d address %0h", kind, memory, address));
  endtask

  // Every ERROR packet names the faulty memory.
  function automatic void check_error_sources(int memory);
    foreach (model.error_packets[i])
      if (model.error_packets[i][63:56] == PK_ERROR
          && int'(model.error_packets[i][47:44]) != memory)
        tb_fail($sformatf("ERROR packet %016h names memory %0d, the fault is in memory %0d",
                          model.error_packets[i], model.error_packets[i][47:44], memory));
  endfunction

  // Error counters as they stand, without a check.
  task automatic error_counts(output int corrected, output int uncorrectable);
    logic [63:0] data;
    execute(OP_STATUS_READ, '0, data, 0, -1, '0, '0);
    corrected     = int'(data[39:32]);
    uncorrectable = int'(data[31:24]);
  endtask

  // Every lookup of an entry with an error is counted once, apart from the command reads.
  task automatic lookup_errors(logic [11:0] q, int cls);
    int     corrected [2];
    int     uncorrectable [2];
    longint answered;
    int     expected;
    tick(4);
    error_counts(corrected[0], uncorrectable[0]);
    answered = model.lookups_done;
    lookup_list.delete();
    lookup_list.push_back(q);
    lookup_percent = 100;
    tick(3);
    lookup_percent = 0;
    tick(12);
    answered = model.lookups_done - answered;
    if (answered == 0)
      tb_fail($sformatf("no lookup of queue %03h was answered", q));
    error_counts(corrected[1], uncorrectable[1]);
    expected = corrected[0] + ((cls == 1) ? int'(answered) : 0);
    if (corrected[1] != ((expected > 255) ? 255 : expected))
      tb_fail($sformatf("%0d lookups of queue %03h with a corrected entry moved the corrected count from %0d to %0d",
                        answered, q, corrected[0], corrected[1]));
    expected = uncorrectable[0] + ((cls == 2) ? int'(answered) : 0);
    if (uncorrectable[1] != ((expected > 255) ? 255 : expected))
      tb_fail($sformatf("%0d lookups of queue %03h with entry class %0d moved the uncorrectable count from %0d to %0d",
                        answered, q, cls, uncorrectable[0], uncorrectable[1]));
  endtask

  task automatic memory_map(int bank);
    logic [11:0] q;
    logic [63:0] data;
    int          corrected;
    int          uncorrectable;
    int          cls;
    logic [8:0]  node;
    corrected     = 0;
    uncorrectable = 0;
    lookup_percent = 0;
    for (int entry = 0; entry < 4; entry++) begin
      q = 12'(fault_row << 4) | 12'(entry << 2) | 12'(bank);
      take_queue(q);
      for (int pick = 0; pick < 3; pick++) begin
        // a node value for each outcome the fault allows
        node = 9'(rnd());
        for (int attempt = 0; attempt < 512; attempt++) begin
          if (map_class(node, entry) == pick)
            break;
          node = node + 9'd37;
        end
        cls = map_class(node, entry);
        void'(send(OP_MAP_WRITE, {23'b0, node, 4'b0, q}, 0, ST_OK, '0, '0));
        wait_commands();
        model.map_node[q]  = node;
        model.map_mig[q]   = 0;
        model.map_fault[q] = cls;
        qm.q_node[q] = node;
        execute(OP_MAP_READ, {36'b0, q}, data);
        lookup_errors(q, cls);
        if (cls == 2) begin
          execute(OP_MIGRATE, {23'b0, node + 9'd1, 4'b0, q}, data, 1, ST_UNCORRECTABLE);
          uncorrectable++;
          expect_error_packet(bank, ERR_UNCORRECTABLE, int'(q));
        end
        if (cls == 1)
          corrected++;
      end
    end
    expect_counts(corrected, uncorrectable);
  endtask

  task automatic memory_node(int bank);
    logic [8:0]  node;
    logic [11:0] q [8];
    logic [11:0] healthy;
    logic [63:0] data;
    int          depth;
    int          extra;
    int          corrected;
    int          uncorrectable;
    node = 9'(fault_row << 1) | 9'(bank);
    corrected     = 0;
    uncorrectable = 0;
    qm.node_stalled[node] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    model.node_fault[node] = node_class(0, 0);
    execute(OP_NODE_READ, 48'(node), data);
    if (model.node_fault[node] == 1)
      corrected++;
    if (model.node_fault[node] == 2) begin
      // the word is bad from the start: the migration proceeds, the count is left alone
      uncorrectable++;
      expect_error_packet(7 + bank, ERR_UNCORRECTABLE, int'(node));
      q[0] = fresh_queue();
      add_queue(q[0], node, 2);
      wait_commands();
      void'(migrate(q[0], node + 9'd1));
      // The read follows the skipped increment closely enough to take its
      // forwarded result, which must keep the word's uncorrectable state.
      void'(send(OP_NODE_READ, 48'(node)));
      wait_at_marker(q[0]);
      execute(OP_NODE_READ, 48'(node), data);
      release_marker(q[0]);
      wait_migration(q[0]);

      // A read must keep the uncorrectable state also when it forwards from
      // the older of the two held results, that is, when the decrement of a
      // healthy node issues between the skipped increment and the read. The
      // healthy queue's marker is released at each offset after the MIGRATE
      // beat is taken, which moves that decrement from ahead of the
      // increment to behind the read.
      qm.node_stalled[node + 9'd2] = 1;
      for (int offset = 0; offset <= 15; offset++) begin
        healthy = fresh_queue();
        add_queue(healthy, node + 9'd2, 2);
        q[0] = fresh_queue();
        add_queue(q[0], node, 2);
        wait_commands();
        void'(migrate(healthy, node + 9'd3));
        wait_at_marker(healthy);
        void'(migrate(q[0], node + 9'd1));
        void'(send(OP_NODE_READ, 48'(node)));
        for (int waited = 0; waited < 100 && beat_data.size() > 1; waited++)
          tick();
        tick(offset);
        release_marker(healthy);
        wait_migration(healthy);
        wait_at_marker(q[0]);
        release_marker(q[0]);
        wait_migration(q[0]);
      end
      expect_counts(corrected, uncorrectable);
      settle();
      return;
    end

    // open and release as many migrations as keep every word on the way correctable
    depth = 0;
    for (int k = 1; k <= 4; k++) begin
      bit usable;
      usable = 1;
      for (int j = 0; j <= k; j++)
        if (node_class(j, 0) == 2 || node_class(k - j, j) == 2)
          usable = 0;
      if (!usable)
        break;
      depth = k;
    end
    for (int k = 0; k < depth; k++) begin
      q[k] = fresh_queue();
      add_queue(q[k], node, 2);
      wait_commands();
      void'(migrate(q[k], node + 9'd1));
      wait_at_marker(q[k]);
      model.node_fault[node] = node_class(k + 1, 0);
      execute(OP_NODE_READ, 48'(node), data);
      if (model.node_fault[node] == 1)
        corrected++;
    end
    for (int k = 0; k < depth; k++) begin
      release_marker(q[k]);
      wait_migration(q[k]);
      tick(10);
      model.node_fault[node] = node_class(depth - k - 1, k + 1);
      execute(OP_NODE_READ, 48'(node), data);
      if (model.node_fault[node] == 1)
        corrected++;
    end
    expect_counts(corrected, 0);
    $display("node fault: %0d migrations out of the faulty node with correctable words", depth);

    // open until the word turns uncorrectable, then one more that must still proceed
    extra = 0;
    for (int k = 1; k <= 6 && extra == 0; k++)
      if (node_class(k, depth) == 2)
        extra = k;
    if (extra == 0) begin
      settle();
      return;
    end
    for (int k = 0; k <= extra; k++) begin
      q[k] = fresh_queue();
      add_queue(q[k], node, 2);
      wait_commands();
      void'(migrate(q[k], node + 9'd1));
      wait_at_marker(q[k]);
      if (k == extra - 1) begin
        model.node_fault[node] = 2;
        execute(OP_NODE_READ, 48'(node), data);
        uncorrectable++;
        expect_error_packet(7 + bank, ERR_UNCORRECTABLE, int'(node));
      end
    end
    expect_counts(corrected, uncorrectable);
    $display("node fault: word uncorrectable after %0d more migrations", extra);
    settle();
  endtask

  task automatic memory_context();
    logic [11:0] q [SLOTS];
    logic [63:0] data;
    logic [63:0] mask;
    int          worst;
    bit          known;
    int          cls;
    // codewords 1 to 3 hold zero data; codeword 0 is known only for a data-independent fault
    worst = 0;
    known = 1;
    for (int k = 0; k < 4; k++) begin
      mask = fault_mask[64*k +: 64];
      if (k == 0 && fault_kind != 0 && mask != '0 && mask != '1)
        known = 0;
      cls = hsiao_class(faulty(hsiao_encode('0, 57, 7), mask), 57, 7);
      if (k == 0 && fault_kind != 0 && mask == '1)
        cls = 2;
      if (cls > worst)
        worst = cls;
    end
    $display("context fault: worst class %0d%s", worst, known ? "" : " (codeword 0 depends on data)");
    if (known && worst == 2)
      model.context_fault_slot = fault_row;
    qm.node_stalled[110] = 1;
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    for (int i = 0; i < SLOTS; i++) begin
      q[i] = fresh_queue();
      qm.add_queue(q[i], 9'd110, 2, 1, 0);
      map_write(q[i], 9'd110);
    end
    wait_commands();
    for (int i = 0; i < SLOTS; i++)
      void'(migrate(q[i], 9'd111));
    for (int i = 0; i < SLOTS; i++)
      wait_at_marker(q[i]);
    execute(OP_SLOT_READ, 48'(fault_row), data);
    execute(OP_SLOT_READ, 48'((fault_row + 1) % SLOTS), data);
    if (known) begin
      if (worst == 2)
        expect_error_packet(4, ERR_UNCORRECTABLE, fault_row);
      expect_counts(worst == 1 ? 1 : 0, worst == 2 ? 1 : 0);
    end
    settle();
  endtask

  // Class of the faulty journal row when it holds two records, or one. Only
  // the valid bits (22 and 45) and the zero bits 56:46 are known for a
  // stuck-at fault, so a mask elsewhere gives -1.
  function automatic int journal_class(bit two_records);
    logic [63:0] mask;
    logic [63:0] known;
    logic [63:0] value;
    int          flips;
    mask = fault_mask[63:0];
    if (fault_kind == 0)
      return hsiao_class(hsiao_encode('0, 57, 7) ^ mask, 57, 7);
    if (mask == '1)
      return 2;
    known = 64'h01FF_E000_0040_0000;
    value = 64'h0000_0000_0040_0000;
    value[45] = two_records;
    if ((mask & ~known) != '0)
      return -1;
    if (fault_kind == 1)
      flips = $countones(mask & value);
    else
      flips = $countones(mask & known & ~value);
    return (flips > 2) ? -1 : flips;
  endfunction

  task automatic memory_journal(int macro);
    int two;
    int one;
    int rows;
    two  = journal_class(1);
    one  = journal_class(0);
    rows = 2 * fault_row + macro;
    $display("journal fault: journal row %0d, class %0d with two records a row, %0d with one", rows, two, one);
    if (two < 0 || one < 0) begin
      tb_fail("journal fault not predictable: a stuck-at mask must stay on bits 22 and 45 to 56");
      return;
    end

    // rows of two records, both lanes redirected in every cycle
    redirect_load_start(9'd120, 9'd121);
    link_script(rows + 40, 2'b00);
    wait_script();
    qm.enq_percent = 0;
    tick(100);
    if (two == 2) begin
      journal_fatal(macro);
      return;
    end
    expect_counts(two, 0);
    settle();
    if (one != 2)
      return;

    // rows of one record, written from the first journal row again after a core reset
    restart("journal rows of one record");
    model.errors_allowed = 1;
    redirect_load_start(9'd122, 9'd123);
    qm.enq_percent = 0;
    link_script(rows + 60, 2'b00);
    for (int i = 0; i < rows + 60; i++) begin
      qm.enq_force_valid[0] = 1;
      qm.enq_force_queue[0] = load_queues[i % 4];
      tick();
    end
    wait_script();
    tick(100);
    journal_fatal(macro);
  endtask

  // Uncorrectable row: fatal, reported with the slots, and no release until the core reset.
  task automatic journal_fatal(int macro);
    logic [63:0] data;
    int          waited;
    model.errors_allowed = 1;
    model.silent_link_errors = 1;
    model.live_enable = 0;
    expect_error_packet(MEM_JOURNAL + macro, ERR_FATAL, fault_row);
    check_fatal_packet();
    model.flags_expected[FL_UNCORRECTABLE] = 1;
    model.flags_expected[FL_FATAL] = 1;
    foreach (used_queues[i])
      qm.q_marker_hold[used_queues[i]] = 0;
    waited = model.done_count;
    tick(1500);
    if (model.done_count != waited)
      tb_fail("a migration released after the journal fatal error");
    expect_counts(0, 1);
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);
    read_status(-1, -1, data);
    if (data[FL_FATAL] != 1)
      tb_fail("CLEAR_ERRORS cleared the journal fatal flag");
    core_reset(RESET_MIN_CYCLES, 1);
    model.errors_allowed = 0;
    model.silent_link_errors = 0;
    model.live_enable = 1;
    read_status(0, 0, data);
    settle();
  endtask

  // Second beat of the fatal ERROR: the slots that had records outstanding.
  function automatic void check_fatal_packet();
    logic [63:0] slots;
    slots = '0;
    for (int s = 0; s < SLOTS; s++)
      if (model.slot_open(s))
        slots[s] = 1;
    foreach (model.error_packets[i])
      if (model.error_packets[i][63:56] == PK_ERROR && model.error_packets[i][43:40] == ERR_FATAL) begin
        if (i + 1 >= model.error_packets.size())
          tb_fail("journal fatal ERROR packet has no second beat");
        else if ((model.error_packets[i+1] & ~slots) != '0 || model.error_packets[i+1] == '0)
          tb_fail($sformatf("journal fatal ERROR names slots %016h, open slots are %016h",
                            model.error_packets[i+1], slots));
        return;
      end
  endfunction

  task automatic test_memory();
    int index;
    read_fault_plusargs();
    if (!fault_planted) begin
      tb_fail("test=memory needs +fault_mem");
      return;
    end
    index = memory_index(fault_memory);
    $display("memory fault: %s row %0d kind %0d mask %0h", fault_memory, fault_row, fault_kind, fault_mask);
    model.errors_allowed = 1;
    case (index)
      0, 1, 2, 3: memory_map(index);
      4:          memory_context();
      5, 6:       memory_journal(index - 5);
      7, 8:       memory_node(index - 7);
      default:    tb_fail({"unknown memory ", fault_memory});
    endcase
    foreach (model.error_packets[i])
      $display("ERROR packet beat %016h", model.error_packets[i]);
    check_error_sources(index);
    bist_fault(index);
  endtask
  // ==========================================================================
  // Memory BIST through the TAP
  // ==========================================================================
  function automatic logic [127:0] ctrl_word(bit run, logic [8:0] mask);
    return 128'({mask, run});
  endfunction

  function automatic bit status_done(logic [127:0] status);
    return status[0];
  endfunction

  function automatic bit status_refused(logic [127:0] status);
    return status[1];
  endfunction

  function automatic bit status_fail(logic [127:0] status, int macro);
    return status[2 + 9*macro];
  endfunction

  function automatic int status_address(logic [127:0] status, int macro);
    return int'(status[3 + 9*macro +: 8]);
  endfunction

  event         update_dr;
  bit           bist_ports_closed;

  // Ports stay closed while BIST owns the macros.
  always @(posedge clk)
    if (bist_ports_closed && (cfg_in_ready || map_req_ready))
      tb_fail("configuration or lookup port ready while BIST runs");

  task automatic tap_write_ctrl(bit run, logic [8:0] mask);
    bit           tdo;
    tap_instruction(IR_MBIST_CTRL);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < CTRL_LENGTH; i++)
      tap_step(i == CTRL_LENGTH - 1, ctrl_word(run, mask)[i], tdo);
    tap_step(1, 0, tdo);
    @(negedge jtag_tck);
    -> update_dr;
    jtag_tms = 0;
    @(posedge jtag_tck);
  endtask

  task automatic tap_read_status(output logic [127:0] status);
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_status(status);
  endtask

  // Capture and shift of MBIST_STATUS, from Run-Test/Idle back to it.
  task automatic tap_scan_status(output logic [127:0] status);
    bit          tdo;
    status = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < STATUS_LENGTH; i++) begin
      tap_step(i == STATUS_LENGTH - 1, 0, tdo);
      status[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic wait_bist_done(output logic [127:0] status, input int limit_polls = 20);
    for (int poll = 0; poll < limit_polls; poll++) begin
      tap_read_status(status);
      if (status_done(status))
        return;
    end
    tb_fail("BIST never reported done");
  endtask

  longint       update_dr_cycle;
  longint       lookup_cycle;
  longint       bist_update_cycle;

  always @(update_dr)
    update_dr_cycle = longint'(cycle);

  always @(posedge clk)
    if (map_req_valid && map_req_ready)
      lookup_cycle = longint'(cycle);

  // Last stretch of the lookup port at 0
  longint       lookup_shut_cycle;
  longint       lookup_shut_length;
  bit           lookup_open;

  always @(posedge clk) begin
    if (map_req_ready === 1'b1 && !lookup_open)
      lookup_shut_length = longint'(cycle) - lookup_shut_cycle;
    if (map_req_ready !== 1'b1 && lookup_open)
      lookup_shut_cycle = longint'(cycle);
    lookup_open = map_req_ready === 1'b1;
  end

  // Starts BIST with the engine idle and checks that the ports stay closed
  // for the whole March. With lookups set, the lookup driver keeps going
  // through the Update-DR until BIST has closed the port.
  task automatic bist_run(logic [8:0] mask, output logic [127:0] status, input bit lookups = 0);
    int waited;
    stop_churn();
    qm.enq_percent = 0;
    if (!lookups)
      lookup_percent = 0;
    tap_logic_reset();
    tap_write_ctrl(1, mask);
    bist_update_cycle = update_dr_cycle;
    model.bist_lanes = 1;
    tick(8);
    lookup_percent = 0;
    if (lookups) begin
      $display("last lookup accepted %0d cycles after the Update-DR that set run",
               lookup_cycle - bist_update_cycle);
      if (lookup_cycle < bist_update_cycle)
        tb_fail("no lookup was accepted between the Update-DR that set run and the BIST start");
    end
    bist_ports_closed = 1;
    tick(BIST_BUSY_CYCLES - 20);
    bist_ports_closed = 0;
    waited = 0;
    while (!cfg_in_ready && waited < 2 * MARCH_CYCLES) begin
      tick();
      waited++;
    end
    if (!cfg_in_ready)
      tb_fail("ports not ready after BIST");
    else if (waited < INIT_CYCLES - 50)
      tb_fail($sformatf("ports ready %0d cycles after the March, initialisation takes %0d", waited, INIT_CYCLES));

    // The port closes for the settling, March, drain and hand-back, and
    // opens again once the tables have been written.
    if (!lookup_open || lookup_shut_cycle < bist_update_cycle)
      tb_fail("lookup port not closed and opened again by the BIST run");
    else if (lookup_shut_length != longint'(BIST_SHUT_CYCLES))
      tb_fail($sformatf("lookup port closed for %0d cycles by a BIST run, expected %0d",
                        lookup_shut_length, BIST_SHUT_CYCLES));
    model.bist_lanes = 0;
    model.tables_initialised();
    wait_bist_done(status);
    tap_write_ctrl(0, mask);
  endtask

  task automatic check_bist(logic [127:0] status, logic [8:0] mask, int faulty_macro, int faulty_row);
    for (int m = 0; m < MEMORIES; m++) begin
      bit expect_fail;
      expect_fail = mask[m] && m == faulty_macro;
      if (status_fail(status, m) != expect_fail)
        tb_fail($sformatf("BIST reports macro %s %s, expected %s", memory_name(m),
                          status_fail(status, m) ? "failing" : "passing", expect_fail ? "failing" : "passing"));
      if (status_address(status, m) != (expect_fail ? faulty_row : 0))
        tb_fail($sformatf("BIST reports row %0d for %s, expected %0d",
                          status_address(status, m), memory_name(m), expect_fail ? faulty_row : 0));
    end
    if (!status_done(status) || status_refused(status))
      tb_fail($sformatf("BIST status done %0b refused %0b after a run", status_done(status), status_refused(status)));
  endtask

  task automatic tap_registers_check();
    logic [63:0] out;
    tap_logic_reset();
    tap_data('0, 32, out);
    if (out[31:0] != IDCODE)
      tb_fail($sformatf("IDCODE reads %08h, expected %08h", out[31:0], IDCODE));
    tap_instruction(IR_BYPASS);
    tap_data(64'hA5, 8, out);
    if (out[7:0] != 8'h4A)
      tb_fail($sformatf("BYPASS shifts %02h out for A5 in, expected 4A", out[7:0]));
    tap_instruction(IR_IDCODE);
    tap_data('0, 32, out);
    if (out[31:0] != IDCODE)
      tb_fail($sformatf("IDCODE instruction reads %08h, expected %08h", out[31:0], IDCODE));
    tap_instruction(IR_BYPASS);
    tap_data(64'hA5, 8, out);
    if (out[7:0] != 8'h4A)
      tb_fail($sformatf("BYPASS shifts %02h out for A5 in, expected 4A", out[7:0]));
    tap_instruction(4'b0011);
    tap_data(64'h3C, 8, out);
    if (out[7:0] != 8'h78)
      tb_fail($sformatf("unused instruction shifts %02h out for 3C in, expected bypass 78", out[7:0]));
    tap_write_ctrl(0, 9'h155);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'(ctrl_word(0, 9'h155)), CTRL_LENGTH, out);
    if (out[CTRL_LENGTH-1:0] != ctrl_word(0, 9'h155)[CTRL_LENGTH-1:0])
      tb_fail($sformatf("MBIST_CTRL reads back %03h, written %03h", out[CTRL_LENGTH-1:0],
                        ctrl_word(0, 9'h155)[CTRL_LENGTH-1:0]));
    tap_logic_reset();
    tap_instruction(IR_MBIST_CTRL);
    tap_data('0, CTRL_LENGTH, out);
    if (out[CTRL_LENGTH-1:0] != '0)
      tb_fail($sformatf("MBIST_CTRL reads %03h after Test-Logic-Reset, expected 0", out[CTRL_LENGTH-1:0]));
    tap_logic_reset();
  endtask

  // A core reset clears done in the clk domain, and its tck copy falls 2 to 3
  // TCK later. A capture in that window must see the last request's results
  // unchanged, and one after it all zeros. The reset falls between 0 and
  // about 3 TCK ahead of the Capture-DR edge, moved by offset.
  task automatic status_through_reset(logic [127:0] last, int offset);
    logic [127:0] seen;
    tap_instruction(IR_MBIST_STATUS);
    fork
      tap_scan_status(seen);
      begin
        #(real'(offset % 9) * 7.0 + real'(rnd() % 7) + 0.37);
        core_reset(RESET_MIN_CYCLES, 0);
      end
    join
    if (status_done(seen))
      $display("MBIST_STATUS captured with done around a core reset, offset %0d", offset);
    else
      $display("MBIST_STATUS captured as zeros around a core reset, offset %0d", offset);
    if (status_done(seen) && seen[STATUS_LENGTH-1:0] != last[STATUS_LENGTH-1:0])
      tb_fail($sformatf("MBIST_STATUS around a core reset reads %021h, the last request left %021h",
                        seen[STATUS_LENGTH-1:0], last[STATUS_LENGTH-1:0]));
    if (!status_done(seen) && seen != '0)
      tb_fail($sformatf("MBIST_STATUS around a core reset reads %021h with done = 0", seen[STATUS_LENGTH-1:0]));
    wait_ready();
    tap_scan_status(seen);
    if (seen != '0)
      tb_fail($sformatf("MBIST_STATUS reads %021h after a core reset, expected 0", seen[STATUS_LENGTH-1:0]));
  endtask

  task automatic bist_fault(int macro);
    logic [127:0] status;
    logic [8:0]   mask;
    settle();
    bist_run(9'h1FF, status);
    check_bist(status, 9'h1FF, macro, fault_row);
    status_through_reset(status, macro);
    mask = 9'(1 << macro) | 9'h0A5;
    bist_run(mask, status);
    check_bist(status, mask, macro, fault_row);
    status_through_reset(status, macro + 3);
    mask = 9'h1FF & ~9'(1 << macro);
    bist_run(mask, status);
    check_bist(status, mask, macro, fault_row);
    status_through_reset(status, macro + 6);
  endtask

  task automatic test_bist();
    logic [127:0] status;
    logic [63:0]  data;
    logic [11:0]  q;
    int           waited;

    restart("TAP registers");
    tap_registers_check();

    restart("BIST on all nine macros through the TAP");
    setup_queues(8, 4);
    bist_run(9'h1FF, status);
    check_bist(status, 9'h1FF, -1, 0);
    status_through_reset(status, 8);

    // map and node tables initialised again; the control plane rewrites the map
    q = used_queues[0];
    execute(OP_MAP_READ, {36'b0, q}, data);
    rewrite_map();
    traffic_after_bist();

    // Lookups accepted just ahead of the start complete before the collars
    // take the macros. The entries were initialised and never written.
    step("lookups in every cycle up to the BIST start");
    lookup_list.delete();
    for (int i = 0; i < 6; i++)
      lookup_list.push_back(fresh_queue());
    lookup_migrating_percent = 0;
    lookup_percent = 100;
    bist_run(9'h1FF, status, 1);
    check_bist(status, 9'h1FF, -1, 0);
    rewrite_map();

    // a lane event during BIST gets no redirect and sets the BIST lane flag
    step("lane event during BIST");
    tap_write_ctrl(1, 9'h1FF);
    model.bist_lanes = 1;
    tick(100);
    qm.enq_force_valid[0] = 1;
    qm.enq_force_queue[0] = used_queues[1];
    tick(20);
    model.flags_expected[FL_BIST_LANE] = 1;
    while (!cfg_in_ready)
      tick();
    model.bist_lanes = 0;
    model.tables_initialised();
    tap_write_ctrl(0, 9'h1FF);
    rewrite_map();
    read_status(0, 0, data);
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);

    // R7: refused while a slot is open, and no start when the slot closes
    step("R7: BIST request with a slot open");
    q = fresh_queue();
    qm.node_stalled[250] = 1;
    add_queue(q, 9'd250, 4);
    wait_commands();
    qm.hold_new_markers = 1;
    qm.deq_percent = 100;
    void'(migrate(q, 9'd251));
    wait_at_marker(q);
    if (model.open_slots() != 1)
      tb_fail("R7: no slot open before the BIST request");
    tap_write_ctrl(1, 9'h1FF);
    tick(3000);
    execute(OP_NODE_READ, 48'd3, data);
    tap_read_status(status);
    if (!status_done(status) || !status_refused(status))
      tb_fail($sformatf("BIST request with a slot open: done %0b refused %0b, expected 1 and 1",
                        status_done(status), status_refused(status)));
    for (int m = 0; m < MEMORIES; m++)
      if (status_fail(status, m) || status_address(status, m) != 0)
        tb_fail($sformatf("refused BIST request reports macro %s as failing", memory_name(m)));
    release_marker(q);
    wait_migration(q);
    waited = 0;
    for (int i = 0; i < 3000 && waited < 50; i++) begin
      tick();
      waited = (!cfg_in_ready && !map_req_ready) ? waited + 1 : 0;
    end
    if (waited >= 50)
      tb_fail("BIST started when the slot closed, without a new rising run bit");
    tap_write_ctrl(0, 9'h1FF);
    settle();

    // the refused flag survives a core reset as the results do
    step("MBIST_STATUS of a refused request through a core reset");
    status_through_reset(status, 7);

    // R10: a partial mask reports exactly the macros named
    step("R10: partial mask");
    bist_run(9'h155, status);
    check_bist(status, 9'h155, -1, 0);
    rewrite_map();

    // R6: TAP reset in mid-BIST stops it; the tables are initialised, no PURGE
    step("R6: TAP reset in mid-BIST");
    tap_logic_reset();
    tap_write_ctrl(1, 9'h1FF);
    model.bist_lanes = 1;
    tick(1000);
    tap_reset_pin(20.0);
    waited = 0;
    while (!cfg_in_ready && waited < MARCH_CYCLES) begin
      tick();
      waited++;
    end
    if (waited > INIT_CYCLES + 60)
      tb_fail($sformatf("ports ready %0d cycles after TAP reset in mid-BIST, expected stop and initialisation", waited));
    model.bist_lanes = 0;
    model.tables_initialised();
    rewrite_map();
    traffic_after_bist();

    // R6: core reset alone in mid-BIST stops it with done at 0, PURGE follows, no restart
    step("R6: core reset in mid-BIST");
    tap_logic_reset();
    tap_write_ctrl(1, 9'h1FF);
    model.bist_lanes = 1;
    tick(1000);
    model.bist_lanes = 0;
    core_reset(RESET_MIN_CYCLES, 1);
    tap_read_status(status);
    if (status != '0)
      tb_fail($sformatf("MBIST_STATUS reads %021h after a core reset stopped the run, expected 0",
                        status[STATUS_LENGTH-1:0]));
    tap_write_ctrl(0, 9'h1FF);
    rewrite_map();
    traffic_after_bist();
    settle();
    bist_purged();
  endtask

  // PURGED reported while BIST runs still ends the wait that follows a core
  // reset, and no second PURGE is sent after the run.
  longint       purged_cycle;

  always @(posedge clk)
    for (int l = 2; l < 4; l++)
      if (ev_valid[l] && ev_kind[4*l +: 4] == EV_PURGED)
        purged_cycle = longint'(cycle);

  task automatic bist_purged();
    logic [127:0] status;
    logic [63:0]  data;
    logic [11:0]  q;
    int           waited;
    restart("PURGED reported while BIST runs");
    qm.report_delay_min = 1000;
    qm.report_delay_max = 1000;
    core_reset(RESET_MIN_CYCLES, 0);
    waited = 0;
    while (!model.purge_seen && waited < 2000) begin
      tick();
      waited++;
    end
    if (!model.purge_seen)
      tb_fail("no PURGE after the core reset");
    bist_run(9'h1FF, status);
    check_bist(status, 9'h1FF, -1, 0);
    qm.report_delay_min = 0;
    qm.report_delay_max = 3;
    $display("PURGED reported %0d cycles after the Update-DR that set run", purged_cycle - bist_update_cycle);
    if (purged_cycle < bist_update_cycle + 10 || purged_cycle > bist_update_cycle + BIST_BUSY_CYCLES)
      tb_fail("PURGED was not reported while BIST ran");

    wait_ready();
    q = fresh_queue();
    add_queue(q, 9'd260, 4);
    wait_commands();
    read_status(0, 0, data);
    qm.deq_percent = 100;
    void'(migrate(q, 9'd261));
    wait_migration(q);
    execute(OP_CLEAR_ERRORS, 48'h0, data, 1, ST_OK);
    settle();
  endtask

  task automatic traffic_after_bist();
    logic [63:0] data;
    churn_list = used_queues;
    churn_target = 4;
    churn_on = 1;
    qm.enq_percent = 60;
    qm.deq_percent = 100;
    tick(1500);
    settle();
  endtask

  // A core reset in each clk cycle of the run bit's transfer from Update-DR into the clk domain.
  task automatic reset_in_transfer();
    logic [127:0] status;
    for (int offset = 0; offset < 6; offset++) begin
      restart($sformatf("core reset %0d cycles after the run bit's Update-DR", offset));
      tap_logic_reset();
      fork
        tap_write_ctrl(1, 9'h1FF);
        begin
          @(update_dr);
          #(period_ns * real'(offset) + period_ns * 0.3);
          model.bist_lanes = 1;
          core_reset(RESET_MIN_CYCLES, 0);
        end
      join
      model.bist_lanes = 0;
      wait_ready();
      tap_read_status(status);
      if (status_done(status))
        tb_fail($sformatf("BIST done after a core reset %0d cycles into the run-bit transfer", offset));
      tap_write_ctrl(0, 9'h1FF);
      setup_queues(4, 4);
      traffic_after_bist();
    end
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  function automatic real test_watchdog_ns(string name);
    real cycles;
    case (name)
      "workload": cycles = 60000.0;
      "review":   cycles = 120000.0;
      "config":   cycles = 80000.0;
      "random":   cycles = 60000.0;
      "resets":   cycles = 150000.0;
      "bist":     cycles = 150000.0;
      "links":    cycles = 80000.0;
      "memory":   cycles = 80000.0;
      default:    cycles = 10000.0;
    endcase
    return cycles * period_ns;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "review":   test_review();
      "config":   test_config();
      "random":   test_random();
      "resets":   test_resets();
      "bist":     test_bist();
      "links":    test_links();
      "memory":   test_memory();
      default:    tb_fail({"unknown test ", name});
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0)
      rng = 1;
    bench_errors = 0;
    tck_phase_ns = 1.37 + real'(rnd() % 17);

    // power-up with scan held off
    jtag_tms     = 1;
    jtag_tdi     = 0;
    scan_en      = 0;
    scan_mode    = 0;
    scan_in      = '0;
    cfg_in_valid = 0;
    cfg_in_data  = '0;
    cfg_in_last  = 0;
    cfg_out_ready = 0;
    map_req_valid = 0;
    map_req_queue = '0;
    next_tag     = 8'h10;
    migrations_sent = 0;
    link_low_interval = 0;
    link_low_worst    = 0;
    link_over_budget  = 0;
    link_budget_failed = 0;
    frozen_marker_same_cycle = 0;
    frozen_with_full_enqueue = 0;
    markers_both_lanes       = 0;
    first_held_watch         = 0;
    first_held_aligned       = 0;
    measuring    = 0;
    bist_ports_closed = 0;
    beat_cycle        = 0;
    offer_watch       = 0;
    slot_watch_queue  = '0;
    lookup_cycle      = 0;
    lookup_shut_cycle  = 0;
    lookup_shut_length = 0;
    lookup_open        = 0;
    purged_cycle      = 0;
    lane_events_accepted = 0;
    measure_cycles = 0;
    open_slot_sum  = 0;
    full_slot_cycles = 0;
    defaults();
    qm.clear(rnd());
    model.clear();
    for (int q = 0; q < QUEUES; q++)
      queue_used[q] = 0;
    watchdog_ns = longint'(test_watchdog_ns(test_name));
    clocks_running = 1;

    // Both resets fall after time 0 and before the first clk edge. reset_sync
    // and the TAP flops reset on the falling pin, and a pin held low from
    // time 0 gives no edge, so the core reset would act only after the first
    // clk edge and the TAP reset only at the first TCK edge.
    #(period_ns * 0.2);
    rst_n       = 0;
    jtag_trst_n = 0;
    #(period_ns * 10.1);
    jtag_trst_n = 1;
    #(period_ns * 2.0);
    rst_n = 1;
    wait_ready();
    qm.drive_enable = 1;
    $display("test %s seed %0d: engine ready at cycle %0d", test_name, seed, cycle);

    run_test(test_name);

    tick(20);
    finish();
  end

  initial begin
    wait (clocks_running);
    #(real'(watchdog_ns) + 0.3);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $time);
    $finish;
  end

  int           max_errors;

  initial
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 60;

  always @(posedge clk)
    if (total_errors() > max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end

  function automatic void finish();
    $display("summary: %0d cycles, %0d enqueued, %0d dequeued, %0d redirected, %0d verdicts, %0d lookups, %0d link writes, %0d DONE",
             cycle, qm.enqueued, qm.dequeued, qm.redirected, model.verdicts, model.lookups_done,
             model.links_written, model.done_count);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  endfunction

endmodule
