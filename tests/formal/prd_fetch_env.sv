// Proof environment of the combiner's batch fetch
//
// The combiner, one partition's readout with its bank wheel, the action
// queue, the scheduler and the register file are the RTL. Everything that
// feeds them from elsewhere is a free input: the links' requests, the
// occurrence ends, the differencing jobs, the APB side and the bank data.
module prd_fetch_env
  import prd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [3:0]                  link_request,
  input  logic [3:0][3:0]             link_carrier,
  input  logic [3:0]                  link_frame_start,
  input  logic [3:0][3:0]             link_position,
  input  logic                        frame_strobe,

  input  logic                        occurrence_valid,
  input  logic [3:0]                  occurrence_carrier,
  input  logic [2:0]                  occurrence_slots,
  input  logic [9:0]                  occurrence_frame,
  input  logic [9:0]                  occurrence_burst,
  input  logic [3:0]                  job_done,
  input  logic [3:0][3:0]             job_carrier,
  input  logic [3:0]                  rd_valid_other,
  input  logic [3:0][63:0]            rd_data_other,
  input  logic [2:0][31:0]            acc_read_data,

  input  logic                        access,
  input  logic                        access_write,
  input  logic [9:0]                  access_address,
  input  logic [25:0]                 access_write_data,
  input  logic                        hop_busy,
  input  logic [9:0]                  frame_number_in,
  input  logic [SLOTS-1:0][3:0]       hop,
  input  logic [7:1][5:0]             fine,
  input  logic                        pending_clear,
  input  logic [3:0]                  pending_clear_carrier,
  input  logic [2:0]                  pending_clear_slots
);

  localparam logic scan_en = 1'b0;

  // scheduler and action queue
  logic                       request_valid;
  logic [3:0]                 request_carrier;
  logic                       request_frame_start;
  logic                       action_valid;
  logic [ACT_W-1:0]           action;
  logic [3:0]                 write_position;
  logic [7:0][ACT_W-1:0]      entries;
  logic                       schedule_read;
  logic [3:0]                 schedule_carrier;
  logic [SLOTS-1:0]           config_enable;
  logic [SLOTS-1:0][25:0]     config_timing;
  logic [SLOTS-1:0][3:0]      config_set;
  logic [SLOTS-1:0]           config_fine_always;
  logic [SLOTS-1:0][15:0]     config_threshold;
  logic [CARRIERS*SLOTS-1:0]  slot_enabled;
  logic [CARRIERS-1:0]        carrier_format;
  logic [SLOTS-1:0][6:0]      hop_index;

  prd_sched u_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .frame_strobe        (frame_strobe),
    .frame_tick          (),
    .frame_number        (),
    .frame_load          (10'd0),
    .frame_load_arm      (1'b0),
    .request_valid       (request_valid),
    .request_carrier     (request_carrier),
    .request_frame_start (request_frame_start),
    .action_valid        (action_valid),
    .action              (action),
    .occurrence_valid    (),
    .occurrence_carrier  (),
    .occurrence_slots    (),
    .occurrence_frame    (),
    .occurrence_burst    (),
    .config_read         (schedule_read),
    .config_carrier      (schedule_carrier),
    .config_enable       (config_enable),
    .config_timing       (config_timing),
    .config_set          (config_set),
    .slot_enabled        (slot_enabled),
    .carrier_format      (carrier_format),
    .hop_index           (hop_index),
    .hop                 (hop)
  );

  prd_action_queue u_action_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .link_request        (link_request),
    .link_carrier        (link_carrier),
    .link_frame_start    (link_frame_start),
    .link_position       (link_position),
    .request_valid       (request_valid),
    .request_carrier     (request_carrier),
    .request_frame_start (request_frame_start),
    .action_valid        (action_valid),
    .action              (action),
    .write_position      (write_position),
    .entries             (entries)
  );

  // register file
  logic       combine_request;
  logic [3:0] combine_carrier;
  logic       combine_grant;

  prd_regs u_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .access                (access),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (),
    .access_read_data      (),
    .access_error          (),
    .schedule_read         (schedule_read),
    .schedule_carrier      (schedule_carrier),
    .combine_request       (combine_request),
    .combine_carrier       (combine_carrier),
    .combine_grant         (combine_grant),
    .config_enable         (config_enable),
    .config_timing         (config_timing),
    .config_set            (config_set),
    .config_fine_always    (config_fine_always),
    .config_threshold      (config_threshold),
    .slot_enabled          (slot_enabled),
    .carrier_format        (carrier_format),
    .flush_shift           (),
    .product_shift         (),
    .hop_start             (),
    .cell_id               (),
    .hop_busy              (hop_busy),
    .frame_load            (),
    .frame_load_arm        (),
    .frame_number          (frame_number_in),
    .tag_error             (4'd0),
    .marker_error          (4'd0),
    .synced                (4'd0),
    .report_drop           (1'b0),
    .pending_set           (occurrence_valid),
    .pending_set_carrier   (occurrence_carrier),
    .pending_set_slots     (occurrence_slots),
    .pending_clear         (pending_clear),
    .pending_clear_carrier (pending_clear_carrier),
    .pending_clear_slots   (pending_clear_slots)
  );

  // readout of partition 0, whose beats the combiner follows
  logic [1:0]  wheel;
  logic        rd_req;
  logic [3:0]  rd_carrier;
  logic        rd_valid_0;
  logic [63:0] rd_data_0;
  logic        readout_read;
  logic [8:0]  readout_address;

  prd_bank_arb u_bank_arb (
    .clk               (clk),
    .rst_n             (rst_n),
    .wheel             (wheel),
    .flush_read        (3'd0),
    .flush_write       (3'd0),
    .flush_address     (9'd0),
    .diff_tone_read    (3'd0),
    .diff_tone_address ('0),
    .diff_acc_read     (3'd0),
    .diff_acc_write    (3'd0),
    .diff_acc_address  ('0),
    .readout_read      (readout_read),
    .readout_address   (readout_address),
    .tone_select       (),
    .tone_write        (),
    .tone_address      (),
    .acc_select        (),
    .acc_write         (),
    .acc_address       ()
  );

  prd_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wheel         (wheel),
    .rd_req        (rd_req),
    .rd_carrier    (rd_carrier),
    .rd_valid      (rd_valid_0),
    .rd_data       (rd_data_0),
    .acc_read      (readout_read),
    .acc_address   (readout_address),
    .acc_read_data (acc_read_data)
  );

  // combiner
  prd_combine u_combine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .occurrence_valid   (occurrence_valid),
    .occurrence_carrier (occurrence_carrier),
    .occurrence_slots   (occurrence_slots),
    .occurrence_frame   (occurrence_frame),
    .occurrence_burst   (occurrence_burst),
    .job_done           (job_done),
    .job_carrier        (job_carrier),
    .rd_req             (rd_req),
    .rd_carrier         (rd_carrier),
    .rd_valid           ({rd_valid_other[3:1], rd_valid_0}),
    .rd_data            ({rd_data_other[3:1], rd_data_0}),
    .config_request     (combine_request),
    .config_carrier     (combine_carrier),
    .config_grant       (combine_grant),
    .config_timing      (config_timing),
    .config_set         (config_set),
    .config_fine_always (config_fine_always),
    .config_threshold   (config_threshold),
    .fine               (fine),
    .word_valid         (),
    .word_data          (),
    .word_first         (),
    .word_last          (),
    .done_carrier       (),
    .done_slots         ()
  );

endmodule

// the properties see the combiner's batch sequence from inside
bind prd_combine prd_fetch_props u_fetch_props (
  .clk              (clk),
  .rst_n            (rst_n),
  .back_state       (back_state),
  .issue_fetch      (issue_fetch),
  .record_issue     (record_issue),
  .record_back      (record_back),
  .beat_header      (beat_valid[RESULT_STAGE - 1]),
  .occurrence_slots (occurrence_slots)
);
