// Resampler range harness

module resampler_range #(
  parameter int RESET_CYCLES = 4,
  parameter int TOKEN_BOUND = 262144
) (
  input logic        clk,
  input logic        rst_next,
  input logic        advance_next,
  input logic [6:0]  cfg_groups_m1,
  input logic [6:0]  cfg_rows_m1,
  input logic [19:0] cfg_tilt_offset,
  input logic [19:0] cfg_tilt_slope,
  input logic [23:0] cfg_u0,
  input logic [23:0] cfg_u_group_step,
  input logic [23:0] cfg_v0,
  input logic [23:0] cfg_v_step,
  input logic        config_reload,
  input logic        scan_restart,
  input logic [3:0]  write_row,
  input logic [6:0]  write_groups,
  input logic [7:0]  last_flags,
  input logic [1:0]  pass_view,
  input logic [7:0]  written_groups
);

  logic        rst = 1'b1;
  logic        advance;
  logic [3:0]  clock_edges = 4'd0;
  logic        magnitude_loaded = 1'b0;
  logic        square_loaded = 1'b0;
  logic        token_loaded = 1'b0;
  logic [15:0] magnitude_shadow;
  logic [15:0] shadow_high;
  logic [15:0] shadow_low;

  logic [1:0]  read_view;
  logic        read_started;
  logic [23:0] token_u;
  logic [18:0] token_vsq;
  logic        weight_read_enable;
  logic [7:0]  weight_read_address;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_row_last;
  logic        sample_view_last;
  logic [7:0]  sample_fraction;
  logic        sample_select0;
  logic        sample_select1;
  logic        ring_read_even;
  logic        ring_read_odd;
  logic [8:0]  ring_even_address;
  logic [8:0]  ring_odd_address;
  logic        row_read_done;

  // Count clock edges up to the end of the reset
  always_ff @(posedge clk) begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  // Hold reset for the first edges
  // rst and advance come from flip-flops in the design (the reset pipeline and the registered ready), so they
  // change only at clock edges. Cycles before the reset arrives would only scramble state that starts free
  // anyway, so the harness starts in reset. After the reset both are free, and a later reset may have any
  // length.
  always_ff @(posedge clk) begin
    rst <= (clock_edges < 4'(RESET_CYCLES - 1)) | rst_next;
    advance <= advance_next;
  end

  pwu_resampler u_resampler (
    .clk                 (clk),
    .rst                 (rst),
    .advance             (advance),
    .scan_en             (1'b0),
    .cfg_groups_m1       (cfg_groups_m1),
    .cfg_rows_m1         (cfg_rows_m1),
    .cfg_tilt_offset     (cfg_tilt_offset),
    .cfg_tilt_slope      (cfg_tilt_slope),
    .cfg_u0              (cfg_u0),
    .cfg_u_group_step    (cfg_u_group_step),
    .cfg_v0              (cfg_v0),
    .cfg_v_step          (cfg_v_step),
    .config_reload       (config_reload),
    .scan_restart        (scan_restart),
    .write_row           (write_row),
    .write_groups        (write_groups),
    .last_flags          (last_flags),
    .pass_view           (pass_view),
    .written_groups      (written_groups),
    .read_view           (read_view),
    .read_started        (read_started),
    .token_u             (token_u),
    .token_vsq           (token_vsq),
    .weight_read_enable  (weight_read_enable),
    .weight_read_address (weight_read_address),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_row_last     (sample_row_last),
    .sample_view_last    (sample_view_last),
    .sample_fraction     (sample_fraction),
    .sample_select0      (sample_select0),
    .sample_select1      (sample_select1),
    .ring_read_even      (ring_read_even),
    .ring_read_odd       (ring_read_odd),
    .ring_even_address   (ring_even_address),
    .ring_odd_address    (ring_odd_address),
    .row_read_done       (row_read_done)
  );

  // Check the token bound from the last reset edge on
  // This is the claim, and it covers the last reset edge, where the lanes first sample token_vsq. The
  // assertions below it are proven as well and strengthen the induction.
  always_comb begin
    if (clock_edges >= 4'(RESET_CYCLES - 1)) begin
      assert (token_vsq <= 19'(TOKEN_BOUND));
    end
  end

  // Mark each stage once the reset has reached it
  // These flags and the shadow are state of the harness alone and constrain nothing in the design.
  always_ff @(posedge u_resampler.candidate_clk) begin
    if (u_resampler.rst) begin
      magnitude_loaded <= 1'b1;
    end
  end

  always_ff @(posedge u_resampler.token_clk) begin
    magnitude_shadow <= u_resampler.v_magnitude;
    square_loaded <= magnitude_loaded;
    token_loaded <= square_loaded;
  end

  // Tie the stage marks to the reset edges
  always_comb begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      assert (rst);
    end
    if (clock_edges >= 4'd1) begin
      assert (magnitude_loaded);
    end
    if (clock_edges >= 4'd2 && RESET_CYCLES >= 2) begin
      assert (square_loaded);
    end
    if (clock_edges >= 4'd3 && RESET_CYCLES >= 3) begin
      assert (token_loaded);
    end
  end

  // Bound the magnitude
  always_comb begin
    if (magnitude_loaded) begin
      assert (u_resampler.v_magnitude <= 16'd32768);
    end
  end

  // Tie the three partial squares to one magnitude
  // Per-register bounds alone allow a v_square of 1,090,518,529 and a token of 266,240.
  assign shadow_high = {8'd0, magnitude_shadow[15:8]};
  assign shadow_low = {8'd0, magnitude_shadow[7:0]};

  always_comb begin
    if (square_loaded) begin
      assert (magnitude_shadow <= 16'd32768);
      assert (u_resampler.b_square_high == 16'(shadow_high * shadow_high));
      assert (u_resampler.b_square_middle == 16'(shadow_high * shadow_low));
      assert (u_resampler.b_square_low == 16'(shadow_low * shadow_low));
    end
  end

  // Bound the token from the loaded squares
  always_comb begin
    if (token_loaded) begin
      assert (token_vsq <= 19'(TOKEN_BOUND));
    end
  end

endmodule
