module port_scheduler
  import port_scheduler_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_pon,
  input  logic        rst_core_n,
  input  logic        rst_pon_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  input  logic        report_valid,
  input  logic [31:0] report_data,
  output logic        report_ready,
  output logic        grant_valid,
  output logic [39:0] grant_data,
  input  logic        grant_ready,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [1:0]  cfg_req_table,
  input  logic [8:0]  cfg_req_index,
  input  logic [63:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [1:0]  cfg_rsp_status,
  output logic [63:0] cfg_rsp_data,

  input  logic        slot_strobe,
  output logic        shaper_req_valid,
  output logic [8:0]  shaper_req_flow,
  output logic [7:0]  shaper_req_group,
  output logic [10:0] shaper_req_size,
  input  logic        shaper_rsp_valid,
  input  logic        shaper_rsp_pass,

  input  logic        time_frame_start,
  input  logic [8:0]  time_frame_number
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_rst_early_n;
  logic core_rst_n;
  logic pon_rst_early_n;
  logic pon_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_early_n(core_rst_early_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_pon_reset (
    .clk        (clk_pon),
    .rst_in_n   (rst_pon_n),
    .test_mode  (test_mode),
    .rst_early_n(pon_rst_early_n),
    .rst_n      (pon_rst_n)
  );

  // wheel and shaper link
  logic [1:0]  phase;
  logic [1:0]  wheel;
  logic        slot_open;
  logic        candidate_valid;
  logic [8:0]  candidate_flow;
  logic [7:0]  candidate_group;
  logic [10:0] candidate_size;
  logic        verdict_valid;
  logic        verdict_pass;

  shaper_link u_shaper_link (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .slot_strobe     (slot_strobe),
    .shaper_req_valid(shaper_req_valid),
    .shaper_req_flow (shaper_req_flow),
    .shaper_req_group(shaper_req_group),
    .shaper_req_size (shaper_req_size),
    .shaper_rsp_valid(shaper_rsp_valid),
    .shaper_rsp_pass (shaper_rsp_pass),
    .phase           (phase),
    .wheel           (wheel),
    .slot_open       (slot_open),
    .candidate_valid (candidate_valid),
    .candidate_flow  (candidate_flow),
    .candidate_group (candidate_group),
    .candidate_size  (candidate_size),
    .verdict_valid   (verdict_valid),
    .verdict_pass    (verdict_pass)
  );

  // configuration and port registers
  logic        enable;
  logic [15:0] weights;
  logic [15:0] tau;
  logic [10:0] max_grant;
  logic [15:0] defer_delay;
  logic        sweep_done;
  logic        pipelines_busy;
  logic        flow_config_valid;
  logic        flow_config_write;
  logic [8:0]  flow_config_index;
  logic [63:0] flow_config_data;
  logic        flow_config_done;
  logic [63:0] flow_config_read_data;
  logic        bins_config_valid;
  logic        bins_config_write;
  logic        bins_config_next;
  logic [8:0]  bins_config_index;
  logic [31:0] bins_config_data;
  logic        bins_config_done;
  logic [31:0] bins_config_read_data;
  logic        release_valid;
  logic        release_pass;
  logic        release_deferred;
  logic [10:0] release_size;
  logic [8:0]  release_flow;

  config_target u_config_target (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_table (cfg_req_table),
    .cfg_req_index (cfg_req_index),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_status(cfg_rsp_status),
    .cfg_rsp_data  (cfg_rsp_data),
    .enable        (enable),
    .weights       (weights),
    .tau           (tau),
    .max_grant     (max_grant),
    .defer_delay   (defer_delay),
    .sweep_done    (sweep_done),
    .pipelines_busy(pipelines_busy),
    .grant_passed  (release_valid && release_pass),
    .grant_deferred(release_deferred),
    .flow_valid    (flow_config_valid),
    .flow_write    (flow_config_write),
    .flow_index    (flow_config_index),
    .flow_data     (flow_config_data),
    .flow_done     (flow_config_done),
    .flow_read_data(flow_config_read_data),
    .bins_valid    (bins_config_valid),
    .bins_write    (bins_config_write),
    .bins_next     (bins_config_next),
    .bins_index    (bins_config_index),
    .bins_data     (bins_config_data),
    .bins_done     (bins_config_done),
    .bins_read_data(bins_config_read_data)
  );

  logic run;

  assign run = enable && sweep_done;

  // report intake
  logic        intake_valid;
  logic [31:0] intake_data;
  logic        intake_pop;

  report_intake u_report_intake (
    .clk_pon         (clk_pon),
    .pon_rst_early_n (pon_rst_early_n),
    .pon_rst_n       (pon_rst_n),
    .clk_core        (clk_core),
    .core_rst_early_n(core_rst_early_n),
    .core_rst_n      (core_rst_n),
    .scan_en     (scan_en),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(report_ready),
    .accept      (run),
    .core_valid  (intake_valid),
    .core_data   (intake_data),
    .core_pop    (intake_pop)
  );

  // grant formation
  logic [8:0]  frame_number;
  logic [1:0]  building_tag;
  logic        decision_start;
  logic        bypass_start;
  logic        commit_valid;
  logic [10:0] commit_size;
  logic        writeback_valid;
  logic        decision_credit;
  logic        bypass_credit;
  logic        frame_room;
  logic [10:0] size_limit;
  logic        limit_is_room;
  logic        room_spent;
  logic        decision_skipped;
  logic        grant_path_alive;
  logic        grants_idle;

  grant_former u_grant_former (
    .clk_core         (clk_core),
    .core_rst_early_n (core_rst_early_n),
    .core_rst_n       (core_rst_n),
    .clk_pon          (clk_pon),
    .pon_rst_early_n  (pon_rst_early_n),
    .pon_rst_n        (pon_rst_n),
    .scan_en          (scan_en),
    .time_frame_start (time_frame_start),
    .time_frame_number(time_frame_number),
    .frame_number     (frame_number),
    .building_tag     (building_tag),
    .decision_start   (decision_start),
    .decision_skipped (decision_skipped),
    .bypass_start     (bypass_start),
    .commit_valid     (commit_valid),
    .commit_size      (commit_size),
    .release_valid    (release_valid),
    .release_pass     (release_pass),
    .release_size     (release_size),
    .release_flow     (release_flow),
    .writeback_valid  (writeback_valid),
    .max_grant        (max_grant),
    .decision_credit  (decision_credit),
    .bypass_credit    (bypass_credit),
    .frame_room       (frame_room),
    .size_limit       (size_limit),
    .limit_is_room    (limit_is_room),
    .grant_path_alive (grant_path_alive),
    .idle             (grants_idle),
    .grant_valid      (grant_valid),
    .grant_data       (grant_data),
    .grant_ready      (grant_ready)
  );

  // decision loop
  logic [TIME_BITS-1:0]         now;
  logic [CLASSES*SLOT_BITS-1:0] service_slots;
  logic                         set_valid;
  logic [1:0]                   set_class;
  logic [BIN_BITS-1:0]          set_bin;
  logic                         clear_valid;
  logic [1:0]                   clear_class;
  logic [BIN_BITS-1:0]          clear_bin;
  logic                         load_valid;
  logic [1:0]                   load_class;
  logic [BIN_BITS-1:0]          load_bin;
  logic                         load_value;
  logic [1:0]                   decision_class;
  logic [BIN_BITS-1:0]          decision_bin;

  decision_loop u_decision_loop (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .phase         (phase),
    .start_allowed (run && decision_credit && frame_room),
    .decision_skipped(decision_skipped),
    .weights       (weights),
    .now           (now),
    .set_valid     (set_valid),
    .set_class     (set_class),
    .set_bin       (set_bin),
    .clear_valid   (clear_valid),
    .clear_class   (clear_class),
    .clear_bin     (clear_bin),
    .load_valid    (load_valid),
    .load_class    (load_class),
    .load_bin      (load_bin),
    .load_value    (load_value),
    .service_slots (service_slots),
    .decision_start(decision_start),
    .decision_class(decision_class),
    .decision_bin  (decision_bin)
  );

  // bins
  logic                 sweep_active;
  logic [8:0]           sweep_index;
  logic                 report_insert_valid;
  logic [8:0]           report_insert_flow;
  logic [1:0]           report_insert_class;
  logic [TIME_BITS-1:0] report_insert_deadline;
  logic                 requeue_insert_valid;
  logic [8:0]           requeue_insert_flow;
  logic [1:0]           requeue_insert_class;
  logic [TIME_BITS-1:0] requeue_insert_deadline;
  logic                 dequeue_valid;
  logic [8:0]           dequeue_flow;
  logic                 bins_busy;
  logic                 flows_busy;

  bin_lists u_bin_lists (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .rst_early_n            (core_rst_early_n),
    .phase                  (phase),
    .now                    (now),
    .service_slots          (service_slots),
    .report_insert_valid    (report_insert_valid),
    .report_insert_flow     (report_insert_flow),
    .report_insert_class    (report_insert_class),
    .report_insert_deadline (report_insert_deadline),
    .requeue_insert_valid   (requeue_insert_valid),
    .requeue_insert_flow    (requeue_insert_flow),
    .requeue_insert_class   (requeue_insert_class),
    .requeue_insert_deadline(requeue_insert_deadline),
    .decision_start         (decision_start),
    .decision_class         (decision_class),
    .decision_bin           (decision_bin),
    .dequeue_room           (frame_room && !room_spent),
    .dequeue_skipped        (decision_skipped),
    .set_valid              (set_valid),
    .set_class              (set_class),
    .set_bin                (set_bin),
    .clear_valid            (clear_valid),
    .clear_class            (clear_class),
    .clear_bin              (clear_bin),
    .load_valid             (load_valid),
    .load_class             (load_class),
    .load_bin               (load_bin),
    .load_value             (load_value),
    .dequeue_valid          (dequeue_valid),
    .dequeue_flow           (dequeue_flow),
    .sweep_active           (sweep_active),
    .sweep_index            (sweep_index),
    .config_valid           (bins_config_valid),
    .config_write           (bins_config_write),
    .config_next            (bins_config_next),
    .config_index           (bins_config_index),
    .config_data            (bins_config_data),
    .config_done            (bins_config_done),
    .config_read_data       (bins_config_read_data),
    .busy                   (bins_busy)
  );

  // flows
  flow_pipeline u_flow_pipeline (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .rst_early_n            (core_rst_early_n),
    .scan_en                (scan_en),
    .phase                  (phase),
    .wheel                  (wheel),
    .now                    (now),
    .current_tag            (frame_number[1:0]),
    .tau                    (tau),
    .defer_delay            (defer_delay),
    .run                    (run),
    .sweep_active           (sweep_active),
    .sweep_index            (sweep_index),
    .sweep_done             (sweep_done),
    .report_valid           (intake_valid),
    .report_data            (intake_data),
    .report_pop             (intake_pop),
    .config_valid           (flow_config_valid),
    .config_write           (flow_config_write),
    .config_index           (flow_config_index),
    .config_data            (flow_config_data),
    .config_done            (flow_config_done),
    .config_read_data       (flow_config_read_data),
    .dequeue_valid          (dequeue_valid),
    .dequeue_flow           (dequeue_flow),
    .report_insert_valid    (report_insert_valid),
    .report_insert_flow     (report_insert_flow),
    .report_insert_class    (report_insert_class),
    .report_insert_deadline (report_insert_deadline),
    .requeue_insert_valid   (requeue_insert_valid),
    .requeue_insert_flow    (requeue_insert_flow),
    .requeue_insert_class   (requeue_insert_class),
    .requeue_insert_deadline(requeue_insert_deadline),
    .decision_start         (decision_start),
    .slot_open              (slot_open),
    .bypass_credit          (bypass_credit),
    .frame_room             (frame_room),
    .size_limit             (size_limit),
    .limit_is_room          (limit_is_room),
    .room_spent             (room_spent),
    .bypass_start           (bypass_start),
    .commit_valid           (commit_valid),
    .commit_size            (commit_size),
    .candidate_valid        (candidate_valid),
    .candidate_flow         (candidate_flow),
    .candidate_group        (candidate_group),
    .candidate_size         (candidate_size),
    .verdict_valid          (verdict_valid),
    .verdict_pass           (verdict_pass),
    .grant_path_alive       (grant_path_alive),
    .release_valid          (release_valid),
    .release_pass           (release_pass),
    .release_deferred       (release_deferred),
    .release_size           (release_size),
    .release_flow           (release_flow),
    .writeback_valid        (writeback_valid),
    .building_tag           (building_tag),
    .busy                   (flows_busy)
  );

  assign pipelines_busy = flows_busy || bins_busy || !grants_idle;

endmodule
