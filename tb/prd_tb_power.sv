// Checks of the clock gates and operand holding, bound into the design

// Combiner pipeline gate
//
// A readout is outstanding from its request until the last word of its batch
// leaves the combiner, whether the report queue keeps or drops the batch. The
// gate's enable is registered, so it must follow the count of the cycle
// before, and every beat in the pipeline must find it open.
module prd_tb_power_combine #(
  parameter int STAGES = 11
) (
  input logic              clk,
  input logic              rst_n,
  input logic              rd_req,
  input logic              rd_valid,
  input logic [STAGES-1:0] beat_valid,
  input logic              word_valid,
  input logic              word_last,
  input logic              pipe_open,
  input logic              gate_enable
);

  int   outstanding;
  logic checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 0;
      checking <= 1'b0;
    end else begin
      outstanding <= outstanding + int'(rd_req) - int'(word_valid && word_last);
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(rd_valid || beat_valid != '0) || (pipe_open === 1'b1 && gate_enable === 1'b1))
        else $error("combiner pipeline gate closed with a readout beat in the pipeline");

      assert (pipe_open === (outstanding != 0))
        else $error("combiner pipeline gate enable %b with %0d readouts outstanding", pipe_open, outstanding);
    end
  end

endmodule

// Ownership of the lanes' MAC stage
//
// Every tone of a burst must be decided by the blocks that the burst's flush
// writes. The input loads the flush set with the burst's last sample, so the
// ownership must be the same for all eight samples and equal that set in the
// last one.
module prd_tb_power_input (
  input logic       clk,
  input logic       rst_n,
  input logic       mac_valid,
  input logic [2:0] mac_sample_index,
  input logic [3:0] block_owned,
  input logic [3:0] burst_flush
);

  logic [3:0] burst_owned;
  logic       seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (mac_valid) begin
      assert (!(seen && mac_sample_index != 3'd0) || block_owned === burst_owned)
        else $error("lane ownership changed inside a burst, %b after %b", block_owned, burst_owned);

      assert (mac_sample_index != 3'd7 || block_owned === burst_flush)
        else $error("lane ownership %b of a burst whose flush writes blocks %b", block_owned, burst_flush);

      burst_owned <= block_owned;
      seen <= 1'b1;
    end
  end

endmodule

// Lane stages of owned tones
//
// A tone of an owned block is followed through the phase, twiddle, term and
// sum registers against values worked out here from the lane's inputs. Tones of
// other blocks are not checked, since the lane may hold them. The lane has no
// reset of its own, so the partition's reset, which empties the input's
// pipeline, also empties this one.
module prd_tb_power_lane
  import prd_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   mac_valid,
  input logic [LANE_TONE_W-1:0] mac_tone,
  input logic [2:0]             mac_sample_index,
  input logic [3:0][4:0]        block_step,
  input logic [3:0]             block_owned,
  input logic [31:0]            mac_sample,
  input logic                   accumulate_valid,
  input logic [LANE_TONE_W-1:0] accumulate_tone,
  input logic [7:0]             phase,
  input logic signed [7:0]      sine,
  input logic signed [7:0]      cosine,
  input logic signed [12:0]     term_re,
  input logic signed [12:0]     term_im,
  input logic [31:0]            partial [2 ** LANE_TONE_W]
);

  localparam int FIRST_TONE = LANE * TONES_PER_LANE;

  // quarter wave, round(127 sin(pi j / 128))
  logic [6:0] quarter [65];

  initial begin
    for (int entry = 0; entry <= 64; entry++) begin
      quarter[entry] = 7'($rtoi(127.0 * $sin(3.14159265358979 * entry / 128.0) + 0.5));
    end
  end

  function automatic logic signed [7:0] sine_of(input logic [7:0] index);
    logic signed [7:0] magnitude;
    magnitude = {1'b0, index[6] ? quarter[64 - index[5:0]] : quarter[index[5:0]]};
    return index[7] ? -magnitude : magnitude;
  endfunction

  // expected values, one stage a cycle
  logic                   twiddle_owned = 1'b0;
  logic                   product_owned = 1'b0;
  logic                   accumulate_owned = 1'b0;
  logic                   sum_owned = 1'b0;
  logic [LANE_TONE_W-1:0] twiddle_tone;
  logic [LANE_TONE_W-1:0] product_tone;
  logic [LANE_TONE_W-1:0] accumulate_index;
  logic [LANE_TONE_W-1:0] sum_tone;
  logic                   twiddle_first;
  logic                   product_first;
  logic                   accumulate_first;
  logic [7:0]             expected_phase;
  logic signed [7:0]      expected_sine;
  logic signed [7:0]      expected_cosine;
  logic signed [12:0]     expected_re;
  logic signed [12:0]     expected_im;
  logic [31:0]            expected_word;

  always @(posedge clk) begin
    int               tone;
    int               block;
    logic signed [15:0] sample_re;
    logic signed [15:0] sample_im;
    logic signed [23:0] product_re;
    logic signed [23:0] product_im;

    if (!rst_n) begin
      twiddle_owned <= 1'b0;
      product_owned <= 1'b0;
      accumulate_owned <= 1'b0;
      sum_owned <= 1'b0;
    end else begin

      // sum word written at the end of the accumulate stage
      if (sum_owned) begin
        assert (partial[sum_tone] === expected_word)
          else $error("lane %0d tone %0d sum %08x, expected %08x", LANE, FIRST_TONE + sum_tone, partial[sum_tone], expected_word);
      end

      // accumulate stage
      sum_owned <= 1'b0;
      if (accumulate_owned) begin
        assert (accumulate_valid && accumulate_tone == accumulate_index)
          else $error("lane %0d tone %0d out of step with the accumulate stage", LANE, FIRST_TONE + accumulate_index);
        assert (term_re === expected_re && term_im === expected_im)
          else $error("lane %0d tone %0d term %0d %0d, expected %0d %0d", LANE, FIRST_TONE + accumulate_index,
                      term_re, term_im, expected_re, expected_im);
        sum_owned <= 1'b1;
        sum_tone <= accumulate_index;
        if (accumulate_first) begin
          expected_word <= {16'(expected_re), 16'(expected_im)};
        end else begin
          expected_word <= {partial[accumulate_index][31:16] + 16'(expected_re), partial[accumulate_index][15:0] + 16'(expected_im)};
        end
      end

      // product stage
      accumulate_owned <= product_owned;
      if (product_owned) begin
        assert (sine === expected_sine && cosine === expected_cosine)
          else $error("lane %0d tone %0d twiddle %0d %0d, expected %0d %0d", LANE, FIRST_TONE + product_tone,
                      sine, cosine, expected_sine, expected_cosine);
        sample_re = mac_sample[31:16];
        sample_im = mac_sample[15:0];
        product_re = sample_re * expected_cosine + sample_im * expected_sine;
        product_im = sample_im * expected_cosine - sample_re * expected_sine;
        expected_re <= 13'(product_re >>> 11);
        expected_im <= 13'(product_im >>> 11);
        accumulate_index <= product_tone;
        accumulate_first <= product_first;
      end

      // twiddle stage
      product_owned <= twiddle_owned;
      if (twiddle_owned) begin
        assert (phase === expected_phase)
          else $error("lane %0d tone %0d phase %0d, expected %0d", LANE, FIRST_TONE + twiddle_tone, phase, expected_phase);
        expected_sine <= sine_of(expected_phase);
        expected_cosine <= sine_of(expected_phase + 8'd64);
        product_tone <= twiddle_tone;
        product_first <= twiddle_first;
      end

      // MAC stage
      tone = FIRST_TONE + int'(mac_tone);
      block = tone / 12;
      twiddle_owned <= mac_valid === 1'b1 && int'(mac_tone) < TONES_PER_LANE && tone < TONES && block_owned[block] === 1'b1;
      twiddle_tone <= mac_tone;
      twiddle_first <= (mac_sample_index == 3'd0);
      expected_phase <= 8'((2 * tone + 209) * {block_step[block], mac_sample_index});
    end
  end

endmodule

// Bank read data gate
//
// A read carried out at one edge must be captured at the next, and the
// capture enable must be high in the cycle between.
module prd_tb_power_bank (
  input logic        clk,
  input logic        select,
  input logic        write,
  input logic        capture,
  input logic [31:0] macro_dout,
  input logic [31:0] read_data
);

  logic        read_done = 1'b0;
  logic        captured = 1'b0;
  logic [31:0] expected;

  always @(posedge clk) begin
    if (captured) begin
      assert (read_data === expected)
        else $error("bank read data %08x, the macro gave %08x", read_data, expected);
    end

    captured <= 1'b0;
    if (read_done) begin
      assert (capture === 1'b1)
        else $error("bank read data gate closed in the cycle after a read");
      captured <= 1'b1;
      expected <= macro_dout;
    end

    read_done <= (select & ~write) === 1'b1;
  end

endmodule

// Flush increment gate
//
// The increments of a window that the burst writes load in step 1 from the
// lanes' sums, shifted by the flush shift.
module prd_tb_power_flush
  import prd_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        active,
  input logic [5:0]                  step,
  input logic [3:0]                  burst_flush,
  input logic [2:0]                  flush_shift,
  input logic [2:0][31:0]            sum,
  input logic [2:0][31:0]            increment
);

  logic            loaded = 1'b0;
  logic [2:0][31:0] expected;

  always @(posedge clk) begin
    if (loaded && rst_n) begin
      assert (increment === expected)
        else $error("flush increments %h, expected %h", increment, expected);
    end

    loaded <= 1'b0;
    if (rst_n && active && step[1:0] == 2'd1 && burst_flush[step[5:4]]) begin
      loaded <= 1'b1;
      for (int bank = 0; bank < 3; bank++) begin
        expected[bank][31:16] <= 16'($signed(sum[bank][31:16]) >>> flush_shift);
        expected[bank][15:0] <= 16'($signed(sum[bank][15:0]) >>> flush_shift);
      end
    end
  end

endmodule

bind prd_combine prd_tb_power_combine #(
  .STAGES (RESULT_STAGE + 1)
) u_power_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .rd_req      (rd_req),
  .rd_valid    (rd_valid[0]),
  .beat_valid  (beat_valid),
  .word_valid  (word_valid),
  .word_last   (word_last),
  .pipe_open   (pipe_open),
  .gate_enable (u_pipe_gate.enable)
);

bind prd_ant_input prd_tb_power_input u_power_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .mac_valid        (mac_valid),
  .mac_sample_index (mac_sample_index),
  .block_owned      (block_owned),
  .burst_flush      (burst_flush)
);

bind prd_lane prd_tb_power_lane #(
  .LANE (LANE)
) u_power_check (
  .clk              (clk),
  .rst_n            (prd_ant.rst_n),
  .mac_valid        (mac_valid),
  .mac_tone         (mac_tone),
  .mac_sample_index (mac_sample_index),
  .block_step       (block_step),
  .block_owned      (block_owned),
  .mac_sample       (mac_sample),
  .accumulate_valid (accumulate_valid),
  .accumulate_tone  (accumulate_tone),
  .phase            (phase),
  .sine             (sine),
  .cosine           (cosine),
  .term_re          (term_re),
  .term_im          (term_im),
  .partial          (partial)
);

bind prd_sram_1p512x32 prd_tb_power_bank u_power_check (
  .clk        (clk),
  .select     (select),
  .write      (write),
  .capture    (capture),
  .macro_dout (macro_dout),
  .read_data  (read_data)
);

bind prd_flush prd_tb_power_flush u_power_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .active      (active),
  .step        (step),
  .burst_flush (burst_flush),
  .flush_shift (flush_shift),
  .sum         (sum),
  .increment   (increment)
);
