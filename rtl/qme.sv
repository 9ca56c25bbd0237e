// ============================================================================
// qme.sv : queue-migration engine top level
// ============================================================================

module qme
  import qme_pkg::*;
(
  // event lanes
  input  logic [3:0]   ev_valid,
  input  logic [15:0]  ev_kind,
  input  logic [47:0]  ev_queue,
  input  logic [63:0]  ev_cell,

  // redirect responses
  output logic [1:0]   rdr_valid,
  output logic [1:0]   rdr_redirect,
  output logic [11:0]  rdr_slot,
  output logic         rdr_notice_valid,
  output logic [1:0]   rdr_notice_kind,
  output logic [11:0]  rdr_notice_queue,
  output logic [15:0]  rdr_notice_pointer,
  output logic [8:0]   rdr_notice_node,

  // link-memory write ports
  output logic [1:0]   lnk_valid,
  output logic [31:0]  lnk_addr,
  output logic [43:0]  lnk_data,
  input  logic [1:0]   lnk_ready,

  input  logic         clk,

  // scheduler map lookup
  input  logic         map_req_valid,
  input  logic [11:0]  map_req_queue,
  output logic         map_req_ready,
  output logic         map_rsp_valid,
  output logic [8:0]   map_rsp_node,
  output logic         map_rsp_migrating,
  output logic         map_rsp_error,

  // configuration stream
  input  logic         cfg_in_valid,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_last,
  input  logic         cfg_out_ready,

  input  logic         rst_n,

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode,

  // TAP
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n
);

  // ==========================================================================
  // Signals between the engine, the control plane and the test logic
  // ==========================================================================
  logic                    engine_idle;
  // init_done and release_done_slot are outputs of the command unit that the
  // engine does not need: engine_idle comes from control_idle, and one release
  // is open at a time.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    init_done;
  logic [SLOT_W-1:0]       release_done_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0]        slot_busy;
  logic [3*SLOTS-1:0]      slot_state;
  logic                    open_valid;
  logic [SLOT_W-1:0]       open_slot;
  logic [QUEUE_W-1:0]      open_queue;
  logic [NODE_W-1:0]       open_old_node;
  logic [NODE_W-1:0]       open_new_node;
  logic                    release_valid;
  logic [SLOT_W-1:0]       release_slot;
  logic [QUEUE_W-1:0]      release_queue;
  logic [NODE_W-1:0]       release_old_node;
  logic [NODE_W-1:0]       release_new_node;
  logic                    release_ready;
  logic                    release_done;
  logic                    resume_sent;
  logic [SLOT_W-1:0]       resume_slot;
  logic                    purge_request;
  logic                    purged_seen;
  logic [CELL_W-1:0]       marker_base;
  logic [2:0]              protocol_errors;
  logic                    bist_lane_event;
  logic                    journal_overflow;
  logic                    journal_corrected;
  logic                    journal_fatal;
  logic [7:0]              journal_fatal_row;
  logic                    journal_fatal_odd;
  logic [SLOTS-1:0]        journal_fatal_slots;

  // ==========================================================================
  // Reset, test clock, TAP and memory BIST
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset and test clock
  // --------------------------------------------------------------------------
  // core_rst_n resets the engine synchronously and the run synchronizer
  // asynchronously, which a reset synchronizer output is meant for.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic tck_dr;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n)
  );

  clock_mux u_clock_mux (
    .tck       (jtag_tck),
    .clk       (clk),
    .scan_mode (scan_mode),
    .tck_dr    (tck_dr)
  );

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------
  logic                                                  capture_dr;
  logic                                                  shift_dr;
  logic                                                  select_bypass;
  logic                                                  select_idcode;
  logic                                                  select_mbist_ctrl;
  logic                                                  select_mbist_status;
  logic                                                  dr_tdo;
  logic [mbist_pkg::MBIST_CTRL_W-1:0]                    mbist_ctrl_shift;
  logic                                                  mbist_run;
  logic [mbist_pkg::MACROS-1:0]                          mbist_mask;
  logic                                                  mbist_done;
  logic                                                  mbist_refused;
  logic [mbist_pkg::MACROS*mbist_pkg::BIST_STAT_W-1:0]   mbist_result;

  tap_ctrl u_tap_ctrl (
    .jtag_tck            (jtag_tck),
    .jtag_tms            (jtag_tms),
    .jtag_tdi            (jtag_tdi),
    .jtag_trst_n         (jtag_trst_n),
    .jtag_tdo            (jtag_tdo),
    .capture_dr          (capture_dr),
    .shift_dr            (shift_dr),
    .select_bypass       (select_bypass),
    .select_idcode       (select_idcode),
    .select_mbist_ctrl   (select_mbist_ctrl),
    .select_mbist_status (select_mbist_status),
    .dr_tdo              (dr_tdo),
    .mbist_ctrl_shift    (mbist_ctrl_shift),
    .mbist_run           (mbist_run),
    .mbist_mask          (mbist_mask)
  );

  tap_regs u_tap_regs (
    .tck_dr              (tck_dr),
    .jtag_trst_n         (jtag_trst_n),
    .jtag_tdi            (jtag_tdi),
    .capture_dr          (capture_dr),
    .shift_dr            (shift_dr),
    .select_bypass       (select_bypass),
    .select_idcode       (select_idcode),
    .select_mbist_ctrl   (select_mbist_ctrl),
    .select_mbist_status (select_mbist_status),
    .dr_tdo              (dr_tdo),
    .mbist_ctrl_shift    (mbist_ctrl_shift),
    .mbist_run           (mbist_run),
    .mbist_mask          (mbist_mask),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_result        (mbist_result)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  // Only the run bit is synchronized. The mask is held since Update-DR, and
  // the results are held until the next run.
  logic                                                  mbist_run_sync;
  logic [mbist_pkg::BIST_CMD_W-1:0]                      bist_cmd;
  logic [mbist_pkg::MACROS*mbist_pkg::BIST_STAT_W-1:0]   bist_status_all;
  logic                                                  bist_active;
  logic                                                  bist_init_request;

  sync_2ff u_sync_run (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_run),
    .q     (mbist_run_sync)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .run               (mbist_run_sync),
    .mask              (mbist_mask),
    .engine_idle       (engine_idle),
    .bist_cmd          (bist_cmd),
    .bist_status_all   (bist_status_all),
    .bist_active       (bist_active),
    .bist_init_request (bist_init_request),
    .done              (mbist_done),
    .refused           (mbist_refused),
    .result            (mbist_result)
  );

  // ==========================================================================
  // Event pipeline
  // ==========================================================================
  logic [LANES-1:0]                                lane_valid;
  logic [LANES-1:0][KIND_W-1:0]                    lane_kind;
  logic [LANES-1:0][CELL_W-1:0]                    lane_cell;
  logic [LANE_COPIES-1:0][LANES-1:0]               lane_match;
  logic [LANE_COPIES-1:0][LANES-1:0][QUEUE_W-1:0]  lane_queue;

  logic [SLOTS-1:0][QUEUE_W-1:0]                   slot_queue;
  logic                                            slot_load_valid;
  logic [SLOT_W-1:0]                               slot_load_slot;
  logic [ENQ_LANES-1:0][SLOTS-1:0]                 hit_enq;
  logic [DEQ_LANES-1:0][SLOTS-1:0]                 hit_deq;
  logic [DEQ_LANES-1:0][SLOT_W-1:0]                deq_hit_slot;
  logic [ENQ_LANES-1:0]                            enq_valid;
  logic [ENQ_LANES-1:0][CELL_W-1:0]                enq_cell;
  logic [DEQ_LANES-1:0]                            deq_marker;
  logic [DEQ_LANES-1:0]                            deq_frozen;
  logic [DEQ_LANES-1:0]                            deq_frozen_empty;
  logic [DEQ_LANES-1:0]                            deq_purged;
  logic [DEQ_LANES-1:0][CELL_W-1:0]                deq_cell;
  logic [DEQ_LANES-1:0]                            deq_marker_ok;
  logic [DEQ_LANES-1:0][SLOT_W-1:0]                deq_marker_slot;
  logic [LANES-1:0]                                lane_bad;
  logic                                            lane_any;

  slot_state_t [SLOTS-1:0]                         slot_state_vector;
  logic [SLOTS-1:0]                                slot_redirect;
  logic [SLOTS-1:0]                                slot_held;
  logic [SLOTS-1:0][CELL_W-1:0]                    slot_first;
  logic [SLOTS-1:0][NODE_W-1:0]                    slot_old_node;
  logic [SLOTS-1:0][NODE_W-1:0]                    slot_new_node;
  logic [SLOTS-1:0]                                chain_redirected;
  logic [ENQ_LANES-1:0][SLOTS-1:0]                 chain_first;
  logic [ENQ_LANES-1:0][CELL_W-1:0]                chain_cell;
  logic [SLOTS-1:0][1:0]                           chain_records;
  logic [ENQ_LANES-1:0]                            record_valid;
  logic [ENQ_LANES-1:0][SLOT_W-1:0]                record_slot;
  logic [ENQ_LANES-1:0][CELL_W-1:0]                record_cell;
  logic                                            record_lost;
  logic                                            journal_room;

  logic [SLOTS-1:0]                                frozen_accept;
  logic [DEQ_LANES-1:0][SLOTS-1:0]                 handoff_trigger;
  logic                                            handoff_lane_taken;
  logic [SLOTS-1:0]                                handoff_now;
  logic [SLOTS-1:0]                                splice_start;
  logic [DEQ_LANES-1:0][SLOTS-1:0]                 frozen_tail_load;
  logic [DEQ_LANES-1:0][CELL_W-1:0]                frozen_tail_cell;
  logic [SLOTS-1:0]                                link_idle;
  logic [LINK_PORTS-1:0]                           link_done_valid;
  logic [LINK_PORTS-1:0][SLOT_W-1:0]               link_done_slot;
  logic                                            journal_stopped;
  logic [QUEUE_W-1:0]                              resume_queue;
  logic [NODE_W-1:0]                               resume_node;
  logic [CELL_W-1:0]                               resume_pointer;
  logic                                            purge_sent;

  ev_ingress u_ev_ingress (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ev_valid   (ev_valid),
    .ev_kind    (ev_kind),
    .ev_queue   (ev_queue),
    .ev_cell    (ev_cell),
    .lane_valid (lane_valid),
    .lane_kind  (lane_kind),
    .lane_cell  (lane_cell),
    .lane_match (lane_match),
    .lane_queue (lane_queue)
  );

  hazard_filter u_hazard_filter (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_kind        (lane_kind),
    .lane_cell        (lane_cell),
    .lane_match       (lane_match),
    .lane_queue       (lane_queue),
    .open_valid       (open_valid),
    .open_slot        (open_slot),
    .open_queue       (open_queue),
    .slot_busy        (slot_busy),
    .marker_base      (marker_base),
    .slot_queue       (slot_queue),
    .slot_load_valid  (slot_load_valid),
    .slot_load_slot   (slot_load_slot),
    .hit_enq          (hit_enq),
    .hit_deq          (hit_deq),
    .deq_hit_slot     (deq_hit_slot),
    .enq_valid        (enq_valid),
    .enq_cell         (enq_cell),
    .deq_marker       (deq_marker),
    .deq_frozen       (deq_frozen),
    .deq_frozen_empty (deq_frozen_empty),
    .deq_purged       (deq_purged),
    .deq_cell         (deq_cell),
    .deq_marker_ok    (deq_marker_ok),
    .deq_marker_slot  (deq_marker_slot),
    .lane_bad         (lane_bad),
    .lane_any         (lane_any)
  );

  freeze_unit u_freeze_unit (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .load_valid         (slot_load_valid),
    .load_slot          (slot_load_slot),
    .open_old_node      (open_old_node),
    .open_new_node      (open_new_node),
    .hit_enq            (hit_enq),
    .enq_valid          (enq_valid),
    .enq_cell           (enq_cell),
    .slot_queue         (slot_queue),
    .marker_base        (marker_base),
    .frozen_accept      (frozen_accept),
    .handoff_trigger    (handoff_trigger),
    .handoff_lane_taken (handoff_lane_taken),
    .handoff_now        (handoff_now),
    .release_done       (release_done),
    .release_slot       (release_slot),
    .resume_queue       (resume_queue),
    .resume_node        (resume_node),
    .resume_pointer     (resume_pointer),
    .resume_sent        (resume_sent),
    .resume_slot        (resume_slot),
    .purge_request      (purge_request),
    .purge_sent         (purge_sent),
    .slot_busy          (slot_busy),
    .slot_state         (slot_state_vector),
    .slot_redirect      (slot_redirect),
    .slot_held          (slot_held),
    .slot_first         (slot_first),
    .slot_old_node      (slot_old_node),
    .slot_new_node      (slot_new_node),
    .chain_redirected   (chain_redirected),
    .chain_first        (chain_first),
    .chain_cell         (chain_cell),
    .chain_records      (chain_records),
    .record_valid       (record_valid),
    .record_slot        (record_slot),
    .record_cell        (record_cell),
    .record_lost        (record_lost),
    .journal_room       (journal_room),
    .rdr_valid          (rdr_valid),
    .rdr_redirect       (rdr_redirect),
    .rdr_slot           (rdr_slot),
    .rdr_notice_valid   (rdr_notice_valid),
    .rdr_notice_kind    (rdr_notice_kind),
    .rdr_notice_queue   (rdr_notice_queue),
    .rdr_notice_pointer (rdr_notice_pointer),
    .rdr_notice_node    (rdr_notice_node)
  );

  drain_unit u_drain_unit (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .hit_deq            (hit_deq),
    .deq_hit_slot       (deq_hit_slot),
    .deq_marker         (deq_marker),
    .deq_frozen         (deq_frozen),
    .deq_frozen_empty   (deq_frozen_empty),
    .deq_purged         (deq_purged),
    .deq_cell           (deq_cell),
    .deq_marker_ok      (deq_marker_ok),
    .deq_marker_slot    (deq_marker_slot),
    .lane_bad           (lane_bad),
    .lane_any           (lane_any),
    .bist_active        (bist_active),
    .load_valid         (slot_load_valid),
    .load_slot          (slot_load_slot),
    .slot_state         (slot_state_vector),
    .slot_redirect      (slot_redirect),
    .slot_held          (slot_held),
    .slot_first         (slot_first),
    .slot_queue         (slot_queue),
    .slot_old_node      (slot_old_node),
    .slot_new_node      (slot_new_node),
    .chain_redirected   (chain_redirected),
    .chain_records      (chain_records),
    .chain_first        (chain_first),
    .chain_cell         (chain_cell),
    .frozen_accept      (frozen_accept),
    .handoff_trigger    (handoff_trigger),
    .handoff_lane_taken (handoff_lane_taken),
    .handoff_now        (handoff_now),
    .splice_start       (splice_start),
    .frozen_tail_load   (frozen_tail_load),
    .frozen_tail_cell   (frozen_tail_cell),
    .link_idle          (link_idle),
    .link_done_valid    (link_done_valid),
    .link_done_slot     (link_done_slot),
    .journal_stopped    (journal_stopped),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_queue      (release_queue),
    .release_old_node   (release_old_node),
    .release_new_node   (release_new_node),
    .release_ready      (release_ready),
    .resume_sent        (resume_sent),
    .resume_queue       (resume_queue),
    .resume_node        (resume_node),
    .resume_pointer     (resume_pointer),
    .purge_sent         (purge_sent),
    .purged_seen        (purged_seen),
    .protocol_errors    (protocol_errors),
    .bist_lane_event    (bist_lane_event)
  );

  splice_unit u_splice_unit (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .bist_cmd            (bist_cmd),
    .bist_status         (bist_status_all[5*mbist_pkg::BIST_STAT_W +: 2*mbist_pkg::BIST_STAT_W]),
    .record_valid        (record_valid),
    .record_slot         (record_slot),
    .record_cell         (record_cell),
    .record_lost         (record_lost),
    .journal_room        (journal_room),
    .chain_first         (chain_first),
    .chain_cell          (chain_cell),
    .chain_records       (chain_records),
    .splice_start        (splice_start),
    .frozen_tail_load    (frozen_tail_load),
    .frozen_tail_cell    (frozen_tail_cell),
    .slot_first          (slot_first),
    .lnk_valid           (lnk_valid),
    .lnk_addr            (lnk_addr),
    .lnk_data            (lnk_data),
    .lnk_ready           (lnk_ready),
    .link_idle           (link_idle),
    .link_done_valid     (link_done_valid),
    .link_done_slot      (link_done_slot),
    .journal_stopped     (journal_stopped),
    .journal_overflow    (journal_overflow),
    .journal_corrected   (journal_corrected),
    .journal_fatal       (journal_fatal),
    .journal_fatal_row   (journal_fatal_row),
    .journal_fatal_odd   (journal_fatal_odd),
    .journal_fatal_slots (journal_fatal_slots)
  );

  // slot s in bits 3s+2:3s
  assign slot_state = slot_state_vector;

  // ==========================================================================
  // Control plane: cmd_unit, map_unit, node_table
  // ==========================================================================
  // Command unit to map unit
  logic                   map_op_valid;
  logic [1:0]             map_op_kind;
  logic [QUEUE_W-1:0]     map_op_queue;
  logic [NODE_W-1:0]      map_op_node;
  logic [SLOT_W-1:0]      map_op_slot;
  logic                   map_op_ready;
  logic                   map_result_valid;
  logic [7:0]             map_result_status;
  logic [NODE_W-1:0]      map_result_node;
  logic                   map_result_migrating;
  logic [SLOT_W-1:0]      map_result_slot;
  logic                   map_open_valid;
  logic [SLOT_W-1:0]      map_open_slot;
  logic [QUEUE_W-1:0]     map_open_queue;
  logic [NODE_W-1:0]      map_open_old_node;
  logic [NODE_W-1:0]      map_open_new_node;
  logic                   map_release_valid;
  logic [QUEUE_W-1:0]     map_release_queue;
  logic [NODE_W-1:0]      map_release_new_node;
  logic                   map_release_ready;
  logic                   map_release_done;
  logic                   map_lookup_corrected;
  logic                   map_lookup_uncorrectable;
  logic [QUEUE_W-1:0]     map_lookup_queue;
  logic                   map_engine_corrected;
  logic                   map_engine_uncorrectable;
  logic [QUEUE_W-1:0]     map_engine_queue;
  logic                   map_idle;
  logic                   map_init_busy;

  // Command unit to node table
  logic                   node_command_valid;
  logic                   node_command_read;
  logic [NODE_W-1:0]      node_command_node;
  logic                   node_release_valid;
  logic [NODE_W-1:0]      node_release_node;
  logic [SLOT_W-1:0]      node_release_slot;
  logic [2:0]             node_queue_count;
  logic                   node_read_valid;
  logic [7:0]             node_read_status;
  logic [6:0]             node_read_open;
  logic [19:0]            node_read_completed;
  logic                   node_decrement_done;
  logic [SLOT_W-1:0]      node_decrement_slot;
  logic                   node_decrement_drained;
  logic                   node_corrected;
  logic                   node_uncorrectable;
  logic [NODE_W-1:0]      node_error_node;
  logic                   node_idle;
  logic                   node_init_busy;

  // Idle for BIST
  logic                   control_idle;

  // BIST is admitted only with no slot open and the control plane idle. A
  // command accepted in the admitting cycle answers NOT_READY.
  assign engine_idle = control_idle && slot_busy == '0;

  cmd_unit u_cmd_unit (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .cfg_in_valid             (cfg_in_valid),
    .cfg_in_data              (cfg_in_data),
    .cfg_in_last              (cfg_in_last),
    .cfg_in_ready             (cfg_in_ready),
    .cfg_out_valid            (cfg_out_valid),
    .cfg_out_data             (cfg_out_data),
    .cfg_out_last             (cfg_out_last),
    .cfg_out_ready            (cfg_out_ready),
    .slot_busy                (slot_busy),
    .open_valid               (open_valid),
    .open_slot                (open_slot),
    .open_queue               (open_queue),
    .open_old_node            (open_old_node),
    .open_new_node            (open_new_node),
    .release_valid            (release_valid),
    .release_slot             (release_slot),
    .release_queue            (release_queue),
    .release_old_node         (release_old_node),
    .release_new_node         (release_new_node),
    .release_ready            (release_ready),
    .release_done             (release_done),
    .release_done_slot        (release_done_slot),
    .resume_sent              (resume_sent),
    .resume_slot              (resume_slot),
    .purge_request            (purge_request),
    .purged_seen              (purged_seen),
    .marker_base              (marker_base),
    .slot_state               (slot_state),
    .protocol_errors          (protocol_errors),
    .bist_lane_event          (bist_lane_event),
    .journal_overflow         (journal_overflow),
    .journal_corrected        (journal_corrected),
    .journal_fatal            (journal_fatal),
    .journal_fatal_row        (journal_fatal_row),
    .journal_fatal_odd        (journal_fatal_odd),
    .journal_fatal_slots      (journal_fatal_slots),
    .bist_active              (bist_active),
    .init_done                (init_done),
    .control_idle             (control_idle),
    .bist_cmd                 (bist_cmd),
    .bist_status              (bist_status_all[4*mbist_pkg::BIST_STAT_W +: mbist_pkg::BIST_STAT_W]),
    .map_op_valid             (map_op_valid),
    .map_op_kind              (map_op_kind),
    .map_op_queue             (map_op_queue),
    .map_op_node              (map_op_node),
    .map_op_slot              (map_op_slot),
    .map_op_ready             (map_op_ready),
    .map_result_valid         (map_result_valid),
    .map_result_status        (map_result_status),
    .map_result_node          (map_result_node),
    .map_result_migrating     (map_result_migrating),
    .map_result_slot          (map_result_slot),
    .map_open_valid           (map_open_valid),
    .map_open_slot            (map_open_slot),
    .map_open_queue           (map_open_queue),
    .map_open_old_node        (map_open_old_node),
    .map_open_new_node        (map_open_new_node),
    .map_release_valid        (map_release_valid),
    .map_release_queue        (map_release_queue),
    .map_release_new_node     (map_release_new_node),
    .map_release_ready        (map_release_ready),
    .map_release_done         (map_release_done),
    .map_lookup_corrected     (map_lookup_corrected),
    .map_lookup_uncorrectable (map_lookup_uncorrectable),
    .map_lookup_queue         (map_lookup_queue),
    .map_engine_corrected     (map_engine_corrected),
    .map_engine_uncorrectable (map_engine_uncorrectable),
    .map_engine_queue         (map_engine_queue),
    .map_idle                 (map_idle),
    .map_init_busy            (map_init_busy),
    .node_command_valid       (node_command_valid),
    .node_command_read        (node_command_read),
    .node_command_node        (node_command_node),
    .node_release_valid       (node_release_valid),
    .node_release_node        (node_release_node),
    .node_release_slot        (node_release_slot),
    .node_queue_count         (node_queue_count),
    .node_read_valid          (node_read_valid),
    .node_read_status         (node_read_status),
    .node_read_open           (node_read_open),
    .node_read_completed      (node_read_completed),
    .node_decrement_done      (node_decrement_done),
    .node_decrement_slot      (node_decrement_slot),
    .node_decrement_drained   (node_decrement_drained),
    .node_corrected           (node_corrected),
    .node_uncorrectable       (node_uncorrectable),
    .node_error_node          (node_error_node),
    .node_idle                (node_idle),
    .node_init_busy           (node_init_busy)
  );

  map_unit u_map_unit (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .map_req_valid        (map_req_valid),
    .map_req_queue        (map_req_queue),
    .map_req_ready        (map_req_ready),
    .map_rsp_valid        (map_rsp_valid),
    .map_rsp_node         (map_rsp_node),
    .map_rsp_migrating    (map_rsp_migrating),
    .map_rsp_error        (map_rsp_error),
    .op_valid             (map_op_valid),
    .op_kind              (map_op_kind),
    .op_queue             (map_op_queue),
    .op_node              (map_op_node),
    .op_slot              (map_op_slot),
    .op_ready             (map_op_ready),
    .result_valid         (map_result_valid),
    .result_status        (map_result_status),
    .result_node          (map_result_node),
    .result_migrating     (map_result_migrating),
    .result_slot          (map_result_slot),
    .open_valid           (map_open_valid),
    .open_slot            (map_open_slot),
    .open_queue           (map_open_queue),
    .open_old_node        (map_open_old_node),
    .open_new_node        (map_open_new_node),
    .release_valid        (map_release_valid),
    .release_queue        (map_release_queue),
    .release_new_node     (map_release_new_node),
    .release_ready        (map_release_ready),
    .release_done         (map_release_done),
    .lookup_corrected     (map_lookup_corrected),
    .lookup_uncorrectable (map_lookup_uncorrectable),
    .lookup_queue         (map_lookup_queue),
    .engine_corrected     (map_engine_corrected),
    .engine_uncorrectable (map_engine_uncorrectable),
    .engine_queue         (map_engine_queue),
    .idle                 (map_idle),
    .init_busy            (map_init_busy),
    .bist_active          (bist_active),
    .bist_init_request    (bist_init_request),
    .bist_cmd             (bist_cmd),
    .bist_status          (bist_status_all[0 +: 4*mbist_pkg::BIST_STAT_W])
  );

  node_table u_node_table (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .command_valid     (node_command_valid),
    .command_read      (node_command_read),
    .command_node      (node_command_node),
    .release_valid     (node_release_valid),
    .release_node      (node_release_node),
    .release_slot      (node_release_slot),
    .queue_count       (node_queue_count),
    .read_valid        (node_read_valid),
    .read_status       (node_read_status),
    .read_open         (node_read_open),
    .read_completed    (node_read_completed),
    .decrement_done    (node_decrement_done),
    .decrement_slot    (node_decrement_slot),
    .decrement_drained (node_decrement_drained),
    .corrected         (node_corrected),
    .uncorrectable     (node_uncorrectable),
    .error_node        (node_error_node),
    .idle              (node_idle),
    .init_busy         (node_init_busy),
    .bist_active       (bist_active),
    .bist_init_request (bist_init_request),
    .bist_cmd          (bist_cmd),
    .bist_status       (bist_status_all[7*mbist_pkg::BIST_STAT_W +: 2*mbist_pkg::BIST_STAT_W])
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================
  // The chains are stitched after placement, which drives scan_out and
  // connects scan_in. The RTL ties the outputs low.
  assign scan_out = '0;

endmodule
