// Partition input against a copy with one mutation, same inputs
module prd_ant_input_miter
  import prd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [31:0]            in_data,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [ACT_W-1:0]       in_action,
  output logic                   clock,
  output logic                   released,
  output logic                   mismatch
);

  typedef struct packed {
    logic [LANE_TONE_W-1:0] mac_tone;
    logic [2:0]             mac_sample_index;
    logic [3:0][4:0]        block_step;
    logic [31:0]            mac_sample;
    logic                   accumulate_valid;
    logic [LANE_TONE_W-1:0] accumulate_tone;
    logic                   accumulate_first;
    logic                   burst_done;
    logic                   burst_copy;
    logic [3:0]             burst_carrier;
    logic [3:0]             burst_flush;
    logic [3:0]             burst_fresh;
    logic [3:0]             burst_parity;
    logic [3:0]             burst_take;
    logic [3:0][1:0]        burst_group_mod;
    logic [3:0][3:0]        burst_hop;
    logic [3:0]             burst_first_rep;
    logic [3:0][3:0]        burst_shift;
    logic                   burst_occ_end;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  prd_ant_input u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_action        (in_action),
    .mac_tone         (original.mac_tone),
    .mac_sample_index (original.mac_sample_index),
    .block_step       (original.block_step),
    .mac_sample       (original.mac_sample),
    .accumulate_valid (original.accumulate_valid),
    .accumulate_tone  (original.accumulate_tone),
    .accumulate_first (original.accumulate_first),
    .burst_done       (original.burst_done),
    .burst_copy       (original.burst_copy),
    .burst_carrier    (original.burst_carrier),
    .burst_flush      (original.burst_flush),
    .burst_fresh      (original.burst_fresh),
    .burst_parity     (original.burst_parity),
    .burst_take       (original.burst_take),
    .burst_group_mod  (original.burst_group_mod),
    .burst_hop        (original.burst_hop),
    .burst_first_rep  (original.burst_first_rep),
    .burst_shift      (original.burst_shift),
    .burst_occ_end    (original.burst_occ_end)
  );

  prd_ant_input_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_action        (in_action),
    .mac_tone         (mutant.mac_tone),
    .mac_sample_index (mutant.mac_sample_index),
    .block_step       (mutant.block_step),
    .mac_sample       (mutant.mac_sample),
    .accumulate_valid (mutant.accumulate_valid),
    .accumulate_tone  (mutant.accumulate_tone),
    .accumulate_first (mutant.accumulate_first),
    .burst_done       (mutant.burst_done),
    .burst_copy       (mutant.burst_copy),
    .burst_carrier    (mutant.burst_carrier),
    .burst_flush      (mutant.burst_flush),
    .burst_fresh      (mutant.burst_fresh),
    .burst_parity     (mutant.burst_parity),
    .burst_take       (mutant.burst_take),
    .burst_group_mod  (mutant.burst_group_mod),
    .burst_hop        (mutant.burst_hop),
    .burst_first_rep  (mutant.burst_first_rep),
    .burst_shift      (mutant.burst_shift),
    .burst_occ_end    (mutant.burst_occ_end)
  );

  // every output in every cycle, valid or not
  assign clock = clk;
  assign released = rst_n;
  assign mismatch = (mutant != original);

endmodule
